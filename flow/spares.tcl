# ----------------------------------------------------------------------------
# spares.tcl : spare gates and flops for the late changes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Region name, instance name pattern
set spare_regions {
  allocator   {^u_allocator\.}
  regulator_0 {^g_port\\?\[0\\?\]\.u_regulator\.}
  regulator_1 {^g_port\\?\[1\\?\]\.u_regulator\.}
  regulator_2 {^g_port\\?\[2\\?\]\.u_regulator\.}
  regulator_3 {^g_port\\?\[3\\?\]\.u_regulator\.}
  regulator_4 {^g_port\\?\[4\\?\]\.u_regulator\.}
  crossbar    {^u_crossbar\.credit_}
  config      {^u_config\.}
}

# Cell, count in each region
set spare_gates {
  sg13g2_nand2_2 4
  sg13g2_nor2_2  4
  sg13g2_inv_2   4
  sg13g2_mux2_2  4
  sg13g2_a21o_2  4
}
set spare_flop       sg13g2_sdfrbpq_1
set spare_flop_count 4
set spare_pitch      12.0

set clock_net   [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Tie cell {master pin} and the net it drives
proc tie_net {name tie_cell} {
  lassign $tie_cell master_name pin
  set tie [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$tie findITerm $pin] connect $net
  return [list $tie $net]
}

# Puts a new cell on a small grid around the region's centre; detailed
# placement legalises it later.
proc place_spare {inst x y slot} {
  set column [expr {$slot % 12 - 6}]
  set row    [expr {$slot / 12 - 3}]
  $inst setLocation [expr {round($x + $column * $::spare_pitch * $::dbu)}] \
    [expr {round($y + $row * $::spare_pitch * $::dbu)}]
  $inst setPlacementStatus PLACED
}

set report [open $report_dir/spares.rpt w]
puts $report [format "%-12s %6s %6s %10s %10s" region gates flops x_um y_um]

foreach {region pattern} $spare_regions {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "no placed instance matches the spare region $region"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set slot 0

  # Gates, a tie for each input
  # Inputs that share one tie net put vias of one net too close together
  # on the gate's pins, which the router could not clear.
  set gates 0
  foreach {master_name number} $spare_gates {
    set master [$db findMaster $master_name]
    for {set i 0} {$i < $number} {incr i} {
      set name "spare_${region}_[lindex [split $master_name _] 1]_$i"
      set gate [odb::dbInst_create $block $master $name]
      place_spare $gate $x $y $slot
      incr slot
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [[$iterm getMTerm] getName]
          lassign [tie_net ${name}_tie_$pin $tie_low] tie net
          $iterm connect $net
          place_spare $tie $x $y $slot
          incr slot
        }
      }
      $gate setDoNotTouch 1
      incr gates
    }
  }

  # Scan flops on the ungated clock. They are left free of dont_touch
  # because the clock tree builder refuses to drive a dont_touch sink.
  for {set i 0} {$i < $spare_flop_count} {incr i} {
    set name "spare_${region}_flop_$i"
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] $name]
    lassign [tie_net ${name}_tielo $tie_low] tie_d net_d
    lassign [tie_net ${name}_tiehi $tie_high] tie_reset net_reset
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $net_d
    [$flop findITerm RESET_B] connect $net_reset
    [$flop findITerm SCE] connect $scan_enable
    set q [odb::dbNet_create $block ${name}_q]
    [$flop findITerm Q] connect $q
    [$flop findITerm SCD] connect $q
    foreach inst [list $flop $tie_d $tie_reset] {
      place_spare $inst $x $y $slot
      incr slot
    }
  }

  puts $report [format "%-12s %6d %6d %10.1f %10.1f" $region $gates $spare_flop_count \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $report
puts [exec cat $report_dir/spares.rpt]
