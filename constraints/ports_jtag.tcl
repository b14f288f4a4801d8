# JTAG port

# The board changes TDI and TMS on the falling edge of TCK, and TDO leaves
# on the falling edge, so 5 ns of each half period are the board's
# Count from the clock pin, as the board does, so that the clock tree's
# insertion delay counts against the budget
set jtag_clock {-clock TCK}
set_input_delay {*}$jtag_clock -max 55.0 [get_ports {tdi tms}]
set_input_delay {*}$jtag_clock -min 0.0 [get_ports {tdi tms}]
set_output_delay {*}$jtag_clock -max 5.0 [get_ports tdo]
set_output_delay {*}$jtag_clock -min 0.0 [get_ports tdo]
