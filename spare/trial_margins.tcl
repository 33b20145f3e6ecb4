# Setup and hold at the trial's new scan hop and parity register, at one corner, in one mode.
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
source $::env(RXEQ_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(LAYOUT_ODB)]_trial_$::env(CORNER).spef
write_spef $spef
read_spef $spef

set block [ord::get_db_block]
set flop spare_g$::env(TRIAL_GROUP)_dff_0
set successor ""
foreach iterm [[$block findNet trial_scan_hop] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { set successor [$iterm getInst] }
}
if {$successor eq ""} { error "the trial's scan hop drives no scan input" }
foreach pin [list $flop/SI $flop/D "[$successor getName]/SI"] {
  foreach delay {min max} label {hold setup} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} { error "no timed $label path to $pin" }
    set path [lindex $paths 0]
    puts [format "Trial %s %s, %s at %s: %+.1f ps from %s" $::env(CORNER) $::env(MODE) $label [string map {\\ {}} $pin] \
      [get_property $path slack] [string map {\\ {}} [get_full_name [get_property $path startpoint]]]]
  }
}
