# Pad ring

# Connect pad supplies by name
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make pad rows inside the seal ring and the bond pads
set bondpad_size 70
set sealring_offset 70
set pad_length 180
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$bondpad_size + $sealring_offset}]

# Place the west side, host port, south to north
place_pads -row IO_WEST \
  u_pad_host_data_0 u_pad_host_data_1 u_pad_host_data_2 u_pad_host_data_3 \
  u_pad_iovdd_west \
  u_pad_host_data_4 u_pad_host_data_5 u_pad_host_data_6 u_pad_host_data_7 u_pad_host_data_8 \
  u_pad_vdd_west u_pad_vss_west \
  u_pad_host_data_9 u_pad_host_data_10 u_pad_host_data_11 u_pad_host_data_12 u_pad_host_data_13 \
  u_pad_iovss_west \
  u_pad_host_data_14 u_pad_host_data_15 u_pad_host_valid u_pad_host_ready u_pad_host_irq

# Place the east side, setpoint port, south to north
place_pads -row IO_EAST \
  u_pad_sp_data_0 u_pad_sp_data_1 u_pad_sp_data_2 u_pad_sp_data_3 \
  u_pad_iovdd_east \
  u_pad_sp_data_4 u_pad_sp_data_5 u_pad_sp_data_6 u_pad_sp_data_7 u_pad_sp_data_8 \
  u_pad_vdd_east u_pad_vss_east \
  u_pad_sp_data_9 u_pad_sp_data_10 u_pad_sp_data_11 u_pad_sp_data_12 u_pad_sp_data_13 \
  u_pad_iovss_east \
  u_pad_sp_data_14 u_pad_sp_data_15 u_pad_sp_valid u_pad_sp_ready u_pad_fault

# Place the north side, west to east, with the clocks in the middle.
# A ground pad stands between the two clock pads to keep them apart.
place_pads -row IO_NORTH \
  u_pad_iovdd_north_0 u_pad_tck u_pad_tms u_pad_tdi \
  u_pad_vdd_north_0 u_pad_vss_north_0 \
  u_pad_clk_core u_pad_iovss_north_0 u_pad_clk_host \
  u_pad_vdd_north_1 u_pad_vss_north_1 \
  u_pad_tdo u_pad_trst_n u_pad_iovdd_north_1 u_pad_iovss_north_1

# Place the south side, west to east, resets and test
place_pads -row IO_SOUTH \
  u_pad_iovdd_south_0 u_pad_vdd_south_0 u_pad_vss_south_0 \
  u_pad_rst_core_n u_pad_rst_host_n \
  u_pad_iovss_south_0 u_pad_iovdd_south_1 \
  u_pad_scan_en u_pad_test_mode \
  u_pad_vdd_south_1 u_pad_vss_south_1 u_pad_iovss_south_1

# Place corners, then fill every gap so that no supply pad abuts another pad
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
place_io_fill -row IO_NORTH {*}$io_fillers
place_io_fill -row IO_EAST {*}$io_fillers
place_io_fill -row IO_SOUTH {*}$io_fillers
place_io_fill -row IO_WEST {*}$io_fillers
connect_by_abutment

# Place bond pads on the outer edge of every pad
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows
