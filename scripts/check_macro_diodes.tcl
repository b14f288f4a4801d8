# SRAM diode check

# Read the database
set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "FAIL macro diodes: $odb_file not found"
  exit 1
}
puts "Reading $odb_file"
read_db $odb_file
source flow/macro_diodes.tcl
set block [ord::get_db_block]

# Count the SRAM pins and driven gates that must have a diode
lassign [macro_diode_pins] input_pins gate_pins
set inputs [llength $input_pins]
set gates [llength $gate_pins]
puts "SRAM inputs: $inputs, gates driven by SRAM outputs: $gates"
if {$inputs == 0 || $gates == 0} {
  puts "FAIL macro diodes: no SRAM inputs or driven gates in $odb_file"
  exit 1
}

# List each one without a diode in reach
set misses [macro_diode_misses $input_pins $gate_pins]
foreach miss $misses {
  lassign $miss kind iterm
  set box [$iterm getBBox]
  puts [format "  %s %s/%s (net %s) at %.2f, %.2f um" $kind [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[$iterm getNet] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
if {[llength $misses] > 0} {
  puts "FAIL macro diodes: [llength $misses] SRAM pins or driven gates without a diode within\
    $::macro_diode_reach_input um (pins) or $::macro_diode_reach_gate um (gates)"
  exit 1
}
puts "PASS macro diodes: every SRAM input has a diode within $::macro_diode_reach_input um and every\
  driven gate one within $::macro_diode_reach_gate um"
