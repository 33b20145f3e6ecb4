set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach macro $::env(MACRO_NAMES) { read_lef $platform/lef/$macro.lef }
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set failures {}
proc fail {text} { lappend ::failures [string map {\\ {}} $text] }
source [file join [file dirname [info script]] .. .. flow spare_cells.tcl]

# CELL KINDS
# A path is followed through buffers and inverters and ends at any other cell.
proc is_repeater {master} { regexp {^(BUF|HB|INV|CKINV)} [$master getName] }
proc is_inverter {master} { regexp {^(INV|CKINV)} [$master getName] }
proc is_scan_flop {inst} { expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} }
proc flop_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend pins $iterm }
  }
  return $pins
}
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

# Scan inputs reached from a net through buffers and inverters, each with the number of inversions on the way.
proc scan_sinks {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $inst $inversions]
    } elseif {[is_repeater $master]} {
      set output [lindex [signal_pins $inst out] 0]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_sinks [$output getNet] [expr {$inversions + [is_inverter $master]}]]
      }
    }
  }
  return $found
}

# Back from a net through buffers and inverters: the driving pin that ends the walk, with the inversions passed.
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] } }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list none "" $inversions] }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} { return [list pin $driver $inversions] }
    incr inversions [is_inverter [$inst getMaster]]
    set net [[lindex [signal_pins $inst in] 0] getNet]
  }
  list none "" $inversions
}

# The clock port behind a flop, through buffers, inverters and clock gates.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lassign [source_of $net] kind what
    if {$kind eq "port"} { return $what }
    if {$kind ne "pin"} { return "none" }
    set gate [$what getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} { return "logic at [$gate getName]" }
    set net [[$gate findITerm CLK] getNet]
  }
  return "none"
}

# SCAN FLOPS
set scan_flops {}
set plain_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set flop [expr {[is_scan_flop $inst] || [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]}]
  if {$flop && [is_spare $inst]} {
    lappend spare_flops $inst
  } elseif {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  } elseif {$flop} {
    lappend plain_flops [$inst getName]
  }
}
puts "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops outside the chains: [join $plain_flops {, }]"
if {$spare_pattern ne ""} {
  puts "Spare flops ($spare_pattern): [llength $spare_flops], kept out of the chains"
  foreach fault [spare_faults $block] { fail $fault }
}
if {![llength $scan_flops]} { fail "the netlist has no scan flops" }

# CHAINS
set count 0
while {[$block findBTerm "scan_in\[$count\]"] ne "NULL"} { incr count }
if {$count == 0} { fail "the netlist has no scan_in port" }
array set chain_of {}
set chains {}
for {set chain 0} {$chain < $count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$output eq "NULL"} { fail "scan_in\[$chain\] has no scan_out\[$chain\]"; continue }
  if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} { fail "chain $chain: a scan port is unconnected"; continue }

  # The tail is found back from scan_out through the AND gate that scan_en holds low in functional mode.
  lassign [source_of [$output getNet]] kind gate_pin inversions
  if {$kind ne "pin" || ![string match AND2* [[[$gate_pin getInst] getMaster] getName]]} {
    fail "chain $chain: scan_out\[$chain\] is not driven through an AND gate"
    continue
  }
  set tail ""
  set enabled 0
  foreach iterm [signal_pins [$gate_pin getInst] in] {
    lassign [source_of [$iterm getNet]] kind what passed
    if {$kind eq "port" && $what eq "scan_en"} {
      set enabled 1
    } elseif {$kind eq "pin" && [is_scan_flop [$what getInst]]} {
      set tail [$what getInst]
      incr inversions $passed
    }
  }
  if {!$enabled || $tail eq ""} { fail "chain $chain: the gate before scan_out\[$chain\] is not scan_en and a scan flop"; continue }

  # Forward from scan_in, one scan input a link, until the tail.
  set sinks [scan_sinks [$input getNet]]
  set names {}
  set clocks {}
  while 1 {
    if {[llength $sinks] != 1} {
      fail "chain $chain: [llength $sinks] scan inputs follow [expr {[llength $names] ? [lindex $names end] : "scan_in\[$chain\]"}]"
      break
    }
    lassign [lindex $sinks 0] flop passed
    set name [$flop getName]
    if {[info exists chain_of($name)]} { fail "chain $chain: $name is already in chain $chain_of($name)"; break }
    set chain_of($name) $chain
    lappend names $name
    incr inversions $passed
    set clock [clock_of $flop]
    if {$clock ni $clocks} { lappend clocks $clock }
    set out [flop_output $flop]
    if {[[$out getMTerm] getName] eq "QN"} { incr inversions }
    set sinks [expr {[$out getNet] eq "NULL" ? {} : [scan_sinks [$out getNet]]}]
    if {$flop eq $tail} {
      if {[llength $sinks]} { fail "chain $chain: the tail $name also feeds a scan input" }
      break
    }
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk_core clk_reg}} {
    fail "chain $chain: clocked by [join $clocks {, }]"
  }
  if {[string match *sync*stage1* [lindex $names end]]} { fail "chain $chain ends on a synchronizer's first stage" }
  set parity [expr {$inversions % 2}]
  puts [format "Chain %d: %s, %d flops, %s, %s to %s" $chain [join $clocks ,] [llength $names] \
    [expr {$parity ? "inverting" : "not inverting"}] [string map {\\ {}} [lindex $names 0]] [string map {\\ {}} [lindex $names end]]]
  lappend chains [list $chain [join $clocks ,] [llength $names] $parity $names]
}

set left_out 0
foreach flop $scan_flops { if {![info exists chain_of([$flop getName])]} { incr left_out } }
if {$left_out} { fail "$left_out scan flops are in no chain" }

# RESULTS
# The simulation takes the lengths and parities as plusargs; the listing names every flop in chain order.
set plusargs [open $::env(CHAINS_ARGS) w]
set listing [open $::env(CHAINS_LIST) w]
foreach chain $chains {
  lassign $chain index clock length parity names
  puts $plusargs "+chain_length_$index=$length +chain_invert_$index=$parity"
  puts $listing "chain $index $clock $length $parity"
  foreach name $names { puts $listing "  [string map {\\ {}} $name]" }
}
close $plusargs
close $listing

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  exit 1
}
puts "Scan chains traced: $count chains, [llength $scan_flops] flops"
