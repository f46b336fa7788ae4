# ----------------------------------------------------------------------------
# tie_trees.tcl : drive of long nets behind tie cells
# ----------------------------------------------------------------------------

# The timer gives a net that a tie cell holds constant no slew, so no repair
# sizes the buffers that the placement's repair puts behind a tie for reset
# pins of flops without a reset. Sign-off times their slew all the same. Each
# such buffer or inverter whose net spans more than tie_tree_length gets the
# size of tie_tree_cells for its kind, held by dont_touch so that later
# repairs, which see no slew there, don't size it down again.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Buffers and inverters reached from tie cells
set tree {}
set front {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend front $inst
  }
}
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]
            && [lsearch -exact $tree $cell] < 0} {
          lappend tree $cell
          lappend next $cell
        }
      }
    }
  }
  set front $next
}

# Span of each tree net, pins only
set resized 0
foreach inst $tree {
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span <= $tie_tree_length} {
    continue
  }
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind
  set target [dict get $tie_tree_cells $kind]
  if {[[$inst getMaster] getName] ne $target} {
    puts [format "tie tree: %-24s %-14s -> %-14s %7.1f um" [$inst getName] \
      [[$inst getMaster] getName] $target $span]
    $inst swapMaster [[ord::get_db] findMaster $target]
    $inst setDoNotTouch 1
    incr resized
  }
}
puts "tie tree: [llength $tree] buffers and inverters, $resized resized"
