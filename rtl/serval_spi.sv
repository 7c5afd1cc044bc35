// SPI frame decoder

module serval_spi (
  input  logic        spi_sclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  input  logic        spi_enable,
  output logic        spi_request,
  output logic        spi_write,
  output logic [14:0] spi_address,
  output logic [31:0] spi_write_data,
  input  logic        spi_acknowledge,
  input  logic [31:0] spi_read_data
);

  logic        frame_rst_n;
  logic [5:0]  edge_count_q;
  logic        read_q;
  logic        issued_q;
  logic        answered_q;
  logic [14:0] address_q;
  logic [31:0] data_q;
  logic        request_q;
  logic        write_q;
  logic [14:0] held_address_q;
  logic [31:0] held_data_q;
  logic        acknowledge_sync;
  logic        handshake_idle;
  logic        read_edge;
  logic        write_edge;
  logic        load_edge;
  logic        issue;

  // Hold the frame logic in reset between frames and until the core has armed the port
  // The core raises spi_enable only after it has seen spi_cs_n high since rst_n, so a frame
  // that spans the release of rst_n keeps this reset asserted to its end. While the port is
  // unarmed and spi_cs_n is high the reset is released, so that arming asserts it. This gives
  // the reset a falling edge after every rst_n pulse, also when spi_cs_n has been high since
  // power-on and a simulation starts this variable low.
  // It is written as always_comb so that simulation starts it after the flops below wait on it.
  always_comb begin
    frame_rst_n = test_mode ? rst_n : (rst_n & (spi_enable ^ spi_cs_n));
  end

  // Synchronize the acknowledge
  serval_sync u_acknowledge_sync (
    .clk(spi_sclk),
    .rst_n(rst_n),
    .d(spi_acknowledge),
    .q(acknowledge_sync)
  );

  // Decode the frame position
  assign read_edge = (edge_count_q == 6'd15) && read_q;
  assign write_edge = (edge_count_q == 6'd47) && !read_q;
  assign load_edge = (edge_count_q == 6'd23) && read_q;
  assign handshake_idle = !request_q && !acknowledge_sync;
  assign issue = (read_edge || write_edge) && handshake_idle;

  // Count edges up to saturation
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count_q <= 6'd0;
    end else if (edge_count_q != 6'd63) begin
      edge_count_q <= edge_count_q + 6'd1;
    end
  end

  // Capture the read bit at edge 1
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      read_q <= 1'b0;
    end else if (edge_count_q == 6'd0) begin
      read_q <= spi_mosi;
    end
  end

  // Shift the address in at edges 2 to 16
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      address_q <= 15'd0;
    end else if ((edge_count_q != 6'd0) && (edge_count_q < 6'd16)) begin
      address_q <= {address_q[13:0], spi_mosi};
    end
  end

  // Mark a read request issued by this frame
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      issued_q <= 1'b0;
    end else if (issue) begin
      issued_q <= 1'b1;
    end
  end

  // Note the acknowledge of this frame's read
  // A register read can complete its whole handshake before edge 24, and the core holds the
  // read data until the next request, which only this port can raise.
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      answered_q <= 1'b0;
    end else if (issued_q && acknowledge_sync) begin
      answered_q <= 1'b1;
    end
  end

  // Shift write data in, or read data out from edge 24
  // Read data is loaded at edge 24 itself, so the core must acknowledge before edge 22.
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      data_q <= 32'd0;
    end else if (load_edge) begin
      data_q <= (answered_q || (issued_q && acknowledge_sync)) ? spi_read_data : 32'd0;
    end else if (read_q && (edge_count_q > 6'd23)) begin
      data_q <= {data_q[30:0], 1'b0};
    end else if (!read_q && (edge_count_q > 6'd15) && (edge_count_q < 6'd48)) begin
      data_q <= {data_q[30:0], spi_mosi};
    end
  end

  // Drive data only in read frames
  assign spi_miso = read_q && data_q[31];
  assign spi_miso_en = !spi_cs_n;

  // Raise the request with its word, drop it once acknowledged
  // These registers survive spi_cs_n, so a handshake left open by one frame is completed by
  // the first edges of the next.
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (issue) begin
      request_q <= 1'b1;
    end else if (acknowledge_sync) begin
      request_q <= 1'b0;
    end
  end

  // Hold the request word
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      held_address_q <= 15'd0;
      held_data_q <= 32'd0;
    end else if (issue) begin
      write_q <= !read_q;
      held_address_q <= read_q ? {address_q[13:0], spi_mosi} : address_q;
      held_data_q <= {data_q[30:0], spi_mosi};
    end
  end

  assign spi_request = request_q;
  assign spi_write = write_q;
  assign spi_address = held_address_q;
  assign spi_write_data = held_data_q;

endmodule
