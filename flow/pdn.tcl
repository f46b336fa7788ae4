# ----------------------------------------------------------------------------
# pdn.tcl : Metal5 and TopMetal1 supply grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $stage_dir/2_4_scan.odb

# Supply nets
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core: Metal1 rails under TopMetal1 straps, which are the block's pins
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe  -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAMs: Metal5 straps across their Metal4 supply pins
# ----------------------------------------------------------------------------

# Lying macros: straps cross the upright pins, so any offset reaches them.
define_pdn_grid -macro -name sram_lying -cells {RM_IHPSG13_2P_.*} -orient {R0 MX R180 MY} \
  -grid_over_boundary -starts_with POWER
add_pdn_stripe  -grid sram_lying -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset 2.0 -starts_with POWER
add_pdn_connect -grid sram_lying -layers {Metal4 Metal5}
add_pdn_connect -grid sram_lying -layers {Metal5 TopMetal1}

# Upright macros: the supply pins turn with the macro and lie along Metal5,
# so each strap is laid over one pin of its net. From either end of both
# SRAMs the pins repeat every 17.68 um, 4.42 um wide, centred at 8.355 um
# (VDD!, VDDARRAY!) and 17.195 um (VSS!).
define_pdn_grid -macro -name sram_upright -cells {RM_IHPSG13_2P_.*} -orient {R90 R270} \
  -grid_over_boundary -starts_with POWER
add_pdn_stripe  -grid sram_upright -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset 8.355 -starts_with POWER \
  -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

pdngen

# Supply connectivity
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "[llength $floating] supply pins are unconnected: [lrange $floating 0 4]"
}
check_power_grid -net VDD -floorplanning -error_file $report_dir/pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $report_dir/pdn_VSS.rpt

# Figures
set report [open $report_dir/pdn.rpt w]
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  set shapes 0
  foreach swire [$net getSWires] {
    incr shapes [llength [$swire getWires]]
  }
  puts $report [format "%-8s %10d special shapes" $net_name $shapes]
}
close $report
puts [exec cat $report_dir/pdn.rpt]

save_stage 2_floorplan
write_def $stage_dir/2_floorplan.def
