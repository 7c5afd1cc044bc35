Queue manager protocol models
=============================

The queue manager keeps one linked list of held cells per connection, a list position and an
eligibility bit per egress port and connection, a reference count per buffer and a free list that
shares the link word with the connection lists. Two Murphi models check this protocol with rumur.
``formal/queue_messages.m`` treats every operation as one atomic message and lets the inputs arrive
in any order. ``formal/queue_pipeline.m`` runs two slots of the cell time cycle by cycle, with the
SRAM read latency and the cycle at which each operation reads and writes each table. You run both
with ``make -f formal/model.mk model``, which is not part of CI. It writes into ``build/model`` and
fails on a failed check, a deadlock, a missed cover point or a run longer than five minutes.

Both models check the same properties.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Ownership
     - Every buffer is in exactly one of the free list, the unused fill range, an ingress port's
       fill or spare register, a pending enqueue or a connection list. No buffer is freed while a
       next copy, an in-read or pending-decrement register, a read in the egress rotator or a
       valid list position points at it.
   * - Data
     - A copy that is read carries the cell written into that buffer for that connection, and a
       held cell is never written.
   * - Order
     - On every port, each connection's cells are scheduled in acceptance order, and every cell is
       sent exactly once on every port of its copy set before its buffer is freed.
   * - Reference counts
     - The count equals the ports of the copy set that have not yet decremented the cell.
   * - Drain
     - Once the input is idle, every held cell, pending enqueue and copy in flight is gone within
       six cell times.
   * - Messages
     - A ``copy_take`` while an in-read register is occupied, a ``copy_done`` without a copy in
       read, and a whole cell while the port's enqueue is still pending are errors.

rumur's liveness check needed more than five minutes for the proof phase alone at these sizes, so
the drain is checked as a bounded invariant instead. When the input goes idle, the egress rotator
takes, reads and finishes every copy at its first opportunity, and after six cell times the state
must be drained. Deadlock detection is on (``stuck``).

Message model
-------------

The message model runs the cell-time schedule as slots. In slot p the enqueue and spare refill of
ingress port p, then the decision and the decrement of egress port p, run back to back. Between
slots any input can arrive: a chunk with any index and, for chunk 0, either connection's header, an
idle cell, a write of connection 0's port map, and the egress rotator's take, last-chunk read and
capture on each port. Connection 1 is written at reset with all ports in its map, and connection 0
starts unwritten.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Parameter
     - Value
   * - Connections
     - 2 (queue limits 2 and 3)
   * - Egress ports, slots
     - 3, 3
   * - Ingress ports
     - 2
   * - Buffers
     - 4
   * - Chunks per cell
     - 3 (first, middle and last)
   * - Reference count
     - 0 to 3

Pipeline model
--------------

The pipeline model holds the connection table's port map, the queue table, the descriptor
positions, the link and free list, and the eligibility flops. Slot 0 carries the decision and the
decrement of egress port 0, and slot 1 the enqueue and refill of ingress port 1 and the decision and
decrement of egress port 1. An enqueue and a decision on one connection therefore meet in slot 1,
and a buffer freed by the decrement in slot 0 is allocated by the refill in slot 1 of the same cell
time. Both egress ports share one descriptor word, so its bit-masked writes are covered. Cycles 0 to
59 are stepped one at a time. Slots 2 to 7 carry no operation of this model, so their inputs are
applied in any order as in the message model.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Parameter
     - Value
   * - Connections
     - 1 (queue limit 2)
   * - Egress ports
     - 2 (slots 0 and 1)
   * - Ingress ports
     - 1 (port 1, slot 1)
   * - Buffers
     - 3
   * - Reference count
     - 0 to 2

An SRAM read issued in cycle t is captured at the pins and used in cycle t+2. The model uses the
cycle table below, counted from the start of the slot. Each operation finishes its writes before the
next one reads, as the protocol requires, and no SRAM is accessed twice in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Operation
     - Cycle
     - Action
   * - Enqueue
     - 0
     - Take the pending enqueue, read the queue word
   * -
     - 2
     - Decide accept or drop, sample eligibility. A drop returns the buffer to the spare or the
       free list
   * -
     - 3
     - Write the reference count, the descriptor positions, eligibility and the queue word
   * -
     - 4
     - Write the old tail's next field
   * - Refill
     - 6
     - Take a buffer from the fill counter, or read the free-list head's link word
   * -
     - 8
     - Load the spare and the new free-list head
   * - Decision
     - 10
     - Check the next-copy register, round-robin over eligibility
   * -
     - 12
     - Read the position and the queue word
   * -
     - 14
     - Read the link word of the position, unless it is the tail
   * -
     - 17
     - Write the position or clear eligibility, load the next-copy register
   * - Decrement
     - 20
     - Take the pending decrement (``decrement_full`` falls), read the link word
   * -
     - 23
     - Write the count, or push the buffer onto the free list and read the queue word
   * -
     - 26
     - Write the queue length

The rotators' inputs arrive at their frame cycles. For ingress port 1 chunk 0 is popped at frame
cycle 14 and chunk 7 at frame cycle 12. Egress port 0 issues its last chunk's read at frame cycle 15
and port 1 at frame cycle 13, and ``copy_done`` follows three cycles later (capture stage). A take
can come in any cycle. Inputs of a cycle see the registers as they were at the start of that cycle.

Results
-------

The free-input run of the message model does not finish in five minutes at its size, so it is cut
to a depth of 18 rules from reset. A second run allows only whole cells with their chunks in order
and no port-map writes, which reaches the eight-decrement burst (three decrements at this size) and
is cut to a depth of 24. The pipeline model is explored completely. With four threads the depth
bound is applied per thread, so the state counts of the bounded runs vary by some percent between
runs.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 12 32

   * - Run
     - Depth
     - States
     - Time
     - Result
   * - Messages, free input
     - 18
     - 3,038,268
     - 101 s
     - No failed check. The burst is not reached at this depth
   * - Messages, in-order cells
     - 24
     - 3,617,551
     - 63 s
     - No failed check. No port-map write in this run
   * - Pipeline
     - complete
     - 4,264,696
     - 16 s
     - No failed check, every cover point reached

The message model runs check these cover points: the burst in which every port of a multicast cell has a
pending decrement of the same buffer at the start of a cell time, a drop at the queue limit, a
whole cell without a buffer, a port-map write while the connection holds cells, and a freed buffer
that refills a spare in the same cell time. Each run lists the one it cannot reach. The pipeline
model checks an enqueue and a decision on one connection in one slot, a buffer freed in slot 0 and
allocated in slot 1, and both ports' decrements of one buffer in one cell time.

Rules decided while writing the models
--------------------------------------

The protocol left these points open, and the models fix them as follows.

1. The free list is a stack with a count register. It is empty when the count is 0, and the next
   field of its last buffer is not used.
2. Chunk 7 out of sequence is a runt, like a middle chunk out of sequence.
3. A whole cell that had no buffer leaves a pending enqueue that the enqueue only clears, because
   the cell was counted as dropped when it became whole.
4. A list position is meaningful only while its eligibility bit is set. The decision leaves the
   position unchanged when it clears the bit.
5. The decision uses the next field of the link word only when the position is not the tail.
6. The egress rotator holds one copy per port between the take and the last chunk's read, and one
   copy between that read and its capture.
7. The pending-decrement register is released when the decrement reads the link word, so
   ``decrement_full`` is low from that cycle.
8. An ingress port completes at most one cell per cell time, because a line cell lasts at least 240
   core cycles and the cell time is 15 rotator frames. The pending enqueue is therefore always empty
   when the next cell completes, and the models assert it.
9. At every chunk 0 the port reuses the fill buffer it holds, else takes the spare, else receives
   the cell without a buffer (counterexample 1).
10. ``copy_valid[q]`` is low while port q's in-read register is occupied (counterexample 2).
11. The ingress port passes chunk 0 of an idle cell that follows a cut-short cell, and the queue
    manager then closes the cell in progress as a runt and writes nothing (counterexample 3).

Counterexamples
---------------

Each correction is a switch at the top of its model. With the switch set to false the model
follows the protocol as first written, and ``make -f formal/model.mk model-cases`` checks that each
run fails on the expected check. The testbench cases are in ``tests/cases/protocol_cases.txt``.

**Case 1: runt's fill buffer lost (message model, ownership).** The spare of ingress port 0 is
refilled with buffer 0 in slot 0, and chunk 0 of a cell moves it to the fill register. The spare is
refilled with buffer 2. The next chunk has index 2 while 1 is expected, so the cell is a runt and
buffer 0 is kept for reuse, with the port waiting for chunk 0. When chunk 0 of the next cell
arrives, no cell is in progress, so the rule takes the spare and writes buffer 2 into the fill
register. Buffer 0 is then in no list and no register. One buffer is lost per runt of this kind.
Rule 9 corrects it. Testbench case P1.

**Case 2: next copy taken before the last read is captured (both models, message check).** A cell
on connection 1 (all ports) is accepted into buffer 0, and each port's decision loads it as its
next copy. A second cell is accepted into buffer 2, and port 0's next decision loads it. The egress
rotator takes buffer 0 on port 0, issues the read of its last chunk and, with its read state free,
takes buffer 2 before the capture of buffer 0's last chunk. The take overwrites in-read[0], so the
``copy_done`` that follows would decrement buffer 2, which is still being read, and buffer 0 would
never be freed. The pipeline model finds the same sequence on egress port 1 with buffer 1, where
the take follows the last chunk's read before its capture three cycles later. Rule 10 corrects it at a cost of at most one rotator
frame (16 cycles) per copy, well inside the 240 cycles a port has for each cell. Testbench case P2.

**Case 3: cut-short cell never closed (message model, drain).** Chunks 0 and 1 of a cell arrive on
ingress port 0 before its first spare refill, so the cell has no buffer. Then the input goes idle.
The ingress port discards idle cells, so the queue manager still expects chunk 2 after six cell
times. The runt is not counted until the port's next non-idle cell, and a cell that had a buffer
keeps it counted as a cell being received, so ``FREE_BUFFERS`` stays below 1,024. Rule 11 corrects
it, and it needs rule 9, because the idle cell leaves the fill buffer kept as in case 1. Testbench
case P3.

The RTL meets the three corrections as follows. The fill buffer of ``serval_queue_ingress`` stays
valid until its cell is whole, so a chunk 0 after a runt reuses it (case 1). The queue manager keeps
two in-read entries per egress port, so a copy taken before the previous copy's last capture does
not overwrite it (case 2), in place of the model's rule 10, which delays the take. The ingress port
passes the chunk 0 of an idle cell that follows an open cell as a close marker, and the queue
manager ends the open cell as a runt (case 3).

No further fault was found. The eight-decrement burst of the design review (three decrements at
the message model's size, two in the pipeline model) frees its buffer exactly once with the
per-port pending-decrement registers. It is testbench case P4.

What the models leave out
-------------------------

- The core hold and drain, the line hold, and the register port's table accesses and slots.
- ``NEW_LABEL``, ``CLASS``, the counters and ``FREE_BUFFERS``. ``VALID`` and ``QUEUE_LIMIT`` are
  fixed, and connection 1's port map is fixed.
- Sizes beyond those above (eight ports, 256 connections, 1,024 buffers, eight chunks).
- In the message model, any state deeper than the depth bound of each run. The free-input run does
  not reach the eight-decrement burst, and the in-order run has no runt and no port-map write.
  Inputs between the operations of one slot are not modelled.
- In the pipeline model, runts, idle cells and port-map writes during the timed cycles, more than
  one connection (so the round-robin pointer), and cycle timing in slots 2 to 7.
- Fairness beyond the bounded drain. While the input is not idle, the egress rotator may stall for
  ever.
