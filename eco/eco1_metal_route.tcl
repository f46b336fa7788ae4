# ----------------------------------------------------------------------------
# eco1_metal_route.tcl : route the patch nets with every other net held
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set eco_dir    [file normalize $::env(ECO_OUT)]
set eco_report $eco_dir/reports
file mkdir $eco_report

# A scratch session from the patched DEF. The router moves wires that it
# was not asked to route, the clock trunks too, so every net but the patch
# nets becomes special wiring, which it leaves where it is.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $eco_dir/patched.def
set block [ord::get_db_block]

set touched {}
set list [open $eco_dir/touched_nets.txt]
foreach name [split [string trim [read $list]] \n] {
  dict set touched $name 1
}
close $list

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

odb::dbWireShapeItr wire_shapes
odb::dbShape wire_shape
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    wire_shapes begin $wire
    while {[wire_shapes next wire_shape]} {
      if {[wire_shape isVia]} {
        set via [wire_shape getTechVia]
        if {$via eq "NULL"} {
          set via [wire_shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[wire_shape xMin] - [$box xMin]}] \
          [expr {[wire_shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [wire_shape getTechLayer] [wire_shape xMin] [wire_shape yMin] \
          [wire_shape xMax] [wire_shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr routed
  }
}
if {$routed != [dict size $touched]} {
  error "$routed nets left to route, [dict size $touched] touched"
}
puts "held nets: $held, patch nets: $routed"

# ----------------------------------------------------------------------------
# Patch routes
# ----------------------------------------------------------------------------

set_routing_layers -signal $patch_layer_min-$patch_layer_max -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $patch_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Held signal nets that a patch net can't pass, where the router leaves
# shorts or spacing faults against them, are released and routed again in
# a further round. A clock net is never released.
# Patch wires keep twice the usual spacing, because those that gather at a
# spare cluster otherwise load the untouched nets beside them.
create_ndr -name patch_spacing -spacing $patch_spacing
foreach name [dict keys $touched] {
  assign_ndr -ndr patch_spacing -net $name
}

set instances [llength [$block getInsts]]
set released {}
for {set round 1} {$round <= $release_rounds + 1} {incr round} {
  global_route -congestion_report_file $eco_report/eco1_metal_congestion.rpt -verbose

  # Antennas are repaired by layer jumpers alone: a diode is a new cell.
  repair_antennas -jumper_only -ratio_margin $antenna_margin
  detailed_route -output_drc $eco_report/eco1_metal_route_drc.rpt \
    -droute_end_iter $droute_iterations -droute_time_limit $droute_time_limit -verbose 1
  if {[llength [$block getInsts]] != $instances} {
    error "the route added [expr {[llength [$block getInsts]] - $instances}] cells"
  }

  set report [open $eco_report/eco1_metal_route_drc.rpt]
  set blockers {}
  foreach {- names} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $report]] {
    foreach source $names {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isSpecial] && ![dict exists $touched $name]
          && [$net getSigType] eq "SIGNAL"} {
        dict set blockers $name 1
      } elseif {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        error "the patch routes fault against clock net $name"
      }
    }
  }
  close $report
  if {[dict size $blockers] == 0 || $round > $release_rounds} {
    break
  }
  foreach name [dict keys $blockers] {
    set net [$block findNet $name]
    odb::dbNet_destroySWires $net
    $net clearSpecial
    dict set touched $name 1
    lappend released $name
  }
  puts "round $round: released [join [dict keys $blockers]]"
}
set list [open $eco_dir/released_nets.txt w]
foreach name $released {
  puts $list $name
}
close $list

# The held nets' special wiring goes before the DEF is written, which then
# carries the patch nets' routes alone.
foreach net [$block getNets] {
  if {[$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getSigType] ne "POWER"
      && [$net getSigType] ne "GROUND"} {
    odb::dbNet_destroySWires $net
  }
}
write_def $eco_dir/patch_routes.def
