# Timing exception counts

set counter_script [file normalize [info script]]
set root [file dirname [file dirname $counter_script]]
cd $root

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Stop on anything that can't be counted
proc fail {message} {
  puts "FAIL exceptions: $message"
  exit 1
}

set out_dir [setting EXCEPTION_OUT build/exceptions]
set odb_file [setting EXCEPTION_ODB build/flow/results/ihp-sg13g2/nurbs_chip/base/6_final.odb]
set spef_file [setting EXCEPTION_SPEF build/signoff/full/parasitics/slow_1p08V_125C.spef]
set run_name [setting EXCEPTION_RUN "an unnamed run"]
set table_file [setting EXCEPTION_TABLE doc/exceptions.inc]
set big_count 100000000

# Commands that this count reads, and exception forms that it refuses
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set constant_commands {set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing}
set refused_commands {set_data_check set_sense set_clock_sense set_max_time_borrow unset_path_exceptions
  set_disable_inferred_clock_gating set_disable_clock_gating_check reset_path}

# Proofs and assertions that stand for paths relaxed inside one clock, by
# the site of the exception's first line
set proofs {
  constraints/ports_parked.tcl:17 {The bench check march_window_check (tb/bench_tests.svh, run test=bist) fails if host_ready rises while the memory test runs, so no host word is taken. bist_with_held_packet offers three knots at the port through a march. sp_ready moves no beat while sp_valid is low.}
  constraints/ports_parked.tcl:22 {The bench check march_window_check (tb/bench_tests.svh, run test=bist) fails if host_ready or sp_valid rises, or host_irq or fault changes, while the memory test runs. sp_data is not strobed while sp_valid is low.}
}

# Split an exception's arguments into its value, options and objects, and
# refuse any form that the count below can't take
proc parse {command site arguments} {
  switch -- $command {
    set_false_path {
      set keys {-from -through -to -comment}
      set switches {-setup -hold}
      set positionals 0
    }
    set_multicycle_path {
      set keys {-from -through -to -comment}
      set switches {-setup -hold -start -end}
      set positionals 1
    }
    set_max_delay - set_min_delay {
      set keys {-from -through -to -comment}
      set switches {-ignore_clock_latency}
      set positionals 1
    }
    set_clock_groups {
      set keys {-group -name -comment}
      set switches {-asynchronous -logically_exclusive -physically_exclusive -allow_paths}
      set positionals 0
    }
    set_case_analysis {
      set keys {}
      set switches {}
      set positionals 2
    }
    default {
      set keys {}
      set switches {}
      set positionals 1
    }
  }
  set options {}
  set filter {}
  set groups {}
  set words {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $switches} {
        lappend options $word
      } elseif {$word in $keys} {
        incr at
        if {$at >= [llength $arguments]} {
          fail "$site: $command $word has no value"
        }
        set objects [lindex $arguments $at]
        if {$word in {-from -through -to -group} && [llength $objects] == 0} {
          fail "$site: $command $word is empty, which would widen the exception"
        }
        if {$word eq "-group"} {
          lappend groups $objects
        } elseif {$word ne "-comment" && $word ne "-name"} {
          lappend filter $word $objects
        }
      } else {
        fail "$site: $command $word is a form that this count does not read"
      }
    } else {
      lappend words $word
    }
  }
  if {[llength $words] != $positionals} {
    fail "$site: $command takes $positionals plain arguments, found [llength $words]"
  }
  set value {}
  set objects {}
  if {$command eq "set_case_analysis"} {
    lassign $words value objects
  } elseif {$command in $::constant_commands} {
    set objects [lindex $words 0]
  } else {
    set value [lindex $words 0]
  }
  if {$command in $::constant_commands && [llength $objects] == 0} {
    fail "$site: $command names no object"
  }
  if {$command eq "set_case_analysis" && $value ni {0 1 zero one rise rising fall falling}} {
    fail "$site: set_case_analysis value $value is a form that this count does not read"
  }

  # Take the side of the check that the exception changes
  if {$command eq "set_max_delay"} {
    set side max
  } elseif {$command eq "set_min_delay"} {
    set side min
  } elseif {"-hold" in $options && "-setup" ni $options} {
    set side min
  } elseif {$command eq "set_false_path" && "-setup" in $options && "-hold" ni $options} {
    set side max
  } else {
    set side min_max
  }
  return [dict create command $command site $site arguments $arguments value $value options $options \
    filter $filter groups $groups objects $objects side $side]
}

# Find the SDC line that made the call
proc caller_site {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] eq $::counter_script} continue
    set file [dict get $frame file]
    if {[string first $::root/ $file] == 0} {
      set file [string range $file [string length $::root/] end]
    }
    return $file:[dict get $frame line]
  }
  return "unknown line"
}

# Write a count with thousands separators
proc number {value} {
  return [regsub -all {\d(?=(\d{3})+$)} $value {&,}]
}

# Note an exception while the SDC is read, and hold it back
proc record {command args} {
  set site [caller_site]
  if {$command in $::refused_commands} {
    fail "$site: $command is an exception form that this count does not read"
  }
  lappend ::exceptions [parse $command $site $args]
}

# Name the clocks of a register that an unconstrained path ends at
proc end_clocks {pin} {
  if {[$pin is_top_level_port]} {
    return unclocked
  }
  set instance [$pin instance]
  if {[info exists ::instance_clocks($instance)]} {
    return $::instance_clocks($instance)
  }
  set names {}
  foreach clock_pin [get_pins -of_objects $instance] {
    if {![get_property $clock_pin is_register_clock]} continue
    foreach clock [get_property $clock_pin clocks] {
      lappend names [get_name $clock]
    }
  }
  if {[llength $names] == 0} {
    set names unclocked
  }
  set ::instance_clocks($instance) [lsort -unique $names]
  return $::instance_clocks($instance)
}

# Tell a checked endpoint, a register or macro pin with a timing check or an
# output, from the other pins where an unconstrained path stops (antenna
# diodes, pad bond pins, gate inputs behind a constant)
proc checked {pin} {
  if {[$pin is_top_level_port]} {
    return [expr {[sta::pin_direction $pin] ne "input"}]
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      if {[regexp {setup|hold|recovery|removal|nochange} [[$edges next] role]]} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# Count the checked endpoints with a path through the filter on one side,
# every pin where such a path stops, and the endpoints of each launch and
# capture clock pair
proc count_ends {site side filter} {
  if {[catch {find_timing_paths -unconstrained -path_delay $side -group_path_count $::big_count \
      -endpoint_path_count 1 {*}$filter} ends]} {
    fail "$site: paths can't be found: $ends"
  }

  # Read every path end before looking at the pins, since a clock query
  # can update the timer and free the ends
  set found {}
  foreach end $ends {
    set launch [get_property $end startpoint_clock]
    set capture [$end target_clk]
    lappend found [list [$end pin] [expr {$launch in {NULL {}} ? "unclocked" : [get_name $launch]}] \
      [expr {$capture in {NULL {}} ? "" : [get_name $capture]}]]
  }
  set pins {}
  set stops {}
  set pairs {}
  foreach item $found {
    lassign $item pin launch capture
    set name [get_full_name $pin]
    dict set stops $name 1
    if {![dict exists $::checked_pins $name]} {
      dict set ::checked_pins $name [checked $pin]
    }
    if {![dict get $::checked_pins $name]} continue
    set captures [expr {$capture eq "" ? [end_clocks $pin] : $capture}]
    foreach capture $captures {
      dict set pairs "$launch>$capture" $name 1
    }
    dict set pins $name 1
  }
  set counts {}
  dict for {pair names} $pairs {
    lappend counts $pair:[dict size $names]
  }
  return [list $pins [dict size $stops] [lsort $counts]]
}

if {![info exists ::env(EXCEPTION_MODE)]} {
  if {[info exists ::env(EXCEPTION_SDC)]} {
    fail "EXCEPTION_SDC replaces one mode's SDC, so it needs EXCEPTION_MODE"
  }
  set modes [setting EXCEPTION_MODES "func shift bist"]
  file mkdir $out_dir

  # Wait for a session and show its progress
  proc finish {session} {
    lassign $session mode channel
    while {[gets $channel line] >= 0} {
      puts "$mode: $line"
    }
    if {[catch {close $channel} message]} {
      fail "the $mode session failed"
    }
  }

  # Run one session per mode, two at a time
  set running {}
  foreach mode $modes {
    if {[llength $running] == 2} {
      finish [lindex $running 0]
      set running [lrange $running 1 end]
    }
    file delete $out_dir/$mode.tsv
    set ::env(EXCEPTION_MODE) $mode
    puts "Starting the $mode session"
    lappend running [list $mode [open "|openroad -no_init -no_splash -exit -threads 1 $counter_script 2>@1" r]]
  }
  unset ::env(EXCEPTION_MODE)
  foreach session $running {
    finish $session
  }

  # Read the counts of every mode
  set sites {}
  foreach mode $modes {
    set channel [open $out_dir/$mode.tsv]
    set ended 0
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        exception {
          lassign $fields - site command options value side count stops pairs objects
          dict set sites $site command $command
          dict set sites $site options $options
          dict set sites $site value $mode $value
          dict set sites $site count $mode $count
          dict set sites $site pairs $mode $pairs
          dict set sites $site objects $objects
        }
        timed - timed_stops - distinct - sum - stop_sum {
          set totals([lindex $fields 0],$mode) [lindex $fields 1]
        }
        end {
          set ended 1
        }
      }
    }
    close $channel
    if {!$ended} {
      fail "$out_dir/$mode.tsv has no end line"
    }
  }

  # Take each line's text and the comment paragraph above it
  proc source_line {site} {
    regexp {^(.*):(\d+)$} $site -> file number
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set text [string trim [lindex $lines $number-1]]
    set reason {}
    for {set at [expr {$number - 2}]} {$at >= 0} {incr at -1} {
      set line [string trim [lindex $lines $at]]
      if {$line eq ""} break
      if {[string match #* $line]} {
        set reason [linsert $reason 0 [string trim [string range $line 1 end]]]
      }
    }
    return [list $text [join $reason " "]]
  }

  # Group lines that act on the same objects in one file, and case
  # analysis of the same pin and value in any mode
  set groups {}
  dict for {site facts} $sites {
    lassign [source_line $site] text reason
    dict set sites $site text $text
    dict set sites $site reason $reason
    set command [dict get $facts command]
    if {$command in $constant_commands} {
      set key [list $command $text]
    } else {
      set tokens [lrange [regexp -all -inline {\S+} $text] 1 end]
      if {$command in {set_multicycle_path set_max_delay set_min_delay}} {
        set at [lsearch -regexp $tokens {^[^-]|^-[0-9.]+$}]
        set tokens [lreplace $tokens $at $at]
      }
      set kept {}
      foreach token $tokens {
        if {$token ni {-hold -setup -ignore_clock_latency -start -end}} {
          lappend kept $token
        }
      }
      set filter [join $kept " "]
      set key [list [lindex [split $site :] 0] $filter]
      dict set sites $site filter $filter
    }
    dict lappend groups $key $site
  }

  proc cell {text} {
    return [string map {\n " "} $text]
  }

  # Write the table
  set channel [open $table_file w]
  set database [regsub {^.*?(build/)} $odb_file {\1}]
  puts $channel ".. Generated by scripts/exception_counts.tcl on $run_name ($database). Do not edit."
  puts $channel ""
  puts $channel ".. list-table:: Timing exceptions of the sign-off modes, $run_name"
  puts $channel "   :header-rows: 1"
  puts $channel "   :widths: 16 20 7 7 7 23 20"
  puts $channel ""
  puts $channel "   * - Exception"
  puts $channel "     - Covers"
  foreach mode $modes {
    puts $channel "     - $mode"
  }
  puts $channel "     - Reason"
  puts $channel "     - Proof or assertion"
  set unproved {}
  set ordered {}
  foreach kind [list $constant_commands $path_commands] {
    dict for {key members} $groups {
      if {[dict get $sites [lindex $members 0] command] in $kind} {
        lappend ordered $members
      }
    }
  }
  foreach members $ordered {
    set first [lindex $members 0]
    set command [dict get $sites $first command]

    # Name each line with its options and value by mode
    set names {}
    foreach site $members {
      set values {}
      dict for {mode value} [dict get $sites $site value] {
        dict lappend values $value $mode
      }
      set label "[dict get $sites $site command]"
      foreach option [dict get $sites $site options] {
        append label " $option"
      }
      if {[dict size $values] == 1 && [lindex [dict keys $values] 0] ne ""} {
        append label " [lindex [dict keys $values] 0] ns"
      } elseif {[dict size $values] > 1} {
        set parts {}
        dict for {value in_modes} $values {
          lappend parts "$value ns in [join $in_modes { and }]"
        }
        append label " ([join $parts {, }])"
      }
      lappend names "``[file tail $site]`` $label"
    }
    if {$command in $constant_commands} {
      set names [list "[join [lmap site $members { string cat ``[file tail $site]`` }] { and }]\
        ``[dict get $sites $first text]``"]
    }

    # Describe the objects and the clock pairs
    set pairs {}
    set inside {}
    set clocked 0
    foreach site $members {
      dict for {mode list} [dict get $sites $site pairs] {
        foreach pair [split $list " "] {
          if {$pair eq ""} continue
          lassign [split [lindex [split $pair :] 0] >] launch capture
          dict set pairs "$launch to $capture" 1
          if {$launch ne "unclocked"} {
            set clocked 1
          }
          if {$launch eq $capture && $launch ne "unclocked" && $command ni $constant_commands} {
            dict set inside $launch 1
          }
        }
      }
    }
    if {$command in $constant_commands} {
      set covers "Endpoints with a path from the pin before it is held."
    } else {
      set covers "``[dict get $sites $first filter]`` ([dict get $sites $first objects])."
    }
    if {[dict size $pairs]} {
      append covers " Paths [join [dict keys $pairs] {, }]."
    }

    # Give each mode's count, or both lines' counts where they differ
    set counts {}
    foreach mode $modes {
      set numbers {}
      foreach site $members {
        if {[dict exists $sites $site count $mode]} {
          lappend numbers [number [dict get $sites $site count $mode]]
        }
      }
      if {[llength $numbers] == 0} {
        lappend counts "not set"
      } elseif {[llength [lsort -unique $numbers]] == 1} {
        lappend counts [lindex $numbers 0]
      } else {
        lappend counts [join $numbers " and "]
      }
    }

    # Name the proof of a relaxation inside one clock
    if {$command in $constant_commands} {
      set proof "Not needed, a mode setting"
    } elseif {[dict size $inside]} {
      if {[dict exists $proofs $first]} {
        set proof [dict get $proofs $first]
      } else {
        set proof "None. No proof or testbench assertion exists for the paths inside [join [dict keys $inside] { and }]."
        lappend unproved $first
      }
    } elseif {!$clocked} {
      set proof "Not needed, the paths start at unclocked pins"
    } else {
      set proof "Not needed, every path crosses between clocks"
    }

    puts $channel "   * - [cell [join $names {, }]]"
    puts $channel "     - [cell $covers]"
    foreach count $counts {
      puts $channel "     - $count"
    }
    puts $channel "     - [cell [dict get $sites $first reason]]"
    puts $channel "     - [cell $proof]"
  }

  # Total the modes, counted both ways
  puts $channel ""
  puts $channel ".. list-table:: Endpoint totals by mode, $run_name"
  puts $channel "   :header-rows: 1"
  puts $channel "   :widths: 52 12 12 12 12"
  puts $channel ""
  puts $channel "   * - Endpoints"
  foreach mode $modes {
    puts $channel "     - $mode"
  }
  puts $channel "     - All modes"
  foreach {kind label} {
    timed "Checked endpoints timed on the setup side, with every exception applied"
    timed_stops "Pins where a setup path ends, with every exception applied"
    distinct "Checked endpoints under at least one path exception"
    sum "Checked endpoints summed over the path exception lines"
    stop_sum "Pins where a covered path ends, summed over the path exception lines"
  } {
    puts $channel "   * - $label"
    set total 0
    foreach mode $modes {
      puts $channel "     - [number $totals($kind,$mode)]"
      incr total $totals($kind,$mode)
    }
    puts $channel "     - [number $total]"
  }
  close $channel
  foreach site $unproved {
    puts "NOTE exceptions: $site relaxes paths inside one clock, and no proof or assertion is named for it"
  }
  puts "Wrote $table_file"
  exit 0
}

# Count one mode
set mode $::env(EXCEPTION_MODE)
set sdc_file [setting EXCEPTION_SDC constraints/$mode.sdc]
foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

# Read the slow corner, the database and its parasitics
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
puts "Reading $odb_file"
read_db $odb_file
puts "Reading $spef_file"
read_spef $spef_file

# Read the mode's SDC with every exception held back
set wrapped {}
foreach command [concat $path_commands $constant_commands $refused_commands] {
  if {[info commands ::$command] eq ""} continue
  rename ::$command {}
  interp alias {} ::$command {} ::record $command
  lappend wrapped $command
}
set exceptions {}
puts "Reading $sdc_file"
set ::clock_tree_built 1
if {[catch {source $sdc_file} message]} {
  fail "$sdc_file can't be read: $message"
}
foreach command $wrapped {
  interp alias {} ::$command {}
  interp alias {} ::$command {} ::sta::$command
}
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "Exception lines: [llength $exceptions]"
suppress_message STA 1010

# Count each constant from its pin before it is held, then hold it
set rows {}
set checked_pins {}
foreach exception $exceptions {
  dict with exception {}
  if {$command ni $constant_commands} continue
  set starts -from
  foreach object $objects {
    if {$command eq "set_disable_timing" || [sta::object_type $object] ne "Port"} {
      set starts -through
    }
  }
  lassign [count_ends $site min_max [list $starts $objects]] pins stops pairs
  puts [format "%-40s %-20s %-7s %7d endpoints, %d path stops" $site $command min_max [dict size $pins] $stops]
  lappend rows [list $site $command $options $value min_max [dict size $pins] $stops $pairs [llength $objects]]
  if {[catch {::sta::$command {*}$arguments} message]} {
    fail "$site: $message"
  }
}

# Count each path exception on its own side, with none of them applied
set excepted {}
set line_sum 0
set stop_sum 0
foreach exception $exceptions {
  dict with exception {}
  if {$command ni $path_commands} continue
  set filters [list $filter]
  if {$command eq "set_clock_groups"} {
    set filters {}
    foreach one $groups {
      foreach other $groups {
        if {$one ne $other} {
          lappend filters [list -from $one -to $other]
        }
      }
    }
  }
  set pins {}
  set stops 0
  set pairs {}
  foreach one $filters {
    lassign [count_ends $site $side $one] found found_stops found_pairs
    set pins [dict merge $pins $found]
    incr stops $found_stops
    set pairs [concat $pairs $found_pairs]
  }
  set sizes {}
  foreach {key objects} $filter {
    set kinds {}
    foreach object $objects {
      set type [sta::object_type $object]
      dict incr kinds [expr {[dict exists {Instance cell Port port Pin pin Clock clock} $type] ?
        [dict get {Instance cell Port port Pin pin Clock clock} $type] : [string tolower $type]}]
    }
    set parts {}
    dict for {kind count} $kinds {
      lappend parts "[number $count] $kind[expr {$count == 1 ? "" : "s"}]"
    }
    lappend sizes "$key [join $parts { and }]"
  }
  puts [format "%-40s %-20s %-7s %7d endpoints, %d path stops, %s" $site $command $side [dict size $pins] $stops $pairs]
  lappend rows [list $site $command $options $value $side [dict size $pins] $stops $pairs [join $sizes ", "]]
  set excepted [dict merge $excepted $pins]
  incr line_sum [dict size $pins]
  incr stop_sum $stops
}

# Apply every path exception in its order, and count what stays timed
foreach exception $exceptions {
  dict with exception {}
  if {$command ni $path_commands} continue
  if {[catch {::sta::$command {*}$arguments} message]} {
    fail "$site: $message"
  }
}
set timed {}
set timed_checked 0
set timed_pins [lmap end [find_timing_paths -path_delay max -group_path_count $big_count -endpoint_path_count 1] {
  $end pin
}]
foreach pin $timed_pins {
  set name [get_full_name $pin]
  if {[dict exists $timed $name]} continue
  dict set timed $name 1
  if {![dict exists $checked_pins $name]} {
    dict set checked_pins $name [checked $pin]
  }
  incr timed_checked [dict get $checked_pins $name]
}
puts "Timed: [dict size $timed] path ends, $timed_checked checked endpoints"
puts "Under a path exception: [dict size $excepted] endpoints, line sums $line_sum endpoints and $stop_sum path stops"

# Write the counts
file mkdir $out_dir
set channel [open $out_dir/$mode.tsv w]
foreach row $rows {
  puts $channel [join [concat exception $row] \t]
}
puts $channel "timed\t$timed_checked"
puts $channel "timed_stops\t[dict size $timed]"
puts $channel "distinct\t[dict size $excepted]"
puts $channel "sum\t$line_sum"
puts $channel "stop_sum\t$stop_sum"
puts $channel "end"
close $channel
puts "Wrote $out_dir/$mode.tsv"
