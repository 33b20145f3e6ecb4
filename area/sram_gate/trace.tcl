set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach macro $::env(MACRO_NAMES) { read_lef $platform/lef/$macro.lef }
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set failures {}
proc fail {text} { lappend ::failures $text }
proc plain {name} { string map {\\ {}} $name }
proc verilog_name {name} {
  set name [plain $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} { return $name }
  return "\\$name "
}

# PATHS
# A path is followed back through buffers and inverters and ends at a port or at the pin of any other cell.
proc is_repeater {master} { regexp {^(BUF|HB|INV|CKINV)} [$master getName] }
proc is_inverter {master} { regexp {^(INV|CKINV)} [$master getName] }
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list none "" $inversions] }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} { return [list pin $driver $inversions] }
    incr inversions [is_inverter [$inst getMaster]]
    set net [[$inst findITerm A] getNet]
  }
  list none "" $inversions
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}
proc describe {source} {
  lassign $source kind what inversions
  switch $kind {
    port { set text "port $what" }
    pin { set text "[plain [[$what getInst] getName]]/[[$what getMTerm] getName]" }
    default { set text "nothing" }
  }
  expr {$inversions % 2 ? "$text, inverted" : $text}
}

# SRAM GATES
# Every macro's clock pin is traced back to the clock gate that drives it.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set gates {}
set regional {}
array set gate_of {}
foreach sram $srams {
  set name [plain [$sram getName]]
  set clock [pin_net $sram clk]
  if {$clock eq "NULL"} { fail "$name has no net on its clock pin"; continue }
  set source [source_of $clock]
  lassign $source kind driver inversions
  if {$kind ne "pin" || ![string match ICG* [[[$driver getInst] getMaster] getName]] ||
      [[$driver getMTerm] getName] ne "GCLK" || $inversions % 2} {
    fail "$name: its clock pin is driven by [describe $source], not by a clock gate"
    continue
  }
  set gate [$driver getInst]
  set gate_name [plain [$gate getName]]
  if {[info exists gate_of($gate_name)]} {
    fail "$name shares the clock gate $gate_name with $gate_of($gate_name)"
    continue
  }
  set gate_of($gate_name) $name

  # The bench takes the gate's ENA as the chip enable, so ce_in must come from the same driver.
  set enable [pin_net $gate ENA]
  set chip_enable [pin_net $sram ce_in]
  if {$enable eq "NULL" || $chip_enable eq "NULL"} {
    fail "$name: the gate's ENA or the macro's ce_in is unconnected"
    continue
  }
  set enable_source [describe [source_of $enable]]
  if {$enable_source ne [describe [source_of $chip_enable]]} {
    fail "$name: ce_in comes from [describe [source_of $chip_enable]], the gate's ENA from $enable_source"
    continue
  }

  # The gates between the clock port and the SRAM's gate, which the bench holds open in functional mode.
  set upstream {}
  set net [pin_net $gate CLK]
  while 1 {
    set source [source_of $net]
    lassign $source kind driver inversions
    if {$kind eq "port" && $inversions % 2 == 0} break
    if {$kind ne "pin" || ![string match ICG* [[[$driver getInst] getMaster] getName]] || $inversions % 2} {
      fail "$name: the clock of $gate_name comes from [describe $source], not from a clock port"
      break
    }
    lappend upstream [plain [[$driver getInst] getName]]
    set net [pin_net [$driver getInst] CLK]
  }
  set clock_port [lindex $source 1]
  lappend regional {*}$upstream

  set test_enable [pin_net $gate SE]
  set test_source [expr {$test_enable eq "NULL" ? "nothing" : [describe [source_of $test_enable]]}]
  puts [format "SRAM %d: %s (%s) clocked by %s (%s), ENA from %s, SE from %s, CLK from %s%s" [llength $gates] $name \
    [[$sram getMaster] getName] $gate_name [[$gate getMaster] getName] $enable_source $test_source $clock_port \
    [expr {[llength $upstream] ? " through [join $upstream {, }]" : ""}]]
  lappend gates [list $name $gate $gate_name]
}
set expected $::env(SRAM_COUNT)
if {[llength $srams] != $expected} { fail "the netlist holds [llength $srams] macros, not $expected" }

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  exit 1
}

# TIED COPY
# The gate of one SRAM gets its SE pin tied low in a copy of the netlist's text.
if {[info exists ::env(TIE_INDEX)]} {
  set tied $::env(TIE_INDEX)
  if {![string is integer -strict $tied] || $tied < 0 || $tied >= [llength $gates]} {
    puts "FAIL: no SRAM $tied among [llength $gates]"
    exit 1
  }
  lassign [lindex $gates $tied] name gate gate_name
  set file [open $::env(NETLIST)]
  set text [read $file]
  close $file
  set key " [verilog_name $gate_name] ("
  set start [string first $key $text]
  if {$start < 0 || [string last $key $text] != $start} {
    puts "FAIL: no single statement of $gate_name in the netlist"
    exit 1
  }
  set end [string first ";" $text $start]
  set body [string range $text $start $end]
  if {[regsub -all {\.SE\([^)]*\)} $body {.SE(1'b0)} body] != 1} {
    puts "FAIL: $gate_name has no single SE connection"
    exit 1
  }
  set file [open $::env(TIE_COPY) w]
  puts -nonewline $file [string replace $text $start $end $body]
  close $file
  puts "Tied copy: SE of $gate_name tied to 1'b0, so that $name loses its scan clock"
  puts "Tied SRAM: $name"
  exit 0
}

# BENCH INPUTS
# The taps module gives the bench each gate's ENA and clock input and each macro's clock pin, one bit an SRAM, and a
# task that holds the gates before them open.
set taps [open $::env(GATE_TAPS) w]
puts $taps "module sram_gate_taps #(parameter int SLOTS = 16) ("
puts $taps "  output wire \[SLOTS-1:0\] enable,\n  output wire \[SLOTS-1:0\] gate_clock,"
puts $taps "  output wire \[SLOTS-1:0\] sram_clock\n);\n"
set plusargs [list "+sram_count=[llength $gates]"]
set index 0
foreach entry $gates {
  lassign $entry name gate gate_name
  puts $taps "  assign enable\[$index\] = sram_gate_tb.dut.[verilog_name $gate_name].ENA;"
  puts $taps "  assign gate_clock\[$index\] = sram_gate_tb.dut.[verilog_name $gate_name].CLK;"
  puts $taps "  assign sram_clock\[$index\] = sram_gate_tb.dut.[verilog_name $name].clk;"
  lappend plusargs "+sram_$index=$name" "+gate_$index=$gate_name"
  incr index
}
puts $taps "\n  task automatic open_upstream();"
foreach gate_name [lsort -unique $regional] {
  puts $taps "    force sram_gate_tb.dut.[verilog_name $gate_name].ENA = 1'b1;"
}
puts $taps "  endtask\n\nendmodule"
close $taps
set file [open $::env(GATE_ARGS) w]
puts $file [join $plusargs " "]
close $file
puts "SRAM gates traced: [llength $gates] SRAMs, each clocked through a gate of its own"
