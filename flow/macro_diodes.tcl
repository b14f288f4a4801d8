# Antenna diodes at the SRAMs

# check_antennas sees no metal or gate inside an SRAM, and the GDS broke the
# antenna rule on SRAM inputs whose outer wire reached Metal4 before any
# diffusion joined it. Each SRAM input therefore gets a diode of its own in
# the halo rows beside the pin, named after the pin, and each gate that an
# SRAM output drives gets one beside it. A pin or gate counts as covered by
# any diode on its net within the reach below.
set ::macro_diode_reach_input 45.0
set ::macro_diode_reach_gate 25.0
set ::macro_diode_halo 40.0

proc macro_diode_distance {x y iterm} {
  set box [$iterm getBBox]
  set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
  return [expr {$dx + $dy}]
}

proc macro_diode_covered {iterm reach} {
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[macro_diode_distance $x $y $iterm] <= $reach} {
      return 1
    }
  }
  return 0
}

# Name of the diode beside an SRAM pin
proc macro_diode_pin_name {iterm} {
  set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
  return macro_diode_[regsub -all {[^A-Za-z0-9]+} [string trimright $name {]}] _]
}

# SRAM inputs with a net, and the gates that SRAM outputs drive. A clock
# pin reads CLOCK once Liberty is loaded and SIGNAL after a DEF is read, so
# both kinds count.
proc macro_diode_pins {} {
  set inputs {}
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [[$iterm getNet] getITerms] {
          set master [[$load getInst] getMaster]
          if {![$load isInputSignal] || ![string match CORE* [$master getType]]} continue
          if {[$master getType] eq "CORE_ANTENNACELL"} continue
          lappend gates $load
        }
      }
    }
  }
  return [list $inputs $gates]
}

# SRAM pins and driven gates without a diode in reach, as {kind iterm}, from
# the lists of macro_diode_pins
proc macro_diode_misses {inputs gates} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set misses {}
  foreach iterm $inputs {
    if {![macro_diode_covered $iterm [expr {round($::macro_diode_reach_input * $dbu)}]]} {
      lappend misses [list input $iterm]
    }
  }
  foreach iterm $gates {
    if {![macro_diode_covered $iterm [expr {round($::macro_diode_reach_gate * $dbu)}]]} {
      lappend misses [list gate $iterm]
    }
  }
  return $misses
}

# Nearest run of width free sites to site index center in a row, at most
# limit away in dbu, or "" if there is none. used holds row,index keys of
# taken sites, and a run may not overlap any of the blocked boxes.
proc macro_diode_free_index {row center width limit used blocked} {
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$row_box xMin]
  for {set offset 0} {$offset * $site <= $limit} {incr offset} {
    foreach index [list [expr {$center - $offset}] [expr {$center + $offset}]] {
      set x [expr {$origin + $index * $site}]
      if {$x < $origin || $x + $width * $site > [$row_box xMax]} continue
      set free 1
      for {set i 0} {$i < $width} {incr i} {
        if {[dict exists $used $row,[expr {$index + $i}]]} {
          set free 0
          break
        }
      }
      foreach box $blocked {
        if {!$free} break
        if {$x < [$box xMax] && $x + $width * $site > [$box xMin] &&
            [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
          set free 0
        }
      }
      if {$free} {
        return $index
      }
    }
  }
  return ""
}

proc macro_diode_create {name net x y orient status} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  if {$net ne "NULL"} {
    [$inst findITerm A] connect $net
  }

  # Before the grid the supply nets may not exist yet, and its global_connect
  # joins the pins then
  foreach supply {VDD VSS} {
    if {[$block findNet $supply] ne "NULL"} {
      [$inst findITerm $supply] connect [$block findNet $supply]
    }
  }
  return $inst
}

# Floorplan: fix a diode beside each SRAM input on the nearest free sites
# of the halo rows on the pin edge, then cut those sites out of the halo's
# placement blockage. The legalizer reads a blocked site as outside every
# row, so a cell left inside the blockage fails check_placement.
proc place_macro_pin_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode_width [[[ord::get_db] findMaster sg13g2_antennanp] getWidth]
  set halo [expr {round($::macro_diode_halo * $dbu)}]

  # Halo rows beside each SRAM's pin edges, nearest first
  set edge_rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set south {}
    set north {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] <= [$box xMin] - $halo || [$row_box xMin] >= [$box xMax] + $halo} continue
      if {[$row_box yMax] <= [$box yMin] && [$row_box yMin] >= [$box yMin] - $halo} {
        lappend south [list [expr {[$box yMin] - [$row_box yMax]}] $row]
      } elseif {[$row_box yMin] >= [$box yMax] && [$row_box yMax] <= [$box yMax] + $halo} {
        lappend north [list [expr {[$row_box yMin] - [$box yMax]}] $row]
      }
    }
    dict set edge_rows [$inst getName],1 [lsort -integer -index 0 $south]
    dict set edge_rows [$inst getName],0 [lsort -integer -index 0 $north]
  }

  # Take the nearest free run of sites for each pin, in the order of the pins
  set used [dict create]
  set diodes {}
  set unplaced {}
  lassign [macro_diode_pins] inputs gates
  foreach iterm $inputs {
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set macro [$iterm getInst]
    set south [expr {[$pin yMin] == [[$macro getBBox] yMin]}]
    set best {}
    foreach entry [dict get $edge_rows [$macro getName],$south] {
      lassign $entry dy row
      if {$best ne "" && $dy >= [lindex $best 0]} break
      set site [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      set width [expr {($diode_width + $site - 1) / $site}]
      set center [expr {round(($pin_x - $diode_width / 2 - $origin) / double($site))}]
      set found [macro_diode_free_index $row $center $width $halo $used {}]
      if {$found eq ""} continue
      set x [expr {$origin + $found * $site}]
      set cost [expr {abs($x + $diode_width / 2 - $pin_x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $found $width]
      }
    }
    if {$best eq ""} {
      lappend unplaced [$macro getName]/[[$iterm getMTerm] getName]
      continue
    }
    # Leave a clock pin's diode off its net until the global route stage, so
    # that the tree builder does not take it for a sink
    lassign $best cost row index width
    set x [expr {[[$row getBBox] xMin] + $index * [[$row getSite] getWidth]}]
    set net [$iterm getNet]
    if {[$iterm getSigType] eq "CLOCK"} {
      set net NULL
    }
    lappend diodes [macro_diode_create [macro_diode_pin_name $iterm] $net \
      $x [[$row getBBox] yMin] [$row getOrient] FIRM]
    for {set i 0} {$i < $width} {incr i} {
      dict set used $row,[expr {$index + $i}] 1
    }
  }
  if {[llength $unplaced] > 0} {
    utl::error FLW 60 "No free halo site for a diode beside [join $unplaced {, }]"
  }

  # Rebuild each hard blockage that holds diodes, as strips around them
  set split 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set inside {}
    foreach diode $diodes {
      set diode_box [$diode getBBox]
      if {[$diode_box xMin] >= [$box xMin] && [$diode_box xMax] <= [$box xMax] &&
          [$diode_box yMin] >= [$box yMin] && [$diode_box yMax] <= [$box yMax]} {
        dict lappend inside [$diode_box yMin] [list [$diode_box xMin] [$diode_box xMax] [$diode_box yMax]]
      }
    }
    if {[dict size $inside] == 0} continue
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    odb::dbBlockage_destroy $blockage
    incr split
    set bottom $y1
    foreach row_bottom [lsort -integer [dict keys $inside]] {
      set spans [lsort -integer -index 0 [dict get $inside $row_bottom]]
      set row_top [lindex $spans 0 2]
      if {$row_bottom > $bottom} {
        odb::dbBlockage_create $block $x1 $bottom $x2 $row_bottom
      }
      set left $x1
      foreach span $spans {
        if {[lindex $span 0] > $left} {
          odb::dbBlockage_create $block $left $row_bottom [lindex $span 0] $row_top
        }
        set left [lindex $span 1]
      }
      if {$x2 > $left} {
        odb::dbBlockage_create $block $left $row_bottom $x2 $row_top
      }
      set bottom $row_top
    }
    if {$y2 > $bottom} {
      odb::dbBlockage_create $block $x1 $bottom $x2 $y2
    }
  }
  puts "SRAM diodes: [llength $diodes] beside SRAM inputs, $split halo blockages cut around them"
}
