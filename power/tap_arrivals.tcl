# Mean and latest clock arrival under each tap of the trunk, at the slow corner with extracted parasitics, for all flops
# and for the registers that the review's V3 row names: those that launch the regional gates' enables, those from the
# smp_* ports and to the dec_* ports, and the ungated flops. Read with power/arrivals.tcl, whose set-up it shares.
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(RXEQ_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(LAYOUT_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(LAYOUT_SPEF)
}
read_spef $::env(LAYOUT_SPEF)

proc registers {end args} {
  set cells {}
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -endpoint_path_count 100000 \
    -unique_paths_to_endpoint] {
    dict set cells [get_full_name [get_cells -of_objects [get_property $path $end]]] 1
  }
  dict keys $cells
}
set kinds {}
foreach cell [registers startpoint -to [get_pins u_gates.u_gate_*.u_icg/ENA]] { dict lappend kinds $cell launch }
foreach cell [registers endpoint -from [get_ports smp_*]] { dict lappend kinds $cell smp }
foreach cell [registers startpoint -to [get_ports dec_*]] { dict lappend kinds $cell dec }

# The tap of a flop is the first net named clk_tap_REGION_SIDE on its way up to clk_core; a flop with no clock gate on
# that way is ungated.
proc tap_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set tap ""
  set gated 0
  while {$net ne "NULL"} {
    if {$tap eq "" && [regexp {^(clk_tap_[a-z]+_[a-z]+)(_delay_[0-9_]+_out)?$} [$net getName] -> name]} { set tap $name }
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match "ICG*" [[$cell getMaster] getName]]} { set gated 1; set input [$cell findITerm CLK] } else {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  if {$tap eq ""} { set tap "(no tap)" }
  list $tap $gated
}

set table {}
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match "spare_g*" [$inst getName]]} continue
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {![llength $pin]} { error "no clock pin found for [$inst getName]" }
  lassign [tap_of $inst] tap gated
  set arrival [get_property $pin arrival_max_rise]
  set groups [list all]
  if {!$gated} { lappend groups ungated }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $kinds $name]} { lappend groups {*}[dict get $kinds $name] }
  foreach group $groups { dict lappend table [list $tap $group] $arrival }
  incr count
}
if {!$count} { error "no flop found" }
foreach key [lsort [dict keys $table]] {
  set arrivals [dict get $table $key]
  puts [format "Tap %-22s %-8s %5d flops, mean %.1f ps, latest %.1f ps" {*}$key [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
