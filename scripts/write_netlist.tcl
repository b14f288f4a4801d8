# Netlist for simulation

read_db $::env(NETLIST_ODB)

# Leave out bond pads, pad fill, corners, decap, fill and antenna cells,
# which have no logic and no simulation model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(bondpad|sg13g2_(decap|fill|Filler|Corner|antenna))} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "Wrote $::env(NETLIST_OUT) from $::env(NETLIST_ODB) without [llength $physical] physical-only cell types"
