# LIBRARIES AND DATABASE
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}

read_db $::env(SPARE_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(RXEQ_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(RXEQ_HOME)/flow/route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The platform's rules hold a single model, so both corners read the same extraction.
proc extract_corners {name} {
  set spef $::env(RESULTS_DIR)/5_4_spares_$name.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
}

proc timing_summary {name} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "Spare stage %s: setup WNS %+.1f ps, hold WNS %+.1f ps, %d slew, %d cap, %d fanout violations" $name \
    $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc location_um {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

extract_corners before
timing_summary before

# CLOCK LEAVES
# Every clock net below the two ports, found through buffers, inverters and clock gates. A leaf is a net that clocks
# registers. Its tree is the port it starts from, and it is gated when a clock gate lies on the way.
proc buffer_like {master} { regexp {^(BUF|INV|CKINV|HB)} [$master getName] }
set leaves {}
foreach clock {clk_core clk_reg} {
  set queue [list [list [$block findNet $clock] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gated
    set flops {}
    set macros 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] 1]
      } elseif {[buffer_like $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $gated]
      } elseif {[$master isBlock]} {
        incr macros
      } else {
        lappend flops $inst
      }
    }
    if {[llength $flops]} { dict set leaves [$net getName] [list $clock $gated $macros $flops] }
  }
}

# The earliest and the latest register of each tree, by arrival at the slow corner, set the skew. Their leaves, and the
# leaves that also clock an SRAM, take no spare, since a longer stub there moves the extremes.
set excluded {}
foreach clock {clk_core clk_reg} {
  set earliest ""
  set latest ""
  dict for {name leaf} $leaves {
    lassign $leaf tree gated macros flops
    if {$tree ne $clock} continue
    if {$macros} { dict set excluded $name "clocks an SRAM" }
    foreach inst $flops {
      set pin [get_pins [$inst getName]/CLK]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early $name [$inst getName]] }
      if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $name [$inst getName]] }
    }
  }
  dict set excluded [lindex $earliest 1] [format "earliest %s register %s (%.1f ps)" $clock [lindex $earliest 2] [lindex $earliest 0]]
  dict set excluded [lindex $latest 1] [format "latest %s register %s (%.1f ps)" $clock [lindex $latest 2] [lindex $latest 0]]
}
# SRAM clock pins are sinks of their own nets in this tree: any net with a macro sink is out as well.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && ![dict exists $excluded [$net getName]]} {
      dict set excluded [$net getName] "clocks an SRAM"
    }
  }
}
dict for {name reason} $excluded { puts "Spare stage leaf excluded: $name, $reason" }

proc nearest_leaf {x y class} {
  set best ""
  dict for {name leaf} $::leaves {
    if {[dict exists $::excluded $name]} continue
    lassign $leaf tree gated macros flops
    switch $class {
      clk_reg { if {$tree ne "clk_reg"} continue }
      core_ungated { if {$tree ne "clk_core" || $gated} continue }
      nearest {}
      default { error "unknown clock class $class" }
    }
    foreach inst $flops {
      lassign [location_um $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $name] }
    }
  }
  if {$best eq ""} { error "no leaf of class $class" }
  return $best
}

# START STATE
remove_fillers
set start_status {}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# SPARE GROUPS
# spare_groups: index, kind, place in um and clock class of each group, from the plan.
source $::env(SPARE_GROUPS)
set mix {
  nand2 4 NAND2x1 {A B} lo
  nor2 4 NOR2x1 {A B} hi
  inv 4 INVx1 {A} hi
  aoi21 1 AOI21x1 {A1 A2 B} lo
  oai21 1 OAI21x1 {A1 A2 B} hi
  ao22 2 AO22x1 {A1 A2 B1 B2} lo
  xor2 2 XOR2x1 {A B} hi
  buf 2 BUFx2 {A} hi
  dff 2 SDFHx1 {D SI SE} lo
}
proc new_cell {name master_name} {
  set master [$::db findMaster ${master_name}_ASAP7_75t_R]
  if {$master eq "NULL"} { error "no master ${master_name}_ASAP7_75t_R" }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} { error "cannot create $name" }
  return $inst
}

set spare_cells {}
set touched_clock_nets {}
foreach group $spare_groups {
  lassign $group index kind x y class
  set prefix spare_g$index
  set tie_lo [new_cell ${prefix}_tielo TIELOx1]
  set tie_hi [new_cell ${prefix}_tiehi TIEHIx1]
  set net_lo [odb::dbNet_create $block ${prefix}_lo]
  set net_hi [odb::dbNet_create $block ${prefix}_hi]
  [$tie_lo findITerm L] connect $net_lo
  [$tie_hi findITerm H] connect $net_hi
  set cells [list $tie_lo $tie_hi]
  set tied [dict create lo 0 hi 0]
  lassign [nearest_leaf $x $y $class] leaf_distance leaf
  if {$leaf_distance > $::env(SPARE_LEAF_LIMIT)} {
    error [format "group %s: the nearest leaf of class %s clocks a register %.1f um away" $prefix $class $leaf_distance]
  }
  foreach {kind_name count master inputs level} $mix {
    for {set i 0} {$i < $count} {incr i} {
      set inst [new_cell ${prefix}_${kind_name}_$i $master]
      foreach pin $inputs {
        [$inst findITerm $pin] connect [expr {$level eq "lo" ? $net_lo : $net_hi}]
        dict incr tied $level
      }
      if {$kind_name eq "dff"} {
        [$inst findITerm CLK] connect [$block findNet $leaf]
        dict set touched_clock_nets $leaf 1
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  lappend spare_cells {*}$cells
  puts [format "Spare group %s (%s) at (%.1f, %.1f): %d cells, %d pins on %s_lo, %d on %s_hi, flops on %s (%s, nearest register %.1f um)" \
    $prefix $kind $x $y [llength $cells] [dict get $tied lo] $prefix [dict get $tied hi] $prefix $leaf $class $leaf_distance]
}

# PLACEMENT
# Every start cell is locked, so the detailed placer moves only the spares, to free sites near their group's point.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
check_placement -verbose

# The plan leaves 2 um of each group's 20 um to the placer, so a group's centre may move that far.
set worst_move 0.0
set worst_spread 0.0
foreach group $spare_groups {
  lassign $group index kind x y class
  set xs {}
  set ys {}
  foreach inst $spare_cells {
    if {![string match "spare_g${index}_*" [$inst getName]]} continue
    lassign [location_um $inst] cx cy
    lappend xs $cx
    lappend ys $cy
    set worst_spread [expr {max($worst_spread, abs($cx - $x) + abs($cy - $y))}]
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set move [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
  set worst_move [expr {max($worst_move, $move)}]
  puts [format "Spare stage group spare_g%s: centre (%.1f, %.1f), %.1f um from its point" $index $centre_x $centre_y $move]
}
puts [format "Spare stage placement: %d cells, group centres at most %.1f um from their points, cells at most %.1f um" \
  [llength $spare_cells] $worst_move $worst_spread]
if {$worst_move > $::env(SPARE_MOVE_LIMIT)} { error "a group's centre lies more than $::env(SPARE_MOVE_LIMIT) um from its point" }

# ROUTE
# The tie nets are new, and each leaf net that gained a spare flop is routed again whole.
foreach name [dict keys $touched_clock_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spares.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_spares_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
puts "Spare stage route: [llength [dict keys $touched_clock_nets]] leaf nets and [expr {2 * [llength $spare_groups]}] tie nets routed"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set violations [detailed_route_num_drvs]
if {![design_is_routed]} { error "the spare stage left unrouted nets" }

# TIMING AFTER
extract_corners after
timing_summary after

# ACCOUNT
set added 0
set moved 0
set removed 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* $name]} continue
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {[list $master {*}[$inst getLocation] [$inst getOrient]] ne [list $master $x $y $orient]} { incr moved }
  if {[[$inst getMaster] getName] ne $master} { incr moved }
}
foreach name [dict keys $start_cells] {
  if {![string match FILLER* $name] && ![dict exists $present $name]} { incr removed }
}
puts "Spare stage cells: $added added in [llength $spare_groups] groups, $moved start cells moved or resized, $removed removed"
puts "Spare stage route: $violations DRC violations left by the detailed router"

write_sdc $::env(RESULTS_DIR)/5_route.sdc
write_db $::env(RESULTS_DIR)/5_route.odb
if {$violations > 0} { error "the spare stage left $violations DRC violations" }
if {$moved > 0 || $removed > 0} { error "the spare stage moved $moved and removed $removed start cells" }
if {$added != 24 * [llength $spare_groups]} { error "the spare stage added $added cells, not 24 a group" }
