// Register port

module serval_regs (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        spi_cs_n,
  input  logic        spi_request,
  input  logic        spi_write,
  input  logic [14:0] spi_address,
  input  logic [31:0] spi_write_data,
  output logic        spi_acknowledge,
  output logic [31:0] spi_read_data,
  output logic        spi_enable,

  output logic        core_hold,
  output logic        line_hold,
  input  logic        core_held,
  input  logic        line_held,
  input  logic [10:0] free_buffers,
  input  logic        flush_valid,
  input  logic [10:0] flush_cells,

  input  logic [7:0]  event_rx_cell,
  input  logic [7:0]  event_rx_drop,
  input  logic        event_drop_invalid,
  input  logic        event_drop_limit,
  input  logic        event_drop_no_buffer,
  input  logic        event_drop_runt,
  input  logic        event_drop_held,
  input  logic [3:0]  event_class,
  input  logic        event_no_buffer,
  input  logic [7:0]  event_tx_cell,
  input  logic [7:0]  event_line_runt,

  output logic        table_request,
  output logic        table_write,
  output logic [2:0]  table_select,
  output logic [9:0]  table_index,
  output logic        table_word,
  output logic [31:0] table_write_data,
  input  logic        table_ack,
  input  logic [31:0] table_read_data,

  output logic        irq
);

  localparam logic [1:0] ACCESS_IDLE = 2'd0;
  localparam logic [1:0] ACCESS_DECODE = 2'd1;
  localparam logic [1:0] ACCESS_TABLE = 2'd2;
  localparam logic [1:0] ACCESS_DONE = 2'd3;

  localparam logic [31:0] PART_ID = 32'h5343_5357;

  logic        request_sync;
  logic        select_high_sync;
  logic        armed_q;
  logic [1:0]  access_state_q;
  logic        acknowledge_q;
  logic        command_write_q;
  logic [14:0] command_address_q;
  logic [31:0] command_data_q;
  logic [31:0] read_data_q;

  logic        register_space;
  logic        connection_space;
  logic        queue_space;
  logic        descriptor_space;
  logic        link_space;
  logic        table_space;
  logic        register_write;
  logic [31:0] register_value;
  logic        table_request_q;
  logic        table_write_q;
  logic [2:0]  table_select_q;
  logic [9:0]  table_index_q;
  logic        table_word_q;

  logic [1:0]  control_q;
  logic [2:0]  irq_status_q;
  logic [2:0]  irq_mask_q;
  logic [2:0]  irq_event;
  logic        irq_q;
  logic        core_held_q;
  logic        line_held_q;
  logic [10:0] free_buffers_q;

  logic [7:0]  rx_cell_q;
  logic [7:0]  rx_drop_q;
  logic [4:0]  drop_cause_q;
  logic [3:0]  class_q;
  logic        no_buffer_q;
  logic [7:0]  tx_cell_q;
  logic [7:0]  line_runt_q;
  logic        line_runt_any;
  logic [3:0]  line_runt_total;
  logic [3:0]  drop_increment [5];
  logic        flush_valid_q;
  logic [10:0] flush_cells_q;

  logic [31:0] rx_cells_q [8];
  logic [31:0] rx_drops_q [8];
  logic [31:0] tx_cells_q [8];
  logic [31:0] class_cells_q [4];
  logic [31:0] drop_count_q [5];
  logic [31:0] flushed_q;

  // Synchronize the request and chip select
  serval_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(spi_request),
    .q(request_sync)
  );

  serval_sync u_select_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(spi_cs_n),
    .q(select_high_sync)
  );

  // Arm the SPI port once chip select has been seen high
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed_q <= 1'b0;
    end else if (select_high_sync) begin
      armed_q <= 1'b1;
    end
  end

  assign spi_enable = armed_q;

  // Decode the address space
  assign register_space = (command_address_q[14:6] == 9'd0);
  assign connection_space = (command_address_q[14:9] == 6'h08);
  assign queue_space = (command_address_q[14:8] == 7'h20);
  assign descriptor_space = (command_address_q[14:10] == 5'h0c);
  assign link_space = (command_address_q[14:10] == 5'h10);
  assign table_space = connection_space || queue_space || descriptor_space || link_space;
  assign register_write = (access_state_q == ACCESS_DECODE) && command_write_q && register_space;

  // Sequence one access per request
  // The request word is stable from the request until the acknowledge, so it is captured
  // once the synchronized request is seen.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_state_q <= ACCESS_IDLE;
      acknowledge_q <= 1'b0;
      command_write_q <= 1'b0;
      command_address_q <= 15'd0;
      command_data_q <= 32'd0;
      read_data_q <= 32'd0;
    end else begin
      case (access_state_q)
        ACCESS_IDLE: begin
          if (request_sync) begin
            command_write_q <= spi_write;
            command_address_q <= spi_address;
            command_data_q <= spi_write_data;
            access_state_q <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (table_space) begin
            access_state_q <= ACCESS_TABLE;
          end else begin
            read_data_q <= register_value;
            acknowledge_q <= 1'b1;
            access_state_q <= ACCESS_DONE;
          end
        end
        ACCESS_TABLE: begin
          if (table_ack) begin
            read_data_q <= table_read_data;
            acknowledge_q <= 1'b1;
            access_state_q <= ACCESS_DONE;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge_q <= 1'b0;
            access_state_q <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  assign spi_acknowledge = acknowledge_q;
  assign spi_read_data = read_data_q;

  // Issue the table access
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_request_q <= 1'b0;
      table_write_q <= 1'b0;
      table_select_q <= 3'd0;
      table_index_q <= 10'd0;
      table_word_q <= 1'b0;
    end else begin
      table_request_q <= (access_state_q == ACCESS_DECODE) && table_space;
      if ((access_state_q == ACCESS_DECODE) && table_space) begin
        table_write_q <= command_write_q;
        table_word_q <= connection_space && command_address_q[0];
        if (connection_space) begin
          table_select_q <= 3'd0;
          table_index_q <= {2'd0, command_address_q[8:1]};
        end else if (queue_space) begin
          table_select_q <= 3'd1;
          table_index_q <= {2'd0, command_address_q[7:0]};
        end else if (descriptor_space) begin
          table_select_q <= 3'd2;
          table_index_q <= command_address_q[9:0];
        end else begin
          table_select_q <= 3'd3;
          table_index_q <= command_address_q[9:0];
        end
      end
    end
  end

  assign table_request = table_request_q;
  assign table_write = table_write_q;
  assign table_select = table_select_q;
  assign table_index = table_index_q;
  assign table_word = table_word_q;
  assign table_write_data = command_data_q;

  // Register the status inputs
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_held_q <= 1'b1;
      line_held_q <= 1'b0;
      free_buffers_q <= 11'd1024;
    end else begin
      core_held_q <= core_held;
      line_held_q <= line_held;
      free_buffers_q <= free_buffers;
    end
  end

  // Select the register read value
  always_comb begin
    register_value = 32'd0;
    if (register_space) begin
      case (command_address_q[5:0])
        6'h00: register_value = PART_ID;
        6'h01: register_value = {30'd0, control_q};
        6'h02: register_value = {30'd0, line_held_q, core_held_q};
        6'h03: register_value = {29'd0, irq_status_q};
        6'h04: register_value = {29'd0, irq_mask_q};
        6'h05: register_value = {21'd0, free_buffers_q};
        6'h08: register_value = drop_count_q[0];
        6'h09: register_value = drop_count_q[1];
        6'h0a: register_value = drop_count_q[2];
        6'h0b: register_value = drop_count_q[3];
        6'h0c: register_value = drop_count_q[4];
        6'h0d: register_value = flushed_q;
        6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16, 6'h17: begin
          register_value = rx_cells_q[command_address_q[2:0]];
        end
        6'h18, 6'h19, 6'h1a, 6'h1b, 6'h1c, 6'h1d, 6'h1e, 6'h1f: begin
          register_value = rx_drops_q[command_address_q[2:0]];
        end
        6'h20, 6'h21, 6'h22, 6'h23, 6'h24, 6'h25, 6'h26, 6'h27: begin
          register_value = tx_cells_q[command_address_q[2:0]];
        end
        6'h28, 6'h29, 6'h2a, 6'h2b: begin
          register_value = class_cells_q[command_address_q[1:0]];
        end
        default: register_value = 32'd0;
      endcase
    end
  end

  // Write the control register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      control_q <= 2'b01;
    end else if (register_write && (command_address_q[5:0] == 6'h01)) begin
      control_q <= command_data_q[1:0];
    end
  end

  assign core_hold = control_q[0];
  assign line_hold = control_q[1];

  // Register the event pulses
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_cell_q <= 8'd0;
      rx_drop_q <= 8'd0;
      drop_cause_q <= 5'd0;
      class_q <= 4'd0;
      no_buffer_q <= 1'b0;
      tx_cell_q <= 8'd0;
      line_runt_q <= 8'd0;
      flush_valid_q <= 1'b0;
      flush_cells_q <= 11'd0;
    end else begin
      rx_cell_q <= event_rx_cell;
      rx_drop_q <= event_rx_drop;
      drop_cause_q <= {event_drop_held, event_drop_runt, event_drop_no_buffer, event_drop_limit, event_drop_invalid};
      class_q <= event_class;
      no_buffer_q <= event_no_buffer;
      tx_cell_q <= event_tx_cell;
      line_runt_q <= event_line_runt;
      flush_valid_q <= flush_valid;
      flush_cells_q <= flush_cells;
    end
  end

  // Set and clear the interrupt status
  // An event in the cycle of a clearing write wins, so no event is lost.
  assign line_runt_any = |line_runt_q;
  assign irq_event = {no_buffer_q, drop_cause_q[3] | line_runt_any, (|drop_cause_q) | line_runt_any};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_status_q <= 3'd0;
      irq_mask_q <= 3'd0;
      irq_q <= 1'b0;
    end else begin
      if (register_write && (command_address_q[5:0] == 6'h03)) begin
        irq_status_q <= (irq_status_q & ~command_data_q[2:0]) | irq_event;
      end else begin
        irq_status_q <= irq_status_q | irq_event;
      end
      if (register_write && (command_address_q[5:0] == 6'h04)) begin
        irq_mask_q <= command_data_q[2:0];
      end
      irq_q <= |(irq_status_q & irq_mask_q);
    end
  end

  assign irq = irq_q;

  // Count the port events
  for (genvar p = 0; p < 8; p++) begin : g_port_count
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        rx_cells_q[p] <= 32'd0;
        rx_drops_q[p] <= 32'd0;
        tx_cells_q[p] <= 32'd0;
      end else begin
        if (rx_cell_q[p]) begin
          rx_cells_q[p] <= rx_cells_q[p] + 32'd1;
        end
        if (rx_drop_q[p] | line_runt_q[p]) begin
          rx_drops_q[p] <= rx_drops_q[p] + 32'(rx_drop_q[p]) + 32'(line_runt_q[p]);
        end
        if (tx_cell_q[p]) begin
          tx_cells_q[p] <= tx_cells_q[p] + 32'd1;
        end
      end
    end
  end

  // Count the class events
  for (genvar k = 0; k < 4; k++) begin : g_class_count
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        class_cells_q[k] <= 32'd0;
      end else if (class_q[k]) begin
        class_cells_q[k] <= class_cells_q[k] + 32'd1;
      end
    end
  end

  // Add the runts counted at the line ports to the queue manager's
  always_comb begin
    line_runt_total = 4'd0;
    for (int p = 0; p < 8; p++) begin
      line_runt_total += 4'(line_runt_q[p]);
    end
  end

  // Count the drop causes
  for (genvar i = 0; i < 5; i++) begin : g_drop_count
    assign drop_increment[i] = (i == 3) ? 4'(drop_cause_q[i]) + line_runt_total : 4'(drop_cause_q[i]);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        drop_count_q[i] <= 32'd0;
      end else if (drop_increment[i] != 4'd0) begin
        drop_count_q[i] <= drop_count_q[i] + 32'(drop_increment[i]);
      end
    end
  end

  // Add the flushed cells
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flushed_q <= 32'd0;
    end else if (flush_valid_q) begin
      flushed_q <= flushed_q + {21'd0, flush_cells_q};
    end
  end

endmodule
