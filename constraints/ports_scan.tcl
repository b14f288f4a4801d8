# Scan-in and scan-out pins

# Chains enter on host_data[5:0] and leave on sp_data[5:0]; the other host
# and setpoint pins get the same budget, half the period in and 40% out
set scan_inputs [get_ports {host_data[*] host_valid sp_ready}]
set scan_outputs [get_ports {host_ready host_irq sp_data[*] sp_valid fault}]
# Count from the clock pin, as the board does, so that the clock tree's
# insertion delay counts against the budget
set scan_clock {-clock CLK_HOST}
set scan_period [get_property [get_clocks CLK_HOST] period]
set_input_delay {*}$scan_clock -max [expr {0.5 * $scan_period}] $scan_inputs
set_input_delay {*}$scan_clock -min 0.0 $scan_inputs
set_output_delay {*}$scan_clock -max [expr {0.4 * $scan_period}] $scan_outputs
set_output_delay {*}$scan_clock -min 0.0 $scan_outputs
