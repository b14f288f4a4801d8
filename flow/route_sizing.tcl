# Sizing of the routed chip: the last setup, slew and load misses, mended on
# the routed wires by larger cells of the same kind, as an ECO that keeps
# every other cell and wire
#
# The repair stage (flow/route_repair.tcl) judges the nets that it makes or
# changes on estimates, and routes the repaired placement afresh, so its
# result misses where those nets come out longer (records eco-6 and eco-7).
# This stage reads the routed chip's own extraction, scaled per corner as
# the sign-off scales it. It first delays the clock of sinks that arrive
# too early for the skew target with delay chains, as flow/clock_balance.tcl
# does, and then swaps cells on failing paths and on nets over their slew or
# load limit for larger ones of the same function and pins, and the balance
# chains' delay cells on a failing path's clock for faster or slower ones.
# No other cell is added or removed. Only swapped and new cells are
# legalized, and only the nets on their pins are routed again, into the kept
# wires of every other net. New nets are timed without wires until then.
#
# SIZING_STEP chooses the session: extract (the routed wires to SPEF, in a
# session of its own, since extraction rewrites the wires in memory and the
# router then stops on them) or size (the swaps, the legalization and the
# route). SIZING_IN and SIZING_OUT name the round's databases. The stage
# runs two rounds: the first reads the repair stage's route (5_route) and
# writes 5_5_sized; the second reads the first round's own route and writes
# 6_1_fill, the final stage's input. A round times its new nets without
# wires until its route, so its result can miss by what those wires add;
# the second round reads them routed.

set block_start [clock seconds]
set sizing_step $::env(SIZING_STEP)
if {$sizing_step ni {extract size}} {
  utl::error FLW 50 "SIZING_STEP is $sizing_step, not extract or size."
}
set sizing_out $::env(SIZING_OUT)
set sizing_in $::env(RESULTS_DIR)/$::env(SIZING_IN).odb
set sizing_spef $::env(RESULTS_DIR)/$::env(SIZING_IN).spef

if {$sizing_step eq "extract"} {
  read_db $sizing_in
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $sizing_spef
  puts "Sizing: extraction written in [expr {[clock seconds] - $block_start}] s"
  exit
}

# The swaps aim at this setup slack at the slow corner, so that the route of
# the swapped cells' nets has some room
set sizing_margin 0.03
# A swap must not take hold below this slack at the fast corner
set hold_floor 0.02
set sizing_passes 3
# The cells tried in a pass, worst path first
set sizing_cells 800
# The skew target per clock, under the limit of 0.6 ns (scripts/check_clocks.tcl)
# for the route of the new and changed nets; early sinks are delayed to
# this far below their clock's latest sink
set skew_target 0.50
set balance_aim 0.35

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $sizing_in
source flow/wire_rc.tcl
set block [ord::get_db_block]
source flow/global_route_pre.tcl

# Every change from here on is tracked by the global router
global_route -start_incremental
puts "Sizing: incremental global route started, [expr {[clock seconds] - $block_start}] s"

# Read a mode on the extraction. No parasitics source is set, so a swap
# keeps each net's extracted wires and no net is estimated.
proc read_mode {mode} {
  if {[llength [all_clocks]] > 0} {
    sta::clear_sta
    namespace eval ::clock_arrival {
      set referenced {}
    }
  }
  read_corner_spef $::sizing_spef
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  # A swap keeps the mode's hold at the floor, or where it was if it was
  # lower
  set ::mode_hold_floor [expr {min($::hold_floor, [hold_worst])}]
}

proc setup_figures {} {
  set scene [sta::find_scene slow]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}

proc hold_worst {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
}

proc report_figures {mode label} {
  lassign [setup_figures] wns tns
  puts [format "Sizing %-6s %-5s setup %7.3f ns, TNS %8.3f ns, %d endpoints; hold (fast) %7.3f ns; slew %d, load %d" \
    $label $mode $wns $tns [sta::endpoint_violation_count max] [hold_worst] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The timer's cell of a database instance. Database names escape the
# brackets of generated names, the timer's don't.
proc sta_cell {inst} {
  set cell [get_cells -quiet [list [string map {\\ {}} [$inst getName]]]]
  if {$cell eq ""} {
    utl::error FLW 51 "The timer has no cell [$inst getName]."
  }
  return $cell
}

# Cells that may be swapped: cells of the core with drive strengths, flops
# included, but not latches, clock gates, delay cells, the clock tree or
# anything else held dont_touch
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
      if {[string match $pattern [$cell getName]]} {
        lappend dont_use [$cell getName]
      }
    }
  }
}
set masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> kind drive]
        && [$master getName] ni $dont_use} {
      dict lappend masters $kind $drive
    }
  }
}
proc larger_cells {master_name} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master_name -> kind drive]} {
    return {}
  }
  if {[regexp {^sg13g2_(dl|lgcp|slgcp|tie|fill|decap|antenna|sighold|ebufn|einvn|sdfbbp)} $kind]} {
    return {}
  }
  set larger {}
  foreach size [lsort -integer [dict get $::masters $kind]] {
    if {$size > $drive} {
      lappend larger ${kind}_$size
    }
  }
  return $larger
}

proc swappable {inst} {
  if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    return 0
  }
  if {[regexp {^(clock_|clkbuf|clkload|scan_lockup|spare_)} [$inst getName]]} {
    return 0
  }
  return [expr {[llength [larger_cells [[$inst getMaster] getName]]] > 0}]
}

# The delay cells of the balance chains, fastest first
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# The swapped cells, with their first master, and the cells added
set swapped [dict create]
set added {}
proc swap {inst master_name} {
  set name [$inst getName]
  if {![dict exists $::swapped $name]} {
    dict set ::swapped $name [[$inst getMaster] getName]
  }
  replace_cell [sta_cell $inst] $master_name
}

# Clock arrivals: the latest rising arrival of each clock at a clock pin
proc pin_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  set clock ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
    if {$name ni {CLK_CORE CLK_HOST}} continue
    set arrival [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set clock $name
    }
  }
  $paths finish
  return [list $clock $latest]
}

proc clock_sinks {} {
  set sinks [sta::all_registers -clock_pins]
  foreach macro [get_cells -filter "is_macro"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[string match *CLK [get_property $pin lib_pin_name]]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Each clock's sinks as {arrival db_iterm sta_pin}, and its latest arrival
proc clock_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [clock_sinks] {
    lassign [pin_arrival $pin] clock arrival
    if {$clock ne ""} {
      dict lappend arrivals $clock [list $arrival [sta::sta_to_db_pin $pin] $pin]
    }
  }
  return $arrivals
}

proc report_skew {label} {
  dict for {clock entries} [clock_arrivals] {
    set values [lmap entry $entries {lindex $entry 0}]
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    puts [format "Sizing skew %-6s %s: %d sinks, %.3f to %.3f ns, skew %.3f ns" $label $clock \
      [llength $values] $early $late [expr {$late - $early}]]
    set ::clock_late($clock) $late
    set ::clock_early($clock) $early
  }
}

# The clock sinks behind a clock net, through buffers, delay cells and clock
# gates
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]
        || ($master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[sinks_below [$output getNet]]
        }
      }
    } elseif {![[$inst getMaster] isBlock] || [string match *CLK [[$iterm getMTerm] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Delay chains, as flow/clock_balance.tcl builds them: delay cells short of
# the delay, then a driver, placed at the loads' centre
set chain_delays {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.30 sg13g2_dlygate4sd1_1 0.21}
set chain_driver sg13g2_buf_4
# The buffer at a macro input over its slew limit
set pin_buffer sg13g2_buf_4
set pin_buffer_room 0.3
# The buffer of a net whose driver has no larger size
set net_buffer sg13g2_buf_8
set chain_driver_delay 0.17
proc chain_for {delay} {
  set cells {}
  set remaining [expr {$delay - $::chain_driver_delay}]
  foreach {cell cell_delay} $::chain_delays {
    while {$remaining >= $cell_delay} {
      lappend cells $cell
      set remaining [expr {$remaining - $cell_delay}]
    }
  }
  lappend cells $::chain_driver
  return $cells
}

proc insert_chain {delay load_pins iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set location [list [expr {$sum_x / [llength $iterms] / double($dbu)}] \
    [expr {$sum_y / [llength $iterms] / double($dbu)}]]
  foreach cell [chain_for $delay] {
    add_buffer $cell $load_pins $location sizing_balance
  }
}

# Insert a buffer between a net and some of its loads, and record it. The
# command appends a number to the names that it is given, so the new cell is
# found as the loads' driver.
proc add_buffer {cell load_pins location prefix} {
  set net [get_nets -of_objects [lindex $load_pins 0]]
  insert_buffer -buffer_cell $cell -net $net -load_pins $load_pins -location $location \
    -buffer_name ${prefix}_ -net_name ${prefix}_net_
  set driver [lindex [sta::net_driver_pins [get_nets -of_objects [lindex $load_pins 0]]] 0]
  set inst [sta::sta_to_db_inst [$driver instance]]
  if {[[$inst getMaster] getName] ne $cell || ![string match ${prefix}_* [$inst getName]]} {
    utl::error FLW 52 "The buffer inserted before [get_full_name [lindex $load_pins 0]] is not found."
  }
  lappend ::added [$inst getName]
  return $inst
}

# Delay the early sinks of each clock: a clock gate's own clock where the
# sinks behind it allow it, else the early loads of each leaf net
proc balance_early {} {
  set arrivals [clock_arrivals]
  array unset sink_arrival
  dict for {clock entries} $arrivals {
    set late($clock) [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 0}]]
    foreach entry $entries {
      lassign $entry arrival iterm pin
      set sink_arrival([$iterm getId]) [list $clock $arrival]
    }
  }
  set handled [dict create]
  set gate_chains 0
  set leaf_chains 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set first ""
    set last ""
    set sinks {}
    foreach iterm [sinks_below $gated] {
      if {![info exists sink_arrival([$iterm getId])]} continue
      lassign $sink_arrival([$iterm getId]) clock arrival
      lappend sinks $iterm
      if {$first eq "" || $arrival < $first} {
        set first $arrival
      }
      if {$last eq "" || $arrival > $last} {
        set last $arrival
      }
    }
    if {[llength $sinks] == 0 || $first >= $late($clock) - $::skew_target} continue
    set delay [expr {min($late($clock) - $::balance_aim - $first, $late($clock) - 0.05 - $last)}]
    if {$delay < $::chain_driver_delay} continue
    set clock_pin [get_pins -of_objects [sta_cell $gate] -filter "lib_pin_name == CLK"]
    insert_chain $delay [list $clock_pin] [list [$gate findITerm CLK]]
    foreach iterm $sinks {
      dict set handled [$iterm getId] 1
    }
    incr gate_chains
  }
  dict for {clock entries} $arrivals {
    array unset net_sinks
    foreach entry $entries {
      lassign $entry arrival iterm pin
      if {[dict exists $handled [$iterm getId]]} continue
      lappend net_sinks([[$iterm getNet] getId]) $entry
    }
    foreach net_id [array names net_sinks] {
      set early {}
      set iterms {}
      set pins {}
      foreach entry $net_sinks($net_id) {
        lassign $entry arrival iterm pin
        if {$arrival < $late($clock) - $::skew_target} {
          lappend early $arrival
          lappend iterms $iterm
          lappend pins $pin
        }
      }
      if {[llength $early] == 0} continue
      set delay [expr {min($late($clock) - $::balance_aim - [tcl::mathfunc::min {*}$early],
                           $late($clock) - 0.05 - [tcl::mathfunc::max {*}$early])}]
      if {$delay < $::chain_driver_delay} continue
      insert_chain $delay $pins $iterms
      incr leaf_chains
    }
  }
  puts "Sizing balance: $gate_chains chains ahead of clock gates, $leaf_chains on leaf nets, [llength $::added] cells"
}

# The balance chains' delay cells on the clock path of a clock pin
proc chain_delay_cells {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} break
    if {$master in $::delay_cells && [regexp {^(clock_balance|sizing_balance)_} [$inst getName]]} {
      lappend found $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

# The clock pin of a path's launching or capturing instance: a flop's or a
# gate's CLK, or the macro port's clock
proc clock_pin_of {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set port [string index [[$iterm getMTerm] getName] 0]
    return [$inst findITerm ${port}_CLK]
  }
  return [$inst findITerm CLK]
}

# The cells on the failing paths' data parts, worst first, and the delay
# cells on their clocks, with the direction that helps: faster at the
# launch, slower at the capture
proc path_cells {margin} {
  set cells {}
  set clock_cells {}
  set ends [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  foreach end $ends {
    set pins [[$end path] pins]
    set capture NULL
    if {![[lindex $pins 0] is_top_level_port]} {
      set capture [sta::sta_to_db_pin [lindex $pins 0]]
    }
    set launch ""
    foreach pin $pins {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[sta::pin_direction $pin] ne "output"} continue
      if {$launch eq "" && ([[$inst getMaster] isBlock]
          || [regexp {^sg13g2_s?df} [[$inst getMaster] getName]])} {
        set launch [sta::sta_to_db_pin $pin]
      }
      if {$launch eq "" && [swappable $inst] && [$inst getName] ni $cells} {
        lappend cells [$inst getName]
      }
    }
    if {$capture ne "NULL" && [clock_pin_of $capture] ne "NULL"} {
      foreach inst [chain_delay_cells [clock_pin_of $capture]] {
        if {[list [$inst getName] slower] ni $clock_cells} {
          lappend clock_cells [list [$inst getName] slower]
        }
      }
    }
    if {$launch ne "" && [clock_pin_of $launch] ne "NULL"} {
      foreach inst [chain_delay_cells [clock_pin_of $launch]] {
        if {[list [$inst getName] faster] ni $clock_cells} {
          lappend clock_cells [list [$inst getName] faster]
        }
      }
    }
  }
  return [list [llength $ends] $cells $clock_cells]
}

# The span of the clock sinks behind a delay cell
proc span_below {inst} {
  set first ""
  set last ""
  sta::worst_slack_cmd max
  foreach iterm [sinks_below [[$inst findITerm X] getNet]] {
    set pin [get_pins -quiet [list [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]]
    if {$pin eq ""} continue
    lassign [pin_arrival $pin] clock arrival
    if {$clock eq ""} continue
    if {$first eq "" || $arrival < $first} {
      set first $arrival
      set first_clock $clock
    }
    if {$last eq "" || $arrival > $last} {
      set last $arrival
    }
  }
  if {$first eq ""} {
    return {}
  }
  return [list $first_clock $first $last]
}

# Try each larger size of each cell and keep the one that lowers the total
# negative slack most, if it doesn't lower the worst slack or take hold
# below the floor. A delay cell on a failing path's clock is tried one step
# faster or slower, if the sinks behind it stay inside the skew target.
proc size_pass {pass} {
  lassign [path_cells $::sizing_margin] ends cells clock_cells
  set cells [lrange $cells 0 [expr {$::sizing_cells - 1}]]
  lassign [setup_figures] wns tns
  set kept 0
  foreach name $cells {
    set inst [[ord::get_db_block] findInst $name]
    set original [[$inst getMaster] getName]
    set best $original
    set best_tns $tns
    set best_wns $wns
    foreach master_name [larger_cells $original] {
      replace_cell [sta_cell $inst] $master_name
      lassign [setup_figures] try_wns try_tns
      if {$try_tns > $best_tns + 0.001 && $try_wns >= $best_wns - 0.001 && [hold_worst] >= $::mode_hold_floor} {
        set best $master_name
        set best_tns $try_tns
        set best_wns $try_wns
      }
    }
    replace_cell [sta_cell $inst] $original
    if {$best ne $original} {
      swap $inst $best
      set tns $best_tns
      set wns $best_wns
      incr kept
    }
  }
  set clock_kept 0
  foreach entry $clock_cells {
    lassign $entry name direction
    set inst [[ord::get_db_block] findInst $name]
    set original [[$inst getMaster] getName]
    set index [lsearch $::delay_cells $original]
    set index [expr {$direction eq "faster" ? $index - 1 : $index + 1}]
    if {$index < 0 || $index >= [llength $::delay_cells]} continue
    set span [span_below $inst]
    if {$span eq ""} continue
    lassign $span clock first last
    replace_cell [sta_cell $inst] [lindex $::delay_cells $index]
    lassign [setup_figures] try_wns try_tns
    lassign [span_below $inst] try_clock try_first try_last
    set low [expr {min($first, $::clock_late($clock) - $::skew_target)}]
    if {$try_tns > $tns + 0.001 && $try_wns >= $wns - 0.001 && [hold_worst] >= $::mode_hold_floor
        && $try_first >= $low && $try_last <= max($last, $::clock_late($clock))} {
      replace_cell [sta_cell $inst] $original
      swap $inst [lindex $::delay_cells $index]
      set tns $try_tns
      set wns $try_wns
      incr clock_kept
    } else {
      replace_cell [sta_cell $inst] $original
    }
  }
  puts [format "Sizing pass %d: %d endpoints under %.3f ns, %d cells tried, %d swapped, %d of %d clock delay cells swapped; setup %.3f ns, TNS %.3f ns" \
    $pass $ends $::sizing_margin [llength $cells] $kept $clock_kept [llength $clock_cells] $wns $tns]
  return [expr {$kept + $clock_kept}]
}

# The pins over their slew or load limit, from the timer's report, with how
# far over they are in all
proc electrical_report {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  set excess 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+(-[0-9.e]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      if {$pin ni $pins} {
        lappend pins $pin
      }
      set excess [expr {$excess - $slack}]
    }
  }
  return [list $pins $excess]
}

# The driver of each such pin takes the size that lowers how far the pins
# are over their limits most, if setup and hold allow it
proc electrical_pass {mode} {
  set drivers {}
  lassign [electrical_report] pins excess
  foreach name $pins {
    set pin [get_pins -quiet [list $name]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [sta::net_driver_pins $net] {
      if {[$driver is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {[swappable $inst] && [$inst getName] ni $drivers} {
        lappend drivers [$inst getName]
      }
    }
  }
  lassign [setup_figures] wns tns
  set start_excess $excess
  set kept 0
  foreach name $drivers {
    set inst [[ord::get_db_block] findInst $name]
    set original [[$inst getMaster] getName]
    set chosen $original
    foreach master_name [larger_cells $original] {
      replace_cell [sta_cell $inst] $master_name
      lassign [setup_figures] try_wns try_tns
      lassign [electrical_report] try_pins try_excess
      if {$try_excess < $excess - 0.001 && $try_tns >= $tns - 0.001 && $try_wns >= $wns - 0.001
          && [hold_worst] >= $::mode_hold_floor} {
        set chosen $master_name
        set excess $try_excess
        set tns $try_tns
        set wns $try_wns
      }
    }
    replace_cell [sta_cell $inst] $original
    if {$chosen ne $original} {
      swap $inst $chosen
      incr kept
    }
  }
  # A macro input still over its slew limit gets a buffer at its pin, and a
  # net whose driver has no larger size a buffer beside its driver that
  # takes all its loads, where the paths through have the room for the
  # buffer's delay
  set buffered 0
  set driven 0
  lassign [electrical_report] pins excess
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach name $pins {
    set pin [get_pins -quiet [list $name]]
    if {$pin eq "" || [$pin is_top_level_port]} continue
    lassign [electrical_report] now_pins now_excess
    if {$name ni $now_pins} continue
    set iterm [sta::sta_to_db_pin $pin]
    set ends [sta::find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] > 0 && [sta::time_sta_ui [[lindex $ends 0] slack]] < $::pin_buffer_room} continue
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_buffer $::pin_buffer [list $pin] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] sizing_pin
      incr buffered
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [lindex [sta::net_driver_pins $net] 0]
    if {$driver eq "" || [$driver is_top_level_port]} continue
    set driver_inst [sta::sta_to_db_inst [$driver instance]]
    if {[$driver_inst isDoNotTouch] || [[$driver_inst getMaster] isBlock] || [[$driver_inst getMaster] isPad]
        || [llength [larger_cells [[$driver_inst getMaster] getName]]] > 0
        || [regexp {^(clock_|clkbuf|sizing_)} [$driver_inst getName]]} continue
    set loads [sta::net_load_pins $net]
    if {[llength $loads] == 0} continue
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    add_buffer $::net_buffer $loads [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] sizing_net
    incr driven
  }
  lassign [electrical_report] pins excess
  lassign [setup_figures] wns tns
  puts [format "Sizing electrical %s: %d drivers tried, %d swapped, %d macro pins and %d nets buffered; excess over the limits %.3f to %.3f (ns and pF)" \
    $mode [llength $drivers] $kept $buffered $driven $start_excess $excess]
}

# The shift mode's hold before any change, the floor for its own check
read_mode shift
report_figures shift before
set shift_hold_floor $::mode_hold_floor

read_mode func
report_figures func before
report_skew before
balance_early
set ::mode_hold_floor [expr {min($::hold_floor, [hold_worst])}]
report_figures func balanced
report_skew balanced

foreach mode {func bist} {
  if {$mode ne "func"} {
    read_mode $mode
    report_figures $mode before
  }
  for {set pass 1} {$pass <= $sizing_passes} {incr pass} {
    if {[size_pass $pass] == 0} break
  }
  electrical_pass $mode
  report_figures $mode after
}

# Scan shift: its slew and load, then every swap on a path that holds less
# than the floor is undone
read_mode shift
electrical_pass shift
set undone 0
foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $shift_hold_floor -sort_by_slack] {
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    if {[dict exists $swapped $name]} {
      replace_cell [sta_cell $inst] [dict get $swapped $name]
      dict unset swapped $name
      incr undone
    }
  }
}
puts "Sizing: $undone swaps undone for shift hold"
report_figures shift after
foreach mode {bist func} {
  read_mode $mode
  report_figures $mode after
}
report_skew after

set final [dict create]
dict for {name original} $swapped {
  set master_name [[[$block findInst $name] getMaster] getName]
  if {$master_name ne $original} {
    dict set final $name $master_name
  }
}
set swap_file [open $::env(REPORTS_DIR)/${sizing_out}_swaps.txt w]
dict for {name master_name} $final {
  puts $swap_file "$name [dict get $swapped $name] $master_name"
}
foreach name $added {
  puts $swap_file "$name added [[[$block findInst $name] getMaster] getName]"
}
close $swap_file
puts "Sizing: [dict size $final] cells swapped, [llength $added] added, [expr {[clock seconds] - $block_start}] s"

# Legalize the swapped and added cells alone: the fill cells come out (the
# decap cells, which share their class, stay), every other cell is locked
# in place meanwhile
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Sizing: $removed fill cells removed"

set changed [concat [dict keys $final] $added]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $changed} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set places [dict create]
foreach name $changed {
  dict set places $name [[$block findInst $name] getLocation]
}
detailed_placement

# Give the SRAM pins that the sizing buffered, and the gates that it added
# or moved, their diodes, once those cells are legal: added cells still on
# their first spots hide the free sites, and a diode that finds none is
# legalized with the rest, which can push it out of reach. A buffered
# pin's diode moves to the pin's new net, and both nets are routed again
# with the buffer's. The diodes are legalized alone.
foreach name $changed {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source flow/macro_diodes_route.tcl
set diodes [place_macro_diodes "sizing"]
foreach name $diodes {
  dict set places $name [[$block findInst $name] getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed [concat $changed $diodes]
set moved 0
set farthest 0
dict for {name place} $places {
  lassign $place x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
  if {$distance > 0} {
    incr moved
  }
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "Sizing: %d of %d swapped or added cells moved by legalization, farthest %.2f um" \
  $moved [llength $changed] $farthest]

# Route again every net on a swapped or added cell's pins
set touched {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $net in $touched} continue
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Sizing: [llength $touched] nets to route again"
global_route -end_incremental
puts "Sizing: incremental global route ended, [expr {([clock seconds] - $block_start) / 60}] min"

source flow/route_repair_finish.tcl
set route_args [repair_route_args $sizing_out]
detailed_route {*}$route_args
puts "Sizing: detailed route [expr {([clock seconds] - $block_start) / 60}] min"
finish_repair_route [list detailed_route {*}$route_args] $sizing_out $block_start
