# ----------------------------------------------------------------------------
# extract.tcl : abstract and corner parasitics of a routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set database  [file normalize [flow_env DATABASE $stage_dir/6_final.odb]]
set views_dir [file normalize [flow_env VIEWS $build_dir/views]]
file mkdir $views_dir

read_db $database
write_abstract_lef -bloat_occupied_layers $views_dir/noc_router.lef

# Via resistance of the technology LEF
# Extraction takes the database's value, which the platform's estimate
# settings leave at a tenth of the LEF's. Each cut layer gets the LEF's own
# again, as in sign-off.
set_lef_via_resistance

# Extraction
extract_parasitics -ext_model_file $extraction_rules
set nominal $views_dir/nominal.spef
write_spef $nominal

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one nominal model. The slow corner takes
# maximum RC as 12% more capacitance and the fast corner minimum RC as 12%
# less, with resistance as extracted, which is how sign-off forms its corners.
array set capacitance_scale {
  slow  1.12
  typ   1.00
  fast  0.88
}

# Ground and coupling capacitances and each net's total are scaled, and the
# unit stays 1 PF, so that any reader takes the corner's values.
proc write_corner_spef {source target scale} {
  set input  [open $source]
  set output [open $target w]
  set in_caps 0
  set total 0.0
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set keyword [lindex [split $line] 0]
      set in_caps [expr {$keyword eq "*CAP"}]
      if {$keyword eq "*D_NET"} {
        lassign [split $line] keyword net capacitance
        set capacitance [expr {$capacitance * $scale}]
        set total [expr {$total + $capacitance}]
        set line [format "*D_NET %s %.6g" $net $capacitance]
      }
    } elseif {$in_caps && [regexp {^(.*\s)(\S+)$} $line -> head capacitance]} {
      set line [format "%s%.6g" $head [expr {$capacitance * $scale}]]
    }
    puts $output $line
  }
  close $input
  close $output
  return $total
}

set report [open $views_dir/parasitics.rpt w]
puts $report [format "%-18s %8s %14s" corner scale "wire cap pF"]
foreach corner {slow typ fast} {
  set spef $views_dir/noc_router_$cell_corner($corner).spef
  set total [write_corner_spef $nominal $spef $capacitance_scale($corner)]
  puts $report [format "%-18s %8.2f %14.3f" $cell_corner($corner) $capacitance_scale($corner) $total]
}
close $report
file delete $nominal
puts [exec cat $views_dir/parasitics.rpt]
