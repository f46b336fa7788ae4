# ----------------------------------------------------------------------------
# reroute.tcl : listed nets routed again on the routed database
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -start_incremental
foreach name $reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name to route again is not in the database"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net $name to route again has no routed wire"
  }
  odb::dbWire_destroy $wire
}
global_route -end_incremental -congestion_report_file $report_dir/reroute_congestion.rpt

detailed_route -output_drc $report_dir/reroute_drc.rpt -droute_end_iter $droute_iterations \
  -droute_time_limit $droute_time_limit -verbose 1
connect_supplies

# The stage fails unless the router's own check is clean afterwards
detailed_route -check_only -output_drc $report_dir/reroute_drc_final.rpt
set file [open $report_dir/reroute_drc_final.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$violations > 0} {
  error "$violations router violations after routing [llength $reroute_nets] nets again"
}
puts "routed again: $reroute_nets"
