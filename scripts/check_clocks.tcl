# Clock insertion and skew check

set host_insertion_limit 3.5
set skew_limit 0.6
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the slow corner and the database
set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "FAIL clocks: $odb_file not found"
  exit 1
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
puts "Reading $odb_file"
read_db $odb_file

# Time the functional mode with the tree built and the 5% late derate of the SDC
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

source scripts/parasitics.tcl

# Collect every clock sink: register clock pins and the macros' clock pins
set sinks [sta::all_registers -clock_pins]
foreach macro [get_cells -filter "is_macro"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[string match *CLK [get_property $pin lib_pin_name]]} {
      lappend sinks $pin
    }
  }
}
puts "Clock sinks: [llength $sinks]"
if {[llength $sinks] == 0} {
  puts "FAIL clocks: no clock sinks"
  exit 1
}

# Take the late arrival of the rising clock at each sink, by clock
sta::worst_slack_cmd max
array set latest {}
array set earliest {}
array set count {}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set arrival [expr {[$path arrival] * 1e9}]
    set name [get_full_name $pin]
    if {![info exists latest($clock)] || $arrival > [lindex $latest($clock) 0]} {
      set latest($clock) [list $arrival $name]
    }
    if {![info exists earliest($clock)] || $arrival < [lindex $earliest($clock) 0]} {
      set earliest($clock) [list $arrival $name]
    }
    incr count($clock)
  }
  $paths finish
}

# Judge CLK_HOST insertion and the skew of both functional clocks
set failures 0
foreach clock {CLK_HOST CLK_CORE} {
  if {![info exists latest($clock)]} {
    puts "FAIL clocks: no sink of $clock"
    incr failures
    continue
  }
  lassign $latest($clock) late late_pin
  lassign $earliest($clock) early early_pin
  set skew [expr {$late - $early}]
  puts [format "%s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" $clock $count($clock) $early $late $skew]
  puts "    latest at $late_pin"
  puts "    earliest at $early_pin"
  if {$skew > $skew_limit} {
    puts [format "FAIL %s skew %.3f ns above %.1f ns" $clock $skew $skew_limit]
    incr failures
  }
  if {$clock eq "CLK_HOST" && $late > $host_insertion_limit} {
    puts [format "FAIL CLK_HOST insertion %.3f ns above %.1f ns" $late $host_insertion_limit]
    incr failures
  }
}
puts [expr {$failures == 0 ? "PASS clocks" : "FAIL clocks: $failures limits missed"}]
exit [expr {$failures == 0 ? 0 : 1}]
