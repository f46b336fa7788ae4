# ----------------------------------------------------------------------------
# route.tcl : global route, repair, antennas, fill and detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage 4_cts $repair_corners

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc slack_figures {name} {
  set report [open $::report_dir/route_timing.rpt a]
  puts $report [format "%-28s %9s %9s %9s %9s" $name \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3] [sta::format_time [sta::total_negative_slack_cmd min] 3]]
  close $report
}
set report [open $report_dir/route_timing.rpt w]
puts $report [format "%-28s %9s %9s %9s %9s" step "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
close $report

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Entries of a router violation report
proc report_entries {name} {
  set file [open $::report_dir/$name]
  set entries [regexp -all -line {^violation type} [read $file]]
  close $file
  return $entries
}

# Full global route, returning the gcell edges that overflow. A route without
# overflow stores no markers and leaves those of an earlier route in the
# database and in its report, so they are removed first.
proc route_globally {} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route -congestion_iterations $::congestion_iterations \
    -critical_nets_percentage $::critical_nets \
    -congestion_report_file $::report_dir/route_congestion.rpt -verbose
  set category [$block findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    file delete $::report_dir/route_congestion.rpt
    return 0
  }
  return [$category getMarkerCount]
}

set first_overflow [route_globally]

# The port budgets follow the mean clock arrival, so the constraints are
# read again once the wires are estimated from the routes.
estimate_parasitics -global_routing
read_sdc $sdc_func
slack_figures "global route"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Setup repair resizes and buffers across the die even where setup is met,
# and its 1,300 buffers brought back overflow in the base, so there it runs
# only on a miss. A layout with a setup margin repairs to it every time.
global_route -start_incremental
if {$setup_margin > 0 || [sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
slack_figures "repair on global routes"

# ----------------------------------------------------------------------------
# Final global route
# ----------------------------------------------------------------------------

# The routes are made once more from scratch after the repairs. The router
# reports overflow without failing, so the stage stops here on any overflow.
set final_overflow [route_globally]
if {$final_overflow > 0} {
  error "$final_overflow gcell edges overflow at the final global route"
}
estimate_parasitics -global_routing
slack_figures "final global route"

# Routes made afresh can lengthen late nets that the repair sized for their
# earlier routes. Setup is repaired once more on these routes where it misses,
# or to the margin where there is one. The routes are kept, and the changed
# nets alone are routed again.
if {$setup_margin > 0 || [sta::worst_slack_cmd max] < 0} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL" && [$category getMarkerCount] > 0} {
    error "[$category getMarkerCount] gcell edges overflow after repair on the final routes"
  }
  estimate_parasitics -global_routing
  slack_figures "repair on final routes"
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $route_setup_limit} {
  error "setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns at global route, below $route_setup_limit ns"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $droute_iterations \
  -droute_time_limit $droute_time_limit -verbose 1

# Antennas are repaired on the detailed routes, where jumpers can cure most
# of them, and those nets are routed again.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $droute_iterations \
  -droute_time_limit $droute_time_limit -verbose 1
set antenna_nets [check_antennas -report_file $report_dir/route_antenna.rpt]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill cells only, because the kit's decap cells break Metal1 spacing.
filler_placement $fill_cells
connect_supplies
check_placement -verbose

save_stage 5_route
write_def $stage_dir/5_route.def

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $report_dir/route_drc_final.rpt
set violations [report_entries route_drc_final.rpt]
set report [open $report_dir/route_timing.rpt a]
puts $report ""
puts $report [format "%-28s %9s" "overflow edges, first" $first_overflow]
puts $report [format "%-28s %9s" "overflow edges, final" $final_overflow]
puts $report [format "%-28s %9s" "router violations" $violations]
puts $report [format "%-28s %9s" "antenna nets" $antenna_nets]
close $report
report_design_area >> $report_dir/route_timing.rpt
puts [exec cat $report_dir/route_timing.rpt]
