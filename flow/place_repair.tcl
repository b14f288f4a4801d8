# Timing repair after detailed placement

# Repair setup on placement parasitics, then legalize what moved. Hold waits
# for the clock trees.
source flow/wire_rc.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
