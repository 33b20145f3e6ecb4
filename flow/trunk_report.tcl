foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] spare_cells.tcl]

# LIMITS
set insertion_limit [expr {[info exists ::env(TRUNK_INSERTION_LIMIT)] ? $::env(TRUNK_INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(TRUNK_SKEW_LIMIT)] ? $::env(TRUNK_SKEW_LIMIT) : 80.0}]
set gate_limit [expr {[info exists ::env(TRUNK_GATE_LIMIT)] ? $::env(TRUNK_GATE_LIMIT) : 140.0}]
set share_limit [expr {[info exists ::env(TRUNK_SHARE_LIMIT)] ? $::env(TRUNK_SHARE_LIMIT) : 90.0}]

# TIMING AT THE SLOW CORNER
# The constraints are read as after the tree, with their derates, and the wires are extracted once the design is routed.
set ::clock_tree_built 1
source $::env(RXEQ_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(LAYOUT_ODB)]_trunk.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CLOCK NETWORK
# From the root, buffers and inverters are followed; a clock gate starts a region, and any other cell is a sink.
proc buffer_like {master} { regexp {^(BUF|INV|CKINV|HB)} [$master getName] }
proc trace {net region} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match "ICG*" [$master getName]]} {
        lappend ::gates [list $inst $region]
      } elseif {[buffer_like $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } else {
        dict lappend ::sinks $region [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
}
set ::gates {}
set ::sinks {}
trace [$block findNet clk_core] ungated
set root_gates $::gates
foreach entry $root_gates {
  set gate [lindex $entry 0]
  regexp {u_gate_([a-z]+)} [$gate getName] -> region
  trace [[$gate findITerm GCLK] getNet] $region
}

set failures 0
proc judge {ok} {
  if {$ok} { return "met" }
  incr ::failures
  return "MISS"
}

puts "Trunk report: [file tail $::env(LAYOUT_ODB)], slow corner, parasitics $parasitics"

# INSERTION DELAY AND SKEW BY REGION
puts ""
puts [format "  %-10s %6s %6s %10s %10s %8s   %s" region sinks macros "min (ps)" "max (ps)" "skew" result]
set all_early {}
set all_late {}
set sum_early 0.0
set sum_late 0.0
set sink_count 0
set flops 0
set gated_flops 0
set spare_regions {}
set extremes {}
dict for {region pins} $::sinks {
  set early {}
  set late {}
  set macros 0
  foreach entry $pins {
    lassign $entry inst pin
    set name "[$inst getName]/$pin"
    lappend early [get_property [get_pins $name] arrival_min_rise]
    lappend late [get_property [get_pins $name] arrival_max_rise]
    set sum_early [expr {$sum_early + [lindex $early end]}]
    set sum_late [expr {$sum_late + [lindex $late end]}]
    incr sink_count
    if {[[$inst getMaster] isBlock]} {
      incr macros
    } elseif {[is_spare $inst]} {
      dict set spare_regions [$inst getName] $region
    } else {
      incr flops
      if {$region ne "ungated"} { incr gated_flops }
    }
  }
  set low [lindex [lsort -real $early] 0]
  set high [lindex [lsort -real $late] end]
  set first [lindex $pins [lsearch -exact $early $low] 0]
  set last [lindex $pins [lsearch -exact $late $high] 0]
  lappend extremes [format "  %-10s earliest %s, latest %s" $region [$first getName] [$last getName]]
  lappend all_early $low
  lappend all_late $high
  puts [format "  %-10s %6d %6d %10.1f %10.1f %8.1f   %s" $region [llength $pins] $macros $low $high [expr {$high - $low}] \
    [judge [expr {$high <= $insertion_limit}]]]
}
set low [tcl::mathfunc::min {*}$all_early]
set high [tcl::mathfunc::max {*}$all_late]
puts [format "  %-10s %6s %6s %10.1f %10.1f %8.1f   insertion %s (limit %.0f ps), skew %s (limit %.0f ps)" all "" "" $low $high \
  [expr {$high - $low}] [judge [expr {$high <= $insertion_limit}]] $insertion_limit [judge [expr {$high - $low <= $skew_limit}]] $skew_limit]
puts [join $extremes "\n"]
puts "  Skew counts the latest late arrival against the earliest early one, so it includes the derates."
puts [format "  Mean arrival over %d sinks: %.1f ps early, %.1f ps late, the port driver included." $sink_count \
  [expr {$sum_early / $sink_count}] [expr {$sum_late / $sink_count}]]

# REGIONAL GATES
puts ""
puts [format "  %-30s %12s %12s %12s   %s" gate "clock (ps)" "setup (ps)" "hold (ps)" result]
foreach entry $root_gates {
  set name [[lindex $entry 0] getName]
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  set setup [get_property [get_pins $name/ENA] slack_max]
  set hold [get_property [get_pins $name/ENA] slack_min]
  set ok [expr {$arrival <= $gate_limit && $setup >= 0 && $hold >= 0}]
  puts [format "  %-30s %12.1f %12.1f %12.1f   %s" $name $arrival $setup $hold [judge $ok]]
}
puts "  Clock arrival limit $gate_limit ps; the enables' setup and hold slacks are checked at each gate's own clock pin."

# GATED SHARE
set share [expr {100.0 * $gated_flops / $flops}]
puts ""
puts [format "  clk_core flops behind a regional gate: %d of %d, %.1f%% (limit %.0f%%)   %s" $gated_flops $flops $share $share_limit \
  [judge [expr {$share >= $share_limit}]]]

# SPARE FLOPS
# A spare flop on clk_reg is not among the trunk's sinks, so its clock is traced back to the port.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set pin [expr {[string match "ICG*" [[$driver getMaster] getName]] ? "CLK" : [buffer_like [$driver getMaster]] ? "A" : ""}]
    if {$pin eq ""} { return "" }
    set net [[$driver findITerm $pin] getNet]
  }
  return ""
}
if {$spare_pattern ne ""} {
  puts ""
  puts [format "  %-24s %-10s %-40s %10s %10s   %s" "spare flop ($spare_pattern)" region "leaf net" "early (ps)" "late (ps)" result]
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {![is_spare $inst] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    incr spare_flops
    set name [$inst getName]
    set leaf [[$inst findITerm CLK] getNet]
    set root [expr {$leaf eq "NULL" ? "" : [clock_root $leaf]}]
    if {$root eq ""} {
      puts [format "  %-24s %-10s %-40s %10s %10s   %s" $name - [expr {$leaf eq "NULL" ? "none" : [$leaf getName]}] - - [judge 0]]
      continue
    }
    set region [expr {[dict exists $spare_regions $name] ? [dict get $spare_regions $name] : $root}]
    puts [format "  %-24s %-10s %-40s %10.1f %10.1f   %s" $name $region [$leaf getName] \
      [get_property [get_pins $name/CLK] arrival_min_rise] [get_property [get_pins $name/CLK] arrival_max_rise] [judge 1]]
  }
  foreach fault [spare_faults $block] {
    judge 0
    puts "  $fault   MISS"
  }
  puts "  $spare_flops spare flops are left out of the gated share; those on clk_core count in the sinks, insertion and skew above."
}

puts ""
if {$failures} {
  puts "Trunk report: $failures MISS"
  exit 1
}
puts "Trunk report: all met"
