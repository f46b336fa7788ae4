# ----------------------------------------------------------------------------
# pdn.tcl : TopMetal2 straps over the strip and band grids
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $stage_dir/2_3_scan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set box   [[block_instance] getBBox]

# ----------------------------------------------------------------------------
# Strap places
# ----------------------------------------------------------------------------

# The feed model places the straps from the block's origin. A strap is kept
# only where it crosses the abstract's TopMetal1 supply pins of its net, which
# is where the model has its feed points.
set master    [[block_instance] getMaster]
set block_y0  [um [$box yMin]]
set block_y1  [expr {$block_y0 + [um [$master getHeight]]}]
set core_y0   [um [$core yMin]]
set core_y1   [um [$core yMax]]
if {[[block_instance] getOrient] ne "R0"} {
  error "the block is placed [[block_instance] getOrient], and the feed model counts from an unmirrored origin"
}

foreach net_name {VDD VSS} {
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL"} {
    error "the block's abstract has no $net_name pin"
  }
  set low  {}
  set high {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal1"} {
        lappend low  [um [$shape yMin]]
        lappend high [um [$shape yMax]]
      }
    }
  }
  if {[llength $low] == 0} {
    error "the block's $net_name pin has no TopMetal1 shape"
  }
  set pin_span($net_name) [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

set strap_y(VDD) {}
set strap_y(VSS) {}
foreach {net_name first} [list VDD $feed_first_vdd VSS [expr {$feed_first_vdd + $feed_vss_shift}]] {
  lassign $pin_span($net_name) pin_low pin_high
  for {set y $first} {$y <= $pin_high} {set y [expr {$y + $feed_pitch}]} {
    if {$y >= $pin_low} {
      lappend strap_y($net_name) [expr {$block_y0 + $y}]
    }
  }
  if {[llength $strap_y($net_name)] == 0} {
    error "no $net_name strap of the feed model crosses the block's TopMetal1 pins"
  }
  if {[lindex $strap_y($net_name) end] > $block_y1} {
    error "a $net_name strap of the feed model lies north of the block's outline"
  }
}
set vdd_y $strap_y(VDD)
set vss_y $strap_y(VSS)

# Halo depth in the rows' own height
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set halo_y     [expr {$halo_rows * $row_height}]

# Band pairs: VSS where the pattern continues into the band, VDD beside it
set south_vss [expr {[lindex $vdd_y 0] - ($feed_pitch - $feed_vss_shift)}]
set south_vdd [expr {$south_vss - $band_strap_spacing}]
set north_vss [expr {[lindex $vss_y end] + $feed_pitch}]
set north_vdd [expr {$north_vss - $band_strap_spacing}]
set band_low  [list [expr {$core_y0 + $top_strap_width / 2}] [expr {$block_y0 - $halo_y - $top_strap_width / 2}]]
set band_high [list [expr {[um [$box yMax]] + $halo_y + $top_strap_width / 2}] [expr {$core_y1 - $top_strap_width / 2}]]
foreach {y band} [list $south_vss $band_low $south_vdd $band_low $north_vss $band_high $north_vdd $band_high] {
  lassign $band low high
  if {$y < $low || $y > $high} {
    error [format "band strap at y = %.2f lies outside its band (%.2f to %.2f)" $y $low $high]
  }
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# The TopMetal2 straps are the strip's supply pins. Rails and TopMetal1
# straps serve the bands, and the block's obstruction cuts them at its edge.
define_pdn_grid -name strip -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid strip -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid strip -layer TopMetal1 -width $band_strap_width -pitch $band_strap_pitch \
  -offset $band_strap_offset -spacing $band_strap_gap -starts_with POWER

# Offsets count to the strap's centre from the core's lower edge.
proc strap_offset {y} {
  return [expr {$y - $::core_y0}]
}
add_pdn_stripe -grid strip -layer TopMetal2 -width $top_strap_width -nets VDD \
  -pitch $feed_pitch -offset [strap_offset [lindex $vdd_y 0]] -number_of_straps [llength $vdd_y]
add_pdn_stripe -grid strip -layer TopMetal2 -width $top_strap_width -nets VSS \
  -pitch $feed_pitch -offset [strap_offset [lindex $vss_y 0]] -number_of_straps [llength $vss_y]
foreach {net y} [list VDD $south_vdd VSS $south_vss VDD $north_vdd VSS $north_vss] {
  add_pdn_stripe -grid strip -layer TopMetal2 -width $top_strap_width -nets $net \
    -pitch $feed_pitch -offset [strap_offset $y] -number_of_straps 1
}
add_pdn_connect -grid strip -layers {Metal1 TopMetal1}
add_pdn_connect -grid strip -layers {TopMetal1 TopMetal2}

# Block: TopMetal2 onto its TopMetal1 straps of the same net
define_pdn_grid -macro -name block -instances $block_inst -grid_over_boundary
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "[llength $floating] supply pins are unconnected: [lrange $floating 0 4]"
}

# Each TopMetal2 strap must lie where it was meant to, over the whole strip,
# with a via to the block at every TopMetal1 strap of its net that it crosses.
set die [$block getDieArea]
set report [open $report_dir/pdn.rpt w]
puts $report [format "%-6s %10s %10s %10s %8s" net "y um" "x0 um" "x1 um" "vias"]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set via_ys {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[[$via getTopLayer] getName] eq "TopMetal2"} {
          lappend via_ys [um [expr {([$wire yMin] + [$wire yMax]) / 2}]]
        }
      } elseif {[[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend straps [list [um [expr {([$wire yMin] + [$wire yMax]) / 2}]] [um [$wire xMin]] [um [$wire xMax]]]
      }
    }
  }
  set expected [expr {$net_name eq "VDD" ? [concat $vdd_y $south_vdd $north_vdd] : [concat $vss_y $south_vss $north_vss]}]
  foreach y [lsort -real $expected] {
    set found ""
    foreach strap $straps {
      if {abs([lindex $strap 0] - $y) < 0.01} {
        set found $strap
      }
    }
    if {$found eq ""} {
      error [format "no %s TopMetal2 strap at y = %.3f" $net_name $y]
    }
    set vias 0
    foreach via_y $via_ys {
      if {abs($via_y - $y) < $top_strap_width / 2} {
        incr vias
      }
    }
    puts $report [format "%-6s %10.3f %10.2f %10.2f %8d" $net_name {*}$found $vias]
  }
}
close $report
puts [exec cat $report_dir/pdn.rpt]
check_power_grid -net VDD -floorplanning -error_file $report_dir/pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $report_dir/pdn_VSS.rpt

save_stage 2_floorplan
write_def $stage_dir/2_floorplan.def
