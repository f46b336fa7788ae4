# ----------------------------------------------------------------------------
# settings.tcl : kit paths and layout settings by stage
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
set project_dir [file dirname $flow_dir]
set build_dir   [file normalize [flow_env BUILD $project_dir/build/noc_router]]
set stage_dir   [file normalize [flow_env FLOW_OUT $build_dir/flow]]
set report_dir  $stage_dir/reports

set netlist     [flow_env NETLIST $build_dir/synth/1_synth.v]
set sdc_func    [flow_env SDC $project_dir/constraints/func.sdc]
set top         noc_router

set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir    $kit/sg13g2_stdcell
set sram_dir    $kit/sg13g2_sram
set srams       {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# Technology and cell views are the flow platform's, which sign-off reads
# too. The kit's own technology LEF names the TopVia1 rule differently, and a
# DEF written with it can't be read against the platform's.
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef    $platform_lef/sg13g2_tech.lef
set cell_lefs   [list $platform_lef/sg13g2_stdcell.lef]
foreach sram $srams {
  lappend cell_lefs $sram_dir/lef/$sram.lef
}

# Liberty by corner
array set cell_corner {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m40C
}
array set sram_corner {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m55C
}
foreach corner {slow typ fast} {
  set liberty($corner) [list $cell_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib]
  foreach sram $srams {
    lappend liberty($corner) $sram_dir/lib/${sram}_$sram_corner($corner).lib
  }
}

# ----------------------------------------------------------------------------
# Layers and tracks
# ----------------------------------------------------------------------------

set signal_layer_min      Metal1
set signal_layer_max      Metal5
set clock_layer_min       Metal2
set clock_layer_max       Metal5

# The kit's own track pitches miss the cell pins, so every routing layer
# gets 0.48 um in x and 0.42 um in y.
set track_layers          {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x         0.48
set track_pitch_y         0.42

# Layer and via values correlated with extraction, for estimates from global
# routes. With the technology LEF's own values the clock tree came out
# 0.7 ns faster at global route than with these.
set platform_rc           $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set extraction_rules      $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# The platform's estimate settings store every via above the contact at a
# tenth of the technology LEF's resistance, and extraction takes that value.
# With lef, each stage restores the LEF's own values, as sign-off has them.
set via_resistance        platform

# Estimated wire parasitics (kOhm/um, pF/um). The LEF sheet values give about
# half the capacitance that extraction finds, so correlated figures are used.
set wire_res_signal       2.07e-3
set wire_cap_signal       1.73e-4
set wire_res_clock        2.49e-3
set wire_cap_clock        1.45e-4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site                  CoreSite
set start_utilization     0.46
set aspect_ratio          3.5
set core_margin_x         11.52
set core_margin_y         11.34

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_halo            20.0
set macro_gap             10.08
set bridge_gap            60.0
set channel_min           225.0
set mouth_margin          60.0
set mouth_depth           100.0
set mouth_density         25.0
set port_names            {cpu dma sdram flash bridge}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_hor_layers        {Metal3}
set pin_ver_layers        {Metal2 Metal4}
set pin_edge_margin       10.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width            0.44
set strap_width           4.0
set strap_pitch           60.0
set strap_offset          20.0
set sram_strap_width      3.0
set sram_strap_pitch      17.68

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
set scan_enable_port      scan_en
set test_ports            {scan_en scan_mode}
set scan_column_width     40.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.50
set padded_cells          {sg13g2_a22oi_1 sg13g2_a221oi_1}
set cell_padding          1
set dont_use_cells        {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high              {sg13g2_tiehi L_HI}
set tie_low               {sg13g2_tielo L_LO}
set tie_separation        5.0
set tie_beside_loads      0
set max_wire_length       1000
set report_paths          20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8.
set trunk_buffer          sg13g2_buf_8
set trunk_stages          5
set root_stages           3
set cluster_size          8
set max_skew              0.2
set cts_max_slew          {}
set clock_port_fanout     {}
set clock_port_buffer     sg13g2_buf_4

# SRAM clock taps, stage delays at the slow corner
set sram_clock_buffer     sg13g2_buf_4
set sram_advance          0.9
set sram_trunk_buffer     sg13g2_buf_16
set sram_trunk_stages     4
set sram_trunk_end        600.0
set sram_delay_cell       sg13g2_dlygate4sd3_1
set sram_delay_cell_delay 0.6
set sram_stage_buffer     sg13g2_buf_2
set sram_stage_delay      0.1

# Repair
set setup_margin          0.0
set tie_tree_length       0
set tie_tree_cells        {buf sg13g2_buf_4 inv sg13g2_inv_4}
set hold_margin           0.1
set repair_corners        {slow fast}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Metal2 is kept light because crowding it slows detailed routing most. The
# crossbar words meet the flash and SDRAM outputs in front of the south
# channel, where only the vertical layers overflowed, so Metal2 and Metal4
# are eased against the usual 0.65 and 0.15.
set route_adjustments     {Metal2 0.45 Metal3 0.45 Metal4 0.10 Metal5 0.15}
set congestion_iterations 100

# Timing-driven layer choice crowds the critical nets onto the same layers and
# left single-track overflows that no further round removed, so the route
# stage routes without it. Setup still holds +0.13 ns at its last global
# route and +0.53 ns after extraction.
set critical_nets         0

set route_setup_limit     -0.1

# ----------------------------------------------------------------------------
# Antennas, fill and detailed routing
# ----------------------------------------------------------------------------

set antenna_diode         sg13g2_antennanp
set antenna_margin        10
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set droute_iterations     64
set droute_time_limit     3600

# ----------------------------------------------------------------------------
# Helpers shared by the stages
# ----------------------------------------------------------------------------

set_thread_count [flow_env THREADS 4]
file mkdir $stage_dir $report_dir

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
  if {$::via_resistance eq "lef"} {
    set_lef_via_resistance
  }
  set_wire_rc -signal -resistance $::wire_res_signal -capacitance $::wire_cap_signal
  set_wire_rc -clock -resistance $::wire_res_clock -capacitance $::wire_cap_clock
}

proc set_lef_via_resistance {} {
  set tech [ord::get_db_tech]
  set lef [open $::tech_lef]
  set layer ""
  foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^END\s} $line]} {
      set layer ""
    } elseif {$layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT"
              && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
      puts [format "via resistance %-8s %6.2f ohm" [$layer getName] $ohms]
    }
  }
  close $lef
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$}       -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
  global_connect
}

proc save_stage {name} {
  write_db $::stage_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Derivative
# ----------------------------------------------------------------------------

# A derivative's own file sets what differs from the base
set flow_variant [flow_env FLOW_VARIANT ""]
if {$flow_variant ne ""} {
  source $flow_dir/$flow_variant.tcl
}
