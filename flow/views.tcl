# ----------------------------------------------------------------------------
# views.tcl : timing view and port arcs of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set corner    [flow_env CORNER slow]
set database  [file normalize [flow_env DATABASE $stage_dir/6_final.odb]]
set views_dir [file normalize [flow_env VIEWS $build_dir/views]]
set view      $views_dir/noc_router_$cell_corner($corner)

# One corner a session, so that no view takes another corner's delays. The
# cells' Liberty is the flow platform's copy, which sign-off times with; the
# kit's newer revision that the layout stages read differs in its delay tables.
read_db $database
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$sram_corner($corner).lib
}

# The top level gives its own drivers, so the view is written from the
# constraints without the driving cells of the block's sign-off.
set view_sdc $views_dir/constraints_$corner.sdc
set source [open $sdc_func]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trimleft $line]]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $view.spef
write_timing_model -library_name noc_router_$cell_corner($corner) $view.lib

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

# Worst slack of the block under the view's constraints
set report [open $view.ports w]
puts $report [format "%-24s %8.3f ns" "setup WNS" [sta::format_time [sta::worst_slack_cmd max] 3]]
puts $report [format "%-24s %8.3f ns" "hold WNS" [sta::format_time [sta::worst_slack_cmd min] 3]]

# The ports are timed again from the clock pin with no outside delay and no
# uncertainty, so that each slack gives an arc of the view. The inputs take
# the specification's driver and the outputs keep its load.
set_clock_uncertainty 0 [all_clocks]

foreach group {cpu dma sdram flash bridge} {
  set inputs($group)  [get_ports -filter "direction == input" ${group}_*]
  set outputs($group) [get_ports -filter "direction == output" ${group}_*]
  set clock($group)   clk
}
set inputs(register)  [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set outputs(register) [get_ports {cfg_ack cfg_rdata* cfg_error}]
set clock(register)   cfg_clk

puts $report [format "%-9s %-8s %8s %8s %8s %8s  %s" group clock setup hold "out max" "out min" "worst setup input"]
foreach group {cpu dma sdram flash bridge register} {
  set period [get_property [get_clocks $clock($group)] period]
  unset_input_delay -clock $clock($group) $inputs($group)
  unset_output_delay -clock $clock($group) $outputs($group)
  set_input_delay 0 -clock $clock($group) $inputs($group)
  set_output_delay 0 -clock $clock($group) $outputs($group)
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs($group)

  set setup_path [find_timing_paths -from $inputs($group) -path_delay max]
  set hold_path  [find_timing_paths -from $inputs($group) -path_delay min]
  set late_path  [find_timing_paths -to $outputs($group) -path_delay max]
  set early_path [find_timing_paths -to $outputs($group) -path_delay min]
  puts $report [format "%-9s %-8s %8.3f %8.3f %8.3f %8.3f  %s to %s" $group $clock($group) \
    [expr {$period - [get_property $setup_path slack]}] \
    [expr {-[get_property $hold_path slack]}] \
    [expr {$period - [get_property $late_path slack]}] \
    [get_property $early_path slack] \
    [get_full_name [get_property $setup_path startpoint]] \
    [get_full_name [get_property $setup_path endpoint]]]
}
close $report
report_clock_latency -clocks {clk cfg_clk} >> $view.ports
puts [exec cat $view.ports]
