# ----------------------------------------------------------------------------
# clock_balance.tcl : partner clock arrival against the view, one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clock_target.tcl

# One corner a session, as sign-off times it. Extracted wires come from the
# stage's SPEF, which the final stage writes.
set stage      [flow_env CLOCK_STAGE 4_cts]
set corner     [flow_env CORNER slow]
set parasitics [flow_env PARASITICS global]
set output     [flow_env CLOCK_REPORT $report_dir/clock_${stage}_$corner.rpt]

read_db $stage_dir/$stage.odb
read_corner_liberty $corner
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_rc
set_wire_rc -signal -resistance $wire_res_signal -capacitance $wire_cap_signal
set_wire_rc -clock -resistance $wire_res_clock -capacitance $wire_cap_clock
switch $parasitics {
  extracted {
    read_spef $stage_dir/$stage.spef
  }
  global {
    set_routing_layers -signal $signal_layer_min-$signal_layer_max \
      -clock $clock_layer_min-$clock_layer_max
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $congestion_iterations -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    error "parasitics '$parasitics' is neither extracted nor global"
  }
}

# A partner mean further than the limit from the view's target fails.
set rows [clock_balance $corner]
set report [open $output w]
puts $report [format "%-16s %s" "stage, corner" "$stage, $corner"]
puts $report [format "%-16s %s" "parasitics" $parasitics]
puts $report [format "%-16s %s" "view" $views_dir/noc_router_$cell_corner($corner).lib]
puts $report [balance_table $rows]
set failed 0
foreach row $rows {
  set verdict [expr {abs([lindex $row 7]) <= $balance_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts $report [format "%s  %-8s partner mean %+.3f ns from the block's port registers (limit %.3f)" \
    $verdict [lindex $row 0] [lindex $row 7] $balance_limit]
}
puts $report ""
close $report
puts [exec cat $output]
if {$failed > 0} {
  error "$failed clocks outside the balance limit at $corner"
}
