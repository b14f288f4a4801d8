# Functional clocks

create_clock -name CLK_CORE -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks CLK_CORE]
set_clock_uncertainty -hold 0.05 [get_clocks CLK_CORE]

create_clock -name CLK_HOST -period 20.0 [get_ports clk_host]
set_clock_uncertainty -setup 0.6 [get_clocks CLK_HOST]
set_clock_uncertainty -hold 0.05 [get_clocks CLK_HOST]

create_clock -name TCK -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 3.0 [get_clocks TCK]
set_clock_uncertainty -hold 0.05 [get_clocks TCK]

# Crossing bounds, one period of the faster clock of each pair
set core_host_bound 8.333
set tck_core_bound 8.333
set tck_host_bound 20.0
set reset_bound 8.333
