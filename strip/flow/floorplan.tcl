# ----------------------------------------------------------------------------
# floorplan.tcl : outline, block place, halo and partner bands
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_views
read_corner_liberty slow
read_verilog $netlist
link_design $top
read_sdc $sdc_func

set block [ord::get_db_block]
set inst  [block_instance]
set macro [$inst getMaster]
if {[$macro getName] ne $block_name || ![$macro isBlock]} {
  error "$block_inst is a [$macro getName], not the block $block_name"
}
foreach lib [[ord::get_db] getLibs] {
  set core_site [$lib findSite $site]
  if {$core_site ne "NULL"} {
    break
  }
}
set site_width [um [$core_site getWidth]]
set row_height [um [$core_site getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The block must be a whole number of sites and rows, so that the bands'
# rows meet its halo exactly.
set block_sites [expr {[um [$macro getWidth]] / $site_width}]
set block_rows  [expr {[um [$macro getHeight]] / $row_height}]
if {abs($block_sites - round($block_sites)) > 1e-6 || abs($block_rows - round($block_rows)) > 1e-6} {
  error [format "block of %.3f sites by %.3f rows is off the row grid" $block_sites $block_rows]
}
set block_sites [expr {round($block_sites)}]
set block_rows  [expr {round($block_rows)}]

# West band, halo, block, halo across; south band, halo, block, halo and
# north band upwards. Nothing lies east of the halo.
set sites [expr {$west_band_sites + 2 * $halo_sites + $block_sites}]
set rows  [expr {2 * $band_rows + 2 * $halo_rows + $block_rows}]
initialize_floorplan -site $site -rows $rows -sites $sites \
  -core_space [list $core_margin_y $core_margin_y $core_margin_x $core_margin_x]

foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y \
    -x_offset [expr {$track_pitch_x / 2}] -y_offset [expr {$track_pitch_y / 2}]
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Block, unmirrored and fixed (FIRM is DEF's FIXED)
# ----------------------------------------------------------------------------

set core     [$block getCoreArea]
set halo_x   [expr {$halo_sites * $site_width}]
set halo_y   [expr {$halo_rows * $row_height}]
set block_x  [expr {[um [$core xMin]] + ($west_band_sites + $halo_sites) * $site_width}]
set block_y  [expr {[um [$core yMin]] + ($band_rows + $halo_rows) * $row_height}]
foreach {value pitch} [list $block_x $track_pitch_x $block_y $track_pitch_y] {
  set steps [expr {$value / $pitch}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "block origin $block_x $block_y is off the routing tracks"
  }
}
$inst setOrient R0
$inst setOrigin [dbu $block_x] [dbu $block_y]
$inst setPlacementStatus FIRM

# Halo
# The rows under the block and its halo are removed, and a blockage over
# both keeps every top cell out of them.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
set box [$inst getBBox]
set halo [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
               [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
create_blockage -region $halo

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set cell_area 0.0
foreach other [$block getInsts] {
  if {$other ne $inst} {
    set master [$other getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_area [expr {$row_area + [um [$row_box dx]] * [um [$row_box dy]]}]
}
set report [open $report_dir/floorplan.rpt w]
puts $report [format "%-26s %9.2f x %8.2f um" die [um [$die dx]] [um [$die dy]]]
puts $report [format "%-26s %12.3f mm2" "die area" [expr {[um [$die dx]] * [um [$die dy]] / 1e6}]]
puts $report [format "%-26s %9.2f x %8.2f um" "block origin" $block_x $block_y]
puts $report [format "%-26s %9.2f x %8.2f um" "halo" $halo_x $halo_y]
puts $report [format "%-26s %9.2f um" "north and south bands" [expr {$band_rows * $row_height}]]
puts $report [format "%-26s %9.2f um" "west band" [expr {$west_band_sites * $site_width}]]
puts $report [format "%-26s %12.1f um2" "row area" $row_area]
puts $report [format "%-26s %12.1f um2" "synthesized cell area" $cell_area]
puts $report [format "%-26s %12.2f %%" "row use at synthesis" [expr {100.0 * $cell_area / $row_area}]]
close $report
puts [exec cat $report_dir/floorplan.rpt]

save_stage 2_1_floorplan
write_def $stage_dir/2_1_floorplan.def
