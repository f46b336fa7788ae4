# ----------------------------------------------------------------------------
# cts.tcl : clock trees balanced to the block, and repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clock_target.tcl

open_stage 3_place $repair_corners

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tree builder balances the partner registers to the mean of the block
# clock pin's maximum rise and fall clock-tree paths in the view. Without the
# skew bound it spends skew on timing.
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew

set ::clock_tree_built 1
read_sdc $sdc_func
global_route -congestion_iterations $congestion_iterations -allow_congestion
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Balance against the view, slow corner
# ----------------------------------------------------------------------------

# Loads that share the block pin's nearest branching net, less the block's
# own branch
proc partner_branch {clock} {
  set branch [get_pins $::block_inst/$clock]
  while {1} {
    set net [get_nets -of_objects $branch]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 1} {
      break
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      error "$::block_inst/$clock has no partner branch to delay"
    }
    set branch [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  set others {}
  foreach load $loads {
    if {[get_full_name $load] ne [get_full_name $branch]} {
      lappend others $load
    }
  }
  return $others
}

# Where the tree builder misses its aim by more than the tolerance, buffers
# go on the block pin's branch when the partners are late, and on the
# partners' branch when they are early, one at a time.
set adjustments 0
set before [clock_balance slow]
foreach clock {clk cfg_clk} {
  for {set round 0} {$round < 40} {incr round} {
    set row [lsearch -index 0 -inline [clock_balance slow] $clock]
    set gap [expr {[lindex $row 7] - $balance_aim($clock)}]
    if {abs($gap) <= $balance_tolerance} {
      break
    }
    global_route -start_incremental
    if {$gap > 0} {
      set loads [list [get_pins $block_inst/$clock]]
    } else {
      set loads [partner_branch $clock]
    }
    insert_buffer -buffer_cell $balance_buffer -load_pins $loads \
      -buffer_name ${clock}_balance -net_name ${clock}_balance
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    incr adjustments
  }
}
set after [clock_balance slow]
foreach row $after {
  set gap [expr {[lindex $row 7] - $balance_aim([lindex $row 0])}]
  if {abs($gap) > $balance_tolerance} {
    error [format "%s partners end %+.3f ns from their aim after %d balance buffers" [lindex $row 0] $gap $adjustments]
  }
}
read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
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
puts $report "Clock balance, slow corner, global routes, as the tree builder left it\n[balance_table $before]\n"
puts $report "After $adjustments balance buffers\n[balance_table $after]\n"
puts $report [format "%-24s %9s ns" "setup WNS" [sta::format_time [sta::worst_slack_cmd max] 3]]
puts $report [format "%-24s %9s ns" "hold WNS" [sta::format_time [sta::worst_slack_cmd min] 3]]
puts $report [format "%-24s %9s ns" "setup TNS" [sta::format_time [sta::total_negative_slack_cmd max] 3]]
puts $report [format "%-24s %9s ns" "hold TNS" [sta::format_time [sta::total_negative_slack_cmd min] 3]]
close $report
report_design_area >> $report_dir/cts_timing.rpt
puts [exec cat $report_dir/cts_timing.rpt]
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/cts_hold_paths.rpt
