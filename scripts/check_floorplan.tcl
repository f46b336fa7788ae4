# ----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets on the placed DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set floorplan_def [flow_env FLOORPLAN_DEF $stage_dir/2_1_floorplan.def]
set placed_def    [flow_env PLACED_DEF $stage_dir/3_place.def]
set check_stage   [flow_env CHECK_STAGE place]

set passed 0
set failed 0

proc verdict {name ok figure} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-20s %s" $name $figure]
  } else {
    incr ::failed
    puts [format "FAIL  %-20s %s" $name $figure]
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Starting utilization, from the floorplan before any cell is added
# ----------------------------------------------------------------------------

read_def $floorplan_def
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
verdict utilization [expr {abs($utilization - 100 * $start_utilization) <= 1.0}] \
  [format "%.2f %% of the core (target %.0f +- 1)" $utilization [expr {100 * $start_utilization}]]

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

odb::dbChip_destroy [[ord::get_db] getChip]
read_def $placed_def
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($aspect / $aspect_ratio - 1) <= 0.01}] \
  [format "%.3f (target %.1f +- 1 %%)" $aspect $aspect_ratio]

# Macros and standard cells
set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced]} {
    lappend cells $inst
  }
}
set stamp_memories [info exists stamp_placement]
set macros_expected [expr {$stamp_memories ? 20 : 15}]
verdict macros [expr {[llength $macros] == $macros_expected}] \
  "[llength $macros] SRAMs ($macros_expected expected)"

# Halos: no cell within the halo of a macro, less one site of tolerance
set intruders 0
set reach [expr {round(($macro_halo - 0.48) * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 &&
        [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
    }
  }
}
verdict halos [expr {$intruders == 0}] "$intruders cells within [format %.0f $macro_halo] um of a macro"
set blockages [llength [$block getBlockages]]
verdict blockages [expr {$blockages >= 3}] "$blockages placement blockages over the channel mouths"

# Orientation: the signal pins of every macro face the core centre
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set facing_out {}
foreach macro $macros {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set rect [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$rect xMin] + [$rect xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$rect yMin] + [$rect yMax]) / 2.0}]
    incr count
  }
  set box [$macro getBBox]
  set pin_x [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set pin_y [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($pin_x) > abs($pin_y)} {
    set inward [expr {$pin_x * ($core_x - ([$box xMin] + [$box xMax]) / 2.0) > 0}]
  } else {
    set inward [expr {$pin_y * ($core_y - ([$box yMin] + [$box yMax]) / 2.0) > 0}]
  }
  if {!$inward} {
    lappend facing_out "[$macro getName] [$macro getOrient]"
  }
}
verdict orientation [expr {[llength $facing_out] == 0}] \
  "[llength $facing_out] macros with pins facing away from the band [join $facing_out {, }]"

# ----------------------------------------------------------------------------
# Stamp memories and the channels in front of the rows
# ----------------------------------------------------------------------------

# Every input has one stamp memory, and each stands upright in the band.
if {$stamp_memories} {
  set stamps_found {}
  set lying {}
  foreach macro $macros {
    if {[regexp {^g_port\\?\[(\d)\\?\]\.u_queue\..*u_sram_stamp} [$macro getName] -> index]} {
      lappend stamps_found $index
      if {[$macro getOrient] ni {R90 R270}} {
        lappend lying "[$macro getName] [$macro getOrient]"
      }
    }
  }
  verdict "stamp memories" [expr {[lsort $stamps_found] eq {0 1 2 3 4} && [llength $lying] == 0}] \
    "[llength $stamps_found] of 5 inputs with one ([join [lsort $stamps_found] {, }]), [llength $lying] not upright [join $lying {, }]"

  # The row's signal pins over a stamp memory's width and halos turn aside on
  # the channel layer, so the channel holds that many tracks at the share
  # that global routing keeps.
  set row_master ""
  foreach macro $macros {
    if {[string match *256x32* [[$macro getMaster] getName]]} {
      set row_master [$macro getMaster]
    }
  }
  set row_pins 0
  foreach mterm [$row_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr row_pins
    }
  }
  set share 1.0
  foreach {layer adjustment} $route_adjustments {
    if {$layer eq $stamp_channel_layer} {
      set share [expr {1.0 - $adjustment}]
    }
  }
  set span [expr {[um [$row_master getHeight]] + 2 * $macro_halo}]
  set channel_needed [expr {$row_pins / [um [$row_master getWidth]] * $span * $track_pitch_y / $share}]

  # Clearance in front of every lying macro's pin edge, over its length
  set clearance 1e9
  set closest ""
  foreach macro $macros {
    if {[$macro getOrient] ni {R0 MX R180 MY}} {
      continue
    }
    set box [$macro getBBox]
    set sum_y 0.0
    set count 0
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set sum_y [expr {$sum_y + ([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0}]
        incr count
      }
    }
    set pins_below [expr {$sum_y / $count < ([$box yMin] + [$box yMax]) / 2.0}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $macro || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
        continue
      }
      if {$pins_below && [$other_box yMax] <= [$box yMin]} {
        set gap [um [expr {[$box yMin] - [$other_box yMax]}]]
      } elseif {!$pins_below && [$other_box yMin] >= [$box yMax]} {
        set gap [um [expr {[$other_box yMin] - [$box yMax]}]]
      } else {
        continue
      }
      if {$gap < $clearance} {
        set clearance $gap
        set closest "[$other getName] in front of [$macro getName]"
      }
    }
  }
  verdict "pin channels" [expr {$clearance >= $channel_needed}] \
    [format "%.1f um in front of the rows (at least %.1f) %s" $clearance $channel_needed $closest]
}

# Free long edge, counting gaps wider than two halos
foreach edge {north south} {
  set taken {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {$edge eq "north"} {
      set near [expr {[um [$core yMax]] - [um [$box yMax]] < $macro_halo}]
    } else {
      set near [expr {[um [$box yMin]] - [um [$core yMin]] < $macro_halo}]
    }
    if {$near} {
      lappend taken [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
  set free 0.0
  set x [um [$core xMin]]
  foreach span [concat [lsort -real -index 0 $taken] [list [list [um [$core xMax]] 0]]] {
    lassign $span x0 x1
    if {$x0 - $x > 2 * $macro_halo} {
      set free [expr {$free + $x0 - $x}]
    }
    set x [expr {max($x, $x1)}]
  }
  verdict "free $edge edge" [expr {$free >= $channel_min}] \
    [format "%.1f um (at least %.0f)" $free $channel_min]
}

# Pin sides
set die_x0 [um [$die xMin]]
set die_x1 [um [$die xMax]]
set die_y0 [um [$die yMin]]
set die_y1 [um [$die yMax]]
set misplaced {}
set sides(east) 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distance [dict create west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] \
    south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  if {$side eq "east"} {
    incr sides(east)
  }
  switch -glob -- $name {
    cpu_*    -
    dma_*    { set expected north }
    sdram_*  -
    flash_*  -
    bridge_* { set expected south }
    default  { set expected west }
  }
  if {$side ne $expected} {
    lappend misplaced "$name ($side)"
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
verdict "east edge" [expr {$sides(east) == 0}] "$sides(east) pins on the east edge"

# ----------------------------------------------------------------------------
# Scan chains, traced from scan_in through SCD and buffers to scan_out
# ----------------------------------------------------------------------------

# Next scan flop fed by a net, through buffers, delay cells and pairs of
# inverters that timing repair may put on the way. An odd count of inverters
# would invert the chain, so such a path is not followed.
proc next_on_chain {net {inversions 0}} {
  if {$inversions % 2 == 0} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match *_buf_* $master] || [string match *_dlygate* $master]} {
      set step [next_on_chain [[$inst findITerm X] getNet] $inversions]
    } elseif {[string match *_inv_* $master]} {
      set step [next_on_chain [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    } else {
      continue
    }
    if {$step ne {}} {
      return $step
    }
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set complete 0
set lengths  {}
set bad_ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set step [expr {$net eq "NULL" ? {} : [next_on_chain $net]}]
  while {[lindex $step 0] eq "flop" && $length <= $scan_flops} {
    set last [lindex $step 1]
    incr length
    set step [next_on_chain [[$last findITerm Q] getNet]]
  }
  if {$step eq [list port "scan_out\[$chain\]"] && $length > 0} {
    incr complete
    lappend lengths $length
    if {[string match *stage1_q* [$last getName]]} {
      lappend bad_ends [$last getName]
    }
  }
}

if {$complete == 0 && $check_stage eq "floorplan"} {
  verdict "scan chains" 1 "not stitched yet, and $check_stage comes before stitching"
} elseif {$complete == 0} {
  verdict "scan chains" 0 "not stitched yet, but $check_stage comes after stitching"
} else {
  set router_lengths [lrange $lengths 0 end-1]
  set spread [expr {[tcl::mathfunc::max {*}$router_lengths] - [tcl::mathfunc::min {*}$router_lengths]}]
  set chained [tcl::mathop::+ {*}$lengths]
  verdict "scan chains" [expr {$complete == $scan_chains}] "$complete of $scan_chains complete"
  verdict "scan flops" [expr {$chained == $scan_flops}] "$chained of $scan_flops on a chain"
  verdict "chain balance" [expr {$spread <= 0.02 * $chained / $scan_chains}] \
    "chains of [join $lengths { }] flops, the last on cfg_clk"
  verdict "chain ends" [expr {[llength $bad_ends] == 0}] \
    "[llength $bad_ends] chains end on a synchroniser's first stage"
}

# ----------------------------------------------------------------------------
# Buffers and inverters behind tie cells
# ----------------------------------------------------------------------------

# The timer gives a constant net no slew, so no repair sees a tie cell that
# reaches its loads through a buffer tree. Released layouts are held to the
# count that they were released with, and any other layout is allowed none.
set released_tie_buffers {
  noc_router            526
  noc_router_eco1_metal 526
  noc_router_c8         501
  noc_router_f150       539
}
set layout [expr {$flow_variant eq "" ? "noc_router" : $flow_variant}]
set tie_buffers_allowed 0
if {[dict exists $released_tie_buffers $layout]} {
  set tie_buffers_allowed [dict get $released_tie_buffers $layout]
}

# A spare buffer or inverter drives nothing, so it is no part of a tree.
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
set front {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $tie_masters} {
    lappend front $inst
  }
}
set tie_cells [llength $front]
set tie_buffers 0
set roots {}
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
          continue
        }
        set driven "NULL"
        foreach pin [$cell getITerms] {
          if {[$pin isOutputSignal]} {
            set driven [$pin getNet]
          }
        }
        if {$driven eq "NULL" || [llength [$driven getITerms]] + [llength [$driven getBTerms]] < 2} {
          continue
        }
        incr tie_buffers
        lappend next $cell
        if {[[$inst getMaster] getName] in $tie_masters} {
          dict incr roots [$inst getName]
        }
      }
    }
  }
  set front $next
}
verdict "tie buffers" [expr {$tie_buffers <= $tie_buffers_allowed}] \
  "$tie_buffers buffers and inverters behind [dict size $roots] of $tie_cells tie cells (at most $tie_buffers_allowed)"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

verdict "top signal layer" [expr {$signal_layer_max eq "Metal5"}] "$signal_layer_max in the flow settings"

set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && $layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend high "[$bterm getName] on $layer"
      }
      if {$layer eq "TopMetal2"} {
        lappend high "[$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend high "[$net getName] on TopMetal2"
      }
    }
  }
}
verdict "layers" [expr {[llength $high] == 0}] \
  "[llength $high] pins or grid shapes above their layers [lrange [lsort -unique $high] 0 4]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
