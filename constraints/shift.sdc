# Scan shift mode

source constraints/clocks_shift.tcl

# Hold test_mode high, so every asynchronous reset comes straight from its pin
set_case_analysis 1 [get_ports test_mode]

source constraints/derates.tcl
source constraints/ports_board.tcl
source constraints/ports_scan.tcl
source constraints/ports_jtag.tcl
source constraints/ports_test.tcl
source constraints/ports_reset.tcl
source constraints/crossings_tck.tcl
