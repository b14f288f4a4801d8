# Implementation constraints

# Functional clocks with scan_en and test_mode left free, so that the flow
# also repairs scan and reset-bypass paths
source /opt/signoff/sdc.tcl
source constraints/clocks_func.tcl
source constraints/derates.tcl
source constraints/ports_board.tcl
source constraints/ports_host.tcl
source constraints/ports_jtag.tcl
source constraints/ports_test.tcl
source constraints/ports_reset.tcl
source constraints/crossings_link.tcl
source constraints/crossings_tck.tcl
