# Scan lockup latches

set scan_lockups [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" scan_lockup_*]
if {[llength $scan_lockups] > 0} {
  # Bound the paths from the lockup latches to one period of the faster
  # clock and cut their hold. The latches drive only scan-data pins, which
  # the low scan_en deselects, but the timer does not carry the held scan_en
  # into the scan-data setup check, so these cross-clock paths would
  # otherwise be timed as functional ones.
  set_max_delay $core_host_bound -ignore_clock_latency -from $scan_lockups
  set_false_path -hold -from $scan_lockups
}
