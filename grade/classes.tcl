foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
set limit [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 0}]

# PARASITICS
# Placement estimates before the tree, the extracted layout after routing.
if {[info exists ::env(LAYOUT_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(RXEQ_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(LAYOUT_SPEF)
} else {
  read_sdc $::env(RXEQ_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# A register bank is the cell name without its bit index; a port is its bus name.
proc bank {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} { return "port [regsub {\[\d+\]$} $name {}]" }
  set cell [get_full_name [get_cells -of_objects $pin]]
  regsub -all {\\} $cell {} cell
  regsub -all {\[\d+\]} $cell {} cell
  regsub {_\d+$} $cell {} cell
  regsub {\$_[A-Z]+_[A-Z_]*$} $cell {} cell
  return $cell
}

proc worst {paths} {
  if {[llength $paths] == 0} { return "untimed" }
  return [format "%+.1f" [get_property [lindex $paths 0] slack]]
}

# FAILING ENDPOINTS BY CLASS
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
puts "Endpoints under [format %+.0f $limit] ps: [llength $ends]"
set classes [dict create]
foreach path_end $ends {
  set key "[bank [get_property $path_end startpoint]] -> [bank [get_property $path_end endpoint]]"
  dict lappend classes $key $path_end
}

set rows {}
dict for {key paths} $classes { lappend rows [list $key [get_property [lindex $paths 0] slack] $paths] }
set rows [lsort -real -index 1 $rows]
set shown 0
foreach row $rows {
  lassign $row key slack paths
  if {[incr shown] > $::env(CLASS_ROWS)} break
  # The stage ahead ends at the class's launching registers, the stage behind starts at its capturing registers.
  set starts {}
  set captures {}
  foreach path_end $paths {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {![get_property $start is_port]} { lappend starts [get_cells -of_objects $start] }
    if {![get_property $end is_port]} { lappend captures [get_cells -of_objects $end] }
  }
  set ahead "port"
  if {[llength $starts]} {
    set ahead [worst [find_timing_paths -path_delay max -to [get_pins -of_objects [lsort -unique $starts] -filter "direction == input"] -group_path_count 1]]
  }
  set behind "port"
  if {[llength $captures]} {
    set behind [worst [find_timing_paths -path_delay max -from [lsort -unique $captures] -group_path_count 1]]
  }
  puts [format "%+7.1f ps  %4d ends  ahead %8s  behind %8s  %s" $slack [llength $paths] $ahead $behind $key]
}
