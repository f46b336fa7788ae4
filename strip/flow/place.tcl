# ----------------------------------------------------------------------------
# place.tcl : partner placement, pin order, scan chains and repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/pin_slots.tcl

open_stage 2_floorplan

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Each partner flop lies between its top pin and its block pin, so the pins
# alone draw the partners into their bands.
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Pins in the order of their partner registers
# ----------------------------------------------------------------------------

# The flop behind each top pin: the load of an input, the driver of an
# output, through the port buffers once they stand
proc partner_flop {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  set net [$bterm getNet]
  for {set step 0} {$step < 6 && $net ne "NULL"} {incr step} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $::scan_masters && [[$iterm getMTerm] getName] in {D Q}} {
        return $inst
      }
      if {([string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master])
          && ([[$iterm getMTerm] getName] eq "A") == $inward} {
        set next [[$inst findITerm [expr {$inward ? "X" : "A"}]] getNet]
      }
    }
    set net $next
  }
  error "top pin $name reaches no partner flop"
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scan_masters {}
foreach {plain scan} [array get scan_equivalent] {
  lappend scan_masters $scan
}

# Hands each partner's pin places to its pins in the order of their flops,
# along the band for the links and up the west edge for the register port
proc order_pins_by_partners {} {
  array unset ::taken_track
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bpin [lindex [$bterm getBPins] 0]
    set box  [[lindex [$bpin getBoxes] 0] getBox]
    set pin_name [$bterm getName]
    if {[$box xMin] == 0} {
      set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set ::taken_track(west,[expr {round(($along - $::track_pitch_y / 2) / $::track_pitch_y)}]) $pin_name
    } else {
      set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set edge [expr {[$box yMin] == 0 ? "south" : "north"}]
      set ::taken_track($edge,[expr {round(($along - $::track_pitch_x / 2) / $::track_pitch_x)}]) $pin_name
    }
  }
  foreach link $::link_names {
    set keyed {}
    foreach name [link_ports $link] {
      lappend keyed [list [lindex [flop_centre [partner_flop $name]] 0] $name]
    }
    set order {}
    foreach item [lsort -integer -index 0 $keyed] {
      lappend order [lindex $item 1]
    }
    reorder_on_edge $::link_edge($link) $order
  }
  set keyed {}
  foreach name [register_port_pins] {
    lappend keyed [list [lindex [flop_centre [partner_flop $name]] 1] $name]
  }
  set order {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend order [lindex $item 1]
  }
  reorder_on_edge west $order
}

if {$pin_order eq "partner"} {
  order_pins_by_partners

  # The partners settle towards their pins' new order
  global_placement -timing_driven -density $place_density -incremental
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Ports, ties and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout -separation $tie_separation [join $tie_low /]
repair_tie_fanout -separation $tie_separation [join $tie_high /]

# The repair passes over nets held constant by case analysis, yet scan_en
# reaches every partner flop. The case analysis is lifted for this step so
# that it gets a buffer tree.
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -max_wire_length $max_wire_length
foreach port $test_ports {
  set_case_analysis 0 [get_ports $port]
}

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# Strong drivers at the block's heavily loaded inputs
source $flow_dir/heavy_pins.tcl

# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose

# The pins follow the legal places of their flops once more.
if {$pin_order eq "partner"} {
  order_pins_by_partners
}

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
source $flow_dir/route_figures.tcl
route_figures $report_dir/place_route_figures.rpt "placement, first global route"

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  -generated_clocks > $report_dir/place_constraints.rpt
set gaps [open $report_dir/place_constraints.rpt]
set warnings [regexp -all -line {^Warning} [read $gaps]]
close $gaps
if {$warnings > 0} {
  error "$warnings constraint gaps, listed in $report_dir/place_constraints.rpt"
}
