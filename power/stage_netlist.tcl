foreach lef $::env(STAGE_LEFS) { read_lef $lef }
read_def $::env(STAGE_DEF)

# Filler, tap and decap cells carry no signal, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
