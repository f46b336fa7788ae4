# ----------------------------------------------------------------------------
# scan.tcl : swap every partner flip-flop for its scan twin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $stage_dir/2_2_pins.odb

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Swap by hand
# The kit's scan flops carry the plain flop's pins plus SCD and SCE, so each
# flop is rebuilt under its own name on the same nets. The power grid is not
# built yet, because the stock scan replacement crashes on this kit once it is.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_equivalent($master_name)]} {
    continue
  }
  set scan_master [$db findMaster $scan_equivalent($master_name)]
  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }

  # Until the chains are stitched each flop shifts in its own output.
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block ${name}_scan_q]
  }
  [$flop findITerm SCD] connect [$q getNet]
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}

# Figures
set report [open $report_dir/scan_swap.rpt w]
puts $report [format "%-26s %8d" "flip-flops swapped" $swapped]
foreach {plain scan} [array get scan_equivalent] {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan} {
      incr count
    }
  }
  puts $report [format "%-26s %8d" $scan $count]
}
close $report
puts [exec cat $report_dir/scan_swap.rpt]

save_stage 2_3_scan
