// SPI port reset in scan shift

module serval_spi_shift_reset (
  input  logic        spi_sclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        spi_enable,
  input  logic        twin_cs_n,
  input  logic        twin_enable,
  input  logic        spi_acknowledge,
  input  logic [31:0] spi_read_data
);

  logic         spi_miso;
  logic         spi_miso_en;
  logic         spi_request;
  logic         spi_write;
  logic [14:0]  spi_address;
  logic [31:0]  spi_write_data;
  logic         twin_miso;
  logic         twin_miso_en;
  logic         twin_request;
  logic         twin_write;
  logic [14:0]  twin_address;
  logic [31:0]  twin_write_data;
  logic [106:0] registers;
  logic [106:0] twin_registers;
  logic         reset_seen_q = 1'b0;

  // Check this port
  serval_spi u_spi (
    .spi_sclk(spi_sclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spi_miso_en(spi_miso_en),
    .spi_enable(spi_enable),
    .spi_request(spi_request),
    .spi_write(spi_write),
    .spi_address(spi_address),
    .spi_write_data(spi_write_data),
    .spi_acknowledge(spi_acknowledge),
    .spi_read_data(spi_read_data)
  );

  // Compare a twin with its own chip select and arm bit
  serval_spi u_twin (
    .spi_sclk(spi_sclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .spi_cs_n(twin_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(twin_miso),
    .spi_miso_en(twin_miso_en),
    .spi_enable(twin_enable),
    .spi_request(twin_request),
    .spi_write(twin_write),
    .spi_address(twin_address),
    .spi_write_data(twin_write_data),
    .spi_acknowledge(spi_acknowledge),
    .spi_read_data(spi_read_data)
  );

  // Collect every register of each port
  assign registers = {
    u_spi.edge_count_q, u_spi.read_q, u_spi.issued_q, u_spi.answered_q, u_spi.address_q,
    u_spi.data_q, u_spi.request_q, u_spi.write_q, u_spi.held_address_q, u_spi.held_data_q,
    u_spi.u_acknowledge_sync.stage1_q, u_spi.u_acknowledge_sync.stage2_q
  };

  assign twin_registers = {
    u_twin.edge_count_q, u_twin.read_q, u_twin.issued_q, u_twin.answered_q, u_twin.address_q,
    u_twin.data_q, u_twin.request_q, u_twin.write_q, u_twin.held_address_q, u_twin.held_data_q,
    u_twin.u_acknowledge_sync.stage1_q, u_twin.u_acknowledge_sync.stage2_q
  };

  // Note the first reset
  // The else branch only holds the value, but read_slang needs it to accept the asynchronous set.
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end else begin
      reset_seen_q <= reset_seen_q;
    end
  end

  // Hold the shift mode
  always_comb assume (test_mode);

  // Check the frame reset against the pin
  always_comb assert (u_spi.frame_rst_n == rst_n);

  // Check that the pin clears every register
  always_comb if (!rst_n) assert (registers == '0);

  // Check that chip select and arm change no register after a reset
  always_comb if (reset_seen_q) assert (registers == twin_registers);

  // Reach registers that the functional reset would clear
  always_comb cover (reset_seen_q && rst_n && spi_cs_n && spi_enable && !twin_cs_n && twin_enable
                     && u_spi.edge_count_q == 6'd2 && u_spi.read_q);

endmodule
