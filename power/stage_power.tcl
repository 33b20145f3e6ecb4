proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc lookup {values key fallback} {
  if {[dict exists $values $key]} { return [dict get $values $key] }
  return $fallback
}

foreach name {STAGE_DEF STAGE_SAIF STAGE_WIRE_RC STAGE_LIMITS} {
  if {![file exists $::env($name)]} { fail "no file $::env($name) ($name)" }
}

# LIBRARIES AND LAYOUT
suppress_message STA 1212
foreach lib $::env(STAGE_LIBS) { read_liberty $lib }
foreach lef $::env(STAGE_LEFS) { read_lef $lef }
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]

# CLOCKS
set_cmd_units -time ns
create_clock -name clk_core -period $::env(STAGE_PERIOD_NS) [get_ports clk_core]
create_clock -name clk_reg -period $::env(STAGE_REG_PERIOD_NS) [get_ports clk_reg]
set_propagated_clock [all_clocks]

# PARASITICS
# Every stage is estimated from placement, also a routed one, so that figures of different stages compare.
source $::env(STAGE_WIRE_RC)
estimate_parasitics -placement

# ACTIVITY
# The simulator writes one entry per net of the block. The timer takes activity on pins, so each net's count is set
# on every pin of the net. Names are compared without their escapes, which the two tools place differently.
read_saif -scope rxeq_tb/dut $::env(STAGE_SAIF)

set file [open $::env(STAGE_SAIF)]
set scopes {}
set duration 0
set time_unit 0
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(TIMESCALE (\d+) ?([munpf]?s)\)} $line -> count suffix]} {
    set time_unit [expr {$count * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $suffix]}]
  } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    continue
  } elseif {[regexp {^\((INSTANCE|NET)( |$)} $line -> kind]} {
    lappend scopes $kind
  } elseif {$line eq ")"} {
    set scopes [lrange $scopes 0 end-1]
  } elseif {$scopes eq {INSTANCE INSTANCE NET}
            && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown toggles]} {
    set activity([string map {\\ {}} $name]) [list $toggles $low $high]
  }
}
close $file
if {$duration == 0 || $time_unit == 0} { fail "$::env(STAGE_SAIF) gives no duration or time unit" }
set seconds [expr {$duration * $time_unit}]
if {![info exists activity(clk_core)]} { fail "$::env(STAGE_SAIF) holds no activity of clk_core" }

proc density {name} {
  expr {[lindex $::activity($name) 0] / $::seconds}
}

set annotated 0
set missing_nets {}
set missing_pins 0
foreach net [get_nets *] {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![$pin is_pwr_gnd]} { lappend pins $pin }
  }
  if {$pins eq ""} continue
  set name [string map {\\ {}} [get_full_name $net]]
  if {![info exists activity($name)]} {
    lappend missing_nets $name
    incr missing_pins [llength $pins]
    continue
  }
  set matched($name) 1
  lassign $activity($name) toggles low high
  set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.0}]
  set_power_activity -pins $pins -density [expr {[density $name] * 1e-9}] -duty $duty
  incr annotated [llength $pins]
}

# A net that the run simulated but the layout lacks shows activity of another netlist. A port counts as found even
# where the layout names its net otherwise (scan_out).
set foreign_nets 0
foreach name [array names activity] {
  if {![info exists matched($name)] && [$block findBTerm $name] eq "NULL"} { incr foreign_nets }
}
set foreign_share [expr {100.0 * $foreign_nets / [array size activity]}]

# The timer keeps the clock's own rate on the ungated tree, which is the rate simulated there.
set origins [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  if {[[$pin instance] liberty_cell] eq "NULL"} continue
  dict incr origins [lindex [get_property $pin activity] 2]
}
set pin_count [tcl::mathop::+ {*}[dict values $origins]]
set left [expr {$pin_count - [lookup $origins user 0] - [lookup $origins clock 0]}]
set left_share [expr {100.0 * $left / $pin_count}]

# POWER BY KIND
set report_dir [file dirname $::env(STAGE_REPORT)]
report_power -format json -digits 6 > $report_dir/kinds.json
set file [open $report_dir/kinds.json]
set text [read $file]
close $file
foreach kind {Sequential Combinational Clock Macro Total} {
  set pattern [string map [list KIND $kind] {"KIND": \{[^\}]*"leakage": ([-0-9.e+]+),[^\}]*"total": ([-0-9.e+]+)}]
  if {![regexp $pattern $text -> leakage total]} {
    fail "no $kind row in the power report"
  }
  set kind_mw($kind) [expr {$total * 1e3}]
  set leakage_mw($kind) [expr {$leakage * 1e3}]
}

# FIXED SRAM POWER
set file [open $::env(STAGE_LIMITS)]
set limits [read $file]
close $file
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
set fixed_mw 0.0
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![regexp -line "^macro_mw\\.$master = (\[0-9.\]+)" $limits -> macro_mw]} {
    fail "$::env(STAGE_LIMITS) gives no fixed power for $master"
  }
  set fixed_mw [expr {$fixed_mw + $macro_mw}]
}

# POWER BY INSTANCE
report_power -instances [get_cells *] -format json -digits 9 > $report_dir/instances.json
set file [open $report_dir/instances.json]
set text [read $file]
close $file
foreach {-> name total} [regexp -all -inline {"name": "([^"]*)",[^\}]*"total": ([-0-9.e+]+)} $text] {
  set power([string map {\\ {}} $name]) [expr {$total * 1e3}]
}
if {[array size power] == 0} { fail "the instance power report is empty" }

# UNITS
# Synthesis names most logic cells by number only. Such a cell is given to the unit of the nearest named cell that
# its output reaches, searched level by level from every named cell towards the inputs.
proc named_unit {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^([A-Za-z0-9_]+)\.} $name -> unit]} { return $unit }
  if {[regexp {^(clkbuf|clkinv|clkload|clk_)} $name]} { return "clock tree" }
  if {[string match spare_* $name]} { return "spare cells" }
  return ""
}

set queue {}
foreach inst [$block getInsts] {
  set unit [named_unit [$inst getName]]
  if {$unit eq ""} continue
  set unit_of([$inst getName]) $unit
  set named([$inst getName]) 1
  if {$unit ne "clock tree"} { lappend queue $inst }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set unit $unit_of([$inst getName])
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} continue
      set source [$driver getInst]
      if {[info exists unit_of([$source getName])]} continue
      set unit_of([$source getName]) $unit
      lappend queue $source
    }
  }
}

set rows [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set key [string map {\\ {}} $name]
  if {![info exists power($key)]} continue
  if {[info exists unit_of($name)]} {
    set unit $unit_of($name)
  } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
    set unit "fill, tap and decap"
    set named($name) 1
  } else {
    set unit "unattributed"
  }
  dict update rows $unit row {
    dict incr row cells
    if {![info exists named($name)] && $unit ne "unattributed"} { dict incr row traced }
    dict set row power [expr {[lookup $row power 0.0] + $power($key)}]
  }
}

# REPORT
set cells_mw $kind_mw(Total)
set total_mw [expr {$cells_mw + $fixed_mw}]
set report [open $::env(STAGE_REPORT) w]
puts $report "Stage power of [file normalize $::env(STAGE_DEF)]"
puts $report "Activity: [file normalize $::env(STAGE_SAIF)], [format %.2f [expr {$seconds * 1e9}]] ns simulated"
puts $report "Corner: TT libraries, wires estimated from placement"
puts $report ""
puts $report [format "%-32s %10s" "Kind" "mW"]
foreach {kind label} {Clock "clock network" Sequential sequential Combinational combinational Macro "SRAM views"} {
  puts $report [format "%-32s %10.3f" $label $kind_mw($kind)]
}
puts $report [format "%-32s %10.3f" "fixed SRAM power" $fixed_mw]
puts $report [format "%-32s %10.3f" "total" $total_mw]
puts $report [format "%-32s %10.3f" "leakage, included above" $leakage_mw(Total)]
puts $report ""
puts $report [format "%-28s %-16s %10s %14s" "SRAM" "Macro" "View mW" "Clock rate"]
set core_density [density clk_core]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$inst getName]
  set clock_net [[$inst findITerm clk] getNet]
  set clock_name [string map {\\ {}} [$clock_net getName]]
  set rate [expr {[info exists activity($clock_name)] ? [format %.3f [expr {[density $clock_name] / $core_density}]] : "none"}]
  puts $report [format "%-28s %-16s %10.3f %14s" [string map {\\ {}} $name] [[$inst getMaster] getName] \
    $power([string map {\\ {}} $name]) $rate]
}
puts $report ""
puts $report [format "%-20s %8s %8s %10s %8s" "Unit" "Cells" "Traced" "mW" "Share %"]
foreach unit [lsort -command {apply {{a b} {
    expr {[dict get $::rows $b power] < [dict get $::rows $a power] ? -1 : 1}}}} [dict keys $rows]] {
  set row [dict get $rows $unit]
  puts $report [format "%-20s %8d %8d %10.3f %8.1f" $unit [lookup $row cells 0] [lookup $row traced 0] \
    [dict get $row power] [expr {100.0 * [dict get $row power] / $cells_mw}]]
}
puts $report ""
puts $report "Pins annotated by the workload run: $annotated, pins of nets that it does not name: $missing_pins"
puts $report "Activity origins in the timer: $origins"
puts $report [format "Pins without simulated activity: %d of %d (%.2f%%)" $left $pin_count $left_share]
foreach name [lrange $missing_nets 0 19] { puts $report "  not in the activity: $name" }
puts $report [format "Nets of the run that the layout lacks: %d of %d (%.2f%%)" $foreign_nets [array size activity] \
  $foreign_share]
close $report

if {$foreign_share > $::env(STAGE_MAX_UNANNOTATED)} {
  fail [format "%.2f%% of the %d nets of the workload run are not in the layout (at most %s%%), see %s" $foreign_share \
    [array size activity] $::env(STAGE_MAX_UNANNOTATED) $::env(STAGE_REPORT)]
}

if {$left_share > $::env(STAGE_MAX_UNANNOTATED)} {
  fail [format "%.2f%% of %d pins have no simulated activity (at most %s%%), see %s" $left_share $pin_count \
    $::env(STAGE_MAX_UNANNOTATED) $::env(STAGE_REPORT)]
}
puts [format "Stage power: %.2f mW (cells and SRAM views %.2f mW, fixed SRAM power %.2f mW) on %s" $total_mw $cells_mw \
  $fixed_mw $::env(STAGE_DEF)]
