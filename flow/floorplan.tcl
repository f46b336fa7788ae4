# ----------------------------------------------------------------------------
# floorplan.tcl : outline, rows and tracks from the netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# Design
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_corner_liberty slow
read_verilog $netlist
link_design $top
read_sdc $sdc_func
source $flow_dir/tieoffs.tcl

# Synthesized area
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The die keeps the aspect ratio and the core the starting utilization, with
# a margin of one site row or so on every side. The core is then rounded to
# whole rows and sites, which moves either figure by well under one percent.
set total_area  [expr {$cell_area + $macro_area}]
set core_target [expr {$total_area / $start_utilization}]
set margin_term [expr {2 * $aspect_ratio * $core_margin_y - 2 * $core_margin_x}]
set core_height [expr {(-$margin_term + sqrt($margin_term ** 2 + 4 * $aspect_ratio * $core_target)) / (2 * $aspect_ratio)}]
foreach lib [[ord::get_db] getLibs] {
  set core_site [$lib findSite $site]
  if {$core_site ne "NULL"} {
    break
  }
}
set row_height  [expr {[$core_site getHeight] / double($dbu)}]
set site_width  [expr {[$core_site getWidth] / double($dbu)}]
set rows        [expr {int(round($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {int(round($core_target / $core_height / $site_width))}]
set core_width  [expr {$sites * $site_width}]

# A derivative's outline is frozen in its settings once derived
if {[info exists frozen_outline]} {
  set derived_outline [list $rows $sites]
  lassign $frozen_outline rows sites
  set core_height [expr {$rows * $row_height}]
  set core_width  [expr {$sites * $site_width}]
}
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site -rows $rows -sites $sites \
  -core_space [list $core_margin_y $core_margin_y $core_margin_x $core_margin_x]

# Tracks
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y \
    -x_offset [expr {$track_pitch_x / 2}] -y_offset [expr {$track_pitch_y / 2}]
}
make_tracks TopMetal1

# Figures
set utilization [expr {100.0 * $total_area / ($core_width * $core_height)}]
set report [open $report_dir/floorplan.rpt w]
puts $report [format "%-22s %12.1f um2" "standard cell area" $cell_area]
puts $report [format "%-22s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-22s %8.2f x %8.2f um" "core" $core_width $core_height]
puts $report [format "%-22s %8.2f x %8.2f um" "die" $die_width $die_height]
puts $report [format "%-22s %12.2f %%" "utilization" $utilization]
puts $report [format "%-22s %12.3f" "die aspect" [expr {$die_width / $die_height}]]
if {[info exists frozen_outline]} {
  puts $report [format "%-22s %5d x %6d" "rows x sites, frozen" $rows $sites]
  puts $report [format "%-22s %5d x %6d" "rows x sites, derived" {*}$derived_outline]
}
close $report
puts [exec cat $report_dir/floorplan.rpt]

save_stage 2_1_floorplan
write_def $stage_dir/2_1_floorplan.def
