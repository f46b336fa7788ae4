# ----------------------------------------------------------------------------
# cts.tcl : clock trunk, trees, SRAM clock taps and repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/classes.tcl

open_stage 3_place $repair_corners

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would balance the SRAMs with their registers. Their clock
# pins are taken off clk here and hung on earlier taps once the tree stands.
set clock_net [[$block findBTerm clk] getNet]
set srams_placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
  }
  lappend srams_placed $inst
}

# ----------------------------------------------------------------------------
# Trunk from the west edge to the middle of the band
# ----------------------------------------------------------------------------

set band_y   [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set trunk_x0 [expr {[$core xMin] / double($dbu) + 20.0}]
set trunk_x1 [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set net      $clock_net
set trunk    {}
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set x [expr {$trunk_x0 + $stage * ($trunk_x1 - $trunk_x0) / ($trunk_stages - 1)}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $trunk_buffer \
    -location [list $x $band_y] -buffer_name clk_trunk_buffer_$stage -net_name clk_trunk_$stage]
  set net [[$buffer findITerm X] getNet]
  lappend trunk $buffer
}

# Stages at the middle hold the registers' tree back, so that the SRAM taps,
# which must reach the east end along the band, can still lead it.
for {set stage 0} {$stage < $root_stages} {incr stage} {
  set buffer [insert_buffer -net [$net getName] -buffer_cell $trunk_buffer \
    -location [list $trunk_x1 $band_y] -buffer_name clk_root_buffer_$stage -net_name clk_root_$stage]
  set net [[$buffer findITerm X] getNet]
  lappend trunk $buffer
}

# The trunk is legalised and then held, so that the tree builder takes it
# as given and starts its tree at the middle.
detailed_placement
foreach buffer $trunk {
  $buffer setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Without the skew bound the tree builder spends skew on timing.
set tree_options {}
if {$cts_max_slew ne ""} {
  lappend tree_options -max_slew $cts_max_slew
}
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew {*}$tree_options

# Clock ports over the fanout limit
# With a slower slew aim the tree can drive a small clock's leaf buffers
# straight from its port. The port's loads are then split by place under
# buffers of their own, so that no clock net drives more than the limit.
if {$clock_port_fanout ne ""} {
  foreach port {clk cfg_clk} {
    set net   [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x [$iterm getName /]]
      }
    }
    set groups [expr {([llength $loads] + $clock_port_fanout - 1) / $clock_port_fanout}]
    if {$groups < 2} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set size  [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set pins {}
      foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        lappend pins [get_pins [lindex $load 1]]
      }
      insert_buffer -buffer_cell $clock_port_buffer -load_pins $pins \
        -buffer_name ${port}_split_buffer_$group -net_name ${port}_split_$group
    }
    puts "clock port $port: [llength $loads] loads split under $groups buffers"
  }
  detailed_placement
}

set ::clock_tree_built 1
read_sdc $sdc_func

# The SRAM taps are set on global routes, because the advance depends on
# how the tree's wires compare with the taps' delay cells, and placement
# estimates put the tree 0.3 ns later than global routes do.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -allow_congestion
global_route -start_incremental

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# The SRAMs east of the middle get a trunk of their own along the band, so
# that every SRAM has a trunk net close by that arrives well ahead of the
# tree's leaves.
set taps_x {}
foreach buffer [lrange $trunk 0 [expr {$trunk_stages - 1}]] {
  lassign [$buffer getLocation] x y
  lappend taps_x [list $x [[$buffer findITerm X] getNet]]
}
set east_x1 [expr {[$core xMax] / double($dbu) - $sram_trunk_end}]
set net [[[lindex $trunk [expr {$trunk_stages - 2}]] findITerm X] getNet]
for {set stage 1} {$stage <= $sram_trunk_stages} {incr stage} {
  set x [expr {$trunk_x1 + ($stage - 1) * ($east_x1 - $trunk_x1) / ($sram_trunk_stages - 1)}]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_trunk_buffer] sram_trunk_buffer_$stage]
  set output [odb::dbNet_create $block sram_trunk_$stage]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($band_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend taps_x [list [expr {round($x * $dbu)}] $output]
  set net $output
}

# Each SRAM gets its own buffer beside its clock pins, on the trunk net that
# passes nearest. Delay cells, then buffers, are added in series ahead of it
# until its pins come within one buffer of the target.
set taps {}
foreach sram $srams_placed {
  set pin_box [[$sram findITerm A_CLK] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_reach 1e12
  foreach tap $taps_x {
    lassign $tap x net
    if {abs($x - $pin_x) < $best_reach} {
      set best $net
      set best_reach [expr {abs($x - $pin_x)}]
    }
  }

  # The buffer stands on the trunk, so that the trunk does not carry the
  # wire to the SRAM edge. A side-facing SRAM gets it beside its pins.
  set index  [llength $taps]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] sram_clock_buffer_$index]
  set output [odb::dbNet_create $block sram_clock_$index]
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $output
  [$sram findITerm A_CLK] connect $output
  [$sram findITerm B_CLK] connect $output
  set box [$sram getBBox]
  set step [expr {round(($macro_halo + 2.0) * $dbu)}]
  if {[$pin_box yMin] <= [$box yMin] || [$pin_box yMax] >= [$box yMax]} {
    set x $pin_x
    set y [expr {round($band_y * $dbu)}]
  } else {
    set x [expr {[$box xMin] - $step}]
    set y $pin_y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend taps [list $sram $buffer $best]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Mean arrival at the flip-flops of clk, slow corner
set sum   0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set register_mean [expr {$sum / $count}]
set sram_target   [expr {$register_mean - $sram_advance}]

set stage_count 0
for {set round 0} {$round < 40} {incr round} {
  global_route -start_incremental
  set added 0
  foreach tap $taps {
    lassign $tap sram buffer net
    set gap [expr {$sram_target - [get_property [get_pins "[$sram getName]/A_CLK"] arrival_max_rise]}]
    if {$gap >= $sram_delay_cell_delay + $sram_stage_delay / 2} {
      set cell $sram_delay_cell
    } elseif {$gap >= $sram_stage_delay} {
      set cell $sram_stage_buffer
    } else {
      continue
    }
    lassign [$buffer getLocation] x y
    insert_buffer -load_pins [list "[$buffer getName]/A"] -buffer_cell $cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_clock_delay -net_name sram_clock_stage
    incr added
  }
  detailed_placement
  global_route -end_incremental
  if {$added == 0} {
    break
  }
  incr stage_count $added
  estimate_parasitics -global_routing
}

set tap_table [format "%-52s %-16s %8s" SRAM tap arrival]
foreach tap $taps {
  lassign $tap sram buffer net
  set arrival [get_property [get_pins "[$sram getName]/A_CLK"] arrival_max_rise]
  append tap_table \n[format "%-52s %-16s %8.3f" [$sram getName] [$net getName] $arrival]
}

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

# The port budgets follow the mean clock arrival, so the constraints are
# read again now that the tree is timed on global routes.
read_sdc $sdc_func
report_classes $report_dir/classes_cts_before_repair.rpt \
  "clock tree before repair, setup at slow and hold at fast, global routes"
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_route -end_incremental
check_placement -verbose

save_stage 4_cts
write_def $stage_dir/4_cts.def

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report [open $report_dir/cts_timing.rpt w]
puts $report [format "%-24s %9.3f ns" "register mean, slow" $register_mean]
puts $report [format "%-24s %9.3f ns" "SRAM tap target, slow" $sram_target]
puts $report [format "%-24s %9s ns" "setup WNS" [sta::format_time [sta::worst_slack_cmd max] 3]]
puts $report [format "%-24s %9s ns" "hold WNS" [sta::format_time [sta::worst_slack_cmd min] 3]]
puts $report [format "%-24s %9s ns" "setup TNS" [sta::format_time [sta::total_negative_slack_cmd max] 3]]
puts $report [format "%-24s %9s ns" "hold TNS" [sta::format_time [sta::total_negative_slack_cmd min] 3]]
puts $report ""
puts $report [format "%-24s %9d" "SRAM clock stages" $stage_count]
puts $report "\nArrivals on global routes when the taps were set\n$tap_table"
close $report
report_design_area >> $report_dir/cts_timing.rpt
puts [exec cat $report_dir/cts_timing.rpt]
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/cts_hold_paths.rpt
