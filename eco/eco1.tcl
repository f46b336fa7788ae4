# ----------------------------------------------------------------------------
# eco1.tcl : backlog promotion on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set eco_dir    [file normalize $::env(ECO_OUT)]
set eco_report $eco_dir/reports
file mkdir $eco_report

set ::clock_tree_built 1
open_stage 6_final $repair_corners
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Placed cells and timing of the start
set placed 0
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]] && [$inst isPlaced]} {
    incr placed
  }
}

proc slack_line {report name} {
  puts $report [format "%-10s %9s %9s %9s %9s" $name \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3] [sta::format_time [sta::total_negative_slack_cmd min] 3]]
}

extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/base.spef
foreach corner $repair_corners {
  read_spef -corner $corner $eco_dir/base.spef
}
set timing [open $eco_report/eco1_timing.rpt w]
puts $timing [format "%-10s %9s %9s %9s %9s" database "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
slack_line $timing base

# ----------------------------------------------------------------------------
# Patch cells
# ----------------------------------------------------------------------------

# A spare serves a patch point within 100 um of its pins' centre, and a new
# cell beside the pins is used otherwise. The eligibility nets lie on the
# grant loop, and spares up to 150 um away left 0.10 ns of its setup slack
# where new cells left 0.32 ns.
set spare_reach 100.0

# New cells by kind, the same strength as the spares
set new_masters {
  a21o  sg13g2_a21o_2
  mux2  sg13g2_mux2_2
  inv   sg13g2_inv_2
  or2   sg13g2_or2_2
  nor2b sg13g2_nor2b_2
}

set used_spares {}
set new_cells {}
set touched_nets {}

set spares {}
set fillers {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  } elseif {[string match FILLER_* [$inst getName]]} {
    lappend fillers $inst
  }
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# Centre of a net's instance pins, in database units
proc net_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Nearest free spare of a kind within reach, or NULL. A spare is free while
# its output is unconnected.
proc free_spare {kind x y} {
  set best NULL
  set best_distance [expr {$::spare_reach * $::dbu}]
  foreach inst $::spares {
    if {![regexp "^spare_.*_${kind}_\[0-9\]+$" [$inst getName]]} {
      continue
    }
    if {[lsearch -exact $::used_spares [$inst getName]] >= 0} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance <= $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Returns a cell of a kind at a point, a free spare if one is close
proc patch_cell {kind name x y} {
  set spare [free_spare $kind $x $y]
  if {$spare ne "NULL"} {
    lappend ::used_spares [$spare getName]
    $spare setDoNotTouch 0
    return $spare
  }
  set master [$::db findMaster [dict get $::new_masters $kind]]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x + $::point_offset}] $y
  set ::point_offset [expr {$::point_offset + [$master getWidth]}]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

# Connects a pin, releasing a spare's tie net first
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

# ----------------------------------------------------------------------------
# Patch points
# ----------------------------------------------------------------------------

set points [open $::env(PATCH_POINTS)]
set patch_report [open $eco_report/eco1_cells.rpt w]
puts $patch_report [format "%-5s %-20s %-10s %-34s %s" queue function net cell kind]

while {[gets $points line] >= 0} {
  lassign $line port queue function net_name consumers nonempty_name full_name
  set net      [net_of $net_name]
  set nonempty [net_of $nonempty_name]
  set full     [net_of $full_name]
  lassign [net_centre $net] x y
  set tag eco1_${port}_${queue}
  set point_offset 0

  # Loads that move to the patched net
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {$consumers eq "*" || [lsearch -exact $consumers [[$iterm getInst] getName]] >= 0} {
      lappend moved $iterm
    }
  }
  if {[llength $moved] == 0} {
    error "$net_name has no load to move"
  }
  set patched [odb::dbNet_create $block ${tag}_net]

  # Patch function of the net and the full flag
  set cells {}
  switch $function {
    ready {
      set spare [free_spare a21o $x $y]
      if {$spare ne "NULL" || [free_spare mux2 $x $y] eq "NULL"} {
        set cell [patch_cell a21o ${tag}_a21o $x $y]
        join_pin $cell A1 $nonempty
        join_pin $cell A2 $full
        join_pin $cell B1 $net
      } else {
        set cell [patch_cell mux2 ${tag}_mux2 $x $y]
        join_pin $cell A0 $net
        join_pin $cell A1 $nonempty
        join_pin $cell S $full
      }
      lappend cells $cell
    }
    ready_inverted {
      set empty [odb::dbNet_create $block ${tag}_empty]
      set inverter [patch_cell inv ${tag}_inv $x $y]
      join_pin $inverter A $nonempty
      join_pin $inverter Y $empty
      set cell [patch_cell mux2 ${tag}_mux2 $x $y]
      join_pin $cell A0 $net
      join_pin $cell A1 $empty
      join_pin $cell S $full
      lappend cells $inverter $cell
    }
    term -
    input_or_full {
      set spare [free_spare a21o $x $y]
      if {$spare ne "NULL"} {
        set cell [patch_cell a21o ${tag}_a21o $x $y]
        join_pin $cell A1 $full
        join_pin $cell A2 $full
        join_pin $cell B1 $net
      } elseif {[free_spare mux2 $x $y] ne "NULL"} {
        set cell [patch_cell mux2 ${tag}_mux2 $x $y]
        join_pin $cell A0 $net
        join_pin $cell A1 $full
        join_pin $cell S $full
      } else {
        set cell [patch_cell or2 ${tag}_or2 $x $y]
        join_pin $cell A $net
        join_pin $cell B $full
      }
      lappend cells $cell
    }
    input_and_not_full {
      # A spare multiplexer keeps its own tie on A1 for the zero
      if {[free_spare mux2 $x $y] ne "NULL"} {
        set cell [patch_cell mux2 ${tag}_mux2 $x $y]
        join_pin $cell A0 $net
        join_pin $cell S $full
      } else {
        set cell [patch_cell nor2b ${tag}_nor2b $x $y]
        join_pin $cell A $full
        join_pin $cell B_N $net
      }
      lappend cells $cell
    }
    default {
      error "unknown patch function $function"
    }
  }

  # Output and the moved loads
  set output [lindex $cells end]
  foreach mterm [[$output getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      join_pin $output [$mterm getName] $patched
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $patched
  }
  lappend touched_nets $net
  foreach cell $cells {
    puts $patch_report [format "%-5s %-20s %-10s %-34s %s" "$port.$queue" $function $net_name [$cell getName] \
      [expr {[lsearch -exact $new_cells $cell] >= 0 ? "new" : "spare"}]]
  }
}
close $points
close $patch_report

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------

# Legalises the given cells alone, with every other cell locked
proc legalise {cells} {
  set free {}
  foreach cell $cells {
    dict set free [$cell getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Each new cell takes the run of abutting fill cells nearest to its wanted
# place that is wide enough for it, so that no placed cell moves. Fill goes
# back into what is left of the run.
set rows {}
foreach inst $fillers {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set search_rows [expr {round(20.0 * $dbu)}]

set removed_fill {}
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  set width [[$cell getMaster] getWidth]
  set best {}
  set best_distance inf
  dict for {row_y fills} $rows {
    if {abs($row_y - $y) > $search_rows} {
      continue
    }
    set fills [lsort -integer -index 0 $fills]
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fills $first] start
      set distance [expr {abs($start - $x) + abs($row_y - $y)}]
      if {$distance >= $best_distance} {
        continue
      }
      set end $start
      set last $first
      while {$last < $count} {
        lassign [lindex $fills $last] low high
        if {$low != $end} {
          break
        }
        set end $high
        if {$end - $start >= $width} {
          break
        }
        incr last
      }
      if {$end - $start >= $width} {
        set best [list $row_y $first $last]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no room for [$cell getName]"
  }
  lassign $best row_y first last
  set fills [lsort -integer -index 0 [dict get $rows $row_y]]
  set orient [[lindex $fills $first 2] getOrient]
  $cell setOrient $orient
  $cell setLocation [lindex $fills $first 0] $row_y
  $cell setPlacementStatus PLACED
  for {set index $first} {$index <= $last} {incr index} {
    set fill [lindex $fills $index 2]
    lappend removed_fill [$fill getName]
    odb::dbInst_destroy $fill
  }
  dict set rows $row_y [lreplace $fills $first $last]
}
if {[llength $new_cells] > 0} {
  filler_placement $fill_cells
}
connect_supplies
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set touched [lsort -unique $touched_nets]
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -output_drc $eco_report/eco1_drc.rpt -droute_end_iter $droute_iterations \
  -droute_time_limit $droute_time_limit -verbose 1

# Rerouted nets can break antenna rules again. Diodes need room, so the
# fill comes out for their legalisation and goes back after it.
set antenna_nets [check_antennas -report_file $eco_report/eco1_antenna.rpt]
if {$antenna_nets > 0} {
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  set diodes {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend diodes $inst
    }
  }
  legalise $diodes
  filler_placement $fill_cells
  connect_supplies
  detailed_route -output_drc $eco_report/eco1_drc.rpt -droute_end_iter $droute_iterations \
    -droute_time_limit $droute_time_limit -verbose 1
  set antenna_nets [check_antennas -report_file $eco_report/eco1_antenna.rpt]
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells $fill_cells $eco_dir/6_final.v
write_sdc $eco_dir/6_final.sdc

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/6_final.spef
foreach corner $repair_corners {
  read_spef -corner $corner $eco_dir/6_final.spef
}
slack_line $timing eco1
close $timing

detailed_route -check_only -output_drc $eco_report/eco1_drc_final.rpt
set drc_file [open $eco_report/eco1_drc_final.rpt]
set violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file

set report [open $eco_report/eco1_summary.rpt w]
puts $report [format "%-28s %9s" "placed instances, start" $placed]
puts $report [format "%-28s %9s" "spares used" [llength $used_spares]]
puts $report [format "%-28s %9s" "cells added" [llength $new_cells]]
puts $report [format "%-28s %9s" "fill cells replaced" [llength $removed_fill]]
puts $report [format "%-28s %9s" "nets touched" [llength $touched]]
puts $report [format "%-28s %9s" "router violations" $violations]
puts $report [format "%-28s %9s" "antenna nets" $antenna_nets]
close $report
report_design_area >> $eco_report/eco1_summary.rpt
puts [exec cat $eco_report/eco1_cells.rpt $eco_report/eco1_timing.rpt $eco_report/eco1_summary.rpt]
