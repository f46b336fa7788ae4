# ----------------------------------------------------------------------------
# scan_stitch.tcl : partner flops ahead of the block's scan chains
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set block_box [[block_instance] getBBox]
set block_mid [expr {([$block_box yMin] + [$block_box yMax]) / 2}]

set scan_masters {}
foreach {plain scan} [array get scan_equivalent] {
  lappend scan_masters $scan
}

# ----------------------------------------------------------------------------
# Units by partner
# ----------------------------------------------------------------------------

# Each unit is a flop, or a synchroniser's two stages in order, so that no
# chain ends on a first stage.
set units(north)    {}
set units(south)    {}
set units(register) {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {[string match *.u_rst_sync.stage2_q* $name]} {
    continue
  }
  set members [list $inst]
  if {[string match *.u_rst_sync.stage1_q* $name]} {
    set second [$block findInst [string map {stage1_q stage2_q} $name]]
    if {$second eq "NULL"} {
      error "synchroniser stage $name has no second stage"
    }
    lappend members $second
  }
  lassign [$inst getLocation] x y
  if {[string match u_cfg.* $name]} {
    lappend units(register) [list $x $y $members]
  } elseif {[string match u_link_* $name]} {
    lappend units([expr {$y > $block_mid ? "north" : "south"}]) [list $x $y $members]
  } else {
    error "scan flop $name belongs to no partner"
  }
}

# ----------------------------------------------------------------------------
# Order by place
# ----------------------------------------------------------------------------

# Snakes up and down columns of the given width, west to east.
proc snake {units width} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set column [expr {int($x / $width)}]
    set key    [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The links run along the north band west to east and then along the south
# band, and are cut into chains of equal flop count along that way.
set column_width [expr {round($scan_column_width * $dbu)}]
set way   [concat [snake $units(north) $column_width] [snake $units(south) $column_width]]
set total 0
foreach unit $way {
  incr total [llength [lindex $unit 2]]
}
set chain 0
set taken 0
set chain_flops(0) {}
foreach unit $way {
  if {$taken >= ($chain + 1) * $total / double($link_chains) && $chain < $link_chains - 1} {
    incr chain
    set chain_flops($chain) {}
  }
  lappend chain_flops($chain) {*}[lindex $unit 2]
  incr taken [llength [lindex $unit 2]]
}
set chain_flops($link_chains) {}
foreach unit [snake $units(register) $column_width] {
  lappend chain_flops($link_chains) {*}[lindex $unit 2]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# The netlist ties each top scan input straight to the block's. The top pin
# now feeds the chain's first partner flop, and the last one feeds the block.
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock flops "first / last"]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in     [$block findBTerm "scan_in\[$chain\]"]
  set block_in    [[block_instance] findITerm "scan_in\[$chain\]"]
  set block_out   [[block_instance] findITerm "scan_out\[$chain\]"]
  set scan_out    [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL" || [$block_in getNet] ne $net} {
    error "scan_in\[$chain\] does not reach the block's scan input"
  }
  if {[$block_out getNet] eq "NULL" || [$block_out getNet] ne [$scan_out getNet]} {
    error "the block's scan_out\[$chain\] does not reach the top's"
  }
  if {[llength $chain_flops($chain)] == 0} {
    error "chain $chain has no partner flop"
  }
  $block_in disconnect
  set flops {}
  foreach flop $chain_flops($chain) {
    set scd [$flop findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [[$flop findITerm Q] getNet]
    lappend flops [$flop getName]
  }
  $block_in connect $net
  set clock [expr {$chain < $link_chains ? "clk" : "cfg_clk"}]
  puts $report [format "%-6d %-8s %7d  %s / %s" $chain $clock [llength $flops] \
    [lindex $flops 0] [lindex $flops end]]
}
close $report
puts [exec cat $report_dir/scan_chains.rpt]
