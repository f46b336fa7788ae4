# ----------------------------------------------------------------------------
# clock_target.tcl : partner clock arrival against the block's view
# ----------------------------------------------------------------------------

# Partner registers of each clock and the block's clock pin
array set partner_pattern {
  clk      u_link_*
  cfg_clk  u_cfg.*
}

# Clock-tree path of a block pin in a Liberty view, as
# {transitions rise-delays fall-delays} of the given timing type
proc view_tree_path {lib_file pin_name timing_type} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "no pin $pin_name in $lib_file"
  }
  set end [string first "pin(\"" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set at [string first "timing_type : $timing_type;" $body]
  if {$at < 0} {
    error "pin $pin_name has no $timing_type in $lib_file"
  }
  set group [string range $body $at end]
  if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $group -> template rise]
      || ![regexp {cell_fall\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $group -> template fall]} {
    error "cannot read the $timing_type tables of $pin_name in $lib_file"
  }
  set pattern [format {lu_table_template\(%s\)\s*[{][^}]*index_1\("([^"]+)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    error "no template $template in $lib_file"
  }
  return [list [split $index ,] [split $rise ,] [split $fall ,]]
}

proc interpolate {index values x} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Mean clock arrival of a set of register clock pins, late rise
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc partner_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [get_property $pin instance]
    if {[string match $::partner_pattern($clock) [get_full_name $inst]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "no partner register on $clock"
  }
  return $pins
}

# Arrival that the block's port registers see, from the view: the pin's
# arrival plus the mean of the maximum rise and fall clock-tree paths at the
# pin's transition, as the tree builder reads them
proc block_target {clock lib_file} {
  set pin [get_pins $::block_inst/$clock]
  set arrival [get_property $pin arrival_max_rise]
  set slew [sta::time_sta_ui [$pin slew rise max]]
  lassign [view_tree_path $lib_file $clock max_clock_tree_path] index rise fall
  set path [expr {([interpolate $index $rise $slew] + [interpolate $index $fall $slew]) / 2}]
  return [list $arrival $slew $path [expr {$arrival + $path}]]
}

# {clock partners partner-mean pin-arrival pin-slew view-path target gap} with
# derates held at one, so that the figures compare with the view's
proc clock_balance {corner} {
  set lib_file $::views_dir/noc_router_$::cell_corner($corner).lib
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late  1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late  1.0 -net_delay
  set rows {}
  foreach clock {clk cfg_clk} {
    set pins [partner_clock_pins $clock]
    set mean [mean_arrival $pins]
    lassign [block_target $clock $lib_file] arrival slew path target
    lappend rows [list $clock [llength $pins] $mean $arrival $slew $path $target [expr {$mean - $target}]]
  }
  return $rows
}

proc balance_table {rows} {
  set text [format "%-8s %8s %10s %10s %9s %9s %10s %9s" clock partners "mean ns" "pin ns" \
    "slew ns" "view ns" "target ns" "gap ns"]
  foreach row $rows {
    append text \n[format "%-8s %8d %10.3f %10.3f %9.3f %9.3f %10.3f %+9.3f" {*}$row]
  }
  return $text
}
