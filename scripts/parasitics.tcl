# Parasitics for the own checks

# Extract a routed database, and estimate any other from its global routes
# or its placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source flow/wire_rc.tcl
if {$routed} {
  puts "Extracting the routed wires"
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

  # Pass the extraction through a SPEF file, scaled for each corner as the
  # sign-off scales it. With two corners defined the extraction alone
  # annotates neither, and every wire reads as 0 fF.
  set spef_channel [file tempfile spef_file own_check.spef]
  close $spef_channel
  write_spef $spef_file
  read_corner_spef $spef_file
  file delete $spef_file {*}[glob -nocomplain [file rootname $spef_file]_*.spef]
} elseif {[grt::have_routes]} {
  puts "Estimating wires from the global routes"
  estimate_parasitics -global_routing
} else {
  puts "Estimating wires from placement"
  estimate_parasitics -placement
}
