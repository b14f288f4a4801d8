# The shared parts of a repair round's route session

# The detailed route's options
proc repair_route_args {repair_out} {
  return [list -output_drc $::env(REPORTS_DIR)/${repair_out}_drc.rpt \
    -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1 -drc_report_iter_step 5]
}

# End of a repair round's route session: repair antennas as the flow's
# detailed route stage does, fill the rows again, connect the supplies of new
# and spare cells, and write the round's database. route is the command that
# routes what the antenna repair leaves unrouted.
proc finish_repair_route {route repair_out block_start} {
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    {*}$route
    incr antenna_rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${repair_out}_antennas.log
  puts "Repair route: $antenna_rounds antenna rounds, [expr {([clock seconds] - $block_start) / 60}] min"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  write_db $::env(RESULTS_DIR)/$repair_out.odb
  puts "Repair route finished in [expr {([clock seconds] - $block_start) / 60}] min"
}
