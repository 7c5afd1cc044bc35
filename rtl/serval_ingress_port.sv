// Ingress line port

module serval_ingress_port (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        port_rst_n,
  input  logic        hold_start,
  input  logic [3:0]  rx_nibble,
  input  logic        rx_sync,
  output logic        fifo_write,
  output logic [66:0] fifo_data,
  input  logic        fifo_full,
  output logic        runt_toggle
);

  logic [3:0]  nibble_q;
  logic [59:0] shift_q;
  logic [6:0]  count_q;
  logic        receiving_q;
  logic        label_seen_q;
  logic        keep_q;
  logic [6:0]  position;
  logic        active;
  logic        chunk_done;
  logic        first_chunk;
  logic        label_nibble;
  logic        label_seen;
  logic        keep;
  logic        cut_in_header;
  logic        close_marker;
  logic        open_q;
  logic        hold_first;
  logic        runt_toggle_q;

  // Register the nibble at the pin
  // rx_sync arrives already registered at its own pin, so it lines up with nibble_q.
  always_ff @(posedge line_clk) begin
    nibble_q <= rx_nibble;
  end

  // Track the nibble position in the cell
  assign position = rx_sync ? 7'd0 : count_q;
  assign active = rx_sync | receiving_q;
  assign chunk_done = active & (position[3:0] == 4'd15);
  assign first_chunk = position[6:4] == 3'd0;

  always_ff @(posedge line_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      count_q <= '0;
      receiving_q <= 1'b0;
    end else if (active) begin
      count_q <= position + 7'd1;
      receiving_q <= position != 7'd127;
    end
  end

  // Pack nibbles into a chunk
  always_ff @(posedge line_clk) begin
    shift_q <= {shift_q[55:0], nibble_q};
  end

  // Pack the chunk index with the data
  assign fifo_data = {position[6:4], shift_q, nibble_q};

  // Note a non-zero label in the first six nibbles
  assign label_nibble = (position < 7'd6) & (nibble_q != 4'd0);
  assign label_seen = rx_sync ? label_nibble : label_seen_q | label_nibble;

  always_ff @(posedge line_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      label_seen_q <= 1'b0;
    end else if (active) begin
      label_seen_q <= label_seen;
    end
  end

  // Drop idle cells and cells that lost a chunk to a full FIFO
  assign keep = first_chunk ? label_seen_q : keep_q;

  always_ff @(posedge line_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      keep_q <= 1'b0;
    end else if (chunk_done) begin
      keep_q <= keep & ~fifo_full;
    end
  end

  // Count a cell cut short inside chunk 0 here, in a toggle that the core synchronizes
  // Such runts can follow each other on every line cycle, faster than the core takes chunks from
  // the FIFO, so none of them is written. The toggle is reset by rst_n only, so a hold never
  // changes it. A cut at the boundary where a line hold begins is not counted.
  assign cut_in_header = rx_sync & receiving_q & (count_q[6:4] == 3'd0) & label_seen_q;
  assign hold_first = hold_start & first_chunk;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      runt_toggle_q <= 1'b0;
    end else if (cut_in_header & ~hold_first) begin
      runt_toggle_q <= ~runt_toggle_q;
    end
  end

  assign runt_toggle = runt_toggle_q;

  // Close a cut cell with the idle cell that follows it
  // The idle cell's chunk 0 goes to the FIFO only to end the open cell, which is then counted as a
  // runt. Without it a cut cell followed by idle cells would stay open in the queue manager. Short
  // runts between the two leave the cell open.
  assign close_marker = chunk_done & first_chunk & ~label_seen_q & open_q;

  // Write nothing into a full FIFO; the cell then loses a chunk and ends as a runt
  // A chunk 0 completed at the boundary where a line hold begins is not written either, so a cell
  // of 16 nibbles or fewer is discarded uncounted. A chunk 7 completed there still goes in.
  assign fifo_write = ((chunk_done & keep) | close_marker) & ~fifo_full & ~hold_first;

`ifndef SYNTHESIS
  // Check that no chunk of a kept cell ever finds the FIFO full
  chunk_not_lost : assert property (
    @(posedge line_clk) !(chunk_done && keep && fifo_full)
  );

  // Check that no close marker ever finds the FIFO full
  marker_not_lost : assert property (
    @(posedge line_clk) !(close_marker && fifo_full)
  );
`endif

  // Track a cell whose chunk 7 has not been written
  always_ff @(posedge line_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      open_q <= 1'b0;
    end else if (fifo_write) begin
      open_q <= (position[6:4] != 3'd7) & ~close_marker;
    end
  end

endmodule
