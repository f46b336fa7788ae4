# ----------------------------------------------------------------------------
# classes.tcl : worst slack and misses by path class
# ----------------------------------------------------------------------------

# Each class is a set of start and end points, timed by the worst path to
# each endpoint. Setup and hold are read at the corner loaded.
proc class_figures {delay arguments} {
  set paths [find_timing_paths -path_delay $delay {*}$arguments \
    -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
  set worst_by_end [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $worst_by_end $end] || $slack < [dict get $worst_by_end $end]} {
      dict set worst_by_end $end $slack
    }
  }
  set missed 0
  set worst ""
  dict for {end slack} $worst_by_end {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr missed
    }
  }
  if {$worst eq ""} {
    return [list 0 0 ..]
  }
  return [list [dict size $worst_by_end] $missed [format %.3f $worst]]
}

proc report_classes {output title} {
  set regulator_state [get_cells -quiet -hierarchical {*u_regulator.g_program*value* *u_regulator.g_bucket*}]
  set head_state      [get_cells -quiet -hierarchical {*u_queue.be_*}]
  set offer_pins      [get_pins -quiet -hierarchical {u_allocator.offer*/D}]
  set bus_state       [get_cells -quiet -hierarchical {u_config.bus* g_port*.port_bus*}]
  set gate_pins       [get_pins -quiet -hierarchical {*u_regulator.g_program*u_gate.u_cell/GATE}]
  set sram_cells      [get_cells -quiet -hierarchical {*u_macro}]
  set sram_inputs     [get_pins -quiet -of_objects $sram_cells -filter "direction == input"]
  set far_inputs      [get_ports -quiet {sdram_* flash_* bridge_*} -filter "direction == input"]
  set far_outputs     [get_ports -quiet {sdram_* flash_* bridge_*} -filter "direction == output"]
  set regulator_pins  [get_pins -quiet -hierarchical {*u_regulator.*/D}]
  set classes [list \
    "token accrual into offer"    [list -from $regulator_state -to $offer_pins] \
    "best-effort head into offer" [list -from $head_state -to $offer_pins] \
    "register bus into gates"     [list -from $bus_state -to $gate_pins] \
    "register bus into registers" [list -from $bus_state -to $regulator_pins] \
    "far inputs"                  [list -from $far_inputs] \
    "far outputs"                 [list -to $far_outputs] \
    "SRAM address and data in"    [list -to $sram_inputs] \
    "SRAM read data out"          [list -from $sram_cells] \
    "all endpoints"               {} \
  ]

  set report [open $output w]
  puts $report $title
  puts $report ""
  puts $report [format "%-30s %9s %7s %9s   %9s %7s %9s" class "setup n" missed "worst ns" \
    "hold n" missed "worst ns"]
  foreach {name arguments} $classes {
    lassign [class_figures max $arguments] count missed worst
    lassign [class_figures min $arguments] hold_count hold_missed hold_worst
    puts $report [format "%-30s %9d %7d %9s   %9d %7d %9s" $name $count $missed $worst \
      $hold_count $hold_missed $hold_worst]
  }

  # Worst paths by endpoint
  set rows {}
  foreach path [find_timing_paths -path_delay max -group_path_count 15 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts $report ""
  puts $report [format "%-9s %-56s %s" "slack ns" startpoint endpoint]
  foreach row [lrange [lsort -real -index 0 $rows] 0 14] {
    puts $report [format "%9.3f %-56s %s" {*}$row]
  }
  close $report
}
