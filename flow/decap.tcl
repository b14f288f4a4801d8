# Decap spread

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set decap_master [[ord::get_db] findMaster sg13g2_decap_8]
set decap_width [$decap_master getWidth]

# Fill 6% of every row inside each 200 um tile, so that the 4% floor still
# holds after legalization moves some cells across tile edges
set tile [expr {round(200.0 * $dbu)}]
set decap_share 0.06
set core [$block getCoreArea]

# Collect hard blockages, because the legalizer moves any decap out of them
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [$blockage getBBox]
  }
}

# Keep off the cells already fixed in the rows, the SRAM pin diodes
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match CORE* [[$inst getMaster] getType]]} {
    lappend blocked [$inst getBBox]
  }
}

proc free_spans {low high y_low y_high blocked} {
  set spans [list [list $low $high]]
  foreach box $blocked {
    if {[$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {[$box xMax] <= $a || [$box xMin] >= $b} {
        lappend cut $span
        continue
      }
      if {[$box xMin] > $a} { lappend cut [list $a [$box xMin]] }
      if {[$box xMax] < $b} { lappend cut [list [$box xMax] $b] }
    }
    set spans $cut
  }
  return $spans
}

# Place decap evenly along each free row span inside each tile. The cells
# are fixed, because legalization pushed them out of crowded tiles and left
# one tile of run route-3 at 1.7%.
set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set origin [$box xMin]
  foreach span [free_spans [$box xMin] [$box xMax] [$box yMin] [$box yMax] $blocked] {
    lassign $span span_low span_high
    set first_tile [expr {($span_low - [$core xMin]) / $tile}]
    set last_tile [expr {($span_high - 1 - [$core xMin]) / $tile}]
    for {set column $first_tile} {$column <= $last_tile} {incr column} {
      set low [expr {max($span_low, [$core xMin] + $column * $tile)}]
      set high [expr {min($span_high, [$core xMin] + ($column + 1) * $tile)}]
      set length [expr {$high - $low}]
      if {$length < $decap_width} continue
      set cells [expr {int(ceil($decap_share * $length / $decap_width))}]
      for {set k 0} {$k < $cells} {incr k} {
        set x [expr {$low + ($k + 0.5) * $length / $cells - $decap_width / 2}]
        set x [expr {$origin + int(($x - $origin) / $site_width) * $site_width}]
        set x [expr {min(max($x, $low), $high - $decap_width)}]
        set inst [odb::dbInst_create $block $decap_master decap_$count]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        incr count
      }
    }
  }
}
puts "Decap: $count [$decap_master getName] cells placed"
