# Flipped macro

# Deliberately broken copy: cp_mem2 is flipped to R0, so its pins face the
# back-to-back gap instead of channel C2
read_db $::env(FAULT_IN)
set inst [[ord::get_db_block] findInst u_core.cp_mem2.u_macro]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "Flipped [$inst getName] to [$inst getOrient]"
write_db $::env(FAULT_OUT)
