# Read and write slack of each SRAM bank at one corner, on the extracted routed layout, the wires written and read back
# so that the timer sees them (release 1.7's copy of this script extracted them but never read them): paths from the bank's read data
# straight to its own write pins, the worst path from its read data (through the half multiplexer in 1.7), and the
# worst setup and hold at its write pins, which the two halves of a 1.7 bank share. The histogram update registers the
# word that it reads, so its read and its write are two paths; the kernel store writes what it reads in one.
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
source $::env(RXEQ_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# READ_WRITE_NO_WIRES=1 leaves them unread, as 1.7's copy did: the bad case of the annotation count below.
if {![info exists ::env(READ_WRITE_NO_WIRES)] || $::env(READ_WRITE_NO_WIRES) ne "1"} {
  write_spef $::env(READ_WRITE_SPEF)
  read_spef $::env(READ_WRITE_SPEF)
}
report_parasitic_annotation

proc worst {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} { return [list none -] }
  set path [lindex $paths 0]
  list [format %+.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}

foreach bank {u_capture.u_snap0 u_capture.u_snap1 u_hist.u_hist0 u_hist.u_hist1 u_kstore.u_store} {
  set macros [lsort [lmap cell [get_cells -hierarchical "$bank.u_ram*"] { get_full_name $cell }]]
  if {![llength $macros]} { error "no macro of $bank" }
  set write_pins {}
  foreach macro $macros { foreach pattern {wd_in* addr_in* we_in ce_in} { lappend write_pins {*}[get_pins $macro/$pattern] } }
  set read_pins {}
  foreach macro $macros { lappend read_pins {*}[get_pins $macro/rd_out*] }
  lassign [worst max -through $read_pins -to $write_pins] direct direct_end
  lassign [worst max -through $read_pins] read read_end
  lassign [worst max -to $write_pins] setup setup_end
  lassign [worst min -to $write_pins] hold hold_end
  puts [format "ReadWrite %s %s %s: read to own write %s at %s; read %s at %s; write setup %s at %s, hold %s at %s" \
    $::env(CORNER) $bank [join [lmap macro $macros { lindex [split $macro .] end }] +] $direct $direct_end $read $read_end \
    $setup $setup_end $hold $hold_end]
}
