# ----------------------------------------------------------------------------
# eco1_metal_final.tcl : database, checks and timing of the metal change
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set eco_dir    [file normalize $::env(ECO_OUT)]
set eco_report $eco_dir/reports
file mkdir $eco_report

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $eco_dir/6_final.def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db $eco_dir/6_final.odb
write_verilog -remove_cells $fill_cells $eco_dir/6_final.v

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

check_placement -verbose
detailed_route -check_only -output_drc $eco_report/eco1_metal_drc.rpt
set drc_file [open $eco_report/eco1_metal_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
set antenna_nets [check_antennas -report_file $eco_report/eco1_metal_antenna.rpt]
set wiring_faults [check_wiring]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
}
read_sdc $sdc_func
write_sdc $eco_dir/6_final.sdc
source $platform_rc
if {$via_resistance eq "lef"} {
  set_lef_via_resistance
}
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/6_final.spef
foreach corner $repair_corners {
  read_spef -corner $corner $eco_dir/6_final.spef
}

set timing [open $eco_report/eco1_metal_timing.rpt w]
puts $timing [format "%-22s %9s %9s %9s %9s" figure "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts $timing [format "%-22s %9s %9s %9s %9s" "metal change" \
  [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
  [sta::format_time [sta::worst_slack_cmd min] 3] [sta::format_time [sta::total_negative_slack_cmd min] 3]]

# Setup slack at each patch gate's output, slow corner
puts $timing ""
puts $timing [format "%-5s %-26s %9s" queue gate "slack ns"]
set assignment [open $::env(ASSIGNMENT)]
while {[gets $assignment line] >= 0} {
  lassign $line port queue function point_name consumers main helper
  set gate [lindex $main 0]
  set pin [get_pins -of_objects [get_cells $gate] -filter "direction == output"]
  puts $timing [format "%-5s %-26s %9.3f" $port.$queue $gate [get_property $pin slack_max]]
}
close $assignment
close $timing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {cap slew input_pins} \
  -digits 3 > $eco_report/eco1_metal_paths.rpt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set summary [open $eco_report/eco1_metal_summary.rpt w]
puts $summary [format "%-28s %9s" "nets routed again" [exec cat $eco_dir/touched_nets.txt $eco_dir/released_nets.txt | wc -l]]
puts $summary [format "%-28s %9s" "held nets released" [exec cat $eco_dir/released_nets.txt | wc -l]]
puts $summary [format "%-28s %9s" "router violations" $violations]
puts $summary [format "%-28s %9s" "antenna nets" $antenna_nets]
puts $summary [format "%-28s %9s" "wiring faults" $wiring_faults]
close $summary
puts [exec cat $eco_report/eco1_metal_timing.rpt $eco_report/eco1_metal_summary.rpt]
