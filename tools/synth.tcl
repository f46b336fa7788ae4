# ----------------------------------------------------------------------------
# synth.tcl : gate-level synthesis of noc_router
# ----------------------------------------------------------------------------

set out  $env(SYNTH_DIR)
set kit  $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram $kit/sg13g2_sram

set_thread_count $env(THREADS)

# ============================================================================
# Libraries, slow corner
# ============================================================================

# The standard cells come first because the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef

# Latch and tri-state cells are barred and loops are an error below, so the
# instantiated clock gates stay the only latches
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# ============================================================================
# Register handling
# ============================================================================

# Every register of the RTL keeps its own flop and polarity, including those
# that are constant or equal after reset, so that the netlist pairs with the
# RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# ============================================================================
# Design and constraints
# ============================================================================

foreach define [expr {[info exists env(RTL_DEFINES)] ? $env(RTL_DEFINES) : {}}] {
    read_rtl -define $define
}
read_rtl -top noc_router -parameter NUM_CONN=$env(NUM_CONN) {*}$env(RTL_FILES)
link_design
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ============================================================================
# Synthesis
# ============================================================================

# The revision with deadlines from arrival builds for speed, because the
# balanced goal maps its 150 slack decrements of each input to ripple chains
# 1.2 to 1.5 ns over the period. Every other database keeps the default goal.
set goal_args {}
if {[info exists env(SYNTH_GOAL)] && $env(SYNTH_GOAL) ne ""} {
    set goal_args [list -goal $env(SYNTH_GOAL)]
}
synthesize {*}$goal_args -stages $out/stages

write_netlist $out/1_synth.v
file copy -force $env(SYNTH_SDC) $out/1_synth.sdc

# ============================================================================
# Reports
# ============================================================================

report_results           > $out/synth_results.txt
report_cell_usage        > $out/synth_stat.txt
report_estimate          > $out/synth_estimate.txt
report_checks -group_path_count 5 > $out/synth_checks.txt
report_checks -group_path_count 2000 -format end > $out/synth_endpoints.txt
write_register_record $out/synth_registers.tsv

# Cell classes
set counts [dict create logic 0 buffer 0 tie 0 flop 0 clock_gate 0 latch 0 macro 0 all 0]
set std_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area   [get_property [get_lib_cells */$master] area]
    dict incr counts all
    switch -glob $master {
        RM_IHPSG13_*          { dict incr counts macro ; set macro_area [expr {$macro_area + $area}] ; continue }
        sg13g2_buf_*          -
        sg13g2_dlygate*       { dict incr counts buffer }
        sg13g2_tie*           { dict incr counts tie }
        sg13g2_slgcp_*        { dict incr counts clock_gate ; dict incr counts logic }
        sg13g2_dl[hl]*        { dict incr counts latch ; dict incr counts logic }
        sg13g2_*df*           { dict incr counts flop ; dict incr counts logic }
        default               { dict incr counts logic }
    }
    set std_area [expr {$std_area + $area}]
}

set report [open $out/synth_counts.txt w]
puts $report [format "%-18s %s" num_conn $env(NUM_CONN)]
dict for {name value} $counts {
    puts $report [format "%-18s %d" ${name}_cells $value]
}
puts $report [format "%-18s %.1f" std_area_um2 $std_area]
puts $report [format "%-18s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-18s %.4f" worst_slack_ns [worst_slack -max]]
close $report

if {[dict get $counts latch] > 0} {
    error "[dict get $counts latch] latches in the netlist"
}
