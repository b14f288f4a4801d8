# After global routing and its repairs

# The repair on global routes strings delay chains on side paths as the
# earlier repairs do (route-9's global route added chains of 15, 13, 9 and
# 8 buffers). Remove them and their nets' routes, then repair setup by
# sizing alone and hold again, and route the changed nets
# (flow/buffer_chains.tcl).
source flow/buffer_chains.tcl
source flow/macro_diodes_route.tcl
global_route -start_incremental
set removed [remove_delay_chains "global route"]

# Add the SRAM diodes (flow/macro_diodes_route.tcl) while the changed nets are
# tracked, so that their nets are routed again with the chains' nets
place_macro_diodes "global route" 1
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt
check_placement -verbose
if {$removed > 0} {
  estimate_parasitics -global_routing
  repair_timing_helper -setup -skip_buffering
  repair_timing_helper -hold
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chain_repair.rpt
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_chains.log
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1
