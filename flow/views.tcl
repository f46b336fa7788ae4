# ----------------------------------------------------------------------------
# views.tcl : timing view, clock targets and port arcs of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set corner    [flow_env CORNER slow]
set database  [file normalize [flow_env DATABASE $stage_dir/6_final.odb]]
set views_dir [file normalize [flow_env VIEWS $build_dir/views]]
set view      $views_dir/noc_router_$cell_corner($corner)

# One corner a session, so that no view takes another corner's delays. The
# cells' Liberty is the flow platform's copy, which sign-off times with; the
# kit's newer revision that the layout stages read differs in its delay tables.
read_db $database
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$sram_corner($corner).lib
}

# The top level gives its own drivers, so the view is written from the
# constraints without the driving cells of the block's sign-off.
set view_sdc $views_dir/constraints_$corner.sdc
set source [open $sdc_func]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trimleft $line]]} {
    puts $target $line
  }
}
close $source
close $target

# The SPEF beside the view is sign-off's extraction of this database at the
# corner, which make copies in.
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $view.spef
write_timing_model -library_name noc_router_$cell_corner($corner) $view.lib

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# A port register takes a flit or register-port input with no register
# between, or drives such an output with no register between. The first and
# last registers of the scan chains count too, as in sign-off's port skew.
# The walks also reach the antenna diodes on the input nets, which are
# dropped, and each clock keeps only its own registers.
array set port_inputs [list \
  clk     [get_ports -filter "direction == input" {cpu_* dma_* sdram_* flash_* bridge_* scan_in*}] \
  cfg_clk [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* scan_in*}]]
array set port_outputs [list \
  clk     [get_ports -filter "direction == output" {cpu_* dma_* sdram_* flash_* bridge_* scan_out*}] \
  cfg_clk [get_ports {cfg_ack cfg_rdata* cfg_error scan_out*}]]

# Sign-off's port skew counts the same registers, at this corner in func
# (808 on clk and 67 on cfg_clk in the base), and its count must be met.
set signoff_report [open [flow_env SIGNOFF_REPORT ""]]
set signoff_text [read $signoff_report]
close $signoff_report
foreach clock_name {clk cfg_clk} {
  set item "port_skew/func/$cell_corner($corner)/$clock_name"
  if {![regexp "\"$item\",\\s*\"status\": \"\\w+\",\\s*\"text\": \"\[^\"\]* of (\\d+) port registers" \
         $signoff_text -> port_count($clock_name)]} {
    error "views: no $item in sign-off's report"
  }
}

proc clock_pins {clock registers} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set instance [get_property $pin instance]
    if {[dict exists $registers [get_full_name $instance]] && [get_property $instance ref_name] ni $::srams} {
      lappend pins $pin
    }
  }
  return $pins
}

foreach clock_name {clk cfg_clk} {
  set registers {}
  foreach pin [concat [get_fanout -from $port_inputs($clock_name) -endpoints_only] \
                      [get_fanin -to $port_outputs($clock_name) -startpoints_only]] {
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_property $pin instance]] 1
    }
  }
  set port_pins($clock_name) [clock_pins $clock_name $registers]
  if {[llength $port_pins($clock_name)] != $port_count($clock_name)} {
    error "views: $clock_name has [llength $port_pins($clock_name)] port registers, expected $port_count($clock_name)"
  }
}

# ----------------------------------------------------------------------------
# Clock-tree path tables
# ----------------------------------------------------------------------------

# Arrival of a rise or a fall at a clock pin from the same edge at the
# block's pin, midway between early and late as sign-off takes it, so that
# the derates cancel
proc arrival_from {pin source edge} {
  set early [expr {[get_property $pin arrival_min_$edge] - [get_property $source arrival_min_$edge]}]
  set late  [expr {[get_property $pin arrival_max_$edge] - [get_property $source arrival_max_$edge]}]
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Rise and fall means with the spread of both over the pins
proc arrival_figures {pins source} {
  set figures {}
  set all {}
  foreach edge {rise fall} {
    set values [lmap pin $pins {arrival_from $pin $source $edge}]
    lappend figures [mean $values]
    lappend all {*}$values
  }
  lappend figures [expr {([lindex $figures 0] + [lindex $figures 1]) / 2.0}]
  lappend figures [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]
  return $figures
}

set liberty_file [open $view.lib]
set lines [split [read $liberty_file] \n]
close $liberty_file

# Input transitions of each clock pin's clock-tree path table
proc tree_template {lines pin_name} {
  set depth 0
  set inside 0
  set tree 0
  foreach line $lines {
    if {!$inside && [regexp "^\\s*pin\\(\"?$pin_name\"?\\)" $line]} {
      set inside 1
      set depth 0
    }
    if {$inside} {
      if {[string match "*timing_type : max_clock_tree_path*" $line]} {
        set tree 1
      } elseif {$tree && [regexp {cell_rise\((\w+)\)} $line -> template]} {
        return $template
      }
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        break
      }
    }
  }
  error "views: no max_clock_tree_path table on pin $pin_name"
}

proc template_index {lines template} {
  set found 0
  foreach line $lines {
    if {[string match "*lu_table_template($template)*" $line]} {
      set found 1
    } elseif {$found && [regexp {variable_1 : (\w+)} $line -> variable]} {
      if {$variable ne "input_net_transition"} {
        error "views: $template is indexed by $variable"
      }
    } elseif {$found && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
      return [split $index ,]
    }
  }
  error "views: no index of $template"
}

# The tree builder balances a macro pin to the mean of its maximum rise and
# fall paths, so each table holds the mean arrival of the port registers at
# the transition, rise and fall apart. The minimum tables take the same
# mean, so that a top's early clock at the block is the target too.
foreach clock_name {clk cfg_clk} {
  set source [get_ports $clock_name]
  set slews($clock_name) [template_index $lines [tree_template $lines $clock_name]]
  foreach slew $slews($clock_name) {
    set_input_transition $slew $source
    lappend tables($clock_name) [arrival_figures $port_pins($clock_name) $source]
  }
  set_input_transition 0 $source
}

proc table_values {figures position} {
  return [join [lmap row $figures {format %.5f [lindex $row $position]}] ,]
}

# Each clock pin keeps its other arcs. Its max and min clock-tree path groups
# get new cell_rise and cell_fall values, four tables a pin.
set rewritten {}
set depth 0
set pin_name ""
set tree 0
set table ""
set replaced 0
foreach line $lines {
  if {$pin_name eq "" && [regexp {^\s*pin\("?(clk|cfg_clk)"?\)\s*\{} $line -> name]} {
    set pin_name $name
    set depth 0
  }
  if {$pin_name ne ""} {
    if {[regexp {timing_type : (max|min)_clock_tree_path} $line]} {
      set tree 1
    } elseif {[regexp {timing_type} $line]} {
      set tree 0
    }
    if {$tree && [regexp {cell_(rise|fall)\(} $line -> edge]} {
      set table $edge
    } elseif {$table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      set line [format {%svalues("%s");} $indent \
        [table_values $tables($pin_name) [expr {$table eq "rise" ? 0 : 1}]]]
      set table ""
      incr replaced
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      set pin_name ""
      set tree 0
    }
  }
  lappend rewritten $line
}
if {$replaced != 8} {
  error "views: $replaced clock-tree path tables rewritten, expected 8"
}
set liberty_file [open $view.lib w]
puts -nonewline $liberty_file [join $rewritten \n]
close $liberty_file

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

# Worst slack of the block under the view's constraints
set report [open $view.ports w]
puts $report [format "%-24s %8.3f ns" "setup WNS" [sta::format_time [sta::worst_slack_cmd max] 3]]
puts $report [format "%-24s %8.3f ns" "hold WNS" [sta::format_time [sta::worst_slack_cmd min] 3]]

# The ports are timed again from the clock pin with no outside delay and no
# uncertainty, so that each slack gives an arc of the view. The inputs take
# the specification's driver and the outputs keep its load.
set_clock_uncertainty 0 [all_clocks]

foreach group {cpu dma sdram flash bridge} {
  set inputs($group)  [get_ports -filter "direction == input" ${group}_*]
  set outputs($group) [get_ports -filter "direction == output" ${group}_*]
  set clock($group)   clk
}
set inputs(register)  [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set outputs(register) [get_ports {cfg_ack cfg_rdata* cfg_error}]
set clock(register)   cfg_clk

puts $report [format "%-9s %-8s %8s %8s %8s %8s  %s" group clock setup hold "out max" "out min" "worst setup input"]
foreach group {cpu dma sdram flash bridge register} {
  set period [get_property [get_clocks $clock($group)] period]
  unset_input_delay -clock $clock($group) $inputs($group)
  unset_output_delay -clock $clock($group) $outputs($group)
  set_input_delay 0 -clock $clock($group) $inputs($group)
  set_output_delay 0 -clock $clock($group) $outputs($group)
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs($group)

  set setup_path [find_timing_paths -from $inputs($group) -path_delay max]
  set hold_path  [find_timing_paths -from $inputs($group) -path_delay min]
  set late_path  [find_timing_paths -to $outputs($group) -path_delay max]
  set early_path [find_timing_paths -to $outputs($group) -path_delay min]
  puts $report [format "%-9s %-8s %8.3f %8.3f %8.3f %8.3f  %s to %s" $group $clock($group) \
    [expr {$period - [get_property $setup_path slack]}] \
    [expr {-[get_property $hold_path slack]}] \
    [expr {$period - [get_property $late_path slack]}] \
    [get_property $early_path slack] \
    [get_full_name [get_property $setup_path startpoint]] \
    [get_full_name [get_property $setup_path endpoint]]]
}
close $report
report_clock_latency -clocks {clk cfg_clk} >> $view.ports
puts [exec cat $view.ports]

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Sign-off's insertion delay is the mean over every flop of the clock,
# rising edge only, counted from the input of the driver that the block's
# constraints put on the clock pin. It is given beside the target, which it
# is not.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk cfg_clk}]
foreach clock_name {clk cfg_clk} {
  set flops {}
  foreach pin [all_registers -rise_clock $clock_name -clock_pins -edge_triggered] {
    if {[get_property [get_property $pin instance] ref_name] ni $srams} {
      lappend flops $pin
    }
  }
  set signoff_count($clock_name) [llength $flops]
  set signoff_mean($clock_name) [mean [lmap pin $flops {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
  }]]
}

set report [open $view.clocks w]
puts $report "corner $cell_corner($corner)"
puts $report "parasitics [file tail $view.spef]"
puts $report "\nPort registers from the clock pin, ns (clock-tree path tables of the view)"
puts $report [format "%-8s %9s %9s %9s %9s %9s %9s" clock "slew" rise fall mean min max]
foreach clock_name {clk cfg_clk} {
  foreach slew $slews($clock_name) row $tables($clock_name) {
    puts $report [format "%-8s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f" $clock_name $slew {*}$row]
  }
}
puts $report "\nCounts and sign-off's insertion delay, ns"
puts $report [format "%-8s %9s %9s %12s %12s" clock "port regs" flops "from pin" "from driver"]
foreach clock_name {clk cfg_clk} {
  puts $report [format "%-8s %9d %9d %12.4f %12.4f" $clock_name [llength $port_pins($clock_name)] \
    $signoff_count($clock_name) [lindex $tables($clock_name) 0 2] $signoff_mean($clock_name)]
}
close $report
puts [exec cat $view.clocks]
