// Asynchronous FIFO

module serval_async_fifo #(
  parameter int WIDTH = 67,
  parameter int DEPTH = 2,
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   test_mode,
  input  logic                   scan_en,

  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   write_en,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   write_full,
  output logic [COUNT_WIDTH-1:0] write_count,
  output logic                   write_ready,

  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   read_en,
  output logic [WIDTH-1:0]       read_data,
  output logic                   read_empty
);

  // Pointers are DEPTH-bit Johnson counters with 2 * DEPTH states, so one bit changes per step.
  // At DEPTH 2 the sequence is the 2-bit Gray code.
  function automatic logic [DEPTH-1:0] johnson_next(input logic [DEPTH-1:0] pointer);
    logic [DEPTH-1:0] result;
    result = {pointer[DEPTH-2:0], ~pointer[DEPTH-1]};
    return result;
  endfunction

  function automatic logic [DEPTH-1:0] johnson_row(input logic [DEPTH-1:0] pointer);
    logic [DEPTH-1:0] result;
    result[0] = pointer[DEPTH-1] ~^ pointer[0];
    for (int k = 1; k < DEPTH; k++) begin
      result[k] = pointer[k-1] ^ pointer[k];
    end
    return result;
  endfunction

  function automatic int johnson_value(input logic [DEPTH-1:0] pointer);
    int ones;
    int result;
    ones = 0;
    for (int k = 0; k < DEPTH; k++) begin
      ones += int'(pointer[k]);
    end
    result = pointer[DEPTH-1] ? 2 * DEPTH - ones : ones;
    return result;
  endfunction

  function automatic logic [COUNT_WIDTH-1:0] johnson_distance(input logic [DEPTH-1:0] ahead,
                                                              input logic [DEPTH-1:0] behind);
    int difference;
    difference = johnson_value(ahead) - johnson_value(behind);
    if (difference < 0) begin
      difference += 2 * DEPTH;
    end
    return COUNT_WIDTH'(difference);
  endfunction

  logic write_side_rst_n;
  logic read_side_rst_n;

  logic [DEPTH-1:0] write_pointer_q;
  logic [DEPTH-1:0] read_pointer_q;
  logic [DEPTH-1:0] write_pointer_sync;
  logic [DEPTH-1:0] read_pointer_sync;
  logic [DEPTH-1:0] write_row;
  logic [DEPTH-1:0] read_row;
  logic [DEPTH-1:0] row_clock;
  logic             write_accept;
  logic             read_accept;
  logic             write_ready_q;

  logic [DEPTH-1:0][WIDTH-1:0] row_data;

  // Reset each side from its own clock domain only
  // Each reset input must already hold the other side's reset as a synchronized level, so that
  // no pointer changes between the edges of the clock that reads it.
  serval_reset_sync u_write_reset (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .test_mode(test_mode),
    .rst_n_out(write_side_rst_n)
  );

  serval_reset_sync u_read_reset (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .test_mode(test_mode),
    .rst_n_out(read_side_rst_n)
  );

  // Write side
  serval_sync #(
    .WIDTH(DEPTH)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .rst_n(write_side_rst_n),
    .d(read_pointer_q),
    .q(read_pointer_sync)
  );

  assign write_full = write_pointer_q == ~read_pointer_sync;
  assign write_accept = write_en & ~write_full;
  assign write_count = johnson_distance(write_pointer_q, read_pointer_sync);
  assign write_row = johnson_row(write_pointer_q);
  assign write_ready = write_ready_q;

  always_ff @(posedge write_clk or negedge write_side_rst_n) begin
    if (!write_side_rst_n) begin
      write_pointer_q <= '0;
      write_ready_q <= 1'b0;
    end else begin
      write_ready_q <= 1'b1;
      if (write_accept) begin
        write_pointer_q <= johnson_next(write_pointer_q);
      end
    end
  end

  // Load one storage row per accepted write
  for (genvar k = 0; k < DEPTH; k++) begin : g_row
    logic [WIDTH-1:0] row_q;

    serval_clock_gate u_gate (
      .clk(write_clk),
      .enable(write_accept & write_row[k]),
      .scan_en(scan_en),
      .gated_clk(row_clock[k])
    );

    always_ff @(posedge row_clock[k]) begin
      row_q <= write_data;
    end

    assign row_data[k] = row_q;
  end

  // Read side
  serval_sync #(
    .WIDTH(DEPTH)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .rst_n(read_side_rst_n),
    .d(write_pointer_q),
    .q(write_pointer_sync)
  );

  assign read_empty = read_pointer_q == write_pointer_sync;
  assign read_accept = read_en & ~read_empty;
  assign read_row = johnson_row(read_pointer_q);

  always_ff @(posedge read_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) begin
      read_pointer_q <= '0;
    end else if (read_accept) begin
      read_pointer_q <= johnson_next(read_pointer_q);
    end
  end

  // Select the head row
  always_comb begin
    read_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      read_data |= row_data[k] & {WIDTH{read_row[k]}};
    end
  end

`ifndef SYNTHESIS
  // Check that no write is ever offered to a full FIFO
  // The ingress port holds back its markers from a full FIFO and checks its own chunks, so this
  // check bites on the egress side, where the rotator's credit must keep every FIFO from filling.
  write_not_full : assert property (
    @(posedge write_clk) disable iff (!write_ready_q) !(write_en && write_full)
  );
`endif

endmodule
