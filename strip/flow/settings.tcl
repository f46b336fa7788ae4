# ----------------------------------------------------------------------------
# settings.tcl : paths and layout settings of noc_strip
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_dir    [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
set build_dir   [file normalize [flow_env STRIP_BUILD $project_dir/build/noc_strip]]
set stage_dir   [file normalize [flow_env FLOW_OUT $build_dir/flow]]
set report_dir  $stage_dir/reports

set netlist     [flow_env NETLIST $build_dir/synth/1_synth.v]
set sdc_func    [flow_env SDC $project_dir/strip/constraints/func.sdc]
set top         noc_strip
set block_name  noc_router
set block_inst  u_router

# Hardened block, read from its hand-off folder
set views_dir   [file normalize [flow_env STRIP_VIEWS $project_dir/build/noc_router/handoff/noc_router]]
set block_lef   $views_dir/noc_router.lef

set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir    $kit/sg13g2_stdcell

set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef    $platform_lef/sg13g2_tech.lef
set cell_lefs   [list $platform_lef/sg13g2_stdcell.lef $block_lef]

array set cell_corner {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m40C
}
foreach corner {slow typ fast} {
  set liberty($corner) [list $cell_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib \
                             $views_dir/noc_router_$cell_corner($corner).lib]
}

# ----------------------------------------------------------------------------
# Layers and tracks
# ----------------------------------------------------------------------------

set signal_layer_min      Metal1
set signal_layer_max      Metal5
set clock_layer_min       Metal2
set clock_layer_max       Metal5

# The block's pins sit on tracks of 0.48 um in x and 0.42 um in y from its
# own origin, so the block's origin lies on these tracks too.
set track_layers          {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x         0.48
set track_pitch_y         0.42

set platform_rc           $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set extraction_rules      $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

set wire_res_signal       2.07e-3
set wire_cap_signal       1.73e-4
set wire_res_clock        2.49e-3
set wire_cap_clock        1.45e-4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Sizes in sites (0.48 um) and rows (3.78 um). The block is 8,351 sites by
# 303 rows exactly.
set site                  CoreSite
set core_margin_x         11.52
set core_margin_y         11.34
set west_band_sites       105
set band_rows             13
set halo_sites            16
set halo_rows             2

# ----------------------------------------------------------------------------
# Partners and pins
# ----------------------------------------------------------------------------

# Partner modules, the edge of their pins and the width of their stretch of
# the band. Each stretch starts at the block's pin window and grows away from
# the neighbouring partner; the bridge's ends at the core's east edge.
set link_names            {cpu dma sdram flash bridge}
array set link_edge {
  cpu     north
  dma     north
  sdram   south
  flash   south
  bridge  south
}
set link_span             480.0
set register_port         cfg
set register_span_margin  40.0

# Band pins follow their partner registers. The alternative puts each top pin
# straight outside the block pin of the same name, for comparison only.
set pin_order             [flow_env PIN_ORDER partner]
set pin_layer_vertical    Metal4
set pin_layer_horizontal  Metal3

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# TopMetal2 straps over the block follow the block's feed model of the
# integration notes: the first VDD strap at y = 36.34 um from the block's
# origin (25 um north of its core's south edge), one strap a net every
# 100 um, and VSS 50 um north of each VDD strap. Each band gets one more
# pair. The bands' TopMetal1 straps stand 30 um apart, so that the 50 um west
# band holds both nets.
set rail_width            0.44
set feed_first_vdd        36.34
set feed_pitch            100.0
set feed_vss_shift        50.0
set top_strap_width       10.0
set band_strap_spacing    25.0
set band_strap_width      4.0
set band_strap_pitch      120.0
set band_strap_offset     10.0
set band_strap_gap        26.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

array set scan_equivalent {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_chains           8
set link_chains           7
set scan_enable_port      scan_en
set test_ports            {scan_en scan_mode}
set scan_column_width     40.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.50
set dont_use_cells        {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high              {sg13g2_tiehi L_HI}
set tie_low               {sg13g2_tielo L_LO}
set tie_separation        5.0
set max_wire_length       1000
set report_paths          20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too.
set cluster_size          8
set max_skew              0.15
set balance_limit         0.1

# The tree is balanced on global routes against the views, one buffer at a
# time, until the partner mean lies within the tolerance of the aim. Timed
# flat on sign-off's extraction of both levels, the partners came 44 ps
# earlier against the block's port registers than the global routes gave
# (-87 ps on global routes, -130.6 ps flat), so clk is aimed 44 ps late.
# A balance buffer with its wire moves the partners or the block pin by
# 120 to 135 ps at the slow corner, so the tolerance is a little over half
# of that. With 30 ps the buffers went on alternate branches and the gap
# never met it.
array set balance_aim {
  clk      0.044
  cfg_clk  0.0
}
set balance_tolerance     0.07
set balance_buffer        sg13g2_buf_4

# Block inputs whose view capacitance is mostly the block's own wire get a
# strong driver beside the pin (heavy_pins.tcl)
set heavy_pin_cap         0.1
set heavy_pin_buffer      sg13g2_buf_8

# Repair
# No SRAM faces the partners, so hold is repaired to half the block's margin.
# The input ports' hold budget at the fast corner alone takes a delay cell on
# nearly every input, more than the repair's default share of buffers.
set setup_margin          0.0
set hold_margin           0.05
set hold_buffer_percent   100
set repair_corners        {slow fast}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Metal2 is eased against the block's 0.45, because the block's pin windows
# take the partners' wires, hold cells and diodes. With 0.45 two Metal2 edges
# at the CPU window overflowed, and with 0.30 one at the flash window. The
# south window's horizontal tracks are the strip's tightest, and with Metal3
# at 0.45 two Metal5 edges there stayed two tracks over at the final global
# route once the bridge inputs had their strong drivers, so Metal3 is 0.40.
# With the partner synchronisers behind their wrapper the placement moved,
# and one Metal3 edge at the window stayed a track over with Metal5 at 0.15,
# so Metal5 is 0.10.
set route_adjustments     {Metal2 0.20 Metal3 0.40 Metal4 0.10 Metal5 0.10}
set congestion_iterations 100
set critical_nets         0
set route_setup_limit     -0.1

# Window between the block's south SRAMs that the SDRAM and flash pins
# share, in the block's own coordinates, for the congestion figures
set south_window          {1857.07 2052.96}
set window_reach          500.0

# ----------------------------------------------------------------------------
# Antennas, fill and detailed routing
# ----------------------------------------------------------------------------

set antenna_diode         sg13g2_antennanp
set antenna_buffer        sg13g2_buf_2
set antenna_margin        10
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set droute_iterations     64
set droute_time_limit     3600

# ----------------------------------------------------------------------------
# Helpers shared by the stages
# ----------------------------------------------------------------------------

set_thread_count [flow_env THREADS 8]
file mkdir $stage_dir $report_dir

proc read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
}

proc read_corner_liberty {corner} {
  foreach lib $::liberty($corner) {
    read_liberty $lib
  }
}

# With more than one corner each gets its own Liberty set, so that repair
# sees setup at the slow corner and hold at the fast one in one session.
proc open_stage {name {corners slow}} {
  read_db $::stage_dir/$name.odb
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $::liberty($corner) {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    read_corner_liberty $corners
  }
  read_sdc $::sdc_func
  source $::platform_rc
  set_wire_rc -signal -resistance $::wire_res_signal -capacitance $::wire_cap_signal
  set_wire_rc -clock -resistance $::wire_res_clock -capacitance $::wire_cap_clock
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc save_stage {name} {
  write_db $::stage_dir/$name.odb
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Block instance and its place, once the floorplan stands
proc block_instance {} {
  set inst [[ord::get_db_block] findInst $::block_inst]
  if {$inst eq "NULL"} {
    error "no instance $::block_inst in the design"
  }
  return $inst
}

# Block pins matching a pattern, as {name x y} in microns, from the placed block
proc block_pins {pattern} {
  set pins {}
  foreach iterm [[block_instance] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match $pattern $name] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend pins [list $name [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                             [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $pins
}
