set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach macro $::env(MACRO_NAMES) { read_lef $platform/lef/$macro.lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE GROUPS AND USED SPARES
# The picture has no highlight outside the GUI, so each spare group gets an obstruction on M8 over its cells, 2 um
# wider on every side, and each spare that the change uses one on M9, 4 um wider, in this session only.
set boxes {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  if {[dict exists $boxes $group]} {
    lassign [dict get $boxes $group] x0 y0 x1 y1
    dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set group_layer [[ord::get_db_tech] findLayer M8]
set margin [expr {2 * $dbu}]
dict for {group box} $boxes {
  lassign $box x0 y0 x1 y1
  odb::dbObstruction_create $block $group_layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

set used_layer [[ord::get_db_tech] findLayer M9]
set margin [expr {4 * $dbu}]
set marked 0
foreach name $::env(STOP_USED) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no used spare $name in the layout" }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $used_layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  incr marked
}
if {$marked == 0} { error "no used spare to mark" }
puts "Marked [dict size $boxes] spare groups and $marked used spares"

# Wires would hide the cells and the marks, so they are left out of the picture.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.15}]
save_image -resolution $resolution {*}$options $::env(LAYOUT_IMAGE)
