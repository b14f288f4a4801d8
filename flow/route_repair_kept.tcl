# Route of a repair round that keeps the routed wires: only the nets that the
# round changed are routed, into the wires of all the others

set block_start [clock seconds]
set repair_out $::env(ROUTE_REPAIR_OUT)
read_db $::env(RESULTS_DIR)/${repair_out}_placed.odb
set block [ord::get_db_block]
source flow/global_route_pre.tcl

source flow/route_repair_finish.tcl
set route_args [repair_route_args $repair_out]

# Route the nets without wires. A pin left without an access point
# (DRT-1231) stops the router; the wires of every net on that pin's cell are
# then destroyed, rerouted globally, and the route is tried again, a few
# times at most.
proc route_changed {route_args} {
  set block [ord::get_db_block]
  for {set try 1} {$try <= 4} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![string match *DRT-1231* $message] || $pins eq ""} {
      utl::error FLW 35 "Detailed route failed: $message"
    }
    global_route -start_incremental
    set destroyed 0
    foreach {line pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        utl::error FLW 36 "DRT-1231 names $pin, whose cell is not found."
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    global_route -end_incremental
    puts "Repair route: DRT-1231 on [expr {[llength $pins] / 2}] pins, try $try; $destroyed more nets to route"
  }
  utl::error FLW 35 "Detailed route still stops on DRT-1231 after 4 tries."
}

route_changed $route_args
puts "Repair route: detailed route [expr {([clock seconds] - $block_start) / 60}] min"

finish_repair_route [list route_changed $route_args] $repair_out $block_start
