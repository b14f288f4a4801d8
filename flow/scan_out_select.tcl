# Scan-out select on the routed chip
#
# flow/scan_stitch.tcl ends each scan chain on an sp_data pad through a mux
# ahead of the pad (scan_out_mux_0 to _5), since synthesis folds the RTL's
# tied-off scan output into the functional path. That mux sits after the
# boundary-scan cells, so a select of test_mode alone puts the scan outputs
# over EXTEST, where the interface has EXTEST override them (Scan test).
# This stage selects the scan output only while test_mode is high and the
# TAP's instruction is not EXTEST (4'b0000, rtl/jtag_tap.sv): an OR of the
# four instruction register bits, repeated halfway, and an AND with the
# muxes' test_mode net drive the six selects. In func and bist test_mode is
# low, so the select stays low as before.
#
# The new cells are legalized with every other cell locked, and only
# the nets on their pins and the muxes' old select net are routed again,
# into the kept wires, as flow/route_sizing.tcl does. It reads the sizing
# stage's database (5_6_sized.odb) and writes the final stage's input
# (6_1_fill.odb).

set block_start [clock seconds]
read_db $::env(RESULTS_DIR)/5_6_sized.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/global_route_pre.tcl

proc new_cell {master name x y} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 65 "$name ($master) could not be made."
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::changed $cell
  return $cell
}
set changed {}

# Every change from here on is tracked by the global router
global_route -start_incremental

# The four instruction register bits, by their register names. Synthesis
# names a register bit after its reset value ($_DFFE_NN1P_: reset to 1) and
# maps it to a flop that resets to 0 (sg13g2_dfrbpq), so a bit that resets
# to 1 (bit 0, since the TAP resets to IDCODE, 4'b0001) holds its inverse:
# an inverter beside it gives the bit itself.
set ir_nets {}
set ir_x 0
set ir_y 0
foreach bit {0 1 2 3} {
  set found {}
  set pattern [format {^u_core\.u_jtag_tap\.instruction\\?\[%d\\?\]\$_DFFE?_[NP][NP]([01])[NP]?_$} $bit]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] whole reset_value]} {
      lappend found [list $inst $reset_value]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 60 "[llength $found] registers found for instruction bit $bit, not one."
  }
  lassign [lindex $found 0] flop reset_value
  set master [[$flop getMaster] getName]
  if {![regexp {^sg13g2_s?dfrbpq_} $master]} {
    utl::error FLW 61 "[$flop getName] is an $master, not a flop that resets to 0."
  }
  set q [[$flop findITerm Q] getNet]
  if {$q eq "NULL"} {
    utl::error FLW 66 "[$flop getName]/Q has no net."
  }
  lassign [$flop getLocation] x y
  if {$reset_value} {
    set inverter [new_cell sg13g2_inv_1 scan_out_select_inv_$bit $x $y]
    set true_net [odb::dbNet_create $block scan_out_select_ir_$bit]
    [$inverter findITerm A] connect $q
    [$inverter findITerm Y] connect $true_net
    set q $true_net
  }
  puts "Scan-out select: instruction bit $bit from [$flop getName] ($master),\
    [expr {$reset_value ? "inverted" : "as it is"}]"
  lappend ir_nets $q
  incr ir_x $x
  incr ir_y $y
}
set ir_x [expr {$ir_x / 4}]
set ir_y [expr {$ir_y / 4}]

# The six muxes and their common select net
set muxes {}
set select_net ""
set mux_x 0
set mux_y 0
foreach chain {0 1 2 3 4 5} {
  set mux [$block findInst scan_out_mux_$chain]
  if {$mux eq "NULL"} {
    utl::error FLW 62 "scan_out_mux_$chain not found."
  }
  set net [[$mux findITerm S] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 64 "scan_out_mux_$chain/S has no net."
  }
  if {$select_net eq ""} {
    set select_net $net
  } elseif {$net ne $select_net} {
    utl::error FLW 63 "scan_out_mux_$chain has another select net ([$net getName])."
  }
  lappend muxes $mux
  lassign [$mux getLocation] x y
  incr mux_x $x
  incr mux_y $y
}
set mux_x [expr {$mux_x / 6}]
set mux_y [expr {$mux_y / 6}]
puts "Scan-out select: muxes on [$select_net getName], instruction bits at\
  ([expr {$ir_x / double($dbu)}], [expr {$ir_y / double($dbu)}]) um, muxes at\
  ([expr {$mux_x / double($dbu)}], [expr {$mux_y / double($dbu)}]) um"

# OR of the instruction bits beside the register, a repeater halfway, and
# the AND with test_mode beside the muxes
set any_net [odb::dbNet_create $block scan_out_select_ir]
set far_net [odb::dbNet_create $block scan_out_select_ir_far]
set new_select [odb::dbNet_create $block scan_out_select]
set or_cell [new_cell sg13g2_or4_2 scan_out_select_or $ir_x $ir_y]
set repeater [new_cell sg13g2_buf_4 scan_out_select_buf \
  [expr {($ir_x + $mux_x) / 2}] [expr {($ir_y + $mux_y) / 2}]]
set and_cell [new_cell sg13g2_and2_2 scan_out_select_and $mux_x $mux_y]
foreach pin {A B C D} net $ir_nets {
  [$or_cell findITerm $pin] connect $net
}
[$or_cell findITerm X] connect $any_net
[$repeater findITerm A] connect $any_net
[$repeater findITerm X] connect $far_net
[$and_cell findITerm A] connect $select_net
[$and_cell findITerm B] connect $far_net
[$and_cell findITerm X] connect $new_select
foreach mux $muxes {
  set s [$mux findITerm S]
  $s disconnect
  $s connect $new_select
}

# Legalize the new cells alone: the fill cells come out (the decap cells,
# which share their class, stay), every other cell is locked meanwhile
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $changed} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach cell $changed {
  lassign [$cell getLocation] x y
  puts [format "Scan-out select: %s (%s) at (%.2f, %.2f) um" [$cell getName] \
    [[$cell getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "Scan-out select: $removed fill cells removed"

# Route again every net on the new cells' pins, the old select net among them
set touched {}
foreach cell $changed {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $net in $touched} continue
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Scan-out select: [llength $touched] nets to route again:\
  [join [lmap net $touched {$net getName}] {, }]"
global_route -end_incremental

source flow/route_repair_finish.tcl
set route_args [repair_route_args 6_1_fill]
detailed_route {*}$route_args
puts "Scan-out select: detailed route [expr {([clock seconds] - $block_start) / 60}] min"
finish_repair_route [list detailed_route {*}$route_args] 6_1_fill $block_start
