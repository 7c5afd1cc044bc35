-- Queue manager message model

const
  CONNECTIONS : 2;
  EGRESS_PORTS : 3;
  INGRESS_PORTS : 2;
  BUFFERS : 4;
  CHUNKS : 3;
  SLOTS : 3;
  REFCOUNT_MAX : 3;
  LIMIT_0 : 2;
  LIMIT_1 : 3;
  DRAIN_BOUND : 6;

  -- Free input: runts, idle cells and port-map writes; false leaves in-order cells only
  FREE_INPUT : true;

  -- Protocol corrections found by this model (false reproduces the units' rule as first written)
  FILL_KEPT_AT_CHUNK_0 : true;
  COPY_VALID_GATED_BY_READ : true;
  IDLE_CELL_CLOSES_RUNT : true;

type
  conn_t : 0..CONNECTIONS-1;
  egress_t : 0..EGRESS_PORTS-1;
  ingress_t : 0..INGRESS_PORTS-1;
  buf_t : 0..BUFFERS-1;
  count_t : 0..BUFFERS;
  chunk_t : 0..CHUNKS-1;
  slot_t : 0..SLOTS-1;
  refcount_t : 0..REFCOUNT_MAX;
  port_set_t : array [egress_t] of boolean;

  connection_entry_t : record
    written : boolean;
    port_map : port_set_t;
  end;

  queue_entry_t : record
    tail : buf_t;
    length : count_t;
    copy_set : port_set_t;
  end;

  link_entry_t : record
    next : buf_t;
    refcount : refcount_t;
  end;

  copy_t : record
    valid : boolean;
    buffer : buf_t;
    conn : conn_t;
  end;

  ingress_state_t : record
    expected : chunk_t;
    fill_valid : boolean;
    fill : buf_t;
    spare_valid : boolean;
    spare : buf_t;
    writing : boolean;
    conn : conn_t;
  end;

  pending_enqueue_t : record
    valid : boolean;
    had_buffer : boolean;
    buffer : buf_t;
    conn : conn_t;
  end;

var
  -- Queue manager state
  connection : array [conn_t] of connection_entry_t;
  queue : array [conn_t] of queue_entry_t;
  queue_valid : array [conn_t] of boolean;
  position : array [egress_t] of array [conn_t] of buf_t;
  eligible : array [egress_t] of array [conn_t] of boolean;
  link : array [buf_t] of link_entry_t;
  free_head : buf_t;
  free_count : count_t;
  fill_counter : count_t;
  ingress : array [ingress_t] of ingress_state_t;
  pending_enqueue : array [ingress_t] of pending_enqueue_t;
  next_copy : array [egress_t] of copy_t;
  in_read : array [egress_t] of copy_t;
  pending_decrement : array [egress_t] of copy_t;
  rr_pointer : array [egress_t] of conn_t;
  slot : slot_t;

  -- Egress rotator (environment)
  rotator_reading : array [egress_t] of copy_t;
  rotator_capture : array [egress_t] of copy_t;

  -- Ghost state for the checks
  cell_data : array [buf_t] of array [chunk_t] of conn_t;
  held_list : array [conn_t] of array [buf_t] of buf_t;
  held_length : array [conn_t] of count_t;
  sent : array [buf_t] of port_set_t;
  done : array [buf_t] of port_set_t;
  input_idle : boolean;
  idle_cell_times : 0..DRAIN_BOUND;

-- Helpers

function limit_of(c : conn_t) : count_t;
begin
  if c = 0 then return LIMIT_0; else return LIMIT_1; end;
end;

function popcount(s : port_set_t) : refcount_t;
var n : refcount_t;
begin
  n := 0;
  for q : egress_t do
    if s[q] then n := n + 1; end;
  end;
  return n;
end;

function any_port(s : port_set_t) : boolean;
begin
  return exists q : egress_t do s[q] end;
end;

function held_by(b : buf_t; c : conn_t) : boolean;
begin
  for i : buf_t do
    if i < held_length[c] then
      if held_list[c][i] = b then return true; end;
    end;
  end;
  return false;
end;

function copy_points_at(x : copy_t; b : buf_t) : boolean;
begin
  return x.valid & x.buffer = b;
end;

function referenced(b : buf_t) : boolean;
begin
  return exists q : egress_t do
    copy_points_at(next_copy[q], b) | copy_points_at(in_read[q], b) |
    copy_points_at(pending_decrement[q], b) | copy_points_at(rotator_reading[q], b) |
    copy_points_at(rotator_capture[q], b) |
    (exists c : conn_t do eligible[q][c] & position[q][c] = b end)
  end;
end;

function cell_is(b : buf_t; c : conn_t) : boolean;
begin
  return forall k : chunk_t do !isundefined(cell_data[b][k]) & cell_data[b][k] = c end;
end;

procedure clear_copy(var x : copy_t);
begin
  x.valid := false;
  undefine x.buffer;
  undefine x.conn;
end;

procedure set_copy(var x : copy_t; b : buf_t; c : conn_t);
begin
  x.valid := true;
  x.buffer := b;
  x.conn := c;
end;

-- Free list push, as the decrement and the drop do it
procedure free_buffer(b : buf_t);
begin
  assert !referenced(b) "buffer freed while a read, position or next copy points at it";
  if free_count > 0 then
    link[b].next := free_head;
  else
    undefine link[b].next;
  end;
  link[b].refcount := 0;
  free_head := b;
  free_count := free_count + 1;
  for k : chunk_t do undefine cell_data[b][k]; end;
  for q : egress_t do
    sent[b][q] := false;
    done[b][q] := false;
  end;
end;

procedure return_dropped(p : ingress_t; b : buf_t);
begin
  for k : chunk_t do undefine cell_data[b][k]; end;
  if !ingress[p].spare_valid then
    ingress[p].spare_valid := true;
    ingress[p].spare := b;
  else
    free_buffer(b);
  end;
end;

-- Operation 2, enqueue of ingress port p
procedure enqueue(p : ingress_t);
var c : conn_t; b : buf_t; length : count_t; usable : boolean; copy_set : port_set_t;
begin
  if !pending_enqueue[p].valid then return; end;
  if !pending_enqueue[p].had_buffer then
    pending_enqueue[p].valid := false;
    undefine pending_enqueue[p].had_buffer;
    undefine pending_enqueue[p].conn;
    return;
  end;

  b := pending_enqueue[p].buffer;
  c := pending_enqueue[p].conn;
  assert cell_is(b, c) "enqueued buffer does not hold the whole cell";
  if queue_valid[c] then length := queue[c].length; else length := 0; end;
  usable := connection[c].written & (length > 0 | any_port(connection[c].port_map));

  pending_enqueue[p].valid := false;
  undefine pending_enqueue[p].buffer;
  undefine pending_enqueue[p].conn;
  undefine pending_enqueue[p].had_buffer;

  if !usable | length >= limit_of(c) then
    return_dropped(p, b);
    return;
  end;

  -- Latch the copy set on an empty connection
  if length = 0 then
    copy_set := connection[c].port_map;
  else
    copy_set := queue[c].copy_set;
  end;
  assert held_length[c] = length "queue length differs from the cells held";
  link[b].refcount := popcount(copy_set);
  if length > 0 then
    link[queue[c].tail].next := b;
  end;
  for q : egress_t do
    if copy_set[q] & !eligible[q][c] then
      position[q][c] := b;
      eligible[q][c] := true;
    end;
  end;
  queue[c].tail := b;
  queue[c].length := length + 1;
  queue[c].copy_set := copy_set;
  queue_valid[c] := true;

  held_list[c][length] := b;
  held_length[c] := length + 1;
end;

-- Operation 3, spare refill of ingress port p
procedure refill(p : ingress_t);
var b : buf_t;
begin
  if ingress[p].spare_valid then return; end;
  if fill_counter < BUFFERS then
    ingress[p].spare := fill_counter;
    ingress[p].spare_valid := true;
    fill_counter := fill_counter + 1;
  elsif free_count > 0 then
    b := free_head;
    if free_count > 1 then
      free_head := link[b].next;
    else
      undefine free_head;
    end;
    undefine link[b].next;
    free_count := free_count - 1;
    ingress[p].spare := b;
    ingress[p].spare_valid := true;
  end;
end;

-- Operation 4, decision of egress port q
procedure decision(q : egress_t);
var c : conn_t; b : buf_t; found : boolean; first : buf_t;
begin
  if next_copy[q].valid then return; end;
  found := false;
  c := rr_pointer[q];
  for i : conn_t do
    if !found then
      if c = CONNECTIONS - 1 then c := 0; else c := c + 1; end;
      if eligible[q][c] then found := true; end;
    end;
  end;
  if !found then return; end;

  b := position[q][c];
  assert held_by(b, c) "position points at a buffer the connection does not hold";
  assert !sent[b][q] "copy scheduled twice on one port";
  for i : buf_t do
    if i < held_length[c] then
      if held_list[c][i] = b then first := i; end;
    end;
  end;
  for i : buf_t do
    if i < first then
      assert sent[held_list[c][i]][q] "copy scheduled ahead of an older cell";
    end;
  end;

  if b = queue[c].tail then
    eligible[q][c] := false;
    undefine position[q][c];
  else
    position[q][c] := link[b].next;
  end;
  set_copy(next_copy[q], b, c);
  rr_pointer[q] := c;
  sent[b][q] := true;
end;

-- Operation 5, decrement of egress port q
procedure decrement(q : egress_t);
var b : buf_t; c : conn_t; count : refcount_t;
begin
  if !pending_decrement[q].valid then return; end;
  b := pending_decrement[q].buffer;
  c := pending_decrement[q].conn;
  clear_copy(pending_decrement[q]);
  assert held_by(b, c) "decrement of a buffer the connection does not hold";
  assert sent[b][q] & !done[b][q] "decrement without a finished read on this port";
  done[b][q] := true;
  assert link[b].refcount > 0 "decrement of a zero reference count";
  count := link[b].refcount - 1;
  if count > 0 then
    link[b].refcount := count;
  else
    assert held_list[c][0] = b "buffer freed out of acceptance order";
    for r : egress_t do
      assert !queue[c].copy_set[r] | done[b][r] "buffer freed before every port read it";
    end;
    for i : buf_t do
      if i + 1 < held_length[c] then held_list[c][i] := held_list[c][i + 1]; end;
    end;
    held_length[c] := held_length[c] - 1;
    undefine held_list[c][held_length[c]];
    free_buffer(b);
    queue[c].length := queue[c].length - 1;
    if queue[c].length = 0 then
      undefine queue[c].tail;
      undefine queue[c].copy_set;
    end;
  end;
end;

-- Initial state after the switching reset

startstate "switching reset"
begin
  if FREE_INPUT then
    connection[0].written := false;
    undefine connection[0].port_map;
  else
    connection[0].written := true;
    for q : egress_t do connection[0].port_map[q] := q = 0; end;
  end;
  connection[1].written := true;
  for q : egress_t do connection[1].port_map[q] := true; end;
  for c : conn_t do
    undefine queue[c];
    queue_valid[c] := false;
    held_length[c] := 0;
    undefine held_list[c];
  end;
  for q : egress_t do
    for c : conn_t do
      eligible[q][c] := false;
      undefine position[q][c];
    end;
    clear_copy(next_copy[q]);
    clear_copy(in_read[q]);
    clear_copy(pending_decrement[q]);
    clear_copy(rotator_reading[q]);
    clear_copy(rotator_capture[q]);
    rr_pointer[q] := CONNECTIONS - 1;
  end;
  for b : buf_t do
    undefine link[b];
    undefine cell_data[b];
    for q : egress_t do
      sent[b][q] := false;
      done[b][q] := false;
    end;
  end;
  undefine free_head;
  free_count := 0;
  fill_counter := 0;
  for p : ingress_t do
    ingress[p].expected := 0;
    ingress[p].fill_valid := false;
    undefine ingress[p].fill;
    ingress[p].spare_valid := false;
    undefine ingress[p].spare;
    ingress[p].writing := false;
    undefine ingress[p].conn;
    pending_enqueue[p].valid := false;
    undefine pending_enqueue[p].had_buffer;
    undefine pending_enqueue[p].buffer;
    undefine pending_enqueue[p].conn;
  end;
  slot := 0;
  input_idle := false;
  idle_cell_times := 0;
end;

-- Egress rotator

function can_take(q : egress_t) : boolean;
begin
  return next_copy[q].valid & !rotator_reading[q].valid &
    (!COPY_VALID_GATED_BY_READ | !in_read[q].valid);
end;

function can_issue(q : egress_t) : boolean;
begin
  return rotator_reading[q].valid & !rotator_capture[q].valid & !pending_decrement[q].valid;
end;

procedure take(q : egress_t);
begin
  if in_read[q].valid then
    error "copy_take while the previous copy is still in read";
  end;
  in_read[q] := next_copy[q];
  rotator_reading[q] := next_copy[q];
  clear_copy(next_copy[q]);
end;

procedure issue_last(q : egress_t);
begin
  assert cell_is(rotator_reading[q].buffer, rotator_reading[q].conn) "copy reads another cell";
  rotator_capture[q] := rotator_reading[q];
  clear_copy(rotator_reading[q]);
end;

procedure copy_done(q : egress_t);
begin
  if !in_read[q].valid | pending_decrement[q].valid then
    error "copy_done that the queue manager does not expect";
  end;
  if in_read[q].buffer != rotator_capture[q].buffer then
    error "copy_done decrements a buffer other than the one read";
  end;
  assert cell_is(rotator_capture[q].buffer, rotator_capture[q].conn) "copy reads another cell";
  pending_decrement[q] := in_read[q];
  clear_copy(in_read[q]);
  clear_copy(rotator_capture[q]);
end;

procedure close_runt(p : ingress_t);
begin
  if ingress[p].fill_valid then undefine cell_data[ingress[p].fill]; end;
  ingress[p].expected := 0;
  ingress[p].writing := false;
  undefine ingress[p].conn;
end;

ruleset q : egress_t do
  rule "copy take" !input_idle & can_take(q) ==> begin take(q); end;
  rule "last chunk read issued" !input_idle & can_issue(q) ==> begin issue_last(q); end;
  rule "copy done" !input_idle & rotator_capture[q].valid ==> begin copy_done(q); end;
end;

-- Cell-time schedule

rule "slot"
  true
==>
begin
  -- Move every rotator on at once while the input is idle, to bound the drain
  if input_idle then
    for q : egress_t do
      if rotator_capture[q].valid then copy_done(q); end;
      if can_issue(q) then issue_last(q); end;
      if can_take(q) then take(q); end;
    end;
    for p : ingress_t do
      if IDLE_CELL_CLOSES_RUNT & ingress[p].expected != 0 then close_runt(p); end;
    end;
  end;

  if slot < INGRESS_PORTS then
    enqueue(slot);
    refill(slot);
  end;
  decision(slot);
  decrement(slot);
  if slot = SLOTS - 1 then
    slot := 0;
    if input_idle & idle_cell_times < DRAIN_BOUND then idle_cell_times := idle_cell_times + 1; end;
  else
    slot := slot + 1;
  end;
end;

-- Chunk arrival at the queue manager

ruleset p : ingress_t; k : chunk_t; c : conn_t do
  rule "chunk arrival"
    !input_idle &
    (k = 0 | c = 0) &
    (FREE_INPUT | k = ingress[p].expected) &
    !(k = CHUNKS - 1 & ingress[p].expected = CHUNKS - 1 & pending_enqueue[p].valid)
  ==>
  begin
    alias port : ingress[p] do
    if k = 0 then
      -- Start a cell, reusing a runt's buffer
      if FILL_KEPT_AT_CHUNK_0 then
        if port.fill_valid then
          port.writing := true;
        elsif port.spare_valid then
          port.fill := port.spare;
          port.fill_valid := true;
          port.spare_valid := false;
          undefine port.spare;
          port.writing := true;
        else
          port.writing := false;
        end;
      else
        if port.expected != 0 then
          port.writing := port.writing;
        elsif port.spare_valid then
          port.fill := port.spare;
          port.fill_valid := true;
          port.spare_valid := false;
          undefine port.spare;
          port.writing := true;
        else
          port.writing := false;
        end;
      end;
      port.conn := c;
      if port.writing then
        undefine cell_data[port.fill];
        cell_data[port.fill][0] := c;
      end;
      port.expected := 1;
    elsif k != port.expected then
      -- Runt, keep the fill buffer
      if port.fill_valid then undefine cell_data[port.fill]; end;
      port.expected := 0;
      port.writing := false;
      undefine port.conn;
    elsif k < CHUNKS - 1 then
      if port.writing then cell_data[port.fill][k] := port.conn; end;
      port.expected := k + 1;
    else
      -- Whole cell
      if port.writing then cell_data[port.fill][k] := port.conn; end;
      pending_enqueue[p].valid := true;
      pending_enqueue[p].had_buffer := port.writing;
      pending_enqueue[p].conn := port.conn;
      if port.writing then
        pending_enqueue[p].buffer := port.fill;
        port.fill_valid := false;
        undefine port.fill;
      else
        undefine pending_enqueue[p].buffer;
      end;
      port.expected := 0;
      port.writing := false;
      undefine port.conn;
    end;
    end;
  end;
end;

-- Idle cell after a cut-short cell
ruleset p : ingress_t do
  rule "idle cell chunk 0"
    FREE_INPUT & IDLE_CELL_CLOSES_RUNT & !input_idle & ingress[p].expected != 0
  ==>
  begin
    close_runt(p);
  end;
end;

-- Software rewrite of a connection entry
ruleset map : 0..7 do
  rule "port map write"
    FREE_INPUT & !input_idle
  ==>
  begin
    connection[0].written := true;
    for q : egress_t do
      connection[0].port_map[q] := ((map >> q) & 1) = 1;
    end;
  end;
end;

rule "input goes idle"
  !input_idle & slot = 0
==>
begin
  input_idle := true;
end;

-- State checks, one pass each

function ownership_holds() : boolean;
var count : array [buf_t] of 0..16; x : buf_t;
begin
  for b : buf_t do
    if b >= fill_counter then count[b] := 1; else count[b] := 0; end;
  end;
  if free_count > 0 then
    x := free_head;
    for i : 1..BUFFERS do
      if i <= free_count then
        count[x] := count[x] + 1;
        if i < free_count then x := link[x].next; end;
      end;
    end;
  end;
  for p : ingress_t do
    if ingress[p].fill_valid then count[ingress[p].fill] := count[ingress[p].fill] + 1; end;
    if ingress[p].spare_valid then count[ingress[p].spare] := count[ingress[p].spare] + 1; end;
    if pending_enqueue[p].valid & pending_enqueue[p].had_buffer then
      count[pending_enqueue[p].buffer] := count[pending_enqueue[p].buffer] + 1;
    end;
  end;
  for c : conn_t do
    for i : buf_t do
      if i < held_length[c] then count[held_list[c][i]] := count[held_list[c][i]] + 1; end;
    end;
  end;
  for b : buf_t do
    if count[b] != 1 then return false; end;
  end;
  return true;
end;

function references_held() : boolean;
var held : array [buf_t] of boolean;
begin
  for b : buf_t do held[b] := false; end;
  for c : conn_t do
    for i : buf_t do
      if i < held_length[c] then held[held_list[c][i]] := true; end;
    end;
  end;
  for q : egress_t do
    if next_copy[q].valid then if !held[next_copy[q].buffer] then return false; end; end;
    if in_read[q].valid then if !held[in_read[q].buffer] then return false; end; end;
    if pending_decrement[q].valid then if !held[pending_decrement[q].buffer] then return false; end; end;
    if rotator_reading[q].valid then if !held[rotator_reading[q].buffer] then return false; end; end;
    if rotator_capture[q].valid then if !held[rotator_capture[q].buffer] then return false; end; end;
    for c : conn_t do
      if eligible[q][c] then if !held[position[q][c]] then return false; end; end;
    end;
  end;
  return true;
end;

function copies_match_data() : boolean;
begin
  for q : egress_t do
    if next_copy[q].valid then if !held_by(next_copy[q].buffer, next_copy[q].conn) then return false; end; end;
    if in_read[q].valid then if !held_by(in_read[q].buffer, in_read[q].conn) then return false; end; end;
    if pending_decrement[q].valid then
      if !held_by(pending_decrement[q].buffer, pending_decrement[q].conn) then return false; end;
    end;
  end;
  return true;
end;

function queue_matches_list() : boolean;
var b : buf_t;
begin
  for c : conn_t do
    if queue_valid[c] then
      if queue[c].length != held_length[c] then return false; end;
    else
      if held_length[c] != 0 then return false; end;
    end;
    if held_length[c] > 0 then
      if queue[c].tail != held_list[c][held_length[c] - 1] then return false; end;
    end;
    for i : buf_t do
      if i + 1 < held_length[c] then
        if link[held_list[c][i]].next != held_list[c][i + 1] then return false; end;
      end;
    end;
  end;
  return true;
end;

function held_data_intact() : boolean;
begin
  for c : conn_t do
    for i : buf_t do
      if i < held_length[c] then
        if !cell_is(held_list[c][i], c) then return false; end;
      end;
    end;
  end;
  return true;
end;

function positions_in_order() : boolean;
var b : buf_t; seen_unsent : boolean;
begin
  for c : conn_t do
    for q : egress_t do
      if held_length[c] = 0 then
        if eligible[q][c] then return false; end;
      elsif !queue[c].copy_set[q] then
        if eligible[q][c] then return false; end;
      else
        seen_unsent := false;
        for i : buf_t do
          if i < held_length[c] then
            b := held_list[c][i];
            if sent[b][q] then
              if seen_unsent then return false; end;
            elsif !seen_unsent then
              seen_unsent := true;
              if !eligible[q][c] then return false; end;
              if position[q][c] != b then return false; end;
            end;
          end;
        end;
        if !seen_unsent & eligible[q][c] then return false; end;
      end;
    end;
  end;
  return true;
end;

function refcounts_match() : boolean;
var b : buf_t; owed : refcount_t;
begin
  for c : conn_t do
    for i : buf_t do
      if i < held_length[c] then
        b := held_list[c][i];
        owed := 0;
        for q : egress_t do
          if done[b][q] & !sent[b][q] then return false; end;
          if (sent[b][q] | done[b][q]) & !queue[c].copy_set[q] then return false; end;
          if queue[c].copy_set[q] & !done[b][q] then owed := owed + 1; end;
        end;
        if link[b].refcount != owed then return false; end;
      end;
    end;
  end;
  return true;
end;

invariant "every buffer in exactly one place" ownership_holds();
invariant "no free buffer is referenced" references_held();
invariant "copies in flight belong to their connection" copies_match_data();
invariant "queue table matches the held cells" queue_matches_list();
invariant "held cells hold their own data" held_data_intact();
invariant "positions point at the oldest unsent cell" positions_in_order();
invariant "reference count equals ports still reading" refcounts_match();

-- Drain

invariant "idle input returns every buffer"
  !input_idle | idle_cell_times < DRAIN_BOUND |
  ((forall c : conn_t do held_length[c] = 0 end) &
   (forall p : ingress_t do !pending_enqueue[p].valid & ingress[p].expected = 0 end) &
   (forall q : egress_t do
     !next_copy[q].valid & !in_read[q].valid & !pending_decrement[q].valid &
     !rotator_reading[q].valid & !rotator_capture[q].valid
   end));

-- Reachability of the colliding cases

cover "all ports finish one multicast cell in one cell time"
  slot = 0 &
  (forall q : egress_t do pending_decrement[q].valid & pending_decrement[q].buffer = pending_decrement[0].buffer end);

cover "port map rewritten while the connection holds cells"
  exists c : conn_t do held_length[c] > 0 & connection[c].written &
    exists q : egress_t do connection[c].port_map[q] != queue[c].copy_set[q] end end;

cover "drop at the queue limit"
  exists p : ingress_t do slot = p & pending_enqueue[p].valid &
    pending_enqueue[p].had_buffer & queue_valid[pending_enqueue[p].conn] &
    queue[pending_enqueue[p].conn].length >= limit_of(pending_enqueue[p].conn) end;

cover "whole cell without a buffer"
  exists p : ingress_t do pending_enqueue[p].valid & !pending_enqueue[p].had_buffer end;

cover "freed buffer refills a spare in one cell time"
  exists p : ingress_t do slot = p & !ingress[p].spare_valid &
    fill_counter = BUFFERS & free_count = 1 end;
