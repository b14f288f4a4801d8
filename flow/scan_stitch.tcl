# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 6

# Order points along a Hilbert curve over the core, so that neighbours in a
# chain are neighbours on the die
proc hilbert_index {x y order} {
  set index 0
  for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Collect scan flops by domain
set core [$block getCoreArea]
set grid 1024
set step [expr {max([$core dx], [$core dy]) / double($grid) + 1}]
array unset domain_flops
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set gx [expr {int(($x - [$core xMin]) / $step)}]
  set gy [expr {int(($y - [$core yMin]) / $step)}]
  set gx [expr {min(max($gx, 0), $grid - 1)}]
  set gy [expr {min(max($gy, 0), $grid - 1)}]
  lappend domain_flops([flop_domain $inst]) [list [hilbert_index $gx $gy 10] $inst]
}
foreach domain [array names domain_flops] {
  if {$domain ni {CLK_HOST CLK_CORE}} {
    utl::error FLW 20 "[llength $domain_flops($domain)] scan flops have no functional clock."
  }
  set domain_flops($domain) [lmap entry [lsort -integer -index 0 $domain_flops($domain)] {lindex $entry 1}]
}
set host_flops $domain_flops(CLK_HOST)
set core_flops $domain_flops(CLK_CORE)
set total [expr {[llength $host_flops] + [llength $core_flops]}]
puts "Scan stitch: $total flops, [llength $host_flops] on CLK_HOST and [llength $core_flops] on CLK_CORE"

# Split both domains so that every chain has a host part that enters from
# host_data and a core part that leaves on sp_data, with lengths equal
# within one flop
set chains {}
set host_start 0
set core_start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set host_end [expr {[llength $host_flops] * ($chain + 1) / $chain_count}]
  set host_part [lrange $host_flops $host_start [expr {$host_end - 1}]]
  set core_length [expr {$length - [llength $host_part]}]
  set core_part [lrange $core_flops $core_start [expr {$core_start + $core_length - 1}]]
  set host_start $host_end
  incr core_start $core_length
  lappend chains [list $host_part $core_part]
}

proc place_beside {inst other} {
  lassign [$other getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc connect_output {from pin to} {
  set iterm [$from findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$from getName]_scan]
    $iterm connect $net
  }
  [$to findITerm $pin] connect $net
}

# Stitch each chain through its host part, its core part and then one last
# host flop, so that both chain ends are timed on CLK_HOST like the pins
# they sit on. A lockup latch stands at each change of clock. It opens on
# the low phase of the launching clock, so the next flop still sees the old
# bit if its own clock arrives late.
set scan_mode [pad_net u_pad_test_mode p2c]
set chain 0
foreach parts $chains {
  lassign $parts host_part core_part

  # Pick the host flop nearest the core part's end, and never a
  # synchronizer's first stage, to close the chain
  lassign [[lindex $core_part end] getLocation] end_x end_y
  set best -1
  set best_distance 0
  set index 0
  foreach flop $host_part {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    if {![string match *.stage1* [$flop getName]] && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set last_flop [lindex $host_part $best]
  set host_part [lreplace $host_part $best $best]
  set flops [concat $host_part $core_part [list $last_flop]]

  # Move a synchronizer's first stage away from the flop ahead of a change
  # of clock. The lockup latch there has no scan mux, so it would be a second
  # load on the first stage in every mode.
  for {set index 1} {$index < [llength $flops] - 1} {incr index} {
    set flop [lindex $flops $index]
    if {[flop_domain $flop] eq [flop_domain [lindex $flops $index+1]] ||
        ![string match *.stage1* [$flop getName]]} continue
    set swap [expr {$index - 1}]
    while {$swap > 0 && ([string match *.stage1* [[lindex $flops $swap] getName]] ||
                         [flop_domain [lindex $flops $swap]] ne [flop_domain $flop])} {
      incr swap -1
    }
    set candidate [lindex $flops $swap]
    if {[string match *.stage1* [$candidate getName]] ||
        [flop_domain $candidate] ne [flop_domain $flop]} {
      utl::error FLW 22 "Chain $chain has no flop of [$flop getName]'s domain to take its place ahead of the clock change."
    }
    set flops [lreplace $flops $index $index $candidate]
    set flops [lreplace $flops $swap $swap $flop]
    puts "Scan stitch: [$flop getName] moved off the clock change of chain $chain"
  }

  # Enter from the host_data pad
  set first [lindex $flops 0]
  [$first findITerm SCD] connect [pad_net u_pad_host_data_$chain p2c]

  # Link the flops in order
  set previous $first
  set lockups 0
  foreach flop [lrange $flops 1 end] {
    if {[flop_domain $previous] ne [flop_domain $flop]} {
      set name scan_lockup_${chain}_$lockups
      set lockup [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
      place_beside $lockup $flop
      [$lockup findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tiehi]
      place_beside $tie $flop
      set tie_net [odb::dbNet_create $block ${name}_reset]
      [$tie findITerm L_HI] connect $tie_net
      [$lockup findITerm RESET_B] connect $tie_net
      connect_output $previous D $lockup
      set net [odb::dbNet_create $block ${name}_q]
      [$lockup findITerm Q] connect $net
      [$flop findITerm SCD] connect $net
      incr lockups
    } else {
      connect_output $previous SCD $flop
    }
    set previous $flop
  }

  # Leave on the sp_data pad through a test-mode mux ahead of the pad, since
  # synthesis folds the RTL's tied-off scan output into the functional path
  set pad [$block findInst u_pad_sp_data_$chain]
  set pad_input [$pad findITerm c2p]
  set functional [$pad_input getNet]
  set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] scan_out_mux_$chain]
  set pad_box [$pad getBBox]
  set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  $pad_input disconnect
  [$mux findITerm A0] connect $functional
  connect_output $previous A1 $mux
  [$mux findITerm S] connect $scan_mode
  set net [odb::dbNet_create $block scan_out_$chain]
  [$mux findITerm X] connect $net
  $pad_input connect $net

  puts "Chain $chain: [llength $flops] flops, [expr {[llength $host_part] + 1}] on CLK_HOST, $lockups lockup latches, from [$first getName] to [$previous getName]"
  incr chain
}
