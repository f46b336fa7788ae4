# ----------------------------------------------------------------------------
# eco2.tcl : best-effort credit reserve on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set ::clock_tree_built 1
read_db $::env(ECO_START)
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
}
read_sdc $sdc_func
source $platform_rc
set_wire_rc -signal -resistance $wire_res_signal -capacitance $wire_cap_signal
set_wire_rc -clock -resistance $wire_res_clock -capacitance $wire_cap_clock

set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block    [ord::get_db_block]
set db       [ord::get_db]
set dbu      [$block getDefUnits]
set num_conn $::env(NUM_CONN)

# ============================================================================
# Registers of the base design
# ============================================================================

# Flops by the RTL register name in front of the synthesis suffix
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set cut [string first {$_} $name]
  if {$cut > 0} {
    set register([string range $name 0 [expr {$cut - 1}]]) $inst
  }
}

proc flop {name} {
  if {![info exists ::register($name)]} {
    error "no flop of register $name"
  }
  return $::register($name)
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

# Offer register of one input: selected, target, slack, port, index, guar and
# valid from the low end
set offer_width [expr {31 + $num_conn}]
for {set p 0} {$p < 5} {incr p} {
  set base [expr {$p * $offer_width}]
  set guar($p) [pin_net [flop "u_allocator.offer\[[expr {$base + $num_conn + 29}]\]"] Q]
  for {set o 0} {$o < 5} {incr o} {
    set target($p,$o) [flop "u_allocator.offer\[[expr {$base + $num_conn + $o}]\]"]
  }
}

# Credit count of the next cycle, at the counter's D pins
for {set o 0} {$o < 5} {incr o} {
  for {set k 0} {$k < 9} {incr k} {
    set count_next($o,$k) [pin_net [flop "u_crossbar.credit_count\[[expr {$o * 9 + $k}]\]"] D]
  }
}

# Register bus: write data in bits 31 to 0, address 43 to 32, write 44
set reserve_flop  [flop u_crossbar.reserve_hit]
set reserve_match [pin_net $reserve_flop D]
set reserve_hit   [pin_net $reserve_flop Q]
set bus_write_flop [flop "u_config.bus\[44\]"]
for {set i 0} {$i < 3} {incr i} {
  set write_data_flop($i) [flop "u_config.bus\[$i\]"]
}

# ============================================================================
# Read data of the register bus
# ============================================================================

# The base crossbar answers with zero read data, so synthesis left it out of
# the OR of the units' responses. The reserve is ORed in after the first net
# whose fan-in is exactly the units' read-data registers of that bit.
proc cone_registers {net depth} {
  set found {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [list "port"]
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list [$inst getName]]
  }
  if {$depth == 0} {
    return [list "deep"]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[cone_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

proc response_or {bit} {
  set units {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^g_port\\\[\[0-4\]\\\]\\.u_(input|queue|regulator)\\.rsp\\\[$bit\\\]\\\$" $name]} {
      lappend units $inst
    }
  }
  if {[llength $units] != 15} {
    error "[llength $units] unit responses of read-data bit $bit, expected 15"
  }
  set wanted [lsort [lmap inst $units {$inst getName}]]
  set front {}
  foreach inst $units {
    lappend front [pin_net $inst Q]
  }
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
          continue
        }
        set out [[$inst findITerm [output_pin $inst]] getNet]
        if {$out ne "NULL" && [lsearch -exact $next $out] < 0} {
          lappend next $out
        }
      }
    }
    foreach net $next {
      if {[cone_registers $net 6] eq $wanted} {
        return $net
      }
    }
    set front $next
  }
  error "no OR of the read-data bit $bit found"
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "[$inst getName] has no output"
}

for {set i 0} {$i < 3} {incr i} {
  set read_or($i) [response_or $i]
}

# ============================================================================
# Cells
# ============================================================================

# Spare gates by kind, unused while they keep their dont_touch
set spare_reach 100.0
set spare_master {mux2 sg13g2_mux2_2 inv sg13g2_inv_2 a21o sg13g2_a21o_2 nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2}
set new_master   {mux2 sg13g2_mux2_1 inv sg13g2_inv_1 a21o sg13g2_a21o_1 and2 sg13g2_and2_1
                  or2 sg13g2_or2_1 or4 sg13g2_or4_1 xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1
                  and2_strong sg13g2_and2_2 or2_strong sg13g2_or2_2 buffer sg13g2_buf_4
                  wide_buffer sg13g2_buf_8}
set spare_gates  {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    lappend spare_gates $inst
  }
}
# Spare flops still tied at D, and so unused
set spare_flops  {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    lappend spare_flops $inst
  }
}
set eco_cells    {}
set taken_spares {}
set taken_insts  {}
set removed      {}

# Centre of the pins of the given nets, or of the given instances
proc centre {nets} {
  if {[llength $nets] > 0 && [string match *dbInst [lindex $nets 0]]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $nets {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $nets])}] [expr {round($sum_y / [llength $nets])}]]
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# A spare of the kind near (x, y), its input ties removed
proc take_spare {kind x y} {
  if {![dict exists $::spare_master $kind]} {
    return NULL
  }
  set master [dict get $::spare_master $kind]
  set best NULL
  set best_distance [expr {$::spare_reach * $::dbu}]
  foreach inst $::spare_gates {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    return NULL
  }
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      untie $iterm
    }
  }
  set ::spare_gates [lsearch -all -inline -not -exact $::spare_gates $best]
  lappend ::taken_spares [$best getName]
  lappend ::taken_insts $best
  return $best
}

# gate KIND NAME OUTPUT {PIN NET ..} ?NETS?: a spare where one lies near the
# pins of the given nets (the inputs by default), else a new cell there
proc gate {kind name output pins {anchor {}}} {
  if {$anchor eq {}} {
    foreach {pin net} $pins {
      lappend anchor $net
    }
  }
  lassign [centre $anchor] x y
  set inst [take_spare $kind $x $y]
  if {$inst eq "NULL"} {
    set master [$::db findMaster [dict get $::new_master $kind]]
    set inst [odb::dbInst_create $::block $master eco2_$name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $inst
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm [output_pin $inst]] connect $output
  return $inst
}

# Disconnects an input from its tie and removes the tie once it drives nothing
proc untie {iterm} {
  set tie_net [$iterm getNet]
  $iterm disconnect
  foreach other [$tie_net getITerms] {
    if {![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      return
    }
  }
  foreach other [$tie_net getITerms] {
    lappend ::removed [[$other getInst] getName]
    odb::dbInst_destroy [$other getInst]
  }
  odb::dbNet_destroy $tie_net
}

# Net names differ from cell names, which a netlist reader would take as a clash
proc new_net {name} {
  return [odb::dbNet_create $::block eco2_${name}_net]
}

# Scan data and the buffers that only carry it stay on the flop's own output.
# Timing repair also put pairs of inverters on some chains, and those must
# stay too, or the chain would pass through the new gates.
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
    return 0
  }
  set out [[$inst findITerm [output_pin $inst]] getNet]
  if {$out eq "NULL"} {
    return 0
  }
  foreach load [$out getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# Scan inputs behind the buffers of a net go back to the source net. A
# buffer that timing repair shared between functional loads and the next
# flop of a chain would otherwise put the new gate into the chain.
proc keep_scan_on {source net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      $iterm connect $source
      lappend ::scan_moved $net
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm [output_pin $inst]] getNet]
      if {$out ne "NULL"} {
        keep_scan_on $source $out
      }
    }
  }
}

set scan_moved {}

# Moves the functional loads of a net to a new net, which the caller drives
proc split_loads {net name} {
  set moved [new_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![scan_only $iterm]} {
      $iterm disconnect
      $iterm connect $moved
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        keep_scan_on $net [[$inst findITerm [output_pin $inst]] getNet]
      }
    }
  }
  return $moved
}

# The unused spare scan flop nearest to the pins of the given nets, renamed
# to its register, with its D and reset ties removed. It keeps its clock
# leaf and its place in the chain.
proc take_flop {anchor register} {
  lassign [centre $anchor] x y
  set inst NULL
  foreach spare $::spare_flops {
    lassign [$spare getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$inst eq "NULL" || $distance < $best} {
      set inst $spare
      set best $distance
    }
  }
  if {$inst eq "NULL"} {
    error "no spare flop left for $register"
  }
  set ::spare_flops [lsearch -all -inline -not -exact $::spare_flops $inst]
  foreach pin {D RESET_B} {
    untie [$inst findITerm $pin]
  }
  [$inst findITerm RESET_B] connect [reset_near $inst]
  lappend ::taken_spares [$inst getName]
  lappend ::taken_insts $inst
  $inst rename $register
  return $inst
}

# Router reset net of the nearest crossbar or allocator flop that can take
# one more load within the fanout limit of 8
proc reset_near {inst} {
  lassign [$inst getLocation] x y
  set ranked {}
  foreach other $::reset_flops {
    lassign [$other getLocation] ox oy
    lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  foreach item [lsort -integer -index 0 $ranked] {
    set net [[[lindex $item 1] findITerm RESET_B] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[llength [$net getITerms]] <= 8} {
      return $net
    }
  }
  error "no router reset net near [$inst getName]"
}

set reset_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(crossbar|allocator)\.} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend reset_flops $inst
  }
}

# ============================================================================
# Patch
# ============================================================================

# Fill cells are taken out for legalisation, and those that no new cell
# replaces go back with their own names and places
set fill_records {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    lappend fill_records [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# Bus bits, buffered beside their flops because the reserve lies far along
# the strip
set bus_write [new_net bus_write]
gate buffer bus_write $bus_write [list A [pin_net $bus_write_flop Q]] [list $bus_write_flop]
for {set i 0} {$i < 3} {incr i} {
  set write_data($i) [new_net write_data_$i]
  gate buffer write_data_$i $write_data($i) [list A [pin_net $write_data_flop($i) Q]] [list $write_data_flop($i)]
}

# Reserve register, bit 1 held inverted so that the flop's reset gives 2
set reserve_write [new_net reserve_write]
gate and2_strong reserve_write $reserve_write [list A $reserve_match B $bus_write] [list $reserve_match]

set counters {}
for {set o 0} {$o < 5} {incr o} {
  lappend counters $count_next($o,0)
}
set flop_0 [take_flop $counters {u_crossbar.be_reserve\[0\]$_DFF_PP0_}]
set flop_1 [take_flop $counters {u_crossbar.be_reserve\[1\]$_DFF_PP1_}]
set flop_2 [take_flop $counters {u_crossbar.be_reserve\[2\]$_DFF_PP0_}]
set reserve(0)          [pin_net $flop_0 Q]
set reserve_inverted(1) [pin_net $flop_1 Q]
set reserve(2)          [pin_net $flop_2 Q]

set reserve_next(0)          [new_net reserve_next_0]
set reserve_next_inverted(1) [new_net reserve_next_1_n]
set reserve_next(2)          [new_net reserve_next_2]
set write_data_inverted(1)   [new_net write_data_1_n]
gate inv write_data_1_n $write_data_inverted(1) [list A $write_data(1)] [list $reserve_inverted(1)]
gate mux2 reserve_next_0 $reserve_next(0) [list A0 $reserve(0) A1 $write_data(0) S $reserve_write] \
  [list $reserve(0)]
gate mux2 reserve_next_1 $reserve_next_inverted(1) \
  [list A0 $reserve_inverted(1) A1 $write_data_inverted(1) S $reserve_write] [list $reserve_inverted(1)]
gate mux2 reserve_next_2 $reserve_next(2) [list A0 $reserve(2) A1 $write_data(2) S $reserve_write] \
  [list $reserve(2)]
[$flop_0 findITerm D] connect $reserve_next(0)
[$flop_1 findITerm D] connect $reserve_next_inverted(1)
[$flop_2 findITerm D] connect $reserve_next(2)

set reserve(1) [new_net reserve_1]
gate inv reserve_1 $reserve(1) [list A $reserve_inverted(1)]
set reserve_inverted(0) [new_net reserve_0_n]
gate inv reserve_0_n $reserve_inverted(0) [list A $reserve(0)]

# Count of the next cycle above the reserve, one flop an output, built
# beside the output's counter
for {set o 0} {$o < 5} {incr o} {
  set counter {}
  for {set k 0} {$k < 9} {incr k} {
    lappend counter $count_next($o,$k)
  }
  set low       [new_net low_$o]
  set differ_1  [new_net differ_1_$o]
  set above_2   [new_net above_2_$o]
  set differ_2  [new_net differ_2_$o]
  set above_3   [new_net above_3_$o]
  set high      [new_net high_$o]
  set above_d   [new_net above_next_$o]
  gate and2  low_$o      $low      [list A $count_next($o,0) B $reserve_inverted(0)] $counter
  gate xnor2 differ_1_$o $differ_1 [list A $count_next($o,1) B $reserve_inverted(1)] $counter
  gate mux2  above_2_$o  $above_2  [list A0 $low A1 $count_next($o,1) S $differ_1] $counter
  gate xor2  differ_2_$o $differ_2 [list A $count_next($o,2) B $reserve(2)] $counter
  gate mux2  above_3_$o  $above_3  [list A0 $above_2 A1 $count_next($o,2) S $differ_2] $counter
  gate or4   high_$o     $high     [list A $count_next($o,3) B $count_next($o,4) C $count_next($o,5) D $count_next($o,6)] $counter
  gate or4   above_next_$o $above_d [list A $count_next($o,7) B $count_next($o,8) C $high D $above_3] $counter
  set above_flop [take_flop $counter [format {u_crossbar.above_reserve\[%d\]$_DFF_PP0_} $o]]
  [$above_flop findITerm D] connect $above_d
  set above($o) [pin_net $above_flop Q]
}

# Best-effort offers to an output at or below its reserve are hidden from
# the grant. The gates sit among the loads they take over. Each flag is
# buffered beside its flop, which lies far from the offer registers, and
# each offer class bit at the middle of its five gates.
for {set p 0} {$p < 5} {incr p} {
  for {set o 0} {$o < 5} {incr o} {
    set live($p,$o) [split_loads [pin_net $target($p,$o) Q] live_target_${p}_$o]
  }
}
for {set o 0} {$o < 5} {incr o} {
  set above_wide($o) [new_net above_reserve_$o]
  gate wide_buffer above_reserve_$o $above_wide($o) [list A $above($o)] [list $above($o)]
}
for {set p 0} {$p < 5} {incr p} {
  set spread {}
  for {set o 0} {$o < 5} {incr o} {
    lappend spread $live($p,$o)
  }
  set guar_wide($p) [new_net offer_guar_$p]
  gate buffer offer_guar_$p $guar_wide($p) [list A $guar($p)] $spread
}
for {set p 0} {$p < 5} {incr p} {
  for {set o 0} {$o < 5} {incr o} {
    set enable [new_net live_enable_${p}_$o]
    gate or2_strong live_enable_${p}_$o $enable [list A $guar_wide($p) B $above_wide($o)] [list $live($p,$o)]
    gate and2_strong live_target_${p}_$o $live($p,$o) [list A [pin_net $target($p,$o) Q] B $enable] \
      [list $live($p,$o)]
  }
}

# Reserve on the read data, answered with the crossbar's hit. The register
# port lies at the far end of the strip, so each bit leaves through a buffer.
for {set i 0} {$i < 3} {incr i} {
  set reserve_far($i) [new_net reserve_far_$i]
  gate buffer reserve_far_$i $reserve_far($i) [list A $reserve($i)] [list $reserve($i)]
  set answer [split_loads $read_or($i) read_data_$i]
  gate a21o read_data_$i $answer [list A1 $reserve_hit A2 $reserve_far($i) B1 $read_or($i)] [list $answer]
}

connect_supplies

# ============================================================================
# Placement of the new cells
# ============================================================================

# Only the new cells move. Every other cell is locked for legalisation and
# gets its own status back after it.
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] < 0} {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}

set rows {}
foreach inst $eco_cells {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_back 0
foreach record $fill_records {
  lassign $record name master_name x y orient
  set master [$db findMaster $master_name]
  set clash 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      lassign $span low high
      if {$x < $high && $x + [$master getWidth] > $low} {
        set clash 1
        break
      }
    }
  }
  if {!$clash} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr fill_back
  }
}

# ============================================================================
# Routing
# ============================================================================

# Nets whose pins changed lose their wires and are routed again
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match eco2_* $name] || [lsearch -exact $scan_moved $net] >= 0} {
    lappend touched $net
  }
}
foreach inst [concat $eco_cells $taken_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact {CLK SCD SCE} $pin] >= 0} {
      continue
    }
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

estimate_parasitics -global_routing
set report [open $report_dir/eco2_timing.rpt w]
puts $report [format "%-28s %9s %9s" step "setup WNS" "hold WNS"]
puts $report [format "%-28s %9s %9s" "global route" \
  [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::worst_slack_cmd min] 3]]
close $report

detailed_route -output_drc $report_dir/eco2_drc.rpt -droute_end_iter $droute_iterations \
  -droute_time_limit $droute_time_limit -verbose 1
set antenna_nets [check_antennas -report_file $report_dir/eco2_antenna.rpt]

filler_placement $fill_cells
connect_supplies
check_placement -verbose

# ============================================================================
# Outputs and figures
# ============================================================================

save_stage 6_final
write_def $stage_dir/6_final.def
write_verilog -remove_cells $fill_cells $stage_dir/6_final.v
write_sdc $stage_dir/6_final.sdc

set report [open $report_dir/eco2_cells.rpt w]
puts $report [format "%-18s %6d" "new cells" [llength $eco_cells]]
puts $report [format "%-18s %6d" "spares used" [llength $taken_spares]]
puts $report [format "%-18s %6d" "ties removed" [llength $removed]]
puts $report [format "%-18s %6d" "nets rerouted" [llength $touched]]
puts $report [format "%-18s %6d" "scan inputs kept" [llength $scan_moved]]
puts $report [format "%-18s %6d" "fill cells" [llength $fill_records]]
puts $report [format "%-18s %6d" "fill put back" $fill_back]
puts $report [format "%-18s %6d" "antenna nets" $antenna_nets]
foreach name $taken_spares {
  puts $report "spare $name"
}
close $report

extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/6_final.spef
foreach corner $repair_corners {
  read_spef -corner $corner $stage_dir/6_final.spef
}
set report [open $report_dir/eco2_timing.rpt a]
puts $report [format "%-28s %9s %9s" "extracted" \
  [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::worst_slack_cmd min] 3]]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/eco2_timing.rpt
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/eco2_paths.rpt
puts [exec cat $report_dir/eco2_cells.rpt $report_dir/eco2_timing.rpt]
