# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# Floorplan sizes in um. The channel heights follow the trial synthesis
# areas of their units (C1 sequencer control and span unit, C3 channel
# state and core BIST); C2 takes what is left.
set spine_width 120.0
set back_to_back_gap 40.0
set channel_c1 200.0
set channel_c3 260.0
set pin_halo 40.0
set side_halo 20.0
set mouth_depth 20.0

# Rows north to south: macros west and east, and the side their pins face
set rows {
  {knot_mem seg_mem0 south}
  {seg_mem1 sp_buf north}
  {cp_mem0 cp_mem1 south}
  {cp_mem2 cp_mem3 north}
  {cp_mem4 cp_mem5 south}
}

proc find_macro {name} {
  set block [ord::get_db_block]
  foreach path [list u_core.$name.u_macro u_core/$name/u_macro] {
    set inst [$block findInst $path]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 1 "Macro of $name not found."
}

proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Find on which edge each master has its signal pins
proc pins_on_bottom {master} {
  set low 0
  set high 0
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] + [$box yMax] < $height} {
          incr low
        } else {
          incr high
        }
      }
    }
  }
  return [expr {$low > $high}]
}

# Size the two columns from the widest macro
set column_width 0.0
foreach row $rows {
  foreach name [lrange $row 0 1] {
    set master [[find_macro $name] getMaster]
    set column_width [expr {max($column_width, [$master getWidth] / double($dbu))}]
  }
}
set strip_width [expr {($core_right - $core_left - 2 * $column_width - $spine_width) / 2}]
set west_edge [expr {$core_left + $strip_width + $column_width}]
set east_edge [expr {$west_edge + $spine_width}]
puts "Columns $column_width um, spine $spine_width um, strips $strip_width um"

# Stack rows down from the north edge: R1, C1, R2, gap, R3, C2, R4, gap, R5, C3
proc row_height_um {row dbu} {
  set height 0.0
  foreach name [lrange $row 0 1] {
    set height [expr {max($height, [[[find_macro $name] getMaster] getHeight] / double($dbu))}]
  }
  return $height
}
set heights {}
foreach row $rows {
  lappend heights [row_height_um $row $dbu]
}
set row_tops [list $core_top]
lappend row_tops [expr {$core_top - [lindex $heights 0] - $channel_c1}]
lappend row_tops [expr {[lindex $row_tops 1] - [lindex $heights 1] - $back_to_back_gap}]
set r5_top [expr {$core_bottom + $channel_c3 + [lindex $heights 4]}]
set r4_top [expr {$r5_top + $back_to_back_gap + [lindex $heights 3]}]
lappend row_tops $r4_top $r5_top
set channel_c2 [expr {[lindex $row_tops 2] - [lindex $heights 2] - $r4_top}]
puts "Channels C1 $channel_c1 um, C2 [format %.2f $channel_c2] um, C3 $channel_c3 um"
if {$channel_c2 < 2 * $pin_halo} {
  utl::error FLW 2 "Channel C2 is only $channel_c2 um high."
}

# Place each macro flush with its row's top, against the spine, pins to its channel
set halo_boxes {}
foreach row $rows top $row_tops {
  lassign $row west east faces
  foreach name [list $west $east] side {west east} {
    set inst [find_macro $name]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set bottom_pins [pins_on_bottom $master]
    if {($faces eq "south") == $bottom_pins} {
      set orient R0
    } else {
      set orient MX
    }
    if {$side eq "west"} {
      set x [expr {$west_edge - $width}]
    } else {
      set x $east_edge
    }
    set x [snap $x $core_left $site_width]
    set y [snap [expr {$top - $height}] $core_bottom $row_height]
    if {$y + $height > $core_top} {
      set y [expr {$y - $row_height}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "Placed $name at ($x, $y) $orient, pins facing $faces"

    # Keep cells off a wider halo on the pin edge than on the others
    set south_halo [expr {$faces eq "south" ? $pin_halo : $side_halo}]
    set north_halo [expr {$faces eq "north" ? $pin_halo : $side_halo}]
    lappend halo_boxes [list [expr {$x - $side_halo}] [expr {$y - $south_halo}] \
      [expr {$x + $width + $side_halo}] [expr {$y + $height + $north_halo}]]
  }
}

# Block placement in every halo, clipped to the core
foreach box $halo_boxes {
  lassign $box x1 y1 x2 y2
  set x1 [expr {max($x1, $core_left)}]
  set y1 [expr {max($y1, $core_bottom)}]
  set x2 [expr {min($x2, $core_right)}]
  set y2 [expr {min($y2, $core_top)}]
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# Keep the spine's mouths clear with soft blockages where it opens into a channel
set spine_left [expr {$west_edge + $side_halo}]
set spine_right [expr {$east_edge - $side_halo}]
set macro_spans [list \
  [list [expr {$core_top - [lindex $heights 0]}] $core_top] \
  [list [expr {[lindex $row_tops 2] - [lindex $heights 2]}] [lindex $row_tops 1]] \
  [list [expr {$core_bottom + $channel_c3}] $r4_top]]
foreach span $macro_spans {
  lassign $span low high
  foreach mouth [list [list [expr {$low - $mouth_depth}] [expr {$low + $mouth_depth}]] \
                      [list [expr {$high - $mouth_depth}] [expr {$high + $mouth_depth}]]] {
    lassign $mouth y1 y2
    set y1 [expr {max($y1, $core_bottom)}]
    set y2 [expr {min($y2, $core_top)}]
    if {$y2 <= $y1} continue
    set blockage [odb::dbBlockage_create $block [expr {round($spine_left * $dbu)}] \
      [expr {round($y1 * $dbu)}] [expr {round($spine_right * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
  }
}
