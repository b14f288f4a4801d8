# Placed timing by clock at the slow corner

set results $::env(REPORT_RESULTS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the slow libraries and the placed database
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $results/3_place.odb
read_sdc $::env(REPORT_SDC)

# Estimate wires from placement
source flow/wire_rc.tcl
estimate_parasitics -placement

# Report each clock's worst paths, then the totals
foreach clock {CLK_CORE CLK_HOST TCK} {
  foreach path [find_timing_paths -path_group $clock -group_path_count 3 -sort_by_slack] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%s slack %.3f ns" $clock $slack]
    puts "    from $start"
    puts "    to   $end"
  }
}
report_worst_slack -max -digits 3
report_tns -digits 1

report_checks -path_group CLK_CORE -path_delay max -format full -digits 3
