# Clock balancing after the tree

source flow/scan_common.tcl

# The tree builder does not balance the gated branches against the free
# ones, so flops behind a clock gate arrive up to 1.5 ns after the others.
# Early sinks get a delay chain on their leaf net instead, which pulls every
# sink of a domain into a window below its latest arrival. Each chain ends
# in a buffer, so that the clock slew at the sinks stays as the tree left it.
set balance_window 0.40
set balance_passes 4

# On a routed database the arrivals come from extracted wires. One pass is
# made there, and the caller legalizes and routes the chains.
if {[info exists ::balance_routed]} {
  set balance_passes 1
}
set ::balance_clocks {CLK_CORE CLK_HOST}

# Approximate slow-corner delays of the chain cells, in ns. The flow sources
# this file inside a procedure, so the procedures' settings are global.
set ::chain_cells {
  sg13g2_dlygate4sd3_1 0.60
  sg13g2_dlygate4sd2_1 0.30
  sg13g2_dlygate4sd1_1 0.21
}
set ::chain_driver sg13g2_buf_4
set ::chain_driver_delay 0.17

# Collect the latest rising arrival of each clock at register and macro
# clock pins
proc clock_arrivals {} {
  set sinks [sta::all_registers -clock_pins]
  foreach macro [get_cells -filter "is_macro"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[string match *CLK [get_property $pin lib_pin_name]]} {
        lappend sinks $pin
      }
    }
  }
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set latest ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      if {$clock ni $::balance_clocks} continue
      set arrival [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
    if {$latest ne ""} {
      dict lappend arrivals $clock [list $latest [sta::sta_to_db_pin $pin] $pin]
    }
  }
  return $arrivals
}

# Choose chain cells for a delay, driver last. The chain stays short of the
# delay, because a chain that overshoots moves the latest arrival and with it
# the CLK_HOST insertion. Later passes make up the rest.
proc chain_for {delay} {
  set cells {}
  set remaining [expr {$delay - $::chain_driver_delay}]
  foreach {cell cell_delay} $::chain_cells {
    while {$remaining >= $cell_delay} {
      lappend cells $cell
      set remaining [expr {$remaining - $cell_delay}]
    }
  }
  lappend cells $::chain_driver
  return $cells
}

# Collect the clock sinks below a gated net, through the tree's buffers and
# the balance chains
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[gated_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc chain_location {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms] / double($dbu)}] \
    [expr {$sum_y / [llength $iterms] / double($dbu)}]]
}

proc insert_chain {delay load_pins location} {
  set net [get_nets -of_objects [lindex $load_pins 0]]
  foreach cell [chain_for $delay] {
    set name clock_balance_$::balance_cell_count
    insert_buffer -buffer_cell $cell -net $net -load_pins $load_pins -location $location \
      -buffer_name $name -net_name ${name}_clock
    set net [get_nets -of_objects [lindex $load_pins 0]]
    incr ::balance_cell_count
  }
}

proc report_spread {arrivals label} {
  dict for {clock entries} $arrivals {
    set values [lmap entry $entries {lindex $entry 0}]
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    puts [format "Clock balance %s: %s %d sinks, %.3f to %.3f ns, spread %.3f ns" \
      $label $clock [llength $values] $early $late [expr {$late - $early}]]
  }
}

set block [ord::get_db_block]
set chains 0
set gate_chains 0
set ::balance_cell_count 0

for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  set arrivals [clock_arrivals]
  report_spread $arrivals "pass $pass"
  set inserted 0

  # Delay a clock gate's own clock where every sink behind it is early. A
  # chain behind the gate would launch the gate's enable late against the
  # gate's early clock pin (route-5: 2.49 ns of the enable's period lost).
  array unset sink_arrival
  array unset delayed_sinks
  dict for {clock entries} $arrivals {
    set domain_latest($clock) [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 0}]]
    foreach entry $entries {
      lassign $entry arrival iterm pin
      set sink_arrival([$iterm getId]) [list $clock $arrival]
    }
  }
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    set delay ""
    foreach iterm [gated_sinks $gated] {
      if {![info exists sink_arrival([$iterm getId])]} continue
      lassign $sink_arrival([$iterm getId]) clock arrival
      lappend sinks $iterm
      set target [expr {$domain_latest($clock) - $balance_window / 2}]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set target [expr {$domain_latest($clock) - $balance_window + 0.05}]
      }
      set room [expr {$target - $arrival}]
      if {$delay eq "" || $room < $delay} {
        set delay $room
      }
    }
    if {[llength $sinks] == 0 || $delay < $::chain_driver_delay + 0.1} continue
    set clock_pin [$gate findITerm CLK]
    set sta_pin [get_pins -of_objects [get_cells [list [$gate getName]]] -filter "lib_pin_name == CLK"]
    insert_chain $delay [list $sta_pin] [chain_location [list $clock_pin]]
    foreach iterm $sinks {
      set delayed_sinks([$iterm getId]) 1
    }
    incr gate_chains
    incr inserted
  }

  # Group the other early sinks of each domain by leaf net
  dict for {clock entries} $arrivals {
    set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 0}]]
    set low [expr {$latest - $balance_window}]
    array unset net_sinks
    foreach entry $entries {
      lassign $entry arrival iterm pin
      if {[info exists delayed_sinks([$iterm getId])]} continue
      lappend net_sinks([[$iterm getNet] getId]) $entry
    }

    foreach net_id [array names net_sinks] {
      set early {}
      set load_pins {}
      set limit ""
      set sum 0.0
      set macro 0
      foreach entry $net_sinks($net_id) {
        lassign $entry arrival iterm pin
        if {$arrival >= $low} continue
        lappend early $iterm
        lappend load_pins $pin
        set sum [expr {$sum + $arrival}]
        set room [expr {$latest - $arrival}]
        if {$limit eq "" || $room < $limit} {
          set limit $room
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set macro 1
        }
      }
      if {[llength $early] == 0} continue

      # Aim at the middle of the window, or at its low edge for macro clock
      # pins, so that the 512x32 capture registers stay after their macro
      set target [expr {$macro ? $low + 0.05 : $latest - $balance_window / 2}]
      set delay [expr {min($target - $sum / [llength $early], $limit - 0.05)}]
      if {$delay < $::chain_driver_delay} continue

      # Build the chain from the driver outwards, at the sinks' centre
      insert_chain $delay $load_pins [chain_location $early]
      incr chains
      incr inserted
    }
  }
  puts "Clock balance pass $pass: $inserted delay chains"
  if {$inserted == 0 || [info exists ::balance_routed]} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
report_spread [clock_arrivals] final
puts "Clock balance: $gate_chains chains ahead of clock gates, $chains behind them or on free leaves, $::balance_cell_count cells"
