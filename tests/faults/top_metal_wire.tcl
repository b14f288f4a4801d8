# Signal wire on TopMetal1

# Deliberately broken copy: the core side of the clk_core pad gets one
# extra segment of 20 um on TopMetal1, above the signal layers
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set iterm [[$block findInst u_pad_clk_core] findITerm p2c]
set net [$iterm getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  puts "Net [$net getName] has no wire to add to"
  exit 1
}

# Append the segment at the pad pin's lower left corner
set layer [[ord::get_db_tech] findLayer TopMetal1]
set box [$iterm getBBox]
set x [$box xMin]
set y [$box yMin]
set length [expr {20 * [$block getDbUnitsPerMicron]}]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + $length}] $y
$encoder end
puts "Added a TopMetal1 segment to [$net getName] at [expr {$x / 1000.0}], [expr {$y / 1000.0}] um"
write_db $::env(FAULT_OUT)
