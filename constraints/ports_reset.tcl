# Asynchronous resets

# Each reset pin is asynchronous and released through a synchronizer, so
# its delay is bounded to one period of the fastest clock and hold is cut
set reset_pins [get_ports {rst_core_n rst_host_n trst_n}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
