# Test control pins

set test_pins [get_ports {scan_en test_mode}]
# Count from the clock pin, as the board does, so that the clock tree's
# insertion delay counts against the budget
set test_clock {-clock CLK_CORE}
set test_delay [expr {0.5 * [get_property [get_clocks CLK_CORE] period]}]
set_input_delay {*}$test_clock -max $test_delay $test_pins
set_input_delay {*}$test_clock -min 0.0 $test_pins
