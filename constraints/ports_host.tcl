# Host and setpoint ports

set host_inputs [get_ports {host_data[*] host_valid sp_ready}]
set host_outputs [get_ports {host_ready host_irq sp_data[*] sp_valid fault}]
# Count from the clock pin, as the board does, so that the clock tree's
# insertion delay counts against the budget
set host_clock {-clock CLK_HOST}
set_input_delay {*}$host_clock -max 10.0 $host_inputs
set_input_delay {*}$host_clock -min 2.0 $host_inputs
set_output_delay {*}$host_clock -max 8.0 $host_outputs
set_output_delay {*}$host_clock -min 0.0 $host_outputs
