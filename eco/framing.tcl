# LIBRARIES AND DATABASE
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}

# The ECO starts from the routed database of release 1.0 and writes its own 5_route.odb.
read_db $::env(FRAMING_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc read_constraints {} {
  set ::clock_tree_built 1
  source $::env(RXEQ_SDC)
  set_propagated_clock [all_clocks]
}
read_constraints
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# The platform's rules hold a single model, so both corners read the same extraction.
proc extract_corners {name} {
  set spef $::env(RESULTS_DIR)/5_4_framing_$name.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
}

# SRAM READ PATHS
# The worst setup slack of the paths that start at each SRAM's read data, so that the ECO shows what it did to them.
proc read_path_slacks {} {
  set slacks {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set paths [find_timing_paths -from [get_pins "$name/rd_out*"] -path_delay max -sort_by_slack]
    if {[llength $paths] == 0} { error "no timed path from $name/rd_out" }
    dict set slacks $name [sta::time_sta_ui [[lindex $paths 0] slack]]
  }
  return $slacks
}

proc timing_summary {name} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "Framing ECO %s: setup WNS %+.1f ps, hold WNS %+.1f ps, %d slew, %d cap, %d fanout violations" $name \
    $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  dict for {macro slack} [read_path_slacks] {
    puts [format "Framing ECO %s: SRAM read path from %s %+.1f ps" $name $macro $slack]
  }
  return [list $setup $hold]
}

# Cells by name, with master, place and status, and the pins of every signal net.
proc layout_state {} {
  set cells {}
  set nets {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

# The database keeps the brackets of a flat register name escaped, as the netlist's escaped names read.
proc db_name {name} { return [string map [list "\[" "\\\[" "\]" "\\\]"] $name] }

proc location_um {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# TIMING BEFORE
extract_corners before
lassign [timing_summary before] setup_before hold_before

remove_fillers
lassign [layout_state] cells_before nets_before
set start_status {}
foreach inst [$block getInsts] { dict set start_status [$inst getName] [$inst getPlacementStatus] }
global_route -start_incremental

# NEW REGISTERS AND THEIR LOGIC
# eco_registers and eco_logic come from the synthesis of the patched RTL, each pin with a new net, a net of the routed
# design found by the instance pin that drives it there, or the clock.
source $::env(FRAMING_CONES)

proc eco_net {spec} {
  lassign $spec kind name pin
  switch $kind {
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
      return $net
    }
    join {
      set inst [$::block findInst [db_name $name]]
      if {$inst eq "NULL"} { error "the routed design has no instance $name" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { error "$name/$pin is on no net in the routed design" }
      return $net
    }
    clock { return NULL }
  }
  error "unknown net kind $kind"
}

proc add_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  if {$inst eq "NULL"} { error "cannot create $name" }
  foreach entry $pins {
    lassign $entry pin spec
    set net [eco_net $spec]
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  return $inst
}

# Registers become scan flops of the same drive, as the scan swap of the floorplan does.
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master pins
  if {![regsub {^DFFHQN} $master SDFH master]} { error "$name: no scan twin for $master" }
  lappend new_registers [add_cell $name $master $pins]
}
set new_logic {}
foreach entry $eco_logic {
  lassign $entry name master pins
  lappend new_logic [add_cell $name $master $pins]
}

proc register_named {base} {
  foreach inst [$::block getInsts] {
    if {[string first "[db_name $base]\$_" [$inst getName]] == 0} { return $inst }
  }
  error "no register $base"
}

# READ DATA
# The read-data register keeps its logic of release 1.0. Each FRAMING bit, and EVENTS[8], is ORed in at its D pin behind
# its answer flag, which is high only in the DECODE cycle of its own read, where the old logic gives these bits as 0.
# A NOR2 of the two QN outputs is the AND of the flag and the bit.
set framing_answer [register_named u_regs.framing_answer]
set events_answer [register_named u_regs.events_answer]
set event_misframed [register_named u_regs.event_misframed]
proc output_net {inst} { return [[$inst findITerm QN] getNet] }

set cut_cells {}
for {set bit 0} {$bit < 16} {incr bit} {
  set terms [list [list [output_net $framing_answer] [output_net [register_named "u_regs.framing\[$bit\]"]]]]
  if {$bit == 8} { lappend terms [list [output_net $events_answer] [output_net $event_misframed]] }
  set target [[register_named "u_regs.rdata_core\[$bit\]"] findITerm D]
  set old_net [$target getNet]
  set inputs [list $old_net]
  foreach term $terms {
    set and_net [odb::dbNet_create $block framing_read_term_${bit}_[llength $inputs]]
    set cell [odb::dbInst_create $block [$db findMaster NOR2x1_ASAP7_75t_R] framing_read_and_${bit}_[llength $inputs]]
    [$cell findITerm A] connect [lindex $term 0]
    [$cell findITerm B] connect [lindex $term 1]
    [$cell findITerm Y] connect $and_net
    lappend cut_cells $cell
    lappend inputs $and_net
  }
  set or_master [expr {[llength $inputs] == 2 ? "OR2x2_ASAP7_75t_R" : "OR3x1_ASAP7_75t_R"}]
  set cell [odb::dbInst_create $block [$db findMaster $or_master] framing_read_or_$bit]
  set d_net [odb::dbNet_create $block framing_read_data_$bit]
  foreach pin {A B C} net $inputs { if {$net ne ""} { [$cell findITerm $pin] connect $net } }
  [$cell findITerm Y] connect $d_net
  $target disconnect
  $target connect $d_net
  lappend cut_cells $cell
}

# FIRST PLACES
# Each new cell starts at the mean place of the cells that it shares nets with, the new ones found by repeated
# averaging. Clock, scan enable and supply nets do not count, and neither does a net of more than 40 pins.
set new_cells [concat $new_registers $new_logic $cut_cells]
set spot {}
foreach inst $new_cells { dict set spot [$inst getName] {} }
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getName] eq "scan_en" || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend found [$other getInst] }
    }
  }
  return $found
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      set name [$other getName]
      if {[dict exists $spot $name]} {
        if {[dict get $spot $name] eq ""} continue
        lassign [dict get $spot $name] x y
      } else {
        lassign [location_um $other] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set spot [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_cells {
  set place [dict get $spot [$inst getName]]
  if {$place eq ""} { error "no neighbour places [$inst getName]" }
  lassign $place x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# CLOCK
# The new registers hang from a new leaf buffer on the tree of their RTL clock: a sibling of the leaf buffer, among those
# that clock registers of that same clock, nearest to the new registers. It takes the same master and parent net.
set xs {}
set ys {}
foreach inst $new_registers {
  lassign [dict get $spot [$inst getName]] x y
  lappend xs $x
  lappend ys $y
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set best ""
foreach name $eco_clock_peers {
  set peer [$block findInst [db_name $name]]
  if {$peer eq "NULL"} { error "the routed design has no register $name" }
  set leaf_buffer [[driver_of [[$peer findITerm CLK] getNet]] getInst]
  lassign [location_um $leaf_buffer] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf_buffer] }
}
lassign $best distance sibling
set parent_net [[$sibling findITerm A] getNet]
set leaf_buffer [odb::dbInst_create $block [$sibling getMaster] clkbuf_leaf_framing]
set leaf_net [odb::dbNet_create $block clknet_leaf_framing]
$leaf_net setSigType CLOCK
[$leaf_buffer findITerm A] connect $parent_net
[$leaf_buffer findITerm Y] connect $leaf_net
foreach inst $new_registers { [$inst findITerm CLK] connect $leaf_net }
$leaf_buffer setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
$leaf_buffer setPlacementStatus PLACED
lappend new_cells $leaf_buffer
puts [format "Framing ECO clock: %d registers on clkbuf_leaf_framing (%s) at (%.1f, %.1f), a sibling of %s on %s, %.1f um away" \
  [llength $new_registers] [[$sibling getMaster] getName] $centre_x $centre_y [$sibling getName] [$parent_net getName] $distance]

# SCAN
# The new registers join the chain at a hop between two registers of the sibling leaf, so that every new hop runs
# between registers of sibling leaves. They are strung in the order of a walk from nearest to nearest.
proc scan_source {inst} {
  # The register that drives this scan input, through buffers and inverters.
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return NULL }
    set source [$driver getInst]
    if {[$source findITerm CLK] ne "NULL"} { return $source }
    if {![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} { return NULL }
    set net [[$source findITerm A] getNet]
  }
  return NULL
}
set sibling_net [[$sibling findITerm Y] getNet]
set hop ""
foreach iterm [$sibling_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [$inst findITerm SI] eq "NULL"} continue
  set source [scan_source $inst]
  if {$source ne "NULL" && [[$source findITerm CLK] getNet] eq $sibling_net} {
    set hop [list $source $inst]
    break
  }
}
if {$hop eq ""} { error "no scan hop between two registers of [$sibling getName]" }
lassign $hop chain_from chain_to
set scan_enable [[$chain_to findITerm SE] getNet]
set scan_in [[$chain_to findITerm SI] getNet]
lassign [location_um $chain_from] x y
set order {}
set left $new_registers
while {[llength $left]} {
  set best ""
  foreach inst $left {
    lassign [dict get $spot [$inst getName]] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  set inst [lindex $best 1]
  lappend order $inst
  set left [lsearch -all -inline -not -exact $left $inst]
  lassign [dict get $spot [$inst getName]] x y
}
[$chain_to findITerm SI] disconnect
foreach inst $order {
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $scan_in
  set scan_in [[$inst findITerm QN] getNet]
}
[$chain_to findITerm SI] connect $scan_in
puts "Framing ECO scan: [llength $order] registers between [$chain_from getName] and [$chain_to getName]"

# The constraints name the new answer flags, so they are read again now that these exist.
read_constraints

# PLACEMENT
# Every start cell is locked, so the detailed placer moves only new cells, to free sites near their first places.
proc place_new_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} { $inst setPlacementStatus [dict get $::start_status $name] }
  }
  check_placement -verbose
}
place_new_cells

# ROUTE
# A net is routed again when its pins changed or a cell on it is new or resized.
proc touched_nets {cells_before nets_before} {
  lassign [layout_state] cells_after nets_after
  set touched {}
  dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set touched $name 1 }
  }
  return [dict keys $touched]
}
proc route_touched {cells_before nets_before name} {
  foreach net_name [touched_nets $cells_before $nets_before] {
    set wire [[$::block findNet $net_name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_framing_$name.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_framing_${name}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
route_touched $cells_before $nets_before edit

# REPAIR
# Setup and hold are repaired on the extracted layout. Every start path met before the edit, so only the new paths
# can fail here, and their new or resized cells are placed with the start cells still locked. The hold margin is just
# under zero, so that the repair does not pad start paths that meet hold narrowly.
extract_corners edited
timing_summary edited
lassign [layout_state] cells_edited nets_edited
global_route -start_incremental
repair_timing -setup -setup_margin 0 -hold_margin -0.01 -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -setup_margin 0 -hold_margin -0.01 -verbose
place_new_cells
route_touched $cells_edited $nets_edited repair

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set violations [detailed_route_num_drvs]
if {![design_is_routed]} { error "the ECO left unrouted nets" }

# TIMING AFTER
extract_corners after
timing_summary after

# ACCOUNT
lassign [layout_state] cells_after nets_after
set added 0
set resized 0
set moved 0
dict for {name state} $cells_after {
  if {[string match FILLER* $name]} continue
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  lassign $state new_master new_x new_y new_orient
  if {$master ne $new_master} { incr resized }
  if {[list $x $y $orient] ne [list $new_x $new_y $new_orient]} { incr moved }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {![string match FILLER* $name] && ![dict exists $cells_after $name]} { incr removed }
}
set rerouted [touched_nets $cells_before $nets_before]
puts "Framing ECO cells: $added added ([llength $new_registers] registers, [llength $new_logic] logic, [llength $cut_cells] read-data cut, 1 leaf buffer, [expr {$added - [llength $new_cells]}] repair), $resized resized, $moved moved, $removed removed"
puts "Framing ECO route: [llength $rerouted] nets with new pins or cells, $violations DRC violations left by the detailed router"

write_sdc $::env(RESULTS_DIR)/5_route.sdc
write_db $::env(RESULTS_DIR)/5_route.odb
if {$violations > 0} { error "the ECO's routing left $violations DRC violations" }
if {$moved > 0 || $removed > 0} { error "the ECO moved $moved and removed $removed start cells" }
