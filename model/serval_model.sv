// Cell-level reference model
package serval_model;

  localparam int PORTS = 8;
  localparam int CONNECTIONS = 256;
  localparam int BUFFERS = 1024;
  localparam int CELL_NIBBLES = 128;

  // Outcomes of one ingress cell
  localparam int ACCEPT = 0;
  localparam int INVALID = 1;
  localparam int LIMIT = 2;
  localparam int NO_BUFFER = 3;
  localparam int RUNT = 4;
  localparam int HELD = 5;
  localparam int FLUSH = 6;
  localparam int NONE = 7;

  // Counter vector, in the order of the register map
  localparam int DROP_INVALID = 0;
  localparam int DROP_LIMIT = 1;
  localparam int DROP_NO_BUFFER = 2;
  localparam int DROP_RUNT = 3;
  localparam int DROP_HELD = 4;
  localparam int FLUSHED = 5;
  localparam int RX_CELLS = 6;
  localparam int RX_DROPS = 14;
  localparam int TX_CELLS = 22;
  localparam int CLASS_CELLS = 30;
  localparam int COUNTERS = 34;

  // Register addresses
  localparam logic [14:0] ADDR_ID = 15'h0000;
  localparam logic [14:0] ADDR_CONTROL = 15'h0001;
  localparam logic [14:0] ADDR_STATUS = 15'h0002;
  localparam logic [14:0] ADDR_IRQ_STATUS = 15'h0003;
  localparam logic [14:0] ADDR_IRQ_MASK = 15'h0004;
  localparam logic [14:0] ADDR_FREE_BUFFERS = 15'h0005;
  localparam logic [14:0] ADDR_CONN = 15'h1000;
  localparam logic [14:0] ADDR_QUEUE = 15'h2000;
  localparam logic [14:0] ADDR_DESC = 15'h3000;
  localparam logic [14:0] ADDR_LINK = 15'h4000;
  localparam logic [31:0] ID_VALUE = 32'h53435357;

  // Time the chip may take to carry out a register write, plus sampling margin
  localparam realtime WRITE_LATENCY = 1000.0;

  function automatic logic [14:0] counter_address(int k);
    if (k < 6) return 15'h0008 + 15'(k);
    if (k < 14) return 15'h0010 + 15'(k - 6);
    if (k < 22) return 15'h0018 + 15'(k - 14);
    if (k < 30) return 15'h0020 + 15'(k - 22);
    return 15'h0028 + 15'(k - 30);
  endfunction

  function automatic string counter_name(int k);
    string names[6] = '{"DROP_INVALID", "DROP_LIMIT", "DROP_NO_BUFFER", "DROP_RUNT", "DROP_HELD", "FLUSHED"};
    if (k < 6) return names[k];
    if (k < 14) return $sformatf("RX_CELLS[%0d]", k - 6);
    if (k < 22) return $sformatf("RX_DROPS[%0d]", k - 14);
    if (k < 30) return $sformatf("TX_CELLS[%0d]", k - 22);
    return $sformatf("CLASS_CELLS[%0d]", k - 30);
  endfunction

  function automatic string outcome_name(int o);
    string names[8] = '{"accepted", "invalid", "queue limit", "no buffer", "runt", "held", "flushed", "ignored"};
    return names[o];
  endfunction

  // Build the 512 bits of a cell from its identity
  function automatic logic [511:0] cell_data(int unsigned id, logic [23:0] label, logic [7:0] low);
    logic [511:0] data;
    logic [31:0] x;
    int unsigned chunk;
    data[511:488] = label;
    data[487:480] = low;
    data[479:448] = id;
    x = (id * 32'h9E3779B9) ^ 32'h5EED1234;
    if (x == 0) x = 32'h1;
    for (int w = 13; w >= 0; w--) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      data[32*w +: 32] = x;
    end

    // Zero the label bits of one later chunk in every other cell, since only chunk 0 carries a
    // header and the core must not take such a chunk for the start of an idle cell.
    if (id % 2 == 1) begin
      chunk = 1 + (id / 2) % 7;
      data[511 - 64 * chunk -: 24] = '0;
    end
    return data;
  endfunction

  // One ingress cell and what may become of it
  class serval_cell;
    int unsigned id;
    int          port;
    longint      line_cell;
    logic [23:0] label;
    logic [7:0]  low;
    int          conn;
    int          nibbles;
    longint      start_cycle;
    longint      end_cycle;
    realtime     start_time;
    realtime     end_time;
    int          options[$];
    logic [7:0]  copy_sets[$];
    logic [7:0]  delivered;
    bit          flushable;
    bit          discardable;
    bit          closed;
    bit          certain;
    bit          released;
    bit          unsynced;
    longint      deadline[PORTS];
    longint      sent_cycle[PORTS];
    realtime     sent_time[PORTS];
    int          limit_low;
    int          limit_high;
    bit          map_zero;
    bit          invalid_other;

    function new(int unsigned id, int port, longint line_cell, logic [23:0] label, logic [7:0] low);
      this.id = id;
      this.port = port;
      this.line_cell = line_cell;
      this.label = label;
      this.low = low;
      this.conn = label[7:0];
      this.delivered = 0;
      for (int q = 0; q < PORTS; q++) begin
        deadline[q] = -1;
        sent_cycle[q] = -1;
        sent_time[q] = -1.0;
      end
      limit_low = 1 << 20;
      limit_high = -1;
      map_zero = 0;
    endfunction

    function bit may(int outcome);
      foreach (options[i])
        if (options[i] / 4 == outcome) return 1;
      return 0;
    endfunction

    function void add(int outcome, int class_index = 0);
      int code;
      code = outcome * 4 + class_index;
      foreach (options[i])
        if (options[i] == code) return;
      options.push_back(code);
    endfunction

    function void add_copy_set(logic [7:0] set);
      foreach (copy_sets[i])
        if (copy_sets[i] == set) return;
      copy_sets.push_back(set);
    endfunction

    function logic [7:0] any_copy_set();
      logic [7:0] all;
      all = 0;
      foreach (copy_sets[i]) all |= copy_sets[i];
      return all;
    endfunction

    function logic [7:0] every_copy_set();
      logic [7:0] common;
      common = 8'hFF;
      foreach (copy_sets[i]) common &= copy_sets[i];
      return (copy_sets.size() == 0) ? 8'h00 : common;
    endfunction

    function bit complete();
      foreach (copy_sets[i])
        if (delivered == copy_sets[i]) return 1;
      return 0;
    endfunction

    function string describe();
      string s;
      s = $sformatf("cell %0d (port %0d, line cell %0d, label 0x%06h, options", id, port, line_cell, label);
      foreach (options[i]) s = {s, " ", outcome_name(options[i] / 4)};
      return {s, ")"};
    endfunction
  endclass

  // Counter increments of a set of outcomes: RX_CELLS and RX_DROPS of one port, then the chip-wide ones
  localparam int STATE = 12;
  typedef struct {
    int v[STATE];
  } state_t;

  // Timed change of one control bit
  typedef struct {
    realtime lo;
    realtime hi;
    bit      value;
  } hold_event_t;

  // Shadow of one connection entry and its history
  typedef struct {
    realtime     when;
    bit          written;
    logic [31:0] word0;
    logic [31:0] word1;
  } entry_version_t;

  // Scoreboard and reference model
  class serval_scoreboard;
    int          errors;
    int          max_errors = 300;
    realtime     line_period = 20.0;
    realtime     core_period = 10.0;
    realtime     boundary_reference = -1.0;
    realtime     used_time[$];
    int          used_value[$];

    // table and registers
    entry_version_t entry_history[CONNECTIONS][$];
    logic [31:0] staged_word0;
    bit          core_hold;
    bit          line_hold;
    hold_event_t core_events[$];
    hold_event_t line_events[$];
    realtime     reset_release;

    // cells
    serval_cell  cells[int unsigned];
    serval_cell  window[$];
    serval_cell  staging[$];
    serval_cell  pending[CONNECTIONS][PORTS][$];
    int          maybe_held[CONNECTIONS];
    realtime     stop_latest[CONNECTIONS][$];
    serval_cell  maybe_list[CONNECTIONS][$];
    int          maybe_used;
    logic [7:0]  copy_set_now[CONNECTIONS][$];
    longint      last_key[CONNECTIONS][PORTS];
    longint      last_service[CONNECTIONS][PORTS];
    bit          queue_to_read[CONNECTIONS];

    // counters
    logic [31:0] base[COUNTERS];
    logic [31:0] base_light[6];
    serval_cell  long_window[$];
    int          tx_allowance[PORTS];
    int          tx_window[PORTS];
    bit          any_drop;
    bit          any_runt;
    bit          flush_seen;
    bit          no_buffer_seen;
    bit          buffer_pressure;

    // checks that only some runs enable
    bit          check_latency;
    bit          check_round_robin;
    int          deliveries;
    int          idle_cells;

    function new();
      errors = 0;
      reset(0.0);
    endfunction

    // Print the first few errors of each kind, count the rest
    int          kind_count[string];

    function void fail(string message);
      string kind;
      int depth;
      kind = "";
      depth = 0;
      for (int i = 0; i < message.len() && kind.len() < 64; i++) begin
        if (message[i] == "(") depth++;
        if (depth == 0 && !(message[i] inside {["0":"9"]})) kind = {kind, message.substr(i, i)};
        if (message[i] == ")" && depth > 0) depth--;
      end
      errors++;
      if (!kind_count.exists(kind)) kind_count[kind] = 0;
      kind_count[kind]++;
      if (kind_count[kind] <= 3) $display("[%0t] BENCH ERROR %s", $realtime, message);
      if (kind_count[kind] == 3) $display("[%0t] further errors of this kind are counted only", $realtime);
    endfunction

    function void summary();
      foreach (kind_count[k]) $display("  %0d errors like: %s", kind_count[k], k);
    endfunction

    // State after rst_n; entries become unwritten, cells in flight are lost
    function void reset(realtime release_time);
      entry_version_t v;
      foreach (cells[id]) cells[id].closed = 1;
      window.delete();
      staging.delete();
      for (int c = 0; c < CONNECTIONS; c++) begin
        v.when = release_time;
        v.written = 0;
        v.word0 = 0;
        v.word1 = 0;
        entry_history[c].delete();
        entry_history[c].push_back(v);
        maybe_held[c] = 0;
        stop_latest[c].delete();
        maybe_list[c].delete();
        copy_set_now[c].delete();
        queue_to_read[c] = 0;
        for (int q = 0; q < PORTS; q++) begin
          pending[c][q].delete();
          last_key[c][q] = -1;
          last_service[c][q] = -1;
        end
      end
      for (int q = 0; q < PORTS; q++) begin
        tx_allowance[q] = 0;
        tx_window[q] = 0;
      end
      for (int k = 0; k < COUNTERS; k++) base[k] = 0;
      for (int k = 0; k < 6; k++) base_light[k] = 0;
      long_window.delete();
      maybe_used = 0;
      used_time.delete();
      used_value.delete();
      core_hold = 1;
      line_hold = 0;
      core_events.delete();
      line_events.delete();
      reset_release = release_time;
      any_drop = 0;
      any_runt = 0;
      no_buffer_seen = 0;
      buffer_pressure = 0;
    endfunction

    // Entry as stored at a time
    function entry_version_t entry_at(int c, realtime t);
      entry_version_t v;
      v = entry_history[c][0];
      foreach (entry_history[c][i])
        if (entry_history[c][i].when <= t) v = entry_history[c][i];
      return v;
    endfunction

    function entry_version_t entry_now(int c);
      return entry_history[c][entry_history[c].size() - 1];
    endfunction

    // Register write as seen by the chip at its 48th SCLK edge. A line hold change takes effect
    // at the egress cell boundary given, or else at the first boundary after the write has taken
    // effect, which is one of two boundaries.
    function void spi_write(logic [14:0] address, logic [31:0] data, realtime when, realtime boundary = -1.0);
      entry_version_t v;
      hold_event_t e;
      if (address == ADDR_CONTROL) begin
        if (data[0] != core_hold) begin
          e.lo = when;
          e.hi = when + WRITE_LATENCY;
          e.value = data[0];
          core_events.push_back(e);
          core_hold = data[0];
          if (data[0]) begin
            mark_flushable();
            for (int c = 0; c < CONNECTIONS; c++) queue_to_read[c] = 0;
          end else begin
            clear_queues();
          end
          end_strict_checks();
        end
        if (data[1] != line_hold) begin
          if (boundary >= 0.0) begin
            e.lo = boundary;
            e.hi = boundary;
          end else begin
            e.lo = next_boundary(when);
            e.hi = next_boundary(when + WRITE_LATENCY);
          end
          e.value = data[1];
          line_events.push_back(e);
          line_hold = data[1];
          if (data[1]) mark_discardable();
          end_strict_checks();
        end
        reconsider(when);
      end else if (address >= ADDR_CONN && address < ADDR_CONN + 15'h200) begin
        if (!address[0]) begin
          staged_word0 = data;
        end else begin
          v.when = when;
          v.written = 1;
          v.word0 = staged_word0 & 32'h00FF_FFFF;
          v.word1 = data & 32'h83FF_03FF;
          entry_history[address[8:1]].push_back(v);
        end
      end
    endfunction

    // Egress cell boundaries, as the rising edge that launches the first nibble
    function void note_boundary(realtime t);
      boundary_reference = t;
    endfunction

    function realtime next_boundary(realtime t);
      realtime cell_time;
      real steps;
      cell_time = CELL_NIBBLES * line_period;
      if (boundary_reference < 0.0) return t;
      steps = (t - boundary_reference) / cell_time;
      if (steps <= 0.0) return boundary_reference;
      return boundary_reference + $ceil(steps - 1.0e-6) * cell_time;
    endfunction

    function void end_strict_checks();
      for (int c = 0; c < CONNECTIONS; c++)
        for (int q = 0; q < PORTS; q++)
          last_service[c][q] = -1;
      check_latency = 0;
    endfunction

    function void mark_flushable();
      foreach (window[i])
        if (!window[i].complete() && (window[i].may(ACCEPT) || window[i].options.size() == 0)) begin
          window[i].flushable = 1;
          window[i].certain = 0;
        end
      for (int c = 0; c < CONNECTIONS; c++)
        for (int q = 0; q < PORTS; q++)
          pending[c][q].delete();
    endfunction

    function void mark_discardable();
      foreach (window[i])
        if (!window[i].complete()) begin
          window[i].discardable = 1;
          window[i].certain = 0;
        end
      foreach (staging[i]) staging[i].discardable = 1;
      for (int c = 0; c < CONNECTIONS; c++)
        for (int q = 0; q < PORTS; q++)
          pending[c][q].delete();
      for (int q = 0; q < PORTS; q++) tx_allowance[q]++;
    endfunction

    // Cells received whole just before the model learnt of a hold change may still be affected
    // by it, so their outcomes are widened
    function void reconsider(realtime when);
      serval_cell nearby[$];
      foreach (window[i]) if (window[i].end_time >= when - 240.0 * core_period - line_period) nearby.push_back(window[i]);
      foreach (staging[i]) nearby.push_back(staging[i]);
      foreach (nearby[i]) begin
        int option_count;
        option_count = nearby[i].options.size();
        add_hold_outcomes(nearby[i]);
        if (nearby[i].options.size() != option_count) nearby[i].certain = 0;
      end
    endfunction

    // Which of normal, held, runt and ignored the holds leave open for a cell_time. A core hold
    // reaches the core within 1 us of the write, resets the switching logic at most three egress
    // cell times after it, and releases it within 1 us of the clear but not before that reset.
    // A line hold takes effect at a boundary, cuts a cell with more than 16 nibbles as a runt
    // and ignores a shorter one, and ingress ports accept from the first rx_sync after release.
    function void hold_outcomes(serval_cell x, output bit normal, output bit held, output bit runt, output bit none);
      realtime s;
      realtime e;
      realtime judge;
      realtime cell_time;
      bit core_hit;
      bit core_normal;
      bit core_held;
      bit core_runt;
      bit core_none;
      bit line_hit;
      bit line_normal;
      bit line_runt;
      bit line_none;
      s = x.start_time;
      e = x.end_time;
      judge = 240.0 * core_period;
      cell_time = CELL_NIBBLES * line_period;
      {core_hit, core_normal, core_held, core_runt, core_none} = 0;
      {line_hit, line_normal, line_runt, line_none} = 0;

      // core hold periods; the state after rst_n is the first
      for (int k = 0; 2 * k - 1 < int'(core_events.size()); k++) begin
        realtime reach_lo;
        realtime reach_hi;
        realtime reset_lo;
        realtime reset_hi;
        realtime clear_lo;
        realtime clear_hi;
        if (k == 0) begin
          reach_lo = reset_release;
          reach_hi = reset_release;
          reset_lo = reset_release;
          reset_hi = reset_release;
        end else begin
          reach_lo = core_events[2 * k - 1].lo;
          reach_hi = core_events[2 * k - 1].hi;
          reset_lo = reach_lo;
          reset_hi = reach_lo + 3.0 * cell_time;
        end
        if (2 * k < core_events.size()) begin
          clear_lo = core_events[2 * k].lo;
          clear_hi = core_events[2 * k].hi;
          if (clear_hi < reset_hi) clear_hi = reset_hi;
        end else begin
          clear_lo = 1.0e18;
          clear_hi = 1.0e18;
        end
        if (k > 0 && e < reach_lo - judge) continue;
        if (s >= clear_hi) continue;
        core_hit = 1;
        if (s >= clear_lo) core_normal = 1;
        if (k == 0) begin
          core_none = 1;
          continue;
        end
        if (e < reach_hi) core_normal = 1;
        if (e >= reach_lo - judge && e < reset_hi) core_held = 1;
        if (s < reset_hi && e > reset_lo) core_runt = 1;
        if (reset_lo <= s + 6 * line_period) core_none = 1;
        if (core_normal && e < reset_hi) x.flushable = 1;
      end

      // line hold periods
      for (int k = 0; 2 * k < int'(line_events.size()); k++) begin
        realtime release_lo;
        realtime release_hi;
        if (2 * k + 1 < line_events.size()) begin
          release_lo = line_events[2 * k + 1].lo;
          release_hi = line_events[2 * k + 1].hi;
        end else begin
          release_lo = 1.0e18;
          release_hi = 1.0e18;
        end
        if (e < line_events[2 * k].hi - 0.5 * line_period && x.nibbles == CELL_NIBBLES) x.discardable = 1;
        if (e < line_events[2 * k].lo - 0.5 * line_period) continue;
        if (s > release_hi + 0.5 * line_period) continue;
        line_hit = 1;
        for (realtime b = line_events[2 * k].lo; b <= line_events[2 * k].hi + 1.0; b += cell_time) begin
          real d;
          int arrived_low;
          int arrived_high;
          d = (b - s) / line_period;
          arrived_low = (d - 0.25 <= 0.0) ? 0 : int'($ceil(d - 0.25));
          arrived_high = (d + 0.25 < 0.0) ? 0 : int'($floor(d + 0.25)) + 1;
          if (arrived_low > x.nibbles) arrived_low = x.nibbles;
          if (arrived_high > x.nibbles) arrived_high = x.nibbles;
          for (int n = arrived_low; n <= arrived_high; n++) begin
            if (n >= x.nibbles) line_normal = 1;
            else if (n <= 16) line_none = 1;
            else line_runt = 1;
          end
        end
        if (s >= release_lo - 0.5 * line_period) line_normal = 1;
      end

      if (!core_hit) core_normal = 1;
      if (!line_hit) line_normal = 1;
      normal = core_normal && line_normal;
      held = core_held && line_normal;
      runt = (core_runt && (line_normal || line_runt)) || (line_runt && (core_normal || core_held || core_runt));
      none = core_none || line_none;
    endfunction

    // Add the outcomes that holds allow; a normal cell keeps the ones it has
    function void add_hold_outcomes(serval_cell x);
      bit normal;
      bit held;
      bit runt;
      bit none;
      hold_outcomes(x, normal, held, runt, none);
      if (held) x.add(x.nibbles == CELL_NIBBLES ? HELD : RUNT);
      if (runt) x.add(RUNT);
      if (none) x.add(NONE);
    endfunction
    // Outcomes of a cell received whole, from the table as stored around its end. A port map of
    // 0 makes the cell invalid only while the connection holds no cells, and a port runs out of
    // buffers only when every buffer is taken by held cells, cells in reception or waiting to be
    // judged (one of each per port) and the spares of the other ports, as at its last refill.
    function void normal_outcomes(serval_cell x);
      entry_version_t versions[$];
      entry_version_t v;
      realtime lo;
      realtime hi;
      int used;
      lo = x.end_time - 4 * line_period;
      hi = x.end_time + WRITE_LATENCY + 4 * line_period;
      versions.push_back(entry_at(x.conn, lo - WRITE_LATENCY));
      foreach (entry_history[x.conn][i])
        if (entry_history[x.conn][i].when > lo - WRITE_LATENCY && entry_history[x.conn][i].when <= hi)
          versions.push_back(entry_history[x.conn][i]);
      used = used_before(x.start_time - 120.0 * core_period);
      void'(held_at(x.conn, x.end_time));
      foreach (versions[i]) begin
        int limit;
        bit usable;
        v = versions[i];
        limit = v.word1[25:16];
        usable = v.written && v.word1[31];
        if (!usable) x.invalid_other = 1;
        if (usable && v.word1[7:0] == 0) begin
          x.map_zero = 1;
          if (maybe_held[x.conn] == 0) usable = 0;
          else x.add(INVALID);
        end
        if (!usable) begin
          x.add(INVALID);
        end else begin
          if (limit < x.limit_low) x.limit_low = limit;
          if (limit > x.limit_high) x.limit_high = limit;
          if (limit == 0) begin
            x.add(LIMIT);
          end else begin
            x.add(ACCEPT, v.word1[9:8]);
            if (maybe_held[x.conn] == 0) begin
              x.add_copy_set(v.word1[7:0]);
            end else begin
              foreach (copy_set_now[x.conn][k]) x.add_copy_set(copy_set_now[x.conn][k]);
              if (v.word1[7:0] != 0) x.add_copy_set(v.word1[7:0]);
            end
          end
          if (used >= BUFFERS - 3 * PORTS) begin
            x.add(NO_BUFFER);
            buffer_pressure = 1;
          end
        end
      end
    endfunction

    // Most buffers that possibly accepted cells held at any time from t on
    function int used_before(realtime t);
      int most;
      most = maybe_used;
      foreach (used_time[i])
        if (used_time[i] >= t || i == used_time.size() - 1 || used_time[i + 1] > t)
          if (used_value[i] > most) most = used_value[i];
      return most;
    endfunction

    // Cell that the bench finished sending on an ingress port
    function void received(serval_cell x);
      bit normal;
      bit held;
      bit runt;
      bit none;
      x.options.delete();
      x.copy_sets.delete();
      if (x.unsynced) begin
        x.add(NONE);
        staging.push_back(x);
        return;
      end
      hold_outcomes(x, normal, held, runt, none);
      if (normal) begin
        if (x.nibbles == CELL_NIBBLES) begin
          normal_outcomes(x);
        end else begin
          x.add(RUNT);
          if (x.nibbles < 6) x.add(NONE);
        end
      end
      if (held) x.add(x.nibbles == CELL_NIBBLES ? HELD : RUNT);
      if (runt) x.add(RUNT);
      if (none) x.add(NONE);
      staging.push_back(x);
    endfunction

    // Cells of one line cell on one connection may be accepted in any order, so the queue
    // limit is judged for the group once every port's cell is known
    function void line_cell_done();
      foreach (staging[i]) begin
        serval_cell x;
        int group;
        entry_version_t v;
        x = staging[i];
        if (!x.may(ACCEPT)) continue;
        group = 0;
        foreach (staging[j])
          if (staging[j].conn == x.conn && staging[j].may(ACCEPT)) group++;
        foreach (x.options[k])
          if (x.options[k] / 4 == ACCEPT) begin
            int held;
            held = held_at(x.conn, x.end_time);
            v = entry_at(x.conn, x.end_time + WRITE_LATENCY);
            if (held + group - 1 >= int'(v.word1[25:16])) x.add(LIMIT);
            v = entry_at(x.conn, x.end_time - 4 * line_period);
            if (held + group - 1 >= int'(v.word1[25:16])) x.add(LIMIT);
            break;
          end
      end

      foreach (staging[i]) begin
        serval_cell x;
        x = staging[i];
        x.certain = (x.options.size() == 1 && x.options[0] / 4 == ACCEPT && x.copy_sets.size() == 1
                     && !x.flushable && !x.discardable);
        if (x.may(ACCEPT)) begin
          maybe_held[x.conn]++;
          maybe_used++;
          if (!x.certain) maybe_list[x.conn].push_back(x);
          if (x.copy_sets.size() == 1) begin
            copy_set_now[x.conn].delete();
            copy_set_now[x.conn].push_back(x.copy_sets[0]);
          end else begin
            foreach (x.copy_sets[k]) begin
              bit found;
              found = 0;
              foreach (copy_set_now[x.conn][m]) if (copy_set_now[x.conn][m] == x.copy_sets[k]) found = 1;
              if (!found) copy_set_now[x.conn].push_back(x.copy_sets[k]);
            end
          end
        end
        if (x.certain)
          for (int q = 0; q < PORTS; q++)
            if (x.copy_sets[0][q]) begin
              int sharing;
              sharing = 0;
              foreach (staging[j]) if (staging[j].any_copy_set()[q]) sharing++;
              pending[x.conn][q].push_back(x);
              if (check_latency && sharing == 1) x.deadline[q] = x.end_cycle + 4 * CELL_NIBBLES;
            end
        cells[x.id] = x;
        window.push_back(x);
      end
      if (staging.size() > 0) begin
        used_time.push_back(staging[0].end_time);
        used_value.push_back(maybe_used);
        while (used_time.size() > 8) begin
          void'(used_time.pop_front());
          void'(used_value.pop_front());
        end
      end
      staging.delete();
    endfunction

    // Labels that a copy sent at time t may carry. The copy is scheduled after its cell was
    // received whole, and a write before that may still be taking effect.
    function bit label_allowed(serval_cell x, logic [23:0] label, realtime t);
      entry_version_t v;
      v = entry_at(x.conn, x.end_time - WRITE_LATENCY);
      if (v.word0[23:0] == label) return 1;
      foreach (entry_history[x.conn][i])
        if (entry_history[x.conn][i].when > x.end_time - WRITE_LATENCY && entry_history[x.conn][i].when < t
            && entry_history[x.conn][i].word0[23:0] == label) return 1;
      return 0;
    endfunction

    function bit label_stale(serval_cell x, logic [23:0] label, realtime t);
      entry_version_t v;
      v = entry_at(x.conn, t - WRITE_LATENCY - 8 * CELL_NIBBLES * line_period);
      return (v.when > x.end_time && v.word0[23:0] != label);
    endfunction

    // Egress cell that the bench received on port q
    function void transmitted(int q, logic [511:0] data, longint start_cycle, realtime start_time);
      serval_cell x;
      int unsigned id;
      logic [511:0] expected;
      if (data == 0) begin
        idle_cells++;
        return;
      end
      if (data[511:488] == 0) begin
        fail($sformatf("port %0d sent a cell with label 0 that is not an idle cell (%h)", q, data[511:448]));
        return;
      end
      id = data[479:448];
      if (!cells.exists(id)) begin
        fail($sformatf("port %0d sent a cell that was never received or is corrupt (label 0x%06h, word %h)", q, data[511:488], data[479:448]));
        return;
      end
      x = cells[id];
      expected = cell_data(x.id, x.label, x.low);
      if (data[487:0] != expected[487:0]) begin
        fail($sformatf("port %0d sent cell %0d with corrupt contents", q, id));
        return;
      end
      deliveries++;
      tx_window[q]++;
      if (x.closed) begin
        fail($sformatf("port %0d sent %s after it was accounted for or lost in reset", q, x.describe()));
        return;
      end
      if (!x.may(ACCEPT) && !x.may(FLUSH) && !x.flushable) begin
        fail($sformatf("port %0d sent %s, which must not be accepted", q, x.describe()));
        return;
      end
      if (!x.any_copy_set()[q]) begin
        fail($sformatf("port %0d sent %s, which is not in its copy set %b", q, x.describe(), x.any_copy_set()));
        return;
      end
      if (x.delivered[q]) begin
        fail($sformatf("port %0d sent %s twice", q, x.describe()));
        return;
      end
      x.delivered[q] = 1;
      x.sent_cycle[q] = start_cycle;
      x.sent_time[q] = start_time;

      // a copy that starts after the last core hold was cleared shows that its connection has
      // accepted since, so the cell count in QUEUE is valid
      if (!core_hold && core_events.size() > 0 && start_time > core_events[core_events.size() - 1].lo)
        queue_to_read[x.conn] = 1;
      check_core_hold_idle(q, x, start_time);
      if (!label_allowed(x, data[511:488], start_time))
        fail($sformatf("port %0d sent %s with label 0x%06h, expected 0x%06h", q, x.describe(), data[511:488], entry_at(x.conn, x.end_time).word0[23:0]));
      else if (label_stale(x, data[511:488], start_time))
        fail($sformatf("port %0d sent %s with the old label 0x%06h long after NEW_LABEL changed", q, x.describe(), data[511:488]));
      if (start_cycle <= x.end_cycle)
        fail($sformatf("port %0d started %s %0d line cycles after it was received whole, not at a boundary after that", q, x.describe(), start_cycle - x.end_cycle));
      if (x.deadline[q] >= 0 && start_cycle > x.deadline[q] && !other_waiting(q, x))
        fail($sformatf("port %0d started %s %0d line cycles after it was received whole with no other copy waiting, more than four cell times", q, x.describe(), start_cycle - x.end_cycle));
      if (x.line_cell < last_key[x.conn][q])
        fail($sformatf("port %0d sent %s out of order: line cell %0d was already sent for connection %0d", q, x.describe(), last_key[x.conn][q], x.conn));
      else
        last_key[x.conn][q] = x.line_cell;

      // earlier cells of the connection that were certainly accepted must have gone first
      if (x.certain) begin
        while (pending[x.conn][q].size() > 0 && pending[x.conn][q][0].delivered[q]) void'(pending[x.conn][q].pop_front());
        foreach (pending[x.conn][q][i]) begin
          if (pending[x.conn][q][i].line_cell < x.line_cell && !pending[x.conn][q][i].delivered[q]) begin
            fail($sformatf("port %0d sent %s before %s of the same connection", q, x.describe(), pending[x.conn][q][i].describe()));
            pending[x.conn][q][i].delivered[q] = 1;
          end
        end
        if (check_round_robin) round_robin(q, x, start_cycle);
      end
      if (x.complete()) release_cell(x, start_time - line_period / 2 + CELL_NIBBLES * line_period + 480.0 * core_period);

      // an earlier cell of the connection that was not sent here was not accepted
      while (maybe_list[x.conn].size() > 0 && maybe_list[x.conn][0].line_cell < x.line_cell) begin
        serval_cell y;
        y = maybe_list[x.conn].pop_front();
        if (y.delivered == 0 && y.every_copy_set()[q]) release_cell(y);
      end
    endfunction

    // A cell sent whole may count against its limit until the latest stop time given, 480 core
    // cycles after its last copy has left tx_data. A cell never accepted stops at once.
    function void release_cell(serval_cell x, realtime stop = -1.0);
      if (x.released) return;
      x.released = 1;
      if (stop >= 0.0) stop_latest[x.conn].push_back(stop);
      else if (maybe_held[x.conn] > 0) maybe_held[x.conn]--;
      if (maybe_used > 0) maybe_used--;
    endfunction

    // Cells that the connection may hold when a cell received whole at t is judged
    function int held_at(int c, realtime t);
      realtime kept[$];
      foreach (stop_latest[c][i]) begin
        if (stop_latest[c][i] >= t) kept.push_back(stop_latest[c][i]);
        else if (maybe_held[c] > 0) maybe_held[c]--;
      end
      stop_latest[c] = kept;
      return maybe_held[c];
    endfunction

    // A connection waiting since before another one's last turn must be served before its next
    // turn. A connection served since that turn has had its own, whichever of its cells went.
    function void round_robin(int q, serval_cell x, longint start_cycle);
      longint previous;
      previous = last_service[x.conn][q];
      last_service[x.conn][q] = start_cycle;
      if (previous < 0) return;
      for (int c = 0; c < CONNECTIONS; c++) begin
        if (c == x.conn || last_service[c][q] > previous) continue;
        foreach (pending[c][q][i]) begin
          if (pending[c][q][i].delivered[q]) continue;
          if (pending[c][q][i].end_cycle + 8 * CELL_NIBBLES <= previous)
            fail($sformatf("port %0d served connection %0d twice while connection %0d waited with %s", q, x.conn, c, pending[c][q][i].describe()));
          break;
        end
      end
    endfunction

    // Deadline check at each egress cell boundary
    function void check_deadlines(longint cycle);
      if (!check_latency) return;
      foreach (window[i])
        for (int q = 0; q < PORTS; q++)
          if (window[i].deadline[q] >= 0 && !window[i].delivered[q] && cycle > window[i].deadline[q]) begin
            if (!other_waiting(q, window[i]))
              fail($sformatf("port %0d has not started %s within four cell times with no other copy waiting", q, window[i].describe()));
            window[i].deadline[q] = -1;
          end
    endfunction

    // Whether another copy for port q had been received whole and had not started when x was
    // received whole. A copy that is being sent is not waiting; one not yet sent may be.
    function bit other_waiting(int q, serval_cell x);
      foreach (window[i]) begin
        serval_cell y;
        y = window[i];
        if (y == x || y.end_cycle > x.end_cycle || !y.any_copy_set()[q]) continue;
        if (y.delivered[q] && y.sent_cycle[q] > x.end_cycle) return 1;
        if (!y.delivered[q] && (y.may(ACCEPT) || y.flushable)) return 1;
      end
      return 0;
    endfunction

    // After a core hold has reached the core no decision is made, so no copy starts later than
    // the first egress boundary after that until the hold is cleared
    function void check_core_hold_idle(int q, serval_cell x, realtime start_time);
      for (int k = 1; 2 * k - 1 < int'(core_events.size()); k++) begin
        realtime clear_time;
        clear_time = (2 * k < core_events.size()) ? core_events[2 * k].lo : 1.0e18;
        if (start_time > core_events[2 * k - 1].hi + CELL_NIBBLES * line_period && start_time < clear_time)
          fail($sformatf("port %0d started %s %.0f ns after CORE_HOLD was written, past the first boundary after the hold reached the core",
                         q, x.describe(), start_time - core_events[2 * k - 1].lo));
      end
    endfunction

    // Cells that may still leave the chip
    function int outstanding();
      int n;
      n = 0;
      foreach (window[i])
        if (window[i].certain && !window[i].complete()) n++;
      return n;
    endfunction

    // Outcomes that fit what left the chip
    function void observed_options(serval_cell x, ref int result[$]);
      bit full;
      bit partial;
      result.delete();
      full = x.complete();
      partial = (x.delivered != 0) && !full;
      foreach (x.options[i]) begin
        int o;
        o = x.options[i] / 4;
        if (full && o == ACCEPT) result.push_back(x.options[i]);
        if (partial && o == ACCEPT && x.discardable) result.push_back(x.options[i]);
        if (x.delivered == 0 && o != ACCEPT) result.push_back(x.options[i]);
        if (x.delivered == 0 && o == ACCEPT && x.discardable) result.push_back(x.options[i]);
      end
      if ((partial || x.delivered == 0) && x.flushable)
        foreach (x.options[i])
          if (x.options[i] / 4 == ACCEPT) result.push_back(FLUSH * 4 + x.options[i] % 4);
    endfunction

    // Counter increments of one outcome for a cell from ingress port p
    function void increments(int code, int p, ref int vector[COUNTERS]);
      int o;
      int k;
      o = code / 4;
      k = code % 4;
      for (int i = 0; i < COUNTERS; i++) vector[i] = 0;
      case (o)
        ACCEPT: begin vector[RX_CELLS + p] = 1; vector[CLASS_CELLS + k] = 1; end
        INVALID: begin vector[RX_CELLS + p] = 1; vector[RX_DROPS + p] = 1; vector[DROP_INVALID] = 1; end
        LIMIT: begin vector[RX_CELLS + p] = 1; vector[RX_DROPS + p] = 1; vector[DROP_LIMIT] = 1; end
        NO_BUFFER: begin vector[RX_CELLS + p] = 1; vector[RX_DROPS + p] = 1; vector[DROP_NO_BUFFER] = 1; end
        RUNT: begin vector[RX_DROPS + p] = 1; vector[DROP_RUNT] = 1; end
        HELD: begin vector[RX_CELLS + p] = 1; vector[RX_DROPS + p] = 1; vector[DROP_HELD] = 1; end
        FLUSH: begin vector[RX_CELLS + p] = 1; vector[CLASS_CELLS + k] = 1; vector[FLUSHED] = 1; end
        default: ;
      endcase
    endfunction

    // A copy lost to a line hold: its cell was certainly accepted and sent elsewhere or nowhere
    function bit lost_on(serval_cell x, int q);
      bit only_accept;
      if (!x.discardable || x.flushable || x.delivered[q] || !x.every_copy_set()[q]) return 0;
      only_accept = (x.options.size() > 0);
      foreach (x.options[i]) if (x.options[i] / 4 != ACCEPT) only_accept = 0;
      return (x.delivered != 0 || only_accept);
    endfunction

    // Each line hold may cost each port the one copy in read-out at the boundary where it took
    // effect. That copy was received whole before the boundary and was the oldest of its
    // connection still to be sent there, so the copies sent before it on the port are older and
    // those sent after it newer.
    function void check_losses(string where);
      for (int q = 0; q < PORTS; q++) begin
        serval_cell lost[$];
        realtime earliest[$];
        realtime latest[$];
        bit taken[$];
        foreach (window[i]) if (lost_on(window[i], q)) lost.push_back(window[i]);
        if (lost.size() == 0) continue;
        for (int k = 0; 2 * k < int'(line_events.size()); k++) taken.push_back(0);
        foreach (lost[i]) begin
          realtime low;
          realtime high;
          low = lost[i].end_time;
          high = 1.0e18;
          foreach (window[j]) begin
            serval_cell y;
            y = window[j];
            if (y.conn != lost[i].conn || !y.delivered[q]) continue;
            if (y.line_cell < lost[i].line_cell && y.sent_time[q] > low) low = y.sent_time[q];
            if (y.line_cell > lost[i].line_cell && y.sent_time[q] < high) high = y.sent_time[q];
          end
          earliest.push_back(low);
          latest.push_back(high);
        end

        // match each lost copy to its own hold, the tightest first
        for (int n = 0; n < lost.size(); n++) begin
          int pick;
          int hold;
          pick = -1;
          foreach (lost[i])
            if (lost[i] != null && (pick < 0 || latest[i] < latest[pick])) pick = i;
          hold = -1;
          for (int k = 0; k < taken.size() && hold < 0; k++)
            if (!taken[k] && line_events[2 * k].hi > earliest[pick] && line_events[2 * k].lo <= latest[pick]) hold = k;
          if (hold < 0)
            fail($sformatf("%s: port %0d never sent its copy of %s, and no line hold of its own could have discarded it in read-out",
                           where, q, lost[pick].describe()));
          else
            taken[hold] = 1;
          lost[pick] = null;
        end
      end
    endfunction

    function void remove_outcome(serval_cell x, int outcome);
      int kept[$];
      foreach (x.options[i]) if (x.options[i] / 4 != outcome) kept.push_back(x.options[i]);
      x.options = kept;
    endfunction

    // Judge each line cell's cells of a connection against the cells that it held then. A cell
    // is judged within 240 core cycles after it was received whole. An earlier cell stops
    // counting between the start of its last copy on tx_data and 480 core cycles after that copy
    // has left, that is a cell time after its start.
    function void check_judgement(string where);
      bit seen[string];
      realtime judge;
      realtime cell_time;
      judge = 240.0 * core_period;
      cell_time = CELL_NIBBLES * line_period;
      foreach (window[i]) begin
        serval_cell x;
        serval_cell group[$];
        string key;
        int held_low;
        int held_high;
        int size_low;
        int limit_low;
        int limit_high;
        int expect_low;
        int expect_high;
        int accepted_low;
        int accepted_high;
        x = window[i];
        if (!x.may(ACCEPT) && !x.map_zero) continue;
        key = $sformatf("%0d,%0d", x.conn, x.line_cell);
        if (seen.exists(key)) continue;
        seen[key] = 1;

        // cells of the connection from earlier line cells that it may hold
        held_low = 0;
        held_high = 0;
        foreach (window[j]) begin
          serval_cell y;
          realtime last_start;
          bit sure;
          bit maybe;
          y = window[j];
          if (y.conn != x.conn || y.line_cell >= x.line_cell) continue;
          sure = (y.delivered != 0);
          maybe = sure || (y.may(ACCEPT) && (y.discardable || y.flushable));
          if (!maybe) continue;
          last_start = -1.0e18;
          for (int q = 0; q < PORTS; q++) if (y.delivered[q] && y.sent_time[q] - 0.5 * line_period > last_start) last_start = y.sent_time[q] - 0.5 * line_period;

          // a copy lost in read-out may have been the last, so only a cell sent whole is sure
          if (y.complete() && last_start > x.end_time + judge) held_low++;
          if (!y.complete() || last_start + cell_time + 480.0 * core_period >= x.end_time) held_high++;
        end

        // a port map of 0 leaves the cell invalid only while the connection is empty
        if (x.map_zero && !x.invalid_other) begin
          foreach (window[j])
            if (window[j].conn == x.conn && window[j].line_cell == x.line_cell && window[j].map_zero) begin
              if (held_low > 0) remove_outcome(window[j], INVALID);
              if (held_high == 0 && window[j].delivered != 0)
                fail($sformatf("%s: %s was sent although its port map was 0 and its connection held no cells", where, window[j].describe()));
              else if (held_high == 0)
                remove_outcome(window[j], ACCEPT);
            end
          continue;
        end

        // the number accepted of the group against the limit
        size_low = 0;
        limit_low = 1 << 20;
        limit_high = -1;
        accepted_low = 0;
        accepted_high = 0;
        foreach (window[j]) begin
          serval_cell z;
          bit judged;
          z = window[j];
          if (z.conn != x.conn || z.line_cell != x.line_cell || !z.may(ACCEPT)) continue;
          group.push_back(z);
          judged = 1;
          foreach (z.options[k]) if (!(z.options[k] / 4 inside {ACCEPT, LIMIT})) judged = 0;
          if (judged) size_low++;
          if (z.limit_low < limit_low) limit_low = z.limit_low;
          if (z.limit_high > limit_high) limit_high = z.limit_high;
          if (z.delivered != 0) accepted_low++;
          if (z.delivered != 0 || z.discardable || z.flushable) accepted_high++;
        end
        if (group.size() == 0 || limit_high < 0) continue;
        expect_low = limit_low - held_high;
        if (expect_low < 0) expect_low = 0;
        if (expect_low > size_low) expect_low = size_low;
        expect_high = limit_high - held_low;
        if (expect_high < 0) expect_high = 0;
        if (expect_high > group.size()) expect_high = group.size();
        if (accepted_low > expect_high)
          fail($sformatf("%s: connection %0d accepted %0d of its %0d cells of line cell %0d while it held %0d to %0d cells, limit %0d, so at most %0d",
                         where, x.conn, accepted_low, group.size(), x.line_cell, held_low, held_high, limit_high, expect_high));
        if (accepted_high < expect_low)
          fail($sformatf("%s: connection %0d accepted %0d of its %0d cells of line cell %0d while it held %0d to %0d cells, limit %0d, so at least %0d",
                         where, x.conn, accepted_high, group.size(), x.line_cell, held_low, held_high, limit_low, expect_low));
        if (group.size() == 1 && accepted_high == 0 && held_high < limit_low) remove_outcome(x, LIMIT);
      end
    endfunction

    // Check every counter against the cells sent since the last checkpoint
    function void reconcile(logic [31:0] value[COUNTERS], string where, bit full = 1);
      int residual[COUNTERS];
      int vector[COUNTERS];
      int options[$];
      state_t low;
      state_t high;
      bit found;

      serval_cell checked[$];
      logic [5:0] masks[$];
      bit frees[$];

      // a light checkpoint reads the chip-wide drop counters only
      check_judgement(where);
      check_losses(where);
      checked = window;
      if (full) foreach (long_window[i]) checked.push_front(long_window[long_window.size() - 1 - i]);
      for (int k = 0; k < COUNTERS; k++) residual[k] = int'(value[k] - base[k]);
      if (!full) for (int k = 0; k < 6; k++) residual[k] = int'(value[k] - base_light[k]);

      // copies read out against copies seen
      for (int q = 0; q < PORTS && full; q++) begin
        int n;
        int lost;
        int open;
        n = residual[TX_CELLS + q] - tx_window[q];
        lost = 0;
        open = 0;
        foreach (checked[i]) begin
          if (lost_on(checked[i], q)) lost++;
          else if (checked[i].discardable && !checked[i].delivered[q] && checked[i].any_copy_set()[q] && checked[i].may(ACCEPT)) open++;
        end
        if (n < lost || n > tx_allowance[q] || n > lost + open)
          fail($sformatf("%s: TX_CELLS[%0d] rose by %0d, but %0d copies were sent and %0d to %0d were read out and discarded by %0d line holds",
                         where, q, residual[TX_CELLS + q], tx_window[q], lost, lost + open, tx_allowance[q]));
      end

      // The counters are checked in two projections: each port's RX_CELLS and RX_DROPS, then the
      // chip-wide drop and class counters over every port. Each must be reachable by some outcome
      // of the open cells; the two need not come from the same outcome.
      for (int i = 0; i < STATE; i++) begin
        low.v[i] = 0;
        high.v[i] = 0;
      end
      for (int p = 0; p < PORTS && full; p++) begin
        int sent;
        int cells_limit;
        int drops_limit;
        bit reach[];
        bit next_reach[];
        low.v[0] = 0;
        low.v[1] = 0;
        high.v[0] = 0;
        high.v[1] = 0;
        sent = 0;
        foreach (checked[i]) if (checked[i].port == p) sent++;

        // Fail a rise beyond the cells sent before building the map
        // Each cell adds at most one to each counter, and the map of a wrong read (such as
        // 0x53435357) would not fit in memory.
        if (residual[RX_CELLS + p] > sent || residual[RX_DROPS + p] > sent) begin
          fail($sformatf("%s: RX_CELLS[%0d] rose by %0d and RX_DROPS[%0d] by %0d, more than the %0d cells sent on port %0d",
                         where, p, residual[RX_CELLS + p], p, residual[RX_DROPS + p], sent, p));
          continue;
        end

        // reachable (RX_CELLS, RX_DROPS) pairs up to the values read, as a bit map
        cells_limit = (residual[RX_CELLS + p] < 0) ? 0 : residual[RX_CELLS + p];
        drops_limit = (residual[RX_DROPS + p] < 0) ? 0 : residual[RX_DROPS + p];
        reach = new[(cells_limit + 1) * (drops_limit + 1)];
        reach[0] = 1;
        foreach (checked[i]) begin
          serval_cell x;
          int steps[$];
          x = checked[i];
          if (x.port != p) continue;
          observed_options(x, options);
          widen(options, p, low, high);
          if (options.size() == 0) continue;
          foreach (options[k]) begin
            int step;
            increments(options[k], p, vector);
            step = vector[RX_CELLS + p] * 4 + vector[RX_DROPS + p];
            if (!(step inside {steps})) steps.push_back(step);
          end
          next_reach = new[reach.size()];
          for (int c = 0; c <= cells_limit; c++)
            for (int d = 0; d <= drops_limit; d++)
              if (reach[c * (drops_limit + 1) + d])
                foreach (steps[k]) begin
                  int dc;
                  int dd;
                  dc = steps[k] / 4;
                  dd = steps[k] % 4;
                  if (c + dc <= cells_limit && d + dd <= drops_limit) next_reach[(c + dc) * (drops_limit + 1) + d + dd] = 1;
                end
          reach = next_reach;
        end
        found = (residual[RX_CELLS + p] >= 0 && residual[RX_DROPS + p] >= 0 && reach[reach.size() - 1]);
        if (!found) begin
          fail($sformatf("%s: RX_CELLS[%0d] rose by %0d and RX_DROPS[%0d] by %0d, the %0d cells sent on port %0d give %0d to %0d and %0d to %0d",
                         where, p, residual[RX_CELLS + p], p, residual[RX_DROPS + p], sent, p, low.v[0], high.v[0], low.v[1], high.v[1]));
          if (kind_count.size() < 40) begin
            int shown;
            shown = 0;
            foreach (checked[i])
              if (checked[i].port == p && shown < 12 && (checked[i].options.size() > 1 || !checked[i].may(ACCEPT))) begin
                $display("    %s sent on %b, lines %0d to %0d", checked[i].describe(), checked[i].delivered, checked[i].start_cycle, checked[i].end_cycle);
                shown++;
              end
          end
        end
      end

      // drop counters over the cells since the last checkpoint of either kind, jointly
      for (int k = 0; k < 6; k++) residual[k] = int'(value[k] - base_light[k]);
      for (int i = 0; i < STATE; i++) begin
        low.v[i] = 0;
        high.v[i] = 0;
      end
      foreach (window[i]) begin
        serval_cell x;
        x = window[i];
        observed_options(x, options);
        widen(options, x.port, low, high);
        if (options.size() == 0) begin
          if (x.delivered == 0)
            fail($sformatf("%s: %s was never sent", where, x.describe()));
          else
            fail($sformatf("%s: %s was sent on ports %b, not on a whole copy set", where, x.describe(), x.delivered));
          continue;
        end

        // note which drop counters the outcomes can add to, and whether one adds to none
        begin
          logic [5:0] mask;
          bit free;
          mask = 0;
          free = 0;
          foreach (options[k]) begin
            logic [5:0] step;
            increments(options[k], x.port, vector);
            for (int m = 0; m < 6; m++) step[m] = (vector[m] != 0);
            mask |= step;
            if (step == 0) free = 1;
          end
          masks.push_back(mask);
          frees.push_back(free);
        end
      end

      // class counters over every cell since the last full checkpoint; each cell adds to its
      // own class or to none, so every value in the range is reachable
      if (full) begin
        state_t class_low;
        state_t class_high;
        for (int i = 0; i < STATE; i++) begin
          class_low.v[i] = 0;
          class_high.v[i] = 0;
        end
        foreach (checked[i]) begin
          observed_options(checked[i], options);
          widen(options, checked[i].port, class_low, class_high);
        end
        for (int k = 0; k < 4; k++)
          if (residual[CLASS_CELLS + k] < class_low.v[8 + k] || residual[CLASS_CELLS + k] > class_high.v[8 + k])
            fail($sformatf("%s: CLASS_CELLS[%0d] rose by %0d, the cells sent give %0d to %0d",
                           where, k, residual[CLASS_CELLS + k], class_low.v[8 + k], class_high.v[8 + k]));
      end

      if (!drop_counts_reachable(masks, frees, residual)) begin
        string text;
        text = "";
        for (int k = 0; k < 6; k++) text = {text, $sformatf(" %s +%0d", counter_name(k), residual[k])};
        text = {text, ", the cells sent give"};
        for (int k = 0; k < 6; k++) text = {text, $sformatf(" %s %0d to %0d", counter_name(k), low.v[2 + k], high.v[2 + k])};
        fail($sformatf("%s: drop counters do not match the cells sent:%s", where, text));
        if (kind_count.size() < 40) begin
          int shown;
          shown = 0;
          foreach (core_events[i]) $display("    CORE_HOLD %0d written at %.0f ns", core_events[i].value, core_events[i].lo);
          foreach (line_events[i]) $display("    LINE_HOLD %0d takes effect at %.0f to %.0f ns", line_events[i].value, line_events[i].lo, line_events[i].hi);
          foreach (window[i])
            if (shown < 40 && (window[i].options.size() > 1 || !window[i].may(ACCEPT) || window[i].flushable) && window[i].options.size() > 0 && window[i].options[0] / 4 != NONE) begin
              $display("    %s sent on %b, %.0f to %.0f ns%s", window[i].describe(), window[i].delivered, window[i].start_time, window[i].end_time, window[i].flushable ? ", may be flushed" : "");
              shown++;
            end
        end
      end

      // interrupt events since the last checkpoint of either kind
      for (int k = 0; k < 6; k++) residual[k] = int'(value[k] - base_light[k]);
      if (residual[DROP_INVALID] + residual[DROP_LIMIT] + residual[DROP_NO_BUFFER] + residual[DROP_RUNT] + residual[DROP_HELD] > 0) any_drop = 1;
      if (residual[FLUSHED] > 0) flush_seen = 1;
      if (residual[DROP_RUNT] > 0) any_runt = 1;
      if (residual[DROP_NO_BUFFER] > 0) no_buffer_seen = 1;

      // start the next window
      foreach (window[i]) window[i].closed = 1;
      for (int k = 0; k < 6; k++) base_light[k] = value[k];
      if (full) begin
        for (int k = 0; k < COUNTERS; k++) base[k] = value[k];
        long_window.delete();
        for (int q = 0; q < PORTS; q++) begin
          tx_allowance[q] = 0;
          tx_window[q] = 0;
        end
      end else begin
        foreach (window[i]) long_window.push_back(window[i]);
      end
      window.delete();
      clear_queues();
    endfunction

    function void clear_queues();
      for (int c = 0; c < CONNECTIONS; c++) begin
        maybe_held[c] = 0;
        stop_latest[c].delete();
        maybe_list[c].delete();
        for (int q = 0; q < PORTS; q++) pending[c][q].delete();
      end
      maybe_used = 0;
      used_time.delete();
      used_value.delete();
    endfunction

    // Time from which a cleared core hold has certainly been released
    function realtime core_release_time();
      realtime t;
      int n;
      n = core_events.size();
      if (n == 0) return 0.0;
      if (core_events[n - 1].value) return 1.0e18;
      t = core_events[n - 1].hi;
      if (n >= 2 && core_events[n - 2].lo + 3.0 * CELL_NIBBLES * line_period > t) t = core_events[n - 2].lo + 3.0 * CELL_NIBBLES * line_period;
      return t;
    endfunction

    // Every outcome adds one to a single drop counter or to none, so the counters are reachable
    // exactly when the cells can be matched to the increments, every increment used and every
    // cell that must count matched. Hall's condition on both sides decides this for each set of
    // counters, and the two matchings combine into one (Mendelsohn and Dulmage).
    function bit drop_counts_reachable(ref logic [5:0] masks[$], ref bit frees[$], ref int target[COUNTERS]);
      for (int k = 0; k < 6; k++) if (target[k] < 0) return 0;
      for (int set = 1; set < 64; set++) begin
        int slots;
        int reach;
        int bound;
        slots = 0;
        reach = 0;
        bound = 0;
        for (int k = 0; k < 6; k++) if (set[k]) slots += target[k];
        foreach (masks[i]) begin
          if ((masks[i] & 6'(set)) != 0) reach++;
          if (!frees[i] && (masks[i] & ~6'(set)) == 0) bound++;
        end
        if (slots > reach || bound > slots) return 0;
      end
      return 1;
    endfunction

    // Range of each counter's increment over the outcomes of one cell
    function void widen(ref int options[$], input int p, ref state_t low, ref state_t high);
      int vector[COUNTERS];
      state_t least;
      state_t most;
      for (int i = 0; i < STATE; i++) begin
        least.v[i] = 1 << 30;
        most.v[i] = 0;
      end
      foreach (options[k]) begin
        state_t t;
        increments(options[k], p, vector);
        t.v[0] = vector[RX_CELLS + p];
        t.v[1] = vector[RX_DROPS + p];
        for (int m = 0; m < 6; m++) t.v[2 + m] = vector[m];
        for (int m = 0; m < 4; m++) t.v[8 + m] = vector[CLASS_CELLS + m];
        for (int i = 0; i < STATE; i++) begin
          if (t.v[i] < least.v[i]) least.v[i] = t.v[i];
          if (t.v[i] > most.v[i]) most.v[i] = t.v[i];
        end
      end
      if (options.size() == 0) return;
      for (int i = 0; i < STATE; i++) begin
        low.v[i] += least.v[i];
        high.v[i] += most.v[i];
      end
    endfunction

    // IRQ_STATUS against the events since it was last cleared
    function void check_irq_status(logic [31:0] status, string where);
      if (status[31:3] != 0) fail($sformatf("%s: IRQ_STATUS reserved bits set (%h)", where, status));
      if (status[0] != any_drop && !(flush_seen && !any_drop)) fail($sformatf("%s: IRQ_STATUS.DROP is %0d, expected %0d", where, status[0], any_drop));
      if (status[1] != any_runt) fail($sformatf("%s: IRQ_STATUS.RUNT is %0d, expected %0d", where, status[1], any_runt));
      if (no_buffer_seen && !status[2]) fail($sformatf("%s: IRQ_STATUS.NO_BUFFER is clear after a cell was dropped for want of a buffer", where));
      if (!buffer_pressure && status[2]) fail($sformatf("%s: IRQ_STATUS.NO_BUFFER is set although buffers never ran short", where));
    endfunction

    function void irq_cleared();
      flush_seen = 0;
      any_drop = 0;
      any_runt = 0;
      no_buffer_seen = 0;
      buffer_pressure = 0;
    endfunction
  endclass

endpackage
