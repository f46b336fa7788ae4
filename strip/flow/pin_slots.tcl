# ----------------------------------------------------------------------------
# pin_slots.tcl : pin places on the die edges, one track each
# ----------------------------------------------------------------------------

proc register_port_pins {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match cfg_* $name] && $name ni {cfg_clk cfg_rst_n}} {
      lappend names $name
    }
  }
  return $names
}

proc link_ports {link} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match ${link}_* [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Layer, track pitch and track offset of the pins on one edge
proc edge_tracks {edge} {
  if {$edge eq "west"} {
    return [list $::pin_layer_horizontal $::track_pitch_y [expr {$::track_pitch_y / 2}]]
  }
  return [list $::pin_layer_vertical $::track_pitch_x [expr {$::track_pitch_x / 2}]]
}

# Centre of a port's pin along its edge, in microns
proc pin_position {name edge} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
  if {$edge eq "west"} {
    return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc pin_extent {names} {
  set positions {}
  foreach name $names {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    if {[$box xMin] == 0} {
      lappend positions [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      lappend positions [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return [list [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}

# Puts a pin on the free track of its edge nearest to the given position
proc place_on_edge {name edge position} {
  lassign [edge_tracks $edge] layer pitch offset
  set index [expr {round(($position - $offset) / $pitch)}]
  for {set step 0} {$step < 10000} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      if {![info exists ::taken_track($edge,$candidate)]} {
        set ::taken_track($edge,$candidate) $name
        set along [expr {$offset + $candidate * $pitch}]
        set die [[ord::get_db_block] getDieArea]
        switch $edge {
          north { set location [list $along [um [$die yMax]]] }
          south { set location [list $along 0.0] }
          west  { set location [list 0.0 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        return $along
      }
    }
  }
  error "no free track on the $edge edge near $position for $name"
}

# Spreads pins evenly over a stretch of an edge, in the order given
proc place_in_order {edge stretch names} {
  lassign $stretch low high
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    place_on_edge $name $edge [expr {$low + ($index + 0.5) * $step}]
    incr index
  }
}

# Hands a set of pins' places, sorted, to the pins in the order given
proc reorder_on_edge {edge names} {
  set places {}
  foreach name $names {
    lappend places [pin_position $name $edge]
  }
  set places [lsort -real $places]
  lassign [edge_tracks $edge] layer pitch offset
  foreach name $names {
    set along [pin_position $name $edge]
    unset -nocomplain ::taken_track($edge,[expr {round(($along - $offset) / $pitch)}])
  }
  foreach name $names place $places {
    place_on_edge $name $edge $place
  }
}
