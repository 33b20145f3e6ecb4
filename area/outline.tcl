# OUTLINE OF RELEASE 1.6
# Derives the L of release 1.6 from the 1.5 synthesized netlist and compares it with the outline in the 1.6 flow
# configuration. The notch keeps the slot of the lane's ADC back end and clock generator, 98.82 x 65.88 um at the
# northeast corner. The south leg takes the fewest whole rows that leave at least 15 um of rows above the histogram
# banks and their keep-outs; the west leg takes the widest whole number of sites at which the start utilization of the
# L, counted as the floorplan check counts it, is 65% or more and the die keeps within its goal.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach macro $::env(MACRO_NAMES) { read_lef $platform/lef/$macro.lef }
set db [ord::get_db]
proc fail {text} { puts "FAIL: $text"; exit 1 }
proc um {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }

# SETTINGS
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
foreach name {FLOORPLAN_DIE FLOORPLAN_NOTCH MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} { fail "the flow configuration sets no $name" }
}
set die_goal ""
set limits [open $::env(LIMITS)]
set figure ""
foreach line [split [read $limits] "\n"] {
  regexp {^\s*figure\s*=\s*"([^"]+)"} $line -> figure
  if {$figure eq "die_area_um2" && [regexp {^\s*max\s*=\s*([0-9.]+)} $line -> value]} { set die_goal $value }
}
close $limits
if {$die_goal eq ""} { fail "the limits give no die area goal" }

set site ""
foreach lib [$db getLibs] { foreach candidate [$lib getSites] { if {[$candidate getName] eq "asap7sc7p5t"} { set site $candidate } } }
if {$site eq ""} { fail "no asap7sc7p5t site" }
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set margin [expr {4 * $row_height}]
set slot {98.82 65.88}
set target 65.0
set least_rows 15.0

# NETLIST AREA
set netlist [open $::env(SYNTH_NETLIST)]
set area 0.0
set cells 0
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell]} {
    set master [$db findMaster $cell]
    if {$master ne "NULL"} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr cells
    }
  }
}
close $netlist
if {$cells == 0} { fail "no cells in $::env(SYNTH_NETLIST)" }

# SOUTH LEG
# The histogram banks stand flush with the core's south edge, on the SRAM pin pitch as the macro script sets them.
set hist [$db findMaster fakeram_256x64]
set hist_top [expr {ceil($margin / 0.048 - 1e-6) * 0.048 + [um [$hist getHeight]] + [dict get $settings MACRO_ROWS_HALO_Y]}]
# A lower bound: the rows above the keep-outs start at or above their top.
set rows [expr {int(ceil(($hist_top + $least_rows + $margin) / $row_height - 1e-9))}]
while {1} {
  set south [expr {$rows * $row_height}]
  # Rows of the east leg start on the row grid above the keep-out and end one margin below the notch.
  set first [expr {$margin + ceil(($hist_top - $margin) / $row_height - 1e-9) * $row_height}]
  if {$south - $margin - $first >= $least_rows - 1e-9} break
  incr rows
}
set height [expr {$south + [lindex $slot 1]}]

# WEST LEG
proc l_area {west south} {
  expr {($west + [lindex $::slot 0] - 2 * $::margin) * ($south + [lindex $::slot 1] - 2 * $::margin) - [lindex $::slot 0] * [lindex $::slot 1]}
}
set core_height [expr {$height - 2 * $margin}]
set exact [expr {($area / ($target / 100.0) + [lindex $slot 0] * [lindex $slot 1]) / $core_height + 2 * $margin - [lindex $slot 0]}]
set by_target [expr {int(floor($exact / $site_width + 1e-9))}]
set by_goal [expr {int(floor(($die_goal / $height - [lindex $slot 0]) / $site_width + 1e-9))}]
set sites [expr {min($by_target, $by_goal)}]
set west [expr {$sites * $site_width}]
set width [expr {$west + [lindex $slot 0]}]
set start [expr {100 * $area / [l_area $west $south]}]

puts [format "Outline: netlist %d cells and macros, %.1f um2; notch %.2f x %.2f um; margin %.2f um" $cells $area {*}$slot $margin]
puts [format "Outline: south leg %d rows (%.2f um): histogram banks and keep-outs to %.3f um, %.2f um of rows above them" \
  $rows $south $hist_top [expr {$south - $margin - $first}]]
puts [format "Outline: west leg at %.0f%% %.3f um (%d sites), at the die goal of %.0f um2 %d sites; taken %d sites (%.3f um)" \
  $target $exact $by_target $die_goal $by_goal $sites $west]
puts [format "Outline: die %.3f x %.3f um (%.1f um2), L %.1f um2, L-shaped core %.1f um2, start utilization %.2f%%" \
  $width $height [expr {$width * $height}] [expr {$width * $height - [lindex $slot 0] * [lindex $slot 1]}] \
  [l_area $west $south] $start]
if {$start < $target} { fail [format "start utilization %.2f%% is below %.0f%%" $start $target] }
if {$width * $height > $die_goal} { fail "the die exceeds its goal" }

lassign [dict get $settings FLOORPLAN_DIE] set_width set_height
lassign [dict get $settings FLOORPLAN_NOTCH] set_west set_south
if {abs($set_width - $width) > 0.0005 || abs($set_height - $height) > 0.0005 || abs($set_west - $west) > 0.0005 ||
    abs($set_south - $south) > 0.0005} {
  fail [format "the flow sets die %s and notch corner %s, not %.3f %.3f and %.3f %.3f" \
    [dict get $settings FLOORPLAN_DIE] [dict get $settings FLOORPLAN_NOTCH] $width $height $west $south]
}
puts "Outline: the flow configuration holds this outline"
