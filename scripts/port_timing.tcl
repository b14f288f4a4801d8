# Timing of each signal port as the board sees it: the worst setup slack at
# the slow corner and the worst hold slack at the fast corner of the paths
# that start at an input port or end at an output port, against the budgets
# of the mode's constraints (the board's input delays and the 8 pF output
# loads). Reads CHECK_ODB, MODE_SDC and the SPEF of each corner
# (TIMING_SPEF_SLOW, TIMING_SPEF_FAST), and fails on a missing file.

source scripts/read_corners.tcl
foreach var {CHECK_ODB MODE_SDC TIMING_SPEF_SLOW TIMING_SPEF_FAST} {
  if {![info exists ::env($var)] || ![file exists $::env($var)]} {
    puts "FAIL ports: $var not given or its file not found"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} spef [list $::env(TIMING_SPEF_SLOW) $::env(TIMING_SPEF_FAST)] {
  read_spef -corner $corner $spef
}

# The clock ports start clocks, not data paths
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc worst {direction port check corner group} {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $port -path_delay $check -corner $corner -path_group [list $group]]
  } else {
    set paths [find_timing_paths -to $port -path_delay $check -corner $corner -path_group [list $group]]
  }
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc slack_text {result} {
  if {$result eq {}} {
    return "-"
  }
  return [format "%.3f" [lindex $result 0]]
}

# One row for each port and each group of paths (capturing clock, or the
# asynchronous or path-delay group) that has a path from or to it. A dash
# stands where a group has no path of that kind, as for the hold of a reset
# pin, whose hold is cut. A port with no row at all is not timed in this mode,
# as scan_en and test_mode in the functional mode, which holds them constant.
puts "Port timing, mode [file rootname [file tail $::env(MODE_SDC)]]: setup at the slow corner, hold at the fast corner, slack in ns"
puts [format "%-4s %-14s %-13s %9s %9s  %s" dir port group setup hold "worst setup path"]
set counts [dict create in 0 out 0 untimed 0]
set groups {CLK_HOST CLK_CORE TCK asynchronous {path delay}}
foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  foreach port [lsort -dictionary $names] {
    if {$port in $clock_ports} continue
    set rows 0
    foreach group $groups {
      set setup [worst $direction [get_ports $port] max slow $group]
      set hold [worst $direction [get_ports $port] min fast $group]
      if {$setup eq {} && $hold eq {}} continue
      incr rows
      set path [expr {$setup eq {} ? "" : "[lindex $setup 1] -> [lindex $setup 2]"}]
      puts [format "%-4s %-14s %-13s %9s %9s  %s" $direction $port $group [slack_text $setup] \
        [slack_text $hold] $path]
    }
    if {$rows == 0} {
      puts [format "%-4s %-14s not timed in this mode" $direction $port]
      dict incr counts untimed
    } else {
      dict incr counts $direction
    }
  }
}
puts "ports timed: [dict get $counts in] inputs, [dict get $counts out] outputs, [dict get $counts untimed] not timed"
