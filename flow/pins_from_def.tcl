# ----------------------------------------------------------------------------
# pins_from_def.tcl : signal pins where another layout has them
# ----------------------------------------------------------------------------

# A grade that takes the base's slot in the chip keeps every signal pin of
# the base, on its layer, place and size. The pins are read from the PINS
# section of the base's DEF, where each has one shape and stands north.
set source_def [open $pin_source]
set source_dbu 0
set in_pins 0
set pins {}
set name ""
foreach line [split [read $source_def] \n] {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    set source_dbu $units
  } elseif {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    set in_pins 0
  } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET} $line -> pin]} {
    set name [expr {[string match "*SPECIAL*" $line] ? "" : $pin}]
  } elseif {$in_pins && $name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    set shape($name) [list $layer $x0 $y0 $x1 $y1]
  } elseif {$in_pins && $name ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    if {$orient ne "N"} {
      error "pin $name stands $orient in $pin_source"
    }
    lappend pins [list $name $x $y]
    set name ""
  }
}
close $source_def
if {$source_dbu == 0 || [llength $pins] == 0} {
  error "no pins read from $pin_source"
}

foreach pin $pins {
  lassign $pin name x y
  lassign $shape($name) layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x + ($x0 + $x1) / 2.0) / $source_dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $source_dbu}]] \
    -pin_size [list [expr {($x1 - $x0) / double($source_dbu)}] [expr {($y1 - $y0) / double($source_dbu)}]]
}

# Every signal port must have its pin
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact -index 0 $pins [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] ports have no pin in $pin_source: [lrange $missing 0 4]"
}
puts "pins: [llength $pins] placed from $pin_source"
