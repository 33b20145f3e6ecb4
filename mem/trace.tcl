# Release 1.7.1 traces: the kernel store's read to its own write, and each SRAM gate's enable at its own gate, at one
# corner on a routed layout, reported pin by pin with the clock paths expanded. TRACE_LIBS lists the timing libraries and
# TRACE_SPEF the parasitics to read; without it the wires are extracted as the trunk report and the read and write table
# extract them, written to TRACE_SPEF_OUT and read back (the timer sees extracted wires only so); TRACE_SPEF=none reads
# no parasitics at all, as 1.7's read and write table was timed. TRACE_GATES names the SRAM gates whose enables are
# reported.
foreach lib $::env(TRACE_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
source $::env(RXEQ_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TRACE_SPEF)] && $::env(TRACE_SPEF) eq "none"} {
  set parasitics "none (wires unseen by the timer)"
} elseif {[info exists ::env(TRACE_SPEF)] && $::env(TRACE_SPEF) ne ""} {
  read_spef $::env(TRACE_SPEF)
  set parasitics "read from $::env(TRACE_SPEF)"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(TRACE_SPEF_OUT)
  read_spef $::env(TRACE_SPEF_OUT)
  set parasitics "extracted"
}
puts "Trace $::env(TRACE_LABEL): parasitics $parasitics"

set store u_kstore.u_store.u_ram
set fields {input_pins slew cap fanout}
puts "TRACE-PATH kernel store worst"
report_checks -path_delay max -from [get_pins $store/clk] -to [get_pins $store/wd_in*] -format full_clock_expanded \
  -fields $fields -digits 2
# The same endpoint pair in every run, so that the timers and parasitics compare pin by pin.
if {[info exists ::env(TRACE_END)] && $::env(TRACE_END) ne ""} {
  puts "TRACE-PATH kernel store $::env(TRACE_END)"
  report_checks -path_delay max -from [get_pins $store/clk] -through [get_pins $store/$::env(TRACE_START)] \
    -to [get_pins $store/$::env(TRACE_END)] -format full_clock_expanded -fields $fields -digits 2
}
foreach gate $::env(TRACE_GATES) {
  puts "TRACE-PATH gate $gate"
  report_checks -path_delay max -to [get_pins $gate/ENA] -format full_clock_expanded -fields $fields -digits 2
}
