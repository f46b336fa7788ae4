# ----------------------------------------------------------------------------
# antenna_check.tcl : sign-off's antenna reading of the routed strip
# ----------------------------------------------------------------------------

# The router's own check starts a block pin's antenna at the pin's layer, so
# it misses a long lower-metal wire that joins the pin before any diode does.
# Sign-off's reading counts every layer. This session gives the nets it
# fails, one a line, for the repair stage.

source [file join [file dirname [info script]] settings.tcl]

set def    [flow_env ANTENNA_DEF $stage_dir/5_route.def]
set output [flow_env ANTENNA_NETS $report_dir/antenna_nets.txt]

read_views
read_def $def
set violations [check_antennas -report_file $report_dir/[file rootname [file tail $output]].rpt]

set nets {}
set report [open $report_dir/[file rootname [file tail $output]].rpt]
set net ""
foreach line [split [read $report] \n] {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    set net $name
  } elseif {[string match *VIOLATED* $line] && $net ne "" && $net ni $nets} {
    lappend nets $net
  }
}
close $report
if {[llength $nets] != $violations} {
  error "the antenna report names [llength $nets] nets, the check counts $violations"
}
set file [open $output w]
foreach name $nets {
  puts $file $name
}
close $file
puts "antenna nets by every layer: $violations [lrange $nets 0 4]"
