# METAL-ONLY TRIAL
# A scratch change on the spare layout: a spare XOR2 and a spare flop of one group become a new register that holds the
# parity of two registers beside it, on the leaf that already clocks the spare flop. The flop joins the scan chain
# after a register of that same leaf. No cell is added, moved or resized, and the fill stays, so only wires change.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(TRIAL_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(RXEQ_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(RXEQ_HOME)/flow/route_layers.tcl

proc location_um {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}
proc distance {a b} {
  lassign [location_um $a] ax ay
  lassign [location_um $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

# SPARES AND THEIR NEIGHBOURS
set group $::env(TRIAL_GROUP)
set flop [$block findInst spare_g${group}_dff_0]
set gate [$block findInst spare_g${group}_xor2_0]
if {$flop eq "NULL" || $gate eq "NULL"} { error "group $group has no spare flop or XOR2" }
set leaf [[$flop findITerm CLK] getNet]

# Registers of the spare's own leaf whose output feeds the scan input of the next register in the chain directly, nearest
# first. The nearest is the new hop's predecessor, and the two nearest give the parity's inputs. Reset and crossing
# synchronizers are left out, since a chain must not end on their first stage.
set chained {}
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {$inst eq $flop || [$iterm isOutputSignal] || [string match spare_* $name]} continue
  if {[string match u_resets.* $name] || [string match *sync* $name]} continue
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "SI" && [$load getInst] ne $inst} {
      lappend chained [list [distance $inst $flop] $inst [$load getInst]]
      break
    }
  }
}
if {[llength $chained] < 2} { error "leaf [$leaf getName] has fewer than two chained registers" }
set chained [lsort -real -index 0 $chained]
lassign [lindex $chained 0] predecessor_distance predecessor successor
set partner [lindex $chained 1 1]
set hop_net [[$predecessor findITerm QN] getNet]
set partner_net [[$partner findITerm QN] getNet]
set scan_enable [[$predecessor findITerm SE] getNet]
puts [format "Trial: %s and %s on %s; chain hop %s -> %s, predecessor %.1f um from the spare flop" [$gate getName] \
  [$flop getName] [$leaf getName] [$predecessor getName] [$successor getName] $predecessor_distance]

# START STATE
set touched {}
proc touch {net} { if {$net ne "NULL"} { dict set ::touched [$net getName] $net } }
global_route -start_incremental

# REWIRING
# Parity of the two registers into the spare flop.
foreach pin {A B} net [list $hop_net $partner_net] {
  set iterm [$gate findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
set parity [odb::dbNet_create $block trial_parity]
[$gate findITerm Y] connect $parity
touch $parity
set data [$flop findITerm D]
touch [$data getNet]
$data disconnect
$data connect $parity

# The new hop: predecessor, spare flop, then the predecessor's old successor.
foreach pin {SI SE} net [list $hop_net $scan_enable] {
  set iterm [$flop findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
set hop_out [odb::dbNet_create $block trial_scan_hop]
[$flop findITerm QN] connect $hop_out
set successor_input [$successor findITerm SI]
$successor_input disconnect
$successor_input connect $hop_out
touch $hop_out

# ROUTE
# Only the touched nets lose their wires. The cells, their places and the fill stay as they are.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_trial.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_trial_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set violations [detailed_route_num_drvs]
puts "Trial route: [dict size $touched] nets rewired ([join [lsort [dict keys $touched]] {, }]), $violations DRC violations"
if {![design_is_routed]} { error "the trial left unrouted nets" }

write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {$violations > 0} { error "the trial's routing left $violations DRC violations" }
