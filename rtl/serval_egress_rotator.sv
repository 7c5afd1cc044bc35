// Egress rotator

module serval_egress_rotator #(
  parameter int FIFO_DEPTH = 2,
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [3:0]                  frame_cycle,
  input  logic                        line_held,

  input  logic [7:0]                  copy_valid,
  input  logic [7:0][9:0]             copy_buffer,
  input  logic [7:0][23:0]            copy_label,
  output logic [7:0]                  copy_take,
  output logic [7:0]                  copy_done,
  input  logic [7:0]                  decrement_full,

  output logic [7:0]                  bank_read_valid,
  output logic [7:0][9:0]             bank_read_address,
  input  logic [7:0][63:0]            bank_read_data,

  output logic [7:0]                  fifo_write,
  output logic [7:0][66:0]            fifo_data,
  input  logic [7:0][COUNT_WIDTH-1:0] fifo_count,
  input  logic [7:0]                  fifo_ready,

  output logic                        egress_idle
);

  // Reads are decided in the even cycle before their odd read slot. The frame counter advances
  // every cycle, so a read decided in frame cycle 2t is in stages 3 and 4 when
  // frame_cycle[3:1] is t + 2.
  logic [2:0]             slot;
  logic                   decide;
  logic [2:0]             late_slot;

  logic [7:0]             closed;
  logic [7:0]             take;
  logic [7:0]             issue;
  logic [7:0]             issue_last;
  logic [7:0]             credited;
  logic [7:0]             busy_q;
  logic [7:0][2:0]        chunk_q;
  logic [7:0][9:0]        buffer;
  logic [7:0][23:0]       label;
  logic [7:0]             credit_q;
  logic [7:0][COUNT_WIDTH-1:0] in_flight_q;
  logic [7:0]             take_q;

  logic [4:0][7:0]        issued_q;
  logic [4:0][7:0]        discard_q;
  logic [3:0][7:0]        last_q;

  logic [7:0]             address_valid_q;
  logic [7:0][9:0]        address_q;
  logic [7:0]             input_clock;
  logic [7:0][63:0]       input_data;
  logic [7:0]             output_clock;
  logic [7:0]             output_valid_q;
  logic [7:0][2:0]        output_index_q;
  logic [7:0][63:0]       output_data;
  logic [7:0]             port_idle;
  logic                   egress_idle_q;

  // Register the slot one cycle ahead of the frame counter
  // The counter's bits would otherwise fan out from the cell timer to every select of the
  // rotator, through a buffer chain longer than a cycle. The registers leave reset with the
  // values of frame cycle 0, as the counter does.
  logic [3:0]             next_frame;
  logic [2:0]             slot_q;
  logic                   decide_q;
  logic [2:0]             late_slot_q;

  assign next_frame = frame_cycle + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 3'd0;
      decide_q <= 1'b1;
      late_slot_q <= 3'd6;
    end else begin
      slot_q <= next_frame[3:1];
      decide_q <= ~next_frame[0];
      late_slot_q <= next_frame[3:1] - 3'd2;
    end
  end

  assign slot = slot_q;
  assign decide = decide_q;
  assign late_slot = late_slot_q;

  for (genvar q = 0; q < 8; q++) begin : g_port
    logic [2:0]  bank;
    logic        last;
    logic        ready;
    logic        blocked;
    logic [COUNT_WIDTH:0] occupied;
    logic        read_clock;
    logic [9:0]  buffer_q;
    logic [23:0] label_q;

    // Take the next copy while the port is open
    // A port is closed while its line side is held or its FIFO write side is in reset.
    assign closed[q] = line_held | ~fifo_ready[q];
    assign take[q] = ~busy_q[q] & copy_valid[q] & ~closed[q];

    serval_clock_gate u_read_gate (
      .clk(clk),
      .enable(take[q]),
      .scan_en(scan_en),
      .gated_clk(read_clock)
    );

    always_ff @(posedge read_clock) begin
      buffer_q <= copy_buffer[q];
      label_q <= copy_label[q];
    end

    assign buffer[q] = buffer_q;
    assign label[q] = label_q;

    // Issue chunk k in slot (k - q) mod 8
    // A closed port finishes its copy without credit, and the chunks are discarded.
    assign bank = 3'(q) + slot;
    assign last = chunk_q[q] == 3'd7;
    assign ready = credit_q[q] | closed[q];
    assign blocked = last & decrement_full[q];
    assign issue[q] = decide & busy_q[q] & (chunk_q[q] == bank) & ready & ~blocked;
    assign issue_last[q] = issue[q] & last;
    assign credited[q] = issue[q] & ~closed[q];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_q[q] <= 1'b0;
        chunk_q[q] <= '0;
        take_q[q] <= 1'b0;
      end else begin
        take_q[q] <= take[q];
        if (take[q]) begin
          busy_q[q] <= 1'b1;
          chunk_q[q] <= '0;
        end else if (issue[q]) begin
          busy_q[q] <= ~last;
          chunk_q[q] <= chunk_q[q] + 3'd1;
        end
      end
    end

    // Count credited reads until their FIFO write
    // The credit flag is one cycle old when used. A port issues at most every other cycle, so
    // its own last read is always counted in it.
    assign occupied = {1'b0, fifo_count[q]} + {1'b0, in_flight_q[q]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_flight_q[q] <= '0;
        credit_q[q] <= 1'b0;
      end else begin
        in_flight_q[q] <= in_flight_q[q] + COUNT_WIDTH'(credited[q]) - COUNT_WIDTH'(output_valid_q[q]);
        credit_q[q] <= fifo_ready[q] & (occupied < (COUNT_WIDTH + 1)'(FIFO_DEPTH));
      end
    end
  end

  assign copy_take = take_q;

  // Carry each port's read through the bank stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_q <= '0;
      discard_q <= '0;
      last_q <= '0;
    end else begin
      issued_q <= {issued_q[3:0], issue};
      discard_q <= {discard_q[3:0], closed};
      last_q <= {last_q[2:0], issue_last};
    end
  end

  // Report the last chunk of a copy once its data is captured at the bank pins
  assign copy_done = last_q[3];

  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic [2:0]  reader;
    logic [2:0]  late_reader;
    logic [63:0] input_q;

    // Stage 0: rotator address register, bank k serving port (k - slot) mod 8
    assign reader = 3'(k) - slot;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        address_valid_q[k] <= 1'b0;
      end else begin
        address_valid_q[k] <= issue[reader];
      end
    end

    always_ff @(posedge clk) begin
      address_q[k] <= buffer[reader];
    end

    // Stage 4: rotator input register
    assign late_reader = 3'(k) - late_slot;

    serval_clock_gate u_input_gate (
      .clk(clk),
      .enable(issued_q[3][late_reader]),
      .scan_en(scan_en),
      .gated_clk(input_clock[k])
    );

    always_ff @(posedge input_clock[k]) begin
      input_q <= bank_read_data[k];
    end

    assign input_data[k] = input_q;
  end

  assign bank_read_valid = address_valid_q;
  assign bank_read_address = address_q;

  for (genvar q = 0; q < 8; q++) begin : g_output
    logic [2:0]  source;
    logic [63:0] rotated;
    logic [63:0] output_q;
    logic        deliver;
    logic        waiting;

    // Stage 5: rotator output register with the label rewrite of chunk 0
    // Each output keeps its own copy of the select, so that no select net spans the rotator.
    // The keep attribute stops synthesis from merging the equal bits of different copies.
    (* keep *) logic [2:0] source_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        source_q <= 3'(q) + 3'd6;
      end else begin
        source_q <= 3'(q) + next_frame[3:1] - 3'd2;
      end
    end

    assign source = source_q;
    assign rotated = input_data[source];
    assign deliver = issued_q[4][q] & ~discard_q[4][q];

    serval_clock_gate u_output_gate (
      .clk(clk),
      .enable(deliver),
      .scan_en(scan_en),
      .gated_clk(output_clock[q])
    );

    always_ff @(posedge output_clock[q]) begin
      output_q[63:40] <= (source == 3'd0) ? label[q] : rotated[63:40];
      output_q[39:0] <= rotated[39:0];
    end

    assign output_data[q] = output_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        output_valid_q[q] <= 1'b0;
        output_index_q[q] <= '0;
      end else begin
        output_valid_q[q] <= deliver;
        output_index_q[q] <= source;
      end
    end

    // Stage 6: egress FIFO write
    assign fifo_write[q] = output_valid_q[q];
    assign fifo_data[q] = {output_index_q[q], output_data[q]};

    // Find ports with nothing left to send
    assign waiting = copy_valid[q] & ~closed[q];
    assign port_idle[q] = ~busy_q[q] & ~waiting & (fifo_count[q] == '0) & (in_flight_q[q] == '0);
  end

  // Report an idle egress side to the hold sequencer
  // A pending decrement counts as busy. Its cell would otherwise still be held when the flush is
  // counted, although every copy of it has been read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_idle_q <= 1'b0;
    end else begin
      egress_idle_q <= (&port_idle) & ~(|issued_q) & ~(|output_valid_q) & ~(|decrement_full);
    end
  end

  assign egress_idle = egress_idle_q;

endmodule
