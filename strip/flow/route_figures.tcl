# ----------------------------------------------------------------------------
# route_figures.tcl : global route overflow, whole strip and south window
# ----------------------------------------------------------------------------

# Markers of a category and all its sub-categories
proc category_markers {category} {
  set markers [$category getMarkers]
  foreach child [$category getMarkerCategories] {
    lappend markers {*}[category_markers $child]
  }
  return $markers
}

# The south window reaches from the block's SDRAM and flash pins into the
# south band by window_reach on either side.
proc route_figures {file title} {
  set block [ord::get_db_block]
  set box   [[block_instance] getBBox]
  set core  [$block getCoreArea]
  set x0 [expr {[um [$box xMin]] + [lindex $::south_window 0] - $::window_reach}]
  set x1 [expr {[um [$box xMin]] + [lindex $::south_window 1] + $::window_reach}]
  set y0 [um [$core yMin]]
  set y1 [um [$box yMin]]

  set total  0
  set window 0
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    foreach marker [category_markers $category] {
      incr total
      set mark [$marker getBBox]
      if {[um [$mark xMax]] > $x0 && [um [$mark xMin]] < $x1 &&
          [um [$mark yMax]] > $y0 && [um [$mark yMin]] < $y1} {
        incr window
      }
    }
  }
  set report [open $file w]
  puts $report $title
  puts $report [format "%-34s %s" "pin order" $::pin_order]
  puts $report [format "%-34s %.2f to %.2f um, y %.2f to %.2f um" "south window" $x0 $x1 $y0 $y1]
  puts $report [format "%-34s %8d" "overflow markers, strip" $total]
  puts $report [format "%-34s %8d" "overflow markers, south window" $window]
  close $report
  puts [exec cat $file]
}
