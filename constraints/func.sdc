# Functional mode

source constraints/clocks_func.tcl

# Hold test_mode low, so every reset comes through its synchronizer
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low, so every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
source constraints/lockups_off.tcl

source constraints/derates.tcl
source constraints/ports_board.tcl
source constraints/ports_host.tcl
source constraints/ports_jtag.tcl
source constraints/ports_test.tcl
source constraints/ports_reset.tcl
source constraints/crossings_link.tcl
source constraints/crossings_tck.tcl
