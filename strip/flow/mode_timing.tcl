# ----------------------------------------------------------------------------
# mode_timing.tcl : setup and hold of the routed strip by mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set mode   [flow_env MODE func]
set corner [flow_env CORNER slow]
set output [flow_env TIMING_REPORT $report_dir/timing_${mode}_$corner.rpt]
set sdc    [expr {$mode eq "shift" ? [flow_env SDC_SHIFT $project_dir/strip/constraints/shift.sdc] : $sdc_func}]

read_db $stage_dir/6_final.odb
read_corner_liberty $corner
set ::clock_tree_built 1
read_sdc $sdc
read_spef $stage_dir/6_final.spef

set report [open $output w]
puts $report [format "%-6s %-5s %9s %9s %9s %9s" $mode $corner \
  [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
  [sta::format_time [sta::worst_slack_cmd min] 3] [sta::format_time [sta::total_negative_slack_cmd min] 3]]
close $report
report_checks -path_delay min_max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > [file rootname $output]_paths.rpt
