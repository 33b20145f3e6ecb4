set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach macro $::env(MACRO_NAMES) { read_lef $platform/lef/$macro.lef }
read_def $::env(LAYOUT_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}
proc fail {text} { lappend ::failures $text }
source [file join [file dirname [info script]] spare_cells.tcl]
proc um {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }

# FLOW SETTINGS
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
proc setting {name} {
  if {![dict exists $::settings $name]} { fail "the flow sets no $name"; return "" }
  dict get $::settings $name
}
if {[setting MAX_ROUTING_LAYER] ne "M7"} { fail "signals may route up to [setting MAX_ROUTING_LAYER], not M7" }
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {$halo_x eq "" || $halo_x <= 0 || $halo_y eq "" || $halo_y <= 0} { fail "macros have no keep-out" ; set halo_x 0; set halo_y 0 }

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
lassign [setting FLOORPLAN_DIE] frozen_width frozen_height
lassign [setting FLOORPLAN_NOTCH] half_width half_height
if {$frozen_width eq "" || $frozen_height eq "" || $half_width eq "" || $half_height eq ""} {
  fail "the flow gives no frozen outline"
  lassign [list $width $height [expr {$width / 2}] [expr {$height / 2}]] frozen_width frozen_height half_width half_height
}
if {abs($width - $frozen_width) > 0.001 || abs($height - $frozen_height) > 0.001} {
  fail [format "die %.3f x %.3f um is not the frozen %.3f x %.3f um" $width $height $frozen_width $frozen_height]
}
if {abs($width / $height - 1.5) > 0.01} { fail [format "die %.3f x %.3f um is not 3:2" $width $height] }
if {abs(2 * $half_width - $width) > 0.001 || abs(2 * $half_height - $height) > 0.001} {
  fail [format "the notch from (%.3f, %.3f) is not the northeast quarter" $half_width $half_height]
}
set notch [list [ord::microns_to_dbu $half_width] [ord::microns_to_dbu $half_height] [$die xMax] [$die yMax]]
proc covers {box area} {
  expr {[$box xMin] <= [lindex $area 0] && [$box yMin] <= [lindex $area 1] && [$box xMax] >= [lindex $area 2] && [$box yMax] >= [lindex $area 3]}
}
proc meets {box area} {
  expr {[$box xMin] < [lindex $area 2] && [lindex $area 0] < [$box xMax] && [$box yMin] < [lindex $area 3] && [lindex $area 1] < [$box yMax]}
}
set blocked 0
foreach blockage [$block getBlockages] { if {[covers [$blockage getBBox] $notch]} { set blocked 1 } }
if {!$blocked} { fail "the notch is no placement blockage" }
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [covers $box $notch]} { set found 1 }
  }
  if {!$found} { fail "the notch is no routing blockage on [$layer getName]" }
}
foreach row [$block getRows] { if {[meets [$row getBBox] $notch]} { fail "row [$row getName] enters the notch" } }
if {$::env(LEGAL)} {
  foreach inst [$block getInsts] { if {[meets [$inst getBBox] $notch]} { fail "[$inst getName] stands in the notch" } }
}

# UTILIZATION
# Start utilization counts the synthesized netlist's cells and macros over the L-shaped core.
set margin_left [um [$core xMin]]
set margin_bottom [um [$core yMin]]
set core_area [expr {[um [$core dx]] * [um [$core dy]] - ([um [$core xMax]] - $half_width + $margin_left) * ([um [$core yMax]] - $half_height + $margin_bottom)}]
set netlist [open $::env(SYNTH_NETLIST)]
set start_area 0.0
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell]} {
    set master [$db findMaster $cell]
    if {$master ne "NULL"} { set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}] }
  }
}
close $netlist
set start [expr {100 * $start_area / $core_area}]
if {abs($start - 54.0) > 0.5} { fail [format "start utilization of the L is %.1f%%, not 54%%" $start] }
set placed_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set placed_area [expr {$placed_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
puts [format "utilization of the L: %.1f%% at the start, %.1f%% placed" $start [expr {100 * $placed_area / $core_area}]]

# MACROS
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
set keep_x [ord::microns_to_dbu $halo_x]
set keep_y [ord::microns_to_dbu $halo_y]
proc keep_out {macro} {
  set area [$macro getBBox]
  list [expr {[$area xMin] - $::keep_x + 1}] [expr {[$area yMin] - $::keep_y + 1}] [expr {[$area xMax] + $::keep_x - 1}] [expr {[$area yMax] + $::keep_y - 1}]
}
foreach row [$block getRows] {
  foreach macro $macros { if {[meets [$row getBBox] [keep_out $macro]]} { fail "row [$row getName] enters the keep-out of [$macro getName]" } }
}
# Cells are held to the keep-outs once they are legalized; before that the rows alone are judged.
if {$::env(LEGAL)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach macro $macros {
      if {[meets [$inst getBBox] [keep_out $macro]]} { fail "[$inst getName] is inside the keep-out of [$macro getName]" }
    }
  }
} else {
  puts "note: cells are not held to the keep-outs and the notch before legalization"
}

# Room beside a macro along its rows, up to the core edge, the notch or the next macro.
proc room {macro side} {
  set box [$macro getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {$side eq "west"} {
    set edge [$core xMin]
  } else {
    set edge [$core xMax]
    if {[$box yMax] > $::half_height * [ord::microns_to_dbu 1] - [$core yMin]} { set edge [expr {min($edge, [ord::microns_to_dbu $::half_width] - [$core xMin])}] }
  }
  foreach other $::macros {
    if {$other eq $macro} continue
    set next [$other getBBox]
    if {[$next yMin] >= [$box yMax] || [$next yMax] <= [$box yMin]} continue
    if {$side eq "west" && [$next xMax] <= [$box xMin]} { set edge [expr {max($edge, [$next xMax])}] }
    if {$side eq "east" && [$next xMin] >= [$box xMax]} { set edge [expr {min($edge, [$next xMin])}] }
  }
  um [expr {$side eq "west" ? [$box xMin] - $edge : $edge - [$box xMax]}]
}

proc pin_side {macro} { expr {[$macro getOrient] in {MY R180} ? "east" : "west"} }
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  if {$orient ni {R0 MX MY}} { fail "$name is $orient: macros are mirrored, never rotated" }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} { fail "$name is not fixed" }
  foreach side {west east} {
    set gap [room $macro $side]
    if {$gap > $halo_x + 0.1 && $gap < 15.0} { fail [format "%s leaves %.2f um of rows on its %s side" $name $gap $side] }
  }
  if {[room $macro [pin_side $macro]] < 15.0} { fail "$name faces its pins to a wall" }
}

proc units {prefix master} {
  lsort [lmap macro $::macros { expr {[string match "$prefix.*" [$macro getName]] && [[$macro getMaster] getName] eq $master ? $macro : [continue]} }]
}
proc quarter {macro} {
  set box [$macro getBBox]
  set x [expr {[um [$box xMin]] + [um [$box getDX]] / 2 < $::half_width ? "west" : "east"}]
  set y [expr {[um [$box yMin]] + [um [$box getDY]] / 2 < $::half_height ? "south" : "north"}]
  return "$y$x"
}
proc flush {macro side} {
  set box [$macro getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set gap [um [expr {$side eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]]
  expr {$gap >= 0 && $gap < 0.1}
}
proc facing {pair} {
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair] left right
  expr {[pin_side $left] eq "east" && [pin_side $right] eq "west"}
}
set snapshots [units u_capture fakeram_256x64]
set histograms [units u_hist fakeram_256x64]
set stores [units u_kstore fakeram7_64x256]
set gradients [units u_adapt fakeram7_64x28]
if {[llength $snapshots] != 2 || [llength $histograms] != 2 || [llength $stores] != 1 || [llength $gradients] != 2} {
  fail "expected 2 snapshot, 2 histogram, 1 kernel store and 2 gradient macros"
} else {
  foreach macro $snapshots {
    if {[quarter $macro] ne "northwest" || ![flush $macro north]} { fail "[$macro getName] is not flush with the north edge of the north leg" }
  }
  if {![facing $snapshots]} { fail "the snapshot banks do not face each other" }
  foreach macro $histograms {
    if {[quarter $macro] ne "southeast" || ![flush $macro south]} { fail "[$macro getName] is not flush with the south edge of the east leg" }
  }
  if {![facing $histograms]} { fail "the histogram banks do not face each other" }
  set store [lindex $stores 0]
  if {[quarter $store] ne "southwest" || ![flush $store south] || [pin_side $store] ne "east"} {
    fail "[$store getName] is not flush with the south edge of the corner with its pins toward the corner"
  }
  foreach macro $gradients { if {[quarter $macro] ne "southwest"} { fail "[$macro getName] is not in the corner region" } }
}

# REGIONAL CLOCK GATES
set corner_x [ord::microns_to_dbu $half_width]
set corner_y [ord::microns_to_dbu $half_height]
set gates [lmap inst [$block getInsts] { expr {[string match "u_gates.*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
if {[llength $gates] != 6} { fail "found [llength $gates] regional clock gates, not six" }
foreach gate $gates {
  set box [$gate getBBox]
  set far [expr {hypot($corner_x - [$box xMin], $corner_y - [$box yMin])}]
  if {[$box xMax] > $corner_x || [$box yMax] > $corner_y || [um $far] > 10.0} {
    fail [format "%s is %.2f um from the notch's inner corner or off the corner region" [$gate getName] [um $far]]
  }
  if {[$gate getPlacementStatus] ni {FIRM LOCKED}} { fail "[$gate getName] is not fixed" }
}

# PORTS
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] { if {[[$shape getTechLayer] getName] ne "M9"} { fail "supply pin $name has a shape on [[$shape getTechLayer] getName]" } }
    }
    continue
  }
  if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} { fail "$name is on $layer, above M7" }
  if {[string match smp_* $name]} {
    set good [expr {abs($x - $half_width) < 1.0 && $y > $half_height}]
  } elseif {[string match dec_* $name]} {
    set good [expr {$y < 1.0 && abs($x - $half_width) < $width / 8}]
  } elseif {$name eq "clk_core"} {
    set good [expr {hypot($x - $half_width, $y - $half_height) < 2.0}]
  } elseif {[regexp {^(reg_|scan_|rst_|clk_reg)} $name]} {
    set good [expr {$x < 1.0}]
  } else {
    set good 0
  }
  if {!$good} { fail [format "port %s at (%.2f, %.2f) is off its edge" $name $x $y] }
}
# SCAN CHAINS
# Follows a net back through buffers, inverters and clock gates to the port that drives it (clocks and scan_en).
proc clock_of {net} {
  set start [$net getName]
  if {[info exists ::clock_cache($start)]} { return $::clock_cache($start) }
  set ::clock_cache($start) [trace_clock $net]
}
proc trace_clock {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
proc loads {net pin} {
  lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getName] eq $pin ? [$iterm getInst] : [continue]} }
}
# Scan inputs that a net reaches, also through the buffers, inverters and delay cells that repair puts on the chain.
proc scan_loads {net} {
  set found [loads $net SI]
  foreach buffer [loads $net A] {
    if {![regexp {^(BUF|HB|INV)} [[$buffer getMaster] getName]]} continue
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL"} { lappend found {*}[scan_loads $output] }
  }
  return $found
}
set in_chain {}
for {set chain 0} {$chain < 8} {incr chain} {
  set expected [expr {$chain < 7 ? "clk_core" : "clk_reg"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "scan_in\[$chain\] drives nothing"; continue }
  set net [$port getNet]
  set heads [scan_loads $net]
  if {[llength $heads] != 1} { fail "scan_in\[$chain\] reaches [llength $heads] scan inputs"; continue }
  set flop [lindex $heads 0]
  set count 0
  set previous ""
  while {$flop ne ""} {
    set name [$flop getName]
    if {[dict exists $in_chain $name]} { fail "$name is in two chains or a loop"; break }
    dict set in_chain $name $chain
    incr count
    set clock [clock_of [[$flop findITerm CLK] getNet]]
    if {$clock ne $expected} { fail "chain $chain holds $name on $clock" }
    set previous $flop
    set output [[$flop findITerm QN] getNet]
    set next [expr {$output eq "NULL" ? {} : [scan_loads $output]}]
    if {[llength $next] > 1} { fail "$name feeds [llength $next] scan inputs" }
    set flop [lindex $next 0]
  }
  set tail_net [[$previous findITerm QN] getNet]
  set gated 0
  foreach iterm [$tail_net getITerms] {
    set inst [$iterm getInst]
    if {![string match AND2* [[$inst getMaster] getName]]} continue
    set inputs [lmap pin {A B} { trace_clock [[$inst findITerm $pin] getNet] }]
    if {"scan_en" ni $inputs} continue
    set out [[$inst findITerm Y] getNet]
    while {[llength [$out getBTerms]] == 0 && [llength [loads $out A]] == 1} { set out [[[lindex [loads $out A] 0] findITerm Y] getNet] }
    if {[lsearch -exact [lmap bterm [$out getBTerms] { $bterm getName }] "scan_out\[$chain\]"] >= 0} { set gated 1 }
  }
  if {!$gated} { fail "chain $chain does not end on scan_out\[$chain\] through a gate on scan_en" }
  set tail_name [$previous getName]
  if {[string match *sync* $tail_name] && [string match *stage1* $tail_name]} { fail "chain $chain ends on the synchronizer stage $tail_name" }
  puts "scan chain $chain: $count flops on $expected"
}
set spare_cells 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set spare [is_spare $inst]
  incr spare_cells $spare
  if {[string match SDFH* $master] && ![dict exists $in_chain [$inst getName]]} {
    if {$spare} { incr spare_flops } else { fail "[$inst getName] is in no chain" }
  }
  if {[string match DFF* $master]} {
    fail "[$inst getName] is a flop without scan"
  }
}

# SPARE CELLS
if {$spare_pattern ne ""} {
  foreach fault [spare_faults $block] { fail $fault }
  puts "spare cells ($spare_pattern): $spare_cells, $spare_flops of them scan flops outside the chains"
  puts "functional flops in the chains: [dict size $in_chain]"
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: all pass"
