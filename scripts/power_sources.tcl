# Supply feed points for sign-off

set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "power sources: $odb_file not found"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Collect the outer ends of the straps that run from the core ring into the
# pad ring's supply rail, 1 um inside each end
proc strap_ends {net core dbu} {
  set ends {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
      set middle_x [expr {([$wire xMin] + [$wire xMax]) / 2.0}]
      set middle_y [expr {([$wire yMin] + [$wire yMax]) / 2.0}]
      if {[$wire xMax] > [$core xMax] && [$wire getDX] > [$wire getDY]} {
        lappend ends [list [expr {[$wire xMax] - $dbu}] $middle_y]
      } elseif {[$wire xMin] < [$core xMin] && [$wire getDX] > [$wire getDY]} {
        lappend ends [list [expr {[$wire xMin] + $dbu}] $middle_y]
      } elseif {[$wire yMax] > [$core yMax] && [$wire getDY] > [$wire getDX]} {
        lappend ends [list $middle_x [expr {[$wire yMax] - $dbu}]]
      } elseif {[$wire yMin] < [$core yMin] && [$wire getDY] > [$wire getDX]} {
        lappend ends [list $middle_x [expr {[$wire yMin] + $dbu}]]
      }
    }
  }
  return $ends
}

# Feed each rail at the strap end nearest each of its core supply pads
foreach {net_name master_name} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set ends [strap_ends [$block findNet $net_name] $core $dbu]
  set pads [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}]]
  if {[llength $pads] == 0 || [llength $ends] == 0} {
    puts "power sources: no $master_name pad or no $net_name strap into the pad ring"
    exit 1
  }
  set points {}
  foreach pad $pads {
    set box [$pad getBBox]
    set pad_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pad_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best ""
    foreach end $ends {
      lassign $end x y
      set distance [expr {hypot($x - $pad_x, $y - $pad_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    lassign $best distance x y
    puts [format "  %s: strap end %.1f um from the pad centre" [$pad getName] [expr {$distance / $dbu}]]
    lappend points [format {["TopMetal2", %.3f, %.3f]} [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
