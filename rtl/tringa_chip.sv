// ============================================================================
// tringa_chip.sv  Pad ring, test clock muxes and core of Tringa-SMA
// ============================================================================

module tringa_chip #(
  parameter int STREAMS = 4
) (
  // Local bus
  inout  wire [31:0] lb_ad,
  input  wire [3:0]  lb_be_n,
  input  wire        lb_ads_n,
  input  wire        lb_blast_n,
  input  wire        lb_wr,
  output wire        lb_ready_n,
  output wire        lb_int_n,

  // Ring input
  input  wire [15:0] rin_data,
  input  wire        rin_flag,
  input  wire        rin_clk,

  // Ring output
  output wire [15:0] rout_data,
  output wire        rout_flag,
  output wire        rout_clk,

  // Clocks, reset and test
  input  wire        clk,
  input  wire        rst_n,
  input  wire        lclk,
  input  wire        test_mode,
  input  wire        scan_en,

  // Test access port
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo
);

  logic [31:0] lb_ad_from_pad;
  logic [31:0] lb_ad_to_pad;
  logic [31:0] lb_ad_enable;
  logic [3:0]  lb_be_n_core;
  logic        lb_ads_n_core;
  logic        lb_blast_n_core;
  logic        lb_wr_core;
  logic        lb_ready_n_core;
  logic        lb_int_n_core;
  logic [15:0] rin_data_core;
  logic        rin_flag_core;
  logic        rin_clk_pad;
  logic [15:0] rout_data_core;
  logic        rout_flag_core;
  logic        rout_clk_core;
  logic        clk_pad;
  logic        rst_n_core;
  logic        lclk_pad;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        tck_core;
  logic        tms_core;
  logic        tdi_core;
  logic        tdo_core;

  logic        lclk_core;
  logic        rin_clk_core;
  logic [31:0] lb_ad_out;
  logic        lb_ad_oe;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // ==========================================================================
  // North pads
  // ==========================================================================

  sg13g2_IOPadInOut16mA u_pad_lb_ad_16 (
    .pad    (lb_ad[16]),
    .c2p    (lb_ad_to_pad[16]),
    .c2p_en (lb_ad_enable[16]),
    .p2c    (lb_ad_from_pad[16])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_17 (
    .pad    (lb_ad[17]),
    .c2p    (lb_ad_to_pad[17]),
    .c2p_en (lb_ad_enable[17]),
    .p2c    (lb_ad_from_pad[17])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_18 (
    .pad    (lb_ad[18]),
    .c2p    (lb_ad_to_pad[18]),
    .c2p_en (lb_ad_enable[18]),
    .p2c    (lb_ad_from_pad[18])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_19 (
    .pad    (lb_ad[19]),
    .c2p    (lb_ad_to_pad[19]),
    .c2p_en (lb_ad_enable[19]),
    .p2c    (lb_ad_from_pad[19])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_20 (
    .pad    (lb_ad[20]),
    .c2p    (lb_ad_to_pad[20]),
    .c2p_en (lb_ad_enable[20]),
    .p2c    (lb_ad_from_pad[20])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_21 (
    .pad    (lb_ad[21]),
    .c2p    (lb_ad_to_pad[21]),
    .c2p_en (lb_ad_enable[21]),
    .p2c    (lb_ad_from_pad[21])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_22 (
    .pad    (lb_ad[22]),
    .c2p    (lb_ad_to_pad[22]),
    .c2p_en (lb_ad_enable[22]),
    .p2c    (lb_ad_from_pad[22])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_23 (
    .pad    (lb_ad[23]),
    .c2p    (lb_ad_to_pad[23]),
    .c2p_en (lb_ad_enable[23]),
    .p2c    (lb_ad_from_pad[23])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_24 (
    .pad    (lb_ad[24]),
    .c2p    (lb_ad_to_pad[24]),
    .c2p_en (lb_ad_enable[24]),
    .p2c    (lb_ad_from_pad[24])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_25 (
    .pad    (lb_ad[25]),
    .c2p    (lb_ad_to_pad[25]),
    .c2p_en (lb_ad_enable[25]),
    .p2c    (lb_ad_from_pad[25])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_26 (
    .pad    (lb_ad[26]),
    .c2p    (lb_ad_to_pad[26]),
    .c2p_en (lb_ad_enable[26]),
    .p2c    (lb_ad_from_pad[26])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_27 (
    .pad    (lb_ad[27]),
    .c2p    (lb_ad_to_pad[27]),
    .c2p_en (lb_ad_enable[27]),
    .p2c    (lb_ad_from_pad[27])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_28 (
    .pad    (lb_ad[28]),
    .c2p    (lb_ad_to_pad[28]),
    .c2p_en (lb_ad_enable[28]),
    .p2c    (lb_ad_from_pad[28])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_29 (
    .pad    (lb_ad[29]),
    .c2p    (lb_ad_to_pad[29]),
    .c2p_en (lb_ad_enable[29]),
    .p2c    (lb_ad_from_pad[29])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_30 (
    .pad    (lb_ad[30]),
    .c2p    (lb_ad_to_pad[30]),
    .c2p_en (lb_ad_enable[30]),
    .p2c    (lb_ad_from_pad[30])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_31 (
    .pad    (lb_ad[31]),
    .c2p    (lb_ad_to_pad[31]),
    .c2p_en (lb_ad_enable[31]),
    .p2c    (lb_ad_from_pad[31])
  );

  sg13g2_IOPadIn u_pad_lb_be_n_2 (
    .pad (lb_be_n[2]),
    .p2c (lb_be_n_core[2])
  );

  sg13g2_IOPadIn u_pad_lb_be_n_3 (
    .pad (lb_be_n[3]),
    .p2c (lb_be_n_core[3])
  );

  sg13g2_IOPadIn u_pad_lb_blast_n (
    .pad (lb_blast_n),
    .p2c (lb_blast_n_core)
  );

  sg13g2_IOPadOut16mA u_pad_lb_ready_n (
    .pad (lb_ready_n),
    .c2p (lb_ready_n_core)
  );

  sg13g2_IOPadOut16mA u_pad_lb_int_n (
    .pad (lb_int_n),
    .c2p (lb_int_n_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north ();

  // ==========================================================================
  // South pads
  // ==========================================================================

  sg13g2_IOPadInOut16mA u_pad_lb_ad_0 (
    .pad    (lb_ad[0]),
    .c2p    (lb_ad_to_pad[0]),
    .c2p_en (lb_ad_enable[0]),
    .p2c    (lb_ad_from_pad[0])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_1 (
    .pad    (lb_ad[1]),
    .c2p    (lb_ad_to_pad[1]),
    .c2p_en (lb_ad_enable[1]),
    .p2c    (lb_ad_from_pad[1])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_2 (
    .pad    (lb_ad[2]),
    .c2p    (lb_ad_to_pad[2]),
    .c2p_en (lb_ad_enable[2]),
    .p2c    (lb_ad_from_pad[2])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_3 (
    .pad    (lb_ad[3]),
    .c2p    (lb_ad_to_pad[3]),
    .c2p_en (lb_ad_enable[3]),
    .p2c    (lb_ad_from_pad[3])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_4 (
    .pad    (lb_ad[4]),
    .c2p    (lb_ad_to_pad[4]),
    .c2p_en (lb_ad_enable[4]),
    .p2c    (lb_ad_from_pad[4])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_5 (
    .pad    (lb_ad[5]),
    .c2p    (lb_ad_to_pad[5]),
    .c2p_en (lb_ad_enable[5]),
    .p2c    (lb_ad_from_pad[5])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_6 (
    .pad    (lb_ad[6]),
    .c2p    (lb_ad_to_pad[6]),
    .c2p_en (lb_ad_enable[6]),
    .p2c    (lb_ad_from_pad[6])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_7 (
    .pad    (lb_ad[7]),
    .c2p    (lb_ad_to_pad[7]),
    .c2p_en (lb_ad_enable[7]),
    .p2c    (lb_ad_from_pad[7])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_8 (
    .pad    (lb_ad[8]),
    .c2p    (lb_ad_to_pad[8]),
    .c2p_en (lb_ad_enable[8]),
    .p2c    (lb_ad_from_pad[8])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_9 (
    .pad    (lb_ad[9]),
    .c2p    (lb_ad_to_pad[9]),
    .c2p_en (lb_ad_enable[9]),
    .p2c    (lb_ad_from_pad[9])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_10 (
    .pad    (lb_ad[10]),
    .c2p    (lb_ad_to_pad[10]),
    .c2p_en (lb_ad_enable[10]),
    .p2c    (lb_ad_from_pad[10])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_11 (
    .pad    (lb_ad[11]),
    .c2p    (lb_ad_to_pad[11]),
    .c2p_en (lb_ad_enable[11]),
    .p2c    (lb_ad_from_pad[11])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_12 (
    .pad    (lb_ad[12]),
    .c2p    (lb_ad_to_pad[12]),
    .c2p_en (lb_ad_enable[12]),
    .p2c    (lb_ad_from_pad[12])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_13 (
    .pad    (lb_ad[13]),
    .c2p    (lb_ad_to_pad[13]),
    .c2p_en (lb_ad_enable[13]),
    .p2c    (lb_ad_from_pad[13])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_14 (
    .pad    (lb_ad[14]),
    .c2p    (lb_ad_to_pad[14]),
    .c2p_en (lb_ad_enable[14]),
    .p2c    (lb_ad_from_pad[14])
  );

  sg13g2_IOPadInOut16mA u_pad_lb_ad_15 (
    .pad    (lb_ad[15]),
    .c2p    (lb_ad_to_pad[15]),
    .c2p_en (lb_ad_enable[15]),
    .p2c    (lb_ad_from_pad[15])
  );

  sg13g2_IOPadIn u_pad_lb_be_n_0 (
    .pad (lb_be_n[0]),
    .p2c (lb_be_n_core[0])
  );

  sg13g2_IOPadIn u_pad_lb_be_n_1 (
    .pad (lb_be_n[1]),
    .p2c (lb_be_n_core[1])
  );

  sg13g2_IOPadIn u_pad_lb_ads_n (
    .pad (lb_ads_n),
    .p2c (lb_ads_n_core)
  );

  sg13g2_IOPadIn u_pad_lb_wr (
    .pad (lb_wr),
    .p2c (lb_wr_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_south ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south ();

  // ==========================================================================
  // West pads
  // ==========================================================================

  sg13g2_IOPadIn u_pad_rin_data_0 (
    .pad (rin_data[0]),
    .p2c (rin_data_core[0])
  );

  sg13g2_IOPadIn u_pad_rin_data_1 (
    .pad (rin_data[1]),
    .p2c (rin_data_core[1])
  );

  sg13g2_IOPadIn u_pad_rin_data_2 (
    .pad (rin_data[2]),
    .p2c (rin_data_core[2])
  );

  sg13g2_IOPadIn u_pad_rin_data_3 (
    .pad (rin_data[3]),
    .p2c (rin_data_core[3])
  );

  sg13g2_IOPadIn u_pad_rin_data_4 (
    .pad (rin_data[4]),
    .p2c (rin_data_core[4])
  );

  sg13g2_IOPadIn u_pad_rin_data_5 (
    .pad (rin_data[5]),
    .p2c (rin_data_core[5])
  );

  sg13g2_IOPadIn u_pad_rin_data_6 (
    .pad (rin_data[6]),
    .p2c (rin_data_core[6])
  );

  sg13g2_IOPadIn u_pad_rin_data_7 (
    .pad (rin_data[7]),
    .p2c (rin_data_core[7])
  );

  sg13g2_IOPadIn u_pad_rin_data_8 (
    .pad (rin_data[8]),
    .p2c (rin_data_core[8])
  );

  sg13g2_IOPadIn u_pad_rin_data_9 (
    .pad (rin_data[9]),
    .p2c (rin_data_core[9])
  );

  sg13g2_IOPadIn u_pad_rin_data_10 (
    .pad (rin_data[10]),
    .p2c (rin_data_core[10])
  );

  sg13g2_IOPadIn u_pad_rin_data_11 (
    .pad (rin_data[11]),
    .p2c (rin_data_core[11])
  );

  sg13g2_IOPadIn u_pad_rin_data_12 (
    .pad (rin_data[12]),
    .p2c (rin_data_core[12])
  );

  sg13g2_IOPadIn u_pad_rin_data_13 (
    .pad (rin_data[13]),
    .p2c (rin_data_core[13])
  );

  sg13g2_IOPadIn u_pad_rin_data_14 (
    .pad (rin_data[14]),
    .p2c (rin_data_core[14])
  );

  sg13g2_IOPadIn u_pad_rin_data_15 (
    .pad (rin_data[15]),
    .p2c (rin_data_core[15])
  );

  sg13g2_IOPadIn u_pad_rin_flag (
    .pad (rin_flag),
    .p2c (rin_flag_core)
  );

  sg13g2_IOPadIn u_pad_rin_clk (
    .pad (rin_clk),
    .p2c (rin_clk_pad)
  );

  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_pad)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_lclk (
    .pad (lclk),
    .p2c (lclk_pad)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west ();

  // ==========================================================================
  // East pads
  // ==========================================================================

  sg13g2_IOPadOut16mA u_pad_rout_data_0 (
    .pad (rout_data[0]),
    .c2p (rout_data_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_rout_data_1 (
    .pad (rout_data[1]),
    .c2p (rout_data_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_rout_data_2 (
    .pad (rout_data[2]),
    .c2p (rout_data_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_rout_data_3 (
    .pad (rout_data[3]),
    .c2p (rout_data_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_rout_data_4 (
    .pad (rout_data[4]),
    .c2p (rout_data_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_rout_data_5 (
    .pad (rout_data[5]),
    .c2p (rout_data_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_rout_data_6 (
    .pad (rout_data[6]),
    .c2p (rout_data_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_rout_data_7 (
    .pad (rout_data[7]),
    .c2p (rout_data_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_rout_data_8 (
    .pad (rout_data[8]),
    .c2p (rout_data_core[8])
  );

  sg13g2_IOPadOut16mA u_pad_rout_data_9 (
    .pad (rout_data[9]),
    .c2p (rout_data_core[9])
  );

  sg13g2_IOPadOut16mA u_pad_rout_data_10 (
    .pad (rout_data[10]),
    .c2p (rout_data_core[10])
  );

  sg13g2_IOPadOut16mA u_pad_rout_data_11 (
    .pad (rout_data[11]),
    .c2p (rout_data_core[11])
  );

  sg13g2_IOPadOut16mA u_pad_rout_data_12 (
    .pad (rout_data[12]),
    .c2p (rout_data_core[12])
  );

  sg13g2_IOPadOut16mA u_pad_rout_data_13 (
    .pad (rout_data[13]),
    .c2p (rout_data_core[13])
  );

  sg13g2_IOPadOut16mA u_pad_rout_data_14 (
    .pad (rout_data[14]),
    .c2p (rout_data_core[14])
  );

  sg13g2_IOPadOut16mA u_pad_rout_data_15 (
    .pad (rout_data[15]),
    .c2p (rout_data_core[15])
  );

  sg13g2_IOPadOut16mA u_pad_rout_flag (
    .pad (rout_flag),
    .c2p (rout_flag_core)
  );

  sg13g2_IOPadOut16mA u_pad_rout_clk (
    .pad (rout_clk),
    .c2p (rout_clk_core)
  );

  sg13g2_IOPadIn u_pad_tck (
    .pad (tck),
    .p2c (tck_core)
  );

  sg13g2_IOPadIn u_pad_tms (
    .pad (tms),
    .p2c (tms_core)
  );

  sg13g2_IOPadIn u_pad_tdi (
    .pad (tdi),
    .p2c (tdi_core)
  );

  sg13g2_IOPadOut16mA u_pad_tdo (
    .pad (tdo),
    .c2p (tdo_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east ();

  // ==========================================================================
  // Test clocks and forwarded ring clock
  // ==========================================================================

  // Scan runs every register from the core clock pad
  tringa_clock_mux u_lclk_mux (
    .clock0    (lclk_pad),
    .clock1    (clk_pad),
    .select    (test_mode_core),
    .clock_out (lclk_core)
  );

  tringa_clock_mux u_rin_clk_mux (
    .clock0    (rin_clk_pad),
    .clock1    (clk_pad),
    .select    (test_mode_core),
    .clock_out (rin_clk_core)
  );

  // The select is tied, so the cell passes the core clock in every mode.
  // It marks the leaf of the tree branch that also clocks the ring output
  // registers, and the forwarded clock is defined on its output.
  tringa_clock_mux u_rout_clk_mux (
    .clock0    (clk_pad),
    .clock1    (1'b0),
    .select    (1'b0),
    .clock_out (rout_clk_core)
  );

  // ==========================================================================
  // Scan pad sharing
  // ==========================================================================

  // Lower half carries scan inputs and upper half scan outputs in test mode
  assign scan_in = lb_ad_from_pad[15:0];

  assign lb_ad_to_pad[15:0]  = lb_ad_out[15:0];
  assign lb_ad_to_pad[31:16] = test_mode_core ? scan_out : lb_ad_out[31:16];
  assign lb_ad_enable[15:0]  = {16{lb_ad_oe & ~test_mode_core}};
  assign lb_ad_enable[31:16] = {16{lb_ad_oe | test_mode_core}};

  // ==========================================================================
  // Core
  // ==========================================================================

  tringa_core #(
    .STREAMS (STREAMS)
  ) u_core (
    .clk        (clk_pad),
    .lclk       (lclk_core),
    .rin_clk    (rin_clk_core),
    .tck        (tck_core),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .lb_ad_in   (lb_ad_from_pad),
    .lb_ad_out  (lb_ad_out),
    .lb_ad_oe   (lb_ad_oe),
    .lb_be_n    (lb_be_n_core),
    .lb_ads_n   (lb_ads_n_core),
    .lb_blast_n (lb_blast_n_core),
    .lb_wr      (lb_wr_core),
    .lb_ready_n (lb_ready_n_core),
    .lb_int_n   (lb_int_n_core),
    .rin_data   (rin_data_core),
    .rin_flag   (rin_flag_core),
    .rout_data  (rout_data_core),
    .rout_flag  (rout_flag_core),
    .tms        (tms_core),
    .tdi        (tdi_core),
    .tdo        (tdo_core)
  );

endmodule
