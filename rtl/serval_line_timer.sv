// Egress line timer

module serval_line_timer (
  input  logic line_clk,
  input  logic line_rst_n,
  output logic cell_start,
  output logic chunk_start,
  output logic tx_sync
);

  logic [6:0] count_q;
  logic       cell_start_q;
  logic       chunk_start_q;
  logic       tx_sync_q;

  // Count the 128 nibbles of an egress cell
  // cell_start and chunk_start are high in the cycle before the first nibble they mark.
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      count_q <= '0;
      cell_start_q <= 1'b0;
      chunk_start_q <= 1'b0;
      tx_sync_q <= 1'b0;
    end else begin
      count_q <= count_q + 7'd1;
      cell_start_q <= count_q == 7'd126;
      chunk_start_q <= count_q[3:0] == 4'd14;
      tx_sync_q <= cell_start_q;
    end
  end

  assign cell_start = cell_start_q;
  assign chunk_start = chunk_start_q;
  assign tx_sync = tx_sync_q;

endmodule
