# Clock trunks

source flow/scan_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the macro columns and the spine between them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set columns_left [$core xMax]
set columns_right [$core xMin]
set west_right [$core xMin]
set east_left [$core xMax]
foreach macro $macros {
  set box [$macro getBBox]
  set columns_left [expr {min($columns_left, [$box xMin])}]
  set columns_right [expr {max($columns_right, [$box xMax])}]
  if {([$box xMin] + [$box xMax]) / 2 < $middle} {
    set west_right [expr {max($west_right, [$box xMax])}]
  } else {
    set east_left [expr {min($east_left, [$box xMin])}]
  }
}
set spine_x [expr {($west_right + $east_left) / 2}]

# Find the logic channels: gaps between macro rows taller than the
# back-to-back gap, and the core margins above and below them
set bands {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend bands [list [$box yMin] [$box yMax]]
}
set merged {}
foreach band [lsort -integer -index 0 $bands] {
  lassign $band low high
  if {[llength $merged] > 0 && $low <= [lindex $merged end 1] + 60 * $dbu} {
    lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
  } else {
    lappend merged [list $low $high]
  }
}
set channels {}
set floor [$core yMin]
foreach band [concat $merged [list [list [$core yMax] [$core yMax]]]] {
  lassign $band low high
  if {$low - $floor > 60 * $dbu} {
    lappend channels [list $floor $low]
  }
  set floor $high
}
puts "Clock trunk: spine at [expr {$spine_x / double($dbu)}] um, [llength $channels] channels"

proc nearest_channel {y} {
  set best 0
  set best_distance -1
  set index 0
  foreach channel $::trunk_channels {
    lassign $channel low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}
set ::trunk_channels $channels

proc add_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Drive a long trunk wire through repeaters, so that no run is longer than
# the given length. The run goes across first, then up or down.
proc add_run {name x0 y0 x1 y1 input run_length} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set across [expr {abs($x1 - $x0)}]
  set total [expr {$across + abs($y1 - $y0)}]
  set repeaters [expr {int(ceil($total / double($run_length * $dbu))) - 1}]
  set net $input
  for {set index 1} {$index <= $repeaters} {incr index} {
    set distance [expr {$total * $index / ($repeaters + 1)}]
    if {$distance <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $across)}]
    }
    set net [add_buffer sg13g2_buf_16 ${name}_repeater_$index $x $y $net]
  }
  return $net
}

# Clone each clock gate of a functional clock beside each group of its
# sinks. The placer puts a gate by its enable logic, while its registers lie
# by their own logic, up to 1.3 mm apart. The tree builder then spread one
# gated tree over that distance, and the flow buffered 614 far sinks of such
# trees by themselves, which put CLK_HOST's latest sink at 3.94 ns at the
# tree stage (tree-3). A clone drives only the sinks within reach of its
# group's first sink and takes the gate's clock, enable and test enable.
# The gate itself keeps the group nearest to it. No two clones start at one
# point: the tree builder dropped one of two clock pins that lay on the same
# spot and left it without a clock.
set clone_reach [expr {150 * $dbu}]
set clone_step [expr {round(0.48 * $dbu)}]
array unset clone_spots
set gate_clones 0
set cloned_gates 0
set functional_roots [list [pad_net u_pad_clk_core p2c] [pad_net u_pad_clk_host p2c]]
set gate_master [$db findMaster sg13g2_slgcp_1]
set gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set clock_net [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  if {$clock_net eq "NULL" || $gated eq "NULL" || $clock_net ni $functional_roots} continue
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  set sinks [lsort -integer -index 0 $sinks]
  set groups {}
  while {[llength $sinks] > 0} {
    lassign [lindex $sinks 0] seed_x seed_y
    set group {}
    set rest {}
    foreach sink $sinks {
      lassign $sink x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $clone_reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    lappend groups $group
    set sinks $rest
  }
  if {[llength $groups] < 2} continue

  # The gate keeps the group whose middle lies nearest to it
  lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
  set middles {}
  set nearest 0
  set nearest_distance -1
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set middle_x [expr {$sum_x / [llength $group]}]
    set middle_y [expr {$sum_y / [llength $group]}]
    lappend middles [list $middle_x $middle_y]
    set distance [expr {abs($middle_x - $gate_x) + abs($middle_y - $gate_y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  set index 0
  foreach group $groups middle $middles {
    if {$index == $nearest} {
      incr index
      continue
    }
    set name clock_gate_clone_$gate_clones
    set clone [odb::dbInst_create $block $gate_master $name]
    lassign $middle x y
    while {[info exists clone_spots($x,$y)]} {
      incr x $clone_step
    }
    set clone_spots($x,$y) 1
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    set output [odb::dbNet_create $block ${name}_gclk]
    $output setSigType CLOCK
    [$clone findITerm GCLK] connect $output
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $output
    }
    incr gate_clones
    incr index
  }
  incr cloned_gates
}
puts "Clock gates: $cloned_gates gates cloned into $gate_clones clones beside their sinks"

# Build one trunk for each functional clock: a buffer at the top of the
# spine, one at its middle, one where the spine meets each channel, and taps
# at the middle of each group of sinks in that channel. Every channel is one
# buffer level from the middle, so their arrivals differ only by wire.
# Runs longer than 800 um get repeaters. Unrepeated, the run from the top
# buffer to the middle arrived with 0.59 ns of slew, and CLK_HOST reached
# its latest sink at 3.52 ns.
set tap_nets {}
set sinks_per_tap 600
set run_length 800
foreach {clock pad offset} {CLK_CORE u_pad_clk_core -12 CLK_HOST u_pad_clk_host 12} {
  set root [pad_net $pad p2c]
  set x [expr {$spine_x + round($offset * $dbu)}]

  # Sort the root's clock pins into channel regions
  array unset region_sinks
  set sink_count 0
  foreach iterm [$root getITerms] {
    if {[$iterm getInst] eq [$block findInst $pad]} continue
    lassign [$iterm getAvgXY] found sink_x sink_y
    if {$sink_x < $columns_left} {
      set side 0
    } elseif {$sink_x < $spine_x} {
      set side 1
    } elseif {$sink_x < $columns_right} {
      set side 2
    } else {
      set side 3
    }
    lappend region_sinks([nearest_channel $sink_y],$side) [list $sink_x $sink_y $iterm]
    incr sink_count
  }

  # Trunk down the spine
  set top_y [expr {[$core yMax] - round(20 * $dbu)}]
  set middle_y [expr {([lindex $channels 0 0] + [lindex $channels end 1]) / 2}]
  set top_net [add_buffer sg13g2_buf_16 clock_trunk_${clock}_top $x $top_y $root]
  set top_run [add_run clock_trunk_${clock}_top $x $top_y $x $middle_y $top_net $run_length]
  set middle_net [add_buffer sg13g2_buf_16 clock_trunk_${clock}_middle $x $middle_y $top_run]

  # Branch into each channel, then to the taps
  set taps 0
  set channel_index 0
  foreach channel $channels {
    set channel_sinks 0
    foreach side {0 1 2 3} {
      if {[info exists region_sinks($channel_index,$side)]} {
        incr channel_sinks [llength $region_sinks($channel_index,$side)]
      }
    }
    if {$channel_sinks == 0} {
      incr channel_index
      continue
    }
    set group_size [expr {max($sinks_per_tap, ($channel_sinks + 6) / 7)}]
    set channel_y [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
    set middle_run [add_run clock_trunk_${clock}_channel_$channel_index $x $middle_y $x $channel_y \
      $middle_net $run_length]
    set branch_net [add_buffer sg13g2_buf_16 clock_trunk_${clock}_channel_$channel_index \
      $x $channel_y $middle_run]

    foreach side {0 1 2 3} {
      if {![info exists region_sinks($channel_index,$side)]} continue
      set sinks $region_sinks($channel_index,$side)

      # Strips run north to south, channel halves east to west
      set sinks [lsort -integer -index [expr {$side in {0 3} ? 1 : 0}] $sinks]
      set groups [expr {int(ceil([llength $sinks] / double($group_size)))}]
      for {set group 0} {$group < $groups} {incr group} {
        set first [expr {[llength $sinks] * $group / $groups}]
        set last [expr {[llength $sinks] * ($group + 1) / $groups - 1}]
        set members [lrange $sinks $first $last]
        set sum_x 0
        set sum_y 0
        foreach sink $members {
          incr sum_x [lindex $sink 0]
          incr sum_y [lindex $sink 1]
        }
        set name clock_tap_${clock}_${channel_index}_${side}_$group
        set tap_x [expr {$sum_x / [llength $members]}]
        set tap_y [expr {$sum_y / [llength $members]}]
        set tap_run [add_run $name $x $channel_y $tap_x $tap_y $branch_net $run_length]
        set tap_net [add_buffer sg13g2_buf_8 $name $tap_x $tap_y $tap_run]
        foreach sink $members {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $tap_net
        }
        lappend tap_nets [$tap_net getName]
        incr taps
      }
    }
    incr channel_index
  }
  puts "Clock trunk $clock: $sink_count sinks on $taps taps"
}

# Let the tree builder build the leaves below the taps, below every clock
# gate and from the TCK pad. Gated nets get a tree only when they are listed.
set leaf_nets $tap_nets
lappend leaf_nets [[pad_net u_pad_tck p2c] getName]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend leaf_nets [$gated getName]
    }
  }
}
# The builder spaces its buffers by its own wire characterization. A fixed
# 100 um spacing put a buffer level on every 100 um of a gated branch. By the
# tree stage's estimate the latest CLK_HOST sink came at 4.20 ns with it
# (tree-2) and at 3.94 ns without it (tree-3). The builder counts clock gates
# as macro sinks, which it clusters four at a time over up to 1,406 um, so
# they are clustered as registers are. The net names go in as one plain
# string, because the builder splits it at spaces, and a Tcl list would brace
# the names of RTL gates that hold escaped brackets.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -macro_clustering_size $::env(CTS_CLUSTER_SIZE) -macro_clustering_max_diameter 50 \
  -clk_nets [join $leaf_nets " "]]
puts "Clock trunk: [llength $leaf_nets] nets left to the tree builder"
