# Worst setup and hold at one corner, and hold from each scan input port, on the extracted routed layout.
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
source $::env(RXEQ_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(LAYOUT_ODB)]_margins.spef
write_spef $spef
read_spef $spef

foreach delay {max min} label {setup hold} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} { error "no timed $label path" }
  set path [lindex $paths 0]
  puts [format "Margins %s, %s: %+.1f ps at %s" $::env(CORNER) $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

foreach label {"setup from smp_*" "setup to dec_*"} ports [list [get_ports smp_*] [get_ports dec_*]] {
  set direction [expr {[string match "*from*" $label] ? "-from" : "-to"}]
  set paths [find_timing_paths $direction $ports -path_delay max -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} { error "no timed path for $label" }
  set path [lindex $paths 0]
  puts [format "Margins %s, %s: %+.1f ps at %s" $::env(CORNER) $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

foreach port [get_ports scan_in*] {
  set paths [find_timing_paths -from $port -path_delay min -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} { error "no timed hold path from [get_full_name $port]" }
  set path [lindex $paths 0]
  puts [format "Margins %s, hold from %s: %+.1f ps at %s" $::env(CORNER) [get_full_name $port] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
