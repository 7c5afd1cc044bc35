// Egress line port

module serval_egress_port (
  input  logic        line_clk,
  input  logic        port_rst_n,
  input  logic        cell_start,
  input  logic        chunk_start,
  input  logic [66:0] fifo_data,
  input  logic        fifo_empty,
  output logic        fifo_read,
  output logic [3:0]  tx_nibble
);

  logic        sending_q;
  logic [59:0] shift_q;
  logic [3:0]  nibble_q;
  logic        head_first;
  logic        start_cell;
  logic        next_chunk;
  logic        load;

  // Choose the chunk for the next nibble
  // A head chunk other than chunk 0 at a cell boundary is left from an interrupted copy, so it
  // is dropped.
  assign head_first = fifo_data[66:64] == 3'd0;
  assign start_cell = cell_start & ~fifo_empty & head_first;
  assign next_chunk = chunk_start & ~cell_start & sending_q & ~fifo_empty;
  assign load = start_cell | next_chunk;
  assign fifo_read = load | (cell_start & ~fifo_empty & ~head_first);

  always_ff @(posedge line_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      sending_q <= 1'b0;
    end else if (cell_start) begin
      sending_q <= start_cell;
    end
  end

  // Shift the chunk out and send zeros once it is empty
  // Zeros shift in behind every chunk, so an idle cell needs no separate select.
  always_ff @(posedge line_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      shift_q <= '0;
      nibble_q <= '0;
    end else if (load) begin
      shift_q <= fifo_data[59:0];
      nibble_q <= fifo_data[63:60];
    end else begin
      shift_q <= {shift_q[55:0], 4'd0};
      nibble_q <= shift_q[59:56];
    end
  end

  assign tx_nibble = nibble_q;

endmodule
