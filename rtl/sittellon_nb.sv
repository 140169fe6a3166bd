// ----------------------------------------------------------------------------
// sittellon_nb.sv : chip top, pad ring around nb_core
// ----------------------------------------------------------------------------

module sittellon_nb #(
  parameter int QUEUE_DEPTH = 3
) (
  // host receive, north
  input  wire       hrx_clk,
  input  wire [7:0] hrx_data,
  input  wire       hrx_valid,
  output wire       hrx_ready,

  // host transmit, north
  output wire       htx_clk,
  output wire [7:0] htx_data,
  output wire       htx_valid,

  // channel A, west
  inout  wire [7:0] cha_dq,
  output wire       cha_cle,
  output wire       cha_ale,
  output wire       cha_we_n,
  output wire       cha_re_n,
  output wire [3:0] cha_ce_n,

  // channel B, east
  inout  wire [7:0] chb_dq,
  output wire       chb_cle,
  output wire       chb_ale,
  output wire       chb_we_n,
  output wire       chb_re_n,
  output wire [3:0] chb_ce_n,

  // SPI, south
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,

  // clock, reset and test, south
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  output wire       nand_wp_n
);

  // --------------------------------------------------------------------------
  // Core-side pad nets
  // --------------------------------------------------------------------------

  wire       hrx_clk_core;
  wire [7:0] hrx_data_core;
  wire       hrx_valid_core;
  wire       hrx_ready_core;
  wire       htx_clk_core;
  wire [7:0] htx_data_core;
  wire       htx_valid_core;

  wire [7:0] cha_dq_in;
  wire [7:0] cha_dq_out;
  wire       cha_dq_oe;
  wire       cha_cle_core;
  wire       cha_ale_core;
  wire       cha_we_n_core;
  wire       cha_re_n_core;
  wire [3:0] cha_ce_n_core;

  wire [7:0] chb_dq_in;
  wire [7:0] chb_dq_out;
  wire       chb_dq_oe;
  wire       chb_cle_core;
  wire       chb_ale_core;
  wire       chb_we_n_core;
  wire       chb_re_n_core;
  wire [3:0] chb_ce_n_core;

  wire       spi_sck_core;
  wire       spi_cs_n_core;
  wire       spi_mosi_core;
  wire       spi_miso_core;

  wire       core_clk_core;
  wire       rst_n_core;
  wire       test_mode_core;
  wire       scan_en_core;
  wire       nand_wp_n_core;

  wire [7:0] scan_out;

  // --------------------------------------------------------------------------
  // Test-mode pin forcing
  // --------------------------------------------------------------------------

  // In test_mode the dies must see no strobe and no chip enable, and stay
  // write-protected, whatever the scan flops hold. The gates sit between the
  // core and the pads and depend on the test_mode pin alone.
  wire [3:0] cha_ce_n_pin = cha_ce_n_core | {4{test_mode_core}};
  wire       cha_we_n_pin = cha_we_n_core | test_mode_core;
  wire       cha_re_n_pin = cha_re_n_core | test_mode_core;
  wire [3:0] chb_ce_n_pin = chb_ce_n_core | {4{test_mode_core}};
  wire       chb_we_n_pin = chb_we_n_core | test_mode_core;
  wire       chb_re_n_pin = chb_re_n_core | test_mode_core;
  wire       nand_wp_n_pin = nand_wp_n_core & ~test_mode_core;

  // channel A DQ is scan input, channel B DQ is scan output
  wire       cha_dq_oe_pin = cha_dq_oe & ~test_mode_core;
  wire       chb_dq_oe_pin = chb_dq_oe | test_mode_core;
  wire [7:0] chb_dq_out_pin = test_mode_core ? scan_out : chb_dq_out;

  // --------------------------------------------------------------------------
  // Core
  // --------------------------------------------------------------------------

  nb_core #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_core (
    .core_clk   (core_clk_core),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    (cha_dq_in),
    .scan_out   (scan_out),
    .hrx_clk    (hrx_clk_core),
    .hrx_data   (hrx_data_core),
    .hrx_valid  (hrx_valid_core),
    .hrx_ready  (hrx_ready_core),
    .htx_clk    (htx_clk_core),
    .htx_data   (htx_data_core),
    .htx_valid  (htx_valid_core),
    .cha_dq_in  (cha_dq_in),
    .cha_dq_out (cha_dq_out),
    .cha_dq_oe  (cha_dq_oe),
    .cha_cle    (cha_cle_core),
    .cha_ale    (cha_ale_core),
    .cha_we_n   (cha_we_n_core),
    .cha_re_n   (cha_re_n_core),
    .cha_ce_n   (cha_ce_n_core),
    .chb_dq_in  (chb_dq_in),
    .chb_dq_out (chb_dq_out),
    .chb_dq_oe  (chb_dq_oe),
    .chb_cle    (chb_cle_core),
    .chb_ale    (chb_ale_core),
    .chb_we_n   (chb_we_n_core),
    .chb_re_n   (chb_re_n_core),
    .chb_ce_n   (chb_ce_n_core),
    .spi_sck    (spi_sck_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .nand_wp_n  (nand_wp_n_core)
  );

  // --------------------------------------------------------------------------
  // North pads, west to east
  // --------------------------------------------------------------------------

  sg13g2_IOPadIn       pad_hrx_clk      (.pad(hrx_clk),      .p2c(hrx_clk_core));
  sg13g2_IOPadIn       pad_hrx_valid    (.pad(hrx_valid),    .p2c(hrx_valid_core));
  sg13g2_IOPadIn       pad_hrx_data_0   (.pad(hrx_data[0]),  .p2c(hrx_data_core[0]));
  sg13g2_IOPadIn       pad_hrx_data_1   (.pad(hrx_data[1]),  .p2c(hrx_data_core[1]));
  sg13g2_IOPadIn       pad_hrx_data_2   (.pad(hrx_data[2]),  .p2c(hrx_data_core[2]));
  sg13g2_IOPadIn       pad_hrx_data_3   (.pad(hrx_data[3]),  .p2c(hrx_data_core[3]));
  sg13g2_IOPadIn       pad_hrx_data_4   (.pad(hrx_data[4]),  .p2c(hrx_data_core[4]));
  sg13g2_IOPadIn       pad_hrx_data_5   (.pad(hrx_data[5]),  .p2c(hrx_data_core[5]));
  sg13g2_IOPadIn       pad_hrx_data_6   (.pad(hrx_data[6]),  .p2c(hrx_data_core[6]));
  sg13g2_IOPadIn       pad_hrx_data_7   (.pad(hrx_data[7]),  .p2c(hrx_data_core[7]));
  sg13g2_IOPadOut16mA  pad_hrx_ready    (.pad(hrx_ready),    .c2p(hrx_ready_core));
  sg13g2_IOPadOut16mA  pad_htx_clk      (.pad(htx_clk),      .c2p(htx_clk_core));
  sg13g2_IOPadOut16mA  pad_htx_valid    (.pad(htx_valid),    .c2p(htx_valid_core));
  sg13g2_IOPadOut16mA  pad_htx_data_0   (.pad(htx_data[0]),  .c2p(htx_data_core[0]));
  sg13g2_IOPadOut16mA  pad_htx_data_1   (.pad(htx_data[1]),  .c2p(htx_data_core[1]));
  sg13g2_IOPadOut16mA  pad_htx_data_2   (.pad(htx_data[2]),  .c2p(htx_data_core[2]));
  sg13g2_IOPadOut16mA  pad_htx_data_3   (.pad(htx_data[3]),  .c2p(htx_data_core[3]));
  sg13g2_IOPadOut16mA  pad_htx_data_4   (.pad(htx_data[4]),  .c2p(htx_data_core[4]));
  sg13g2_IOPadOut16mA  pad_htx_data_5   (.pad(htx_data[5]),  .c2p(htx_data_core[5]));
  sg13g2_IOPadOut16mA  pad_htx_data_6   (.pad(htx_data[6]),  .c2p(htx_data_core[6]));
  sg13g2_IOPadOut16mA  pad_htx_data_7   (.pad(htx_data[7]),  .c2p(htx_data_core[7]));

  (* keep *) sg13g2_IOPadVdd    pad_vdd_n0   ();
  (* keep *) sg13g2_IOPadVss    pad_vss_n0   ();
  (* keep *) sg13g2_IOPadIOVss  pad_iovss_n0 ();

  // --------------------------------------------------------------------------
  // West pads, channel A, north to south
  // --------------------------------------------------------------------------

  sg13g2_IOPadOut16mA    pad_cha_ce_n_0 (.pad(cha_ce_n[0]), .c2p(cha_ce_n_pin[0]));
  sg13g2_IOPadOut16mA    pad_cha_ce_n_1 (.pad(cha_ce_n[1]), .c2p(cha_ce_n_pin[1]));
  sg13g2_IOPadOut16mA    pad_cha_ce_n_2 (.pad(cha_ce_n[2]), .c2p(cha_ce_n_pin[2]));
  sg13g2_IOPadOut16mA    pad_cha_ce_n_3 (.pad(cha_ce_n[3]), .c2p(cha_ce_n_pin[3]));
  sg13g2_IOPadOut16mA    pad_cha_cle    (.pad(cha_cle),     .c2p(cha_cle_core));
  sg13g2_IOPadOut16mA    pad_cha_ale    (.pad(cha_ale),     .c2p(cha_ale_core));
  sg13g2_IOPadOut16mA    pad_cha_we_n   (.pad(cha_we_n),    .c2p(cha_we_n_pin));
  sg13g2_IOPadOut16mA    pad_cha_re_n   (.pad(cha_re_n),    .c2p(cha_re_n_pin));
  sg13g2_IOPadInOut16mA  pad_cha_dq_0   (.pad(cha_dq[0]), .c2p(cha_dq_out[0]), .c2p_en(cha_dq_oe_pin), .p2c(cha_dq_in[0]));
  sg13g2_IOPadInOut16mA  pad_cha_dq_1   (.pad(cha_dq[1]), .c2p(cha_dq_out[1]), .c2p_en(cha_dq_oe_pin), .p2c(cha_dq_in[1]));
  sg13g2_IOPadInOut16mA  pad_cha_dq_2   (.pad(cha_dq[2]), .c2p(cha_dq_out[2]), .c2p_en(cha_dq_oe_pin), .p2c(cha_dq_in[2]));
  sg13g2_IOPadInOut16mA  pad_cha_dq_3   (.pad(cha_dq[3]), .c2p(cha_dq_out[3]), .c2p_en(cha_dq_oe_pin), .p2c(cha_dq_in[3]));
  sg13g2_IOPadInOut16mA  pad_cha_dq_4   (.pad(cha_dq[4]), .c2p(cha_dq_out[4]), .c2p_en(cha_dq_oe_pin), .p2c(cha_dq_in[4]));
  sg13g2_IOPadInOut16mA  pad_cha_dq_5   (.pad(cha_dq[5]), .c2p(cha_dq_out[5]), .c2p_en(cha_dq_oe_pin), .p2c(cha_dq_in[5]));
  sg13g2_IOPadInOut16mA  pad_cha_dq_6   (.pad(cha_dq[6]), .c2p(cha_dq_out[6]), .c2p_en(cha_dq_oe_pin), .p2c(cha_dq_in[6]));
  sg13g2_IOPadInOut16mA  pad_cha_dq_7   (.pad(cha_dq[7]), .c2p(cha_dq_out[7]), .c2p_en(cha_dq_oe_pin), .p2c(cha_dq_in[7]));

  (* keep *) sg13g2_IOPadVdd    pad_vdd_w0   ();
  (* keep *) sg13g2_IOPadVss    pad_vss_w0   ();
  (* keep *) sg13g2_IOPadIOVdd  pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss  pad_iovss_w0 ();

  // --------------------------------------------------------------------------
  // East pads, channel B, north to south
  // --------------------------------------------------------------------------

  sg13g2_IOPadOut16mA    pad_chb_ce_n_0 (.pad(chb_ce_n[0]), .c2p(chb_ce_n_pin[0]));
  sg13g2_IOPadOut16mA    pad_chb_ce_n_1 (.pad(chb_ce_n[1]), .c2p(chb_ce_n_pin[1]));
  sg13g2_IOPadOut16mA    pad_chb_ce_n_2 (.pad(chb_ce_n[2]), .c2p(chb_ce_n_pin[2]));
  sg13g2_IOPadOut16mA    pad_chb_ce_n_3 (.pad(chb_ce_n[3]), .c2p(chb_ce_n_pin[3]));
  sg13g2_IOPadOut16mA    pad_chb_cle    (.pad(chb_cle),     .c2p(chb_cle_core));
  sg13g2_IOPadOut16mA    pad_chb_ale    (.pad(chb_ale),     .c2p(chb_ale_core));
  sg13g2_IOPadOut16mA    pad_chb_we_n   (.pad(chb_we_n),    .c2p(chb_we_n_pin));
  sg13g2_IOPadOut16mA    pad_chb_re_n   (.pad(chb_re_n),    .c2p(chb_re_n_pin));
  sg13g2_IOPadInOut16mA  pad_chb_dq_0   (.pad(chb_dq[0]), .c2p(chb_dq_out_pin[0]), .c2p_en(chb_dq_oe_pin), .p2c(chb_dq_in[0]));
  sg13g2_IOPadInOut16mA  pad_chb_dq_1   (.pad(chb_dq[1]), .c2p(chb_dq_out_pin[1]), .c2p_en(chb_dq_oe_pin), .p2c(chb_dq_in[1]));
  sg13g2_IOPadInOut16mA  pad_chb_dq_2   (.pad(chb_dq[2]), .c2p(chb_dq_out_pin[2]), .c2p_en(chb_dq_oe_pin), .p2c(chb_dq_in[2]));
  sg13g2_IOPadInOut16mA  pad_chb_dq_3   (.pad(chb_dq[3]), .c2p(chb_dq_out_pin[3]), .c2p_en(chb_dq_oe_pin), .p2c(chb_dq_in[3]));
  sg13g2_IOPadInOut16mA  pad_chb_dq_4   (.pad(chb_dq[4]), .c2p(chb_dq_out_pin[4]), .c2p_en(chb_dq_oe_pin), .p2c(chb_dq_in[4]));
  sg13g2_IOPadInOut16mA  pad_chb_dq_5   (.pad(chb_dq[5]), .c2p(chb_dq_out_pin[5]), .c2p_en(chb_dq_oe_pin), .p2c(chb_dq_in[5]));
  sg13g2_IOPadInOut16mA  pad_chb_dq_6   (.pad(chb_dq[6]), .c2p(chb_dq_out_pin[6]), .c2p_en(chb_dq_oe_pin), .p2c(chb_dq_in[6]));
  sg13g2_IOPadInOut16mA  pad_chb_dq_7   (.pad(chb_dq[7]), .c2p(chb_dq_out_pin[7]), .c2p_en(chb_dq_oe_pin), .p2c(chb_dq_in[7]));

  (* keep *) sg13g2_IOPadVdd    pad_vdd_e0   ();
  (* keep *) sg13g2_IOPadVss    pad_vss_e0   ();
  (* keep *) sg13g2_IOPadIOVdd  pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss  pad_iovss_e0 ();

  // --------------------------------------------------------------------------
  // South pads, west to east
  // --------------------------------------------------------------------------

  // The analog group's monitor supplies are its own and join no net here.
  (* keep *) sg13g2_IOPadAnalog  pad_ana_s0 (.pad(), .padres());
  (* keep *) sg13g2_IOPadAnalog  pad_ana_s1 (.pad(), .padres());

  sg13g2_IOPadIn       pad_spi_sck      (.pad(spi_sck),    .p2c(spi_sck_core));
  sg13g2_IOPadIn       pad_spi_cs_n     (.pad(spi_cs_n),   .p2c(spi_cs_n_core));
  sg13g2_IOPadIn       pad_spi_mosi     (.pad(spi_mosi),   .p2c(spi_mosi_core));
  sg13g2_IOPadOut16mA  pad_spi_miso     (.pad(spi_miso),   .c2p(spi_miso_core));
  sg13g2_IOPadIn       pad_core_clk     (.pad(core_clk),   .p2c(core_clk_core));
  sg13g2_IOPadIn       pad_rst_n        (.pad(rst_n),      .p2c(rst_n_core));
  sg13g2_IOPadIn       pad_test_mode    (.pad(test_mode),  .p2c(test_mode_core));
  sg13g2_IOPadIn       pad_scan_en      (.pad(scan_en),    .p2c(scan_en_core));
  sg13g2_IOPadOut30mA  pad_nand_wp_n    (.pad(nand_wp_n),  .c2p(nand_wp_n_pin));

  (* keep *) sg13g2_IOPadVdd    pad_vdd_s0   ();
  (* keep *) sg13g2_IOPadVdd    pad_vdd_s1   ();
  (* keep *) sg13g2_IOPadVss    pad_vss_s0   ();
  (* keep *) sg13g2_IOPadVss    pad_vss_s1   ();
  (* keep *) sg13g2_IOPadIOVdd  pad_iovdd_s0 ();

endmodule
