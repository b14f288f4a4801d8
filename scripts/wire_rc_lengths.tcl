# Estimated wire lengths by layer

# Each estimate here is written as a SPEF with one layer at 1 pF/um and one
# via at 1 kohm, and every other value near zero, so that a net's capacitance
# reads as its length on that layer and its resistance as its count of that
# via. WIRE_ODB names the database and WIRE_KIND the estimate (global or
# placement), WIRE_OUT the folder.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(WIRE_OUT)
set near_zero 1e-12

# Read the slow corner and the database
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(WIRE_ODB)

# List the clock nets
set channel [open $out/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $channel [$net getName]
  }
}
close $channel

# Write one estimate for each layer and the via below it
if {$::env(WIRE_KIND) eq "global"} {
  foreach level {1 2 3 4 5} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      set_layer_rc -layer $layer -resistance $near_zero \
        -capacitance [expr {$layer eq "Metal$level" ? 1.0 : $near_zero}]
    }
    foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
      set_layer_rc -via $via -resistance [expr {$via eq "Via$level" ? 1.0 : $near_zero}]
    }
    estimate_parasitics -global_routing -spef_file $out/global_$level.spef
    puts "Wrote the global-route estimate for Metal$level"
  }
} else {
  set_wire_rc -signal -resistance 1.0 -capacitance 1.0
  set_wire_rc -clock -resistance 1.0 -capacitance 1.0
  estimate_parasitics -placement -spef_file $out/placement.spef
  puts "Wrote the placement estimate"
}
