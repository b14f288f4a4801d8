# NURBS interpolator chip: metal-only fault ECO

include = "signoff/nurbs_chip.limits.toml"
name = "nurbs_chip-eco"
design = "$eco_design"
patience = 4

# The bench against the frozen RTL takes another copy (make eco-bench-pre)
[vars]
eco_design = "build/eco/src/design.json"

# The patched RTL is synthesized again for the equivalence check, and the
# layout is the frozen routed chip with spare gates rewired (flow/eco.tcl)
[files]
synth = "build/eco/synth/results/ihp-sg13g2/nurbs_chip/eco/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/nurbs_chip/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/nurbs_chip/eco/6_final.gds"

# Only wiring may change against the frozen chip. The function changes, so
# logic is not kept.
[frozen]
start = "build/flow/results/ihp-sg13g2/nurbs_chip/base/6_final.odb"
keep = ["placement", "base_layers", "pins", "ports", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Six nets are touched: the old D net, the stop level, overflow_status, the
# cluster's tie net and two new nets. The rest allows for a few neighbours
# that the detailed router may move.
[[goal]]
figure = "nets_rerouted"
max = 10

# Power and IR from the bench's workload run in the functional mode. Each
# rail is fed at the six core supply pads, at the end of the core ring's
# strap nearest each pad on the pad ring's rail. The two lists are printed
# by make power-sources (scripts/power_sources.tcl) from the floorplan.
[power]
workload = "test=workload"
mode = "func"
sources.VDD = [["TopMetal2", 3079.000, 1651.995], ["TopMetal2", 1207.495, 3079.000], ["TopMetal2", 2082.495, 3079.000], ["TopMetal2", 762.495, 281.000], ["TopMetal2", 2482.495, 281.000], ["TopMetal2", 281.000, 1651.995]]
sources.VSS = [["TopMetal2", 3059.000, 1678.655], ["TopMetal2", 1336.655, 3059.000], ["TopMetal2", 2211.655, 3059.000], ["TopMetal2", 931.655, 301.000], ["TopMetal2", 2651.655, 301.000], ["TopMetal2", 301.000, 1678.655]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# The kit's corners, each with the pads' Liberty view
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The SRAM models behave as the kit's and can plant stuck read bits
# (+sram_stuck), so that the bench sees the memory test fail
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["build/eco/src/tb/sram_2p_512x32_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/eco/src/tb/sram_2p_256x32_model.sv"]

# The kit's extra rules are left out of every run, as a release leaves them
# out above 10,000 cells. On this 3.36 mm die one of the extra decks runs flat
# on one thread and had not finished after 2 h 38 min (run route-5); the main
# decks, the density deck and the other five extra decks found no counted
# marker there.
[decks]
extra_rules = false

[[timing.macro_pin]]
name = ["u_pad_host_ready/pad", "u_pad_host_irq/pad", "u_pad_sp_data_*/pad", "u_pad_sp_valid/pad", "u_pad_fault/pad", "u_pad_tdo/pad"]
reason = "The output pads drive the board's 8 pF, above their Liberty limit of 2.1 to 2.6 pF; their tables reach 30 pF"

# Host and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_port.knot_wr_gray*", "u_core.u_host_port.cp_wr_gray*", "u_core.u_host_port.seg_wr_gray*", "u_core.u_sp_port.sp_rd_gray*"]
reason = "Free-running Gray write and read pointers, one bit changes per update"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_chan_seq.knot_rd_gray*", "u_core.u_chan_seq.cp_rd_gray*", "u_core.u_chan_seq.seg_rd_gray*", "u_core.u_chan_seq.sp_wr_gray*", "u_core.u_chan_seq.g_release*.knot_sent*", "u_core.u_chan_seq.g_release*.cp_sent*", "u_core.u_chan_seq.g_release*.seg_sent*", "u_core.u_chan_seq.sp_sent*"]
reason = "Free-running Gray release and frame pointers, one bit changes per update. Synthesis merges each pointer's top bit with the equal top bit of its binary count, which then names the register"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_port.reg_req_toggle*", "u_core.u_host_port.tick_toggle*", "u_core.u_host_port.ring_error_toggle*", "u_core.u_chan_seq.reg_ack_toggle*", "u_core.u_chan_seq.sp_overflow_toggle*"]
reason = "Toggle handshakes: a request or event flips one level per transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_chan_seq.done*", "u_core.u_chan_seq.starved_level*", "u_core.u_chan_seq.error_level*"]
reason = "Channel status levels, each registered in CLK_CORE and held for many cycles. The running flags stay in CLK_CORE, since the host side reads STATUS.RUNNING through the register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.core_active*", "u_core.host_active*", "u_core.core_stop*"]
reason = "Active flags and the core's stop flag of the sequenced reset, levels that change only when a functional reset pin changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_port.packet_unit*", "u_core.u_host_port.packet_addr*", "u_core.u_host_port.packet_op*", "u_core.u_host_port.hold*", "u_core.u_host_port.tick_seq*", "u_core.u_chan_seq.reg_rdata*"]
reason = "Held with their toggle and taken only after the synchronized toggle changes"

# BIST handshakes between TCK and the functional domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.bist_req*", "u_core.u_mbist_core.*bist_ready*", "u_core.u_mbist_core.*bist_ack*", "u_core.u_mbist_core.*bist_done*", "u_core.u_mbist_core.*bist_busy*", "u_core.u_mbist_core.*park_request*", "u_core.u_mbist_core.*march_request*", "u_core.u_mbist_core.*clear_request*", "u_core.u_mbist_host.*park_ack*", "u_core.u_mbist_host.*march_ack*", "u_core.u_mbist_host.*clear_ack*"]
reason = "Level request and acknowledge whose idle state is both sides' reset state"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist_core.*bist_pass*", "u_core.u_mbist_core.*bist_refused*", "u_core.u_mbist_core.*bist_fail_*", "u_core.u_mbist_host.*march_pass*", "u_core.u_mbist_host.*march_fail_*"]
reason = "BIST results held until the request drops, read after the synchronized acknowledge or done"

# Boundary scan
[[crossing]]
scheme = "other"
from = ["host_data", "host_valid", "sp_ready", "rst_core_n", "rst_host_n"]
to = ["u_core.u_jtag_tap.dr_shift*"]
reason = "Input cells capture their pins at Capture-DR. In EXTEST a pin last changed at the board's Update-DR, at least half a TCK period earlier, and its path is bounded to no more than that. Under SAMPLE the pins are live, so a cell can take either value of a bit that changes at the capture edge, and the next TCK edge that reads the cell comes at least 50 ns later"

[[crossing]]
scheme = "other"
from = ["u_core.u_host_port.host_ready", "u_core.u_host_port.host_irq", "u_core.u_host_port.fault", "u_core.u_sp_port.sp_data", "u_core.u_sp_port.sp_valid"]
to = ["u_core.u_jtag_tap.dr_shift*"]
reason = "Output cells capture the CLK_HOST registers behind the pins at an unrelated TCK edge, over paths with a maximum delay and their hold cut. Nothing stops these registers at the capture, so a bit that changes at that edge can be taken either way and sp_data can be captured partly old and partly new. The next TCK edge that reads the cell comes at least 50 ns later"

[[crossing]]
scheme = "other"
from = ["u_core.u_jtag_tap.boundary_update", "u_core.u_jtag_tap.instruction"]
to = ["host_ready", "host_irq", "sp_data", "sp_valid", "fault"]
reason = "The update stage reaches the output pins only in EXTEST, where the board captures them with TCK at its own Capture-DR, at least half a TCK period after Update-DR, and the paths are bounded to that. The instruction changes only at Update-IR, and entering or leaving EXTEST hands the pins between the core and the update stage"

# Resets
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_host_n", "trst_n"]
reason = "In test mode every asynchronous reset comes straight from its pin, held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
modes = ["func", "bist"]
from = ["rst_core_n", "rst_host_n"]
to = ["u_core.u_core_pin_sync.*", "u_core.u_host_pin_sync.*"]
reason = "Each functional reset pin is also seen by the other domain through a two-flop synchronizer, which stops that domain before the reset asserts"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_core_n", "rst_host_n", "trst_n"]
reason = "Asserted asynchronously, for rst_core_n and rst_host_n only once the other domain has stopped, and released through a two-flop synchronizer in each domain"

# The march parks the host and setpoint ports
[[crossing]]
scheme = "static"
modes = ["bist"]
from = ["host_data", "host_valid", "sp_ready"]
reason = "During the march the host port holds host_ready low and ignores these pins"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Scan flops and chains are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Scan lockup latches (sg13g2_dllrq_1), one wherever a chain passes between CLK_HOST and CLK_CORE. Each is open while the launching flop's clock is low, so the next flop still takes the old bit when its own clock arrives late. They feed only scan-data pins"

# Code that no input reaches
[[coverage.exclude]]
module = "chan_seq"
text = ["end else if (reg_unit_q == 4'hF) begin"]
reason = "The host port forwards only accesses to units 0 to 5 and to the cycle counters of unit 15, so the else arm is never taken"
