// NURBS interpolator chip: pad ring

module nurbs_chip (
  input wire [15:0] host_data,
  input wire host_valid,
  output wire host_ready,
  output wire host_irq,
  output wire [15:0] sp_data,
  output wire sp_valid,
  input wire sp_ready,
  output wire fault,
  input wire clk_core,
  input wire clk_host,
  input wire tck,
  input wire tms,
  input wire tdi,
  output wire tdo,
  input wire trst_n,
  input wire rst_core_n,
  input wire rst_host_n,
  input wire scan_en,
  input wire test_mode
);

  // Core-side nets
  wire [15:0] core_host_data;
  wire core_host_valid;
  wire core_host_ready;
  wire core_host_irq;
  wire [15:0] core_sp_data;
  wire core_sp_valid;
  wire core_sp_ready;
  wire core_fault;
  wire core_clk_core;
  wire core_clk_host;
  wire core_tck;
  wire core_tms;
  wire core_tdi;
  wire core_tdo;
  wire core_trst_n;
  wire core_rst_core_n;
  wire core_rst_host_n;
  wire core_scan_en;
  wire core_test_mode;

  // West side: host port
  sg13g2_IOPadIn u_pad_host_data_0 (.pad(host_data[0]), .p2c(core_host_data[0]));
  sg13g2_IOPadIn u_pad_host_data_1 (.pad(host_data[1]), .p2c(core_host_data[1]));
  sg13g2_IOPadIn u_pad_host_data_2 (.pad(host_data[2]), .p2c(core_host_data[2]));
  sg13g2_IOPadIn u_pad_host_data_3 (.pad(host_data[3]), .p2c(core_host_data[3]));
  sg13g2_IOPadIn u_pad_host_data_4 (.pad(host_data[4]), .p2c(core_host_data[4]));
  sg13g2_IOPadIn u_pad_host_data_5 (.pad(host_data[5]), .p2c(core_host_data[5]));
  sg13g2_IOPadIn u_pad_host_data_6 (.pad(host_data[6]), .p2c(core_host_data[6]));
  sg13g2_IOPadIn u_pad_host_data_7 (.pad(host_data[7]), .p2c(core_host_data[7]));
  sg13g2_IOPadIn u_pad_host_data_8 (.pad(host_data[8]), .p2c(core_host_data[8]));
  sg13g2_IOPadIn u_pad_host_data_9 (.pad(host_data[9]), .p2c(core_host_data[9]));
  sg13g2_IOPadIn u_pad_host_data_10 (.pad(host_data[10]), .p2c(core_host_data[10]));
  sg13g2_IOPadIn u_pad_host_data_11 (.pad(host_data[11]), .p2c(core_host_data[11]));
  sg13g2_IOPadIn u_pad_host_data_12 (.pad(host_data[12]), .p2c(core_host_data[12]));
  sg13g2_IOPadIn u_pad_host_data_13 (.pad(host_data[13]), .p2c(core_host_data[13]));
  sg13g2_IOPadIn u_pad_host_data_14 (.pad(host_data[14]), .p2c(core_host_data[14]));
  sg13g2_IOPadIn u_pad_host_data_15 (.pad(host_data[15]), .p2c(core_host_data[15]));
  sg13g2_IOPadIn u_pad_host_valid (.pad(host_valid), .p2c(core_host_valid));
  sg13g2_IOPadOut16mA u_pad_host_ready (.pad(host_ready), .c2p(core_host_ready));
  sg13g2_IOPadOut16mA u_pad_host_irq (.pad(host_irq), .c2p(core_host_irq));

  // East side: setpoint port
  sg13g2_IOPadOut16mA u_pad_sp_data_0 (.pad(sp_data[0]), .c2p(core_sp_data[0]));
  sg13g2_IOPadOut16mA u_pad_sp_data_1 (.pad(sp_data[1]), .c2p(core_sp_data[1]));
  sg13g2_IOPadOut16mA u_pad_sp_data_2 (.pad(sp_data[2]), .c2p(core_sp_data[2]));
  sg13g2_IOPadOut16mA u_pad_sp_data_3 (.pad(sp_data[3]), .c2p(core_sp_data[3]));
  sg13g2_IOPadOut16mA u_pad_sp_data_4 (.pad(sp_data[4]), .c2p(core_sp_data[4]));
  sg13g2_IOPadOut16mA u_pad_sp_data_5 (.pad(sp_data[5]), .c2p(core_sp_data[5]));
  sg13g2_IOPadOut16mA u_pad_sp_data_6 (.pad(sp_data[6]), .c2p(core_sp_data[6]));
  sg13g2_IOPadOut16mA u_pad_sp_data_7 (.pad(sp_data[7]), .c2p(core_sp_data[7]));
  sg13g2_IOPadOut16mA u_pad_sp_data_8 (.pad(sp_data[8]), .c2p(core_sp_data[8]));
  sg13g2_IOPadOut16mA u_pad_sp_data_9 (.pad(sp_data[9]), .c2p(core_sp_data[9]));
  sg13g2_IOPadOut16mA u_pad_sp_data_10 (.pad(sp_data[10]), .c2p(core_sp_data[10]));
  sg13g2_IOPadOut16mA u_pad_sp_data_11 (.pad(sp_data[11]), .c2p(core_sp_data[11]));
  sg13g2_IOPadOut16mA u_pad_sp_data_12 (.pad(sp_data[12]), .c2p(core_sp_data[12]));
  sg13g2_IOPadOut16mA u_pad_sp_data_13 (.pad(sp_data[13]), .c2p(core_sp_data[13]));
  sg13g2_IOPadOut16mA u_pad_sp_data_14 (.pad(sp_data[14]), .c2p(core_sp_data[14]));
  sg13g2_IOPadOut16mA u_pad_sp_data_15 (.pad(sp_data[15]), .c2p(core_sp_data[15]));
  sg13g2_IOPadOut16mA u_pad_sp_valid (.pad(sp_valid), .c2p(core_sp_valid));
  sg13g2_IOPadIn u_pad_sp_ready (.pad(sp_ready), .p2c(core_sp_ready));
  sg13g2_IOPadOut16mA u_pad_fault (.pad(fault), .c2p(core_fault));

  // North side: clocks and JTAG
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_clk_host (.pad(clk_host), .p2c(core_clk_host));
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(core_tck));
  sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(core_tms));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(core_tdi));
  sg13g2_IOPadOut16mA u_pad_tdo (.pad(tdo), .c2p(core_tdo));
  sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(core_trst_n));

  // South side: resets and test
  sg13g2_IOPadIn u_pad_rst_core_n (.pad(rst_core_n), .p2c(core_rst_core_n));
  sg13g2_IOPadIn u_pad_rst_host_n (.pad(rst_host_n), .p2c(core_rst_host_n));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));

  // Supply pads, kept because nothing in the netlist reads them
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();

  nurbs_core u_core (
    .host_data(core_host_data),
    .host_valid(core_host_valid),
    .host_ready(core_host_ready),
    .host_irq(core_host_irq),
    .sp_data(core_sp_data),
    .sp_valid(core_sp_valid),
    .sp_ready(core_sp_ready),
    .fault(core_fault),
    .clk_core(core_clk_core),
    .clk_host(core_clk_host),
    .tck(core_tck),
    .tms(core_tms),
    .tdi(core_tdi),
    .tdo(core_tdo),
    .trst_n(core_trst_n),
    .rst_core_n(core_rst_core_n),
    .rst_host_n(core_rst_host_n),
    .scan_en(core_scan_en),
    .test_mode(core_test_mode)
  );

endmodule
