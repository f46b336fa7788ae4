# ----------------------------------------------------------------------------
# route.tcl : global route, block antennas, fill and detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/route_figures.tcl

set ::clock_tree_built 1
open_stage 4_cts $repair_corners

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

proc slack_figures {name} {
  set report [open $::report_dir/route_timing.rpt a]
  puts $report [format "%-28s %9s %9s %9s %9s" $name \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3] [sta::format_time [sta::total_negative_slack_cmd min] 3]]
  close $report
}
set report [open $report_dir/route_timing.rpt w]
puts $report [format "%-28s %9s %9s %9s %9s" step "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
close $report

proc report_entries {name} {
  set file [open $::report_dir/$name]
  set entries [regexp -all -line {^violation type} [read $file]]
  close $file
  return $entries
}

# Full global route, returning the gcell edges that overflow. A route without
# overflow stores no markers and leaves those of an earlier route, so they
# are removed first.
proc route_globally {} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route -congestion_iterations $::congestion_iterations \
    -critical_nets_percentage $::critical_nets \
    -congestion_report_file $::report_dir/route_congestion.rpt -verbose
  set category [$block findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  return [llength [category_markers $category]]
}

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

set first_overflow [route_globally]
route_figures $report_dir/route_figures_first.rpt "first global route after the clock tree"
estimate_parasitics -global_routing
read_sdc $sdc_func
slack_figures "global route"

global_route -start_incremental
if {$setup_margin > 0 || [sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
slack_figures "repair on global routes"

# ----------------------------------------------------------------------------
# Antenna diodes at the block's edge
# ----------------------------------------------------------------------------

# The block's abstract may carry no antenna areas, so the router cannot see
# the gates behind its inputs. A diode goes beside each block input and
# beside each gate that the block drives, after the repairs, so that no
# buffer comes between a diode and what it protects.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_pin    ""
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}
set diodes 0
proc add_diode {net x y name} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  [$diode findITerm $::diode_pin] connect $net
  $diode setLocation [dbu $x] [dbu $y]
  $diode setPlacementStatus PLACED
  incr ::diodes
}
set box [[block_instance] getBBox]
set halo_x [expr {$halo_sites * 0.48}]
set halo_y [expr {$halo_rows * 3.78}]
foreach iterm [[block_instance] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_name [[$iterm getMTerm] getName]
  set safe [regsub -all {[^A-Za-z0-9_]} $pin_name _]
  if {[$iterm isInputSignal]} {
    # Just outside the halo, facing the pin
    set pin_box [$iterm getBBox]
    set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    if {[$pin_box xMin] == [$box xMin]} {
      set x [expr {[um [$box xMin]] - $halo_x - 2.0}]
    } elseif {[$pin_box yMin] == [$box yMin]} {
      set y [expr {[um [$box yMin]] - $halo_y - 3.78}]
    } else {
      set y [expr {[um [$box yMax]] + $halo_y}]
    }
    add_diode $net $x $y antenna_block_$safe
  } else {
    set index 0
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      add_diode $net [um $x] [um $y] antenna_load_${safe}_$index
      incr index
    }
  }
}
detailed_placement
connect_supplies
puts "antenna diodes at the block's edge: $diodes"

# ----------------------------------------------------------------------------
# Final global route
# ----------------------------------------------------------------------------

# The routes are made afresh after the repairs and the diodes. The router
# reports overflow without failing, so the stage stops here on any overflow.
set final_overflow [route_globally]
route_figures $report_dir/route_figures_final.rpt "final global route"
if {$final_overflow > 0} {
  error "$final_overflow gcell edges overflow at the final global route"
}
estimate_parasitics -global_routing
slack_figures "final global route"
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $route_setup_limit} {
  error "setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns at global route, below $route_setup_limit ns"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $droute_iterations \
  -droute_time_limit $droute_time_limit -verbose 1

# Antennas left on the detailed routes are repaired with jumpers or diodes,
# and those nets are routed again.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $droute_iterations \
  -droute_time_limit $droute_time_limit -verbose 1
set antenna_nets [check_antennas -report_file $report_dir/route_antenna.rpt]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill cells only, because the kit's decap cells break Metal1 spacing.
filler_placement $fill_cells
connect_supplies
check_placement -verbose

save_stage 5_route
write_def $stage_dir/5_route.def

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $report_dir/route_drc_final.rpt
set violations [report_entries route_drc_final.rpt]
set report [open $report_dir/route_timing.rpt a]
puts $report ""
puts $report [format "%-28s %9s" "overflow edges, first" $first_overflow]
puts $report [format "%-28s %9s" "overflow edges, final" $final_overflow]
puts $report [format "%-28s %9s" "block antenna diodes" $diodes]
puts $report [format "%-28s %9s" "router violations" $violations]
puts $report [format "%-28s %9s" "antenna nets" $antenna_nets]
close $report
report_design_area >> $report_dir/route_timing.rpt
puts [exec cat $report_dir/route_timing.rpt]
