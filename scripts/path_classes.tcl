# ----------------------------------------------------------------------------
# path_classes.tcl : slack by path class of a saved stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/classes.tcl

# One corner a session. Placement is timed with ideal clocks, later stages
# with the tree, on global routes or on a SPEF from extraction.
set stage      [flow_env CLASS_STAGE 3_place]
set corner     [flow_env CORNER slow]
set parasitics [flow_env PARASITICS placement]
set spef       [flow_env SPEF ""]
set output     [flow_env CLASS_REPORT $report_dir/classes_${stage}_$corner.rpt]

read_db $stage_dir/$stage.odb
read_corner_liberty $corner
if {$parasitics ne "placement"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_func
source $platform_rc
if {$via_resistance eq "lef"} {
  set_lef_via_resistance
}
set_wire_rc -signal -resistance $wire_res_signal -capacitance $wire_cap_signal
set_wire_rc -clock -resistance $wire_res_clock -capacitance $wire_cap_clock
switch $parasitics {
  extracted {
    read_spef $spef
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
    estimate_parasitics -placement
  }
}

# The port budgets follow the mean clock arrival, which the constraints take
# from the wires as estimated or extracted when they are read
read_sdc $sdc_func

report_classes $output [format "%-30s %s\n%-30s %s" "stage, corner" "$stage, $corner" \
  parasitics $parasitics]
puts [exec cat $output]
