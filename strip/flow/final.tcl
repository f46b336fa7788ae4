# ----------------------------------------------------------------------------
# final.tcl : final database, DEF, netlist and timing on extraction
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage 5_1_antennas $repair_corners
connect_supplies

# Outputs are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $stage_dir/6_final.def
write_verilog -remove_cells $fill_cells $stage_dir/6_final.v
write_sdc $stage_dir/6_final.sdc

# Signals stop at Metal5: no regular wiring may name a layer above it.
set def [open $stage_dir/6_final.def]
set in_nets 0
set high 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {\mTopMetal[12]\M} $line]} {
    incr high
  }
}
close $def
if {$high > 0} {
  file delete $stage_dir/6_final.odb
  error "$high lines of signal wiring lie above Metal5 in 6_final.def"
}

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
