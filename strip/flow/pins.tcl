# ----------------------------------------------------------------------------
# pins.tcl : top pins along the bands, on the block's sides
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/pin_slots.tcl

read_db $stage_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Stretch of the band for each partner
# ----------------------------------------------------------------------------

# A partner's stretch runs from the middle between its block pin window and
# its neighbour's, away from the neighbour. A partner alone on its edge is
# centred on its window and kept inside the core.
foreach link $link_names {
  set xs {}
  foreach pin [block_pins ${link}_*] {
    lappend xs [lindex $pin 1]
  }
  set window($link) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
foreach link $link_names {
  lassign $window($link) w0 w1
  set x0 [expr {($w0 + $w1 - $link_span) / 2}]
  set x1 [expr {$x0 + $link_span}]
  foreach other $link_names {
    if {$other eq $link || $link_edge($other) ne $link_edge($link)} {
      continue
    }
    lassign $window($other) o0 o1
    if {$o0 > $w1 && $o0 - $w1 < $link_span} {
      set x1 [expr {($w1 + $o0) / 2}]
      set x0 [expr {$x1 - $link_span}]
    } elseif {$o1 < $w0 && $w0 - $o1 < $link_span} {
      set x0 [expr {($o1 + $w0) / 2}]
      set x1 [expr {$x0 + $link_span}]
    }
  }
  set shift [expr {max(0.0, $x1 - [um [$core xMax]]) - max(0.0, [um [$core xMin]] - $x0)}]
  set stretch($link) [list [expr {$x0 - $shift}] [expr {$x1 - $shift}]]
}

# ----------------------------------------------------------------------------
# West edge: clocks, resets, scan and the register port
# ----------------------------------------------------------------------------

# Single pins face the block pin of the same name, each scan input the
# block's scan input of its chain.
set west_single {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(clk|rst_n|cfg_clk|cfg_rst_n|scan_en|scan_mode|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} {
    lappend west_single $name
  }
}
foreach pin [block_pins *] {
  set block_y([lindex $pin 0]) [lindex $pin 2]
}
foreach name [lsort $west_single] {
  if {![info exists block_y($name)]} {
    error "top pin $name has no block pin of the same name"
  }
  place_on_edge $name west $block_y($name)
}

set register_pins [register_port_pins]
set ys {}
foreach name $register_pins {
  lappend ys $block_y($name)
}
set west_stretch [list [expr {[tcl::mathfunc::min {*}$ys] - $register_span_margin}] \
                       [expr {[tcl::mathfunc::max {*}$ys] + $register_span_margin}]]
if {$pin_order eq "straight"} {
  foreach name $register_pins {
    place_on_edge $name west $block_y($name)
  }
} else {
  place_in_order west $west_stretch [lsort -real -command {apply {{a b} {
    expr {$::block_y($a) < $::block_y($b) ? -1 : $::block_y($a) > $::block_y($b) ? 1 : 0}
  }}} $register_pins]
}

# ----------------------------------------------------------------------------
# North and south: flit ports
# ----------------------------------------------------------------------------

# Until the partners are placed the pins follow the order of the block pins
# of the same name.
foreach link $link_names {
  set order {}
  foreach pin [lsort -real -index 1 [block_pins ${link}_*]] {
    lappend order [lindex $pin 0]
    set block_x([lindex $pin 0]) [lindex $pin 1]
  }
  if {$pin_order eq "straight"} {
    foreach name $order {
      place_on_edge $name $link_edge($link) $block_x($name)
    }
  } else {
    place_in_order $link_edge($link) $stretch($link) $order
  }
}

# Every port must have a pin now
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports without a pin: [lrange $unplaced 0 4]"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set report [open $report_dir/pins.rpt w]
puts $report "pin order: $pin_order"
puts $report [format "%-10s %-6s %10s %10s %10s %10s" partner edge "window x0" "window x1" "pins x0" "pins x1"]
foreach link $link_names {
  puts $report [format "%-10s %-6s %10.2f %10.2f %10.2f %10.2f" $link $link_edge($link) \
    {*}$window($link) {*}[pin_extent [link_ports $link]]]
}
puts $report [format "%-10s %-6s %10.2f %10.2f %10.2f %10.2f" $register_port west \
  [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] {*}[pin_extent $register_pins]]
close $report
puts [exec cat $report_dir/pins.rpt]

save_stage 2_2_pins
