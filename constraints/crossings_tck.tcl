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

# Boundary-scan capture samples the system pins and the host-side outputs
# behind them at an unrelated TCK edge, so bound it to one period of the
# faster clock; the registers' hold is cut, the pins keep theirs
set system_outputs [get_cells {
  u_core.u_host_port.host_ready*
  u_core.u_host_port.host_irq*
  u_core.u_host_port.fault*
  u_core.u_sp_port.sp_data*
  u_core.u_sp_port.sp_valid*
}]
set system_inputs [get_ports {host_data[*] host_valid sp_ready}]
set_max_delay $tck_host_bound -ignore_clock_latency -from $system_outputs -to [get_clocks TCK]
set_false_path -hold -from $system_outputs -to [get_clocks TCK]
set_max_delay $tck_host_bound -ignore_clock_latency -from $system_inputs -to [get_clocks TCK]

# In EXTEST the update register and instruction drive the output pins,
# whose budget counts from CLK_HOST, so bound those paths the same way
set boundary_drivers [get_cells {u_core.u_jtag_tap.boundary_update* u_core.u_jtag_tap.instruction*}]
set system_pins [get_ports {host_ready host_irq sp_data[*] sp_valid fault}]
set_max_delay $tck_host_bound -ignore_clock_latency -from $boundary_drivers -to $system_pins
