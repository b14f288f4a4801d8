# Floorplan check

# Utilization band at placement, before scan, clock tree and repair, which
# add area up to the 53% target
set utilization_min 40.0
set utilization_max 53.0
set pin_halo 40.0
set side_halo 20.0

# Planned rows, north to south: west macro, east macro, side the pins face
set planned_rows {
  {knot_mem seg_mem0 south}
  {seg_mem1 sp_buf north}
  {cp_mem0 cp_mem1 south}
  {cp_mem2 cp_mem3 north}
  {cp_mem4 cp_mem5 south}
}

# Planned pad sides by port name
set planned_sides {
  west {host_data_* host_valid host_ready host_irq}
  east {sp_data_* sp_valid sp_ready fault}
  north {clk_core clk_host tck tms tdi tdo trst_n}
  south {rst_core_n rst_host_n scan_en test_mode}
}
set planned_supplies {west 1 east 1 north 2 south 2}

set failures 0
proc report_check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Read the placed database
set odb_file $::env(CHECK_ODB)
puts "Checking $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Sort instances into macros, pads and standard cells
set macros {}
set pads {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isPad] || [$master isCover]} {
    lappend pads $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}
report_check placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Check utilization: logic cells and macros over the core
set cell_area 0.0
set logic_cells {}
foreach inst $cells {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isFiller] || [string match *decap* $name] || [string match *fill* $name]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  lappend logic_cells $inst
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report_check utilization \
  [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), band %.0f..%.0f%%" \
    $utilization $cell_area $macro_area $core_area $utilization_min $utilization_max]

# Find the side a placed macro's signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] + [$pin yMax] < 2 * $middle} {
      incr low
    } else {
      incr high
    }
  }
  return [expr {$low > $high ? "south" : "north"}]
}

proc find_macro {name} {
  set block [ord::get_db_block]
  foreach path [list u_core.$name.u_macro u_core/$name/u_macro] {
    set inst [$block findInst $path]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

# Check each macro's row, column and pin edge, and collect its halo
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set halos {}
set previous_bottom [$core yMax]
set previous_top [expr {[$core yMax] + 1}]
set row_number 0
foreach row $planned_rows {
  incr row_number
  lassign $row west east faces
  set row_top 0
  set row_bottom [$core yMax]
  foreach name [list $west $east] column {west east} {
    set inst [find_macro $name]
    if {$inst eq "NULL"} {
      report_check macro_$name 0 "not found"
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set side [pin_side $inst]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set in_column [expr {$column eq "west" ? $centre < $core_middle : $centre > $core_middle}]
    set upright [expr {$orient in {R0 MX MY R180}}]
    set status [$inst getPlacementStatus]
    report_check macro_$name [expr {$side eq $faces && $in_column && $upright && $status in {FIRM LOCKED}}] \
      "row R$row_number $column column, $orient, pins face $side (planned $faces), $status"
    set row_top [expr {max($row_top, [$box yMax])}]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    lappend column_edges($column) [$box xMin] [$box xMax]

    set south [expr {$side eq "south" ? $pin_halo : $side_halo}]
    set north [expr {$side eq "north" ? $pin_halo : $side_halo}]
    lappend halos [list $name \
      [expr {max([$box xMin] - round($side_halo * $dbu), [$core xMin])}] \
      [expr {max([$box yMin] - round($south * $dbu), [$core yMin])}] \
      [expr {min([$box xMax] + round($side_halo * $dbu), [$core xMax])}] \
      [expr {min([$box yMax] + round($north * $dbu), [$core yMax])}]]
  }
  report_check row_R$row_number [expr {$row_top <= $previous_bottom}] \
    [format "from %.1f to %.1f um, below the row above" [um $row_bottom] [um $row_top]]
  set previous_bottom $row_bottom
  lappend row_spans [list $row_bottom $row_top]
}
report_check macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros"

# Report the fill of each strip, the spine and each channel: logic cells
# over the area left by the macros, their halos counted as free
proc region_fill {label x_low y_low x_high y_high logic_cells macros} {
  set area 0.0
  foreach inst $logic_cells {
    lassign [$inst getLocation] x y
    if {$x < $x_low || $x >= $x_high || $y < $y_low || $y >= $y_high} continue
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set free [expr {[um [expr {$x_high - $x_low}]] * [um [expr {$y_high - $y_low}]]}]
  foreach macro $macros {
    set box [$macro getBBox]
    set dx [expr {min($x_high, [$box xMax]) - max($x_low, [$box xMin])}]
    set dy [expr {min($y_high, [$box yMax]) - max($y_low, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free - [um $dx] * [um $dy]}]
    }
  }
  puts [format "Fill %-14s %5.1f%% (%.0f of %.0f um2)" $label [expr {100.0 * $area / $free}] $area $free]
}
set west_low [tcl::mathfunc::min {*}$column_edges(west)]
set west_high [tcl::mathfunc::max {*}$column_edges(west)]
set east_low [tcl::mathfunc::min {*}$column_edges(east)]
set east_high [tcl::mathfunc::max {*}$column_edges(east)]
region_fill "west strip" [$core xMin] [$core yMin] $west_low [$core yMax] $logic_cells $macros
region_fill "east strip" $east_high [$core yMin] [$core xMax] [$core yMax] $logic_cells $macros
region_fill spine $west_high [$core yMin] $east_low [$core yMax] $logic_cells $macros
set band_top [$core yMax]
set band 0
foreach span [concat $row_spans [list [list [$core yMin] [$core yMin]]]] {
  lassign $span span_bottom span_top
  if {$band_top - $span_top > 100 * $dbu} {
    incr band
    region_fill "channel $band" $west_low $span_top $east_high $band_top $logic_cells $macros
  }
  set band_top $span_bottom
}

# Check that no logic cell lies in a halo. The SRAM pins' antenna diodes
# stand there by design (flow/macro_diodes.tcl).
set intruders 0
set example ""
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} continue
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo name x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      incr intruders
      if {$example eq ""} {
        set example "([$inst getName] near $name)"
      }
      break
    }
  }
}
report_check keep_outs [expr {$intruders == 0}] \
  "$intruders cells in a halo of $pin_halo um on the pin edge and $side_halo um elsewhere $example"

# Find the side of the die a pad stands on
proc die_side {inst} {
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
  set width [$die dx]
  set height [$die dy]
  set distances [list [list west $x] [list east [expr {$width - $x}]] \
    [list south $y] [list north [expr {$height - $y}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

# Check every signal pad's side, and the clock pads in the middle of the north side
set misplaced {}
set signal_pads 0
set supplies {}
foreach inst $pads {
  set name [$inst getName]
  if {![string match u_pad_* $name]} continue
  set port [string range $name 6 end]
  set side [die_side $inst]
  if {[regexp {^(vdd|vss|iovdd|iovss)_([a-z]+)} $port -> kind planned]} {
    dict lappend supplies "$kind $side" $name
    if {$side ne $planned} {
      lappend misplaced "$name on $side"
    }
    continue
  }
  incr signal_pads
  set planned ""
  dict for {planned_side patterns} $planned_sides {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set planned $planned_side
      }
    }
  }
  if {$side ne $planned} {
    lappend misplaced "$name on $side, planned $planned"
  }
}
report_check pin_sides [expr {[llength $misplaced] == 0 && $signal_pads == 49}] \
  "$signal_pads signal pads; misplaced: [expr {[llength $misplaced] ? $misplaced : "none"}]"

set supply_errors {}
dict for {side count} $planned_supplies {
  foreach kind {vdd vss iovdd iovss} {
    set found [expr {[dict exists $supplies "$kind $side"] ? [llength [dict get $supplies "$kind $side"]] : 0}]
    if {$found != $count} {
      lappend supply_errors "$found $kind on $side"
    }
  }
}
report_check supply_pads [expr {[llength $supply_errors] == 0}] \
  "1 of each on west and east, 2 of each on north and south; errors: [expr {[llength $supply_errors] ? $supply_errors : "none"}]"

set north_left [expr {[$die xMin] + [$die dx] / 3}]
set north_right [expr {[$die xMax] - [$die dx] / 3}]
foreach port {clk_core clk_host} {
  set inst [$block findInst u_pad_$port]
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  report_check clock_pad_$port [expr {[die_side $inst] eq "north" && $centre > $north_left && $centre < $north_right}] \
    [format "at x %.0f um, middle third of the north side" [um $centre]]
}

# Follow the scan chains
source flow/scan_common.tcl
set chain_count 6
set test_mode_net [pad_net u_pad_test_mode p2c]

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Walk back through buffers to the net a signal starts on
proc source_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Collect the scan-path pins a net reaches through buffers: scan inputs of
# flops, lockup latch inputs and the test-mode side of a scan-out mux
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output]
      }
    } elseif {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[string match sg13g2_dll* $master] && $pin eq "D"} {
      lappend loads [list lockup $inst]
    } elseif {[string match sg13g2_mux2* $master] && $pin eq "A1" &&
              [source_net [[$inst findITerm S] getNet]] eq $::test_mode_net} {
      lappend loads [list mux $inst]
    }
  }
  return $loads
}

# Find the pad a scan-out mux drives through buffers
proc output_pad {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set pad [output_pad [[$inst findITerm X] getNet]]
      if {$pad ne "none"} {
        return $pad
      }
    } elseif {[[$iterm getMTerm] getName] eq "c2p"} {
      return [$inst getName]
    }
  }
  return none
}

# Find a synchronizer's first stage by its register name, or by a D input
# driven from a flop of another clock
proc first_stage {flop} {
  if {[string match *.stage1* [$flop getName]]} {
    return 1
  }
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [[source_net $net] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[flop_domain $inst] ne [flop_domain $flop]}]
}

# Trace each chain from its host_data pad to the pad it leaves on
array unset on_chain
set lengths {}
set chain_errors {}
set lockup_errors {}
set end_errors {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [pad_net u_pad_host_data_$chain p2c]
  set flop_count 0
  set lockups 0
  set last_flop NULL
  set lockup_domain ""
  set exit_pad none
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_errors "chain $chain forks or stops after $flop_count flops at [$net getName] ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind inst
    if {$kind eq "mux"} {
      set exit_pad [output_pad [[$inst findITerm X] getNet]]
      break
    }
    if {$kind eq "lockup"} {
      set lockup_domain [clock_source [[$inst findITerm GATE_N] getNet]]
      if {$last_flop ne "NULL" && $lockup_domain ne [flop_domain $last_flop]} {
        lappend lockup_errors "[$inst getName] opens on $lockup_domain after a [flop_domain $last_flop] flop"
      }
      incr lockups
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set name [$inst getName]
    if {[info exists on_chain($name)]} {
      lappend chain_errors "chain $chain meets $name again (chain $on_chain($name))"
      break
    }
    set on_chain($name) $chain
    set domain [flop_domain $inst]
    if {$last_flop ne "NULL" && $domain ne [flop_domain $last_flop] && $lockup_domain eq ""} {
      lappend lockup_errors "no lockup latch from [$last_flop getName] to $name"
    }
    set lockup_domain ""
    set last_flop $inst
    incr flop_count
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_errors "chain $chain stops at $name, whose Q is open"
      break
    }
  }
  if {$exit_pad ne "u_pad_sp_data_$chain"} {
    lappend chain_errors "chain $chain leaves on $exit_pad"
  }
  if {$last_flop ne "NULL" && [first_stage $last_flop]} {
    lappend end_errors "chain $chain ends on [$last_flop getName]"
  }
  lappend lengths $flop_count
  puts "Chain $chain: $flop_count flops, $lockups lockup latches, out on $exit_pad"
}
report_check scan_chains [expr {[llength $chain_errors] == 0}] \
  "$chain_count chains from host_data to sp_data; errors: [expr {[llength $chain_errors] ? [join $chain_errors {; }] : "none"}]"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
report_check scan_lengths [expr {$longest - $shortest <= 1}] "lengths $lengths"

# Every flop outside the TCK domain must be on a chain, and no TCK flop may be
set missing 0
set tap_on_chain 0
set example ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set listed [info exists on_chain($name)]
  if {[flop_domain $inst] eq "TCK"} {
    incr tap_on_chain $listed
  } elseif {!$listed} {
    incr missing
    if {$example eq ""} {
      set example " (first: $name)"
    }
  }
}
report_check scan_coverage [expr {$missing == 0 && $tap_on_chain == 0}] \
  "[array size on_chain] flops on chains, $missing outside TCK left off$example, $tap_on_chain TCK flops on a chain"
report_check scan_lockups [expr {[llength $lockup_errors] == 0}] \
  "lockup latch at each change of clock; errors: [expr {[llength $lockup_errors] ? [join [lrange $lockup_errors 0 4] {; }] : "none"}]"
report_check scan_ends [expr {[llength $end_errors] == 0}] \
  "no chain ends on a synchronizer's first stage; errors: [expr {[llength $end_errors] ? [join $end_errors {; }] : "none"}]"

# Check the routing layers the flow is set to, and that no signal wire lies outside them
set min_layer Metal2
set max_layer ""
foreach config [list flow/config.mk /opt/orfs/flow/platforms/ihp-sg13g2/config.mk] {
  set file [open $config]
  set text [read $file]
  close $file
  if {$max_layer eq ""} {
    regexp -line {^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> max_layer
  }
}
set tech [ord::get_db_tech]
set lowest [[$tech findLayer Metal2] getRoutingLevel]
set highest [[$tech findLayer Metal5] getRoutingLevel]
set stray 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    set level [[$shape getTechLayer] getRoutingLevel]
    if {$level > $highest} {
      incr stray
    }
  }
}
report_check routing_layers [expr {$max_layer eq "Metal5" && $stray == 0}] \
  "signals on $min_layer..$max_layer, $stray signal shapes above Metal5"

# Check that the grid uses Metal1 rails, Metal5 straps and the top metals only
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict incr grid_layers [[$box getTechLayer] getName]
    }
  }
}
set stray_layers [lsearch -all -inline -not -regexp [dict keys $grid_layers] {^(Metal1|Metal5|TopMetal1|TopMetal2)$}]
report_check grid_layers [expr {[llength $stray_layers] == 0 && [dict exists $grid_layers Metal5]}] \
  "supply wires on [lsort [dict keys $grid_layers]]"

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
