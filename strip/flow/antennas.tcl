# ----------------------------------------------------------------------------
# antennas.tcl : buffers beside block pins on failing antenna nets
# ----------------------------------------------------------------------------

# A buffer right beside the block's input leaves the block pin on a net of a
# few microns, and the long wire on a cell's input, which the router's own
# antenna check sees in full.

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage 5_route $repair_corners

set nets_file [flow_env ANTENNA_NETS $report_dir/antenna_nets.txt]
set file [open $nets_file]
set names [lsearch -all -inline -not [split [read $file] \n] {}]
close $file

set block [ord::get_db_block]
set buffered {}
if {[llength $names] > 0} {
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  remove_fillers
  global_route -start_incremental

  set box [[block_instance] getBBox]
  set touched {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne [block_instance] || ![$iterm isInputSignal]} {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      set pin_box [$iterm getBBox]
      set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
      if {[$pin_box xMin] == [$box xMin]} {
        set x [expr {[um [$box xMin]] - $halo_sites * 0.48 - 4.0}]
      } elseif {[$pin_box yMin] == [$box yMin]} {
        set y [expr {[um [$box yMin]] - $halo_rows * 3.78 - 3.78}]
      } else {
        set y [expr {[um [$box yMax]] + $halo_rows * 3.78}]
      }
      set buffer [insert_buffer -buffer_cell $antenna_buffer -load_pins [get_pins $block_inst/$pin_name] \
        -location [list $x $y] -buffer_name antenna_buffer -net_name antenna_net]
      lappend buffered $pin_name
      lappend touched $net [[$buffer findITerm X] getNet]
    }
  }
  detailed_placement
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/antennas_drc.rpt -droute_end_iter $droute_iterations \
    -droute_time_limit $droute_time_limit -verbose 1
  filler_placement $fill_cells
  connect_supplies
  check_placement -verbose
}

save_stage 5_1_antennas
write_def $stage_dir/5_1_antennas.def

set report [open $report_dir/antennas.rpt w]
puts $report [format "%-34s %6d" "nets failing at every layer" [llength $names]]
puts $report [format "%-34s %6d  %s" "block pins given a buffer" [llength $buffered] [lrange $buffered 0 9]]
if {[llength $names] > 0} {
  detailed_route -check_only -output_drc $report_dir/antennas_drc_final.rpt
  set file [open $report_dir/antennas_drc_final.rpt]
  puts $report [format "%-34s %6d" "router violations" [regexp -all -line {^violation type} [read $file]]]
  close $file
}
close $report
puts [exec cat $report_dir/antennas.rpt]
