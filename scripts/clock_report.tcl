# ----------------------------------------------------------------------------
# clock_report.tcl : insertion delay, skew and SRAM clock advance
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

# One corner a session, as sign-off times it. Extracted wires come from the
# stage's SPEF, which the final stage writes.
set stage   [flow_env CLOCK_STAGE 4_cts]
set corner  [flow_env CORNER slow]
set parasitics [flow_env PARASITICS global]
set output  [flow_env CLOCK_REPORT $report_dir/clock_${stage}_$corner.rpt]

read_db $stage_dir/$stage.odb
read_corner_liberty $corner
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_rc
if {$via_resistance eq "lef"} {
  set_lef_via_resistance
}
set_wire_rc -signal -resistance $wire_res_signal -capacitance $wire_cap_signal
set_wire_rc -clock -resistance $wire_res_clock -capacitance $wire_cap_clock
switch $parasitics {
  extracted {
    read_spef $stage_dir/$stage.spef
  }
  global {
    set_routing_layers -signal $signal_layer_min-$signal_layer_max \
      -clock $clock_layer_min-$clock_layer_max
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $congestion_iterations -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}

# Flip-flop clock pins only, SRAMs aside
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    if {![string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set report [open $output w]
puts $report [format "%-30s %s" "stage, corner" "$stage, $corner"]
puts $report [format "%-30s %s" "parasitics" $parasitics]

# ----------------------------------------------------------------------------
# Registers by clock
# ----------------------------------------------------------------------------

puts $report [format "\n%-10s %8s %9s %9s %9s %9s" clock registers "min ns" "mean ns" "max ns" "skew ns"]
foreach clock {clk cfg_clk} {
  set values [arrivals [all_registers -clock $clock -clock_pins -edge_triggered]]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set register_mean($clock) [mean $values]
  puts $report [format "%-10s %8d %9.3f %9.3f %9.3f %9.3f" $clock [llength $values] \
    $low $register_mean($clock) $high [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins against the mean register arrival
# ----------------------------------------------------------------------------

set advances {}
puts $report [format "\n%-52s %9s %9s" SRAM "arrival" "advance"]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
    set advance [expr {$register_mean(clk) - $arrival}]
    lappend advances $advance
    puts $report [format "%-52s %9.3f %9.3f" "[$inst getName]/$pin" $arrival $advance]
  }
}
puts $report [format "\n%-30s %9.3f ns" "SRAM advance, least" [tcl::mathfunc::min {*}$advances]]
puts $report [format "%-30s %9.3f ns" "SRAM advance, mean" [mean $advances]]
puts $report [format "%-30s %9.3f ns" "SRAM advance, most" [tcl::mathfunc::max {*}$advances]]

# ----------------------------------------------------------------------------
# Slack at this corner
# ----------------------------------------------------------------------------

puts $report [format "\n%-30s %9s ns" "setup WNS" [sta::format_time [sta::worst_slack_cmd max] 3]]
puts $report [format "%-30s %9s ns" "setup TNS" [sta::format_time [sta::total_negative_slack_cmd max] 3]]
puts $report [format "%-30s %9s ns" "hold WNS" [sta::format_time [sta::worst_slack_cmd min] 3]]
puts $report [format "%-30s %9s ns" "hold TNS" [sta::format_time [sta::total_negative_slack_cmd min] 3]]

# ----------------------------------------------------------------------------
# SRAM inputs by pin group
# ----------------------------------------------------------------------------

# The advance must leave the SRAM input hold and the write setup met
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
foreach pin $sram_pins {
  if {![regexp {/([A-Z_]+)(\[[0-9]+\])?$} [get_full_name $pin] -> group] || [string match *_CLK $group]} {
    continue
  }
  foreach {kind property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    if {![info exists worst($kind,$group)] || $slack < $worst($kind,$group)} {
      set worst($kind,$group) $slack
    }
  }
}
puts $report [format "\n%-30s %9s %9s" "SRAM input" "setup ns" "hold ns"]
set groups {}
foreach key [array names worst] {
  lappend groups [lindex [split $key ,] 1]
}
foreach group [lsort -unique $groups] {
  set figures {}
  foreach kind {setup hold} {
    if {[info exists worst($kind,$group)]} {
      lappend figures [format %.3f $worst($kind,$group)]
    } else {
      lappend figures ..
    }
  }
  puts $report [format "%-30s %9s %9s" $group {*}$figures]
}

# ----------------------------------------------------------------------------
# Router reset by mode
# ----------------------------------------------------------------------------

# Worst path from the reset source to the asynchronous pins of the registers,
# with its arrival and the buffers on it
proc reset_row {report mode check from delay} {
  set worst ""
  foreach path [find_timing_paths -from $from -to [all_registers -async_pins] -path_delay $delay \
                  -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    puts $report [format "%-8s %-12s %9s %9s %8s" $mode $check .. .. ..]
    return
  }
  set buffers {}
  foreach point [get_property $worst points] {
    set cell [get_property [get_property $point pin] instance]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
      lappend buffers [get_full_name $cell]
    }
  }
  puts $report [format "%-8s %-12s %9.3f %9.3f %8d" $mode $check [get_property $worst slack] \
    [get_property $worst arrival] [llength [lsort -unique $buffers]]]
}

# In func the synchronised reset is released by the synchroniser's second
# stage and timed against the clock; in shift rst_n itself runs through the
# bypass under its bound, and its assertion has no hold check.
puts $report [format "\n%-8s %-12s %9s %9s %8s" mode "reset check" "slack ns" "arrival" buffers]
reset_row $report func recovery  [get_cells u_rst_sync.stage2_q*] max
reset_row $report func removal   [get_cells u_rst_sync.stage2_q*] min
reset_row $report func "rst_n bound" [get_ports rst_n] max
close $report

report_checks -path_delay min -to $sram_pins -group_path_count 5 -format full_clock_expanded \
  -digits 3 > [file rootname $output]_sram_hold.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 \
  > [file rootname $output]_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 \
  > [file rootname $output]_hold.rpt

# Shift mode last, because its constraints take the place of func's. Its
# file is func's with shift for func in the name (shift_f150.sdc beside
# func_f150.sdc).
set sdc_shift [flow_env SDC_SHIFT [file join [file dirname $sdc_func] \
  [string map {func shift} [file tail $sdc_func]]]]
read_sdc -mode shift $sdc_shift
set report [open $output a]
reset_row $report shift "rst_n bound" [get_ports rst_n] max
close $report
report_checks -from [get_ports rst_n] -to [all_registers -async_pins] -path_delay max \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > [file rootname $output]_reset_shift.rpt
puts [exec cat $output]
