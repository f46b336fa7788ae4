# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock domain and location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Clock root of every scan flop
# ----------------------------------------------------------------------------

# Follows a clock net back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_root {net} {
  set key [$net getName]
  if {[info exists ::root_of($key)]} {
    return $::root_of($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
  }
  set ::root_of($key) $root
  return $root
}

set scan_masters {}
foreach {plain scan} [array get scan_equivalent] {
  lappend scan_masters $scan
}

# Each unit is a flop, or a synchroniser's two stages in order, so that no
# chain ends on a first stage and a first stage feeds only its second.
set units(clk)     {}
set units(cfg_clk) {}
set second_stage   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists units($domain)]} {
    error "scan flop $name is clocked from '$domain', which has no chain"
  }
  if {[string match *stage2_q* $name]} {
    continue
  }
  set members [list $inst]
  if {[string match *stage1_q* $name]} {
    set partner [$block findInst [string map {stage1_q stage2_q} $name]]
    if {$partner eq "NULL"} {
      error "synchroniser stage $name has no second stage"
    }
    lappend members $partner
    lappend second_stage [$partner getName]
  }
  lassign [$inst getLocation] x y
  lappend units($domain) [list $x $y $members]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Snakes up and down columns of the given width, west to east.
proc snake {units width} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set column [expr {int($x / $width)}]
    set key    [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

set column_width [expr {round($scan_column_width * $dbu)}]
set router_chains [expr {$scan_chains - 1}]

# Router flops fill chains 0 to 6 in slabs of equal flop count along the strip.
set sorted [lsort -integer -index 0 $units(clk)]
set total  [flop_count $sorted]
set chain  0
set taken  0
set slab   {}
foreach unit $sorted {
  lappend slab $unit
  incr taken [llength [lindex $unit 2]]
  if {$taken >= ($chain + 1) * $total / double($router_chains) && $chain < $router_chains - 1} {
    set chain_units($chain) [snake $slab $column_width]
    incr chain
    set slab {}
  }
}
set chain_units($chain) [snake $slab $column_width]
set chain_units([expr {$scan_chains - 1}]) [snake $units(cfg_clk) $column_width]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock flops "first / last"]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $net
  }
  set flops {}
  foreach unit $chain_units($chain) {
    foreach flop [lindex $unit 2] {
      set scd [$flop findITerm SCD]
      $scd disconnect
      $scd connect $net
      set net [[$flop findITerm Q] getNet]
      lappend flops [$flop getName]
    }
  }

  # The RTL ties scan_out low until stitching, so the port leaves its tie,
  # and a buffer that then drives nothing goes with it.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }

  set clock [expr {$chain < $router_chains ? "clk" : "cfg_clk"}]
  puts $report [format "%-6d %-8s %7d  %s / %s" $chain $clock [llength $flops] \
    [lindex $flops 0] [lindex $flops end]]
}
close $report
puts [exec cat $report_dir/scan_chains.rpt]
