// Cell buffer bank

module serval_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic [9:0]  read_address,
  output logic [63:0] read_data
);

  logic        memory_enable_q;
  logic        write_enable_q;
  logic        read_enable_q;
  logic        read_pending_q;
  logic [9:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] capture_q;
  logic [63:0] macro_data;
  logic        write_clock;
  logic        capture_clock;

  // Register the access at the SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      memory_enable_q <= write_valid | read_valid;
      write_enable_q <= write_valid;
      read_enable_q <= read_valid;
      read_pending_q <= read_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= write_valid ? write_address : read_address;
  end

  serval_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_valid),
    .scan_en(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data_q <= write_data;
  end

  serval_sram_1024x64 u_sram (
    .clk(clk),
    .memory_enable(memory_enable_q),
    .write_enable(write_enable_q),
    .read_enable(read_enable_q),
    .address(address_q),
    .write_data(write_data_q),
    .read_data(macro_data)
  );

  // Capture read data at the pins in the cycle after the read edge
  serval_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_pending_q),
    .scan_en(scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_q <= macro_data;
  end

  assign read_data = capture_q;

endmodule
