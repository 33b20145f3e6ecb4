# Worst setup and hold at one corner, hold from each scan input, and the slack at each endpoint that the change
# reaches, on the extracted routed layout. On the 1.4 layout the endpoints are those behind the change's new nets, and
# they are written out; on the 1.3 layout the same endpoints are read back, so both give the same list.
source $::env(RXEQ_HOME)/grade/margins.tcl

proc endpoint_slack {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} { error "no timed path to [get_full_name $pin]" }
  return [get_property [lindex $paths 0] slack]
}

# CHANGED ENDPOINTS
if {$::env(ENDPOINTS_MODE) eq "write"} {
  set changed [get_nets stop_*]
  if {[llength $changed] == 0} { error "the layout has no net of the change" }
  set endpoints {}
  foreach delay {max min} {
    foreach path [find_timing_paths -through $changed -path_delay $delay -sort_by_slack -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
  }
  set out [open $::env(ENDPOINTS) w]
  puts $out [join [lsort [dict keys $endpoints]] \n]
  close $out
} else {
  set endpoints {}
  foreach name [split [string trim [read [open $::env(ENDPOINTS)]]] \n] { dict set endpoints $name 1 }
}

set out [open $::env(ENDPOINT_SLACKS) w]
set worst {}
foreach name [lsort [dict keys $endpoints]] {
  set pin [get_pins $name]
  if {[llength $pin] != 1} { error "no endpoint $name" }
  set setup [endpoint_slack $pin max]
  set hold [endpoint_slack $pin min]
  puts $out [format "%s %.1f %.1f" $name $setup $hold]
  foreach label {setup hold} slack [list $setup $hold] {
    if {![dict exists $worst $label] || $slack < [lindex [dict get $worst $label] 0]} { dict set worst $label [list $slack $name] }
  }
}
close $out
foreach label {setup hold} {
  lassign [dict get $worst $label] slack name
  puts [format "Margins %s, %s at the %d changed endpoints: %+.1f ps at %s" $::env(CORNER) $label [dict size $endpoints] \
    $slack $name]
}
