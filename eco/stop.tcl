# RELEASE 1.4: STOP AT THE BLOCK BOUNDARY, BY METAL ALONE
# The input module takes an effective enable in place of SAMPLE_EN, and STATUS[9] reads 1. Both are built from spare
# cells of release 1.3 on the routed 1.3 layout: no cell is added, removed, moved or resized, the fill stays, and only
# the changed nets are routed again.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(STOP_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(RXEQ_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(RXEQ_HOME)/flow/route_layers.tcl

# CUT
source $::env(STOP_CUT)

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "no net $name in the 1.3 layout" }
  return $net
}
proc iterm_of {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name in the 1.3 layout" }
  return [$inst findITerm $pin]
}

set sample_en [net_of $stop_sample_en]
foreach pin [concat $stop_moved $stop_kept] {
  if {[[iterm_of {*}$pin] getNet] ne $sample_en} { error "[join $pin /] is not on the SAMPLE_EN net" }
}
set rdata [$block findInst $stop_rdata]
set rdata_input [$rdata findITerm D]
set rdata_next [$rdata_input getNet]

# SPARES
# Each cut takes the group nearest to the centre of its pins that still has every cell kind it needs. Groups are named
# spare_gNN and their cells spare_gNN_KIND_I.
proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
proc driver_iterm {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  error "net [$net getName] has no driver"
}

set used {}
proc take_group {label point kinds} {
  set best {}
  set free {}
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} continue
    if {[lsearch -exact $::used [$inst getName]] >= 0} continue
    dict lappend free $group.$kind [$inst getName]
  }
  foreach group [lsort -unique [lmap key [dict keys $free] { lindex [split $key .] 0 }]] {
    set picked {}
    foreach {kind count} $kinds {
      if {![dict exists $free $group.$kind] || [llength [dict get $free $group.$kind]] < $count} { set picked {}; break }
      foreach name [lrange [lsort -dictionary [dict get $free $group.$kind]] 0 [expr {$count - 1}]] {
        lappend picked [$::block findInst $name]
      }
    }
    if {$picked eq {}} continue
    set tie [[$::block findInst spare_g${group}_tiehi] getLocation]
    set distance [expr {abs([lindex $tie 0] - [lindex $point 0]) + abs([lindex $tie 1] - [lindex $point 1])}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $group $picked] }
  }
  if {$best eq {}} { error "no spare group holds the cells of the $label cut" }
  lassign $best distance group picked
  lappend ::used {*}[lmap inst $picked { $inst getName }]
  puts [format "Stop ECO: %s cut takes group spare_g%s, %.1f um from the centre of its pins: %s" $label $group \
    [expr {double($distance) / $::dbu}] [join [lmap inst $picked { $inst getName }] " "]]
  return [list $group $picked]
}

set enable_pins {}
foreach pin $stop_moved { lappend enable_pins [iterm_of {*}$pin] }
foreach name [list $stop_sample_en $stop_running_n $stop_s1_valid_n $stop_start_pin_n $stop_zero_a $stop_zero_b $stop_index_top_n] {
  lappend enable_pins [driver_iterm [net_of $name]]
}
lassign [take_group enable [centre $enable_pins] {nor2 2 nand2 2 inv 2 aoi21 1}] enable_group enable_cells
lassign $enable_cells start_nor run_nor zero_nand index_nand enable_inv index_inv enable_aoi

lassign $stop_control_read control_read_name control_read_polarity
lassign $stop_status_nibble nibble_name nibble_polarity
if {$control_read_polarity != 1} { error "the control read term was found inverted only" }
set status_pins [list $rdata_input [driver_iterm $rdata_next] [driver_iterm [net_of $control_read_name]] \
  [driver_iterm [net_of $nibble_name]]]
set status_kinds [expr {$nibble_polarity ? {ao22 1} : {ao22 1 inv 1}}]
lassign [take_group status [centre $status_pins] $status_kinds] status_group status_cells
lassign $status_cells status_ao22 nibble_inv

# REWIRING
set touched {}
proc touch {net} { if {$net ne "NULL"} { dict set ::touched [$net getName] $net } }
proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
proc output_net {inst name} {
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm Y] connect $net
  touch $net
  return $net
}
global_route -start_incremental

# Effective enable, inverted like the register's output it replaces:
# enable_n = !(SAMPLE_EN | (running & !(s1_valid & start_pin) & last_index < 65)).
wire $start_nor A [net_of $stop_s1_valid_n]
wire $start_nor B [net_of $stop_start_pin_n]
set start_valid [output_net $start_nor stop_start_valid]
wire $run_nor A $start_valid
wire $run_nor B [net_of $stop_running_n]
set running_open [output_net $run_nor stop_running_open]
wire $zero_nand A [net_of $stop_zero_a]
wire $zero_nand B [net_of $stop_zero_b]
set index_nonzero [output_net $zero_nand stop_index_nonzero]
wire $index_inv A [net_of $stop_index_top_n]
set index_top [output_net $index_inv stop_index_top]
wire $index_nand A $index_top
wire $index_nand B $index_nonzero
set index_below [output_net $index_nand stop_index_below_65]
wire $enable_inv A $sample_en
set sample_en_high [output_net $enable_inv stop_sample_en]
wire $enable_aoi A1 $running_open
wire $enable_aoi A2 $index_below
wire $enable_aoi B $sample_en_high
set enable_n [output_net $enable_aoi stop_enable_n]
foreach pin $stop_moved {
  set iterm [iterm_of {*}$pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $enable_n
}

# STATUS[9] is set in the DECODE cycle of a read of STATUS, beside the answer of release 1.3. The answer takes both
# inputs of the AO22's second pair, since a tie cell may drive free spares alone.
if {$nibble_polarity} {
  set nibble [net_of $nibble_name]
} else {
  wire $nibble_inv A [net_of $nibble_name]
  set nibble [output_net $nibble_inv stop_status_nibble]
}
wire $status_ao22 A1 [net_of $control_read_name]
wire $status_ao22 A2 $nibble
wire $status_ao22 B1 $rdata_next
wire $status_ao22 B2 $rdata_next
touch $rdata_next
$rdata_input disconnect
$rdata_input connect [output_net $status_ao22 stop_rdata_status]

# ROUTE
# Only the touched nets lose their wires. The cells, their places and the fill stay as they are.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_stop.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_stop_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set violations [detailed_route_num_drvs]
puts "Stop ECO: spares used: [join [lsort $used] { }]"
puts "Stop ECO: [dict size $touched] nets rerouted: [join [lsort [dict keys $touched]] { }]"
puts "Stop ECO: $violations DRC violations after routing"
if {![design_is_routed]} { error "the change left unrouted nets" }

write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {$violations > 0} { error "the change's routing left $violations DRC violations" }
