# Timer correlation table

# The table lists the twenty worst func setup endpoints at the slow corner by
# the sign-off, with the slack that five timers read at each of them: the
# sign-off's own report, the sign-off's SPEF timed in a session of one corner,
# the repair stage's session (both corners, its own extraction), and the
# global-route estimate with the platform's wire values and with
# flow/wire_rc.tcl. It is written to TIMER_OUT/timer_table.rst.
#
#   tclsh scripts/timer_table.tcl
#
# TIMER_BUILD names the build folder of the run (default build), TIMER_OUT the
# output folder (default build/timer). Each timer runs in an openroad session
# of its own, three at a time, which this script starts on itself with
# TIMER_SESSION set.

set build [expr {[info exists ::env(TIMER_BUILD)] ? $::env(TIMER_BUILD) : "build"}]
set out [expr {[info exists ::env(TIMER_OUT)] ? $::env(TIMER_OUT) : "build/timer"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set results $build/flow/results/ihp-sg13g2/nurbs_chip/base
set signoff_dir $build/signoff/full
set platform $flow_home/platforms/ihp-sg13g2
set kit $pdk_root/ihp-sg13g2/libs.ref
set signoff_spef $signoff_dir/parasitics/slow_1p08V_125C.spef
set repair_spef $out/repair_stage.spef
set endpoint_count 20
file mkdir $out

# Read the sign-off's func setup slacks at the slow corner, worst first
proc signoff_slacks {} {
  if {[info exists ::signoff_slacks]} {
    return $::signoff_slacks
  }
  set facts $::signoff_dir/timing/func/slow_1p08V_125C/sta.tsv
  if {![file exists $facts]} {
    puts "FAIL timer table: $facts not found"
    exit 1
  }
  set channel [open $facts]
  set slacks {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "max"} {
      lappend slacks [list [lindex $fields 5] [lindex $fields 4] [lindex $fields 6]]
    }
  }
  close $channel
  if {[llength $slacks] == 0} {
    puts "FAIL timer table: no setup slack in $facts"
    exit 1
  }
  set ::signoff_slacks [lsort -real -index 1 $slacks]
  return $::signoff_slacks
}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# Write the worst slack, the total, the failing count and each endpoint's path
proc write_figures {session corner} {
  set channel [open $::out/$session.tsv w]
  if {$corner eq ""} {
    set scene {}
    set worst [sta::worst_slack_cmd max]
    set total [sta::total_negative_slack_cmd max]
  } else {
    set scene [list -corner $corner]
    set worst [sta::worst_slack_scene [sta::find_scene $corner] max]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
  }
  # With two corners loaded the count takes an endpoint that fails in either
  set failing [sta::endpoint_violation_count max]
  puts $channel [join [list summary [ns $worst] [ns $total] $failing] \t]
  puts [format "Session %-16s worst %s ns, total %s ns, %d endpoints failing" \
    $session [ns $worst] [ns $total] $failing]
  foreach endpoint [lrange [signoff_slacks] 0 [expr {$::endpoint_count - 1}]] {
    set name [lindex $endpoint 0]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      puts $channel [join [list endpoint $name missing] \t]
      continue
    }
    set path_ends [find_timing_paths -to $pin -path_delay max {*}$scene]
    if {[llength $path_ends] == 0} {
      puts $channel [join [list endpoint $name unconstrained] \t]
      continue
    }
    set path_end [lindex $path_ends 0]
    set launch [get_property [lindex [get_property $path_end points] 0] arrival]
    puts $channel [join [list endpoint $name [ns [$path_end slack]] \
      [format %.3f $launch] [ns [$path_end data_arrival_time]] \
      [ns [$path_end target_clk_delay]] \
      [get_full_name [get_property $path_end startpoint]]] \t]
  }
  set worst_pin [string map {[ \\[ ] \\]} [lindex [lindex [signoff_slacks] 0] 0]]
  report_checks -to [get_pins $worst_pin] -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 {*}$scene > $::out/$session.rpt
  close $channel
}

proc slow_libraries {} {
  set libraries [list $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend libraries $::kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
  return $libraries
}

proc fast_libraries {} {
  set libraries [list $::platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $::platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend libraries $::kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
  }
  return $libraries
}

proc read_both_corners {} {
  define_corners slow fast
  foreach library [slow_libraries] {
    read_liberty -corner slow $library
  }
  foreach library [fast_libraries] {
    read_liberty -corner fast $library
  }
}

set session [expr {[info exists ::env(TIMER_SESSION)] ? $::env(TIMER_SESSION) : ""}]
set spef [expr {[info exists ::env(TIMER_SPEF)] ? $::env(TIMER_SPEF) : ""}]
set name [expr {[info exists ::env(TIMER_NAME)] ? $::env(TIMER_NAME) : $session}]

# Extract the routed wires as the repair stage does, after the platform's
# setRC.tcl. Its 2 ohm vias overwrite the database's cut resistances, but the
# extraction takes each via's resistance from the tech LEF's via definitions.
if {$session eq "extract"} {
  read_both_corners
  read_db $results/6_final.odb
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $repair_spef
  puts "Session extract wrote $repair_spef"
  exit
}

# Time the sign-off's SPEF in one corner, in the sign-off's order: SPEF, the
# mode's SDC, propagated clocks, and the SPEF again, because a set_load after
# the first reading is timed wrongly until the SPEF is read once more
if {$session eq "signoff"} {
  if {$spef eq ""} {
    set spef $signoff_spef
  }
  suppress_message STA 1212
  set libraries [lreplace [slow_libraries] 1 1 $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
  foreach library $libraries {
    read_liberty $library
  }
  read_db $results/6_final.odb
  read_spef $spef
  set ::clock_tree_built 1
  source constraints/func.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $spef
  write_figures $name {}
  exit
}

# Time the repair stage's way: both corners in one session, the same SPEF
# read at each, and the SDC as read_mode in flow/route_repair.tcl reads it
if {$session eq "repair"} {
  if {$spef eq ""} {
    set spef $repair_spef
  }
  read_both_corners
  read_db $results/6_final.odb
  source $platform/setRC.tcl
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  est::set_parasitics_src placement
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  write_figures $name slow
  exit
}

# Estimate from the global routes of 5_1_grt.odb, which holds its guides,
# with both corners loaded as in the flow. TIMER_RC names a file of wire
# values sourced after the platform's.
if {$session eq "global"} {
  read_both_corners
  read_db $results/5_1_grt.odb
  if {![grt::have_routes]} {
    puts "FAIL timer table: $results/5_1_grt.odb holds no global routes"
    exit 1
  }
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  if {[info exists ::env(TIMER_RC)]} {
    source $::env(TIMER_RC)
  }
  estimate_parasitics -global_routing
  write_figures $name slow
  exit
}

# Estimate the routed database from its placement alone, for the wire values
# of the placement stages. It is not in the table.
if {$session eq "placement"} {
  read_both_corners
  read_db $results/6_final.odb
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  if {[info exists ::env(TIMER_RC)]} {
    source $::env(TIMER_RC)
  }
  estimate_parasitics -placement
  write_figures $name slow
  exit
}

if {$session ne ""} {
  puts "FAIL timer table: TIMER_SESSION is $session, not extract, signoff, repair, global or placement"
  exit 1
}

# Start one session of this script in the background
proc start {name settings} {
  set command [list env TIMER_BUILD=$::build TIMER_OUT=$::out TIMER_NAME=$name {*}$settings \
    openroad -no_init -exit -threads 1 [info script] >& $::out/$name.log]
  puts "Starting session $name"
  return [open "|$command" w]
}

proc finish {name channel} {
  if {[catch {close $channel} message]} {
    puts "FAIL timer table: session $name stopped ($message), see $::out/$name.log"
    exit 1
  }
  if {![file exists $::out/$name.tsv] && $name ne "extract"} {
    puts "FAIL timer table: session $name wrote no figures, see $::out/$name.log"
    exit 1
  }
  puts "Session $name done"
}

signoff_slacks

# Run the sessions, three at a time
set first [dict create \
  extract [start extract {TIMER_SESSION=extract}] \
  one_corner [start one_corner {TIMER_SESSION=signoff}] \
  global_platform [start global_platform {TIMER_SESSION=global}]]
finish extract [dict get $first extract]
set repair [start repair_stage {TIMER_SESSION=repair}]
finish global_platform [dict get $first global_platform]
set fitted [start global_fitted {TIMER_SESSION=global TIMER_RC=flow/wire_rc.tcl}]
finish one_corner [dict get $first one_corner]
finish repair_stage $repair
finish global_fitted $fitted

# Read each session's figures
set columns {one_corner repair_stage global_platform global_fitted}
foreach column $columns {
  set channel [open $out/$column.tsv]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "summary"} {
      dict set summary $column [lrange $fields 1 3]
    } else {
      dict set slack $column [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $channel
}

# Write the table
set endpoints [lrange [signoff_slacks] 0 [expr {$endpoint_count - 1}]]
set total 0.0
set failing 0
foreach endpoint [signoff_slacks] {
  if {[lindex $endpoint 1] < 0} {
    set total [expr {$total + [lindex $endpoint 1]}]
    incr failing
  }
}
set channel [open $out/timer_table.rst w]
puts $channel ".. list-table::\n   :header-rows: 1\n"
puts $channel "   * - Endpoint\n     - Sign-off\n     - One corner\n     - Repair stage\n     - Global route, platform RC\n     - Global route, fitted RC"
foreach endpoint $endpoints {
  lassign $endpoint name signoff_slack
  puts $channel "   * - ``$name``"
  puts $channel "     - [format %.3f $signoff_slack]"
  foreach column $columns {
    if {[dict exists $slack $column $name]} {
      puts $channel "     - [dict get $slack $column $name]"
    } else {
      puts $channel "     - not read"
    }
  }
}
puts $channel "   * - Worst, total (ns), failing endpoints"
puts $channel "     - [format %.3f [lindex [lindex [signoff_slacks] 0] 1]], [format %.1f $total], $failing"
foreach column $columns {
  lassign [dict get $summary $column] worst total_column failing_column
  puts $channel "     - $worst, [format %.1f $total_column], $failing_column"
}
close $channel
puts "Wrote $out/timer_table.rst"
