# Route of a fresh repair round: the repaired placement, routed whole in a
# new database

set block_start [clock seconds]

# Read the libraries and the repaired placement, which has no wires
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set repair_out $::env(ROUTE_REPAIR_OUT)
read_def $::env(RESULTS_DIR)/${repair_out}_placed.def
source flow/wire_rc.tcl
set block [ord::get_db_block]
set kept [open $::env(RESULTS_DIR)/${repair_out}_placed.dont_touch]
foreach name [split [string trim [read $kept]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 32 "dont_touch cell $name is missing from the repaired placement."
  }
  $inst setDoNotTouch 1
}
close $kept

# Restore the supply connections, which DEF does not carry as rules
source flow/supply_connect.tcl

# Route globally with the flow's layers and adjustments, then repair
# antennas as the global route stage does
source flow/global_route_pre.tcl

# Give the SRAM pins and driven gates that the repair changed their diodes
source flow/macro_diodes_route.tcl
place_macro_diodes "repair route" 1
detailed_placement

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
detailed_placement
check_placement
puts "Repair route: global route [expr {([clock seconds] - $block_start) / 60}] min"

# Route in detail from fresh pin access, then repair antennas as the flow's
# detailed route stage does
pin_access
source flow/route_repair_finish.tcl
set route_args [repair_route_args $repair_out]
detailed_route {*}$route_args
puts "Repair route: detailed route [expr {([clock seconds] - $block_start) / 60}] min"

finish_repair_route [list detailed_route {*}$route_args] $repair_out $block_start
