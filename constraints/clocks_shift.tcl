# Scan shift clocks

# Both functional clocks shift at 25 MHz from their own pads, in phase, so
# chains may pass from one domain to the other through lockup latches
create_clock -name CLK_CORE -period 40.0 -waveform {0.0 20.0} [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks CLK_CORE]
set_clock_uncertainty -hold 0.05 [get_clocks CLK_CORE]

create_clock -name CLK_HOST -period 40.0 -waveform {0.0 20.0} [get_ports clk_host]
set_clock_uncertainty -setup 1.2 [get_clocks CLK_HOST]
set_clock_uncertainty -hold 0.05 [get_clocks CLK_HOST]

create_clock -name TCK -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 3.0 [get_clocks TCK]
set_clock_uncertainty -hold 0.05 [get_clocks TCK]

# Crossing bounds, one period of the faster clock of each pair
set tck_core_bound 40.0
set tck_host_bound 40.0
set reset_bound 40.0
