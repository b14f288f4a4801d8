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

# The router can stop in its first pass with DRT-1231, a pin without an
# access point, on cells that the repair did not touch and whose nets keep
# their wires: 28 such pins on route-5's repaired database. The pins are read
# from this session's log, and the wires of every net on their cells and of
# every net with a shape within 2 um of them are destroyed, since another
# net's kept wire can block the access that the new neighbours leave. The
# route then starts again from the guides, at most six times.
set log_file $::env(LOG_DIR)/$::env(ROUTE_REPAIR_LOG_STEM).log
set access_margin [expr {2 * [$block getDbUnitsPerMicron]}]

proc overlaps_any {shape boxes} {
  foreach box $boxes {
    lassign $box xlo ylo xhi yhi
    if {[$shape xMin] < $xhi && [$shape xMax] > $xlo && [$shape yMin] < $yhi && [$shape yMax] > $ylo} {
      return 1
    }
  }
  return 0
}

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

    # Collect the named pins' cells and the area around them
    set boxes {}
    set nets [dict create]
    set pins 0
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set cut [string last / $pin]
      set inst [$::block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, which the database does not have."
      }
      incr pins
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $::access_margin}] [expr {[$box yMin] - $::access_margin}] \
        [expr {[$box xMax] + $::access_margin}] [expr {[$box yMax] + $::access_margin}]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }

    # Add every net with a wire shape in that area
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$::block getNets] {
      if {[$net isSpecial] || [dict exists $nets [$net getName]]} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set near 0
      $path_itr begin $wire
      while {!$near && [$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
          if {[overlaps_any [$path_shape cget -shape] $boxes]} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        dict set nets [$net getName] $net
      }
    }

    set destroyed 0
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    if {$destroyed == 0} {
      error "DRT-1231 stopped the route, and no wire on or near its $pins pins was left to destroy."
    }
    puts "Route attempt $attempt: DRT-1231 on $pins pins, $destroyed wires on or near them destroyed"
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
