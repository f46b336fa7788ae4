# ----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan, pin and chain targets of noc_strip
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set check_def   [flow_env CHECK_DEF $stage_dir/3_place.def]
set scan_report [flow_env SCAN_REPORT $report_dir/scan_chains.rpt]

set passed 0
set failed 0

proc verdict {name ok figure} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-14s %s" $name $figure]
  } else {
    incr ::failed
    puts [format "FAIL  %-14s %s" $name $figure]
  }
}

# A check that cannot run fails, and the rest still run.
proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    verdict $name 0 "could not run: $message"
  }
}

read_views
read_def $check_def
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set row_height 3.78
set site_width 0.48
set halo_x [expr {$halo_sites * $site_width}]
set halo_y [expr {$halo_rows * $row_height}]

set inst [$block findInst $block_inst]
if {$inst eq "NULL"} {
  verdict block 0 "no instance $block_inst in $check_def"
  puts "$passed passed, $failed failed"
  exit 1
}
set box [$inst getBBox]
set bx0 [um [$box xMin]]
set by0 [um [$box yMin]]
set bx1 [um [$box xMax]]
set by1 [um [$box yMax]]

set scan_masters {}
foreach {plain scan} [array get scan_equivalent] {
  lappend scan_masters $scan
}

# ----------------------------------------------------------------------------
# Block: whole, unmirrored, fixed, on the tracks, west band and halo to its west
# ----------------------------------------------------------------------------

run_check block {
  set expected_x [expr {[um [$core xMin]] + ($west_band_sites + $halo_sites) * $site_width}]
  set expected_y [expr {[um [$core yMin]] + ($band_rows + $halo_rows) * $row_height}]
  set ok [expr {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] eq "FIRM"
                && abs($bx0 - $expected_x) < 0.001 && abs($by0 - $expected_y) < 0.001
                && [[$inst getMaster] getName] eq $block_name}]
  verdict block $ok [format "%s %s %s at (%.2f, %.2f), expected R0 FIRM at (%.2f, %.2f)" \
    [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] $bx0 $by0 $expected_x $expected_y]
}

# ----------------------------------------------------------------------------
# Halo: no top cell in it, and a placement blockage over it
# ----------------------------------------------------------------------------

run_check halo {
  set hx0 [dbu [expr {$bx0 - $halo_x}]]
  set hy0 [dbu [expr {$by0 - $halo_y}]]
  set hx1 [dbu [expr {$bx1 + $halo_x}]]
  set hy1 [dbu [expr {$by1 + $halo_y}]]
  set intruders {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > $hx0 && [$cell xMin] < $hx1 && [$cell yMax] > $hy0 && [$cell yMin] < $hy1} {
      lappend intruders [$other getName]
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $hx0 && [$area yMin] <= $hy0 && [$area xMax] >= $hx1 && [$area yMax] >= $hy1} {
      set covered 1
    }
  }
  verdict halo [expr {[llength $intruders] == 0 && $covered}] \
    [format "%d top cells within %.2f x %.2f um of the block %s; blockage over the halo: %s" \
      [llength $intruders] $halo_x $halo_y [lrange $intruders 0 2] [expr {$covered ? "yes" : "no"}]]
}

# ----------------------------------------------------------------------------
# Bands: row extents about 50 um, none east of the halo, die at most 5.6 mm2
# ----------------------------------------------------------------------------

run_check bands {
  set south 0.0
  set north 0.0
  set west  0.0
  set east  0
  foreach row [$block getRows] {
    set r [$row getBBox]
    set rx0 [um [$r xMin]]
    set ry0 [um [$r yMin]]
    set rx1 [um [$r xMax]]
    set ry1 [um [$r yMax]]
    if {$rx1 > $bx1 + $halo_x + 0.001} {
      incr east
    } elseif {$ry1 <= $by0 - $halo_y + 0.001} {
      set south [expr {max($south, $by0 - $halo_y - $ry0)}]
    } elseif {$ry0 >= $by1 + $halo_y - 0.001} {
      set north [expr {max($north, $ry1 - $by1 - $halo_y)}]
    } elseif {$rx1 <= $bx0 - $halo_x + 0.001} {
      set west [expr {max($west, $bx0 - $halo_x - $rx0)}]
    } else {
      incr east
    }
  }
  set area [expr {[um [$die dx]] * [um [$die dy]] / 1e6}]
  set ok [expr {$east == 0 && $area <= 5.6}]
  foreach depth [list $south $north $west] {
    if {$depth < 40.0 || $depth > 60.0} {
      set ok 0
    }
  }
  verdict bands $ok [format "south %.2f, north %.2f, west %.2f um (40 to 60); %d rows east of or inside the halo; die %.3f mm2 (at most 5.6)" \
    $south $north $west $east $area]
}

# ----------------------------------------------------------------------------
# Partners: each link's pin registers in its band, near its block pins. The
# reset synchronisers may sit in the west band.
# ----------------------------------------------------------------------------

proc partner_of {name} {
  if {[regexp {^u_link_([a-z]+)\.} $name -> link]} {
    return $link
  }
  if {[string match u_cfg.* $name]} {
    return $::register_port
  }
  return ""
}

run_check partners {
  set misplaced {}
  set count 0
  foreach link $link_names {
    set xs {}
    foreach iterm [$inst getITerms] {
      if {[string match ${link}_* [[$iterm getMTerm] getName]]} {
        set pin [$iterm getBBox]
        lappend xs [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      }
    }
    set window_x0($link) [tcl::mathfunc::min {*}$xs]
    set window_x1($link) [tcl::mathfunc::max {*}$xs]
  }
  foreach other [$block getInsts] {
    set name [$other getName]
    if {[[$other getMaster] getName] ni $::scan_masters} {
      continue
    }
    set link [partner_of $name]
    if {$link eq "" || $link eq $register_port || [string match *.u_rst_sync.stage?_q* $name]} {
      continue
    }
    incr count
    set cell [$other getBBox]
    set x [um [expr {([$cell xMin] + [$cell xMax]) / 2}]]
    set y [um [expr {([$cell yMin] + [$cell yMax]) / 2}]]
    set in_band [expr {$link_edge($link) eq "north" ? $y > $by1 : $y < $by0}]
    set reach [expr {max($window_x0($link) - $x, $x - $window_x1($link), 0.0)}]
    if {!$in_band || $reach > $link_span} {
      lappend misplaced $name
    }
  }
  verdict partners [expr {[llength $misplaced] == 0 && $count > 0}] \
    [format "%d of %d link registers outside their band or over %.0f um from their block pins %s" \
      [llength $misplaced] $count $link_span [lrange $misplaced 0 2]]
}

# ----------------------------------------------------------------------------
# Pin sides: flit ports on their block pins' edge, the rest west, none east
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

run_check "pin sides" {
  set wrong {}
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    set name [$bterm getName]
    set expected west
    foreach link $link_names {
      if {[string match ${link}_* $name]} {
        set expected $link_edge($link)
      }
    }
    if {[llength [$bterm getBPins]] == 0 || [pin_edge $bterm] ne $expected} {
      lappend wrong $name
    }
  }
  verdict "pin sides" [expr {[llength $wrong] == 0}] \
    "[llength $wrong] of $signal_pins signal pins off their edge (none east) [lrange $wrong 0 2]"
}

# ----------------------------------------------------------------------------
# Pin order: along each band in the order of the partner registers, spread
# beyond the block's pin window
# ----------------------------------------------------------------------------

# Spearman's rank correlation of two lists of equal length
proc rank_correlation {a b} {
  set n [llength $a]
  foreach list {a b} {
    set order [lsort -real -indices [set $list]]
    set rank 0
    foreach index $order {
      set ranks_${list}($index) $rank
      incr rank
    }
  }
  set sum 0.0
  for {set i 0} {$i < $n} {incr i} {
    set sum [expr {$sum + ($ranks_a($i) - $ranks_b($i)) ** 2}]
  }
  return [expr {1.0 - 6.0 * $sum / ($n * ($n * $n - 1.0))}]
}

# The flop behind a top pin: the load of an input, the driver of an output,
# through port buffers, hold buffers and delay cells (up to 16, since the
# inputs' hold budget at the fast corner takes as many as five)
proc flop_behind {bterm} {
  set net [$bterm getNet]
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      set master [[$other getMaster] getName]
      if {$master in $::scan_masters && [[$iterm getMTerm] getName] in {D Q}} {
        return $other
      }
      if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
        set input  [expr {[[$iterm getMTerm] getName] eq "A"}]
        set inward [expr {[$bterm getIoType] eq "INPUT"}]
        if {$input == $inward} {
          foreach pin [$other getITerms] {
            if {[$pin getNet] ne $net && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
              set next [$pin getNet]
            }
          }
        }
      }
    }
    set net $next
  }
  return "NULL"
}

run_check "pin order" {
  set rows {}
  set ok 1
  foreach group [concat $link_names [list $register_port]] {
    set pin_along {}
    set flop_along {}
    set outside 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$group eq $register_port} {
        if {![string match cfg_* $name] || $name in {cfg_clk cfg_rst_n}} {
          continue
        }
      } elseif {![string match ${group}_* $name]} {
        continue
      }
      set flop [flop_behind $bterm]
      if {$flop eq "NULL"} {
        error "pin $name reaches no partner flop"
      }
      lassign [pin_centre $bterm] px py
      set cell [$flop getBBox]
      set fx [um [expr {([$cell xMin] + [$cell xMax]) / 2}]]
      set fy [um [expr {([$cell yMin] + [$cell yMax]) / 2}]]
      set wbox [[$inst findITerm $name] getBBox]
      if {$group eq $register_port} {
        lappend pin_along $py
        lappend flop_along $fy
      } else {
        lappend pin_along $px
        lappend flop_along $fx
        lappend window_along($group) [um [expr {([$wbox xMin] + [$wbox xMax]) / 2}]]
      }
    }
    set rho [rank_correlation $pin_along $flop_along]
    if {$group ne $register_port} {
      # Pins straight outside the block's window would crowd it from both sides.
      set w0 [tcl::mathfunc::min {*}$window_along($group)]
      set w1 [tcl::mathfunc::max {*}$window_along($group)]
      foreach x $pin_along {
        if {$x < $w0 || $x > $w1} {
          incr outside
        }
      }
      set share [expr {100.0 * $outside / [llength $pin_along]}]
      if {$share < 50.0} {
        set ok 0
      }
    } else {
      set share 100.0
    }
    if {$rho < 0.95} {
      set ok 0
    }
    lappend rows [format "%s %.3f/%.0f%%" $group $rho $share]
  }
  verdict "pin order" $ok "rank correlation with the partner flops (at least 0.950) / pins beyond the block's window (at least 50%): [join $rows {, }]"
}

# ----------------------------------------------------------------------------
# Layers: signal pins on Metal2 to Metal5, signal wiring at most Metal5,
# supply pins on TopMetal2
# ----------------------------------------------------------------------------

run_check layers {
  set high {}
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [[$pin_box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {$layer ne "TopMetal2"} {
            lappend high "[$bterm getName] on $layer"
          } else {
            incr supply_pins
          }
        } elseif {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
          lappend high "[$bterm getName] on $layer"
        }
      }
    }
  }
  set def [open $check_def]
  set in_nets 0
  while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$in_nets && [regexp {\m(TopMetal[12])\M} $line -> layer]} {
      lappend high "signal wiring on $layer"
    }
  }
  close $def
  verdict layers [expr {[llength $high] == 0 && $supply_pins > 0}] \
    "[llength $high] pins or wires above their layers [lrange [lsort -unique $high] 0 2]; $supply_pins TopMetal2 supply pin shapes"
}

# ----------------------------------------------------------------------------
# Chains: eight, partner flops from each top scan input to the block's
# ----------------------------------------------------------------------------

# Pins and ports that a net reaches through buffers and delay cells, as
# {pin ITERM} and {port BTERM}
proc scan_reach {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set other [$iterm getInst]
      set master [[$other getMaster] getName]
      if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [[$other findITerm X] getNet]
      } else {
        lappend found [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port $bterm]
    }
  }
  return $found
}

run_check chains {
  if {![file exists $scan_report]} {
    error "no chain report $scan_report"
  }
  set file [open $scan_report]
  set reported {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain clock flops]} {
      dict set reported $chain $flops
    }
  }
  close $file
  set problems {}
  set total 0
  set counts {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set ended ""
    for {set step 0} {$step < 2000} {incr step} {
      set next {}
      foreach reached [scan_reach $net] {
        lassign $reached kind item
        if {$kind eq "port"} {
          continue
        }
        set other [$item getInst]
        set pin [[$item getMTerm] getName]
        if {$other eq $inst && $pin eq "scan_in\[$chain\]"} {
          set ended block
        } elseif {[[$other getMaster] getName] in $::scan_masters && $pin eq "SCD"} {
          lappend next $other
        } elseif {$other eq $inst && [string match scan_in* $pin]} {
          lappend problems "chain $chain reaches the block's $pin"
        }
      }
      if {$ended ne "" || [llength $next] != 1} {
        break
      }
      set flop [lindex $next 0]
      lappend flops [$flop getName]
      set net [[$flop findITerm Q] getNet]
    }
    if {$ended ne "block"} {
      lappend problems "chain $chain does not end at the block's scan_in\[$chain\]"
    }
    set expected [expr {$chain < $link_chains ? "u_link_*" : "u_cfg.*"}]
    foreach name $flops {
      if {![string match $expected $name]} {
        lappend problems "chain $chain holds $name"
      }
    }
    if {[llength $flops] > 0 && [string match *.u_rst_sync.stage1_q* [lindex $flops end]]} {
      lappend problems "chain $chain ends on a synchroniser's first stage"
    }
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set name [lindex $flops $i]
      if {[string match *.u_rst_sync.stage1_q* $name] && [lindex $flops [expr {$i + 1}]] ne [string map {stage1_q stage2_q} $name]} {
        lappend problems "$name is not followed by its second stage"
      }
    }
    if {![dict exists $reported $chain] || [dict get $reported $chain] != [llength $flops]} {
      lappend problems "chain $chain has [llength $flops] partner flops, the report another count"
    }

    # The block's scan output reaches the top's
    set out_net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    set reaches_port 0
    if {$out_net ne "NULL"} {
      foreach reached [scan_reach $out_net] {
        lassign $reached kind item
        if {$kind eq "port" && [$item getName] eq "scan_out\[$chain\]"} {
          set reaches_port 1
        }
      }
    }
    if {!$reaches_port} {
      lappend problems "the block's scan_out\[$chain\] does not reach the top's"
    }
    incr total [llength $flops]
    lappend counts [llength $flops]
  }
  set partner_flops 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] in $::scan_masters} {
      incr partner_flops
    }
  }
  if {$total != $partner_flops} {
    lappend problems "$total of $partner_flops partner flops on the chains"
  }
  verdict chains [expr {[llength $problems] == 0}] \
    "$scan_chains chains of [join $counts /] partner flops ahead of the block's scan inputs; [llength $problems] problems [lrange $problems 0 2]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
