# Functional mode with an edge-specific multicycle path

source constraints/func.sdc

# Give the tick sequence number two core cycles on its rising edges only.
# scripts/exception_counts.tcl does not read -rise, so it must stop here.
set_multicycle_path 2 -setup -rise -from [get_cells u_core.u_host_port.tick_seq*] -to [get_clocks CLK_CORE]
