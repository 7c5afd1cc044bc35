-- Queue manager pipeline model

const
  EGRESS_PORTS : 2;
  BUFFERS : 3;
  REFCOUNT_MAX : 2;
  LIMIT : 2;
  INGRESS_SLOT : 1;
  TIMED_CYCLES : 60;

  COPY_VALID_GATED_BY_READ : true;

  -- Cycle table, relative to the slot start
  ENQUEUE_READ : 0;
  ENQUEUE_DECIDE : 2;
  ENQUEUE_WRITE : 3;
  ENQUEUE_LINK_NEXT : 4;
  REFILL_START : 6;
  REFILL_CAPTURE : 8;
  DECISION_SAMPLE : 10;
  DECISION_READ : 12;
  DECISION_LINK_READ : 14;
  DECISION_WRITE : 17;
  DECREMENT_READ : 20;
  DECREMENT_WRITE : 23;
  DECREMENT_QUEUE_CAPTURE : 25;
  DECREMENT_QUEUE_WRITE : 26;

  -- Frame cycles of the rotators for ingress port 1 and egress ports 0 and 1
  CHUNK_0_FRAME : 14;
  CHUNK_7_FRAME : 12;
  CAPTURE_DELAY : 3;
  DRAIN_BOUND : 6;

type
  egress_t : 0..EGRESS_PORTS-1;
  buf_t : 0..BUFFERS-1;
  count_t : 0..BUFFERS;
  refcount_t : 0..REFCOUNT_MAX;
  cycle_t : 0..TIMED_CYCLES;
  delay_t : 0..CAPTURE_DELAY;
  port_set_t : array [egress_t] of boolean;

  copy_t : record
    valid : boolean;
    buffer : buf_t;
  end;

  queue_word_t : record
    tail : buf_t;
    length : count_t;
    copy_set : port_set_t;
  end;

  link_word_t : record
    next : buf_t;
    refcount : refcount_t;
  end;

var
  -- Tables (one connection)
  port_map : port_set_t;
  queue_word : queue_word_t;
  queue_valid : boolean;
  position : array [egress_t] of buf_t;
  eligible : port_set_t;
  link : array [buf_t] of link_word_t;
  free_head : buf_t;
  free_count : count_t;
  fill_counter : count_t;

  -- Ingress port 1 and its enqueue
  filling : boolean;
  fill_valid : boolean;
  fill : buf_t;
  spare_valid : boolean;
  spare : buf_t;
  pending_enqueue : copy_t;

  -- Egress ports
  next_copy : array [egress_t] of copy_t;
  in_read : array [egress_t] of copy_t;
  pending_decrement : array [egress_t] of copy_t;
  rotator_reading : array [egress_t] of copy_t;
  rotator_capture : array [egress_t] of copy_t;
  capture_delay : array [egress_t] of delay_t;

  -- SRAM capture registers and operation registers
  queue_capture : queue_word_t;
  link_capture : link_word_t;
  desc_capture : buf_t;
  enqueue_op : copy_t;
  enqueue_length : count_t;
  enqueue_accept : boolean;
  enqueue_new : port_set_t;
  refill_pop : boolean;
  decision_found : boolean;
  decision_buffer : buf_t;
  decision_tail : buf_t;
  decrement_op : copy_t;
  decrement_free : boolean;

  cycle : cycle_t;

  -- Ghost state
  written : array [buf_t] of boolean;
  held_list : array [buf_t] of buf_t;
  held_length : count_t;
  sent : array [buf_t] of port_set_t;
  done : array [buf_t] of port_set_t;
  input_idle : boolean;
  idle_cell_times : 0..DRAIN_BOUND;
  freed_in_slot_0 : copy_t;

-- Helpers

function popcount(s : port_set_t) : refcount_t;
var n : refcount_t;
begin
  n := 0;
  for q : egress_t do if s[q] then n := n + 1; end; end;
  return n;
end;

function held(b : buf_t) : boolean;
begin
  for i : buf_t do
    if i < held_length then if held_list[i] = b then return true; end; end;
  end;
  return false;
end;

function referenced(b : buf_t) : boolean;
begin
  return exists q : egress_t do
    (next_copy[q].valid & next_copy[q].buffer = b) |
    (in_read[q].valid & in_read[q].buffer = b) |
    (pending_decrement[q].valid & pending_decrement[q].buffer = b) |
    (rotator_reading[q].valid & rotator_reading[q].buffer = b) |
    (rotator_capture[q].valid & rotator_capture[q].buffer = b) |
    (eligible[q] & position[q] = b)
  end;
end;

procedure clear_copy(var x : copy_t);
begin
  x.valid := false;
  undefine x.buffer;
end;

procedure set_copy(var x : copy_t; b : buf_t);
begin
  x.valid := true;
  x.buffer := b;
end;

procedure free_push(b : buf_t);
begin
  assert !referenced(b) "buffer freed while a read, position or next copy points at it";
  if free_count > 0 then link[b].next := free_head; else undefine link[b].next; end;
  link[b].refcount := 0;
  free_head := b;
  free_count := free_count + 1;
  written[b] := false;
  for q : egress_t do sent[b][q] := false; done[b][q] := false; end;
end;

procedure capture_queue();
begin
  if queue_valid & queue_word.length > 0 then
    queue_capture := queue_word;
  else
    undefine queue_capture;
    queue_capture.length := 0;
  end;
end;

-- Slot 0: decision and decrement of egress port 0; slot 1: enqueue and refill of ingress port 1,
-- decision and decrement of egress port 1
procedure queue_manager_cycle(t : cycle_t);
var s : 0..1; r : 0..29; q : egress_t; b : buf_t; count : refcount_t; first : boolean;
begin
  if t >= TIMED_CYCLES then return; end;
  s := t / 30;
  r := t % 30;
  q := s;

  -- Enqueue
  if s = INGRESS_SLOT then
    if r = ENQUEUE_READ then
      enqueue_op := pending_enqueue;
      if enqueue_op.valid then capture_queue(); end;
    elsif r = ENQUEUE_DECIDE & enqueue_op.valid then
      clear_copy(pending_enqueue);
      enqueue_length := queue_capture.length;
      enqueue_accept := enqueue_length < LIMIT & (enqueue_length > 0 | port_map[0] | port_map[1]);
      for p : egress_t do enqueue_new[p] := !eligible[p]; end;
      if !enqueue_accept then
        if !spare_valid then
          spare_valid := true;
          spare := enqueue_op.buffer;
          written[spare] := false;
        else
          free_push(enqueue_op.buffer);
        end;
        clear_copy(enqueue_op);
        undefine queue_capture;
        undefine enqueue_length;
        undefine enqueue_new;
      end;
    elsif r = ENQUEUE_WRITE & enqueue_op.valid then
      b := enqueue_op.buffer;
      if enqueue_length = 0 then queue_capture.copy_set := port_map; end;
      link[b].refcount := popcount(queue_capture.copy_set);
      for p : egress_t do
        if queue_capture.copy_set[p] & enqueue_new[p] then
          position[p] := b;
          eligible[p] := true;
        end;
      end;
      queue_word.length := enqueue_length + 1;
      queue_word.copy_set := queue_capture.copy_set;
      queue_word.tail := b;
      queue_valid := true;
    elsif r = ENQUEUE_LINK_NEXT & enqueue_op.valid then
      if enqueue_length > 0 then link[queue_capture.tail].next := enqueue_op.buffer; end;
      held_list[held_length] := enqueue_op.buffer;
      held_length := held_length + 1;
      clear_copy(enqueue_op);
      undefine queue_capture;
      undefine enqueue_length;
      undefine enqueue_new;
    end;

    -- Spare refill
    if r = REFILL_START & !spare_valid then
      if fill_counter < BUFFERS then
        spare := fill_counter;
        spare_valid := true;
        fill_counter := fill_counter + 1;
      elsif free_count > 0 then
        refill_pop := true;
        if free_count > 1 then link_capture := link[free_head]; end;
      end;
    elsif r = REFILL_CAPTURE & refill_pop then
      spare := free_head;
      spare_valid := true;
      if free_count > 1 then free_head := link_capture.next; else undefine free_head; end;
      undefine link[spare].next;
      free_count := free_count - 1;
      refill_pop := false;
      undefine link_capture;
    end;
  end;

  -- Decision
  if r = DECISION_SAMPLE then
    decision_found := !next_copy[q].valid & eligible[q];
  elsif r = DECISION_READ & decision_found then
    desc_capture := position[q];
    capture_queue();
  elsif r = DECISION_LINK_READ & decision_found then
    decision_buffer := desc_capture;
    decision_tail := queue_capture.tail;
    undefine queue_capture;
    undefine desc_capture;
    if decision_buffer != decision_tail then link_capture := link[decision_buffer]; end;
  elsif r = DECISION_WRITE & decision_found then
    b := decision_buffer;
    assert held(b) "position points at a buffer that is not held";
    assert !sent[b][q] "copy scheduled twice on one port";
    first := true;
    for i : buf_t do
      if i < held_length then
        if held_list[i] = b then first := false; end;
        if first then assert sent[held_list[i]][q] "copy scheduled ahead of an older cell"; end;
      end;
    end;
    if b = decision_tail then
      eligible[q] := false;
      undefine position[q];
    else
      position[q] := link_capture.next;
      undefine link_capture;
    end;
    set_copy(next_copy[q], b);
    sent[b][q] := true;
    decision_found := false;
    undefine decision_buffer;
    undefine decision_tail;
  end;

  -- Decrement
  if r = DECREMENT_READ & pending_decrement[q].valid then
    decrement_op := pending_decrement[q];
    clear_copy(pending_decrement[q]);
    link_capture.refcount := link[decrement_op.buffer].refcount;
  elsif r = DECREMENT_WRITE & decrement_op.valid then
    b := decrement_op.buffer;
    assert sent[b][q] & !done[b][q] "decrement without a finished read on this port";
    assert link_capture.refcount > 0 "decrement of a zero reference count";
    done[b][q] := true;
    count := link_capture.refcount - 1;
    undefine link_capture;
    if count > 0 then
      link[b].refcount := count;
      decrement_free := false;
    else
      assert held_list[0] = b "buffer freed out of acceptance order";
      for i : buf_t do
        if i + 1 < held_length then held_list[i] := held_list[i + 1]; end;
      end;
      held_length := held_length - 1;
      undefine held_list[held_length];
      free_push(b);
      if s = 0 then set_copy(freed_in_slot_0, b); end;
      decrement_free := true;
      capture_queue();
    end;
  elsif r = DECREMENT_QUEUE_WRITE & decrement_op.valid then
    if decrement_free then
      queue_word.length := queue_capture.length - 1;
      if queue_word.length = 0 then undefine queue_word.tail; undefine queue_word.copy_set; end;
      undefine queue_capture;
    end;
    undefine decrement_free;
    clear_copy(decrement_op);
  end;
end;

-- Initial state after the switching reset

startstate "switching reset"
begin
  port_map[0] := true;
  port_map[1] := true;
  undefine queue_word;
  queue_valid := false;
  undefine position;
  eligible[0] := false;
  eligible[1] := false;
  undefine link;
  undefine free_head;
  free_count := 0;
  fill_counter := 0;
  filling := false;
  fill_valid := false;
  undefine fill;
  spare_valid := false;
  undefine spare;
  clear_copy(pending_enqueue);
  for q : egress_t do
    clear_copy(next_copy[q]);
    clear_copy(in_read[q]);
    clear_copy(pending_decrement[q]);
    clear_copy(rotator_reading[q]);
    clear_copy(rotator_capture[q]);
    capture_delay[q] := 0;
  end;
  undefine queue_capture;
  undefine link_capture;
  undefine desc_capture;
  clear_copy(enqueue_op);
  undefine enqueue_length;
  undefine enqueue_accept;
  undefine enqueue_new;
  refill_pop := false;
  decision_found := false;
  undefine decision_buffer;
  undefine decision_tail;
  clear_copy(decrement_op);
  undefine decrement_free;
  cycle := 0;
  for b : buf_t do
    written[b] := false;
    for q : egress_t do sent[b][q] := false; done[b][q] := false; end;
  end;
  undefine held_list;
  held_length := 0;
  input_idle := false;
  idle_cell_times := 0;
  clear_copy(freed_in_slot_0);
end;

-- Environment actions, shared by timed cycles and the rest of the cell time

procedure chunk_0();
begin
  if !fill_valid & spare_valid then
    fill := spare;
    fill_valid := true;
    spare_valid := false;
    undefine spare;
  end;
  filling := true;
  if fill_valid then written[fill] := false; end;
end;

procedure whole_cell();
begin
  assert !pending_enqueue.valid "whole cell while the previous enqueue is pending";
  if fill_valid then
    written[fill] := true;
    set_copy(pending_enqueue, fill);
    fill_valid := false;
    undefine fill;
  end;
  filling := false;
end;

procedure take(q : egress_t);
begin
  if in_read[q].valid then error "copy_take while the previous copy is still in read"; end;
  in_read[q] := next_copy[q];
  rotator_reading[q] := next_copy[q];
  clear_copy(next_copy[q]);
end;

procedure issue_last(q : egress_t);
begin
  assert written[rotator_reading[q].buffer] & held(rotator_reading[q].buffer) "copy reads another cell";
  rotator_capture[q] := rotator_reading[q];
  clear_copy(rotator_reading[q]);
  capture_delay[q] := CAPTURE_DELAY;
end;

procedure copy_done(q : egress_t);
begin
  if !in_read[q].valid | pending_decrement[q].valid then
    error "copy_done that the queue manager does not expect";
  end;
  if in_read[q].buffer != rotator_capture[q].buffer then
    error "copy_done decrements a buffer other than the one read";
  end;
  assert written[rotator_capture[q].buffer] & held(rotator_capture[q].buffer) "copy reads another cell";
  pending_decrement[q] := in_read[q];
  clear_copy(in_read[q]);
  clear_copy(rotator_capture[q]);
end;

function can_take(q : egress_t) : boolean;
begin
  return next_copy[q].valid & !rotator_reading[q].valid & (!COPY_VALID_GATED_BY_READ | !in_read[q].valid);
end;

function can_issue(q : egress_t) : boolean;
begin
  return rotator_reading[q].valid & !rotator_capture[q].valid & !pending_decrement[q].valid;
end;

-- Timed cycles: slots 0 and 1, cycle by cycle

ruleset start : boolean; finish : boolean; take_0 : boolean; take_1 : boolean;
        issue_0 : boolean; issue_1 : boolean do
  rule "cycle"
    cycle < TIMED_CYCLES &
    (!start | (!input_idle & cycle % 16 = CHUNK_0_FRAME)) &
    (!finish | (!input_idle & cycle % 16 = CHUNK_7_FRAME & filling & !pending_enqueue.valid)) &
    (!take_0 | can_take(0)) & (!take_1 | can_take(1)) &
    (!issue_0 | (cycle % 16 = 15 & can_issue(0))) &
    (!issue_1 | (cycle % 16 = 13 & can_issue(1))) &
    (!input_idle |
      (take_0 = can_take(0) & take_1 = can_take(1) &
       issue_0 = (cycle % 16 = 15 & can_issue(0)) & issue_1 = (cycle % 16 = 13 & can_issue(1))))
  ==>
  begin
    -- Apply the rotators' inputs of this cycle, then the queue manager's step
    for q : egress_t do
      if rotator_capture[q].valid then
        capture_delay[q] := capture_delay[q] - 1;
        if capture_delay[q] = 0 then copy_done(q); end;
      end;
    end;
    if start then chunk_0(); end;
    if finish then whole_cell(); end;
    if take_0 then take(0); end;
    if take_1 then take(1); end;
    if issue_0 then issue_last(0); end;
    if issue_1 then issue_last(1); end;
    queue_manager_cycle(cycle);
    cycle := cycle + 1;
    if cycle = INGRESS_SLOT * 30 + REFILL_CAPTURE + 1 then clear_copy(freed_in_slot_0); end;
  end;
end;

-- Rest of the cell time, slots 2 to 7, where no operation of this model runs

rule "chunk 0 in slots 2 to 7"
  cycle = TIMED_CYCLES & !input_idle
==>
begin
  chunk_0();
end;

rule "whole cell in slots 2 to 7"
  cycle = TIMED_CYCLES & !input_idle & filling & !pending_enqueue.valid
==>
begin
  whole_cell();
end;

ruleset q : egress_t do
  rule "copy take in slots 2 to 7"
    cycle = TIMED_CYCLES & !input_idle & can_take(q)
  ==>
  begin
    take(q);
  end;

  rule "last chunk read in slots 2 to 7"
    cycle = TIMED_CYCLES & !input_idle & can_issue(q)
  ==>
  begin
    issue_last(q);
  end;

  rule "copy done in slots 2 to 7"
    cycle = TIMED_CYCLES & rotator_capture[q].valid
  ==>
  begin
    capture_delay[q] := 0;
    copy_done(q);
  end;
end;

ruleset map : 0..3 do
  rule "port map write"
    cycle = TIMED_CYCLES & !input_idle
  ==>
  begin
    port_map[0] := (map & 1) = 1;
    port_map[1] := (map & 2) = 2;
  end;
end;

rule "input goes idle"
  cycle = TIMED_CYCLES & !input_idle
==>
begin
  input_idle := true;
end;

rule "next cell time"
  cycle = TIMED_CYCLES & (input_idle | (forall q : egress_t do !rotator_capture[q].valid end))
==>
begin
  -- Finish every read at once while the input is idle, to bound the drain
  if input_idle then
    for q : egress_t do
      if rotator_capture[q].valid then capture_delay[q] := 0; copy_done(q); end;
      if can_issue(q) then issue_last(q); capture_delay[q] := 0; copy_done(q); end;
      if can_take(q) then take(q); end;
    end;
    if idle_cell_times < DRAIN_BOUND then idle_cell_times := idle_cell_times + 1; end;
  end;
  cycle := 0;
end;

-- Checks at the end of the timed cycles, where every operation has finished

function ownership_holds() : boolean;
var count : array [buf_t] of 0..8; x : buf_t;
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
  if fill_valid then count[fill] := count[fill] + 1; end;
  if spare_valid then count[spare] := count[spare] + 1; end;
  if pending_enqueue.valid then count[pending_enqueue.buffer] := count[pending_enqueue.buffer] + 1; end;
  for i : buf_t do
    if i < held_length then count[held_list[i]] := count[held_list[i]] + 1; end;
  end;
  for b : buf_t do if count[b] != 1 then return false; end; end;
  return true;
end;

function lists_hold() : boolean;
var b : buf_t; seen_unsent : boolean; owed : refcount_t;
begin
  if queue_valid then
    if queue_word.length != held_length then return false; end;
  elsif held_length != 0 then
    return false;
  end;
  if held_length > 0 then
    if queue_word.tail != held_list[held_length - 1] then return false; end;
  end;
  for i : buf_t do
    if i + 1 < held_length then
      if link[held_list[i]].next != held_list[i + 1] then return false; end;
    end;
    if i < held_length then
      b := held_list[i];
      if !written[b] then return false; end;
      owed := 0;
      for q : egress_t do
        if done[b][q] & !sent[b][q] then return false; end;
        if (sent[b][q] | done[b][q]) & !queue_word.copy_set[q] then return false; end;
        if queue_word.copy_set[q] & !done[b][q] then owed := owed + 1; end;
      end;
      if link[b].refcount != owed then return false; end;
    end;
  end;
  for q : egress_t do
    if held_length = 0 then
      if eligible[q] then return false; end;
    elsif !queue_word.copy_set[q] then
      if eligible[q] then return false; end;
    else
      seen_unsent := false;
      for i : buf_t do
        if i < held_length then
          b := held_list[i];
          if sent[b][q] then
            if seen_unsent then return false; end;
          elsif !seen_unsent then
            seen_unsent := true;
            if !eligible[q] then return false; end;
            if position[q] != b then return false; end;
          end;
        end;
      end;
      if !seen_unsent & eligible[q] then return false; end;
    end;
  end;
  return true;
end;

function copies_held() : boolean;
begin
  for q : egress_t do
    if next_copy[q].valid then if !held(next_copy[q].buffer) then return false; end; end;
    if in_read[q].valid then if !held(in_read[q].buffer) then return false; end; end;
    if pending_decrement[q].valid then if !held(pending_decrement[q].buffer) then return false; end; end;
    if rotator_reading[q].valid then if !held(rotator_reading[q].buffer) then return false; end; end;
    if rotator_capture[q].valid then if !held(rotator_capture[q].buffer) then return false; end; end;
  end;
  return true;
end;

invariant "every buffer in exactly one place" cycle != TIMED_CYCLES | ownership_holds();
invariant "queue table, links, positions and counts match the held cells" cycle != TIMED_CYCLES | lists_hold();
invariant "copies in flight are held" cycle != TIMED_CYCLES | copies_held();

invariant "idle input returns every buffer"
  !input_idle | idle_cell_times < DRAIN_BOUND | cycle != TIMED_CYCLES |
  (held_length = 0 & !pending_enqueue.valid &
   (forall q : egress_t do
     !next_copy[q].valid & !in_read[q].valid & !pending_decrement[q].valid &
     !rotator_reading[q].valid & !rotator_capture[q].valid
   end));

cover "enqueue and decision on one connection in one slot"
  cycle = INGRESS_SLOT * 30 + DECISION_WRITE + 1 & next_copy[1].valid & held_length = 1 &
  sent[held_list[0]][1] & !sent[held_list[0]][0];

cover "buffer freed in slot 0 and allocated in slot 1"
  cycle = INGRESS_SLOT * 30 + REFILL_CAPTURE & freed_in_slot_0.valid & refill_pop &
  free_head = freed_in_slot_0.buffer;

cover "both ports decrement one buffer in one cell time"
  cycle = 0 & pending_decrement[0].valid & pending_decrement[1].valid &
  pending_decrement[0].buffer = pending_decrement[1].buffer;
