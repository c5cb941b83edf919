=======================
``prf`` interface
=======================

The block has a core side on ``clk`` (read requests, holds, writebacks and
operands), a ring side on ``ring_clk`` (one node of the chip's register
ring) and the scan ports. This document defines what is seen at those
ports and in the ring registers. The testbench checks against it.


Cycle convention
================

Every port is sampled on the rising edge of its own clock. Cycle t is the
clock period that ends with rising edge t, and the inputs of cycle t are
the values sampled at edge t. Every output leaves a register, and an
output in cycle t is the value that the environment samples at edge t.

The latency of a read is the edge at which its operand is sampled with
``opnd_valid`` set, minus the edge at which its request was sampled.


Ports
=====

Vectors are packed. Port p of ``req_tag`` and ``opnd_tag`` is bits
9p+8 to 9p, port p of ``opnd_data`` is bits 64p+63 to 64p, and write port
w of ``wb_tag`` and ``wb_data`` is bits 9w+8 to 9w and 64w+63 to 64w. The
budget is the external input or output delay in the ``func`` mode,
counted from the mean clock arrival at the port registers. Every input is
driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 4 fF. The
budgets in the table are those of 800 MHz. At 937.5 MHz the ``clk`` ports
keep the same share of the 1.066 ns period: 579.9 ps for ``req_*``,
533.0 ps for ``wb_*``, 477.6 ps for ``opnd_*`` and 426.4 ps for ``hold``.
The ring ports keep 4 ns, and the cycle behaviour below is the same at
both clocks.

===================  =====  ===  ============  =====  ======  ================================
port                 width  dir  clock         edge   budget  meaning
===================  =====  ===  ============  =====  ======  ================================
``req_valid``        12     in   ``clk``       north  680 ps  read request on port p
``req_tag``          108    in   ``clk``       north  680 ps  tag of the request
``hold``             12     out  ``clk``       north  500 ps  port p must not send next cycle
``wb_valid``         4      in   ``clk``       south  625 ps  writeback on port w
``wb_tag``           36     in   ``clk``       south  625 ps  tag of the writeback
``wb_data``          256    in   ``clk``       south  625 ps  data of the writeback
``opnd_valid``       12     out  ``clk``       south  560 ps  operand on port p
``opnd_tag``         108    out  ``clk``       south  560 ps  tag of the request it answers
``opnd_data``        768    out  ``clk``       south  560 ps  register value
``ring_in_valid``    1      in   ``ring_clk``  west   4 ns    ring word present
``ring_in_data``     40     in   ``ring_clk``  west   4 ns    ring word
``ring_out_valid``   1      out  ``ring_clk``  west   4 ns    ring word present
``ring_out_data``    40     out  ``ring_clk``  west   4 ns    ring word
``clk``              1      in   \-            west   \-      core clock, 800 or 937.5 MHz
``rst_n``            1      in   async         west   \-      core reset, active low
``ring_clk``         1      in   \-            west   \-      ring clock, 100 MHz
``ring_rst_n``       1      in   async         west   \-      ring reset, active low
``scan_en``          1      in   both          west   \-      scan shift enable
``test_mode``        1      in   both          west   \-      scan test mode
``scan_in``          12     in   both          west   \-      scan chain inputs
``scan_out``         12     out  both          west   \-      scan chain outputs
===================  =====  ===  ============  =====  ======  ================================

``opnd_tag`` and ``opnd_data`` carry meaning only while ``opnd_valid`` is
set. ``scan_en`` and ``test_mode`` must be 0 in functional operation.


Reads
=====

A tag is ``{bank[2:0], entry[5:0]}``. A request on port p at edge t is
accepted when ``req_valid[p]`` is 1, the core is out of reset, and
``hold[p]`` was 0 at edge t-1. The issue queue never sends a request that
the hold rule forbids.

* Every accepted request gets exactly one operand, on its own port, with
  ``opnd_tag`` equal to the request's tag.
* A port's operands leave in the order of its requests, at most one per
  cycle.
* The operand of a read of tag T sampled at edge t is the value of the
  newest accepted writeback to T sampled at or before edge t. If T is
  written again after edge t while the read is outstanding, the value of
  any such later writeback sampled before the operand's edge may be
  returned instead. Rename never reuses a register with reads
  outstanding, so this only happens to squashed reads.
* A read without a bank conflict has a latency of exactly 5. The
  specification's limit is 6.

Without a bank conflict
-----------------------

A read R of tag T in bank b on port p, sampled at edge t, is counted as
having no bank conflict when both of the following hold.

1. Every earlier read of port p has its operand returned at or before edge
   t+4, and ``hold[p]`` was 0 at edge t.
2. Among the reads of bank b (any port, any tag) that were sampled at or
   before edge t and whose operands are not yet returned at edge t+4,
   there is at most one besides R. Each request counts separately,
   duplicates of T on other ports included.

The testbench prints ``FIGURE conflict_free_latency N``, the largest
latency over such reads, in every run that has traffic. Reads that fail
the test are not counted. The workload run prints
``FIGURE operands_per_cycle N`` over its steady traffic with reads spread
across the banks, which must reach 12.


Writebacks
==========

Write port w owns banks 2w and 2w+1. A writeback on port w at edge n is
accepted when ``wb_valid[w]`` is 1, ``wb_tag[w][8:7]`` equals w, and the
core is out of reset. Because of the ownership no two writebacks can meet
on one bank.

A writeback whose top tag bits differ from w is dropped. It is neither
stored nor forwarded, and it sets ``owner_error`` in the STATUS register
(see Ring registers).


Hold
====

``hold[p]`` sampled 1 at edge k means that no request may be presented on
port p in cycle k+1. A request sampled at edge k while ``hold[p]`` was 0
at edge k-1 is accepted, unless a core reset drops it (see Core reset alone).

Hold rises when the port's request FIFO will hold two or more requests
at the start of the next cycle. It is also 1 during a core reset and
until the core has received the ring's settings after it (see Resets).

``hold[p]`` sampled at edge k is 1 when two or more requests sampled at or
before edge k-1 are still in the FIFO in cycle k. For example, a port with
one read waiting for a grant until after edge s+2 that sends requests at
edges s, s+1 and s+2 sees hold 0 at edge s+2 and 1 at edge s+3. The first
of them is queued at once, and the second waits at the head behind two
pending reads.


Where requests meet
===================

The table gives the outcome wherever two transfers meet on one register,
bank or port. Outcomes that the table leaves free may differ from run to
run, and a check must accept each of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - One tag on several ports at the same edge
     - Every port gets one operand with the same value. With merging on,
       the ports' FIFOs empty and no read pending on any of those ports,
       the requests are merged and their operands leave at the same edge.
       Otherwise each gets an entry of its own, and the edges at which the
       ports get their operands are free.
   * - One tag on two ports one edge apart
     - Both get the same value. The later request joins the earlier one's
       entry only if that entry is still waiting and is not granted in the
       cycle in which the later request is scheduled. Otherwise it gets an
       entry of its own. The relative order of the two operands is free.
       With merging on, a request whose port has no read pending joins a
       waiting entry of its tag that is eligible in the arbitration of
       that cycle and not granted in it, and both operands leave at the
       same edge.
   * - A read and a writeback of one tag at the same edge
     - The read returns the value written at that edge.
   * - A writeback at edge t-1 and a read of its tag at edge t
     - The read returns the written value.
   * - A read at edge t and a writeback of its tag at edge t+1
     - The read returns either the older value or the new one.
   * - A writeback to a tag with a read queued
     - The read returns either the value it would have returned without
       the writeback or the newly written one.
   * - A full bank queue
     - The bank takes no new entry in that cycle. The request at the head
       of a port's FIFO that needs the bank waits, and the port's later
       requests wait behind it. Other ports go on. Hold rises through the
       FIFO rule, and no accepted request is lost. When more heads need
       new entries than a bank has free slots, they are taken in a port
       order that starts one port later in every cycle and wraps round,
       and a merged group takes the place of its lowest port. A head that
       joins a waiting entry takes no new entry, so it joins in a full
       bank too.
   * - Two reads pending on a port
     - A port has at most two reads waiting for a grant. Its next request
       waits at the head of the FIFO until one of them is granted. A port
       with one read waiting queues its next request at once, and that
       entry is not eligible before the older read is granted.
   * - More than two reads of one bank in a cycle
     - Every cycle the bank grants the two oldest eligible entries, by the
       cycle in which they entered the queue. The order among entries of
       one age is fixed by the design and free for the checks. An entry
       is eligible when it holds the oldest waiting read of every port in
       its mask, so each port's reads go in order. A read that is not
       granted at its first eligible arbitration counts once in the
       bank's conflict counter, and a read granted there counts nothing.
       A merged entry counts once.
   * - A writeback with wrong owner bits and a read of its tag
     - The read never sees the dropped value.

Merging, forwarding and the queue-depth limit are settings of the ring.
They change latencies and the number of bank reads, never an operand's
value. A limit lowered below a queue's occupancy stops new entries until
the queue has drained below the new limit.


Register ring
=============

The chip's eight blocks are chained into one ring with the ring master
as the last element. A word enters on ``ring_in_*`` and, unless the node
takes it, leaves on ``ring_out_*`` one ring cycle later. The output is
registered. ``ring_out_valid`` is 0 in every cycle in which no word
leaves, and ``ring_out_data`` then keeps its last value (0 after a
ring reset).

Ring word
---------

=======  ===========  ==========================================================
bits     field        values
=======  ===========  ==========================================================
39:37    hop count    0 to 7
36:35    command      0 read, 1 write, 2 read reply, 3 write acknowledge
34:32    address      register address, 0 to 7
31:0     data         write data, or the register value in a reply
=======  ===========  ==========================================================

Node behaviour
--------------

At every ``ring_clk`` edge out of ring reset with ``ring_in_valid`` set:

* A read with hop count 0 is taken. A read reply leaves with hop count 7,
  the same address and the register's value.
* A write with hop count 0 is taken and performed. A write acknowledge
  leaves with hop count 7, the same address and the register's value after
  the write (after clamping or clearing).
* Every other word is passed on with its hop count decremented, except
  that a count of 0 stays 0.

A node never takes a reply or an acknowledge, whatever its hop count. The
master addresses the node at position h of the chain (0 is the first
after the master) with hop count h. A reply from node h leaves with 7,
passes the 7-h nodes behind it, and reaches the master with hop count h,
so a read through several chained nodes always arrives at the master.
Every node adds one ring cycle, so a word that goes round the full chain
takes eight ring cycles. A read or write whose hop count is larger than
the number of nodes left returns to the master unanswered.

The value returned by a read is the register's value after that edge. A
read at the edge at which a snapshot is captured returns the new
counters.

Ring registers
--------------

=====  ==============  ===========  ===============  ==========================================
addr   name            access       reset            content
=====  ==============  ===========  ===============  ==========================================
0      CTRL            read, write  ``0x3``          bit 0 merge enable, bit 1 forward enable,
                                                     other bits read 0
1      DEPTH           read, write  6                bits 2:0 queue-depth limit. The whole data
                                                     word is clamped to 1 to 6 (``QUEUE_DEPTH``)
2      STATUS          see right    0                bit 0 ``owner_error``, sticky, write 1 to
                                                     clear. Bit 1 ``settings_match``, read only.
                                                     Other bits read 0
3      reserved        read only    0                reads 0, writes ignored
4      CONFLICT01      read only    0                bits 15:0 bank 0, bits 31:16 bank 1
5      CONFLICT23      read only    0                banks 2 and 3
6      CONFLICT45      read only    0                banks 4 and 5
7      CONFLICT67      read only    0                banks 6 and 7
=====  ==============  ===========  ===============  ==========================================

* In the drill variant ``prf-drill`` DEPTH resets to 4 and the data word
  is clamped to 1 to 4. The bank queues stay 6 deep. Every other entry of
  the table holds for the variant too.
* ``owner_error`` is set when a snapshot that carries a dropped writeback
  reaches the ring, so it lags the core as the conflict counts do. A write
  of 1 at the same edge as such a snapshot leaves it set.
* ``settings_match`` is 1 when the core holds the ring's current settings
  and no settings transfer is pending. It can still read 1 for up to three
  ring cycles after a core reset starts.
* Each conflict count is 16 bits and saturates. It counts the reads of its
  bank that were not granted at their first eligible arbitration, since
  the last core reset. A merged entry counts once. The ring holds a
  snapshot, which is renewed every six ring cycles and lags the core by up
  to eight ring cycles. Both halves of a CONFLICT register always come
  from one snapshot.

Ring accesses during a transfer
-------------------------------

A write to CTRL or DEPTH is acknowledged at once with the stored value.
Every write to CTRL or DEPTH starts a transfer, also one that leaves the
value unchanged. The new setting reaches the core through a handshake,
within eight ring cycles of the write. After a reset the table in First
transfers after a reset gives the edges instead. A further write while
that transfer is running is kept and sent in a second transfer, so the
core always ends with the newest value and ``settings_match`` reads 1
only when it has it. Reads of CONFLICT
registers during a snapshot transfer return the previous snapshot.


Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is
released synchronously to its own clock. While a domain is in reset its
ports accept nothing.

Let E1 be the first ``clk`` edge at which ``rst_n`` is sampled 1, and R1
the first ``ring_clk`` edge at which ``ring_rst_n`` is sampled 1. Let F1
be the first ``clk`` edge after ``rst_n`` falls.

First transfers after a reset
-----------------------------

=====================================  ========================================
transfer                               first edge at which it is accepted
=====================================  ========================================
writeback, after a core reset          E3 (writebacks at E1 and E2 are dropped)
``hold`` sampled 0, after a core       E53, when the ring is not in reset or
reset                                  in its quiet period
read request, after a core reset       E54, the edge after hold is first
                                       sampled 0
ring word, after a ring reset          R3 (words at R1 and R2 are ignored)
settings transfer to the core, after   starts at R7, in the core at most
a ring reset                           four core cycles later
=====================================  ========================================

The core captures the ring's settings at edge E51 after every core reset,
because its handshakes stay quiet for 48 cycles (E3 to E50) and the
ring's request is already waiting by then. Hold follows two edges later.

Core reset alone
----------------

A core reset in mid-traffic has these effects.

* From edge F1 on the request FIFOs, scheduler, bank queues, pipeline,
  pending state, conflict counters and the core's copy of the settings
  are cleared. Requests sampled from F1 until the reset ends are dropped.
  In test mode a reset over one edge ends at E1 = F1+1, and a request
  there is accepted. Reads in flight return no operand. ``opnd_valid`` is
  0 from edge F1+1.
* ``hold`` is 1 from edge F1+1 until it falls as given above.
* The macro contents are kept. A writeback sampled at or before F1-2 is
  stored. One sampled at F1-1 or F1 may or may not be stored.
* The ring keeps its settings, and its registers stay readable. The
  CONFLICT registers keep the last snapshot from before the reset until
  the core sends a new one, at the earliest from E51, and then show the
  counts since the reset.
* A dropped writeback whose error has not yet been sent in a snapshot when
  the reset starts is lost, so ``owner_error`` may stay 0 for a wrong
  writeback in the last snapshot period before the reset.

A core reset that is shorter than a ring cycle, and one that starts while
a snapshot is about to be captured, are handled the same way. After the
reset the core keeps its snapshot request low and the snapshot register
unchanged until E51, at least 50 core cycles after F1: 62.5 ns (6.25 ring
cycles) at 800 MHz and 53.3 ns (5.3 ring cycles) at 937.5 MHz, longer at
both grades than the 43.75 ns and 43.2 ns in which the ring can still act
on the core's request from before the reset (specification, Register
ring). The ring therefore captures either the snapshot from before the
reset, whole, or nothing, and it never takes its acknowledge of that
snapshot for the next one. No snapshot is lost or doubled.

Ring reset alone
----------------

* CTRL, DEPTH and STATUS return to their reset values, and the CONFLICT
  registers read 0 until the next snapshot arrives. The counts in the
  core are not cleared.
* A word sampled at the last ring edge before the reset still leaves at
  its first edge, and ``ring_out_valid`` is 0 from the second. Every other
  word in flight is dropped, and words at R1 and R2 are ignored.
* The default settings, or any setting written from R3 on, are sent to
  the core at R7. The core keeps its old settings until they arrive and
  its traffic goes on, with hold unaffected.
* A ring reset shorter than a core cycle, or one during a settings
  transfer, neither loses nor doubles a transfer, for the same reason as
  above: the ring keeps its handshakes quiet for four ring cycles after
  its reset.


Scan
====

In the ``shift`` mode both clocks run at 10 ns, ``scan_en`` and
``test_mode`` are 1, and the twelve chains shift from ``scan_in[c]`` to
``scan_out[c]``. With ``test_mode`` at 1 the reset pins drive the
internal resets directly. The chain lengths are given with the netlist
after scan insertion.

With ``test_mode`` at 1 and ``scan_en`` at 0 the block works as in
functional operation, except that a core reset ends at E1 instead of E3
and a ring reset at R1 instead of R3, so every later edge of First
transfers after a reset comes two edges earlier. The writebacks sampled
at E1 and E2 are then stored.
