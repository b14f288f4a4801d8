# Antenna diodes at the SRAMs, after a repair: the procedures that the
# global route stage, the repair round's route and the sizing rounds share.
# The floorplan's pin diodes and the shared procedures are in
# flow/macro_diodes.tcl.
source flow/macro_diodes.tcl

# After a repair: put each pin diode back on its pin's net, and place a
# diode for each driven gate without one. The names of the moved and the
# new diodes are returned, so that a round that keeps the wires routes
# their nets again. With displace set, the gate diodes are fixed (FIRM),
# and a gate with no free site in reach gets its diode on the nearest sites
# that no fixed cell or blockage takes, so that the legalization that
# follows moves the cells there; the cells it moves would otherwise take
# the free sites of diodes left movable. Without it, the diodes stay
# movable, and one without a free site is left on the gate's spot for the
# legalizer, which can push it out of reach.
proc place_macro_diodes {label {displace 0}} {
  set block [ord::get_db_block]
  lassign [macro_diode_pins] inputs gates

  # Pin diodes
  set changed {}
  set missing 0
  foreach iterm $inputs {
    set diode [$block findInst [macro_diode_pin_name $iterm]]
    if {$diode eq "NULL"} {
      incr missing
      continue
    }
    set pin [$diode findITerm A]
    if {[$pin getNet] eq [$iterm getNet]} continue
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect [$iterm getNet]
    lappend changed [$diode getName]
  }
  set moved [llength $changed]

  # Gate diodes, on the free sites nearest the gate, so that legalization
  # leaves them in reach. Dense rows beside the SRAMs pushed diodes left on
  # the gate's own spot up to 33 um away.
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::macro_diode_reach_gate * $dbu)}]
  set misses {}
  foreach iterm $gates {
    if {![macro_diode_covered $iterm $reach]} {
      lappend misses $iterm
    }
  }
  set rows_by_y [dict create]
  foreach row [$block getRows] {
    dict lappend rows_by_y [[$row getBBox] yMin] $row
  }
  set used [dict create]
  set fixed [dict create]
  if {[llength $misses] > 0} {
    foreach inst [$block getInsts] {
      set status [$inst getPlacementStatus]
      if {$status in {NONE UNPLACED}} continue
      if {![string match CORE* [[$inst getMaster] getType]]} continue
      set box [$inst getBBox]
      if {![dict exists $rows_by_y [$box yMin]]} continue
      foreach row [dict get $rows_by_y [$box yMin]] {
        set site [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        for {set index [expr {([$box xMin] - $origin) / $site}]} \
            {$index * $site + $origin < [$box xMax]} {incr index} {
          dict set used $row,$index 1
          if {$status in {FIRM LOCKED FIXED COVER}} {
            dict set fixed $row,$index 1
          }
        }
      }
    }
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blocked [$blockage getBBox]
    }
  }
  set diode_width [[[ord::get_db] findMaster sg13g2_antennanp] getWidth]
  set count 0
  set spotted 0
  set displacing 0
  foreach iterm $misses {
    while {[$block findInst macro_diode_gate_$count] ne "NULL"} {
      incr count
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set sink [$iterm getInst]
    set near {}
    foreach box $blocked {
      if {[$box xMax] > $pin_x - 2 * $reach && [$box xMin] < $pin_x + 2 * $reach &&
          [$box yMax] > $pin_y - 2 * $reach && [$box yMin] < $pin_y + 2 * $reach} {
        lappend near $box
      }
    }
    # Free sites first; with displace, then sites that only movable cells take
    set best {}
    set kind ""
    foreach {taken pass} [list $used free $fixed displace] {
      if {$pass eq "displace" && (!$displace || $best ne "")} break
      dict for {row_y rows} $rows_by_y {
        foreach row $rows {
          set row_box [$row getBBox]
          set dy [expr {abs(($row_y + [$row_box yMax]) / 2 - $pin_y)}]
          if {$dy > $reach} continue
          set site [[$row getSite] getWidth]
          set width [expr {($diode_width + $site - 1) / $site}]
          set center [expr {round(($pin_x - $diode_width / 2 - [$row_box xMin]) / double($site))}]

          # Look only nearer than the best spot so far
          set limit [expr {$reach - $dy}]
          if {$best ne ""} {
            set limit [expr {min($limit, [lindex $best 0] - $dy - 1)}]
          }
          set found [macro_diode_free_index $row $center $width $limit $taken $near]
          if {$found ne ""} {
            set best [list [expr {abs($found - $center) * $site + $dy}] $row $found $width]
            set kind $pass
          }
        }
      }
    }
    set status [expr {$displace ? "FIRM" : "PLACED"}]
    if {$best eq ""} {
      macro_diode_create macro_diode_gate_$count [$iterm getNet] $pin_x [lindex [$sink getLocation] 1] \
        [$sink getOrient] PLACED
    } else {
      lassign $best cost row index width
      set site [[$row getSite] getWidth]
      macro_diode_create macro_diode_gate_$count [$iterm getNet] \
        [expr {[[$row getBBox] xMin] + $index * $site}] [[$row getBBox] yMin] [$row getOrient] $status
      for {set i 0} {$i < $width} {incr i} {
        dict set used $row,[expr {$index + $i}] 1
        dict set fixed $row,[expr {$index + $i}] 1
      }
      if {$kind eq "displace"} {
        incr displacing
      } else {
        incr spotted
      }
    }
    lappend changed macro_diode_gate_$count
  }
  puts "SRAM diodes, $label: $moved pin diodes moved to their pin's net, $missing pins without a diode,\
    [expr {[llength $changed] - $moved}] added beside driven gates ($spotted on free sites, $displacing over movable cells)"
  return $changed
}
