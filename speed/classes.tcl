# Release 1.8: every failing setup endpoint of clk_core at one corner (or every one under CLASSES_SLACK ps), ranked by class, with the slack of the stage
# before the path (the worst setup slack at the start register's data pins) and of the stage after it (the worst slack
# through the end register's outputs), so that a fix does not only move the failure. Parasitics are estimated from the
# placement, or from global routing once it has run, or extracted from the routed wires.
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set ::clock_tree_built [expr {[info exists ::env(CLASSES_PROPAGATED)] && $::env(CLASSES_PROPAGATED)}]
source $::env(RXEQ_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  # The timer sees the extracted wires only once they are written and read back.
  set spef [file rootname $::env(CLASSES_LOG)].spef
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} elseif {[info exists ::env(CLASSES_GUIDES)] && [file exists $::env(CLASSES_GUIDES)]} {
  read_guides $::env(CLASSES_GUIDES)
  estimate_parasitics -global_routing
  set parasitics "global routing"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

proc class_of {start end} {
  set rules {
    {u_kstore.u_store.u_ram/*}                     "kernel store read to write"
    {u_capture.u_snap*.u_gate*/ENA}                "snapshot SRAM gate enable"
    {u_hist.u_hist*.u_gate*/ENA}                   "histogram SRAM gate enable"
    {u_kstore.u_store.u_gate/ENA}                  "kernel store SRAM gate enable"
    {u_adapt.u_grad*.u_gate/ENA}                   "gradient SRAM gate enable"
    {u_gates.*/ENA}                                "regional gate enable"
    {dec_*}                                        "decision outputs"
    {u_eq_east.*u_sum.stored*}                     "east equalizer sum"
    {u_eq_north.*u_sum.stored*}                    "north equalizer sum"
  }
  foreach {pattern class} $rules {
    if {[string match $pattern $end]} {
      if {$class eq "kernel store read to write" && ![string match u_kstore.u_store.u_ram/* $start]} {
        return "kernel store write from registers"
      }
      return $class
    }
  }
  set unit [lindex [split $end ./] 0]
  return "other in $unit"
}

proc pin_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  expr {$worst eq "" ? "none" : [format %+.1f $worst]}
}

# Data pins of the instance that launches a path and output pins of the one that captures it.
proc before {start_pin} {
  set inst [$start_pin instance]
  if {$inst eq "NULL" || $inst eq ""} { return none }
  set name [get_full_name $inst]
  set pins {}
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock] && [get_property [get_property $pin liberty_port] name] ni {SE SI CLK clk}} {
      lappend pins $pin
    }
  }
  pin_slack $pins
}
proc after {end_pin} {
  set inst [$end_pin instance]
  if {$inst eq "NULL" || $inst eq ""} { return none }
  set name [get_full_name $inst]
  set pins {}
  foreach pin [get_pins -quiet $name/*] { if {[get_property $pin direction] eq "output"} { lappend pins $pin } }
  pin_slack $pins
}

set limit [expr {[info exists ::env(CLASSES_SLACK)] ? $::env(CLASSES_SLACK) : 0.0}]
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
set classes [dict create]
foreach path $ends {
  set end_pin [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  set class [class_of [get_full_name $start_pin] [get_full_name $end_pin]]
  dict lappend classes $class [list [get_property $path slack] [get_full_name $start_pin] [get_full_name $end_pin] $start_pin $end_pin]
}
puts [format "Classes %s %s: %d endpoints under %+.1f ps, parasitics %s, clock %s" $::env(CLASSES_LABEL) $::env(CORNER) \
  [llength $ends] $limit $parasitics [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
set order [lsort -real -index 1 [lmap class [dict keys $classes] { list $class [lindex [dict get $classes $class] 0 0] }]]
foreach entry $order {
  set class [lindex $entry 0]
  set items [dict get $classes $class]
  set tns 0.0
  foreach item $items { set tns [expr {$tns + [lindex $item 0]}] }
  puts [format "Class %-36s %5d endpoints, worst %+7.1f ps, total %+9.1f ps" $class [llength $items] [lindex $items 0 0] $tns]
  foreach item [lrange $items 0 2] {
    lassign $item slack start end start_pin end_pin
    puts [format "  %+7.1f  %s -> %s   stage before %s, stage after %s" $slack $start $end [before $start_pin] [after $end_pin]]
  }
}
