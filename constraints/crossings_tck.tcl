# TAP crossings

# The TAP raises and drops the BIST request as a level
set tap_senders [get_cells {u_core.u_jtag_tap.bist_req*}]

# The core BIST engine holds its status and result until the request drops
set bist_senders [get_cells {
  u_core.u_mbist_core.bist_ready*
  u_core.u_mbist_core.bist_ack*
  u_core.u_mbist_core.bist_done*
  u_core.u_mbist_core.bist_busy*
  u_core.u_mbist_core.bist_pass*
  u_core.u_mbist_core.bist_refused*
  u_core.u_mbist_core.bist_fail_macro*
  u_core.u_mbist_core.bist_fail_port*
  u_core.u_mbist_core.bist_fail_addr*
}]

# Bound the request to one period of the faster clock and cut its hold,
# because it enters a synchronizer in the core domain
set_max_delay $tck_core_bound -ignore_clock_latency -from $tap_senders -to [get_clocks CLK_CORE]
set_false_path -hold -from $tap_senders -to [get_clocks CLK_CORE]

# Bound the status and results the same way and cut their hold, because
# the TAP synchronizes the status bits and reads the results after done
set_max_delay $tck_core_bound -ignore_clock_latency -from $bist_senders -to [get_clocks TCK]
set_false_path -hold -from $bist_senders -to [get_clocks TCK]

# Boundary-scan capture samples the host-side outputs behind the pins at an
# unrelated TCK edge, so bound it to one period of the faster clock. The
# registers' hold is cut.
set system_outputs [get_cells {
  u_core.u_host_port.host_ready*
  u_core.u_host_port.host_irq*
  u_core.u_host_port.fault*
  u_core.u_sp_port.sp_data*
  u_core.u_sp_port.sp_valid*
}]
set_max_delay $tck_host_bound -ignore_clock_latency -from $system_outputs -to [get_clocks TCK]
set_false_path -hold -from $system_outputs -to [get_clocks TCK]

# In EXTEST a pin driven at Update-DR is captured at Capture-DR, at least
# half a TCK period later, here and in the chip across the board. Bound the
# paths from the input pins to the capture cells, and from the update cells
# and the instruction to the output pins, to half a TCK period less the
# pins' own delay. One period of CLK_HOST left 4 to 5 ns in the bist mode,
# less than the pads alone take. The input pins keep their hold.
set extest_bound [expr {0.5 * [get_property [get_clocks TCK] period]}]
set system_inputs [get_ports {host_data[*] host_valid sp_ready}]
# Bound the input pins to the capture cells
set_max_delay $extest_bound -ignore_clock_latency -from $system_inputs -to [get_clocks TCK]

set boundary_drivers [get_cells {u_core.u_jtag_tap.boundary_update* u_core.u_jtag_tap.instruction*}]
set system_pins [get_ports {host_ready host_irq sp_data[*] sp_valid fault}]
# Bound the update cells and the instruction to the output pins the same way
set_max_delay $extest_bound -ignore_clock_latency -from $boundary_drivers -to $system_pins
