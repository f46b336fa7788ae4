# ----------------------------------------------------------------------------
# route_figures.tcl : overflow and slack of a stage at global route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set stage  [flow_env FIGURES_STAGE 4_cts]
set output [flow_env FIGURES_REPORT $report_dir/route_figures_$stage.rpt]
file delete $output

set ::clock_tree_built 1
open_stage $stage slow

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The route is made as the route stage makes its first one. Markers of an
# earlier route would be counted as overflow, so they are removed first.
set block [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -critical_nets_percentage $critical_nets \
  -allow_congestion -verbose
set category [$block findMarkerCategory "Global route"]
if {$category eq "NULL"} {
  set overflow 0
} else {
  set overflow [$category getMarkerCount]
}

# The port budgets follow the mean clock arrival, so the constraints are
# read again once the wires are estimated from the routes.
estimate_parasitics -global_routing
read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Slack by path class
# ----------------------------------------------------------------------------

# Worst setup path of a class, as slack, startpoint and endpoint. A class
# whose cells or pins are missing would time every path, so it stops here.
proc worst_path {name objects arguments} {
  foreach {kind members} $objects {
    if {[llength $members] == 0} {
      error "$name: no $kind in the database"
    }
  }
  set worst ""
  foreach path [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "$name: no timed path"
  }
  set slack [get_property $worst slack]
  if {![string is double -strict $slack]} {
    error "$name: slack '$slack' is not a number"
  }
  return [list [format %.3f $slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}

set offer_cells     [get_cells -quiet {u_allocator.offer*}]
set offer_pins      [get_pins -quiet {u_allocator.offer*/D}]
set stamp_macros    [get_cells -quiet {*u_sram_stamp*u_macro}]
set stamp_registers [get_cells -quiet {*g_stamp.stamp_q*}]

set rows {}
foreach {name objects arguments} [list \
  "setup, all endpoints" {}                                          {} \
  "grant loop"           [list "offer registers" $offer_cells]       [list -from $offer_cells] \
  "stamp read"           [list "stamp memories" $stamp_macros]       [list -from $stamp_macros] \
  "stamp formation"      [list "stamp registers" $stamp_registers]   [list -from $stamp_registers] \
  "offer into allocator" [list "offer register inputs" $offer_pins]  [list -to $offer_pins] \
] {
  lappend rows [list $name {*}[worst_path $name $objects $arguments]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $output w]
puts $report [format "%-26s %s" stage $stage]
puts $report [format "%-26s %s" corner "slow, functional mode"]
puts $report [format "%-26s %s" parasitics "global route"]
puts $report ""
puts $report [format "%-26s %9s   %s" figure value "worst path"]
puts $report [format "%-26s %9d" "overflow edges" $overflow]
foreach row $rows {
  lassign $row name slack from to
  puts $report [format "%-26s %9s   %s -> %s" "$name (ns)" $slack $from $to]
}
close $report
puts [exec cat $output]
