// Serval-CSW chip top

// The kit's pad models declare every pad pin inout, which Verilator reads as a drive of the chip's
// inputs and as an input that nothing reads, and they list supply pins that only the layout joins.
/* verilator lint_off ASSIGNIN */
/* verilator lint_off PINMISSING */
/* verilator lint_off UNUSEDSIGNAL */

module serval_chip (
  input  wire  [31:0] rx_data,
  input  wire         rx_sync,
  output wire  [31:0] tx_data,
  output wire         tx_sync,
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  output wire         irq,
  input  wire         core_clk,
  input  wire         line_clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en
);

  // Pad-side nets of the core
  logic [31:0] rx_data_in;
  logic        rx_sync_in;
  logic [31:0] tx_data_out;
  logic        tx_sync_out;
  logic        spi_sclk_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;
  logic        spi_miso_en;
  logic        irq_out;
  logic        core_clk_in;
  logic        line_clk_in;
  logic        rst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;

  // Ingress data pads, west (ports 0 to 3) and north (ports 4 to 7)
  for (genvar i = 0; i < 32; i++) begin : g_rx_data
    sg13g2_IOPadIn u_pad (
      .pad(rx_data[i]),
      .p2c(rx_data_in[i])
    );
  end

  // Egress data pads, east (ports 0 to 3) and south (ports 4 to 7)
  for (genvar i = 0; i < 32; i++) begin : g_tx_data
    sg13g2_IOPadOut16mA u_pad (
      .pad(tx_data[i]),
      .c2p(tx_data_out[i])
    );
  end

  // West edge
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();

  sg13g2_IOPadIn u_pad_rx_sync (
    .pad(rx_sync),
    .p2c(rx_sync_in)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  // South edge
  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_in)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_in)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();

  sg13g2_IOPadIn u_pad_line_clk (
    .pad(line_clk),
    .p2c(line_clk_in)
  );

  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_clk_in)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_in)
  );

  // East edge
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();

  sg13g2_IOPadOut16mA u_pad_tx_sync (
    .pad(tx_sync),
    .c2p(tx_sync_out)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  // North edge
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad(spi_sclk),
    .p2c(spi_sclk_in)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_in)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_in)
  );

  // Drive MISO only while the core enables it, so that several devices can share the line
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_out),
    .c2p_en(spi_miso_en)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad(irq),
    .c2p(irq_out)
  );

  // Core partition
  serval_core u_core (
    .core_clk(core_clk_in),
    .line_clk(line_clk_in),
    .rst_n(rst_n_in),
    .test_mode(test_mode_in),
    .scan_en(scan_en_in),
    .rx_data(rx_data_in),
    .rx_sync(rx_sync_in),
    .tx_data(tx_data_out),
    .tx_sync(tx_sync_out),
    .spi_sclk(spi_sclk_in),
    .spi_cs_n(spi_cs_n_in),
    .spi_mosi(spi_mosi_in),
    .spi_miso(spi_miso_out),
    .spi_miso_en(spi_miso_en),
    .irq(irq_out)
  );

endmodule
