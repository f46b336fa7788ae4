# ----------------------------------------------------------------------------
# eco1_metal_points.tcl : slack and places of patch points and spares
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set eco_dir [file normalize $::env(ECO_OUT)]
file mkdir $eco_dir

set ::clock_tree_built 1
open_stage 6_final slow
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/base.spef
read_spef $eco_dir/base.spef

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc slack_of {iterm} {
  set slack [get_property [get_pins [pin_name $iterm]] slack_max]
  return [format %.3f $slack]
}

# ----------------------------------------------------------------------------
# Patch points
# ----------------------------------------------------------------------------

# One line a load: the point, its net's driver, the early flags' drivers, then
# the load that moves to the patched net, with places in um and slack in ns.
set out [open $eco_dir/points.tsv w]
puts $out [join {port queue function net driver driver_x driver_y driver_slack
  nonempty_x nonempty_y full_x full_y load load_x load_y load_slack} \t]
set points [open $::env(PATCH_POINTS)]
while {[gets $points line] >= 0} {
  lassign $line port queue function net_name consumers nonempty_name full_name
  set net    [$block findNet $net_name]
  set driver [driver_of $net]
  lassign [pin_place $driver] driver_x driver_y
  lassign [pin_place [driver_of [$block findNet $nonempty_name]]] nonempty_x nonempty_y
  lassign [pin_place [driver_of [$block findNet $full_name]]] full_x full_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {$consumers ne "*" && [lsearch -exact $consumers [[$iterm getInst] getName]] < 0} {
      continue
    }
    lassign [pin_place $iterm] load_x load_y
    puts $out [join [list $port $queue $function $net_name [pin_name $driver] $driver_x $driver_y \
      [slack_of $driver] $nonempty_x $nonempty_y $full_x $full_y [pin_name $iterm] $load_x $load_y \
      [slack_of $iterm]] \t]
  }
}
close $points
close $out

# ----------------------------------------------------------------------------
# Term inputs of the point drivers
# ----------------------------------------------------------------------------

# The point's driver often has inputs that carry the token term alone, and
# an input taken at that driver's pin alone is then a candidate place for
# the patch gate, off the late path where that input arrives early. The
# forms met here:
#   inverted ready bit, o21ai: ~((A1 | A2) & B1), B1 the non-empty flag
#   ready bit, a21oi: ~(A1 & A2 | B1), B1 the inverted non-empty flag
#   ready bit, a21o: A1 & A2 | B1, which takes the promotion on B1
#   term, nand2: ~(A & B); term, nand2b: A_N | ~B; term, o21ai: B1
# A point at a gate input with folded copies moves to the one net that each
# of those gates ANDs with it, at the same gates.
set out [open $eco_dir/inputs.tsv w]
puts $out [join {port queue function pin net input_driver driver_x driver_y pin_x pin_y pin_slack} \t]
set points [open $::env(PATCH_POINTS)]
while {[gets $points line] >= 0} {
  lassign $line port queue function net_name consumers nonempty_name full_name
  if {$consumers ne "*"} {
    set partners {}
    foreach name $consumers {
      set gate [$block findInst $name]
      set pin ""
      foreach iterm [$gate getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name} {
          set pin [[$iterm getMTerm] getName]
        }
      }
      set partner [dict get {A B B A A1 A2 A2 A1} $pin]
      dict set partners [[[$gate findITerm $partner] getNet] getName] [list $gate $partner]
    }
    if {$function eq "input_and_not_full" && [dict size $partners] == 1} {
      set partner_net [$block findNet [lindex [dict keys $partners] 0]]
      lassign [lindex [dict values $partners] 0] gate partner
      set iterm [$gate findITerm $partner]
      lassign [pin_place [driver_of $partner_net]] driver_x driver_y
      lassign [pin_place $iterm] pin_x pin_y
      puts $out [join [list $port $queue $function [join $consumers ,] [$partner_net getName] \
        [pin_name [driver_of $partner_net]] $driver_x $driver_y $pin_x $pin_y [slack_of $iterm]] \t]
    }
    continue
  }
  set driver   [driver_of [$block findNet $net_name]]
  set inst     [$driver getInst]
  set master   [[$inst getMaster] getName]
  set nonempty [string map {\\ {}} $nonempty_name]
  set candidates {}
  switch -glob "$function $master" {
    "ready sg13g2_a21o_*" {
      set candidates {B1 ready}
    }
    "ready_inverted sg13g2_o21ai_*" {
      if {[string map {\\ {}} [[[$inst findITerm B1] getNet] getName]] eq $nonempty} {
        set candidates {A1 input_or_full A2 input_or_full}
      }
    }
    "ready sg13g2_a21oi_*" {
      set inverter [[driver_of [[$inst findITerm B1] getNet]] getInst]
      if {[string match sg13g2_inv_* [[$inverter getMaster] getName]]
          && [string map {\\ {}} [[[$inverter findITerm A] getNet] getName]] eq $nonempty} {
        set candidates {A1 input_and_not_full A2 input_and_not_full}
      }
    }
    "term sg13g2_nand2_*" {
      set candidates {A input_and_not_full B input_and_not_full}
    }
    "term sg13g2_nand2b_*" {
      set candidates {A_N input_or_full B input_and_not_full}
    }
    "term sg13g2_o21ai_*" {
      set candidates {B1 input_and_not_full}
    }
  }
  foreach {pin change} $candidates {
    set iterm [$inst findITerm $pin]
    set input [$iterm getNet]
    set input_driver [driver_of $input]
    lassign [pin_place $input_driver] driver_x driver_y
    lassign [pin_place $iterm] pin_x pin_y
    puts $out [join [list $port $queue $change [pin_name $iterm] [$input getName] [pin_name $input_driver] \
      $driver_x $driver_y $pin_x $pin_y [slack_of $iterm]] \t]
  }
}
close $points
close $out

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------

set out [open $eco_dir/spares.tsv w]
puts $out [join {name region kind master x y} \t]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(.+)_(nand2|nor2|inv|mux2|a21o)_[0-9]+$} $name -> region kind]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [join [list $name $region $kind [[$inst getMaster] getName] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \t]
}
close $out

# ----------------------------------------------------------------------------
# Worst setup paths of the base
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 3 > $eco_dir/base_slack.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $eco_dir/base_slack.rpt
puts "points: [exec wc -l < $eco_dir/points.tsv] lines, spares: [exec wc -l < $eco_dir/spares.tsv] lines"
