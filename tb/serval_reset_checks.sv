// Reset crossing checks of the core

module serval_reset_checks (
  input logic       core_clk,
  input logic       line_clk,
  input logic       rst_n,
  input logic       test_mode,
  input logic       switch_rst_n,
  input logic       line_held,
  input logic [7:0] tx_fifo_ready,
  input logic       ingress_line_rst_n,
  input logic       egress_core_rst_n,
  input logic       line_port_rst_n
);

  logic [7:0] ready_last;
  logic       line_held_last;
  logic       reset_last;
  realtime    core_edge;
  realtime    line_edge;
  int         ready_falls;

  // Sample the values that the rotator's registers see at each edge
  // An egress FIFO's core side may leave the ready state only after the rotator has sampled the
  // port closed by line_held at an edge, or while the rotator is held in the switching reset.
  always @(posedge core_clk) begin
    if (rst_n && reset_last && !test_mode) begin
      for (int q = 0; q < 8; q++) begin
        if (ready_last[q] && !tx_fifo_ready[q]) begin
          ready_falls++;
          assert (line_held_last || !switch_rst_n)
            else $error("reset check: egress FIFO %0d core side left the ready state at %0t before line_held closed port %0d", q, $realtime, q);
        end
      end
    end
    ready_last = tx_fifo_ready;
    line_held_last = line_held;
    reset_last = rst_n;
  end

  // Record the edges of each clock
  always @(posedge core_clk) core_edge = $realtime;
  always @(posedge line_clk) line_edge = $realtime;

  // Check that each FIFO side's reset changes only at an edge of its own clock
  // Only rst_n asserts them asynchronously.
  always @(ingress_line_rst_n) if (rst_n && !test_mode)
    assert ($realtime == line_edge)
      else $error("reset check: ingress FIFO line-side reset changed at %0t, not at a line_clk edge", $realtime);
  always @(switch_rst_n) if (rst_n && !test_mode)
    assert ($realtime == core_edge)
      else $error("reset check: ingress FIFO core-side reset changed at %0t, not at a core_clk edge", $realtime);
  always @(egress_core_rst_n) if (rst_n && !test_mode)
    assert ($realtime == core_edge)
      else $error("reset check: egress FIFO core-side reset changed at %0t, not at a core_clk edge", $realtime);
  always @(line_port_rst_n) if (rst_n && !test_mode)
    assert ($realtime == line_edge)
      else $error("reset check: egress FIFO line-side reset changed at %0t, not at a line_clk edge", $realtime);

  // Report how often the ready check was exercised
  final $display("- reset check: %0d egress FIFO ready falls checked", ready_falls);

endmodule

bind serval_core serval_reset_checks u_reset_checks (
  .core_clk(core_clk),
  .line_clk(line_clk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .switch_rst_n(switch_rst_n),
  .line_held(line_held),
  .tx_fifo_ready(tx_fifo_ready),
  .ingress_line_rst_n(ingress_line_rst_n),
  .egress_core_rst_n(egress_core_rst_n),
  .line_port_rst_n(line_port_rst_n)
);
