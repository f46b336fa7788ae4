# ----------------------------------------------------------------------------
# tieoffs.tcl : SRAM test and delay pins tied as the wrapper says
# ----------------------------------------------------------------------------

# Pin patterns and the tie cell that must drive them
set sram_ties {
  *_BIST_*  sg13g2_tielo
  ?_BM*     sg13g2_tiehi
  ?_DLY     sg13g2_tiehi
}

proc tie_driver {net} {
  if {$net eq "NULL"} {
    return "unconnected"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return "undriven"
}

set wrong_ties {}
set checked    0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    foreach {pattern cell} $sram_ties {
      if {[string match $pattern $pin]} {
        incr checked
        set driver [tie_driver [$iterm getNet]]
        if {$driver ne $cell} {
          lappend wrong_ties "[$inst getName]/$pin ($driver)"
        }
        break
      }
    }
  }
}
if {[llength $wrong_ties] > 0} {
  error "[llength $wrong_ties] SRAM pins are not tied as required: [lrange $wrong_ties 0 4]"
}
puts "SRAM tie-offs: $checked pins checked"
