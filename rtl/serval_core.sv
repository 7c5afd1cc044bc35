// Core partition

module serval_core #(
  parameter int FIFO_DEPTH = 2
) (
  input  logic        core_clk,
  input  logic        line_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] rx_data,
  input  logic        rx_sync,
  output logic [31:0] tx_data,
  output logic        tx_sync,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  output logic        irq
);

  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);

  // Resets and holds
  logic              core_rst_n;
  logic              line_rst_n;
  logic              switch_rst_n;
  logic              line_port_rst_n;
  logic              ingress_line_rst_n;
  logic              egress_core_rst_n;
  logic              drain;
  logic              core_held;
  logic              line_held;
  logic              core_hold;
  logic              line_hold;
  logic              flush_valid;
  logic [10:0]       flush_cells;
  logic              egress_idle;

  // Timing
  logic [3:0]        frame_cycle;
  logic [2:0]        cell_slot;
  logic [4:0]        cell_offset;
  logic              line_cell_start;
  logic              line_hold_start;
  logic              egress_cell_start;
  logic              line_chunk_start;
  logic              rx_sync_q;

  // Ingress path
  logic [7:0]        rx_fifo_write;
  logic [7:0][66:0]  rx_fifo_write_data;
  logic [7:0]        rx_fifo_full;
  logic [7:0]        rx_fifo_read;
  logic [7:0][66:0]  rx_fifo_read_data;
  logic [7:0]        rx_fifo_empty;
  logic [7:0]        rx_runt_toggle;
  logic [7:0]        rx_runt_toggle_sync;
  logic [7:0]        rx_runt_toggle_seen_q;
  logic [7:0]        event_line_runt;
  logic [7:0]        ingress_pop;
  logic [7:0][2:0]   ingress_index;
  logic [7:0][31:0]  ingress_header;
  logic [7:0]        ingress_write;
  logic [7:0][9:0]   ingress_address;
  logic [7:0]        bank_write_valid;
  logic [7:0][9:0]   bank_write_address;
  logic [7:0][63:0]  bank_write_data;

  // Egress path
  logic [7:0]        bank_read_valid;
  logic [7:0][9:0]   bank_read_address;
  logic [7:0][63:0]  bank_read_data;
  logic [7:0]        copy_valid;
  logic [7:0][9:0]   copy_buffer;
  logic [7:0][23:0]  copy_label;
  logic [7:0]        copy_take;
  logic [7:0]        copy_done;
  logic [7:0]        decrement_full;
  logic [7:0]        tx_fifo_write;
  logic [7:0][66:0]  tx_fifo_write_data;
  logic [7:0][COUNT_WIDTH-1:0] tx_fifo_count;
  logic [7:0]        tx_fifo_ready;
  logic [7:0]        tx_fifo_read;
  logic [7:0][66:0]  tx_fifo_read_data;
  logic [7:0]        tx_fifo_empty;
  logic [31:0]       tx_functional;

  // Queue manager and header unit
  logic [10:0]       free_buffers;
  logic [10:0]       held_cells;
  logic              header_lookup_read;
  logic [7:0]        header_lookup_index;
  logic              header_lookup_valid;
  logic [23:0]       header_new_label;
  logic [7:0]        header_port_map;
  logic [1:0]        header_class;
  logic [9:0]        header_limit;
  logic              header_access_request;
  logic              header_access_write;
  logic              header_access_word;
  logic [7:0]        header_access_index;
  logic [31:0]       header_access_write_data;
  logic [31:0]       header_access_read_data;

  // Events
  logic [7:0]        event_rx_cell;
  logic [7:0]        event_rx_drop;
  logic              event_drop_invalid;
  logic              event_drop_limit;
  logic              event_drop_no_buffer;
  logic              event_drop_runt;
  logic              event_drop_held;
  logic [3:0]        event_class;
  logic              event_no_buffer;
  logic [7:0]        event_tx_cell;

  // Register port
  logic              spi_enable;
  logic              spi_request;
  logic              spi_write;
  logic [14:0]       spi_address;
  logic [31:0]       spi_write_data;
  logic              spi_acknowledge;
  logic [31:0]       spi_read_data;
  logic              table_request;
  logic              table_write;
  logic [2:0]        table_select;
  logic [9:0]        table_index;
  logic              table_word;
  logic [31:0]       table_write_data;
  logic              table_ack;
  logic [31:0]       table_read_data;

  // Reset control
  serval_reset_ctrl u_resets (
    .core_clk(core_clk),
    .line_clk(line_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_hold(core_hold),
    .line_hold(line_hold),
    .egress_idle(egress_idle),
    .held_cells(held_cells),
    .cell_boundary(line_cell_start),
    .line_hold_start(line_hold_start),
    .core_rst_n(core_rst_n),
    .line_rst_n(line_rst_n),
    .switch_rst_n(switch_rst_n),
    .line_port_rst_n(line_port_rst_n),
    .ingress_line_rst_n(ingress_line_rst_n),
    .egress_core_rst_n(egress_core_rst_n),
    .drain(drain),
    .core_held(core_held),
    .line_held(line_held),
    .flush_valid(flush_valid),
    .flush_cells(flush_cells)
  );

  // Start no egress cell at the boundary where a line hold begins
  assign egress_cell_start = line_cell_start & ~line_hold_start;

  // Cell time and rotator frame
  serval_cell_timer u_timer (
    .clk(core_clk),
    .rst_n(switch_rst_n),
    .cell_slot(cell_slot),
    .cell_offset(cell_offset),
    .frame_cycle(frame_cycle)
  );

  // Line timer
  serval_line_timer u_line_timer (
    .line_clk(line_clk),
    .line_rst_n(line_rst_n),
    .cell_start(line_cell_start),
    .chunk_start(line_chunk_start),
    .tx_sync(tx_sync)
  );

  // Register rx_sync once at its pin for all ingress ports
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      rx_sync_q <= 1'b0;
    end else begin
      rx_sync_q <= rx_sync;
    end
  end

  // Ingress ports and FIFOs
  for (genvar p = 0; p < 8; p++) begin : g_rx
    serval_ingress_port u_port (
      .line_clk(line_clk),
      .line_rst_n(line_rst_n),
      .port_rst_n(line_port_rst_n),
      .hold_start(line_hold_start),
      .rx_nibble(rx_data[4*p+3:4*p]),
      .rx_sync(rx_sync_q),
      .fifo_write(rx_fifo_write[p]),
      .fifo_data(rx_fifo_write_data[p]),
      .fifo_full(rx_fifo_full[p]),
      .runt_toggle(rx_runt_toggle[p])
    );

    // Reset the FIFO by rst_n and the switching reset only
    // A line hold leaves it running, because a cell received whole before the hold may still
    // have chunks in it. The line side sees the switching reset through a synchronizer.
    /* verilator lint_off PINCONNECTEMPTY */
    serval_async_fifo #(
      .WIDTH(67),
      .DEPTH(FIFO_DEPTH)
    ) u_fifo (
      .test_mode(test_mode),
      .scan_en(scan_en),
      .write_clk(line_clk),
      .write_rst_n(ingress_line_rst_n),
      .write_en(rx_fifo_write[p]),
      .write_data(rx_fifo_write_data[p]),
      .write_full(rx_fifo_full[p]),
      .write_count(),
      .write_ready(),
      .read_clk(core_clk),
      .read_rst_n(switch_rst_n),
      .read_en(rx_fifo_read[p]),
      .read_data(rx_fifo_read_data[p]),
      .read_empty(rx_fifo_empty[p])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Turn the ports' runt toggles into core pulses
  // The line clock is slower than the core clock, so each toggle level lasts longer than one core
  // cycle and every change is seen once.
  serval_sync #(
    .WIDTH(8)
  ) u_runt_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(rx_runt_toggle),
    .q(rx_runt_toggle_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_runt_toggle_seen_q <= '0;
    end else begin
      rx_runt_toggle_seen_q <= rx_runt_toggle_sync;
    end
  end

  assign event_line_runt = rx_runt_toggle_sync ^ rx_runt_toggle_seen_q;

  // Ingress rotator
  serval_ingress_rotator u_ingress_rotator (
    .clk(core_clk),
    .rst_n(switch_rst_n),
    .scan_en(scan_en),
    .frame_cycle(frame_cycle),
    .fifo_empty(rx_fifo_empty),
    .fifo_data(rx_fifo_read_data),
    .fifo_read(rx_fifo_read),
    .ingress_pop(ingress_pop),
    .ingress_index(ingress_index),
    .ingress_header(ingress_header),
    .ingress_write(ingress_write),
    .ingress_address(ingress_address),
    .bank_write_valid(bank_write_valid),
    .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data)
  );

  // Cell buffer banks
  for (genvar k = 0; k < 8; k++) begin : g_bank
    serval_bank u_bank (
      .clk(core_clk),
      .rst_n(switch_rst_n),
      .scan_en(scan_en),
      .write_valid(bank_write_valid[k]),
      .write_address(bank_write_address[k]),
      .write_data(bank_write_data[k]),
      .read_valid(bank_read_valid[k]),
      .read_address(bank_read_address[k]),
      .read_data(bank_read_data[k])
    );
  end

  // Egress rotator
  serval_egress_rotator #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_egress_rotator (
    .clk(core_clk),
    .rst_n(switch_rst_n),
    .scan_en(scan_en),
    .frame_cycle(frame_cycle),
    .line_held(line_held),
    .copy_valid(copy_valid),
    .copy_buffer(copy_buffer),
    .copy_label(copy_label),
    .copy_take(copy_take),
    .copy_done(copy_done),
    .decrement_full(decrement_full),
    .bank_read_valid(bank_read_valid),
    .bank_read_address(bank_read_address),
    .bank_read_data(bank_read_data),
    .fifo_write(tx_fifo_write),
    .fifo_data(tx_fifo_write_data),
    .fifo_count(tx_fifo_count),
    .fifo_ready(tx_fifo_ready),
    .egress_idle(egress_idle)
  );

  // Egress FIFOs and ports
  // The core side of each FIFO sees the line ports' reset through a synchronizer.
  for (genvar q = 0; q < 8; q++) begin : g_tx
    /* verilator lint_off PINCONNECTEMPTY */
    serval_async_fifo #(
      .WIDTH(67),
      .DEPTH(FIFO_DEPTH)
    ) u_fifo (
      .test_mode(test_mode),
      .scan_en(scan_en),
      .write_clk(core_clk),
      .write_rst_n(egress_core_rst_n),
      .write_en(tx_fifo_write[q]),
      .write_data(tx_fifo_write_data[q]),
      .write_full(),
      .write_count(tx_fifo_count[q]),
      .write_ready(tx_fifo_ready[q]),
      .read_clk(line_clk),
      .read_rst_n(line_port_rst_n),
      .read_en(tx_fifo_read[q]),
      .read_data(tx_fifo_read_data[q]),
      .read_empty(tx_fifo_empty[q])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    serval_egress_port u_port (
      .line_clk(line_clk),
      .port_rst_n(line_port_rst_n),
      .cell_start(egress_cell_start),
      .chunk_start(line_chunk_start),
      .fifo_data(tx_fifo_read_data[q]),
      .fifo_empty(tx_fifo_empty[q]),
      .fifo_read(tx_fifo_read[q]),
      .tx_nibble(tx_functional[4*q+3:4*q])
    );
  end

  // Scan outputs on tx_data
  serval_scan_mux u_scan_mux (
    .test_mode(test_mode),
    .functional(tx_functional),
    .tx_data(tx_data)
  );

  // Queue manager
  serval_queue_manager u_queue (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .switch_rst_n(switch_rst_n),
    .cell_slot(cell_slot),
    .cell_offset(cell_offset),
    .ingress_pop(ingress_pop),
    .ingress_index(ingress_index),
    .ingress_header(ingress_header),
    .ingress_write(ingress_write),
    .ingress_address(ingress_address),
    .copy_valid(copy_valid),
    .copy_buffer(copy_buffer),
    .copy_label(copy_label),
    .copy_take(copy_take),
    .copy_done(copy_done),
    .decrement_full(decrement_full),
    .drain(drain),
    .line_held(line_held),
    .free_buffers(free_buffers),
    .held_cells(held_cells),
    .event_rx_cell(event_rx_cell),
    .event_rx_drop(event_rx_drop),
    .event_drop_invalid(event_drop_invalid),
    .event_drop_limit(event_drop_limit),
    .event_drop_no_buffer(event_drop_no_buffer),
    .event_drop_runt(event_drop_runt),
    .event_drop_held(event_drop_held),
    .event_class(event_class),
    .event_no_buffer(event_no_buffer),
    .event_tx_cell(event_tx_cell),
    .table_request(table_request),
    .table_write(table_write),
    .table_select(table_select),
    .table_index(table_index),
    .table_word(table_word),
    .table_write_data(table_write_data),
    .core_held(core_held),
    .table_ack(table_ack),
    .table_read_data(table_read_data),
    .header_lookup_read(header_lookup_read),
    .header_lookup_index(header_lookup_index),
    .header_lookup_valid(header_lookup_valid),
    .header_new_label(header_new_label),
    .header_port_map(header_port_map),
    .header_class(header_class),
    .header_limit(header_limit),
    .header_access_request(header_access_request),
    .header_access_write(header_access_write),
    .header_access_word(header_access_word),
    .header_access_index(header_access_index),
    .header_access_write_data(header_access_write_data),
    .header_access_read_data(header_access_read_data)
  );

  // Header unit
  serval_header_unit u_header (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lookup_read(header_lookup_read),
    .lookup_index(header_lookup_index),
    .lookup_valid(header_lookup_valid),
    .lookup_new_label(header_new_label),
    .lookup_port_map(header_port_map),
    .lookup_class(header_class),
    .lookup_limit(header_limit),
    .access_request(header_access_request),
    .access_write(header_access_write),
    .access_word(header_access_word),
    .access_index(header_access_index),
    .access_write_data(header_access_write_data),
    .access_read_data(header_access_read_data)
  );

  // SPI port
  serval_spi u_spi (
    .spi_sclk(spi_sclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spi_miso_en(spi_miso_en),
    .spi_enable(spi_enable),
    .spi_request(spi_request),
    .spi_write(spi_write),
    .spi_address(spi_address),
    .spi_write_data(spi_write_data),
    .spi_acknowledge(spi_acknowledge),
    .spi_read_data(spi_read_data)
  );

  // Registers
  // Connection table reads are acknowledged through the queue manager's table path.
  serval_regs u_regs (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .spi_cs_n(spi_cs_n),
    .spi_request(spi_request),
    .spi_write(spi_write),
    .spi_address(spi_address),
    .spi_write_data(spi_write_data),
    .spi_acknowledge(spi_acknowledge),
    .spi_read_data(spi_read_data),
    .spi_enable(spi_enable),
    .core_hold(core_hold),
    .line_hold(line_hold),
    .core_held(core_held),
    .line_held(line_held),
    .free_buffers(free_buffers),
    .flush_valid(flush_valid),
    .flush_cells(flush_cells),
    .event_rx_cell(event_rx_cell),
    .event_rx_drop(event_rx_drop),
    .event_drop_invalid(event_drop_invalid),
    .event_drop_limit(event_drop_limit),
    .event_drop_no_buffer(event_drop_no_buffer),
    .event_drop_runt(event_drop_runt),
    .event_drop_held(event_drop_held),
    .event_class(event_class),
    .event_no_buffer(event_no_buffer),
    .event_tx_cell(event_tx_cell),
    .event_line_runt(event_line_runt),
    .table_request(table_request),
    .table_write(table_write),
    .table_select(table_select),
    .table_index(table_index),
    .table_word(table_word),
    .table_write_data(table_write_data),
    .table_ack(table_ack),
    .table_read_data(table_read_data),
    .irq(irq)
  );

endmodule
