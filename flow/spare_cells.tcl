set spare_pattern [expr {[info exists ::env(SPARE_PATTERN)] ? $::env(SPARE_PATTERN) : ""}]

# A metal-only change that takes spares into use names them in SPARE_USED, and they count as functional cells again.
set spare_used [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
proc is_spare {inst} {
  set name [string map {\\ {}} [$inst getName]]
  expr {$::spare_pattern ne "" && [string match $::spare_pattern $name] && [lsearch -exact $::spare_used $name] < 0}
}

# Spare flops are kept out of the chains and the gated share by their name alone, so no spare output may reach a net. A
# tie cell may drive the inputs of spares only.
proc spare_faults {block} {
  set faults {}
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    set tie [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      set others [lmap other [$net getITerms] { expr {$other eq $iterm || [is_spare [$other getInst]] ? [continue] : $other} }]
      if {$tie && ![llength $others] && ![llength [$net getBTerms]]} continue
      lappend faults [string map {\\ {}} "spare cell [$inst getName] drives net [$net getName]"]
    }
  }
  return $faults
}
