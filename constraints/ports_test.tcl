# Test control pins

set test_pins [get_ports {scan_en test_mode}]
set test_clock [at_mean_arrival CLK_CORE]
set test_delay [expr {0.5 * [get_property [get_clocks CLK_CORE] period]}]
set_input_delay {*}$test_clock -max $test_delay $test_pins
set_input_delay {*}$test_clock -min 0.0 $test_pins
