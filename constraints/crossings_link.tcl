# Host and core crossings

# Host-side senders: the register request toggle with its held packet
# fields and data, the tick toggle with its held sequence number, the Gray
# write pointers and ring error toggles of every ring, the setpoint port's
# Gray read pointer, the host side's active flag of the reset handshake, and
# the host BIST engine's acknowledges with their held results
set host_senders [get_cells {
  u_core.host_active*
  u_core.u_host_port.reg_req_toggle*
  u_core.u_host_port.packet_unit*
  u_core.u_host_port.packet_addr*
  u_core.u_host_port.packet_op*
  u_core.u_host_port.hold*
  u_core.u_host_port.tick_toggle*
  u_core.u_host_port.tick_seq*
  u_core.u_host_port.knot_wr_gray*
  u_core.u_host_port.cp_wr_gray*
  u_core.u_host_port.seg_wr_gray*
  u_core.u_host_port.ring_error_toggle*
  u_core.u_sp_port.sp_rd_gray*
  u_core.u_mbist_host.park_ack*
  u_core.u_mbist_host.march_ack*
  u_core.u_mbist_host.clear_ack*
  u_core.u_mbist_host.march_pass*
  u_core.u_mbist_host.march_fail_macro*
  u_core.u_mbist_host.march_fail_addr*
}]

# Core-side senders: the register acknowledge toggle with its held data,
# the Gray release and frame pointers, the registered channel status levels,
# the overflow toggle, the core side's active and stop flags of the reset
# handshake, and the core BIST engine's requests. Synthesis merges the top bit of each
# Gray release and frame pointer with the equal top bit of its binary count,
# so the counts are named too (their other bits stay inside CLK_CORE).
set core_senders [get_cells {
  u_core.core_active*
  u_core.core_stop*
  u_core.u_chan_seq.reg_ack_toggle*
  u_core.u_chan_seq.reg_rdata*
  u_core.u_chan_seq.knot_rd_gray*
  u_core.u_chan_seq.cp_rd_gray*
  u_core.u_chan_seq.seg_rd_gray*
  u_core.u_chan_seq.g_release*.knot_sent*
  u_core.u_chan_seq.g_release*.cp_sent*
  u_core.u_chan_seq.g_release*.seg_sent*
  u_core.u_chan_seq.sp_wr_count*
  u_core.u_chan_seq.sp_sent*
  u_core.u_chan_seq.sp_wr_gray*
  u_core.u_chan_seq.running*
  u_core.u_chan_seq.done*
  u_core.u_chan_seq.starved_level*
  u_core.u_chan_seq.error_level*
  u_core.u_chan_seq.sp_overflow_toggle*
  u_core.u_mbist_core.park_request*
  u_core.u_mbist_core.march_request*
  u_core.u_mbist_core.clear_request*
}]

# Bound host-to-core paths to one period of the faster clock and cut their
# hold, because each enters a synchronizer or is held until a synchronized
# toggle or acknowledge takes it
set_max_delay $core_host_bound -ignore_clock_latency -from $host_senders -to [get_clocks CLK_CORE]
set_false_path -hold -from $host_senders -to [get_clocks CLK_CORE]

# Bound core-to-host paths the same way, for the same reason
set_max_delay $core_host_bound -ignore_clock_latency -from $core_senders -to [get_clocks CLK_HOST]
set_false_path -hold -from $core_senders -to [get_clocks CLK_HOST]
