# Asynchronous resets

# Each reset pin is asynchronous. In the func and bist modes it is released
# through a synchronizer, so its delay is bounded to one period of the
# fastest clock and hold is cut. In shift mode test_mode takes every reset
# straight from its pin to the flops, and the tester must hold the pins
# inactive while the chains shift, so the same bound stands there and no
# recovery or removal check applies.
set reset_pins [get_ports {rst_core_n rst_host_n trst_n}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
