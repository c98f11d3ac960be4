module meilen_bd (
  input wire clk,
  input wire rst_n,
  input wire test_mode,
  input wire scan_en,
  input wire smp_clk,
  input wire smp_valid,
  input wire [7:0] smp_i,
  input wire [7:0] smp_q,
  input wire spi_sck,
  input wire spi_cs_n,
  input wire spi_mosi,
  output wire rpt_clk,
  output wire rpt_valid,
  output wire [7:0] rpt_data,
  output wire spi_miso,
  output wire irq
);

  wire clk_core;
  wire rst_n_core;
  wire test_mode_core;
  wire scan_en_core;
  wire smp_clk_core;
  wire smp_valid_core;
  wire [7:0] smp_i_core;
  wire [7:0] smp_q_core;
  wire spi_sck_core;
  wire spi_cs_n_core;
  wire spi_mosi_core;
  wire rpt_clk_core;
  wire rpt_valid_core;
  wire [7:0] rpt_data_core;
  wire spi_miso_core;
  wire irq_core;

  meilen_core u_core (
    .clk(clk_core),
    .rst_n(rst_n_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .smp_clk(smp_clk_core),
    .smp_valid(smp_valid_core),
    .smp_i(smp_i_core),
    .smp_q(smp_q_core),
    .spi_sck(spi_sck_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .rpt_clk(rpt_clk_core),
    .rpt_valid(rpt_valid_core),
    .rpt_data(rpt_data_core),
    .spi_miso(spi_miso_core),
    .irq(irq_core)
  );

  // west: sample port
  sg13g2_IOPadIn u_pad_smp_q_0 (.pad(smp_q[0]), .p2c(smp_q_core[0]));
  sg13g2_IOPadIn u_pad_smp_q_1 (.pad(smp_q[1]), .p2c(smp_q_core[1]));
  sg13g2_IOPadIn u_pad_smp_q_2 (.pad(smp_q[2]), .p2c(smp_q_core[2]));
  sg13g2_IOPadIn u_pad_smp_q_3 (.pad(smp_q[3]), .p2c(smp_q_core[3]));
  sg13g2_IOPadIn u_pad_smp_q_4 (.pad(smp_q[4]), .p2c(smp_q_core[4]));
  sg13g2_IOPadIn u_pad_smp_q_5 (.pad(smp_q[5]), .p2c(smp_q_core[5]));
  sg13g2_IOPadIn u_pad_smp_q_6 (.pad(smp_q[6]), .p2c(smp_q_core[6]));
  sg13g2_IOPadIn u_pad_smp_q_7 (.pad(smp_q[7]), .p2c(smp_q_core[7]));
  sg13g2_IOPadIn u_pad_smp_valid (.pad(smp_valid), .p2c(smp_valid_core));
  sg13g2_IOPadIn u_pad_smp_clk (.pad(smp_clk), .p2c(smp_clk_core));
  sg13g2_IOPadIn u_pad_smp_i_0 (.pad(smp_i[0]), .p2c(smp_i_core[0]));
  sg13g2_IOPadIn u_pad_smp_i_1 (.pad(smp_i[1]), .p2c(smp_i_core[1]));
  sg13g2_IOPadIn u_pad_smp_i_2 (.pad(smp_i[2]), .p2c(smp_i_core[2]));
  sg13g2_IOPadIn u_pad_smp_i_3 (.pad(smp_i[3]), .p2c(smp_i_core[3]));
  sg13g2_IOPadIn u_pad_smp_i_4 (.pad(smp_i[4]), .p2c(smp_i_core[4]));
  sg13g2_IOPadIn u_pad_smp_i_5 (.pad(smp_i[5]), .p2c(smp_i_core[5]));
  sg13g2_IOPadIn u_pad_smp_i_6 (.pad(smp_i[6]), .p2c(smp_i_core[6]));
  sg13g2_IOPadIn u_pad_smp_i_7 (.pad(smp_i[7]), .p2c(smp_i_core[7]));

  // east: report port
  // the forwarded clock and its data use one pad type, so that the pad delays cancel at the board
  sg13g2_IOPadOut30mA u_pad_rpt_data_0 (.pad(rpt_data[0]), .c2p(rpt_data_core[0]));
  sg13g2_IOPadOut30mA u_pad_rpt_data_1 (.pad(rpt_data[1]), .c2p(rpt_data_core[1]));
  sg13g2_IOPadOut30mA u_pad_rpt_data_2 (.pad(rpt_data[2]), .c2p(rpt_data_core[2]));
  sg13g2_IOPadOut30mA u_pad_rpt_data_3 (.pad(rpt_data[3]), .c2p(rpt_data_core[3]));
  sg13g2_IOPadOut30mA u_pad_rpt_data_4 (.pad(rpt_data[4]), .c2p(rpt_data_core[4]));
  sg13g2_IOPadOut30mA u_pad_rpt_data_5 (.pad(rpt_data[5]), .c2p(rpt_data_core[5]));
  sg13g2_IOPadOut30mA u_pad_rpt_data_6 (.pad(rpt_data[6]), .c2p(rpt_data_core[6]));
  sg13g2_IOPadOut30mA u_pad_rpt_data_7 (.pad(rpt_data[7]), .c2p(rpt_data_core[7]));
  sg13g2_IOPadOut30mA u_pad_rpt_valid (.pad(rpt_valid), .c2p(rpt_valid_core));
  sg13g2_IOPadOut30mA u_pad_rpt_clk (.pad(rpt_clk), .c2p(rpt_clk_core));

  // north: control and spi
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  // miso changes after the rising sck edge and must be valid into 5 pF within 30 ns
  sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_core));

  // south: core clock
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));

  // supplies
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
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
endmodule
