=================
Protocol models
=================

The scheduler reads its own state (pending reads, queue entries, the
writeback window) in SC and AR and writes it back a cycle later, and the
settings and counters cross between the core and the ring by handshakes
that must survive a reset on either side. We model-checked both before the
scheduler RTL was written, in three Murphi models under ``formal/``:

==================  ===================================================
model               content
==================  ===================================================
``interface.m``     messages between the issue queue, the block and the
                    execution units, with core reset
``sched.m``         the SC/AR pipeline of one quad, cycle by cycle
``ring.m``          the settings and snapshot handshakes between the
                    ring and the core, with resets
==================  ===================================================

Each model runs at the smallest size at which requests collide. A run
overrides some of a model's constants, so one file serves several sizes
and the broken rules described below.


Running
=======

``make model`` runs every model and every broken rule. It is not part of
CI. It needs the Debian package ``rumur``, which translates a model into
C. The C is compiled with ``-O2 -mcx16`` and the checker runs on two
threads, pinned to the CPUs in ``MODEL_CPUS`` (default ``0,1``), with a
limit of five minutes a run. Results and logs go to ``build/model/``. A run
fails when the checker finds an error, runs out of time, or cannot be
built, and ``make model`` then fails.

We keep the state space small by undefining every field that holds no
request (empty FIFO and queue slots, idle pipeline stages, writeback
stages that no forwarded read will take) and by bounding the traffic in
one run. The scheduler and interface models limit the number of requests
and writebacks in a run, and the ring model the number of resets and
ring writes. Every state in which traffic stops is explored to the end,
so a read that is never returned is still found.


Interface model
===============

The issue queue sends requests on two ports whenever the hold it sampled
allows, two write ports send writebacks (including ones to a bank they do
not own), and ``rst_n`` may fall and rise between any two edges. Inside the
block the model keeps the request FIFO of three entries with its hold
register, the W1 registers and the macros. Everything behind the FIFO is
one queue a port, whose bank may refuse a read in any cycle, with at most
two reads waiting for AR and a fixed three cycles from AR to the operand.

Checks:

* no request reaches a full FIFO while the issue queue obeys hold,
* no operand appears on a port without a read outstanding, out of order,
  or with a value other than the latest write at or before the request or
  a later one,
* a read sees only writebacks taken from E3 on and from the owning port,
  and one in W1 when reset falls may or may not be stored,
* hold is high from the first reset edge until the settings arrive,
* every read outstanding can still return (checked as a liveness
  property).

It leaves out the scheduler (merge, forwarding, queues and their limits),
which ``sched.m`` covers, and the ring side, which ``ring.m`` covers.

Scheduler model
===============

The model is one quad: one write port that owns two banks, with read
ports sharing them. It follows the plan's pipeline cycle by cycle:

* the request FIFO of three entries with its hold register, and an issue
  queue that obeys the hold it sampled at the previous edge,
* SC with stall on two pending reads or a full bank, forwarding from W1 or
  W2 only when none of the group's ports has a read pending, merging only
  among ports with nothing pending and into an entry only when it is
  eligible and not granted in this cycle,
* AR with eligibility (oldest pending read of every port in the mask),
  grants to the oldest eligible entries, and free slots counted as
  max(0, limit - (occupancy - grants)),
* the per-port pending lists, the read stage, the bank output registers
  and the W1 to W5 chain, from which a forwarded read takes its data at
  XB,
* the merge and forward enables and the depth limit, in every
  combination at the start of a run and, in some runs, changed once
  during it.

One read a run is watched, chosen at random among the reads of one tag
(any tag is equivalent by symmetry). For it the observer checks the tag
and data of its operand, its position in its port's order, that it takes
at least 5 cycles, and that it takes exactly 5 when it has no bank
conflict by the interface document's test. For every read the observer
counts the reads outstanding on each port and checks that the block holds
exactly that many, and that an operand never appears on a port with
nothing outstanding. When reads are outstanding and no operand leaves for
eight cycles, the run fails, which catches a deadlock or a lost read.

=================  =====  ======  ====  ========  ======  ==========
run                ports  grants  tags  requests  writes  settings
=================  =====  ======  ====  ========  ======  ==========
``sched``          2      1       3     4         1       at start
``sched-wide``     3      2       2     3         1       at start
=================  =====  ======  ====  ========  ======  ==========

A bank serves one read a cycle in ``sched``, so that two ports already
collide. ``sched-wide`` keeps the real two reads a bank with three ports
and one tag a bank. The depth limit ranges over 1 and 2 with a queue
depth of 2.

The model leaves out:

* more than three requests in flight on three ports, or four on two
  ports, so long queues, a full request FIFO behind a stalled head, and
  a limit lowered below an occupancy that no grant reduces are not
  reached,
* ring writes during a run,
* the other quads, the crossbar and the macro timing (a read addressed in
  AR sees every write from two cycles earlier, as the plan states),
* fairness between ports that keep one bank busy for ever, because every
  run ends.

Ring model
==========

The model counts core cycles, with a ring edge every eight, as at 800 MHz
and 100 MHz. Each of the five synchronizers has a first stage without
reset and a second stage forced to its reset value, and a first stage may
settle to the old value once after its input changes. The core's quiet
period is 48 cycles and the ring's is 4 ring cycles. Each transfer carries
a number that only the observer sees.

Checks:

* a receiver never captures a transfer register in the cycle it is loaded
  or on the edge that loads it (no mixed data),
* a receiver captures one transfer at most once between its own resets,
* a sender that takes an acknowledge for a transfer with no reset since
  its request rose finds that transfer captured (nothing lost, no stale
  acknowledge),
* whenever the settings handshake is at rest, the core has its settings
  and they equal the ring's,
* once resets and writes stop and the quiet periods end, the settings
  handshake comes to rest and snapshots keep completing within 256 core
  cycles.

===============  ===========  ===========  ===========
run              core resets  ring resets  ring writes
===============  ===========  ===========  ===========
``ring``         1            0            1
``ring-reset``   0            1            1
===============  ===========  ===========  ===========

Each reset can start at any core cycle and last any number of cycles, so
the core reset just before the ring captures a snapshot is among them. The
model leaves out resets of both sides in one run, more than one write,
the ring word protocol, and clock ratios other than eight.


Results
=======

All runs were made with Rumur 2025.02.02 on two threads. A full
``make model`` with the ten broken rules takes about ten minutes.

==================  ========  =========  ======
run                 result    states     time
==================  ========  =========  ======
``interface``       no error  383,638    69 s
``sched``           no error  2,893,549  112 s
``sched-wide``      no error  561,844    49 s
``ring``            no error  2,001,851  107 s
``ring-reset``      no error  1,211,418  68 s
==================  ========  =========  ======

The plan's rules hold at these sizes. The models did not find a fault in
the scheduler or in the handshakes, but they forced the decisions below.

Broken rules
------------

Each review finding that the models reach is kept as a broken rule,
selected by the model's ``FAULT`` constant. ``make model`` runs each one
and passes only when the checker stops with the expected message.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - run
     - broken rule
     - message
     - testbench case
   * - interface-reset-request
     - a request sampled while hold was low is always accepted, reset or
       not
     - request dropped although hold was low
     - requests at F1 and F1+1 on four ports give no operand, hold is 1 at
       F1+1, and the first reads after the reset take 5 cycles
   * - interface-hold
     - hold from the FIFO count before the edge
     - request FIFO overflow
     - on each port, one read waits behind six older reads of its bank
       while the port goes on sending on every edge that hold allows. Hold
       must read 0 and then 1 at edges 4 and 5, and all five reads come
       back
   * - sched-join-granted-drop
     - a request joins an entry granted in the same cycle and is dropped
     - pending count matches the queues
     - in each bank, a tag read on two ports one edge apart comes back at
       edges 5 and 6
   * - sched-join-granted-or
     - the same, ORed into the grant
     - two grants to one port in one cycle
     - the same with forwarding off, a read of another bank granted on the
       later port in that cycle, and the tag written at the later edge. The
       later read returns the new value at edge 6
   * - sched-merge-pending
     - ports with reads pending merge
     - pending count matches the queues
     - in each bank, a port with one read waiting behind a full bank and a
       free port read one tag at the same edge. The free port comes back
       after 5 cycles, the other after its older read
   * - sched-head-stall
     - the head stalls while its port has a read queued before grants
     - conflict-free read later than 5 cycles
     - every port reads on 24 edges in a row, two reads a bank an edge, and
       every read takes exactly 5 cycles
   * - sched-forward-pending
     - forwarding ignores the pending reads
     - forwarded read meets a bank grant on one port
     - the case of sched-merge-pending with the tag written at the same
       edge and forwarding on. The waiting port gets the new value after its
       older read
   * - ring-stale-ack
     - acknowledge synchronizers reset to 0, no core quiet period
     - capture of a transfer register that is still changing
     - four two-cycle core resets around a snapshot capture, with every
       CONFLICT read checked to show one whole snapshot
   * - ring-lost-write
     - a write during a transfer starts no further transfer
     - core settings equal the ring settings once the handshake is quiet
     - DEPTH is written 2 and then 1 on back-to-back ring cycles, and a hot
       bank then gives at most one operand a cycle
   * - ring-no-request
     - the core does not ask for its settings after a core reset
     - core settings equal the ring settings once the handshake is quiet
     - a core reset with merging off and DEPTH 1 in the ring. Hold stays 1
       until E53, and then a hot bank gives one operand a cycle and twelve
       reads of one tag take twelve cycles

Each broken rule has a case of the same name in the testbench run
``model_cases``. The case prints ``CASE`` and its name when it starts, and
its error messages begin with the name. All ten cases pass on the RTL in
the sign-off testbench check.

Decisions
---------

* A request sampled at F1 or F1+1 (as defined in the interface document)
  is dropped even though the hold sampled one edge earlier was 0, because
  hold is a register and only rises at F1+1. The hold rule that a request
  is always accepted therefore holds only outside a core reset. The
  interface model keeps that rule as a broken rule to show the case.
* The operand register is reset at F1, so an operand of a read from
  before the reset can still be sampled at F1. The issue queue, in reset
  itself, ignores it.
* With the depth limit at 1, two reads of one bank sampled in one cycle
  leave after 5 and 6 cycles. The conflict test therefore allows at most
  min(2, limit) - 1 other reads besides R, and a read within four cycles
  of a change of the limit is not counted.
* The arbiter grants the oldest eligible entries of a bank. When more
  new reads want a bank than it has free slots, the model takes the
  lowest port first. That is the model's simplification: the block takes
  them in a port order that starts one port later in every cycle
  (interface document, Where requests meet). Neither affects the checks
  above.
* A head whose tag matches W1 or W2 is forwarded even when a queued entry
  of the same tag could take it.
* The handshake proof rests on a synchronizer whose first stage settles
  within one extra cycle. With a first stage that may stay unsettled for
  several cycles, the ring's quiet period of four ring cycles is too short
  and a ring sender takes the core's old acknowledge for a new settings
  transfer.
