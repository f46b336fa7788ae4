# ----------------------------------------------------------------------------
# final.tcl : final database, DEF, netlist and timing on extraction
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage 5_route $repair_corners
connect_supplies

# Nets that the layout settings list are routed again, where sign-off's
# layout check found a rule broken that the router's own check had passed
if {[info exists reroute_nets]} {
  source $flow_dir/reroute.tcl
}

# No supply shape may lie on TopMetal2, which the top level owns. Signal
# routing stops at Metal5.
set block [ord::get_db_block]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr high
      }
    }
  }
}
if {$high > 0} {
  error "$high shapes lie on TopMetal2"
}

# Outputs are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $stage_dir/6_final.def
write_verilog -remove_cells $fill_cells $stage_dir/6_final.v
write_sdc $stage_dir/6_final.sdc

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/6_final.spef
foreach corner $repair_corners {
  read_spef -corner $corner $stage_dir/6_final.spef
}

set report [open $report_dir/final_timing.rpt w]
puts $report [format "%-24s %9s ns" "setup WNS" [sta::format_time [sta::worst_slack_cmd max] 3]]
puts $report [format "%-24s %9s ns" "setup TNS" [sta::format_time [sta::total_negative_slack_cmd max] 3]]
puts $report [format "%-24s %9s ns" "hold WNS" [sta::format_time [sta::worst_slack_cmd min] 3]]
puts $report [format "%-24s %9s ns" "hold TNS" [sta::format_time [sta::total_negative_slack_cmd min] 3]]
close $report
report_design_area >> $report_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/final_timing.rpt
puts [exec cat $report_dir/final_timing.rpt]
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/final_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/final_hold_paths.rpt
