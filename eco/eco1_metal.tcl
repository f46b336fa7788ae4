# ----------------------------------------------------------------------------
# eco1_metal.tcl : backlog promotion wired into the base's spares
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set eco_dir    [file normalize $::env(ECO_OUT)]
set eco_report $eco_dir/reports
file mkdir $eco_report

set ::clock_tree_built 1
open_stage 6_final slow
set block [ord::get_db_block]

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Spare connections
# ----------------------------------------------------------------------------

# Moves a spare's input from its tie to a signal. The tie cell stays and
# drives a net with no load.
set touched {}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![string match spare_*_tie_* [$old getName]]} {
      error "[$inst getName]/$pin is on [$old getName], not on its tie"
    }
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        error "spare [$inst getName] is in use"
      }
      return [[$iterm getMTerm] getName]
    }
  }
  error "[$inst getName] has no output"
}

set point_lines {}
set points [open $::env(PATCH_POINTS)]
while {[gets $points line] >= 0} {
  dict set point_lines "[lindex $line 0] [lindex $line 1]" $line
}
close $points

set cells [open $eco_report/eco1_metal_cells.rpt w]
puts $cells [format "%-5s %-19s %-9s %-26s %-30s %s" queue function net gate pins helper]
set assignment [open $::env(ASSIGNMENT)]
set used 0
while {[gets $assignment line] >= 0} {
  lassign $line port queue function point_name consumers main helper
  lassign [dict get $point_lines "$port $queue"] - - - - - nonempty_name full_name
  set tag     eco1_${port}_${queue}
  set point   [net_of $point_name]
  set signals [dict create point $point nonempty [net_of $nonempty_name] full [net_of $full_name]]

  # Loads that move to the patched net
  set moved {}
  foreach iterm [$point getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {$consumers eq "*" || [lsearch -exact $consumers [[$iterm getInst] getName]] >= 0} {
      lappend moved $iterm
    }
  }
  if {[llength $moved] == 0} {
    error "$point_name has no load to move"
  }

  # Helper on the early flags, then the gate on the late net
  set helper_text -
  if {$helper ne "-"} {
    lassign $helper helper_name helper_pins
    set helper_inst [inst_of $helper_name]
    set helper_net [odb::dbNet_create $block ${tag}_helper]
    $helper_inst setDoNotTouch 0
    foreach {pin signal} $helper_pins {
      join_pin $helper_inst $pin [dict get $signals $signal]
    }
    join_pin $helper_inst [output_of $helper_inst] $helper_net
    $helper_inst setDoNotTouch 1
    dict set signals helper $helper_net
    set helper_text "$helper_name $helper_pins"
    incr used
  }
  lassign $main gate_name gate_pins
  set gate [inst_of $gate_name]
  set patched [odb::dbNet_create $block ${tag}_net]
  $gate setDoNotTouch 0
  foreach {pin signal} $gate_pins {
    join_pin $gate $pin [dict get $signals $signal]
  }
  join_pin $gate [output_of $gate] $patched
  $gate setDoNotTouch 1
  incr used
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $patched
  }
  lappend touched $point_name
  puts $cells [format "%-5s %-19s %-9s %-26s %-30s %s" $port.$queue $function $point_name $gate_name \
    $gate_pins $helper_text]
}
close $assignment
close $cells

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Every touched net loses its wires here and is routed again with all other
# nets held.
set touched [lsort -unique $touched]
set list [open $eco_dir/touched_nets.txt w]
foreach name $touched {
  set net [net_of $name]
  if {[$net isSpecial]} {
    error "touched net $name is special"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list $name
}
close $list

write_def $eco_dir/patched.def
write_verilog -remove_cells $fill_cells $eco_dir/patched.v
puts "spares used: $used, nets touched: [llength $touched]"
