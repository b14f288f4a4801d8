# Detailed route of the repaired chip, in a session of its own after
# flow/route_repair.tcl: route, repair antennas as the flow does, fill the
# rows again and write 5_route.odb

set block_start [clock seconds]
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_4_route_placed.odb
source flow/wire_rc.tcl
set block [ord::get_db_block]

# The flow's routing layers and adjustments
source flow/global_route_pre.tcl

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1 -drc_report_iter_step 5]

# The router can stop before its first pass with DRT-1231, a pin without an
# access point, on nets whose wires the repair kept: 29 such pins stopped
# the first trials of this stage on route-5's database. This retry has not
# been judged: the trials that ran it read a database without the restored
# guides (record eco-3), so the stage stays off by default. The pins are read from
# this session's log, the wires of every net on their cells destroyed, and
# the route started again from the guides, at most six times. In the third
# trial, destroying only the named pins' wires left one new pin in each
# round.
set log_file $::env(LOG_DIR)/$::env(ROUTE_REPAIR_LOG_STEM).log
proc route_with_retry {} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$::route_args} message]} {
      return
    }
    if {$attempt > 6 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set log [open $::log_file]
    set text [read $log]
    close $log
    set destroyed 0
    set pins 0
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set cut [string last / $pin]
      set inst [$::block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, which the database does not have."
      }
      incr pins
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
    }
    if {$destroyed == 0} {
      error "DRT-1231 stopped the route, and no wire of its $pins pins was left to destroy."
    }
    puts "Route attempt $attempt: DRT-1231 on $pins pins, $destroyed wires destroyed"
  }
}
route_with_retry
puts "Repair route: detailed route [expr {([clock seconds] - $block_start) / 60}] min"

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_route_repair_antennas.log
puts "Repair route: $antenna_rounds antenna rounds, [expr {([clock seconds] - $block_start) / 60}] min"

# Fill the rows again and connect the supplies of new and spare cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
puts "Repair route finished in [expr {([clock seconds] - $block_start) / 60}] min"
