# ----------------------------------------------------------------------------
# macros.tcl : SRAM rows, bridge column, halos and blockages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $stage_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# SRAMs by port
# ----------------------------------------------------------------------------

foreach port $port_names {
  set wide($port)   {}
  set narrow($port) {}
  set stamp($port)  {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $srams $master] < 0} {
    continue
  }
  if {![regexp {^g_port\\?\[(\d)\\?\]\.u_queue\.} [$inst getName] -> index]} {
    error "SRAM [$inst getName] is outside every port's queue manager"
  }
  set port [lindex $port_names $index]
  if {[string match *256x32* $master]} {
    lappend wide($port) $inst
  } elseif {[string match *u_sram_stamp* [$inst getName]]} {
    lappend stamp($port) $inst
  } else {
    lappend narrow($port) $inst
  }
}
set stamps [llength $stamp(cpu)]
if {$stamps > 1} {
  error "port cpu has $stamps stamp memories, expected one"
}
foreach port $port_names {
  if {[llength $wide($port)] != 2 || [llength $narrow($port)] != 1 || [llength $stamp($port)] != $stamps} {
    error "port $port has [llength $wide($port)] + [llength $narrow($port)] + [llength $stamp($port)] SRAMs,\
      expected 2 + 1, and a stamp memory in every port or in none"
  }
  set wide($port) [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $wide($port)]
}

set master_wide   [[lindex $wide(cpu) 0] getMaster]
set master_narrow [[lindex $narrow(cpu) 0] getMaster]
set wide_length   [um [$master_wide getWidth]]
set narrow_length [um [$master_narrow getWidth]]
set depth         [um [$master_wide getHeight]]

# ----------------------------------------------------------------------------
# Core and row arithmetic
# ----------------------------------------------------------------------------

set core          [$block getCoreArea]
set core_x0       [um [$core xMin]]
set core_y0       [um [$core yMin]]
set core_width    [expr {[um [$core xMax]] - $core_x0}]
set core_height   [expr {[um [$core yMax]] - $core_y0}]
set core_site     [[lindex [$block getRows] 0] getSite]
set row_height    [um [$core_site getHeight]]
set site_width    [um [$core_site getWidth]]

# One long edge holds two ports of three macros each. If that leaves less
# than the pin channels need, the 256x16 macros stand upright in the band.
set row_full      [expr {2 * (2 * $wide_length + $narrow_length + 2 * $macro_gap)}]
set free_full     [expr {$core_width - $row_full}]
set upright       [expr {$free_full < $channel_min}]
if {$upright} {
  set row_length  [expr {2 * (2 * $wide_length + $depth + 2 * $macro_gap)}]
} else {
  set row_length  $row_full
}
set free_edge     [expr {$core_width - $row_length}]
set bridge_zone   [expr {$free_edge / 3.0}]

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Places one macro by the lower left corner of its turned outline, in
# microns from the core origin, on the site and row grid.
proc place_sram {inst x y orient} {
  set x [expr {$::core_x0 + [snap $x $::site_width]}]
  set y [expr {$::core_y0 + [snap $y $::row_height]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {abs([um [$box xMin]] - $x) > 0.001 || abs([um [$box yMin]] - $y) > 0.001} {
    error "[$inst getName] landed at [um [$box xMin]] [um [$box yMin]], not $x $y"
  }
}

# ----------------------------------------------------------------------------
# North edge: CPU west, DMA east, pins facing south
# ----------------------------------------------------------------------------

set y_north [expr {$core_height - $depth}]
set y_north_upright [expr {$core_height - $narrow_length}]
set x 0.0
foreach inst $wide(cpu) {
  place_sram $inst $x $y_north R0
  set x [expr {$x + $wide_length + $macro_gap}]
}
if {$upright} {
  place_sram $narrow(cpu) $x $y_north_upright R90
  set north_channel_x0 [expr {$x + $depth}]
} else {
  place_sram $narrow(cpu) $x $y_north R0
  set north_channel_x0 [expr {$x + $narrow_length}]
}

set x $core_width
foreach inst [lreverse $wide(dma)] {
  set x [expr {$x - $wide_length}]
  place_sram $inst $x $y_north R0
  set x [expr {$x - $macro_gap}]
}
if {$upright} {
  set north_channel_x1 [expr {$x - $depth}]
  place_sram $narrow(dma) $north_channel_x1 $y_north_upright R270
} else {
  set north_channel_x1 [expr {$x - $narrow_length}]
  place_sram $narrow(dma) $north_channel_x1 $y_north R0
}

# ----------------------------------------------------------------------------
# South edge: flash west, SDRAM east, pins facing north
# ----------------------------------------------------------------------------

set x 0.0
foreach inst $wide(flash) {
  place_sram $inst $x 0.0 MX
  set x [expr {$x + $wide_length + $macro_gap}]
}
if {$upright} {
  place_sram $narrow(flash) $x 0.0 R90
  set south_channel_x0 [expr {$x + $depth}]
} else {
  place_sram $narrow(flash) $x 0.0 MX
  set south_channel_x0 [expr {$x + $narrow_length}]
}

# The bridge pins take the east end of the south edge.
set x [expr {$core_width - $bridge_zone}]
foreach inst [lreverse $wide(sdram)] {
  set x [expr {$x - $wide_length}]
  place_sram $inst $x 0.0 MX
  set x [expr {$x - $macro_gap}]
}
if {$upright} {
  set south_channel_x1 [expr {$x - $depth}]
  place_sram $narrow(sdram) $south_channel_x1 0.0 R270
} else {
  set south_channel_x1 [expr {$x - $narrow_length}]
  place_sram $narrow(sdram) $south_channel_x1 0.0 MX
}

# ----------------------------------------------------------------------------
# Bridge: upright column at the east end of the band, pins facing west
# ----------------------------------------------------------------------------

# The column is centred in the band, so that the SRAM rows above and below
# it keep equal room in front of their pins. Every bridge macro faces west,
# so the gaps between them are pin channels, not just spacing.
set band [expr {$core_height - 2 * $depth}]
if {($band - $wide_length) / 2 < 2 * $macro_halo} {
  error "the band is $band um tall, too short for the bridge column"
}
set x $core_width
foreach inst [concat [lreverse $wide(bridge)] $narrow(bridge)] {
  set x [expr {$x - $depth}]
  set height [um [[$inst getMaster] getWidth]]
  place_sram $inst $x [expr {$depth + ($band - $height) / 2}] R270
  set x [expr {$x - $bridge_gap}]
}

# ----------------------------------------------------------------------------
# Stamp memories: upright in the band, pins toward its middle
# ----------------------------------------------------------------------------

if {$stamps} {
  if {![info exists stamp_placement] || $stamp_placement ni {centre edge}} {
    error "the stamp memories need stamp_placement set to centre or edge"
  }

  # Channel in front of the rows
  # The row's pins over a stamp memory's width and both halos turn aside on
  # the channel layer, at the share of its tracks that global routing keeps.
  set row_pins 0
  foreach mterm [$master_wide getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr row_pins
    }
  }
  set channel_share 1.0
  foreach {layer adjustment} $route_adjustments {
    if {$layer eq $stamp_channel_layer} {
      set channel_share [expr {1.0 - $adjustment}]
    }
  }
  set stamp_width   $depth
  set stamp_height  $narrow_length
  set turned_pins   [expr {$row_pins / $wide_length * ($stamp_width + 2 * $macro_halo)}]
  set stamp_channel [expr {ceil($turned_pins * $track_pitch_y / $channel_share / $row_height) * $row_height}]
  if {$band - 2 * $stamp_channel < $stamp_height + 2 * $macro_halo} {
    error "the band is $band um tall, too short for a stamp memory between two channels of $stamp_channel um"
  }

  # Heights, from the pin edges of the rows as placed
  set north_edge [expr {[um [[[lindex $wide(cpu) 0] getBBox] yMin]] - $core_y0}]
  set south_edge [expr {[um [[[lindex $wide(flash) 0] getBBox] yMax]] - $core_y0}]
  set y_centre [expr {($core_height - $stamp_height) / 2}]
  set y_below_north [expr {floor(($north_edge - $stamp_channel - $stamp_height) / $row_height) * $row_height}]
  set y_above_south [expr {ceil(($south_edge + $stamp_channel) / $row_height - 1e-6) * $row_height}]

  # The bridge's stands one gap west of its column, where the column's loop
  # left x. Each row input's starts at the middle of its own row and moves
  # toward the middle of the band until it keeps the regulators' room from
  # every stamp memory placed before it, so that no two share an x range.
  set middle [expr {$core_width / 2}]
  set rows [dict create \
    cpu    [list north 0.0 $north_channel_x0] \
    dma    [list north $north_channel_x1 $core_width] \
    sdram  [list south $south_channel_x1 [expr {$core_width - $bridge_zone}]] \
    flash  [list south 0.0 $south_channel_x0]]
  set stamp_x(bridge) [expr {$x - $stamp_width}]
  set stamp_side(bridge) south
  set stamp_pitch [expr {$stamp_width + 2 * $macro_halo + $stamp_regulator_room}]
  foreach port $port_names {
    if {$port eq "bridge"} {
      continue
    }
    lassign [dict get $rows $port] side row_x0 row_x1
    set x0 [expr {($row_x0 + $row_x1 - $stamp_width) / 2}]
    set step [expr {$x0 < $middle ? $stamp_pitch : -$stamp_pitch}]
    set clear 0
    while {!$clear} {
      set clear 1
      foreach other [array names stamp_x] {
        if {abs($x0 - $stamp_x($other)) < $stamp_pitch - 0.01} {
          set x0 [expr {$stamp_x($other) + $step}]
          set clear 0
        }
      }
    }
    if {$x0 < $row_x0 || $x0 + $stamp_width > $row_x1} {
      error "the stamp memory of $port would leave the front of its row ($x0 um)"
    }
    set stamp_x($port) $x0
    set stamp_side($port) $side
  }

  # Pin channel mouths stay clear
  set mouths [list \
    [expr {$north_channel_x0 - $mouth_margin}] [expr {$north_channel_x1 + $mouth_margin}] \
    [expr {$south_channel_x0 - $mouth_margin}] [expr {$south_channel_x1 + $mouth_margin}]]
  foreach port $port_names {
    foreach {mouth_x0 mouth_x1} $mouths {
      if {$stamp_x($port) + $stamp_width > $mouth_x0 && $stamp_x($port) < $mouth_x1} {
        error "the stamp memory of $port stands in a pin channel mouth ($mouth_x0 to $mouth_x1 um)"
      }
    }
  }

  foreach port $port_names {
    set orient [expr {$stamp_x($port) < $middle ? "R90" : "R270"}]
    if {$stamp_placement eq "centre"} {
      set y0 $y_centre
    } elseif {$stamp_side($port) eq "north"} {
      set y0 $y_below_north
    } else {
      set y0 $y_above_south
    }
    place_sram $stamp($port) $stamp_x($port) $y0 $orient
    set stamp_y($port) $y0
  }
}

# ----------------------------------------------------------------------------
# Legality: inside the core, on the manufacturing grid, no overlap
# ----------------------------------------------------------------------------

set grid   [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed $inst
  }
}
foreach inst $placed {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "$name is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      error "$name overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Halos and blockages
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Logic in the channel mouths would take the tracks that the port pins need,
# so cells there are held to half density.
set bridge_zone_x0 [expr {$core_width - $bridge_zone}]
foreach {x0 y0 x1 y1} [list \
    $north_channel_x0 [expr {$core_height - $depth}] $north_channel_x1 $core_height \
    $south_channel_x0 0.0 $south_channel_x1 $depth \
    $bridge_zone_x0 0.0 $core_width $depth] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($core_x0 + $x0) * $dbu)}] [expr {round(($core_y0 + $y0) * $dbu)}] \
    [expr {round(($core_x0 + $x1) * $dbu)}] [expr {round(($core_y0 + $y1) * $dbu)}]]
  $blockage setMaxDensity 50.0
}

# The pin wires turn into the band just past each channel, where global
# routing overflowed on the vertical layers. Cells in front of the mouths are
# held to a lower density.
foreach {x0 y0 x1 y1} [list \
    [expr {$north_channel_x0 - $mouth_margin}] [expr {$core_height - $depth - $mouth_depth}] \
    [expr {$north_channel_x1 + $mouth_margin}] [expr {$core_height - $depth}] \
    [expr {$south_channel_x0 - $mouth_margin}] $depth \
    [expr {$south_channel_x1 + $mouth_margin}] [expr {$depth + $mouth_depth}]] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($core_x0 + $x0) * $dbu)}] [expr {round(($core_y0 + $y0) * $dbu)}] \
    [expr {round(($core_x0 + $x1) * $dbu)}] [expr {round(($core_y0 + $y1) * $dbu)}]]
  $blockage setMaxDensity $mouth_density
}

# The channel between a row and a stamp memory against it carries the turned
# pin wires, so cells there are held to half density too.
if {$stamps && $stamp_placement eq "edge"} {
  foreach port $port_names {
    if {$stamp_side($port) eq "north"} {
      set y0 [expr {$stamp_y($port) + $stamp_height}]
      set y1 $north_edge
    } else {
      set y0 $south_edge
      set y1 $stamp_y($port)
    }
    set x0 [expr {$stamp_x($port) - $macro_halo}]
    set x1 [expr {$stamp_x($port) + $stamp_width + $macro_halo}]
    set blockage [odb::dbBlockage_create $block \
      [expr {round(($core_x0 + $x0) * $dbu)}] [expr {round(($core_y0 + $y0) * $dbu)}] \
      [expr {round(($core_x0 + $x1) * $dbu)}] [expr {round(($core_y0 + $y1) * $dbu)}]]
    $blockage setMaxDensity 50.0
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set report [open $report_dir/macros.rpt w]
puts $report [format "%-26s %s" "256x16 upright" [expr {$upright ? "yes" : "no"}]]
puts $report [format "%-26s %10.2f um" "free edge, full rows" $free_full]
puts $report [format "%-26s %10.2f um" "free edge, as placed" $free_edge]
puts $report [format "%-26s %10.2f um" "north channel" [expr {$north_channel_x1 - $north_channel_x0}]]
puts $report [format "%-26s %10.2f um" "south channel" [expr {$south_channel_x1 - $south_channel_x0}]]
puts $report [format "%-26s %10.2f um" "bridge pin zone" $bridge_zone]
if {$stamps} {
  puts $report [format "%-26s %s" "stamp placement" $stamp_placement]
  puts $report [format "%-26s %10.2f um" "stamp channel" $stamp_channel]
  puts $report [format "%-26s %10.1f" "row pins turned" $turned_pins]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-44s %-5s %9.2f %9.2f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  }
}
close $report
puts [exec cat $report_dir/macros.rpt]

save_stage 2_2_macros
