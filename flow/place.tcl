# ----------------------------------------------------------------------------
# place.tcl : timing-driven placement, repair and legalisation
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/classes.tcl

open_stage 2_floorplan

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global placement
# The crossbar and allocator selections are dense fields of AND-OR cells,
# whose pins overflowed the routing in front of the south channel and at the
# middle. One site on each side of these cells spreads the fields.
set_placement_padding -masters $padded_cells -left $cell_padding -right $cell_padding

# Tie nets
# Synthesis drives the reset pins of flops without a reset, constant D pins
# and the SRAMs' tie pins from one tie cell of each kind. The placer's own
# repair buffers those two nets across the die, and repair_tie_fanout then
# gives a tie only to the first buffers of each tree. Held by dont_touch
# through global placement, every load gets its own tie cell beside it.
if {$tie_beside_loads} {
  set tie_cells [get_cells -filter "ref_name == [lindex $tie_high 0] || ref_name == [lindex $tie_low 0]"]
  set tie_nets  [get_nets -of_objects [get_pins -of_objects $tie_cells -filter "direction == output"]]
  set_dont_touch $tie_nets
}
global_placement -timing_driven -density $place_density
if {$tie_beside_loads} {
  unset_dont_touch $tie_nets
}

# Spare cells
# They are added ahead of stitching and the clock tree, so that the spare
# flops join the chains and get clock leaves.
source $flow_dir/spares.tcl

# Scan chains
source $flow_dir/scan_stitch.tcl

# Router reset tree
if {[info exists reset_trunk_pitch]} {
  source $flow_dir/reset_tree.tcl
}

# Ports and ties
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout -separation $tie_separation [join $tie_low /]
repair_tie_fanout -separation $tie_separation [join $tie_high /]

# Electrical repair
# The repair passes over nets held constant by case analysis, yet scan_en
# reaches every flop and scan_mode every clock gate. Their case analysis is
# lifted for this step so that both get a buffer tree.
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -max_wire_length $max_wire_length
foreach port $test_ports {
  set_case_analysis 0 [get_ports $port]
}

# Setup repair
# The offer wires from the regulators to the allocator cross a third of the
# band, and synthesis sized their drivers for short nets. Without this pass
# one such gate alone drives 0.08 pF with a 1.1 ns slew.
estimate_parasitics -placement
report_classes $report_dir/classes_place_before_repair.rpt "placement before setup repair, slow, ideal clocks"
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
if {$tie_tree_length > 0} {
  source $flow_dir/tie_trees.tcl
}

# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_place
write_def $stage_dir/3_place.def
write_verilog $stage_dir/3_place.v

# ----------------------------------------------------------------------------
# Timing, slow corner, ideal clocks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $report_dir/place_timing.rpt w]
puts $report [format "%-18s %9s ns" "setup WNS" [sta::format_time [sta::worst_slack_cmd max] 3]]
puts $report [format "%-18s %9s ns" "setup TNS" [sta::format_time [sta::total_negative_slack_cmd max] 3]]
close $report
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_design_area >> $report_dir/place_timing.rpt
puts [exec cat $report_dir/place_timing.rpt]

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $report_dir/place_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------

# Every endpoint must be timed and every register clocked. The stage fails
# here, after its database and reports are written, so that they can be read.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  -generated_clocks > $report_dir/place_constraints.rpt
set gaps [open $report_dir/place_constraints.rpt]
set warnings [regexp -all -line {^Warning} [read $gaps]]
close $gaps
if {$warnings > 0} {
  error "$warnings constraint gaps, listed in $report_dir/place_constraints.rpt"
}
