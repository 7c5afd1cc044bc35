// Bank latency testbench

`timescale 1ps / 1ps

module latency_tb;

  localparam int CORE_PERIOD = 10000;
  localparam int SPI_HALF = 50000;
  localparam int CONNECTIONS = 9;
  localparam int TIMEOUT_CYCLES = 32;
  localparam int READ_BOUND = 6;
  localparam int WRITE_BOUND = 4;

  int line_period = 20000;
  int cells_per_port = 200;

  logic        core_clk = 1'b0;
  logic        line_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] rx_data = '0;
  logic        rx_sync = 1'b0;
  wire  [31:0] tx_data;
  wire         tx_sync;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         spi_miso_en;
  wire         irq;

  serval_core dut (
    .core_clk(core_clk),
    .line_clk(line_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .rx_data(rx_data),
    .rx_sync(rx_sync),
    .tx_data(tx_data),
    .tx_sync(tx_sync),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spi_miso_en(spi_miso_en),
    .irq(irq)
  );

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("line_period=%d", line_period));
    void'($value$plusargs("cells=%d", cells_per_port));
    forever begin
      #(line_period / 2) line_clk = ~line_clk;
    end
  end

  // Probe the SRAM pins and the registers at both ends of every bank path
  // The netlist keeps the registers but not the nets between them, so every probe is a register
  // output, an SRAM pin or the enable of the ingress rotator's input clock gate.
  logic [7:0]       sram_write;
  logic [7:0][9:0]  sram_address;
  logic [7:0][63:0] sram_data;
  logic [7:0]       pop;
  logic [7:0]       ingress_write;
  logic [7:0][63:0] ingress_data;
  logic [7:0]       read_valid;
  logic [7:0][9:0]  read_address;
  logic [7:0]       egress_write;
  logic [7:0][63:0] egress_data;

`ifdef NETLIST
  `include "netlist_probes.svh"
`else
  for (genvar k = 0; k < 8; k++) begin : g_probe
    assign sram_write[k] = dut.g_bank[k].u_bank.u_sram.u_macro.A_MEN
                         & dut.g_bank[k].u_bank.u_sram.u_macro.A_WEN;
    assign sram_address[k] = dut.g_bank[k].u_bank.u_sram.u_macro.A_ADDR;
    assign sram_data[k] = dut.g_bank[k].u_bank.u_sram.u_macro.A_DIN;
    assign pop[k] = dut.ingress_pop[k];
    assign ingress_write[k] = dut.ingress_write[k];
    assign ingress_data[k] = dut.u_ingress_rotator.input_data[k];
    assign read_valid[k] = dut.bank_read_valid[k];
    assign read_address[k] = dut.bank_read_address[k];
    assign egress_write[k] = dut.tx_fifo_write[k];
    assign egress_data[k] = dut.tx_fifo_write_data[k][63:0];
  end
`endif

  // Connection entries
  function automatic logic [23:0] new_label(input int connection);
    return 24'hE00000 | 24'(connection * 24'h000111);
  endfunction

  function automatic logic [7:0] port_map(input int connection);
    return (connection == CONNECTIONS) ? 8'hFF : 8'(1 << (connection - 1));
  endfunction

  // Cell contents
  function automatic logic [63:0] chunk_value(input int serial, input int port, input int k,
                                              input int connection);
    logic [23:0] label;
    label = {serial[15:0], 8'(connection)};
    if (k == 0) begin
      return {label, serial[7:0], serial[31:0]};
    end
    return {serial[31:0], 5'd0, 3'(k), 8'(port), 16'hC0DE};
  endfunction

  function automatic int pick_connection(input int index, input int port);
    if ((index % 8 == 3) && (port == 0)) begin
      return CONNECTIONS;
    end
    return ((port + index) % 8) + 1;
  endfunction

  // SPI frames
  task automatic spi_frame(input bit read, input logic [14:0] address, input logic [31:0] data,
                           output logic [31:0] result);
    logic [55:0] frame;
    int edges;
    edges = read ? 56 : 48;
    frame = read ? {1'b1, address, 8'h00, 32'h0} : {1'b0, address, data, 8'h00};
    result = '0;
    spi_cs_n = 1'b0;
    for (int e = 0; e < edges; e++) begin
      spi_mosi = frame[55 - e];
      #(SPI_HALF);
      if (read && e >= 24) begin
        result = {result[30:0], spi_miso};
      end
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(4 * SPI_HALF);
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    spi_frame(1'b0, address, data, ignored);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    spi_frame(1'b1, address, 32'h0, data);
  endtask

  // Latency records
  typedef struct {
    longint start;
    logic [63:0] data;
  } pending_t;

  pending_t write_pending [8][$];
  pending_t read_pending [8][$];
  logic [63:0] shadow [8][int];

  int write_count [8];
  int write_min [8];
  int write_max [8];
  int read_count [8];
  int read_min [8];
  int read_max [8];
  int lost = 0;
  int unmatched = 0;

  // Ports that each bank was written from and read to, one for each slot of the rotator frame
  bit write_seen [8][8];
  bit read_seen [8][8];

  longint cycle = 0;
  logic [7:0] pop_previous = '0;

  initial begin
    for (int k = 0; k < 8; k++) begin
      write_count[k] = 0;
      write_min[k] = 1 << 30;
      write_max[k] = 0;
      read_count[k] = 0;
      read_min[k] = 1 << 30;
      read_max[k] = 0;
    end
  end

  // Sample every core edge
  // Values read here are those of the cycle that ends at this edge. A write starts in the cycle
  // that pops its chunk from the ingress FIFO (stage 0) and ends at the SRAM write edge. A read
  // starts at the edge that loads the rotator's address register and ends at the egress FIFO
  // write edge. The bounds are therefore 4 and 6.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    // Record chunks popped in the cycle before that the queue manager writes
    // The chunk is then in the rotator's input register, and the bank follows from its data.
    for (int p = 0; p < 8; p++) begin
      if (ingress_write[p]) begin
        if (!pop_previous[p]) begin
          unmatched++;
          $display("ERROR port %0d: ingress write at cycle %0d without a pop before it", p, cycle);
        end else begin
          write_pending[p].push_back('{start: cycle - 2, data: ingress_data[p]});
        end
      end
      pop_previous[p] = pop[p];
    end

    // Match SRAM write edges
    for (int k = 0; k < 8; k++) begin
      if (sram_write[k]) begin
        int port;
        int found;
        port = -1;
        found = -1;
        for (int p = 0; p < 8; p++) begin
          foreach (write_pending[p][i]) begin
            if (found < 0 && write_pending[p][i].data == sram_data[k]) begin
              port = p;
              found = i;
            end
          end
        end
        if (found < 0) begin
          unmatched++;
          if (unmatched <= 10) begin
            $display("ERROR bank %0d: SRAM write at cycle %0d matches no chunk from an ingress FIFO",
                     k, cycle);
          end
        end else begin
          int latency;
          latency = int'(cycle - write_pending[port][found].start);
          write_count[k]++;
          write_seen[k][port] = 1'b1;
          if (latency < write_min[k]) write_min[k] = latency;
          if (latency > write_max[k]) write_max[k] = latency;
          write_pending[port].delete(found);
        end
        shadow[k][int'(sram_address[k])] = sram_data[k];
      end
    end

    // Match egress FIFO writes with reads in flight
    // Chunk 0 leaves with a new label, so only its bits 39 to 0 are compared.
    for (int q = 0; q < 8; q++) begin
      if (egress_write[q]) begin
        int bank;
        int found;
        bank = -1;
        found = -1;
        for (int k = 0; k < 8; k++) begin
          foreach (read_pending[k][i]) begin
            logic same;
            same = (k == 0) ? (read_pending[k][i].data[39:0] == egress_data[q][39:0])
                            : (read_pending[k][i].data == egress_data[q]);
            if (found < 0 && same) begin
              bank = k;
              found = i;
            end
          end
        end
        if (found < 0) begin
          unmatched++;
          if (unmatched <= 10) begin
            $display("ERROR port %0d: egress FIFO write at cycle %0d matches no bank read", q, cycle);
          end
        end else begin
          int latency;
          latency = int'(cycle - read_pending[bank][found].start);
          read_count[bank]++;
          read_seen[bank][q] = 1'b1;
          if (latency < read_min[bank]) read_min[bank] = latency;
          if (latency > read_max[bank]) read_max[bank] = latency;
          read_pending[bank].delete(found);
        end
      end
    end

    // Record addresses that left the egress rotator in the cycle that just ended
    for (int k = 0; k < 8; k++) begin
      if (read_valid[k]) begin
        int address;
        address = int'(read_address[k]);
        if (!shadow[k].exists(address)) begin
          unmatched++;
          $display("ERROR bank %0d: read of unwritten address %0d at cycle %0d", k, address, cycle);
        end else begin
          read_pending[k].push_back('{start: cycle - 1, data: shadow[k][address]});
        end
      end
    end

    // Give up on records that are too old
    for (int i = 0; i < 8; i++) begin
      while (write_pending[i].size() > 0 && cycle - write_pending[i][0].start > TIMEOUT_CYCLES)
      begin
        lost++;
        if (lost <= 10) begin
          $display("ERROR port %0d: chunk from cycle %0d never reached an SRAM", i,
                   write_pending[i][0].start);
        end
        void'(write_pending[i].pop_front());
      end
      while (read_pending[i].size() > 0 && cycle - read_pending[i][0].start > TIMEOUT_CYCLES)
      begin
        lost++;
        if (lost <= 10) begin
          $display("ERROR bank %0d: read from cycle %0d never reached an egress FIFO", i,
                   read_pending[i][0].start);
        end
        void'(read_pending[i].pop_front());
      end
    end
  end

  // Ingress traffic
  bit traffic_on = 1'b0;
  bit traffic_done = 1'b0;
  int sent = 0;
  int cell_index = 0;
  int nibble = 0;
  logic [7:0][511:0] cell_bits;
  int expected_connection [int];
  int copies = 0;

  task automatic build_cells(input int index);
    for (int p = 0; p < 8; p++) begin
      int serial;
      int connection;
      serial = index * 8 + p + 1;
      connection = pick_connection(index, p);
      expected_connection[serial] = connection;
      copies += $countones(port_map(connection));
      for (int k = 0; k < 8; k++) begin
        cell_bits[p][511 - 64 * k -: 64] = chunk_value(serial, p, k, connection);
      end
    end
  endtask

  always @(negedge line_clk) begin
    if (traffic_on && !traffic_done) begin
      if (nibble == 0) begin
        build_cells(cell_index);
      end
      rx_sync <= nibble == 0;
      for (int p = 0; p < 8; p++) begin
        rx_data[4 * p +: 4] <= cell_bits[p][511 - 4 * nibble -: 4];
      end
      if (nibble == 127) begin
        nibble = 0;
        cell_index++;
        sent += 8;
        if (cell_index == cells_per_port) begin
          traffic_done = 1'b1;
        end
      end else begin
        nibble++;
      end
    end else begin
      rx_sync <= 1'b0;
      rx_data <= '0;
    end
  end

  // Egress cells
  int tx_position = -1;
  logic [7:0][511:0] tx_bits;
  int delivered = 0;
  int idle_cells = 0;
  int data_errors = 0;

  task automatic check_cell(input int q, input logic [511:0] bits);
    int serial;
    int connection;
    int port;
    logic [63:0] chunk;
    if (bits == '0) begin
      idle_cells++;
      return;
    end
    serial = int'(bits[479:448]);
    if (!expected_connection.exists(serial)) begin
      data_errors++;
      $display("ERROR port %0d: cell with unknown serial %0d", q, serial);
      return;
    end
    connection = expected_connection[serial];
    port = (serial - 1) % 8;
    chunk = chunk_value(serial, port, 0, connection);
    if (bits[511:488] != new_label(connection) || bits[487:448] != chunk[39:0]
        || port_map(connection)[q] != 1'b1) begin
      data_errors++;
      $display("ERROR port %0d: cell %0d has a wrong header or port", q, serial);
      return;
    end
    for (int k = 1; k < 8; k++) begin
      if (bits[511 - 64 * k -: 64] != chunk_value(serial, port, k, connection)) begin
        data_errors++;
        $display("ERROR port %0d: cell %0d chunk %0d differs", q, serial, k);
        return;
      end
    end
    delivered++;
  endtask

  always @(posedge line_clk) begin
    if (tx_sync) begin
      tx_position = 0;
    end
    if (tx_position >= 0) begin
      for (int q = 0; q < 8; q++) begin
        tx_bits[q][511 - 4 * tx_position -: 4] = tx_data[4 * q +: 4];
      end
      if (tx_position == 127) begin
        for (int q = 0; q < 8; q++) begin
          check_cell(q, tx_bits[q]);
        end
        tx_position = -1;
      end else begin
        tx_position++;
      end
    end
  end

  // Test sequence
  initial begin
    logic [31:0] status;
    logic [31:0] value;
    int polls;
    int rx_cells;
    int tx_cells;
    int drops;
    bit fail;
    int read_reference;

    $display("latency: reset");
    #(200000);
    rst_n = 1'b1;
    #(1000000);

    $display("latency: programming %0d connections over SPI", CONNECTIONS);
    for (int c = 1; c <= CONNECTIONS; c++) begin
      spi_write(15'h1000 + 15'(2 * c), {8'h00, new_label(c)});
      spi_write(15'h1001 + 15'(2 * c), {1'b1, 5'd0, 10'd32, 6'd0, 2'd0, port_map(c)});
    end
    spi_write(15'h0001, 32'h0);

    polls = 0;
    do begin
      spi_read(15'h0002, status);
      polls++;
    end while (status[0] && polls < 20);
    if (status[0]) begin
      $display("LATENCY FAIL: STATUS.CORE_HELD still set after %0d reads", polls);
      $fatal(1, "latency check failed");
    end

    $display("latency: sending %0d cells per port, line period %0d ps", cells_per_port,
             line_period);
    @(negedge line_clk);
    traffic_on = 1'b1;
    wait (traffic_done);
    // Let the backlog of the multicast share drain
    repeat (48 * 128) @(posedge line_clk);

    $display("latency: %0d cells sent, %0d of %0d copies delivered, %0d idle egress cells",
             sent, delivered, copies, idle_cells);
    // Read the switch counters
    rx_cells = 0;
    tx_cells = 0;
    drops = 0;
    for (int p = 0; p < 8; p++) begin
      spi_read(15'h0010 + 15'(p), value);
      rx_cells += int'(value);
      spi_read(15'h0018 + 15'(p), value);
      drops += int'(value);
      spi_read(15'h0020 + 15'(p), value);
      tx_cells += int'(value);
    end
    $display("latency: RX_CELLS %0d, RX_DROPS %0d, TX_CELLS %0d", rx_cells, drops, tx_cells);

    fail = 1'b0;
    if (rx_cells != sent || drops != 0 || tx_cells != copies) begin
      $display("LATENCY FAIL: counters differ from the workload");
      fail = 1'b1;
    end
    read_reference = -1;
    for (int k = 0; k < 8; k++) begin
      int write_slots;
      int read_slots;
      write_slots = 0;
      read_slots = 0;
      for (int p = 0; p < 8; p++) begin
        write_slots += int'(write_seen[k][p]);
        read_slots += int'(read_seen[k][p]);
      end
      $display("bank %0d: writes %0d min %0d max %0d slots %0d, reads %0d min %0d max %0d slots %0d",
               k, write_count[k], write_min[k], write_max[k], write_slots, read_count[k],
               read_min[k], read_max[k], read_slots);
      if (write_slots != 8 || read_slots != 8) begin
        $display("LATENCY FAIL: bank %0d written in %0d and read in %0d of the 8 frame slots", k,
                 write_slots, read_slots);
        fail = 1'b1;
      end
      if (write_count[k] == 0 || read_count[k] == 0) begin
        $display("LATENCY FAIL: bank %0d saw no write or no read", k);
        fail = 1'b1;
      end else begin
        if (write_max[k] > WRITE_BOUND) begin
          $display("LATENCY FAIL: bank %0d write latency %0d over %0d cycles", k, write_max[k],
                   WRITE_BOUND);
          fail = 1'b1;
        end
        if (read_max[k] > READ_BOUND) begin
          $display("LATENCY FAIL: bank %0d read latency %0d over %0d cycles", k, read_max[k],
                   READ_BOUND);
          fail = 1'b1;
        end
        if (read_reference < 0) begin
          read_reference = read_min[k];
        end
        if (read_min[k] != read_reference || read_max[k] != read_reference) begin
          $display("LATENCY FAIL: bank %0d read latency %0d to %0d differs from %0d", k,
                   read_min[k], read_max[k], read_reference);
          fail = 1'b1;
        end
      end
    end
    if (lost != 0 || unmatched != 0) begin
      $display("LATENCY FAIL: %0d chunks lost in a bank path, %0d accesses unmatched", lost,
               unmatched);
      fail = 1'b1;
    end
    if (data_errors != 0 || delivered != copies) begin
      $display("LATENCY FAIL: %0d egress cells in error, %0d of %0d copies delivered",
               data_errors, delivered, copies);
      fail = 1'b1;
    end
    if (fail) begin
      $fatal(1, "latency check failed");
    end
    $display("LATENCY PASS: every read %0d cycles, every write at most %0d cycles", read_reference,
             WRITE_BOUND);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd2000000000);
    $fatal(1, "LATENCY FAIL: time-out");
  end

endmodule
