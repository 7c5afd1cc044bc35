// Chip testbench
`timescale 1ns/1ps
module serval_tb;
  import serval_model::*;

  // Run settings
  string   test_name;
  int      seed;
  realtime core_period;
  realtime line_period;
  realtime spi_half;
  realtime watchdog_ns;
  serval_scoreboard model;
  bit      started = 0;
  event    start_run;
  event    line_progress;
  event    spi_progress;
  event    checkpoint_progress;
  int      queue_reads = 0;

  // Clocks and counts of their rising edges
  logic   core_clk = 0;
  logic   line_clk = 0;
  longint core_cycles = 0;
  longint line_cycles = 0;

  // Pins
  logic        rst_n = 1;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [31:0] rx_data = 0;
  logic        rx_sync = 0;
  wire  [31:0] tx_data;
  wire         tx_sync;
  logic        spi_sclk = 0;
  logic        spi_cs_n = 1;
  logic        spi_mosi = 0;
  wire         spi_miso;
  wire         irq;

  // Second SPI device and a weak keeper that shows an undriven spi_miso
  logic        peer_cs_n = 1;
  logic [31:0] peer_identity = 32'h0;
  logic [31:0] peer_received;
  logic        miso_keeper = 0;
  assign (weak0, weak1) spi_miso = miso_keeper;

  serval_chip dut (
    .core_clk  (core_clk),
    .line_clk  (line_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rx_data   (rx_data),
    .rx_sync   (rx_sync),
    .tx_data   (tx_data),
    .tx_sync   (tx_sync),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq)
  );

  serval_spi_peer peer (
    .sclk     (spi_sclk),
    .cs_n     (peer_cs_n),
    .mosi     (spi_mosi),
    .miso     (spi_miso),
    .identity (peer_identity),
    .received (peer_received)
  );

  // Connections used by the runs
  localparam int UNICAST = 8'h10;
  localparam int MULTICAST = 8'h40;
  localparam int MULTICAST_SETS = 6;
  localparam logic [7:0] SET_MAP[MULTICAST_SETS] = '{8'hFF, 8'h0F, 8'hF0, 8'h55, 8'hAA, 8'h03};

  function automatic logic [23:0] new_label_of(int c);
    return {8'hA5 ^ 8'(c * 29), 8'(c), 8'(c * 7 + 3)};
  endfunction

  // Connections spread over every group of 16 indices and every low nibble, two per group. One
  // in four is multicast to a set of SET_MAP, the others are unicast, three to each port. The
  // filler connections are never written, so their cells keep an ingress port busy and drop.
  localparam int SPREAD = 32;

  function automatic int spread_conn(int k);
    return 16 * (k % 16) + (9 * (k % 16) + 2 + 4 * (k / 16)) % 16;
  endfunction

  function automatic logic [7:0] spread_map(int k);
    if (k % 4 == 3) return SET_MAP[(k / 4) % MULTICAST_SETS];
    return 8'(1 << ((k - k / 4) % PORTS));
  endfunction

  function automatic int filler_conn(int group);
    return 16 * group + (9 * group + 3) % 16;
  endfunction

  // Fail, and end the run once there are too many errors
  task automatic fail(string message);
    model.fail(message);
    if (model.errors >= model.max_errors) finish_run();
  endtask

  task automatic finish_run();
    $display("[%0t] %0d cells checked, %0d idle egress cells, %0d queue counts read, %0d errors", $realtime, model.deliveries, model.idle_cells, queue_reads, model.errors);
    model.summary();
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Egress monitor

  int          tx_phase = -1;
  longint      release_cycle = 0;
  realtime     release_time = 0.0;
  realtime     release_gap = -1.0;
  logic [511:0] tx_cell[PORTS];
  longint      tx_start_cycle;
  realtime     tx_start_time;
  longint      tx_boundary_cycle = -1;
  realtime     tx_boundary_time = 0.0;
  longint      tx_boundary_core = 0;
  longint      last_busy_cycle = 0;
  int          busy_count[PORTS];
  realtime     busy_starts[PORTS][$];
  int          idle_count[PORTS];
  logic [7:0]  expect_busy = 0;
  int          idle_allowance[PORTS];
  bit          reset_reported = 0;
  event        tx_boundary;

  // Copies seen while a directed case keeps a log
  typedef struct {
    int unsigned id;
    int          port;
    realtime     start;
    logic [23:0] label;
  } copy_record_t;
  copy_record_t copy_log[$];
  bit          copy_log_on = 0;

  // Ports on which the log shows each cell
  function automatic void logged_ports(ref logic [7:0] ports[int unsigned]);
    ports.delete();
    foreach (copy_log[i]) begin
      if (!ports.exists(copy_log[i].id)) ports[copy_log[i].id] = 0;
      ports[copy_log[i].id][copy_log[i].port] = 1;
    end
  endfunction

  // First tx_sync, in line_clk edges after rst_n rises
  localparam int FIRST_SYNC = 130;

  // Measure the release against the next line_clk edge
  // A release less than 1 ns before the edge may be seen only at the edge after it.
  always @(posedge line_clk)
    if (rst_n && release_gap < 0.0) release_gap = $realtime - release_time;

  always @(negedge line_clk) begin
    if (!rst_n) begin
      if ((tx_data !== 32'h0 || tx_sync !== 1'b0) && !reset_reported) begin
        fail($sformatf("tx_data %h, tx_sync %b while rst_n is low", tx_data, tx_sync));
        reset_reported = 1;
      end
      tx_phase = -1;
    end else begin
      if (tx_phase < 0) begin
        if (tx_sync === 1'b1) begin
          if (line_cycles - release_cycle != FIRST_SYNC && !(line_cycles - release_cycle == FIRST_SYNC + 1 && release_gap < 1.0))
            fail($sformatf("first tx_sync with line_clk edge %0d after rst_n rose, expected edge %0d", line_cycles - release_cycle, FIRST_SYNC));
          else
            $display("[%0t] first tx_sync with line_clk edge %0d after rst_n rose", $realtime, line_cycles - release_cycle);
          tx_phase = 0;
        end else if (tx_data !== 32'h0 && !reset_reported) begin
          // Check the held egress ports stay idle until the first cell boundary
          fail($sformatf("tx_data %h %0d line cycles after rst_n rose, before the first tx_sync", tx_data, line_cycles - release_cycle));
          reset_reported = 1;
        end
      end else begin
        tx_phase = (tx_phase == CELL_NIBBLES - 1) ? 0 : tx_phase + 1;
        if (tx_sync !== (tx_phase == 0))
          fail($sformatf("tx_sync is %b in nibble %0d of an egress cell", tx_sync, tx_phase));
      end
      if (tx_phase == 0) begin
        tx_start_cycle = line_cycles;
        tx_start_time = $realtime;
        tx_boundary_cycle = line_cycles;
        tx_boundary_time = $realtime;
        tx_boundary_core = core_cycles;
        model.note_boundary($realtime - line_period / 2);
        -> tx_boundary;
      end
      if (tx_phase >= 0) begin
        for (int q = 0; q < PORTS; q++) tx_cell[q] = {tx_cell[q][507:0], tx_data[4*q +: 4]};
        if (tx_phase == CELL_NIBBLES - 1) begin
          for (int q = 0; q < PORTS; q++) begin
            if (copy_log_on && tx_cell[q] != 0) copy_log.push_back('{tx_cell[q][479:448], q, tx_start_time, tx_cell[q][511:488]});
            model.transmitted(q, tx_cell[q], tx_start_cycle, tx_start_time);
            if (tx_cell[q] == 0) begin
              idle_count[q]++;
              if (expect_busy[q] && idle_allowance[q] > 0) begin
                idle_allowance[q]--;
                $display("[%0t] port %0d sent its one settling idle cell at line cycle %0d", $realtime, q, tx_start_cycle);
              end else if (expect_busy[q]) begin
                fail($sformatf("port %0d sent an idle cell at line cycle %0d while it had cells to send", q, tx_start_cycle));
              end
            end else begin
              busy_count[q]++;
              busy_starts[q].push_back(tx_start_time);
              last_busy_cycle = line_cycles;
            end
          end
          model.check_deadlines(line_cycles);
          if (model.errors >= model.max_errors) finish_run();
        end
      end
    end
  end

  // Ports that must not send idle cells. The latency of a cell can depend on its ingress port,
  // so a port may send one idle cell the first time a slower source feeds it after traffic
  // starts or its phase changes; it has a cell queued from then on.
  task automatic busy_ports(logic [7:0] mask, int allowance = 1);
    for (int q = 0; q < PORTS; q++) idle_allowance[q] = allowance;
    expect_busy = mask;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Ingress driver

  logic [23:0] plan_label[PORTS];
  longint      line_cell_count = 0;
  int unsigned next_id = 1;

  // Line commands run by one driver process, so that the code exists once
  typedef struct {
    int          cycles;
    bit          with_sync;
    bit          idle;
    bit          noise;
    logic [23:0] label[PORTS];
  } line_command_t;
  line_command_t line_queue[$];
  int line_issued = 0;
  int line_done = 0;

  task automatic send_line_cell(int nibbles = CELL_NIBBLES, bit with_sync = 1);
    line_command_t command;
    int ticket;
    command.cycles = nibbles;
    command.with_sync = with_sync;
    command.idle = 0;
    command.noise = 0;
    command.label = plan_label;
    line_queue.push_back(command);
    line_issued++;
    -> line_progress;
    ticket = line_issued;
    while (line_done < ticket) @(line_progress);
  endtask

  task automatic line_idle(int cycles, bit noise = 0);
    line_command_t command;
    int ticket;
    if (cycles <= 0) return;
    command.cycles = cycles;
    command.with_sync = 0;
    command.idle = 1;
    command.noise = noise;
    command.label = plan_label;
    line_queue.push_back(command);
    line_issued++;
    -> line_progress;
    ticket = line_issued;
    while (line_done < ticket) @(line_progress);
  endtask

  task automatic drive_cell(line_command_t command);
    logic [511:0] data[PORTS];
    serval_cell   fresh[PORTS];
    longint       start_cycle;
    realtime      start_time;
    if (command.with_sync) line_cell_count++;
    for (int p = 0; p < PORTS; p++) begin
      fresh[p] = null;
      if (command.label[p] != 0) begin
        logic [7:0] low;
        low = 8'($urandom);
        fresh[p] = new(next_id, p, line_cell_count, command.label[p], low);
        fresh[p].unsynced = !command.with_sync;
        data[p] = cell_data(next_id, command.label[p], low);
        next_id++;
      end else begin
        for (int w = 0; w < 16; w++) data[p][32*w +: 32] = $urandom;
        data[p][511:488] = 0;
      end
    end
    for (int n = 0; n < command.cycles; n++) begin
      @(negedge line_clk);
      rx_sync = command.with_sync && (n == 0);
      for (int p = 0; p < PORTS; p++) rx_data[4*p +: 4] = data[p][511 - 4*n -: 4];
      if (n == 0) begin
        start_cycle = line_cycles + 1;
        start_time = $realtime + line_period / 2;
      end
    end
    @(posedge line_clk);
    for (int p = 0; p < PORTS; p++)
      if (fresh[p] != null) begin
        fresh[p].nibbles = command.cycles;
        fresh[p].start_cycle = start_cycle;
        fresh[p].end_cycle = line_cycles;
        fresh[p].start_time = start_time;
        fresh[p].end_time = $realtime;
        model.received(fresh[p]);
      end
    model.line_cell_done();
  endtask

  task automatic drive_idle(line_command_t command);
    for (int n = 0; n < command.cycles; n++) begin
      @(negedge line_clk);
      rx_sync = 0;
      rx_data = command.noise ? $urandom : 32'h0;
    end
  endtask

  initial begin
    line_command_t command;
    forever begin
      while (line_queue.size() == 0) @(line_progress);
      command = line_queue.pop_front();
      if (command.idle) drive_idle(command);
      else drive_cell(command);
      line_done++;
      -> line_progress;
    end
  end

  function automatic logic [23:0] label_for(int c);
    logic [15:0] upper;
    upper = 16'($urandom);
    if (upper == 0) upper = 16'h1;
    return {upper, 8'(c)};
  endfunction

  // Traffic patterns
  localparam int IDLE = 0;
  localparam int PERMUTATION = 1;
  localparam int MIX = 2;
  localparam int CUSTOM = 3;
  localparam int FIXED = 4;
  int fixed_order[PORTS];
  int pattern = PERMUTATION;
  int custom_conn[PORTS];

  // Choose the connection of a copy set, among the spread ones while they are in use
  bit spread_on = 0;

  function automatic int spread_for(logic [7:0] map, int pick);
    int choices[$];
    for (int k = 0; k < SPREAD; k++) if (spread_map(k) == map) choices.push_back(spread_conn(k));
    return choices[pick % choices.size()];
  endfunction

  function automatic int mix_conn(logic [7:0] map, int fixed);
    if (!spread_on) return fixed;
    return spread_for(map, $urandom_range(0, 2));
  endfunction

  function automatic void plan_permutation(logic [7:0] ports);
    int order[$];
    int q;
    for (int k = 0; k < PORTS; k++) if (ports[k]) order.push_back(k);
    order.shuffle();
    for (int p = 0; p < PORTS; p++) begin
      plan_label[p] = 0;
      if (ports[p]) begin
        q = order.pop_front();
        plan_label[p] = label_for(mix_conn(8'(1 << q), UNICAST + q));
      end
    end
  endfunction

  // Cover the egress ports once with copy sets, each cell on its own ingress port
  function automatic void plan_mix();
    logic [7:0] left;
    int sources[$];
    int choice;
    for (int p = 0; p < PORTS; p++) begin
      plan_label[p] = 0;
      sources.push_back(p);
    end
    sources.shuffle();
    left = 8'hFF;
    for (int tries = 0; tries < 6 && left != 0; tries++) begin
      choice = $urandom_range(0, MULTICAST_SETS - 1);
      if ((SET_MAP[choice] & ~left) == 0 && $urandom_range(0, 2) != 0)
      begin
        plan_label[sources.pop_front()] = label_for(mix_conn(SET_MAP[choice], MULTICAST + choice));
        left &= ~SET_MAP[choice];
      end
    end
    for (int q = 0; q < PORTS; q++)
      if (left[q]) plan_label[sources.pop_front()] = label_for(mix_conn(8'(1 << q), UNICAST + q));
  endfunction

  // Keep every ingress port busy: a port left idle sends a filler cell, or with fill_pairs a
  // second cell of a connection that another port carries in the same line cell
  bit fill_idle = 0;
  bit fill_pairs = 0;

  function automatic void fill_idle_ports();
    int busy[$];
    int source;
    for (int p = 0; p < PORTS; p++) if (plan_label[p] != 0) busy.push_back(p);
    for (int p = 0; p < PORTS; p++) begin
      if (plan_label[p] != 0) continue;
      if (fill_pairs && busy.size() > 0 && $urandom_range(0, 1) == 1) begin
        source = busy[$urandom_range(0, busy.size() - 1)];
        plan_label[p] = label_for(plan_label[source][7:0]);
      end else begin
        plan_label[p] = label_for(filler_conn($urandom_range(0, 15)));
      end
    end
  endfunction

  function automatic void plan_next();
    case (pattern)
      PERMUTATION: plan_permutation(8'hFF);
      MIX: begin
        if ($urandom_range(0, 3) == 0) plan_permutation(8'hFF);
        else plan_mix();
        if (fill_idle) fill_idle_ports();
      end
      CUSTOM: for (int p = 0; p < PORTS; p++) plan_label[p] = (custom_conn[p] < 0) ? 24'h0 : label_for(custom_conn[p]);
      FIXED: for (int p = 0; p < PORTS; p++) plan_label[p] = label_for(UNICAST + fixed_order[p]);
      default: for (int p = 0; p < PORTS; p++) plan_label[p] = 0;
    endcase
  endfunction

  task automatic traffic(int cells);
    for (int n = 0; n < cells; n++) begin
      plan_next();
      send_line_cell();
    end
  endtask

  // Background traffic until stopped, with an optional phase against the egress cell boundary
  bit traffic_on = 0;
  bit traffic_busy = 0;
  int align_request = -1;
  int gap_request = 0;

  task automatic traffic_loop();
    traffic_busy = 1;
    while (traffic_on) begin
      if (align_request >= 0) begin
        align_rx(align_request);
        align_request = -1;
        -> line_progress;
      end
      if (gap_request > 0) begin
        line_idle(gap_request);
        gap_request = 0;
        -> line_progress;
      end
      plan_next();
      send_line_cell();
    end
    traffic_busy = 0;
    -> line_progress;
  endtask

  task automatic start_traffic(int kind);
    pattern = kind;
    traffic_on = 1;
    fork
      traffic_loop();
    join_none
    #1;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    while (traffic_busy) @(line_progress);
    line_idle(2);
  endtask

  // Wait so that the next cell starts offset line cycles before an egress cell boundary
  task automatic align_rx(int offset);
    longint target;
    while (tx_boundary_cycle < 0) @(tx_boundary);
    target = tx_boundary_cycle + 2 * CELL_NIBBLES - offset;
    while (target - 1 < line_cycles + 1) target += CELL_NIBBLES;
    line_idle(int'(target - 1 - line_cycles));
  endtask

  // ---------------------------------------------------------------------------------------------
  // SPI master

  bit      spi_busy = 0;
  realtime cs_rise_time = 0.0;
  realtime edge_time[57];
  bit      miso_checks = 1;

  // SPI frames run by one agent process
  typedef struct {
    bit          peer;
    bit          read;
    logic [14:0] address;
    logic [31:0] data;
    int          edges;
    int          release_before;
  } spi_command_t;
  spi_command_t spi_queue[$];
  logic [31:0]  spi_result;
  int           spi_issued = 0;
  int           spi_done = 0;

  task automatic spi_frame(bit read, logic [14:0] address, logic [31:0] data, output logic [31:0] result,
                           input int edges = 0, input int release_before = 0);
    spi_command_t command;
    int ticket;
    command.peer = 0;
    command.read = read;
    command.address = address;
    command.data = data;
    command.edges = edges;
    command.release_before = release_before;
    spi_queue.push_back(command);
    spi_issued++;
    -> spi_progress;
    ticket = spi_issued;
    while (spi_done < ticket) @(spi_progress);
    result = spi_result;
  endtask

  task automatic chip_frame(spi_command_t command);
    logic [55:0] bits;
    int total;
    int edges;
    logic [31:0] result;
    total = command.read ? 56 : 48;
    edges = (command.edges == 0) ? total : command.edges;
    bits = command.read ? {1'b1, command.address, command.data[7:0], command.data}
                        : {1'b0, command.address, command.data, 8'h00};
    result = 0;
    if ($realtime - cs_rise_time < 100.0) #(101.0 - ($realtime - cs_rise_time));
    miso_keeper = 1;
    spi_cs_n = 0;
    for (int e = 1; e <= edges; e++) begin
      spi_mosi = (e <= 56) ? bits[56 - e] : 1'b0;
      #(spi_half);
      if (command.release_before == e) begin
        rst_n = 1;
        note_release();
        #(spi_half / 2);
      end
      if (command.read && e >= 25 && e <= 56) result[56 - e] = spi_miso;
      else if (miso_checks && rst_n && spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b before rising edge %0d of a frame, not driven low", spi_miso, e));
      spi_sclk = 1;
      if (e <= 56) edge_time[e] = $realtime;
      #(spi_half);
      spi_sclk = 0;
    end
    #(spi_half);
    if (miso_checks && rst_n && spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b after the last edge of a frame, not driven low", spi_miso));
    spi_cs_n = 1;
    cs_rise_time = $realtime;
    miso_keeper = 1'($urandom);
    spi_result = result;
  endtask

  initial begin
    spi_command_t command;
    forever begin
      while (spi_queue.size() == 0) @(spi_progress);
      command = spi_queue.pop_front();
      spi_busy = 1;
      if (command.peer) peer_frame(command);
      else chip_frame(command);
      spi_busy = 0;
      spi_done++;
      -> spi_progress;
    end
  end

  task automatic spi_write(logic [14:0] address, logic [31:0] data, realtime boundary = -1.0);
    logic [31:0] unused;
    spi_frame(0, address, data, unused);
    model.spi_write(address, data, edge_time[48], boundary);
  endtask

  task automatic spi_read(logic [14:0] address, output logic [31:0] data);
    spi_frame(1, address, $urandom, data);
  endtask

  task automatic expect_read(logic [14:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF, string what = "");
    logic [31:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("read of 0x%04h %s gave 0x%08h, expected 0x%08h (mask 0x%08h)", address, what, value, expected, mask));
  endtask

  // Read the other device on the shared bus
  task automatic peer_read(logic [31:0] identity, logic [31:0] sent);
    spi_command_t command;
    int ticket;
    command.peer = 1;
    command.read = 1;
    command.address = 0;
    command.data = sent;
    command.edges = 32;
    command.release_before = 0;
    peer_identity = identity;
    spi_queue.push_back(command);
    spi_issued++;
    -> spi_progress;
    ticket = spi_issued;
    while (spi_done < ticket) @(spi_progress);
  endtask

  task automatic peer_frame(spi_command_t command);
    logic [31:0] value;
    if ($realtime - cs_rise_time < 100.0) #(101.0 - ($realtime - cs_rise_time));
    peer_cs_n = 0;
    for (int e = 1; e <= 32; e++) begin
      spi_mosi = command.data[32 - e];
      #(spi_half);
      value[32 - e] = spi_miso;
      spi_sclk = 1;
      #(spi_half);
      spi_sclk = 0;
    end
    #(spi_half);
    peer_cs_n = 1;
    cs_rise_time = $realtime;
    if (value !== peer_identity) fail($sformatf("read 0x%08h from the other SPI device, expected 0x%08h", value, peer_identity));
    if (peer_received !== command.data) fail($sformatf("the other SPI device received 0x%08h, expected 0x%08h", peer_received, command.data));
  endtask

  // The chip must leave spi_miso alone while it is not selected
  always @(negedge core_clk)
    if (spi_cs_n && peer_cs_n && $realtime - cs_rise_time > 2.0 && spi_miso !== miso_keeper)
      fail($sformatf("spi_miso is %b while no device is selected, so the chip drives it", spi_miso));

  // ---------------------------------------------------------------------------------------------
  // Chip control

  task automatic note_release();
    release_cycle = line_cycles;
    release_time = $realtime;
    release_gap = -1.0;
    reset_reported = 0;
    if (cs_rise_time < $realtime) cs_rise_time = $realtime;
    model.reset($realtime);
  endtask

  // The first assertion comes after time 0 so that it is an edge for every asynchronous reset
  task automatic chip_reset(realtime low_ns = 100.0);
    if ($realtime < 1.0) #1;
    rst_n = 0;
    #(low_ns);
    rst_n = 1;
    note_release();
  endtask

  task automatic conn_write(int c, logic [7:0] port_map, int limit = 1023, bit valid = 1, int class_index = -1);
    logic [31:0] word1;
    if (class_index < 0) class_index = c % 4;
    word1 = {valid, 5'h0, 10'(limit), 6'h0, 2'(class_index), port_map};
    spi_write(ADDR_CONN + 15'(2 * c), {8'h00, new_label_of(c)});
    spi_write(ADDR_CONN + 15'(2 * c + 1), word1);
  endtask

  task automatic program_unicast(logic [7:0] ports = 8'hFF);
    for (int q = 0; q < PORTS; q++) if (ports[q]) conn_write(UNICAST + q, 8'(1 << q));
  endtask

  task automatic program_multicast();
    for (int k = 0; k < MULTICAST_SETS; k++) conn_write(MULTICAST + k, SET_MAP[k]);
  endtask

  task automatic program_spread();
    for (int k = 0; k < SPREAD; k++) conn_write(spread_conn(k), spread_map(k));
  endtask

  // Clear CORE_HOLD and return once the first cell can be accepted. The switching logic is
  // released within 1 us of the write, but not before the hold has reset it, which can take
  // three egress cell times from the write that set it.
  task automatic release_core();
    spi_write(ADDR_CONTROL, 32'h0);
    #(model.core_release_time() - $realtime + 1.0);
  endtask

  task automatic bring_up(bit multicast = 1, realtime low_ns = 200.0);
    chip_reset(low_ns);
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    program_unicast();
    if (multicast) program_multicast();
    release_core();
  endtask

  // Wait until the chip has sent everything it must send
  task automatic wait_drain(string where, int limit_cells = 64);
    int n;
    n = 0;
    while ((model.outstanding() > 0 || line_cycles - last_busy_cycle < 4 * CELL_NIBBLES) && n < limit_cells) begin
      repeat (CELL_NIBBLES) @(posedge line_clk);
      n++;
    end
    if (model.outstanding() > 0)
      fail($sformatf("%s: %0d cells still not sent after %0d cell times", where, model.outstanding(), n));
  endtask

  // Read every counter, reconcile with the model, check FREE_BUFFERS and the interrupt
  logic [31:0] irq_mask = 0;

  // Checkpoints run in their own process, so that the code exists once
  // A light checkpoint reads the chip-wide drop counters, a full one every counter
  string checkpoint_where;
  bit    checkpoint_full;
  bit    checkpoint_all_free;
  int    checkpoint_issued = 0;
  int    checkpoint_done = 0;

  task automatic checkpoint(string where, bit full = 0, bit all_free = 1);
    checkpoint_where = where;
    checkpoint_full = full;
    checkpoint_all_free = all_free;
    checkpoint_issued++;
    -> checkpoint_progress;
    while (checkpoint_done != checkpoint_issued) @(checkpoint_progress);
  endtask

  task automatic run_checkpoint(string where, bit full, bit all_free);
    logic [31:0] value[COUNTERS];
    logic [31:0] status;
    logic [31:0] free;
    $display("[%0t] %s: checking %s", $realtime, where, full ? "every counter" : "the drop counters");
    wait_drain(where);
    for (int k = 0; k < (full ? COUNTERS : 6); k++) spi_read(counter_address(k), value[k]);
    for (int k = (full ? COUNTERS : 6); k < COUNTERS; k++) value[k] = 0;
    model.reconcile(value, where, full);
    spi_read(ADDR_FREE_BUFFERS, free);
    if (all_free && free != BUFFERS) fail($sformatf("%s: FREE_BUFFERS is %0d with no cell queued, expected 1024", where, free));

    // read the cell count of every connection that has sent since it was last read
    for (int c = 0; c < CONNECTIONS; c++) begin
      logic [31:0] entry;
      if (!model.queue_to_read[c]) continue;
      spi_read(ADDR_QUEUE + 15'(c), entry);
      if (all_free && entry[20:10] != 0)
        fail($sformatf("%s: QUEUE[%0d] shows %0d cells held with no cell queued, expected 0", where, c, entry[20:10]));
      model.queue_to_read[c] = 0;
      queue_reads++;
    end
    spi_read(ADDR_IRQ_STATUS, status);
    model.check_irq_status(status, where);
    #(100.0);
    if (irq !== |(status[2:0] & irq_mask[2:0]))
      fail($sformatf("%s: irq is %b with IRQ_STATUS 0x%0h and IRQ_MASK 0x%0h", where, irq, status, irq_mask));
    spi_write(ADDR_IRQ_STATUS, 32'h7);
    model.irq_cleared();
    #(100.0);
    if (irq !== 1'b0) fail($sformatf("%s: irq stays high after IRQ_STATUS was cleared", where));
    $display("[%0t] %s: %0d cells checked so far", $realtime, where, model.deliveries);
  endtask

  initial forever begin
    while (checkpoint_issued == checkpoint_done) @(checkpoint_progress);
    run_checkpoint(checkpoint_where, checkpoint_full, checkpoint_all_free);
    checkpoint_done++;
    -> checkpoint_progress;
  end

  task automatic set_mask(logic [31:0] mask);
    irq_mask = mask;
    spi_write(ADDR_IRQ_MASK, mask);
  endtask

  // Write CONTROL so that its 48th edge comes early in an egress cell, so that a line hold
  // change takes effect at the next egress cell boundary
  realtime last_boundary;

  task automatic control_at_boundary(logic [31:0] value, int lead_cycles = 10);
    realtime start;
    realtime boundary;
    logic [31:0] unused;
    while (tx_boundary_cycle < 0) @(tx_boundary);
    while (spi_done != spi_issued) @(spi_progress);
    @(tx_boundary);
    start = tx_boundary_time + (2 * CELL_NIBBLES + lead_cycles) * line_period - (spi_half + 47 * 2 * spi_half);
    while (start < $realtime || start < cs_rise_time + 101.0) start += CELL_NIBBLES * line_period;
    #(start - $realtime);
    spi_frame(0, ADDR_CONTROL, value, unused);
    boundary = tx_boundary_time - line_period / 2;
    while (boundary < edge_time[48]) boundary += CELL_NIBBLES * line_period;
    model.spi_write(ADDR_CONTROL, value, edge_time[48], boundary);
    last_boundary = boundary;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  // Every port at line rate with a unicast and multicast mix over connections in every group
  task automatic run_workload();
    bring_up();
    program_spread();
    model.check_latency = 1;
    model.check_round_robin = 1;
    spread_on = 1;
    pattern = MIX;
    traffic(12);
    busy_ports(8'hFF);
    traffic(108);
    expect_busy = 0;
    stop_traffic();
    checkpoint("workload", 1);

    // second cells of connections on other ingress ports, filler cells and gaps of any length
    fill_idle = 1;
    fill_pairs = 1;
    for (int n = 0; n < 48; n++) begin
      plan_next();
      send_line_cell();
      if (n % 6 == 5) line_idle($urandom_range(1, 60));
    end
    fill_idle = 0;
    fill_pairs = 0;
    stop_traffic();
    checkpoint("workload: pairs");

    // the limits still admit exactly QUEUE_LIMIT cells of a line cell after the traffic
    pattern = CUSTOM;
    for (int q = 0; q < PORTS; q++) conn_write(spread_for(8'(1 << q), q), 8'(1 << q), 3 + q % 4);
    for (int q = 0; q < PORTS; q++) begin
      for (int p = 0; p < PORTS; p++) custom_conn[p] = spread_for(8'(1 << q), q);
      plan_next();
      send_line_cell();
    end
    stop_traffic();
    checkpoint("workload: limits after traffic", 1);
    edge_groups();
  endtask

  // Every connection of groups 0, 14 and 15 in turn as the only one with cells for its egress
  // port, upwards and then downwards through the indices, so that the search finds a lone
  // connection in every position of these groups, with and without a wrap.
  task automatic edge_groups();
    int conns[$];
    int copies[int];
    logic [7:0] ports[int unsigned];
    int unsigned first_id;
    int sent;
    for (int c = 0; c < 16; c++) conns.push_back(c);
    for (int c = 224; c < CONNECTIONS; c++) conns.push_back(c);

    // one staged word 0 serves every word 1 write, so the entries share a label
    spi_write(ADDR_CONN + 15'(2 * conns[0]), {8'h00, new_label_of(conns[0])});
    foreach (conns[i]) spi_write(ADDR_CONN + 15'(2 * conns[i] + 1), {1'b1, 5'h0, 10'd1023, 6'h0, 2'(conns[i] % 4), 8'(1 << (i % PORTS))});
    pattern = CUSTOM;
    first_id = next_id;
    copy_log.delete();
    copy_log_on = 1;

    // one cell per egress port and line cell, then an idle line cell
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < conns.size() / PORTS; n++) begin
        for (int p = 0; p < PORTS; p++) begin
          int i;
          i = n * PORTS + p;
          custom_conn[p] = conns[(pass == 0) ? i : conns.size() - 1 - i];
        end
        plan_next();
        send_line_cell();
        line_idle(CELL_NIBBLES);
      end
    end
    stop_traffic();
    checkpoint("workload: groups 0, 14 and 15 alone");

    // every cell of the case must have left once, on the port of its connection
    logged_ports(ports);
    copy_log_on = 0;
    copy_log.delete();
    foreach (conns[i]) copies[conns[i]] = 0;
    sent = 0;
    for (int unsigned id = first_id; id < next_id; id++) begin
      serval_cell x;
      logic [7:0] map;
      if (!model.cells.exists(id)) continue;
      x = model.cells[id];
      map = 0;
      foreach (conns[i]) if (conns[i] == x.conn) map = 8'(1 << (i % PORTS));
      if (!ports.exists(id)) ports[id] = 0;
      if (ports[id] != map || map == 0)
        fail($sformatf("workload: edge groups: %s left on ports %b, expected %b", x.describe(), ports[id], map));
      else begin
        copies[x.conn]++;
        sent++;
      end
    end
    foreach (copies[c])
      if (copies[c] != 2) fail($sformatf("workload: edge groups: connection %0d sent %0d cells, expected 2", c, copies[c]));
    $display("[%0t] workload: edge groups: %0d cells recorded, %0d sent once on the port of their connection", $realtime, next_id - first_id, sent);
    if (next_id - first_id != 2 * conns.size())
      fail($sformatf("workload: edge groups: recorded %0d cells, expected %0d", next_id - first_id, 2 * conns.size()));
  endtask

  // Line cell of exactly 240 core cycles, at 16 phases against the core cell timer. Each step
  // of 8 line cycles moves the phase by 15 core cycles. A port may send one idle cell after a
  // step, because the step can delay its next cell past a decision, so each phase is measured
  // once it has settled.
  task automatic run_throughput();
    int worst;
    int order[$];
    line_period = 240.0 * core_period / 128.0;
    model.line_period = line_period;
    bring_up(0);
    worst = 0;
    for (int q = 0; q < PORTS; q++) order.push_back(q);
    order.shuffle();
    foreach (order[p]) fixed_order[p] = order[p];
    start_traffic(FIXED);
    for (int offset = 0; offset < 16; offset++) begin
      longint core_start;
      int sent[PORTS];
      int cells_min;
      int figure;
      if (offset > 0) begin
        order.shuffle();
        foreach (order[p]) fixed_order[p] = order[p];
        gap_request = 8;
        while (gap_request != 0) @(line_progress);
      end
      repeat (offset == 0 ? 12 : 8) @(tx_boundary);
      busy_ports(8'hFF, 0);
      core_start = tx_boundary_core;
      for (int q = 0; q < PORTS; q++) sent[q] = busy_count[q];
      repeat (4) @(tx_boundary);
      expect_busy = 0;
      cells_min = 1 << 30;
      for (int q = 0; q < PORTS; q++) if (busy_count[q] - sent[q] < cells_min) cells_min = busy_count[q] - sent[q];
      figure = (cells_min > 0) ? int'((tx_boundary_core - core_start + cells_min - 1) / cells_min) : 99999;
      $display("[%0t] throughput: phase step %0d (%0d core cycles): %0d core cycles per eight cells in and out",
               $realtime, offset, offset * 15, figure);
      if (figure > worst) worst = figure;
    end
    stop_traffic();
    $display("FIGURE cell_cycles %0d", worst);
    if (worst > 240) fail($sformatf("throughput: %0d core cycles per eight cells in and eight out, more than 240", worst));
    checkpoint("throughput");
  endtask

  // Nominal clocks with one backlogged egress port
  task automatic run_backlog();
    int sent_before;
    bring_up(0);
    conn_write(8'h30, 8'h01, 32, 1, 3);
    for (int q = 2; q < PORTS; q++) custom_conn[q] = -1;
    model.check_round_robin = 1;
    pattern = CUSTOM;
    for (int n = 0; n < 104; n++) begin
      int order[$];
      for (int q = 2; q < PORTS; q++) order.push_back(q);
      order.shuffle();
      custom_conn[0] = 8'h30;
      custom_conn[1] = 8'h30;
      for (int p = 2; p < PORTS; p++) custom_conn[p] = UNICAST + order.pop_front();
      if (n == 12) busy_ports(8'hFD);
      if (n % 20 == 19) begin
        fork
          begin
            logic [31:0] copies;
            int sent_early;
            int sent_late;
            spi_read(15'h0020, copies);
            sent_early = 0;
            sent_late = 0;
            foreach (busy_starts[0][k]) begin
              if (busy_starts[0][k] <= edge_time[16]) sent_early++;
              if (busy_starts[0][k] <= edge_time[16] + WRITE_LATENCY) sent_late++;
            end
            if (int'(copies) > sent_late + 1 || int'(copies) < sent_early - 1)
              fail($sformatf("backlog: TX_CELLS[0] reads %0d while %0d to %0d cells had started on port 0", copies, sent_early, sent_late));
            else
              $display("[%0t] backlog: TX_CELLS[0] %0d, %0d cells started on port 0", $realtime, copies, sent_early);
          end
          begin
            logic [31:0] entry;
            #(6000.0);
            spi_read(ADDR_QUEUE + 15'h30, entry);
            if (entry[20:10] > 32) fail($sformatf("backlog: connection 0x30 holds %0d cells, limit 32", entry[20:10]));
            if (entry[28:21] != 8'h01) fail($sformatf("backlog: copy set of connection 0x30 reads %b", entry[28:21]));
          end
        join_none
      end
      plan_next();
      send_line_cell();
    end
    expect_busy = 0;
    stop_traffic();
    while (spi_done != spi_issued) @(spi_progress);
    $display("[%0t] backlog: idle cells per port %0d %0d %0d %0d %0d %0d %0d %0d", $realtime,
             idle_count[0], idle_count[1], idle_count[2], idle_count[3], idle_count[4], idle_count[5], idle_count[6], idle_count[7]);
    checkpoint("backlog", 1);
    head_of_line();
  endtask

  // Ports 0 and 1 share a backlogged multicast connection and each carries three unicast
  // connections that arrive ahead of the shared cells in every eight line cells, so each port
  // is loaded exactly. The ports reach different positions in the shared connection, and
  // neither may wait for the other.
  task automatic head_of_line();
    int shared;
    int first[3];
    int second[3];
    int unsigned first_id;
    int sent;
    int idle_before;
    logic [7:0] ports[int unsigned];
    shared = 8'h48;
    first = '{8'h49, 8'h4B, 8'h4D};
    second = '{8'h44, 8'h4A, 8'h4C};
    conn_write(shared, 8'h03, 16, 1, 0);
    foreach (first[k]) conn_write(first[k], 8'h01);
    foreach (second[k]) conn_write(second[k], 8'h02);
    pattern = CUSTOM;
    first_id = next_id;
    copy_log.delete();
    copy_log_on = 1;

    // start with six shared cells queued, then seven windows of eight line cells
    for (int p = 0; p < PORTS; p++) custom_conn[p] = (p < 6) ? shared : -1;
    plan_next();
    send_line_cell();
    for (int w = 0; w < 7; w++) begin
      if (w == 1) begin
        busy_ports(8'h03, 0);
        idle_before = idle_count[0] + idle_count[1];
      end
      for (int n = 0; n < 8; n++) begin
        for (int p = 0; p < PORTS; p++) custom_conn[p] = -1;
        if (n == 0) foreach (first[k]) custom_conn[1 + k] = first[k];
        if (n == 2) foreach (second[k]) custom_conn[4 + k] = second[k];
        if (n >= 3) custom_conn[0] = shared;
        plan_next();
        send_line_cell();
      end
    end
    expect_busy = 0;
    idle_before = idle_count[0] + idle_count[1] - idle_before;
    stop_traffic();
    checkpoint("backlog: head-of-line case", 1);

    // every cell of the case must have left on each port of its map
    sent = 0;
    logged_ports(ports);
    copy_log_on = 0;
    for (int unsigned id = first_id; id < next_id; id++) begin
      serval_cell x;
      logic [7:0] map;
      if (!model.cells.exists(id)) continue;
      x = model.cells[id];
      map = (x.conn == shared) ? 8'h03 : 8'h02;
      foreach (first[k]) if (x.conn == first[k]) map = 8'h01;
      if (!ports.exists(id)) ports[id] = 0;
      if (ports[id] != map)
        fail($sformatf("backlog: head-of-line case: %s left on ports %b, expected %b with no drop", x.describe(), ports[id], map));
      else
        sent++;
    end
    copy_log.delete();
    $display("[%0t] backlog: head-of-line case: %0d cells sent on every port of their maps, %0d idle cells on ports 0 and 1 in the last 48 line cells",
             $realtime, sent, idle_before);
    if (next_id - first_id != 6 + 7 * 11) fail($sformatf("backlog: head-of-line case recorded %0d cells, expected 83", next_id - first_id));
  endtask

  // Multicast to every port at line rate, then every buffer must be free again. One ingress port
  // sends 100 cells that every port carries at line rate, then every ingress port sends to two
  // such connections with a limit of 4 for 238 cell times, 2,004 cells in all.
  task automatic run_multicast();
    bring_up(0);
    conn_write(MULTICAST, 8'hFF);
    model.check_latency = 1;
    pattern = CUSTOM;
    for (int p = 0; p < PORTS; p++) custom_conn[p] = -1;
    custom_conn[0] = MULTICAST;
    traffic(12);
    busy_ports(8'hFF);
    traffic(88);
    expect_busy = 0;
    stop_traffic();
    checkpoint("multicast");
    idle_multicast();

    model.check_latency = 0;
    conn_write(MULTICAST, 8'hFF, 4);
    conn_write(MULTICAST + 1, 8'hFF, 4);
    for (int p = 0; p < PORTS; p++) custom_conn[p] = MULTICAST + p / 4;
    traffic(12);
    busy_ports(8'hFF);
    traffic(226);
    expect_busy = 0;
    stop_traffic();
    checkpoint("multicast overload", 1);
  endtask

  // Single multicast cells through an idle switch, each at another phase against the cell time
  // and the egress cell boundary. The egress ports decide in turn from 0 to 7, so the copies of
  // one cell start on at most two successive boundaries, each taken by a run of ports that wraps
  // from 7 to 0.
  task automatic idle_multicast();
    localparam int STEPS = 24;
    int unsigned first_id;
    int splits[PORTS + 1];
    string text;
    realtime first_start[int unsigned];
    logic [7:0] late[int unsigned];
    logic [7:0] seen[int unsigned];
    realtime start_of[int unsigned][PORTS];
    realtime latency_low = 1.0e18;
    realtime latency_high = 0.0;
    pattern = CUSTOM;
    first_id = next_id;
    copy_log.delete();
    copy_log_on = 1;

    // one cell per step, from each ingress port in turn, with the switch empty before it
    for (int step = 0; step < STEPS; step++) begin
      for (int p = 0; p < PORTS; p++) custom_conn[p] = (p == step % PORTS) ? MULTICAST : -1;
      plan_next();
      send_line_cell();
      line_idle(4 * CELL_NIBBLES + $urandom_range(0, CELL_NIBBLES - 1));
    end
    stop_traffic();
    checkpoint("multicast: idle switch");

    // sort the copies of each cell into its earlier and later boundary
    foreach (copy_log[i]) begin
      copy_record_t r;
      r = copy_log[i];
      if (r.id < first_id || r.id >= next_id) continue;
      if (!seen.exists(r.id)) seen[r.id] = 0;
      seen[r.id][r.port] = 1;
      start_of[r.id][r.port] = r.start;
      if (!first_start.exists(r.id) || r.start < first_start[r.id]) first_start[r.id] = r.start;
    end
    copy_log_on = 0;
    copy_log.delete();
    for (int k = 0; k <= PORTS; k++) splits[k] = 0;
    for (int unsigned id = first_id; id < next_id; id++) begin
      int changes;
      if (!seen.exists(id) || seen[id] != 8'hFF) begin
        fail($sformatf("multicast: idle switch: cell %0d left on ports %b, expected every port", id, seen.exists(id) ? seen[id] : 8'h00));
        continue;
      end
      late[id] = 0;
      for (int q = 0; q < PORTS; q++) begin
        realtime offset;
        offset = start_of[id][q] - first_start[id];
        if (offset > 0.5 * CELL_NIBBLES * line_period) late[id][q] = 1;
        if (offset > 0.5 && (offset < CELL_NIBBLES * line_period - 0.5 || offset > CELL_NIBBLES * line_period + 0.5))
          fail($sformatf("multicast: idle switch: cell %0d started on port %0d %.1f ns after its first copy, expected 0 or one egress cell time",
                         id, q, offset));
      end

      // the later ports follow the earlier ones in port order, so the map changes twice at most
      changes = 0;
      for (int q = 0; q < PORTS; q++) if (late[id][q] != late[id][(q + 1) % PORTS]) changes++;
      if (changes > 2)
        fail($sformatf("multicast: idle switch: cell %0d started on ports %b one egress cell time after ports %b, not a run of ports in decision order",
                       id, late[id], ~late[id]));
      splits[PORTS - $countones(late[id])]++;
    end
    text = "";
    for (int k = 1; k <= PORTS; k++) text = {text, $sformatf(" %0d", splits[k])};
    foreach (first_start[id])
      if (model.cells.exists(id)) begin
        realtime latency;
        latency = first_start[id] - 0.5 * line_period - model.cells[id].end_time;
        if (latency < latency_low) latency_low = latency;
        if (latency > latency_high) latency_high = latency;
      end
    $display("[%0t] multicast: idle switch: first copy launched %.0f to %.0f ns after the last nibble was sampled", $realtime, latency_low, latency_high);
    $display("[%0t] multicast: idle switch: %0d cells, with 1 to 8 ports on the earlier boundary:%s", $realtime, next_id - first_id, text);
    if (splits[2] + splits[3] + splits[4] + splits[5] + splits[6] == 0)
      fail("multicast: idle switch: no cell split its copies between 2 to 6 ports and the rest, so the order went untested");
    if (next_id - first_id != STEPS) fail($sformatf("multicast: idle switch: recorded %0d cells, expected %0d", next_id - first_id, STEPS));
  endtask

  // Back-to-back cells with line_clk 100 ppm fast, then 100 ppm slow
  task automatic run_ppm();
    bring_up();
    pattern = MIX;
    fill_idle = 1;
    line_period = 2.0 * core_period * (1.0 - 100.0e-6);
    model.line_period = line_period;
    traffic(12);
    busy_ports(8'hFF);
    traffic(60);
    line_period = 2.0 * core_period * (1.0 + 100.0e-6);
    model.line_period = line_period;
    busy_ports(8'hFF);
    traffic(60);
    expect_busy = 0;
    stop_traffic();
    checkpoint("ppm");
  endtask

  // Every drop cause, queue limits, buffer exhaustion and the interrupt
  task automatic run_drops();
    logic [31:0] value;
    bring_up(0);
    set_mask(32'h1);
    conn_write(8'h60, 8'h01, 0);
    conn_write(8'h61, 8'h01, 1023, 0);
    conn_write(8'h62, 8'h00);
    conn_write(8'h64, 8'h02, 5);
    conn_write(8'h65, 8'h04, 1023, 1, 1);
    conn_write(8'h66, 8'h08, 1023, 1, 2);

    // invalid entries and a limit of zero
    pattern = CUSTOM;
    custom_conn = '{8'h60, 8'h61, 8'h62, 8'h63, UNICAST + 4, UNICAST + 5, -1, 8'h60};
    traffic(3);
    stop_traffic();
    checkpoint("drops: invalid and limit 0");
    staged_entry();

    // runts cut by an early rx_sync, with the interrupt on RUNT only
    set_mask(32'h2);
    custom_conn = '{UNICAST + 0, UNICAST + 1, UNICAST + 2, UNICAST + 3, UNICAST + 4, UNICAST + 5, UNICAST + 6, UNICAST + 7};
    plan_next();
    send_line_cell(40);
    plan_next();
    send_line_cell(3);
    plan_next();
    send_line_cell(127);
    plan_next();
    send_line_cell();
    stop_traffic();
    checkpoint("drops: runts");

    // queue limit of 5: six cells in one line cell, then more than the port can send
    set_mask(32'h1);
    custom_conn = '{8'h64, 8'h64, 8'h64, 8'h64, 8'h64, 8'h64, -1, -1};
    traffic(1);
    line_idle(CELL_NIBBLES * 6);
    checkpoint("drops: limit of 5");
    custom_conn = '{8'h64, 8'h64, 8'h64, 8'h64, 8'h64, 8'h64, 8'h64, 8'h64};
    fork
      traffic(6);
      begin
        logic [31:0] entry;
        #(3.0 * CELL_NIBBLES * line_period);
        spi_read(ADDR_QUEUE + 15'h64, entry);
        if (entry[20:10] > 5) fail($sformatf("drops: connection 0x64 holds %0d cells, limit 5", entry[20:10]));
      end
    join
    stop_traffic();
    checkpoint("drops: over the limit of 5");

    // buffer exhaustion, then a core hold flushes the buffer
    set_mask(32'h4);
    for (int p = 0; p < PORTS; p++) custom_conn[p] = (p % 2 == 0) ? 8'h65 : 8'h66;
    traffic(190);
    spi_read(ADDR_FREE_BUFFERS, value);
    $display("[%0t] drops: FREE_BUFFERS %0d after 190 cell times of overload", $realtime, value);
    if (value > 64) fail($sformatf("drops: FREE_BUFFERS reads %0d after 1,520 cells into two ports", value));
    spi_read(ADDR_IRQ_STATUS, value);
    if (!value[2]) fail("drops: IRQ_STATUS.NO_BUFFER not set while buffers are exhausted");
    #(100.0);
    if (irq !== 1'b1) fail("drops: irq low with NO_BUFFER set and masked in");
    fork
      traffic(4);
      spi_write(ADDR_CONTROL, 32'h1);
    join
    custom_conn = '{-1, -1, -1, -1, -1, -1, -1, -1};
    traffic(2);
    expect_read(ADDR_STATUS, 32'h1, 32'h3, "STATUS after the hold");
    custom_conn = '{8'h65, 8'h66, 8'h65, 8'h66, -1, -1, -1, -1};
    traffic(2);
    release_core();
    custom_conn = '{8'h65, 8'h66, UNICAST + 4, UNICAST + 5, -1, -1, -1, -1};
    traffic(3);
    stop_traffic();
    checkpoint("drops: buffer exhaustion and flush");
    set_mask(32'h0);
    custom_conn = '{8'h60, -1, -1, -1, -1, -1, -1, -1};
    traffic(1);
    stop_traffic();
    checkpoint("drops: masked interrupt", 1);

    // runt bursts at the nominal clocks and with a line cell of 240 core cycles
    run_runts("drops: runt bursts");
    line_period = 240.0 * core_period / 128.0;
    model.line_period = line_period;
    run_runts("drops: runt bursts at 240/128");
  endtask

  // Word 0 of an entry is staged until word 1 is written. Entry 5 has never been written, so its
  // cells are invalid until word 1 is stored. Entry 6 is live, and its new label must not reach
  // a copy ahead of the word 1 write that brings the new port map.
  task automatic staged_entry();
    logic [23:0] fresh_label;
    logic [23:0] old_label;
    logic [23:0] new_label;
    realtime     cell_time;
    realtime     fresh_word0;
    realtime     fresh_word1;
    realtime     live_word0;
    realtime     live_word1;
    realtime     resume;
    int unsigned first_id;
    int          fresh_between;
    int          fresh_after;
    int          live_between;
    int          live_after;
    logic [7:0]  ports[int unsigned];
    cell_time = CELL_NIBBLES * line_period;
    fresh_label = new_label_of(5);
    old_label = new_label_of(6);
    new_label = new_label_of(6) ^ 24'h5A5A5A;
    conn_write(6, 8'h10);
    for (int p = 0; p < PORTS; p++) custom_conn[p] = -1;
    custom_conn[0] = 5;
    custom_conn[1] = 6;
    first_id = next_id;
    copy_log.delete();
    copy_log_on = 1;
    start_traffic(CUSTOM);

    // word 0 of entry 5, then word 1 more than a line cell later
    #(2.0 * cell_time);
    spi_write(ADDR_CONN + 15'(2 * 5), {8'h00, fresh_label});
    fresh_word0 = edge_time[48];
    #(1.5 * cell_time);
    spi_write(ADDR_CONN + 15'(2 * 5 + 1), {1'b1, 5'h0, 10'd8, 6'h0, 2'd1, 8'h20});
    fresh_word1 = edge_time[48];
    #(4.0 * cell_time);

    // a new label for entry 6, then a new port map a line cell later
    spi_write(ADDR_CONN + 15'(2 * 6), {8'h00, new_label});
    live_word0 = edge_time[48];
    #(cell_time);
    spi_write(ADDR_CONN + 15'(2 * 6 + 1), {1'b1, 5'h0, 10'd1023, 6'h0, 2'd2, 8'h40});
    live_word1 = edge_time[48];
    #(3.0 * cell_time);

    // let entry 6 empty so that its next cells take the new port map
    stop_traffic();
    line_idle(6 * CELL_NIBBLES);
    resume = $realtime;
    traffic(4);
    stop_traffic();
    checkpoint("drops: staged entry case", 1);
    $display("[%0t] drops: staged entry case: entry 5 word 0 at %.0f ns, word 1 at %.0f ns, entry 6 word 0 at %.0f ns, word 1 at %.0f ns",
             $realtime, fresh_word0, fresh_word1, live_word0, live_word1);

    // no copy of entry 5 ahead of its word 1, and copies of entry 6 carry one whole entry
    fresh_between = 0;
    fresh_after = 0;
    live_between = 0;
    live_after = 0;
    foreach (copy_log[i]) begin
      serval_cell x;
      realtime launch;
      copy_record_t r;
      r = copy_log[i];
      if (!model.cells.exists(r.id)) continue;
      x = model.cells[r.id];
      launch = r.start - 0.5 * line_period;
      if (x.conn == 5 && x.end_time < fresh_word1)
        fail($sformatf("drops: staged entry case: port %0d sent %s, received whole %.0f ns before word 1 of entry 5 was written, expected dropped as invalid",
                       r.port, x.describe(), fresh_word1 - x.end_time));
      else if (x.conn == 5 && (r.port != 5 || r.label != fresh_label))
        fail($sformatf("drops: staged entry case: port %0d sent %s with label 0x%06h, expected port 5 with 0x%06h", r.port, x.describe(), r.label, fresh_label));
      if (x.conn != 6) continue;
      if (r.label == new_label && launch < live_word1)
        fail($sformatf("drops: staged entry case: port %0d started %s with the new label 0x%06h %.0f ns before word 1 of entry 6 was written",
                       r.port, x.describe(), new_label, live_word1 - launch));
      if (r.port == 6 && r.label != new_label)
        fail($sformatf("drops: staged entry case: port 6 sent %s of the new port map with label 0x%06h, expected 0x%06h", x.describe(), r.label, new_label));
      if (r.label == old_label && launch > live_word0 + WRITE_LATENCY && launch < live_word1) live_between++;
    end
    logged_ports(ports);
    copy_log.delete();
    copy_log_on = 0;

    // cells received whole after a word 1 write must leave on the new port map
    for (int unsigned id = first_id; id < next_id; id++) begin
      serval_cell x;
      if (!model.cells.exists(id)) continue;
      x = model.cells[id];
      if (!ports.exists(id)) ports[id] = 0;
      if (x.conn == 5 && x.end_time > fresh_word0 + WRITE_LATENCY && x.end_time < fresh_word1) fresh_between++;
      if (x.conn == 5 && x.end_time > fresh_word1 + WRITE_LATENCY) begin
        fresh_after++;
        if (ports[id] != 8'h20)
          fail($sformatf("drops: staged entry case: %s received whole after word 1 of entry 5 left on ports %b, expected port 5", x.describe(), ports[id]));
      end
      if (x.conn == 6 && x.start_time > resume) begin
        live_after++;
        if (ports[id] != 8'h40)
          fail($sformatf("drops: staged entry case: %s sent after entry 6 emptied left on ports %b, expected port 6", x.describe(), ports[id]));
      end
    end
    $display("[%0t] drops: staged entry case: %0d cells of entry 5 between its writes, %0d after, %0d old copies of entry 6 between its writes, %0d cells after",
             $realtime, fresh_between, fresh_after, live_between, live_after);
    if (fresh_between == 0 || fresh_after == 0 || live_between == 0 || live_after == 0)
      fail("drops: staged entry case: the traffic missed a step of the case");
  endtask

  // Registers, table windows, soft resets and the shared SPI bus
  task automatic run_spi();
    logic [31:0] value;
    logic [31:0] written[$];
    int index[$];
    chip_reset(200.0);

    // reset values
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_read(ADDR_CONTROL, 32'h1, 32'h3, "CONTROL");
    expect_read(ADDR_STATUS, 32'h1, 32'h3, "STATUS");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS");
    expect_read(ADDR_IRQ_MASK, 32'h0, 32'h7, "IRQ_MASK");
    expect_read(ADDR_FREE_BUFFERS, 32'd1024, 32'hFFFF_FFFF, "FREE_BUFFERS");
    peer_read(32'hC0DE_0001, 32'h1234_5678);

    // unlisted addresses read 0 and ignore writes
    index = '{'h0007, 'h000E, 'h002C, 'h1200, 'h2100, 'h4400, 'h7FFF};
    foreach (index[i]) begin
      spi_write(15'(index[i]), 32'hFFFF_FFFF);
      expect_read(15'(index[i]), 32'h0, 32'hFFFF_FFFF, "unlisted");
    end

    // read-only registers
    spi_write(ADDR_ID, 32'h0);
    spi_write(ADDR_FREE_BUFFERS, 32'h0);
    spi_write(15'h0010, 32'h1234);
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_read(ADDR_FREE_BUFFERS, 32'd1024, 32'hFFFF_FFFF, "FREE_BUFFERS after a write");
    expect_read(15'h0010, 32'h0, 32'hFFFF_FFFF, "RX_CELLS[0] after a write");
    set_mask(32'h5);
    expect_read(ADDR_IRQ_MASK, 32'h5, 32'h7, "IRQ_MASK");

    // queue manager windows while CORE_HELD
    index = '{0, 1, 'h55, 'hFF};
    foreach (index[i]) begin
      value = $urandom;
      written.push_back(value);
      spi_write(ADDR_QUEUE + 15'(index[i]), value);
    end
    foreach (index[i]) expect_read(ADDR_QUEUE + 15'(index[i]), written[i], 32'hFFFF_FFFF, "QUEUE while held");
    written.delete();
    index = '{0, 3, 'h200, 'h3FF};
    foreach (index[i]) begin
      value = $urandom;
      written.push_back(value);
      spi_write(ADDR_DESC + 15'(index[i]), value);
      spi_write(ADDR_LINK + 15'(index[i]), ~value);
    end
    foreach (index[i]) begin
      expect_read(ADDR_DESC + 15'(index[i]), written[i], 32'hFFFF_FFFF, "DESC while held");
      expect_read(ADDR_LINK + 15'(index[i]), {16'h0000, ~written[i][15:0]}, 32'hFFFF_FFFF, "LINK while held");
    end
    peer_read(32'h5A5A_A5A5, 32'hFFFF_0000);

    // connection table read-back and word 0 staging
    index = '{0, 1, 2, 'h7F, 'h80, 'hFE, 'hFF};
    written.delete();
    foreach (index[i]) begin
      logic [31:0] word0;
      logic [31:0] word1;
      word0 = $urandom;
      word1 = $urandom;
      spi_write(ADDR_CONN + 15'(2 * index[i]), word0);
      spi_write(ADDR_CONN + 15'(2 * index[i] + 1), word1);
      written.push_back(word0);
      written.push_back(word1);
    end
    foreach (index[i]) begin
      expect_read(ADDR_CONN + 15'(2 * index[i]), written[2 * i] & 32'h00FF_FFFF, 32'hFFFF_FFFF, "CONN word 0");
      expect_read(ADDR_CONN + 15'(2 * index[i] + 1), written[2 * i + 1] & 32'h83FF_03FF, 32'hFFFF_FFFF, "CONN word 1");
    end
    spi_write(ADDR_CONN + 15'(2 * 5), 32'h00AA_AAAA);
    spi_write(ADDR_CONN + 15'(2 * 6), 32'h0055_5555);
    expect_read(ADDR_CONN + 15'(2 * 0), written[0] & 32'h00FF_FFFF, 32'hFFFF_FFFF, "CONN[0] word 0 after a staged write");
    spi_write(ADDR_CONN + 15'(2 * 5 + 1), 32'h8000_0001);
    expect_read(ADDR_CONN + 15'(2 * 5), 32'h0055_5555, 32'hFFFF_FFFF, "CONN[5] word 0 from the staging register");
    expect_read(ADDR_CONN + 15'(2 * 5 + 1), 32'h8000_0001, 32'hFFFF_FFFF, "CONN[5] word 1");

    // both holds, then each hold alone: program, read back, release over SPI, pass traffic
    for (int step = 0; step < 3; step++) begin
      logic [31:0] control;
      logic [31:0] queue_word;
      control = (step == 0) ? 32'h3 : (step == 1) ? 32'h1 : 32'h2;
      spi_write(ADDR_CONTROL, control);
      #(3.0 * CELL_NIBBLES * line_period);
      expect_read(ADDR_STATUS, control, 32'h3, "STATUS with the holds set");
      program_unicast();
      for (int q = 0; q < PORTS; q++)
        expect_read(ADDR_CONN + 15'(2 * (UNICAST + q) + 1), {1'b1, 5'h0, 10'd1023, 6'h0, 2'((UNICAST + q) % 4), 8'(1 << q)}, 32'hFFFF_FFFF, "CONN word 1 while held");
      queue_word = $urandom;
      spi_write(ADDR_QUEUE + 15'h7, queue_word);
      spi_write(ADDR_LINK + 15'h7, queue_word);
      spi_read(ADDR_QUEUE + 15'h7, value);
      if (control[0] && (value & 32'h1FFF_FFFF) != (queue_word & 32'h1FFF_FFFF))
        fail($sformatf("QUEUE[7] reads 0x%08h after writing 0x%08h while CORE_HELD", value, queue_word));
      if (!control[0] && (value & 32'h1FFF_FFFF) == (queue_word & 32'h1FFF_FFFF))
        fail("QUEUE[7] took a write while CORE_HELD was 0");
      spi_read(ADDR_LINK + 15'h7, value);
      if (control[0] && value[13:0] != queue_word[13:0])
        fail($sformatf("LINK[7] reads 0x%08h after writing 0x%08h while CORE_HELD", value, queue_word));
      spi_write(ADDR_CONTROL, 32'h0);
      #(2.0 * CELL_NIBBLES * line_period);
      expect_read(ADDR_STATUS, 32'h0, 32'h3, "STATUS after the holds were cleared");
      pattern = PERMUTATION;
      fork
        traffic(10);
        peer_read(32'h0F0F_1234 + step, 32'hA5A5_0000 + step);
      join
      stop_traffic();
      checkpoint($sformatf("spi: traffic after hold 0x%0h", control));
    end

    // IRQ_STATUS is write-one-to-clear
    custom_conn = '{8'h77, -1, -1, -1, -1, -1, -1, -1};
    pattern = CUSTOM;
    traffic(1);
    stop_traffic();
    #(2.0 * CELL_NIBBLES * line_period);
    expect_read(ADDR_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after a drop");
    #(100.0);
    if (irq !== 1'b1) fail("irq low with DROP set and masked in");
    spi_write(ADDR_IRQ_STATUS, 32'h0);
    expect_read(ADDR_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after writing 0");
    checkpoint("spi: write one to clear", 1);
  endtask

  // rst_n released before each SCLK edge of a read frame and of a write frame
  task automatic run_spi_reset();
    logic [31:0] value;
    chip_reset(200.0);
    for (int kind = 0; kind < 2; kind++) begin
      int edges;
      edges = (kind == 0) ? 56 : 48;
      for (int e = 1; e <= edges; e++) begin
        rst_n = 0;
        #(100.0);
        if (kind == 0) spi_frame(1, ADDR_ID, 32'hFFFF_FFFF, value, 0, e);
        else spi_frame(0, ADDR_CONTROL, 32'h0000_0000, value, 0, e);
        spi_read(ADDR_CONTROL, value);
        if (value[1:0] != 2'b01)
          fail($sformatf("%s frame with rst_n released before edge %0d: CONTROL reads 0x%08h afterwards, expected 0x1",
                         kind == 0 ? "read" : "write", e, value));
      end
    end

    // a short write does nothing, a read that saw edge 16 is carried out, late edges are ignored
    spi_frame(0, ADDR_IRQ_MASK, 32'h7, value, 47);
    expect_read(ADDR_IRQ_MASK, 32'h0, 32'h7, "IRQ_MASK after a write of 47 edges");
    spi_frame(1, ADDR_ID, 32'h0, value, 16);
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a cut read");
    spi_frame(0, ADDR_IRQ_MASK, 32'h2, value, 96);
    expect_read(ADDR_IRQ_MASK, 32'h2, 32'h7, "IRQ_MASK after a write with extra edges");
    expect_read(ADDR_CONTROL, 32'h1, 32'h3, "CONTROL after a write with extra edges");
    irq_mask = 32'h2;
    bring_up(0);
    irq_mask = 0;
    traffic(6);
    stop_traffic();
    checkpoint("spi reset: traffic");
  endtask

  // Holds at nibble positions of the ingress cell, alone and together, at their minimum length
  task automatic run_holds();
    int positions[$];
    bring_up();
    positions = (seed % 2) ? '{0, 5, 7, 64, 127} : '{1, 6, 15, 17, 126};
    while (positions.size() < 8) positions.push_back($urandom_range(2, 125));
    for (int kind = 0; kind < 3; kind++) begin
      logic [31:0] control;
      control = (kind == 0) ? 32'h2 : (kind == 1) ? 32'h1 : 32'h3;
      start_traffic(MIX);
      foreach (positions[i]) begin
        int position;
        position = positions[i];
        align_request = position;
        while (align_request >= 0) @(line_progress);
        control_at_boundary(control);
        $display("[%0t] holds: CONTROL 0x%0h with the ingress cell at nibble %0d at the boundary", $realtime, control, position);
        control_at_boundary(32'h0);
        if (position == 0) begin
          logic [31:0] status;
          spi_read(ADDR_STATUS, status);
          if (status[0]) fail("holds: CORE_HELD still 1 a frame after CORE_HOLD was cleared");
        end
        #((2 + i % 3) * CELL_NIBBLES * line_period);
      end
      stop_traffic();
      checkpoint($sformatf("holds: CONTROL 0x%0h", control));
    end

    // first cell after a line hold ends, one line cycle after the release boundary
    pattern = PERMUTATION;
    control_at_boundary(32'h2);
    line_idle(CELL_NIBBLES);
    control_at_boundary(32'h0);
    if (last_boundary > $realtime) #(last_boundary - $realtime);
    @(negedge line_clk);
    plan_next();
    send_line_cell();
    expect_read(ADDR_STATUS, 32'h0, 32'h3, "STATUS right after a line hold");
    stop_traffic();
    checkpoint("holds: first cell after a line hold");

    // first cell after a core hold ends, once the write has taken effect
    spi_write(ADDR_CONTROL, 32'h1);
    release_core();
    plan_next();
    send_line_cell();
    expect_read(ADDR_STATUS, 32'h0, 32'h3, "STATUS right after a core hold");
    stop_traffic();
    checkpoint("holds: first cell after a core hold", 1);
  endtask

  // rst_n in mid traffic at its minimum length and at many phases, then unwritten entries
  task automatic run_resets();
    bring_up();
    fill_idle = 1;
    for (int i = 0; i < 6; i++) begin
      realtime phase;
      logic [31:0] value;
      start_traffic(MIX);
      #(($urandom_range(1, 6) * CELL_NIBBLES + $urandom_range(0, 127)) * line_period);
      phase = i * (line_period + core_period / 6.0) / 6.0;
      #(phase);
      $display("[%0t] resets: rst_n low for 100 ns in mid traffic, phase %.3f ns", $realtime, phase);
      chip_reset(100.0);

      // first frame 100 ns after the release, first cell at the first rx_sync
      expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID right after rst_n");
      expect_read(ADDR_CONTROL, 32'h1, 32'h3, "CONTROL after rst_n");
      stop_traffic();
      expect_read(ADDR_FREE_BUFFERS, 32'd1024, 32'hFFFF_FFFF, "FREE_BUFFERS after rst_n");
      expect_read(15'h000B, 32'h0, 32'hFFFF_FFFF, "DROP_RUNT after rst_n");

      // unwritten entries drop every label
      if (i == 0) begin
        release_core();
        pattern = CUSTOM;
        for (int n = 0; n < CONNECTIONS / PORTS; n++) begin
          for (int p = 0; p < PORTS; p++) custom_conn[p] = n * PORTS + p;
          plan_next();
          send_line_cell();
        end
        stop_traffic();
        checkpoint("resets: every label unwritten");
        spi_write(ADDR_CONTROL, 32'h1);
      end

      program_unicast(8'(1 << i) | 8'h01);
      release_core();
      pattern = CUSTOM;
      for (int p = 0; p < PORTS; p++) custom_conn[p] = UNICAST + p;
      traffic(3);
      stop_traffic();
      checkpoint($sformatf("resets: after reset %0d", i));
      program_unicast();
      program_multicast();
    end

    // each soft reset at its minimum length in mid traffic, alone and together
    for (int kind = 0; kind < 3; kind++) begin
      logic [31:0] control;
      control = (kind == 0) ? 32'h1 : (kind == 1) ? 32'h2 : 32'h3;
      start_traffic(MIX);
      #($urandom_range(100, 1000) * line_period);
      spi_write(ADDR_CONTROL, control);
      spi_write(ADDR_CONTROL, 32'h0);
      #(4 * CELL_NIBBLES * line_period);
      stop_traffic();
      checkpoint($sformatf("resets: CONTROL 0x%0h at its minimum length", control));
    end

    // rst_n together with both soft resets
    start_traffic(MIX);
    spi_write(ADDR_CONTROL, 32'h3);
    chip_reset(100.0);
    stop_traffic();
    expect_read(ADDR_CONTROL, 32'h1, 32'h3, "CONTROL after rst_n during both holds");

    // rst_n just before and just after an edge of each clock, with every ingress port busy
    // through the reset and the release
    for (int i = 0; i < 8; i++) begin
      start_traffic(PERMUTATION);
      #(($urandom_range(1, 3) * CELL_NIBBLES + $urandom_range(0, 127)) * line_period);
      if (i % 4 < 2) @(posedge line_clk);
      else @(posedge core_clk);
      if (i % 4 == 0) #(0.1);
      else if (i % 4 == 1) #(line_period - 0.1);
      else if (i % 4 == 2) #(core_period - 0.1);
      else #(0.1);
      $display("[%0t] resets: rst_n low for 100 ns, just %s a rising edge of %s", $realtime, (i % 4 == 1 || i % 4 == 2) ? "before" : "after",
               (i % 4 < 2) ? "line_clk" : "core_clk");
      chip_reset(100.0);
      program_unicast();
      release_core();
      #(4 * CELL_NIBBLES * line_period);
      stop_traffic();
      wait_drain($sformatf("resets: rst_n at a clock edge, %0d", i));
    end
    checkpoint("resets: rst_n at clock edges");

    // a cell at the first line clock edge after rst_n rises, and a frame 100 ns after it
    chip_reset(100.0);
    fork
      begin
        plan_next();
        send_line_cell();
      end
      expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first frame after rst_n");
    join
    program_unicast();
    program_multicast();
    release_core();
    traffic(4);
    stop_traffic();
    checkpoint("resets: after rst_n with both holds", 1);
  endtask

  // Idle cells and cell sync faults
  task automatic run_sync();
    bring_up(0);
    line_idle(300, 1);
    pattern = CUSTOM;
    custom_conn = '{UNICAST + 0, -1, UNICAST + 2, -1, UNICAST + 4, -1, UNICAST + 6, -1};
    traffic(2);
    line_idle(37, 1);
    traffic(2);

    // missing rx_sync: the cell is ignored and the next one counts
    custom_conn = '{UNICAST + 0, UNICAST + 1, UNICAST + 2, UNICAST + 3, UNICAST + 4, UNICAST + 5, UNICAST + 6, UNICAST + 7};
    plan_next();
    send_line_cell(CELL_NIBBLES, 0);
    plan_next();
    send_line_cell();
    line_idle(20, 1);
    plan_next();
    send_line_cell();

    // early rx_sync in the middle of a cell on every port
    for (int k = 0; k < 8; k++) begin
      int cut;
      cut = (k == 0) ? 1 : (k == 1) ? 5 : (k == 2) ? 6 : (k == 3) ? 7 : (k == 4) ? 16 : (k == 5) ? 64 : (k == 6) ? 100 : 127;
      plan_next();
      send_line_cell(cut);
    end
    plan_next();
    send_line_cell();

    // Send back-to-back runts of 8 and 9 nibbles, each with its label complete
    // A chunk 0 then follows the one before within the time the core takes to collect it. Every
    // fifth runt is one nibble longer, which moves the phase against the core's frame and the
    // FIFO pointers, so that each ingress FIFO meets every pair of them.
    $display("[%0t] sync: 40 back-to-back runts of 8 and 9 nibbles on every port", $realtime);
    for (int k = 0; k < 40; k++) begin
      plan_next();
      send_line_cell((k % 5 == 0) ? 9 : 8);
    end
    plan_next();
    send_line_cell();
    stop_traffic();
    checkpoint("sync", 1);
  endtask

  // Bursts of short cells on every port, each cut by the next rx_sync and followed by a whole cell
  localparam int RUNT_BURSTS[5] = '{1, 2, 3, 5, 8};
  localparam int RUNT_LENGTHS[11] = '{1, 2, 3, 4, 5, 6, 7, 8, 16, 17, 40};
  localparam logic [14:0] ADDR_DROP_RUNT = 15'h000B;

  // Set label bit 20 so that every cell is non-idle from its first nibble
  function automatic void plan_runt_labels();
    for (int p = 0; p < PORTS; p++) plan_label[p] = label_for(1 + p) | 24'h10_0000;
  endfunction

  task automatic read_port_drops(ref logic [31:0] drops[PORTS]);
    for (int p = 0; p < PORTS; p++) spi_read(15'h0018 + 15'(p), drops[p]);
  endtask

  // Every burst must raise DROP_RUNT by exactly 8k, whatever L, at the line_period set
  task automatic run_runts(string where);
    logic [7:0]  egress_map[PORTS];
    logic [31:0] runts_start;
    logic [31:0] runts_before;
    logic [31:0] runts_now;
    logic [31:0] drops_start[PORTS];
    logic [31:0] drops_now[PORTS];
    logic [31:0] cells_start[PORTS];
    logic [31:0] cells_now[PORTS];
    logic [31:0] free;
    logic [7:0]  ports[int unsigned];
    int unsigned whole_ids[$];
    int          expected_runts;
    int          bursts;
    int          matched;
    int          sent;
    bit          totals_ok;
    string       text;

    $display("[%0t] %s: line_clk period %.3f ns, core_clk period %.3f ns", $realtime, where, line_period, core_period);
    bring_up(0);

    // connections 1 to 8, one per ingress port, each to another egress port
    for (int p = 0; p < PORTS; p++) begin
      egress_map[p] = 8'(1 << (PORTS - 1 - p));
      conn_write(1 + p, egress_map[p]);
    end
    spi_read(ADDR_DROP_RUNT, runts_start);
    read_port_drops(drops_start);
    for (int p = 0; p < PORTS; p++) spi_read(15'h0010 + 15'(p), cells_start[p]);
    runts_before = runts_start;
    copy_log.delete();
    copy_log_on = 1;
    expected_runts = 0;
    bursts = 0;
    matched = 0;

    foreach (RUNT_BURSTS[i])
      foreach (RUNT_LENGTHS[j]) begin
        int          count;
        int          length;
        int unsigned first_runt;
        count = RUNT_BURSTS[i];
        length = RUNT_LENGTHS[j];

        // send the runts back to back, then the whole cell, then read DROP_RUNT
        // The read samples the counter 2.4 us after the whole cell, well after every runt of the
        // burst has been counted.
        first_runt = next_id;
        for (int n = 0; n < count; n++) begin
          plan_runt_labels();
          send_line_cell(length);
        end
        plan_runt_labels();
        for (int p = 0; p < PORTS; p++) whole_ids.push_back(next_id + p);
        send_line_cell();
        spi_read(ADDR_DROP_RUNT, runts_now);

        // check that rx_sync came every L line cycles
        for (int unsigned id = first_runt; id < next_id; id++) begin
          int n;
          n = int'(id - first_runt) / PORTS;
          if (model.cells[id].start_cycle != model.cells[first_runt].start_cycle + n * length
              || model.cells[id].nibbles != ((n < count) ? length : CELL_NIBBLES))
            fail($sformatf("%s: k=%0d L=%0d: cell %0d of the burst started %0d line cycles after the first with %0d nibbles, expected %0d and %0d",
                           where, count, length, n, model.cells[id].start_cycle - model.cells[first_runt].start_cycle, model.cells[id].nibbles,
                           n * length, (n < count) ? length : CELL_NIBBLES));
        end

        // compare the rise with the burst
        bursts++;
        expected_runts += PORTS * count;
        if (runts_now - runts_before != 32'(PORTS * count))
          fail($sformatf("%s: k=%0d L=%0d: DROP_RUNT rose by %0d, expected %0d", where, count, length, runts_now - runts_before, PORTS * count));
        else
          matched++;
        $display("[%0t] %s: k %0d, L %2d: DROP_RUNT +%0d of %0d", $realtime, where, count, length, runts_now - runts_before, PORTS * count);
        runts_before = runts_now;
      end

    // drain, reconcile every counter with the model and check FREE_BUFFERS
    checkpoint(where, 1);
    copy_log_on = 0;

    // every whole cell must have left on its egress port
    logged_ports(ports);
    sent = 0;
    foreach (whole_ids[n]) begin
      int unsigned id;
      id = whole_ids[n];
      if (model.cells.exists(id) && ports.exists(id) && ports[id] == egress_map[model.cells[id].port]) sent++;
    end
    if (sent != whole_ids.size())
      fail($sformatf("%s: %0d of the %0d whole cells left on their egress ports", where, sent, whole_ids.size()));
    copy_log.delete();

    // totals over the run
    spi_read(ADDR_DROP_RUNT, runts_now);
    read_port_drops(drops_now);
    for (int p = 0; p < PORTS; p++) spi_read(15'h0010 + 15'(p), cells_now[p]);
    spi_read(ADDR_FREE_BUFFERS, free);
    totals_ok = (runts_now - runts_start == 32'(expected_runts));
    text = "";
    for (int p = 0; p < PORTS; p++) begin
      text = {text, $sformatf(" +%0d", drops_now[p] - drops_start[p])};
      if (drops_now[p] - drops_start[p] != 32'(expected_runts / PORTS)) totals_ok = 0;
    end
    $display("[%0t] %s: totals DROP_RUNT +%0d of %0d, RX_DROPS%s of %0d each, %0d of %0d whole cells sent, FREE_BUFFERS %0d",
             $realtime, where, runts_now - runts_start, expected_runts, text, expected_runts / PORTS, sent, whole_ids.size(), free);
    if (!totals_ok)
      fail($sformatf("%s: over %0d bursts DROP_RUNT rose by %0d and RX_DROPS[0..7] by%s, expected %0d and +%0d each",
                     where, bursts, runts_now - runts_start, text, expected_runts, expected_runts / PORTS));
    for (int p = 0; p < PORTS; p++)
      if (cells_now[p] - cells_start[p] != 32'(bursts))
        fail($sformatf("%s: RX_CELLS[%0d] rose by %0d over %0d bursts, expected one whole cell per burst", where, p, cells_now[p] - cells_start[p], bursts));
    $display("[%0t] %s: %0d of %0d bursts matched, %0d runts missing from DROP_RUNT",
             $realtime, where, matched, bursts, expected_runts - int'(runts_now - runts_start));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run control

  // Time of the last line command, SPI frame or checkpoint
  // The longest quiet stretch of a passing run is a drain of 64 egress cell times (164 us).
  localparam realtime STALL_NS = 400.0e3;
  realtime last_progress = 0.0;

  always @(line_progress) last_progress = $realtime;
  always @(spi_progress) last_progress = $realtime;
  always @(checkpoint_progress) last_progress = $realtime;

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 10.0;
    void'($urandom(seed));
    line_period = 2.0 * core_period;
    spi_half = 50.0;
    model.line_period = line_period;
    model.core_period = core_period;
    for (int q = 0; q < PORTS; q++) begin
      busy_count[q] = 0;
      idle_count[q] = 0;
      tx_cell[q] = 0;
      plan_label[q] = 0;
      custom_conn[q] = -1;
    end
    $display("[%0t] run %s, seed %0d, core_clk %.3f ns", $realtime, test_name, seed, core_period);

    // clocks, the line clock offset so that its edges never meet the core clock's
    fork
      forever begin
        #(core_period / 2);
        core_clk = 1;
        core_cycles++;
        #(core_period / 2);
        core_clk = 0;
      end
      begin
        #(0.3);
        forever begin
          #(line_period / 2);
          line_clk = 1;
          line_cycles++;
          #(line_period / 2);
          line_clk = 0;
        end
      end
    join_none

    watchdog_ns = (test_name == "multicast") ? 8.0e6 : (test_name inside {"resets", "drops"}) ? 6.0e6 : 4.0e6;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s did not finish within %.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    // stop a run that stalls well before its watchdog, which sign-off's time limit may come first
    fork
      forever begin
        #(STALL_NS / 4);
        if ($realtime - last_progress > STALL_NS) begin
          fail($sformatf("watchdog: run %s made no progress (line command, SPI frame or checkpoint) for %.0f ns", test_name, $realtime - last_progress));
          finish_run();
        end
      end
    join_none

    #0.5;
    started = 1;
    -> start_run;
  end

  // Each run in its own process
  initial begin
    @(start_run);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "throughput") begin
      run_throughput();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "backlog") begin
      run_backlog();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "multicast") begin
      run_multicast();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "ppm") begin
      run_ppm();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "drops") begin
      run_drops();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "spi") begin
      run_spi();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "spi_reset") begin
      run_spi_reset();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "holds") begin
      run_holds();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "sync") begin
      run_sync();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (!(test_name inside {"workload", "throughput", "backlog", "multicast", "ppm", "drops", "spi", "spi_reset", "holds", "resets", "sync"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

endmodule
