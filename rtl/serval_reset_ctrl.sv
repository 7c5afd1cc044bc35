// Reset and hold control

module serval_reset_ctrl (
  input  logic        core_clk,
  input  logic        line_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        core_hold,
  input  logic        line_hold,
  input  logic        egress_idle,
  input  logic [10:0] held_cells,
  input  logic        cell_boundary,

  output logic        core_rst_n,
  output logic        line_rst_n,
  output logic        switch_rst_n,
  output logic        line_port_rst_n,
  output logic        ingress_line_rst_n,
  output logic        egress_core_rst_n,
  output logic        line_hold_start,
  output logic        drain,
  output logic        core_held,
  output logic        line_held,
  output logic        flush_valid,
  output logic [10:0] flush_cells
);

  localparam logic [1:0] HOLD_RUN = 2'd0;
  localparam logic [1:0] HOLD_DRAIN = 2'd1;
  localparam logic [1:0] HOLD_APPLY = 2'd2;
  localparam logic [1:0] HOLD_HELD = 2'd3;

  logic [1:0]  hold_state_q;
  logic [7:0]  hold_count_q;
  logic        switch_q;
  logic        drain_q;
  logic        core_held_q;
  logic        flush_valid_q;
  logic [10:0] flush_cells_q;
  logic        switch_line;
  logic        line_hold_sync;
  logic        line_held_next;
  logic        line_held_q;
  logic        port_q;
  logic        port_core;
  logic        egress_core_q;

  // Synchronize the chip reset into each free-running clock
  serval_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  serval_reset_sync u_line_reset_sync (
    .clk(line_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(line_rst_n)
  );

  // Sequence the core hold
  // The hold starts in the held state because CONTROL.CORE_HOLD is set by rst_n. A drain
  // that has started always runs to the held state, even if CORE_HOLD is cleared meanwhile.
  // The egress side must stay idle for 256 cycles, more than one cell time, so that every
  // port's pending enqueue and pending decrement has had its slot before the reset. The
  // switching reset is released only once the line ports are seen in reset, so that the line
  // sides of all FIFOs have been reset before the core sides leave it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_state_q <= HOLD_HELD;
      hold_count_q <= 8'd0;
      switch_q <= 1'b0;
      drain_q <= 1'b1;
      core_held_q <= 1'b1;
      flush_valid_q <= 1'b0;
      flush_cells_q <= 11'd0;
    end else begin
      flush_valid_q <= 1'b0;
      case (hold_state_q)
        HOLD_RUN: begin
          if (core_hold) begin
            drain_q <= 1'b1;
            hold_count_q <= 8'd0;
            hold_state_q <= HOLD_DRAIN;
          end
        end
        HOLD_DRAIN: begin
          if (!egress_idle) begin
            hold_count_q <= 8'd0;
          end else if (hold_count_q != 8'd255) begin
            hold_count_q <= hold_count_q + 8'd1;
          end else begin
            flush_valid_q <= 1'b1;
            flush_cells_q <= held_cells;
            hold_state_q <= HOLD_APPLY;
          end
        end
        HOLD_APPLY: begin
          switch_q <= 1'b0;
          core_held_q <= 1'b1;
          hold_count_q <= 8'd0;
          hold_state_q <= HOLD_HELD;
        end
        default: begin
          if (hold_count_q != 8'd15) begin
            hold_count_q <= hold_count_q + 8'd1;
          end else if (!core_hold && !port_core) begin
            switch_q <= 1'b1;
            drain_q <= 1'b0;
            core_held_q <= 1'b0;
            hold_state_q <= HOLD_RUN;
          end
        end
      endcase
    end
  end

  assign switch_rst_n = test_mode ? rst_n : switch_q;
  assign drain = drain_q;
  assign core_held = core_held_q;
  assign flush_valid = flush_valid_q;
  assign flush_cells = flush_cells_q;

  // Carry the switching reset into the line clock as a synchronized level
  serval_sync u_switch_sync (
    .clk(line_clk),
    .rst_n(line_rst_n),
    .d(switch_q),
    .q(switch_line)
  );

  assign ingress_line_rst_n = test_mode ? rst_n : switch_line;

  // Synchronize the line hold request
  serval_sync u_line_hold_sync (
    .clk(line_clk),
    .rst_n(line_rst_n),
    .d(line_hold),
    .q(line_hold_sync)
  );

  // Apply and release the line hold at egress cell boundaries
  assign line_held_next = cell_boundary ? line_hold_sync : line_held_q;

  // Tell the egress ports that the hold starts at this boundary
  // The port reset falls just after the boundary edge, so a port that loaded its next cell there
  // would put a pulse of nibble 0 on tx_data before the reset clears it.
  assign line_hold_start = cell_boundary & line_hold_sync & ~line_held_q;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_held_q <= 1'b0;
    end else begin
      line_held_q <= line_held_next;
    end
  end

  // Reset the line ports while held or while the switching logic is reset
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      port_q <= 1'b0;
    end else begin
      port_q <= switch_line & !line_held_next;
    end
  end

  assign line_port_rst_n = test_mode ? rst_n : port_q;

  // Carry the line ports' reset into the core clock as a synchronized level
  serval_sync u_port_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(port_q),
    .q(port_core)
  );

  // Reset the egress FIFOs' core sides after the rotator has closed the ports
  // line_held closes the ports in the rotator, so the FIFOs leave the ready state one cycle
  // after it on a line hold. On a core hold the rotator is already in the switching reset.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      egress_core_q <= 1'b0;
    end else begin
      egress_core_q <= port_core & ~line_held;
    end
  end

  assign egress_core_rst_n = test_mode ? rst_n : egress_core_q;

  // Report the line hold to the core
  serval_sync u_line_held_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(line_held_q),
    .q(line_held)
  );

endmodule
