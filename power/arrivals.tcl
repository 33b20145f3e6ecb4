# Clock arrivals at the slow corner, with extracted parasitics, of the registers that launch the regional gates' enables,
# of the port registers and of the ungated flops, on one routed layout.
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(RXEQ_SDC)
set_propagated_clock [all_clocks]

# The parasitics are extracted once and kept beside the layout.
if {![file exists $::env(LAYOUT_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(LAYOUT_SPEF)
}
read_spef $::env(LAYOUT_SPEF)

# The registers at one end of the timed paths that the arguments select, by their clock pins.
proc registers {end args} {
  set pins {}
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -endpoint_path_count 100000 \
    -unique_paths_to_endpoint] {
    set cell [get_full_name [get_cells -of_objects [get_property $path $end]]]
    set pin [get_pins -quiet $cell/CLK]
    if {[llength $pin]} { dict set pins $cell $pin }
  }
  dict values $pins
}

proc report {label pins} {
  if {![llength $pins]} { error "no register for $label" }
  set late [lmap pin $pins { get_property $pin arrival_max_rise }]
  set worst [lindex $pins [lsearch -exact $late [tcl::mathfunc::max {*}$late]]]
  puts [format "Arrivals %s: %d registers, latest %.1f ps at %s, mean %.1f ps" $label [llength $pins] \
    [tcl::mathfunc::max {*}$late] [get_full_name $worst] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
}

# GATE ENABLES
report "launching the regional gates' enables" [registers startpoint -to [get_pins u_gates.u_gate_*.u_icg/ENA]]

# PORT REGISTERS
report "from smp_* ports" [registers endpoint -from [get_ports smp_*]]
report "to dec_* ports" [registers startpoint -to [get_ports dec_*]]

# UNGATED FLOPS
# Flops whose clock reaches clk_core through buffers alone.
proc ungated {net} {
  set nets [list $net]
  set found {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[regexp {^(SDF|DFF)} $master] && ![string match "spare_g*" [$inst getName]]} {
        lappend found [get_pins "[$inst getName]/CLK"]
      }
    }
  }
  return $found
}
report "ungated" [ungated [$block findNet clk_core]]
