module grodno (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        vid_clk,
  input  wire        vid_valid,
  input  wire        vid_sweep,
  input  wire [11:0] vid_d,
  output wire        rpt_clk,
  output wire        rpt_valid,
  output wire [11:0] rpt_d,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  input  wire        test_mode,
  input  wire        scan_en
);

  logic        core_clk;
  logic        core_rst_n;
  logic        core_vid_clk;
  logic        core_vid_valid;
  logic        core_vid_sweep;
  logic [11:0] core_vid_d;
  logic        core_rpt_clk;
  logic        core_rpt_valid;
  logic [11:0] core_rpt_d;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_irq;
  logic        core_test_mode;
  logic        core_scan_en;
  logic [3:0]  metal_revision;

  grodno_core u_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .vid_clk   (core_vid_clk),
    .vid_valid (core_vid_valid),
    .vid_sweep (core_vid_sweep),
    .vid_d     (core_vid_d),
    .rpt_clk   (core_rpt_clk),
    .rpt_valid (core_rpt_valid),
    .rpt_d     (core_rpt_d),
    .spi_sclk  (core_spi_sclk),
    .spi_cs_n  (core_spi_cs_n),
    .spi_mosi  (core_spi_mosi),
    .spi_miso  (core_spi_miso),
    .irq       (core_irq),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .metal_revision (metal_revision)
  );

  // metal revision: a tie pair for each bit, the bit joined to one cell of its pair by metal alone
  (* keep *) sg13g2_tielo u_rev_bit0_lo (.L_LO (metal_revision[0]));
  (* keep *) sg13g2_tiehi u_rev_bit0_hi (.L_HI ());
  (* keep *) sg13g2_tielo u_rev_bit1_lo (.L_LO (metal_revision[1]));
  (* keep *) sg13g2_tiehi u_rev_bit1_hi (.L_HI ());
  (* keep *) sg13g2_tielo u_rev_bit2_lo (.L_LO (metal_revision[2]));
  (* keep *) sg13g2_tiehi u_rev_bit2_hi (.L_HI ());
  (* keep *) sg13g2_tielo u_rev_bit3_lo (.L_LO (metal_revision[3]));
  (* keep *) sg13g2_tiehi u_rev_bit3_hi (.L_HI ());

  // south side
  pad_supply #(.KIND ("iovdd")) u_pad_iovdd_south_1 ();
  pad_supply #(.KIND ("iovss")) u_pad_iovss_south_1 ();
  pad_in  u_pad_test_mode (.pad (test_mode), .core (core_test_mode));
  pad_in  u_pad_scan_en (.pad (scan_en), .core (core_scan_en));
  pad_supply #(.KIND ("vss")) u_pad_vss_south_1 ();
  pad_in  u_pad_rst_n (.pad (rst_n), .core (core_rst_n));
  pad_in  u_pad_clk (.pad (clk), .core (core_clk));
  pad_supply #(.KIND ("vdd")) u_pad_vdd_south_1 ();
  pad_in  u_pad_spi_sclk (.pad (spi_sclk), .core (core_spi_sclk));
  pad_in  u_pad_spi_cs_n (.pad (spi_cs_n), .core (core_spi_cs_n));
  pad_in  u_pad_spi_mosi (.pad (spi_mosi), .core (core_spi_mosi));
  pad_out u_pad_spi_miso (.pad (spi_miso), .core (core_spi_miso));
  pad_out u_pad_irq (.pad (irq), .core (core_irq));
  pad_supply #(.KIND ("iovdd")) u_pad_iovdd_south_2 ();
  pad_supply #(.KIND ("iovss")) u_pad_iovss_south_2 ();

  // east side
  pad_supply #(.KIND ("iovdd")) u_pad_iovdd_east_1 ();
  pad_supply #(.KIND ("vss")) u_pad_vss_east_1 ();
  pad_out u_pad_rpt_d0 (.pad (rpt_d[0]), .core (core_rpt_d[0]));
  pad_out u_pad_rpt_d1 (.pad (rpt_d[1]), .core (core_rpt_d[1]));
  pad_out u_pad_rpt_d2 (.pad (rpt_d[2]), .core (core_rpt_d[2]));
  pad_out u_pad_rpt_d3 (.pad (rpt_d[3]), .core (core_rpt_d[3]));
  pad_out u_pad_rpt_d4 (.pad (rpt_d[4]), .core (core_rpt_d[4]));
  pad_out u_pad_rpt_d5 (.pad (rpt_d[5]), .core (core_rpt_d[5]));
  pad_out u_pad_rpt_valid (.pad (rpt_valid), .core (core_rpt_valid));
  pad_out u_pad_rpt_clk (.pad (rpt_clk), .core (core_rpt_clk));
  pad_out u_pad_rpt_d6 (.pad (rpt_d[6]), .core (core_rpt_d[6]));
  pad_out u_pad_rpt_d7 (.pad (rpt_d[7]), .core (core_rpt_d[7]));
  pad_out u_pad_rpt_d8 (.pad (rpt_d[8]), .core (core_rpt_d[8]));
  pad_out u_pad_rpt_d9 (.pad (rpt_d[9]), .core (core_rpt_d[9]));
  pad_out u_pad_rpt_d10 (.pad (rpt_d[10]), .core (core_rpt_d[10]));
  pad_out u_pad_rpt_d11 (.pad (rpt_d[11]), .core (core_rpt_d[11]));
  pad_supply #(.KIND ("vdd")) u_pad_vdd_east_1 ();
  pad_supply #(.KIND ("iovss")) u_pad_iovss_east_1 ();

  // north side
  pad_supply #(.KIND ("iovdd")) u_pad_iovdd_north_1 ();
  pad_supply #(.KIND ("iovss")) u_pad_iovss_north_1 ();
  pad_supply #(.KIND ("vdd")) u_pad_vdd_north_1 ();
  pad_supply #(.KIND ("vss")) u_pad_vss_north_1 ();
  pad_supply #(.KIND ("iovdd")) u_pad_iovdd_north_2 ();
  pad_supply #(.KIND ("iovss")) u_pad_iovss_north_2 ();
  pad_supply #(.KIND ("vdd")) u_pad_vdd_north_2 ();
  pad_supply #(.KIND ("vss")) u_pad_vss_north_2 ();

  // west side
  pad_supply #(.KIND ("iovdd")) u_pad_iovdd_west_1 ();
  pad_in  u_pad_vid_d11 (.pad (vid_d[11]), .core (core_vid_d[11]));
  pad_in  u_pad_vid_d10 (.pad (vid_d[10]), .core (core_vid_d[10]));
  pad_in  u_pad_vid_d9 (.pad (vid_d[9]), .core (core_vid_d[9]));
  pad_in  u_pad_vid_d8 (.pad (vid_d[8]), .core (core_vid_d[8]));
  pad_in  u_pad_vid_d7 (.pad (vid_d[7]), .core (core_vid_d[7]));
  pad_in  u_pad_vid_d6 (.pad (vid_d[6]), .core (core_vid_d[6]));
  pad_supply #(.KIND ("vdd")) u_pad_vdd_west_1 ();
  pad_in  u_pad_vid_clk (.pad (vid_clk), .core (core_vid_clk));
  pad_supply #(.KIND ("vss")) u_pad_vss_west_1 ();
  pad_in  u_pad_vid_valid (.pad (vid_valid), .core (core_vid_valid));
  pad_in  u_pad_vid_sweep (.pad (vid_sweep), .core (core_vid_sweep));
  pad_in  u_pad_vid_d5 (.pad (vid_d[5]), .core (core_vid_d[5]));
  pad_in  u_pad_vid_d4 (.pad (vid_d[4]), .core (core_vid_d[4]));
  pad_in  u_pad_vid_d3 (.pad (vid_d[3]), .core (core_vid_d[3]));
  pad_in  u_pad_vid_d2 (.pad (vid_d[2]), .core (core_vid_d[2]));
  pad_in  u_pad_vid_d1 (.pad (vid_d[1]), .core (core_vid_d[1]));
  pad_in  u_pad_vid_d0 (.pad (vid_d[0]), .core (core_vid_d[0]));

endmodule
