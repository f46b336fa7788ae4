# ----------------------------------------------------------------------------
# reset_tree.tcl : router reset trunk and branches after global placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Root: the synchroniser's scan bypass, which rst_n reaches through buffers
# ----------------------------------------------------------------------------

set roots        {}
set synchroniser {}
set front        [list [[$block findBTerm rst_n] getNet]]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend next [output_net $inst]
      } elseif {[[$inst getMaster] findMTerm RESET_B] eq "NULL"} {
        lappend roots $inst
      } else {
        lappend synchroniser $inst
      }
    }
  }
  set front $next
}
if {[llength $roots] != 1} {
  error "rst_n reaches [llength $roots] cells other than buffers and flops, expected the synchroniser's bypass alone"
}
set root_cell [lindex $roots 0]
set root_net  [output_net $root_cell]

# ----------------------------------------------------------------------------
# Sinks, with any buffers that placement put on the way taken out
# ----------------------------------------------------------------------------

set sinks     {}
set removed   {}
set dead_nets {}
set front     [list $root_net]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend next [output_net $inst]
        lappend removed $inst
      } else {
        lappend sinks $iterm
      }
    }
  }
  lappend dead_nets {*}$next
  set front $next
}
foreach inst $removed {
  odb::dbInst_destroy $inst
}
foreach net $dead_nets {
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Placement helpers
# ----------------------------------------------------------------------------

# Macros with their halos, in database units
set keep_outs {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# A point inside a macro or its halo moves to the nearest side of it, again
# where that side lies in a neighbour's halo, and every point stays in the
# core.
proc free_point {x y} {
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $::keep_outs {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  set x [expr {min(max($x, [$::core xMin]), [$::core xMax])}]
  set y [expr {min(max($y, [$::core yMin]), [$::core yMax])}]
  return [list $x $y]
}

proc add_buffer {master_name name x y} {
  lassign [free_point $x $y] x y
  set buffer [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  set net    [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend ::tree_buffers $buffer
  return $buffer
}

# Items are {x y object}, where the object is a sink pin or a buffer.
proc load_item {object} {
  if {[string match *dbITerm* $object]} {
    lassign [$object getAvgXY] found x y
    if {!$found} {
      lassign [[$object getInst] getLocation] x y
    }
  } else {
    lassign [$object getLocation] x y
  }
  return [list $x $y $object]
}

proc attach {object net} {
  if {[string match *dbITerm* $object]} {
    $object disconnect
    $object connect $net
  } else {
    [$object findITerm A] connect $net
  }
}

# Splits items into the given number of groups of about equal size, halving
# each time across the wider spread.
proc split_items {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set first [expr {$groups / 2}]
  set count [expr {round([llength $items] * double($first) / $groups)}]
  return [concat [split_items [lrange $items 0 [expr {$count - 1}]] $first] \
                 [split_items [lrange $items $count end] [expr {$groups - $first}]]]
}

# One level of branch buffers, one at the centre of each group of loads
proc branch_level {items level} {
  set cells $::reset_branch_cells
  set master [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
  set groups [expr {([llength $items] + $::reset_fanout - 1) / $::reset_fanout}]
  set buffers {}
  foreach group [split_items $items $groups] {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 0]}]
      set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    set name "reset_branch_${level}_$::branch_count"
    incr ::branch_count
    set buffer [add_buffer $master $name [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    foreach item $group {
      attach [lindex $item 2] [output_net $buffer]
    }
    lappend buffers [load_item $buffer]
  }
  return $buffers
}

# ----------------------------------------------------------------------------
# Trunk along the band's centre line, from the synchroniser eastward
# ----------------------------------------------------------------------------

# The synchroniser and its bypass stand at the west end of the band, where
# the trunk starts.
set pitch     [expr {round($reset_trunk_pitch * $dbu)}]
set root_x    [expr {[$core xMin] + $pitch / 2}]
set band_y    [expr {([$core yMin] + [$core yMax]) / 2}]
lassign [free_point $root_x $band_y] root_x root_y
foreach inst [concat $synchroniser $root_cell] {
  $inst setLocation [expr {round($root_x)}] [expr {round($root_y)}]
}
set stretches [expr {max(1, int(round(([$core xMax] - $root_x) / double($pitch))) + 1)}]

# Trunk buffer k stands k pitches east of the synchroniser and takes the
# sinks within half a pitch of it. Sinks west of the synchroniser fall to
# the first, and those at the east end to the last.
for {set stretch 0} {$stretch < $stretches} {incr stretch} {
  set stretch_items($stretch) {}
}
foreach sink $sinks {
  set item [load_item $sink]
  set stretch [expr {int(round(([lindex $item 0] - $root_x) / double($pitch)))}]
  lappend stretch_items([expr {max(0, min($stretches - 1, $stretch))}]) $item
}
while {$stretches > 1 && [llength $stretch_items([expr {$stretches - 1}])] == 0} {
  incr stretches -1
}

set branch_count 0
set tree_buffers {}
set net $root_net
set trunk {}
set levels 0
for {set stretch 0} {$stretch < $stretches} {incr stretch} {
  set x [expr {$root_x + $stretch * $pitch}]
  set y [expr {$stretch == 0 ? $root_y : $band_y}]
  set buffer [add_buffer $reset_trunk_cell reset_trunk_$stretch $x $y]
  [$buffer findITerm A] connect $net
  lappend trunk $buffer

  # Branches of the stretch, level by level, until they fit on the trunk
  # buffer beside the next one
  set room  [expr {$stretch < $stretches - 1 ? $reset_fanout - 1 : $reset_fanout}]
  set items $stretch_items($stretch)
  set level 0
  while {[llength $items] > $room} {
    set items [branch_level $items $level]
    incr level
  }
  set levels [expr {max($levels, $level)}]
  foreach item $items {
    attach [lindex $item 2] [output_net $buffer]
  }
  set net [output_net $buffer]
}

# Held once wired, so that no repair resizes, removes or rebuilds the tree
$root_net setDoNotTouch 1
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
  [output_net $buffer] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set report [open $report_dir/reset_tree.rpt w]
puts $report [format "%-28s %s" "root" "[$root_cell getName] ([[$root_cell getMaster] getName])"]
puts $report [format "%-28s %8d" "sinks" [llength $sinks]]
puts $report [format "%-28s %8d" "placement buffers removed" [llength $removed]]
puts $report [format "%-28s %8d" "trunk buffers" [llength $trunk]]
puts $report [format "%-28s %8d" "branch buffers" $branch_count]
puts $report [format "%-28s %8d" "branch levels, most" $levels]

# Recovery and removal through the tree, ideal clocks
estimate_parasitics -placement
foreach {kind delay} {recovery max removal min} {
  set paths [find_timing_paths -path_delay $delay -through [get_nets [$root_net getName]] \
    -group_path_count 1 -sort_by_slack]
  set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : ".."}]
  puts $report [format "%-28s %8s ns" "$kind slack, placement" $slack]
}
close $report
puts [exec cat $report_dir/reset_tree.rpt]
