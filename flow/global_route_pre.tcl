# Before global routing

# Keep Metal2 free for pin access and spread the rest, which roughly halves
# detailed routing on this kit against a flat adjustment
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5

# Tie the supply pins that global_connect leaves open. It skips dont_touch
# cells, which the spare cells are.
set block [ord::get_db_block]
set tied 0
foreach inst [$block getInsts] {
  foreach supply {VDD VSS} {
    set pin [$inst findITerm $supply]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $pin connect [$block findNet $supply]
      $inst setDoNotTouch $kept
      incr tied
    }
  }
}
puts "Supply pins: $tied tied to their nets"
