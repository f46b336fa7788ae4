# ----------------------------------------------------------------------------
# heavy_pins.tcl : strong drivers at the block's heavily loaded inputs
# ----------------------------------------------------------------------------

# A few block inputs reach their first cell inside the block over a long
# wire, so their pin carries most of a 0.2 to 0.3 pF net. The view lumps
# that load at the pin, while the wire's resistance shields part of it from
# the top's driver: with a drive-2 buffer the view reads the driver 68 ps
# slower than flat timing at the slow corner. A drive-8 buffer beside the pin
# makes the difference a quarter of that. Each such input gets one, and
# detailed placement then legalises it in the band.

proc view_input_caps {lib_file} {
  set text [read [set handle [open $lib_file]]]
  close $handle
  set caps [dict create]
  foreach {whole name body} [regexp -all -inline {pin\("([^"]+)"\)\s*\{([^{}]*)} $text] {
    if {[regexp {direction\s*:\s*input;} $body] && [regexp {\scapacitance\s*:\s*([0-9.eE+-]+);} $body -> cap]} {
      dict set caps $name $cap
    }
  }
  return $caps
}

set heavy_pins {}
dict for {name cap} [view_input_caps $views_dir/noc_router_$cell_corner(slow).lib] {
  if {$cap > $heavy_pin_cap} {
    lappend heavy_pins [list $name $cap]
  }
}

set heavy_report [open $report_dir/heavy_pins.rpt w]
puts $heavy_report [format "%-24s %9s  %-12s %s" "block pin" "cap pF" "driver" "place um"]
foreach entry [lsort -index 0 $heavy_pins] {
  lassign $entry name cap
  set iterm [$block findITerm "$block_inst/$name"]
  if {$iterm eq "NULL"} {
    error "heavy pin $block_inst/$name not found"
  }
  set net_name [[$iterm getNet] getName]
  set before [llength [$block getInsts]]
  insert_buffer -load_pins [get_pins "$block_inst/$name"] -buffer_cell $heavy_pin_buffer
  set after [llength [$block getInsts]]
  if {$after != $before + 1} {
    error "no buffer was inserted before $block_inst/$name"
  }
  # The new buffer drives the pin; put it next to the pin, outside the halo
  set new_net [$iterm getNet]
  set driver ""
  foreach other [$new_net getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne $heavy_pin_buffer} {
    error "the pin $block_inst/$name is not driven by a $heavy_pin_buffer"
  }
  lassign [$iterm getAvgXY] found x y
  set block_box [[$block findInst $block_inst] getBBox]
  set dbu [$block getDefUnits]
  set gap [expr {round(($halo_rows + 1) * 3.78 * $dbu)}]
  if {$y <= [$block_box yMin]} {
    set y [expr {[$block_box yMin] - $gap}]
  } elseif {$y >= [$block_box yMax]} {
    set y [expr {[$block_box yMax] + $gap}]
  }
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts $heavy_report [format "%-24s %9.4f  %-12s %.2f %.2f" $name $cap [$driver getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $heavy_report
puts [exec cat $report_dir/heavy_pins.rpt]
