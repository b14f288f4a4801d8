# NURBS interpolator chip: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the 32,000-cell estimate
cells = 64000

# Functional clocks
[[timing.clock]]
name = ["CLK_CORE"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["CLK_HOST"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Memory BIST at 120 MHz on both clock pins, since each SRAM port keeps its own clock
[[timing.clock]]
name = ["CLK_CORE", "CLK_HOST"]
modes = ["bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz on both functional clock pins
[[timing.clock]]
name = ["CLK_CORE", "CLK_HOST"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["TCK"]
modes = ["func", "shift", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Host and setpoint ports, system-synchronous on CLK_HOST
[[timing.port]]
name = ["host_*", "sp_*", "fault"]
modes = ["func"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 8.0]
load_ff = 8000.0

# JTAG: the chip has 45% of the TCK period on every path. TDI and TMS
# change on the falling edge at the board and are sampled on the rising
# edge; TDO changes on the falling edge and is sampled on the rising edge.
[[timing.port]]
name = ["tdi", "tms"]
modes = ["func", "shift", "bist"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = ["tdo"]
modes = ["func", "shift", "bist"]
output_pct = [0.0, 5.0]

# Every other port, scan in and out in shift mode, and the parked ports in bist mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 8000.0

# 2% per rail at 1.25 times the workload's power; static drop scales with current
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Servo throughput at two evaluator lanes, the count set after the first
# synthesis, where the correction and channel bounds are 140 and 608 cycles
[[goal]]
figure = "bench_max_step_cycles"
max = 140

[[goal]]
figure = "bench_max_channel_cycles"
max = 608

[[goal]]
figure = "bench_max_tick_cycles"
max = 3750

# Outline at RTL freeze: a 3,360 um square die around a core sized for 53%
# utilization at the end of the flow
[[goal]]
figure = "die_area_um2"
max = 11289600
