// Ingress rotator

module serval_ingress_rotator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        frame_cycle,

  input  logic [7:0]        fifo_empty,
  input  logic [7:0][66:0]  fifo_data,
  output logic [7:0]        fifo_read,

  output logic [7:0]        ingress_pop,
  output logic [7:0][2:0]   ingress_index,
  output logic [7:0][31:0]  ingress_header,
  input  logic [7:0]        ingress_write,
  input  logic [7:0][9:0]   ingress_address,

  output logic [7:0]        bank_write_valid,
  output logic [7:0][9:0]   bank_write_address,
  output logic [7:0][63:0]  bank_write_data
);

  // The frame counter advances every cycle, so frame_cycle[3:1] also names the slot of a
  // chunk in stage 1, one cycle after its even-cycle pop.
  logic [2:0]        slot;
  logic              write_slot;
  logic [7:0]        pop;
  logic [7:0]        input_clock;
  logic [7:0][63:0]  input_data;
  logic [7:0]        output_clock;
  logic [7:0]        output_valid_q;
  logic [7:0][9:0]   output_address;
  logic [7:0][63:0]  output_data;
  logic [7:0][2:0]   source;

  // Register the slot one cycle ahead of the frame counter
  // The counter's bits would otherwise fan out from the cell timer to every select of the
  // rotator. The registers leave reset with the values of frame cycle 0, as the counter does.
  logic [3:0]        next_frame;
  logic [2:0]        slot_q;
  logic              write_slot_q;

  assign next_frame = frame_cycle + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 3'd0;
      write_slot_q <= 1'b1;
    end else begin
      slot_q <= next_frame[3:1];
      write_slot_q <= ~next_frame[0];
    end
  end

  assign slot = slot_q;
  assign write_slot = write_slot_q;

  for (genvar p = 0; p < 8; p++) begin : g_port
    // Stage 0: pop the head chunk when its index names the bank facing this port
    assign pop[p] = write_slot & ~fifo_empty[p] & (fifo_data[p][66:64] == 3'(p) + slot);
    assign fifo_read[p] = pop[p];
    assign ingress_pop[p] = pop[p];
    assign ingress_index[p] = fifo_data[p][66:64];
    assign ingress_header[p] = fifo_data[p][63:32];

    // Stage 1: rotator input register
    logic [63:0] input_q;

    serval_clock_gate u_input_gate (
      .clk(clk),
      .enable(pop[p]),
      .scan_en(scan_en),
      .gated_clk(input_clock[p])
    );

    always_ff @(posedge input_clock[p]) begin
      input_q <= fifo_data[p][63:0];
    end

    assign input_data[p] = input_q;
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank
    // Stage 2: rotator output register, bank k taking port (k - slot) mod 8
    logic [9:0]  address_q;
    logic [63:0] data_q;

    // Each bank keeps its own copy of the select, so that no select net spans the rotator
    // The keep attribute stops synthesis from merging the equal bits of different copies.
    (* keep *) logic [2:0] source_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        source_q <= 3'(k);
      end else begin
        source_q <= 3'(k) - next_frame[3:1];
      end
    end

    assign source[k] = source_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        output_valid_q[k] <= 1'b0;
      end else begin
        output_valid_q[k] <= ingress_write[source[k]];
      end
    end

    serval_clock_gate u_output_gate (
      .clk(clk),
      .enable(ingress_write[source[k]]),
      .scan_en(scan_en),
      .gated_clk(output_clock[k])
    );

    always_ff @(posedge output_clock[k]) begin
      address_q <= ingress_address[source[k]];
      data_q <= input_data[source[k]];
    end

    assign output_address[k] = address_q;
    assign output_data[k] = data_q;
  end

  assign bank_write_valid = output_valid_q;
  assign bank_write_address = output_address;
  assign bank_write_data = output_data;

endmodule
