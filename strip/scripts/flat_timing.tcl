# ----------------------------------------------------------------------------
# flat_timing.tcl : strip interface timing, flat or on views
# ----------------------------------------------------------------------------

proc input {name} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
  return $::env($name)
}

set kind        [input FLAT_KIND]
set mode        [input FLAT_MODE]
set corner      [input FLAT_CORNER]
set role        [input FLAT_ROLE]
set output_dir  [file normalize [input FLAT_OUT]]
set session     ${kind}_${mode}_$corner
set project_dir [pwd]

if {$kind ni {flat liberty}} {
  error "FLAT_KIND is $kind, not flat or liberty"
}

set facts [open $output_dir/$session.tsv.part w]
set paths_file $output_dir/$session.paths.rpt
close [open $paths_file w]

proc fact {args} {
  puts $::facts [join $args \t]
}

# ============================================================================
# Parasitics
# ============================================================================

# The top's SPEF goes first. The block's, read under its instance, then joins
# each boundary net to the top's part of it, where the other order would have
# the top's read drop the block's part. The block's coupling capacitors are
# kept as capacitors, because read under an instance the timer grounds none
# of them on a boundary net (dma_rx_credit lost 0.0145 of its 0.0531 pF).
proc spef_divider {file} {
  set channel [open $file r]
  set divider /
  for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
      break
    }
  }
  close $channel
  return $divider
}

proc read_parasitics {} {
  foreach {file path} $::parasitics {
    sta::set_path_divider [spef_divider $file]
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -keep_capacitive_coupling -path $path $file
    }
    sta::set_path_divider /
  }
}

# Drivers left without parasitics. One with no load, such as an unused
# memory output, is left out, as sign-off asks only loaded nets.
proc loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set nets [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    # A top port's net carries the port's name
    set nets [get_nets -quiet $name]
  } else {
    error "the annotation report names $name, which is no pin or port"
  }
  set count 0
  foreach net $nets {
    if {$net in {NULL {}}} continue
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} {
        incr count
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        incr count
      }
    }
  }
  return $count
}

proc annotation {file} {
  report_parasitic_annotation -report_unannotated > $file
  set channel [open $file r]
  set lines [split [read $channel] \n]
  close $channel
  set section ""
  set counts [dict create unannotated 0 loaded 0 partial 0]
  foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> number]} {
      set section unannotated
      dict set counts unannotated $number
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> number]} {
      set section partial
      dict set counts partial $number
    } elseif {$section eq "unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
      if {[loads $name] > 0} {
        dict incr counts loaded
      }
    } elseif {$line ne "" && ![regexp {^ } $line]} {
      error "unread line in the parasitic annotation report: $line"
    }
  }
  if {$section ne "partial"} {
    error "the parasitic annotation report has no driver counts"
  }
  fact annotation [dict get $counts loaded] [dict get $counts partial] [dict get $counts unannotated]
}

# ============================================================================
# Block constraints carried under u_router
# ============================================================================

# The block's SDC runs in a safe interpreter in which every object query
# returns a handle and every SDC command is only recorded. Exceptions on the
# block's own cells and pins are then applied with the instance path in
# front. Those that name one of the block's ports are left out, because its
# ports are internal nets here and the top's SDC constrains its own pins.
namespace eval ::carry {
  variable objects {}
  variable calls {}
  variable carried {set_false_path set_max_delay set_min_delay set_multicycle_path
                    set_case_analysis set_disable_timing set_clock_groups}
  variable top_level {create_clock set_clock_uncertainty set_propagated_clock
                      set_timing_derate set_driving_cell set_load set_input_delay
                      set_output_delay set_input_transition set_max_transition
                      set_max_fanout set_max_capacitance set_clock_transition
                      at_mean_arrival mean_clock_arrival}

  proc object {kind args} {
    variable objects
    set handle @object:[dict size $objects]
    dict set objects $handle [list $kind $args]
    return $handle
  }

  proc record {command args} {
    variable calls
    lappend calls [list $command $args]
    return ""
  }

  proc read_block_sdc {file} {
    set reader [interp create -safe]
    foreach kind {cells pins ports clocks nets} {
      $reader alias get_$kind ::carry::object $kind
    }
    $reader alias all_clocks ::carry::object clocks *
    $reader alias source ::carry::record source
    $reader alias unknown ::carry::record
    set channel [open $file r]
    set text [read $channel]
    close $channel
    $reader eval $text
    interp delete $reader
  }

  # Real objects for a handle, with the instance path on cells, pins and nets
  proc resolve {handle instance} {
    variable objects
    lassign [dict get $objects $handle] kind words
    set options {}
    set patterns {}
    for {set at 0} {$at < [llength $words]} {incr at} {
      set word [lindex $words $at]
      switch -glob -- $word {
        -hierarchical - -hier - -nocase - -regexp - -quiet {
          lappend options $word
        }
        -filter {
          lappend options $word [lindex $words [incr at]]
        }
        -* {
          error "the block's constraints query $kind with $word, which can't be carried"
        }
        default {
          lappend patterns {*}$word
        }
      }
    }
    if {$kind ne "clocks"} {
      set patterns [lmap pattern $patterns { string cat $instance / $pattern }]
    }
    set found [get_$kind {*}$options $patterns]
    if {[llength $found] == 0} {
      error "get_$kind $patterns matches nothing under $instance"
    }
    return [list $kind $found]
  }

  proc apply {instance} {
    variable calls
    variable objects
    variable carried
    variable top_level
    set counts [dict create carried 0 port 0 top 0]
    foreach call $calls {
      lassign $call command words
      if {$command in $top_level || $command eq "source"} {
        dict incr counts top
        continue
      }
      if {$command ni $carried} {
        error "the block's constraints hold $command, which is neither carried nor set at the top"
      }
      set kinds [lmap word $words {
        if {[dict exists $objects $word]} { lindex [dict get $objects $word] 0 } else continue
      }]
      if {"ports" in $kinds} {
        dict incr counts port
        puts "carry: left out, names a block port: $command [string range $words 0 120]"
        continue
      }
      set real {}
      set sizes {}
      foreach word $words {
        if {[dict exists $objects $word]} {
          lassign [resolve $word $instance] kind found
          lappend real $found
          lappend sizes [llength $found]
        } else {
          lappend real $word
        }
      }
      # The timer reads each frame's command as a list to find the SDC line
      set line [list $command {*}$real]
      uplevel #0 $line
      dict incr counts carried
      puts "carry: $command ($sizes objects)"
    }
    return $counts
  }
}

# ============================================================================
# Interfaces between the partners and the router
# ============================================================================

# Router pins of each interface, with the direction seen from the router
set interfaces {}
foreach port {cpu dma sdram flash bridge} {
  dict set interfaces ${port}_rx        [list in  ${port}_rx_valid ${port}_rx_data* ${port}_rx_ecc* ${port}_rx_conn* ${port}_rx_type*]
  dict set interfaces ${port}_tx        [list out ${port}_tx_valid ${port}_tx_data* ${port}_tx_ecc* ${port}_tx_conn* ${port}_tx_type*]
  dict set interfaces ${port}_rx_credit [list out ${port}_rx_credit]
  dict set interfaces ${port}_tx_credit [list in  ${port}_tx_credit]
}
dict set interfaces cfg_request  [list in  cfg_req cfg_write cfg_addr* cfg_wdata*]
dict set interfaces cfg_response [list out cfg_ack cfg_rdata* cfg_error]

proc router_pins {patterns} {
  get_pins [lmap pattern $patterns { string cat u_router/ $pattern }]
}

proc worst {pins side} {
  find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1
}

proc interface_rows {} {
  dict for {name entry} $::interfaces {
    set pins [router_pins [lrange $entry 1 end]]
    foreach {check side} {setup max hold min} {
      set ends [worst $pins $side]
      if {[llength $ends] == 0} {
        fact interface $name $check [llength $pins] missing - -
        continue
      }
      set least [lindex $ends 0]
      foreach end $ends {
        if {[get_property $end slack] < [get_property $least slack]} {
          set least $end
        }
      }
      fact interface $name $check [llength $pins] [format %.4f [get_property $least slack]] \
        [get_full_name [get_property $least startpoint]] [get_full_name [get_property $least endpoint]]
      report_checks -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $::paths_file
    }
  }
}

# ============================================================================
# Clock arrival at partner and port registers
# ============================================================================

# Midway between early and late arrival of the rising edge, as sign-off takes
# a register's clock arrival
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc clock_row {group clock pins} {
  set values [lmap pin $pins { arrival $pin }]
  if {[llength $values] == 0} {
    fact clock $group $clock 0 - - -
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  fact clock $group $clock [llength $values] [format %.4f $mean] \
    [format %.4f [tcl::mathfunc::min {*}$values]] [format %.4f [tcl::mathfunc::max {*}$values]]
}

# Clock pins of the registers of one clock whose instance name matches
proc register_clock_pins {clock pattern} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[regexp $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Router registers that an interface pin reaches, or is reached from, with no
# register between. The walk follows wires and combinational arcs of the
# timing graph and stops at a register's data pin or clock-to-output arc.
proc graph_walk {pins direction} {
  set data_pins {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    dict set data_pins $pin 1
  }
  set found {}
  set waiting {}
  foreach pin $pins {
    lappend waiting {*}[$pin vertices]
  }
  array set seen {}
  while {[llength $waiting]} {
    set vertex [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    if {[info exists seen($vertex)]} continue
    set seen($vertex) 1
    if {$direction eq "forward" && [dict exists $data_pins [$vertex pin]]} {
      dict set found [get_full_name [[$vertex pin] instance]] 1
      continue
    }
    set edges [expr {$direction eq "forward" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      set next [expr {$direction eq "forward" ? [$edge to] : [$edge from]}]
      if {$role in {wire combinational}} {
        lappend waiting $next
      } elseif {$direction eq "backward" && $role eq "Reg Clk to Q"} {
        dict set found [get_full_name [[$next pin] instance]] 1
      }
    }
    $edges finish
  }
  return [dict keys $found]
}

# Leaf pins on the router's side of its data pins. A walk from the partner's
# side would also enter the router's chains through scan_in.
proc inner_pins {direction} {
  set patterns {}
  dict for {name entry} $::interfaces {
    if {[lindex $entry 0] eq $direction} {
      lappend patterns {*}[lrange $entry 1 end]
    }
  }
  lappend patterns [expr {$direction eq "in" ? "scan_in*" : "scan_out*"}]
  set found {}
  foreach pin [router_pins $patterns] {
    foreach leaf [get_pins -of_objects [get_nets [get_full_name $pin]]] {
      if {[get_property $leaf direction] eq ($direction eq "in" ? "input" : "output")} {
        lappend found $leaf
      }
    }
  }
  return $found
}

# The port registers are those on the paths of every data pin that has a
# port budget, the scan pins included, as the block's sign-off counts them:
# 808 on clk (800 without the scan pins) and 67 on cfg_clk.
proc port_registers {clock} {
  set cells {}
  foreach cell [concat [graph_walk [inner_pins in] forward] [graph_walk [inner_pins out] backward]] {
    dict set cells $cell 1
  }
  set pins {}
  foreach pin [register_clock_pins $clock {^u_router/}] {
    if {[dict exists $cells [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_rows {} {
  clock_row partner clk     [register_clock_pins clk     {^u_link_[a-z]+[./]}]
  clock_row partner cfg_clk [register_clock_pins cfg_clk {^u_cfg[./]}]
  clock_row port    clk     [port_registers clk]
  clock_row port    cfg_clk [port_registers cfg_clk]
}

# ============================================================================
# Session
# ============================================================================

if {[catch {

  fact session $kind $mode $corner

  # Libraries and netlists
  foreach lib [input FLAT_LIBS] {
    read_liberty $lib
  }
  if {$kind eq "liberty"} {
    read_liberty [input FLAT_BLOCK_LIB]
    fact input block [input FLAT_BLOCK_LIB]
  } else {
    read_verilog [input FLAT_BLOCK_NETLIST]
    fact input block [input FLAT_BLOCK_NETLIST]
  }
  read_verilog [input FLAT_TOP_NETLIST]
  fact input top [input FLAT_TOP_NETLIST]
  link_design noc_strip

  set router [get_cells u_router]
  if {[get_property $router ref_name] ne "noc_router"} {
    error "u_router is [get_property $router ref_name], not noc_router"
  }
  if {[get_property $router is_hierarchical] != ($kind eq "flat")} {
    error "u_router is [expr {$kind eq "flat" ? "a leaf cell" : "hierarchical"}] in a $kind session"
  }
  fact cells [llength [get_cells -hierarchical *]]

  # Parasitics
  set parasitics {}
  set top_spef [input FLAT_TOP_SPEF]
  if {$top_spef ne ""} {
    lappend parasitics $top_spef {}
  }
  if {$kind eq "flat"} {
    lappend parasitics [input FLAT_BLOCK_SPEF] u_router
  }
  fact parasitics {*}[lmap {file path} $parasitics { string cat $file @ $path }]
  read_parasitics

  # Top constraints, as sign-off reads them
  foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  source [input FLAT_TOP_SDC]
  cd $project_dir

  # Block exceptions under u_router
  if {$kind eq "flat"} {
    ::carry::read_block_sdc [input FLAT_BLOCK_SDC]
    set counts [::carry::apply u_router]
    fact carried {*}$counts
    if {[dict get $counts carried] == 0} {
      error "no exception of the block was carried"
    }
  }

  # Uncertainty of the limits, 5% on-chip variation, propagated clocks
  source [input FLAT_UNCERTAINTY]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # The SDC's clock arrival queries keep each net's reduced model, which the
  # later port loads do not reach, so the parasitics are read again
  read_parasitics

  annotation $output_dir/$session.annotation.rpt

  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  interface_rows
  if {$kind eq "flat"} {
    clock_rows
  }
  fact end

} message]} {
  puts "FAIL $session: $message"
  puts $::errorInfo
  close $facts
  exit 1
}

close $facts
file rename -force $output_dir/$session.tsv.part $output_dir/$session.tsv
puts "done $session"
