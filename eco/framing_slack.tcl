# Worst setup and hold slack at the ECO's endpoints, one corner a session: the new registers' D and SI pins, the scan input
# after the new registers, and the read-data register's D pins that the ECO cut.
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(RXEQ_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(LAYOUT_ODB)]_framing_slack.spef
write_spef $spef
read_spef $spef

# The scan input that the last new register drives, in a register of release 1.0.
set chain_next {}
foreach register [get_cells {u_regs.framing* u_regs.events_answer* u_regs.event_misframed* u_input.misframed*}] {
  set inst [$block findInst [get_full_name $register]]
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && ![regexp {^u_regs\.(framing|events_answer|event_misframed)|^u_input\.misframed} $name]} {
      lappend chain_next [get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "name == SI"]
    }
  }
}
if {[llength $chain_next] != 1} { error "[llength $chain_next] scan inputs follow the new registers, not one" }

set groups [dict create \
  "new registers, D" [get_pins -quiet {u_regs.framing*/D u_regs.events_answer*/D u_regs.event_misframed*/D u_input.misframed*/D}] \
  "new registers, SI" [get_pins -quiet {u_regs.framing*/SI u_regs.events_answer*/SI u_regs.event_misframed*/SI u_input.misframed*/SI}] \
  "scan input after them" [lindex $chain_next 0] \
  "read data, D" [get_pins -quiet {u_regs.rdata_core*/D}]]
dict for {name pins} $groups {
  if {[llength $pins] == 0} { error "no pins for $name" }
  foreach delay {max min} label {setup hold} {
    set paths [find_timing_paths -to $pins -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} { error "no timed path to $name" }
    set path [lindex $paths 0]
    puts [format "ECO endpoints %s, %s, %s: %+.1f ps at %s" $::env(CORNER) $name $label \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
}
