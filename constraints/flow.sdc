# Implementation constraints

# Memory test clocks with scan_en left free, so that the flow also repairs
# shift paths. CLK_HOST runs at 8.333 ns here, the faster of its two periods,
# because at 20 ns the flow left the host port's ring select 2.1 ns short of
# the memory test's period.
source constraints/clocks_bist.tcl

source constraints/derates.tcl
source constraints/ports_board.tcl

# Host and setpoint ports
# Move the functional budgets back by the difference of the two periods, so
# that each pin keeps the 10 ns in and 12 ns out that it has at 20 ns. Input
# hold takes the shift mode's 0 ns, the tighter of the two, because the
# scan chains enter on host_data.
set host_inputs [get_ports {host_data[*] host_valid sp_ready}]
set host_outputs [get_ports {host_ready host_irq sp_data[*] sp_valid fault}]
# Count from the clock pin, as the board does, so that the clock tree's
# insertion delay counts against the budget
set host_clock {-clock CLK_HOST}
set host_shift [expr {[get_property [get_clocks CLK_HOST] period] - 20.0}]
set_input_delay {*}$host_clock -max [expr {10.0 + $host_shift}] $host_inputs
set_input_delay {*}$host_clock -min 0.0 $host_inputs
set_output_delay {*}$host_clock -max [expr {8.0 + $host_shift}] $host_outputs
set_output_delay {*}$host_clock -min 0.0 $host_outputs
source constraints/ports_jtag.tcl
source constraints/ports_test.tcl
source constraints/ports_reset.tcl
source constraints/crossings_link.tcl
source constraints/crossings_tck.tcl

# Put back the hold checks of the host and core crossings. The shift mode
# clocks both domains in phase from their pins and times these paths as
# synchronous ones, so the flow repairs their hold against that.
unset_path_exceptions -hold -from $host_senders -to [get_clocks CLK_CORE]
unset_path_exceptions -hold -from $core_senders -to [get_clocks CLK_HOST]

# test_mode is static in every mode, but it is timed on CLK_CORE and reaches
# the sp_data pins on CLK_HOST and the TCK resets through the reset bypass.
# Timed as data it gave a -20.6 ns path from its pad to sp_data that no mode
# has, so its paths only get the same bound as the shift mode's pins.
set_max_delay 20.0 -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# scan_en is held low in the functional mode and changes only between shift
# and capture on the 40 ns shift clocks, so its fan-out tree is bounded to
# the shift budget, half the shift period from the pin less setup. Timed on
# the 8.333 ns core clock it read -7.6 ns at the clock gates and stopped
# repair_timing there. Its hold stays timed for the shift paths.
set_max_delay 22.0 -from [get_ports scan_en]
