# Parked host and setpoint ports

set parked_inputs [get_ports {host_data[*] host_valid sp_ready}]
set parked_outputs [get_ports {host_ready host_irq sp_data[*] sp_valid fault}]
# Count from the clock pin, as the board does, so that the clock tree's
# insertion delay counts against the budget
set parked_clock {-clock CLK_HOST}
set parked_period [get_property [get_clocks CLK_HOST] period]
set_input_delay {*}$parked_clock -max [expr {0.5 * $parked_period}] $parked_inputs
set_input_delay {*}$parked_clock -min 0.0 $parked_inputs
set_output_delay {*}$parked_clock -max [expr {0.4 * $parked_period}] $parked_outputs
set_output_delay {*}$parked_clock -min 0.0 $parked_outputs

# During the march the host port holds host_ready low at a packet boundary
# and ignores host_data, host_valid and sp_ready, so these pins carry no
# data at 120 MHz into the host domain. Boundary-scan capture keeps its bound.
set_false_path -from $parked_inputs -to [get_clocks CLK_HOST]

# During the march the setpoint port holds sp_valid low at a frame
# boundary, and the other outputs are static, so nothing is strobed from
# the host domain. EXTEST keeps its bound.
set_false_path -from [get_clocks CLK_HOST] -to $parked_outputs
