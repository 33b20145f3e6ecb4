set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach macro $::env(MACRO_NAMES) { read_lef $platform/lef/$macro.lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO CELLS
# The picture has no highlight outside the GUI, so each cell that the ECO added gets an obstruction of 3 um on M8
# around it in this session only, which the picture draws. The names are those that the ECO script gives.
set mark_layer [[ord::get_db_tech] findLayer M8]
set patterns {framing_* u_regs.framing* u_regs.events_answer* u_regs.event_misframed* u_input.misframed* clkbuf_leaf_framing}
set half [expr {round(1.5 * $dbu)}]
set marked 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      odb::dbObstruction_create $block $mark_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
      incr marked
      break
    }
  }
}
puts "Marked $marked ECO cells"

# Wires would hide the cells and the marks, so they are left out of the picture.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.15}]
save_image -resolution $resolution {*}$options $::env(LAYOUT_IMAGE)
