lassign $argv fault pattern listing def_source verilog_source def_copy verilog_copy
foreach {name path} [list def $def_source verilog $verilog_source] {
  set file [open $path]
  set text($name) [read $file]
  close $file
}
proc fail {message} { puts "FAIL: $message"; exit 1 }

# NAMES
# The listing and the report use plain names. DEF escapes brackets, and Verilog escapes any other name with a backslash
# and a closing space.
proc def_name {name} { string map {[ \\[ ] \\]} $name }
proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} { return $name }
  return "\\$name "
}
proc plain_name {verilog} {
  if {[string index $verilog 0] eq "\\"} { return [string range [string trimright $verilog] 1 end] }
  return $verilog
}

# VERILOG
proc statement {name} {
  set start [string first " [verilog_name $name] (" $::text(verilog)]
  if {$start < 0} { fail "$name is not in $::verilog_source" }
  list $start [string first ";" $::text(verilog) $start]
}
proc verilog_net {name pin} {
  lassign [statement $name] start end
  if {![regexp "\\.$pin\\((\[^)\]*)\\)" [string range $::text(verilog) $start $end] -> net] || $net eq ""} {
    fail "$name/$pin is on no net in $::verilog_source"
  }
  plain_name $net
}
# An empty net leaves the pin open. An open pin has no entry in the statement, so one is added before its close.
proc verilog_connect {name pin net} {
  lassign [statement $name] start end
  set body [string range $::text(verilog) $start $end]
  set value [expr {$net eq "" ? "" : [verilog_name $net]}]
  if {![regsub "\\.$pin\\(\[^)\]*\\)" $body ".$pin\([string map {\\ \\\\ & \\&} $value]\)" body]} {
    set body "[string range $body 0 end-2],\n    .$pin\($value\));"
  }
  set ::text(verilog) [string replace $::text(verilog) $start $end $body]
}

# DEF
proc def_pin {name pin} { return "( [def_name $name] $pin )" }
proc def_net {name pin} {
  set at [string first " [def_pin $name $pin]" $::text(def)]
  if {$at < 0} { fail "$name/$pin is on no net in $::def_source" }
  set start [string last "\n    - " $::text(def) $at]
  regexp -start $start {\n    - (\S+) } $::text(def) -> net
  return $net
}
proc def_disconnect {name pin} {
  set token " [def_pin $name $pin]"
  set at [string first $token $::text(def)]
  if {$at < 0} { fail "$name/$pin is on no net in $::def_source" }
  set ::text(def) [string replace $::text(def) $at [expr {$at + [string length $token] - 1}]]
}
proc def_connect {net name pin} {
  set head "\n    - $net "
  set at [string first $head $::text(def) [string first "\nNETS " $::text(def)]]
  if {$at < 0} { fail "net $net is not in $::def_source" }
  set at [expr {$at + [string length $head]}]
  set ::text(def) "[string range $::text(def) 0 [expr {$at - 1}]][def_pin $name $pin] [string range $::text(def) $at end]"
}
proc def_new_net {net pins} {
  if {![regexp {\nNETS (\d+) ;} $::text(def) header count]} { fail "$::def_source has no NETS section" }
  set ::text(def) [string map [list $header "\nNETS [expr {$count + 1}] ;"] $::text(def)]
  set line "    - [def_name $net]"
  foreach {name pin} $pins { append line " [def_pin $name $pin]" }
  set at [string first "\nEND NETS" $::text(def)]
  set ::text(def) [string replace $::text(def) $at $at "\n$line + USE SIGNAL ;\n"]
}

# VICTIMS
# The middle flop of chain 3 in the traced listing, and the first spare cell of each kind in the netlist.
set file [open $listing]
set chain ""
set names {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {$chain eq "3" && [string trim $line] ne ""} { lappend names [string trim $line] }
}
close $file
if {[llength $names] < 3} { fail "chain 3 is not in $listing" }
set middle [expr {[llength $names] / 2}]
set victim [lindex $names $middle]
set next [lindex $names [expr {$middle + 1}]]

proc first_spare {kind} {
  foreach {-> master name} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+(\S+)\s+\(} $::text(verilog)] {
    set name [plain_name $name]
    if {[string match $::pattern $name] && [string match $kind* $master]} { return $name }
  }
  fail "no spare cell of kind $kind matches $::pattern in $::verilog_source"
}

# BROKEN COPIES
switch $fault {
  unchained {
    set verilog_input [verilog_net $victim SI]
    set def_input [def_net $victim SI]
    verilog_connect $next SI $verilog_input
    verilog_connect $victim SI ""
    def_disconnect $next SI
    def_disconnect $victim SI
    def_connect $def_input $next SI
    puts "Unchained copy: $victim (flop $middle of chain 3) is taken off its chain with its scan input open, and $next takes its scan input"
  }
  gate {
    set inverter [first_spare INV]
    set verilog_data [verilog_net $victim D]
    set def_data [def_net $victim D]
    verilog_connect $inverter Y $verilog_data
    def_connect $def_data $inverter Y
    puts "Driven copy: the spare $inverter drives $verilog_data, the data input of $victim"
  }
  flop {
    set flop [first_spare SDF]
    set gate [first_spare NAND2]
    set net eco_fix
    regsub {\n(\s*wire )} $text(verilog) "\n wire $net;\n\\1" text(verilog)
    verilog_connect $flop QN $net
    verilog_connect $gate A $net
    def_disconnect $gate A
    def_new_net $net [list $flop QN $gate A]
    puts "Driven copy: the spare $flop drives $gate/A through the new net $net"
  }
  default { fail "no fault named $fault" }
}

foreach {name path} [list def $def_copy verilog $verilog_copy] {
  set file [open $path w]
  puts -nonewline $file $text($name)
  close $file
}
