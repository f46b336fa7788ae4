# ----------------------------------------------------------------------------
# pins.tcl : port pins by edge over the macro channels
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $stage_dir/2_2_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Free stretches of one long edge, as {x0 x1} pairs in microns, between the
# macros that stand against that edge.
proc free_stretches {edge} {
  set core_x0 [um [$::core xMin]]
  set core_x1 [um [$::core xMax]]
  set taken {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$edge eq "north"} {
      set near [expr {[um [$::core yMax]] - [um [$box yMax]] < $::macro_halo}]
    } else {
      set near [expr {[um [$box yMin]] - [um [$::core yMin]] < $::macro_halo}]
    }
    if {$near} {
      lappend taken [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
  set stretches {}
  set x $core_x0
  foreach span [lsort -real -index 0 $taken] {
    lassign $span x0 x1
    if {$x0 - $x > 2 * $::macro_halo} {
      lappend stretches [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$core_x1 - $x > 2 * $::macro_halo} {
    lappend stretches [list $x $core_x1]
  }
  return $stretches
}

proc widest {stretches} {
  return [lindex [lsort -real -decreasing -command {apply {{a b} {
    expr {([lindex $a 1] - [lindex $a 0]) - ([lindex $b 1] - [lindex $b 0])}
  }}} $stretches] 0]
}

proc port_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -unique $names]
}

proc edge_range {x0 x1} {
  return [format "%.2f-%.2f" [expr {$x0 + $::pin_edge_margin}] [expr {$x1 - $::pin_edge_margin}]]
}

# ----------------------------------------------------------------------------
# North: CPU and DMA over the channel between their SRAMs
# ----------------------------------------------------------------------------

lassign [widest [free_stretches north]] north_x0 north_x1
set north_mid [expr {($north_x0 + $north_x1) / 2}]
set_io_pin_constraint -pin_names [port_pins cpu_*] -region top:[edge_range $north_x0 $north_mid]
set_io_pin_constraint -pin_names [port_pins dma_*] -region top:[edge_range $north_mid $north_x1]

# ----------------------------------------------------------------------------
# South: flash and SDRAM over their channel, bridge at the east end
# ----------------------------------------------------------------------------

set south [free_stretches south]
set east_end [lindex $south end]
if {abs([lindex $east_end 1] - [um [$core xMax]]) > 0.01} {
  error "no free stretch at the east end of the south edge for the bridge pins"
}
lassign [widest [lrange $south 0 end-1]] south_x0 south_x1
set south_mid [expr {($south_x0 + $south_x1) / 2}]
set_io_pin_constraint -pin_names [port_pins flash_*] -region bottom:[edge_range $south_x0 $south_mid]
set_io_pin_constraint -pin_names [port_pins sdram_*] -region bottom:[edge_range $south_mid $south_x1]
set_io_pin_constraint -pin_names [port_pins bridge_*] -region bottom:[edge_range {*}$east_end]

# ----------------------------------------------------------------------------
# West: clocks, resets, register port and scan
# ----------------------------------------------------------------------------

set west_y0 [expr {[um [$core yMin]] + 2 * $macro_halo}]
set west_y1 [expr {[um [$core yMax]] - 2 * $macro_halo}]
set_io_pin_constraint -pin_names [port_pins {clk rst_n cfg_* scan_*}] \
  -region left:[format "%.2f-%.2f" $west_y0 $west_y1]

set pin_source [flow_env PIN_SOURCE ""]
if {$pin_source ne ""} {
  source $flow_dir/pins_from_def.tcl
} else {
  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -exclude right:*
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set report [open $report_dir/pins.rpt w]
puts $report [format "%-26s %9.2f %9.2f" "north channel" $north_x0 $north_x1]
puts $report [format "%-26s %9.2f %9.2f" "south channel" $south_x0 $south_x1]
puts $report [format "%-26s %9.2f %9.2f" "bridge pin zone" {*}$east_end]
close $report
puts [exec cat $report_dir/pins.rpt]

save_stage 2_3_pins
