# ----------------------------------------------------------------------------
# strip_synth.tcl : gate-level synthesis of the trial top level noc_strip
# ----------------------------------------------------------------------------

# The router is the hardened block. Its RTL gives only the ports of a black
# box, so the netlist holds it as one instance of noc_router, and synthesis
# needs none of its views. The partner registers face its pins straight.

set out  $env(SYNTH_DIR)
set kit  $env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $env(THREADS)

# ============================================================================
# Libraries, slow corner
# ============================================================================

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# ============================================================================
# Register handling
# ============================================================================

# Every partner register keeps its own flop and polarity, so that each pin
# of the router and of the top has its register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# ============================================================================
# Design and constraints
# ============================================================================

read_rtl -blackbox noc_router {*}$env(BLOCK_RTL)
read_rtl -top noc_strip {*}$env(RTL_FILES)
link_design
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/1_synth.v
file copy -force $env(SYNTH_SDC) $out/1_synth.sdc

# ============================================================================
# Reports
# ============================================================================

report_results           > $out/synth_results.txt
report_cell_usage        > $out/synth_stat.txt
report_checks -group_path_count 5 > $out/synth_checks.txt
write_register_record $out/synth_registers.tsv

set counts [dict create logic 0 buffer 0 tie 0 flop 0 block 0 all 0]
set std_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts all
    if {$master eq "noc_router"} {
        dict incr counts block
        continue
    }
    set area [get_property [get_lib_cells */$master] area]
    switch -glob $master {
        sg13g2_buf_*    -
        sg13g2_dlygate* { dict incr counts buffer }
        sg13g2_tie*     { dict incr counts tie }
        sg13g2_*df*     { dict incr counts flop ; dict incr counts logic }
        default         { dict incr counts logic }
    }
    set std_area [expr {$std_area + $area}]
}

set report [open $out/synth_counts.txt w]
dict for {name value} $counts {
    puts $report [format "%-18s %d" ${name}_cells $value]
}
puts $report [format "%-18s %.1f" std_area_um2 $std_area]
puts $report [format "%-18s %.4f" worst_slack_ns [worst_slack -max]]
close $report

if {[dict get $counts block] != 1} {
    error "the netlist holds [dict get $counts block] router blocks, not one"
}
