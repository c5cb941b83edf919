=================================
Physical register file (``prf``)
=================================

The ``prf`` block is the physical register file of one out-of-order core.
It holds 512 registers of 64 bits in eight banks. Each bank is a pair of
``fakeregfile_64x64`` macros (64 words, one read and one write port) that
are always written together, so a bank serves two reads and one write in
every cycle. A read scheduler, one queue and arbiter per bank, and a
24-to-12 operand crossbar sit between the twelve read ports and the
sixteen macros. A small register ring on its own clock holds the
block's settings and its bank-conflict counters.

The chip has eight cores and therefore eight copies of the block. The
core clock is 800 MHz (1.25 ns) on ASAP7, with routing and the power grid
limited to M1 to M7. Release 2.0 adds a speed grade of 937.5 MHz
(1.066 ns) for the chip that pairs the core with LPDDR5X-7500 memory. The
block keeps its ports, outline, macros and cycle behaviour, and one layout
is closed at 937.5 MHz and signed off at both clocks (see Speed grades).

Everything seen at the ports and the ring registers, with the cycle
numbering used below, is defined in the interface document. This
document describes how the block is built and derives its sizes and
margins.


Function
========

In every cycle the block takes up to twelve read requests from the issue
queue (valid and a 9-bit physical tag) and up to four writebacks from the
execution units (valid, tag and 64 bits of data). It returns twelve
registered operands, each with a valid bit and the tag of its request,
and drives one hold signal per read port back to the issue queue.

* Every read returns the latest value of its register, including a value
  written back in the same cycle as the request.
* A read that meets no bank conflict returns its operand five cycles after
  the request. The specification's limit is six cycles.
* With reads spread across the banks the block sustains twelve operands
  per cycle.

A tag is ``{bank[2:0], entry[5:0]}``. Rename allocates registers so that
write port w only carries tags of banks 2w and 2w+1 (``tag[8:7] == w``).
Writes therefore never collide, and each bank sees at most one write per
cycle. A writeback whose top tag bits do not match its port is dropped
(neither stored nor forwarded) and sets a sticky error bit in the ring
registers.


Pipeline
========

A request presented in cycle t passes through five registered stages.
The operand is on the port in cycle t+5, which leaves one cycle of the
six-cycle limit as timing spare. The stages are the same at both speed
grades, so every operand and hold leaves in the same cycle at 800 and at
937.5 MHz.

======  ======  ==========================================================
cycle   stage   work
======  ======  ==========================================================
t       RQ      request sampled into the port's request FIFO
t+1     SC      read scheduler: merge, forwarding check, per-bank enqueue
t+2     AR      bank arbiter: up to two grants per bank, macro read
                address, crossbar select, queue update, hold
t+3     RD      macro read, captured in the bank output register beside
                the macro
t+4     XB      crossbar from registered sources into the operand register
                at the south edge
t+5     OUT     operand, tag and valid on the port
======  ======  ==========================================================

A writeback presented in cycle n is registered in W1 and written into
both macros of its bank in cycle n+1. A macro read addressed in cycle n+2
or later sees it. A request from cycle t is read from the macro in its AR
cycle, t+2 at the earliest, so the macros alone already return every
write made up to and including cycle t. Forwarding saves bank reads and
is not needed for correctness.

The writeback data is kept for five cycles in a delay chain W1 to W5
(four 64-bit words per stage, clock-gated by valid). In SC each request
is compared against W1 (the write of the request's own cycle) and W2 (the
cycle before). A forwarded read takes its data in XB from W4 or W5, which
hold the same two writes three cycles later. The crossbar's 24 sources
are the 16 bank output registers and the eight words of W4 and W5.


Scheduling rules
================

These rules keep the ordering that the interface document promises. The
scheduler's protocol model covers them (see Model checking below).

* A read is pending from its enqueue until its grant. SC judges which
  reads are pending after this cycle's grants, using the grant vector
  that AR produces in the same cycle. The same vector gives each bank's
  free-slot count.
* Each port keeps its reads in order. A port gets at most one grant per
  cycle and in request order, so no two operands meet on one output. A
  queue entry is eligible only when it is the oldest pending read of every
  port in its port mask. A port has at most two reads pending. The FIFO
  head of a port with two pending reads waits.
* A request joins an entry, new or queued, only when that entry is then
  the oldest pending read of every port in its mask. In practice only
  requests whose ports have no read pending merge with each other, and
  they join a queued entry only when it is eligible and not granted in
  the same cycle. A granted entry has already sent its read address and
  select, so a request that joined it would be lost. Any other request
  gets an entry of its own.
* A request, or a merged group, is forwarded only when it matches W1 or
  W2 and none of its ports has a read pending. A forwarded read counts as
  granted in the cycle after SC. Otherwise it is queued and read from the
  macro, which by then holds the write.
* A bank accepts ``max(0, limit - (occupancy - grants))`` new entries in a
  cycle, where the limit is the ring's queue-depth setting. A bank that
  grants two reads can therefore take two new ones at every depth from 2
  to 6, and a limit lowered below the occupancy only stops new entries
  until the queue drains.
* A read that is not granted at its first eligible arbitration counts once
  in its bank's conflict counter.

Merging and forwarding can each be turned off over the ring. With both off
every request gets its own queue entry and every read goes to a macro.


Hold and the request FIFO
=========================

Each port has a three-entry request FIFO: the head, which SC schedules,
and two skid entries. The hold register of a port is set when its FIFO
will hold two or more entries at the start of the next cycle. The
issue queue sees hold one cycle after the register is loaded and can
have one more request in flight by then, so the FIFO reaches at most
three entries and never overflows.

Only the head is scheduled. It waits when its bank cannot accept it or
when its port already has two reads pending, so a full bank queue raises
hold one cycle later.

Hold is also forced high throughout a core reset and until the core holds
the ring's settings again (see Register ring).

Whether the head leaves (pop) is decided late in SC, after the merge, the
forwarding check and the bank's accept limit. The FIFO therefore forms its
next entries, head copies and hold for both outcomes from its registers and
the push, and pop only selects between the two. Release 1.1 applied pop
first and appended the push after it, which put the push logic behind pop.


Units
=====

=====================  =====================================================
module                 content
=====================  =====================================================
``prf``                top level, ports and instances
``prf_req_fifo``       request FIFO and hold register of one port, next
                       state for both pop outcomes
``prf_sched``          merge, forwarding check, per-bank enqueue with a
                       binary rank, pending state of every port
``prf_bank_queue``     queue of one bank, eligibility, two-grant arbiter,
                       read addresses, crossbar selects, conflict events
``prf_bank``           two ``prf_sram_64x64`` copies, write path, bank
                       output registers
``prf_wb``             writeback registers, owner check, delay chain W1 to
                       W5
``prf_xbar``           24-to-12 one-hot crossbar, 64 bits wide and
                       bit-sliced, with the operand registers
``prf_ring``           ring side and core side of the ring, wired together
``prf_ring_node``      ring word handling, ring registers, settings sender
                       and snapshot receiver (``ring_clk``)
``prf_ring_core``      conflict counters, snapshot sender, settings
                       receiver (``clk``)
``prf_sram_64x64``     wrapper of ``fakeregfile_64x64``
``prf_clock_gate``     wrapper of the integrated clock-gate cell
``prf_sync``           two-flop synchronizer
``prf_reset_sync``     reset synchronizer
=====================  =====================================================

The crossbar selects are one-hot. They are registered in AR and again in
RD, replicated per group of bits, so that the fan-out to 768 data bits is
driven from local registers.

The queue depth per bank is the parameter ``QUEUE_DEPTH``. It moves the
block's size more than any other choice, and the specification accepts 2
to 6. We build with 6. The first synthesis at each depth (SS, RVT and LVT
cells) gave these sizes:

=================  ===========
``QUEUE_DEPTH``    cells
=================  ===========
2                  28,111
4                  39,103
6                  48,637
=================  ===========

Depth 6 comes nearest the expected 50,000 cells. Synthesis of the 1.1 RTL
gave 47,780 cells with 9,313 registers and 10,670.3 um2 (macros
included). The 2.0 RTL gives 48,980 cells with the same registers and
10,771.9 um2, 101.6 um2 more.

Each bank takes the heads that need an entry in a rotating port order.
SC counts, for each such head, the heads of the same bank ahead of it in
that order and sends the count as a 4-bit rank with a request bit
(``entry_request``, ``entry_rank``). Each queue works out, from its own
grants of the cycle, how many free slots lie below each slot and whether
that count is below its accept limit, and writes a slot from the head
whose rank equals the slot's count. The rank arrives last and meets one
equality compare. Release 1.1 sent the rank one-hot, which put a decoder
behind the count.

The pending state of a port (none, one or two reads) is written with
``queued`` as the last select for the same reason.


Memories
========

Each bank holds two ``fakeregfile_64x64`` macros (8.36 x 28 um, 234 um2,
all signal pins on the left edge on M4, power on M4 stripes). Both copies
get the same write address and data, and each serves one read per cycle.
Up to release 3.0 ``rclk`` and ``wclk`` were both tied to ``clk``; from
release 4.0 each runs through a clock gate of its own that passes only the
edges on which the macro reads or writes (see Memory clock gating). The
write mask is tied to all ones.

The model shipped with the PDK has the wrong ports, so the simulations use
our own model with the LEF's pins. When one address is read and written on
the same edge the read returns the old data.

The macro's Liberty exists for the typical corner only. Its read takes
218 ps from the clock, and setup and hold are 50 ps on every input. We
apply a 10% derate to these figures at every corner. Every figure below
that rests on the macro's timing or power is an estimate.


Register ring
=============

The ring runs on ``ring_clk`` (100 MHz), asynchronous to ``clk``. The eight
blocks of the chip form one chain, closed by the ring master. A 40-bit
word carries a hop count, a command, a register address and 32 bits of
data. The node takes a read or write whose hop count is zero and passes
every other word on one ring cycle later. The word format, the register
map and the hop-count rules are given in the interface document.

The ring registers hold:

* merge enable and forward enable (both set at reset),
* the queue-depth limit (1 to ``QUEUE_DEPTH``, reset to ``QUEUE_DEPTH``,
  writes clamped into that range),
* the sticky writeback error,
* one 16-bit saturating conflict counter per bank, as a snapshot of the
  core-side counters.

The limit's range is a setting that a metal fix can change. The drill
variant ``prf-drill`` (``eco/drill``) resets the limit to 4 and clamps
ring writes into 1 to 4, which is the architecture's planned depth of 4,
while the bank queues stay 6 deep. The product keeps the range 1 to 6.
The variant is made from the product's routed database by the metal-only
ECO below, and it is not released.

Settings cross into the core, and counter snapshots cross back, through
four-phase level handshakes. The data is held stable in a transfer
register while the request is high, so the crossing is qualified by the
synchronized request alone. The transfer register is loaded when the
request rises. A write that lands during a transfer sets a changed flag,
which starts another transfer as soon as the current one ends, so no
setting is lost.

After a reset each sender treats the other side as busy. Its synchronized
acknowledge resets to 1, and it raises a request only once that
acknowledge reads 0. In addition, both handshake agents of the domain
that was reset stay quiet for a fixed period after the reset. They hold
request and acknowledge at 0, leave the transfer registers unchanged (the
transfer registers have no reset), and neither start nor capture a
transfer. A reset of one side that is shorter than the other clock's
period therefore neither loses nor doubles a transfer, and the receiver
never captures a transfer register while it changes.

The quiet period covers the longest time in which the other side can
still act on what the reset side showed before its reset. The far side
sees a change within three of its edges and acts on the fourth. The
answer then takes up to three edges of the near side's synchronizer.

======  ====================================  ==================================
domain  bound                                 quiet period
======  ====================================  ==================================
core    800 MHz: 4 x 10 ns + 3 x 1.25 ns      48 core cycles: 60 ns at 800 MHz,
        = 43.75 ns; 937.5 MHz: 4 x 10 ns      51.2 ns at 937.5 MHz
        + 3 x 1.066 ns = 43.2 ns
ring    800 MHz: 4 x 1.25 ns + 3 x 10 ns      4 ring cycles (40 ns)
        = 35 ns; 937.5 MHz: 4 x 1.066 ns
        + 3 x 10 ns = 34.3 ns
======  ====================================  ==================================

A core reset alone clears the core's copy of the settings and its
``cfg_ready`` flag. The flag crosses to the ring, where a 0 starts a
settings transfer, and hold stays high until the settings have arrived.
The ring's request is already waiting when the core's quiet period ends,
so the core captures the settings at the first edge after it. A ring
reset alone restores the default settings and marks them changed, so
they reach the core with the first transfer after the ring's quiet
period, while core traffic goes on.

Snapshots are sent back to back whenever the handshake is idle. Each
carries the eight 16-bit counters and a flag for a writeback dropped
since the previous snapshot, 129 bits in all.


Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each passes
through a two-flop reset synchronizer (``prf_reset_sync``) that asserts at
once and releases on the second edge of its own clock. Every other
register has a synchronous, active-high reset taken from the
synchronizer, because the ASAP7 scan flops have no asynchronous reset.
Datapath registers that need no reset (W1 to W5 data, bank output data,
operand data) have none. With ``test_mode`` high the synchronizers are
bypassed, so the reset pins control the internal resets directly during
scan.

A core reset leaves the macro contents in place. The first cycles in which
each port accepts a transfer after a reset are given in the interface
document.


Floorplan
=========

The die is a rectangle 1.6 times as wide as it is tall, and the core is
sized so that the netlist after scan insertion and the macros fill 48% of
it. The outline was derived this way from the netlist of the frozen RTL
and is now fixed (see RTL freeze).

Outline
-------

The flow measures the netlist when it builds the floorplan. Flops are
counted at the size of their scan twins, because the scan swap comes after
the outline is fixed. The core area is the area of cells and macros
divided by 0.48. The 1.6 : 1 ratio applies to the die, which adds a margin
of 1.08 um on every side, so the die height h follows from

``(1.6 h - 2.16) (h - 2.16) = core area``

The core height is then rounded up to whole rows (0.27 um), and the core
width is the core area divided by that height, rounded up to whole sites
(0.054 um). The rounding leaves the die at 1.598 : 1.

The layout runs so far used an earlier synthesis of the re-timed
scheduler (47,070 cells), which gives the current outline:

==========================================  ==================
item                                        value
==========================================  ==================
cells at scan-twin sizes                    7,604 um2
16 macros of 234.08 um2                     3,745 um2
core area at 48%                            23,644 um2
die height from the equation                123.32 um
core                                        195.05 x 121.23 um
die                                         197.21 x 123.39 um
start utilization of the placed design      48.0%
==========================================  ==================

The outline has grown with the netlist, from about 184 x 115 um with the
first netlist (38,900 cells at depth 4). The current synthesis (48,381
cells) will give a slightly larger outline when it is placed.

The macro hold buffers (below) are added after clock-tree synthesis and
are not in the 48%. The first full layout pass added 1,850 hold buffers,
and cells and macros then covered 12,730 um2, 54% of the core.

Placement
---------

* The macros form a band across the core in four quads, one for each
  write port, from west to east. Each quad takes a quarter of the core
  width, and its two columns (2 x 8.36 um plus the channel, 30.72 um) sit
  in the middle of it. In quad w, bank 2w is a column of its two copies
  mirrored (MY) with pins facing east, and bank 2w+1 a column in R0 with
  pins facing west. The channel between the two columns holds both banks'
  queues, arbiters, write fan-out and bank output registers.
* The two copies of a bank are stacked with a gap of 0.54 um, because the
  macro placement snaps to the track grid and abutted copies overlapped.
  The band is therefore 56.54 um tall.
* The band sits at mid-height. The strips north and south of it are about
  32 um tall each, and the band's lower edge is 32.4 um above the core's.
  An earlier placement with 56% of the free height south of the band left
  the north strip (scheduler and request fan-out) congested.
* The north strip holds the request FIFOs, the hold registers and the
  scheduler, with the ports ordered by number from west to east.
* The south strip holds the writeback registers and delay chain, the
  crossbar and the operand registers. The crossbar is bit-sliced with
  bit 0 at the west, and the south pins are interleaved by bit so that
  each slice's twelve outputs and four writeback inputs sit above their
  pins.
* The ring node, the reset synchronizers and the scan ports are in the
  west.
* Tap cells are placed every 25 um. Global placement runs at a density of
  0.55. At 0.62 the logic piled up against the die centre, and the
  depth-6 netlist had almost twice the routing overflow of 0.55. A
  density of 0.52 cut the overflow further but cost 25 ps of setup.

Channels
--------

Each macro input needs about 50 ps of hold at every corner, which takes
about five buffers at the fast corner. Each macro has 78 inputs that are
not tied (6 read address, read enable, 6 write address, write enable and
64 data), so a quad of four macros takes up to 1,560 hold buffers. The
channel between the two columns of a quad must be at least 10 um wide.

We build with channels of 14 um and a halo of 1.08 um around each macro,
which also keeps cells off the macros' pin edges. The first full pass,
with its 1,850 hold buffers, kept these values. Its global route showed
overflow against the derated capacity in vertical strips beside banks 2
and 4 and in the north strip above banks 2 to 5, and the detailed route
finished without violations.

Pins
----

======  ======  ===============================================================
edge    pins    content
======  ======  ===============================================================
north   132     ``req_valid``, ``req_tag``, ``hold``, port by port from west
                to east, on M5
south   1,184   64 slices of 12 ``opnd_data`` and 4 ``wb_data`` bits, bit 0
                at the west, with ``wb_valid``, ``wb_tag``, ``opnd_valid``
                and ``opnd_tag`` in the middle, alternating M5 and M3
west    112     ring ports in the upper half, ``clk`` and ``rst_n`` at mid
                height, scan ports in the lower half, on M4
======  ======  ===============================================================

The 1,184 south pins on the 197 um edge give an average pitch of about
166 nm, a little over three M5 tracks (48 nm pitch). Every pin is placed
on a track of its layer.


Clocking
========

``clk`` enters on the west and is built as a balanced tree of BUFx4 to
BUFx12f buffers under a BUFx16f root.

The macros' clock pins are taken off the tree builder. Up to release 3.0,
after the register tree was built, each macro got a leaf buffer of its own, driven from the
input net of the nearest register leaf buffer and placed beside the
macro's clock pins, just outside the halo. The two clock pins of a macro
load about 50 fF, and a register leaf buffer would reach about 92 ps of
slew with that load. The flow sized each macro buffer, from BUFx6f to
BUFx16f, to the size whose arrival lies closest to that of the registers
under the same parent while the slew stays under 60 ps. From release 4.0
the 32 macro clock gates stand in the buffers' place, one beside each
clock pin (see Memory clock gating, Clock tree at the macros). The flow
stops if any macro clock pin lies more than 40 ps from the mean register
arrival at SS, because a macro clocked far from its registers costs hold buffers on
every input or setup on every read.

``ring_clk`` has a small tree of its own in the west. The two clocks are
asynchronous. Only the ring's handshakes and the reset synchronizers
cross between them: every crossing signal passes through a two-flop
synchronizer (``prf_sync``), and the data of a transfer is held stable
while the synchronized request is high.

Clock gates are ICG cells behind ``prf_clock_gate``, with the test enable
on ``scan_en``. The W1 to W5 registers are gated by the writeback valid.

=============  ====================  ==================  ======
clock          period                uncertainty         modes
                                     (setup, hold)
=============  ====================  ==================  ======
``clk``        1.25 ns (800 MHz),    38 ps, 8 ps         func
               1.066 ns (937.5 MHz)
``ring_clk``   10 ns                 38 ps, 8 ps         func
both           10 ns                 38 ps, 8 ps         shift
=============  ====================  ==================  ======

The table gives the trees as first measured, in the first full layout
pass, at SS with placement parasitics. That pass ran on the grid before
the current one (see Power grid). The figures move with every run, and
the timing rests on the macro's typical-only view, so it is an estimate.

==============================  ================================================
item                            first full pass
==============================  ================================================
core tree                       9,119 sinks, 508 buffers, 7 levels, latency 242
                                to 265 ps, skew 23 ps, largest slew at a
                                register 46 ps
ring tree                       196 sinks, 10 buffers, 2 levels, latency 83 to
                                87 ps, skew 4 ps
macro leaf buffers              16, all BUFx12f, arriving 3 to 21 ps from the
                                registers of their leaf
hold buffers                    1,850
detailed route                  no violations
setup WNS at SS after routing   about -35 ps (from the global routes)
==============================  ================================================


Timing budgets
==============

Setup is closed at SS (0.63 V, 100 C) with 5% on-chip variation, and hold
at SS and FF. The figures below use the SS low-Vt scan flop (about 80 ps
from clock to output and 30 ps of setup at 40 ps slews) and assume a clock
insertion delay of about 200 ps, of which about half is not shared between
launch and capture. The variation then costs about 10 ps on the clock and
5% on every data path. The first full layout pass measured 242 to 265 ps
of insertion delay, which adds about 3 ps to the clock's share. The
figures stay estimates until the routed timing of the current design.

Register to register
--------------------

For a path between two flops the logic and wire may take

``(1250 - 38 - 30 - 10) / 1.05 - 80 = 1036 ps``

which is about forty inverter delays at SS.

=======  ==============================================  =============
stage    path                                            logic and
                                                         wire (ps)
=======  ==============================================  =============
SC, AR   queue state, eligibility, two-grant arbiter,    1036
         grant vector into SC's merge and free-slot
         count, queue and FIFO update, hold register
AR       arbiter to macro read address, through the      860
         hold buffers (about 150 ps at SS) and the
         macro's setup (55 ps)
RD       macro read (240 ps with the derate) to the      888
         bank output register
XB       bank output register through the 24-to-1        1036
         AND-OR into the operand register at the south
         edge, up to about 60 um of wire
W1       writeback register to the write pins of four    860
         macros, through the hold buffers
=======  ==============================================  =============

The first row is the block's critical path. SC needs AR's grant vector of
the same cycle, so arbitration, the queue update, the merge decision and
hold all fall in one cycle.

Ports
-----

Port budgets count from the mean clock arrival at the port registers.
Minimum input and output delays are 0 ps, every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output sees 4 fF. Each port is registered
next to its pins.

=====================  ===========  ========================================
ports                  delay (ps)   left inside the block (ps)
=====================  ===========  ========================================
``req_*``              680 in       (1250 - 680 - 38 - 30 - 10) / 1.05 = 469
``wb_*``               625 in       (1250 - 625 - 38 - 30 - 10) / 1.05 = 521
``opnd_*``             560 out      (1250 - 560 - 38 - 10) / 1.05 - 80 = 531
``hold``               500 out      (1250 - 500 - 38 - 10) / 1.05 - 80 = 589
``ring_in_*``          4,000 in     5,640 of 10,000
``ring_out_*``         4,000 out    5,589 of 10,000
=====================  ===========  ========================================

The request inputs also feed the hold register, which is set from the
FIFO count after the incoming request. That path has the 469 ps above.

The figures of this section are those of the 800 MHz grade. The 937.5 MHz
grade keeps the same derivation at 1.066 ns (see Speed grades).


Speed grades
============

The block is built once. Its layout is closed with the constraints of
937.5 MHz and signed off twice: by ``signoff/prf_937.toml`` at 1.066 ns
and by ``signoff/prf.toml`` at the 800 MHz targets, on the same build.
The flow's ``GRADE`` setting (937 by default) picks the clock file that
closes the layout, and synthesis runs at 800 MHz in both cases.

=====================  ==========================  ==========================
item                   800 MHz (``prf``)           937.5 MHz (``prf_937``)
=====================  ==========================  ==========================
``clk``                1.25 ns                     1.066 ns
clock file             ``prf_clocks_800.sdc``      ``prf_clocks_937.sdc``
mode files             ``prf_func.sdc``,           the same
                       ``prf_shift.sdc``
requests in            680 ps (54.4%)              579.9 ps (54.4%)
writebacks in          625 ps (50%)                533.0 ps (50%)
operands out           560 ps (44.8%)              477.6 ps (44.8%)
hold out               500 ps (40%)                426.4 ps (40%)
macro power            3.0 mW                      3.52 mW
=====================  ==========================  ==========================

The core-side budgets keep their share of the period, because the issue
queue and every other block of the core close to the faster clock as well.
``prf_func.sdc`` reads the period of ``clk`` and derives the four budgets
from it, so the same file serves both grades. The ring ports keep 4 ns on
``ring_clk``, and the shift mode stays at 100 MHz.

Budgets at 937.5 MHz
--------------------

The derivation of Timing budgets applies unchanged at 1.066 ns:

=======  =============================================  =============  =========
stage    path                                           formula        logic and
                                                                       wire (ps)
=======  =============================================  =============  =========
SC, AR   the loop of Register to register               (1066 - 38     861
                                                        - 30 - 10) /
                                                        1.05 - 80
AR, W1   to the macro pins through the hold buffers     (1066 - 38     687
         (150 ps) and the macro's setup (55 ps)         - 55 - 10) /
                                                        1.05 - 230
RD       macro read (240 ps with the derate) to the     (1066 - 38     712
         bank output register                           - 30 - 10 -
                                                        240) / 1.05
XB       crossbar into the operand register             as SC, AR      861
=======  =============================================  =============  =========

=====================  ===========  ============================================
ports                  delay (ps)   left inside the block (ps)
=====================  ===========  ============================================
``req_*``              579.9 in     (1066 - 579.9 - 38 - 30 - 10) / 1.05 = 388.7
``wb_*``               533.0 in     (1066 - 533.0 - 38 - 30 - 10) / 1.05 = 433.3
``opnd_*``             477.6 out    (1066 - 477.6 - 38 - 10) / 1.05 - 80 = 434.7
``hold``               426.4 out    (1066 - 426.4 - 38 - 10) / 1.05 - 80 = 483.4
=====================  ===========  ============================================

The SC and AR loop loses 175 ps against 800 MHz and stays in one cycle,
because a stage that moved an operand or a hold to another cycle would
break cycle-exactness with 1.1. The 1.1 RTL placed at 937.5 MHz missed it
by up to 92 ps with ideal clocks, and synthesized for 1.066 ns it grew by
363 um2, which took the starting utilization to 49.5%
(``runs/g01-g03-speed-grade.rst``). The 2.0 RTL therefore moves the late
decisions (pop, ``queued`` and the rank) to the last select of the
registers that they load (see Hold and the request FIFO, and Units), and
the flow swaps SLVT cells back to LVT by slack after each repair, so that
the share stays under 25%.

Both grades keep the starting utilization of 48% on the frozen core.
Repair after placement may upsize, and the final utilization is reported
in the run records.


Power grid
==========

The grid and the signals share M1 to M7. The package bumps sit on a 40 um
square array whose first site is 20 um in from the lower-left corner of
the die, with VDD and VSS alternating in a checkerboard (VDD where the
column and row numbers add up to an even number). The die holds 15 sites,
in rows at y = 20, 60 and 100 um and columns from x = 20 to 180 um, 8 of
them VDD and 7 VSS.

The layer's width table allows no M6 or M7 shape wider than 0.544 um, so a
wide strap is built as a bundle of 0.544 um straps. The grid as built:

==================  ========================================  ==============
layer               straps                                    share per net
==================  ========================================  ==============
M1, M2              cell rails
M5                  pairs of 0.12 um straps every 2.7 um      4.4%
M5 over macros      pairs every 1.2 um, joined to the
                    macros' M4 stripes
M6                  pairs of 0.544 um straps on a 1.6 um      11%
                    lattice, at every third point
M7 at bump columns  bundle of 16 interleaved pairs, 0.16 um   8.7 um of
                    gaps, 22.4 um wide, centred on the        metal
                    column, one net only inside a landing
                    window
M7 midway           bundle of 4 pairs between columns         2.2 um of
                                                              metal
M7 edges            bundle of 2 pairs along the west and      1.1 um of
                    east edges of the core                    metal
==================  ========================================  ==============

M7 is 56% metal over the core's width, 28% for each net. The gaps inside a
bundle (0.16 um) are narrower than a signal wire with its spacing to wide
metal (0.032 + 2 x 0.072 um), so each bundle blocks its whole width: the
bundles take 141 um of the 195.5 um core width (72%), and 851 of the 3,054
M7 tracks are left for signals, in eight gaps of 5.6 to 6.2 um between the
column and midway bundles and two narrower ones beside the edge bundles.
The crossbar's north-south wires use these and the M3 and M5 tracks.

M6 is the only horizontal layer over the macros, so its straps are kept at
every third lattice point everywhere. Rows at every point within 2.4 um of
each bump row (34% of M6 per net there) took the tracks over the macros at
y = 60 um, and the detailed router then stopped with 4,027 markers. The
edge bundles carry both rails past the outer windows instead, where the
dense rows had done that work.

Landing windows
---------------

Nothing above M7 is left to join the straps of a bundle, so only the
bump's own landing can tie them together, and it must touch one net only.
Under each site the flow therefore draws a landing window on M7 in which
every strap is the site's net:

* The window is a square of 24 um centred on the site (``BUMP_WINDOW``).
  A bump at 40 um pitch is about half the pitch across, 20 um, which
  leaves 20 um between bumps for the solder and underfill. The window adds
  2 um on each side for the bump's placement tolerance, and at 24 um it
  spans the whole 22.4 um bundle, so the landing takes all 32 straps of
  its column.
* Inside the window the other net's straps are replaced by straps of the
  site's net. The other net's straps stop 0.4 um short of the window, well
  over M7's end-of-line spacing, and their current passes under the window
  on the M6 straps of that net. Pieces left without an M6 crossing are
  removed.
* Between the windows of one column (16 um) both nets run interleaved.
  Each column therefore alternates: the VDD straps run from one VDD window
  to the next, cut at the VSS window between them, and the VSS straps the
  other way round.
* The flow stops if a window holds an M7 shape or V6 cut of the other
  net. Windows wider than the pitch overlap, and the test cases check that
  such a grid is refused.

The bump is modelled as feed points on every strap inside its window, at
each crossing with an M6 strap of its net inside the window: 32 straps by
5 M6 straps, 160 points a bump, 1,280 on VDD and 1,120 on VSS. Every point
sits on a V6 stack. The flow writes the points both for its own drop
analysis and as the sign-off power sources (``signoff/prf.bumps.toml``,
whose committed copy a whole sign-off run compares with the rebuilt one),
and the window of every site into ``windows.csv``.

Drop budget
-----------

The specification's limit is 3% per rail, 21 mV at 0.7 V, at the
workload's power with 3 mW for each macro. At the 148 mW that sign-off
read on the routed design, each rail carries 211 mA: 68.6 mA for the
sixteen macros in the band and 143 mA for the logic, clock tree included,
spread over the whole core. The mean density is about 8.9 uA per um2, and
about twice that over the macro band.

We take the kit's layer resistance of about 0.4 ohm per square for M7 and
0.38 for M6. A column bundle has 8.7 um of metal for each net, or
r = 0.046 ohm per um, and collects the current of a 40 um slice of the
core, j = 0.36 mA per um on average. Along a column the rail is fed at
its windows 40 or 80 um apart:

* Where a column has windows of one net 80 um apart (y = 20 and 100 um),
  the bundle runs 56 um between the window edges and is fed from both
  ends. The drop at its middle is j r (28 um)\ :sup:`2` / 2 = 6.5 mV,
  and about twice that on the band's denser current.
* The 24 um of the column under the other net's window carry no strap of
  the rail, so its current there comes on M6 from the bundle ends 12 um
  away and from the midway bundles 20 um away.
* Around a window the current spreads from 160 points over 24 um. The
  one-point spreading of earlier grids, about 7 to 9 mV at a bump, falls
  to well under 1 mV.

This leaves about half of the 21 mV for M6, M5, the vias and the rails.
To keep margin for placement and ECO changes, which moved the drop by
0.15% between placements of one netlist, the flow's figure must stay at
or below 2.7%.

At 937.5 MHz the limit stays 3%, and the power grows with the clock. The
macros draw 16 x 3.52 mW on top of their own view, and the logic, clock
tree and the macros' own view scale with the clock by 1.066 against 1.25,
a factor of 1.17. From the 149.1 mW of the S7 sign-off run:

=================================  ==========  ==============
part                               800 MHz     937.5 MHz
=================================  ==========  ==============
macros, added                      48.0 mW     56.3 mW
macros, own view                   71.7 mW     84.1 mW
cells, clock tree and ports        29.4 mW     34.1 mW
total                              149.1 mW    174.5 mW
current on each rail               213 mA      249 mA
=================================  ==========  ==============

The drop follows the current, so the grade's figure is about 1.17 times
the 800 MHz one on the same grid: the sign-off figure of S7 (1.65% on VDD)
becomes about 1.93%, and the flow's figure of the same grid (2.26% at
142.1 mW) about 2.65%. That is within 0.05% of the flow's bar, so the grid
stays as it is and the bar stays 2.7% at the grade's own power for each
grade. The flow runs its drop analysis at the power of the closing grade
(``MACRO_POWER_MW`` 3.52 and the workload at 1.066 ns) and fails above
2.7% on either rail. The 800 MHz figure lies 15% below it on the same
layout, so the closing grade's bar is the one that binds.

Measured drop
-------------

The flow's own drop analysis runs on the placed design at TT, with the
activity of the workload run simulated on the placed netlist (every pin
annotated) and 3 mW added to each macro's own power, as sign-off counts
it. The placed design has no clock tree yet. The macro power is the
specification's assumption on top of a typical-only view, so every drop
figure here is an estimate.

=====================================  ========  ===============  ===============
grid and bump model                    power     VDD              VSS
=====================================  ========  ===============  ===============
S2 grid, bundle feed, routed S2        148.2 mW  3.14%            3.28%
(sign-off on the same layout)          148.4 mW  3.22%            3.15%
windows, dense M6 rows at bump rows    142.3 mW  2.24% (15.7 mV)  1.83% (12.8 mV)
windows, no dense rows                 142.1 mW  2.70%            1.97%
windows, no dense rows, edge bundles   142.1 mW  2.26%            1.97%
(sign-off, routed S5)                  148.8 mW  1.60% (11.2 mV)  1.36% (9.5 mV)
(sign-off, routed S7, spare cells)     149.1 mW  1.65% (11.6 mV)  1.36% (9.5 mV)
2.0, flow at 937.5 MHz, placed G3      166.4 mW  2.64%            2.31%
(sign-off, routed S8, 937.5 MHz)       173.2 mW  1.84% (12.9 mV)  1.58% (11.0 mV)
(sign-off, routed S8, 800 MHz)         148.1 mW  1.57% (11.0 mV)  1.35% (9.4 mV)
=====================================  ========  ===============  ===============

On the routed layout of S2 the flow's figure lies within 0.13% of
sign-off's, so the flow's analysis can stand for sign-off's while the
grid is designed. Without the dense rows the worst VDD spots lay at the
west and east ends of the VSS windows at y = 60 um, where the VDD straps
are cut and no midway bundle lies further out. The edge bundles bring VDD
back to 2.26%, 0.44% under the 2.7% that the budget keeps as the flow's
bar. Sign-off read 1.60% and 1.36% on the routed layout of S5, which the
release run repeated (``runs/s05-landing-windows-signoff.rst``), and 1.65%
and 1.36% on S7, the first layout with spare cells. On the 2.0 layout the
flow reads 2.64% at the 937.5 MHz grade's power, under its bar of 2.7%,
and sign-off 1.84% (``doc/ir_report.rst``), close to the 1.93% that Drop
budget projected from S7. The gap to
the flow's figure is larger than on the S2 grid; the flow's analysis runs
on the placed design without the clock tree and with other activity, and
its cause was not separated further.

Scan
====

The block has full scan in twelve chains (``scan_in[11:0]`` and
``scan_out[11:0]``), stitched by location after a first global placement.
The longest chain holds at most 1.1 times the flops of the shortest. A
chain that passes from one clock to the other has a lockup latch. The first
stage of a synchronizer never ends a chain and never sits next to a lockup
latch, because it may feed nothing but its second stage and the next scan
flop. The placed design has
9,309 scan flops in chains of 775 or 776, with lockup latches in chains 9
and 10, which start with ring flops. The spare flops are added after the
chains are stitched and stay off them.

Scan shift runs at 100 MHz on both clocks with ``scan_en`` and
``test_mode`` held at 1. The scan outputs are tied low in the RTL and
connected by scan insertion. The shift simulation through all twelve
chains passes on the placed and on the first routed netlist.

The flow's own shift constraints leave ``scan_en`` free. An ICG whose test
enable is held at 1 passes no clock edge in the timer, so the gated W1 to
W5 registers would get no hold repair on their shift paths. Sign-off
still times shift with ``scan_en`` held at 1.


Spare cells
===========

The chip carries eight copies of the block on a stack that was cut to
save mask cost, so a fix after tape-out must need new metal masks only.
The block therefore holds spare cells in its base layers. They are added
by ``flow/spares.tcl`` during placement, after the scan chains are
stitched and before the timing-driven global placement, and from then on
they are placed, powered, tapped and routed like every other cell.

Islands
-------

The core is cut into squares of 24 um (``SPARE_GRID``). Every square that
holds registers after the first global placement gets one island, placed
on the register nearest to the centroid of that square's registers, so
an island never lands on a macro or in its halo. The squares follow the
registers, so islands sit in the south crossbar rows and among the
operand registers, in the channels between the macros (bank output
registers and the writeback chain), in the north among the bank queues,
arbiters and request FIFOs, and in the ring's corner in the west.

==================  =====  ==================================================
cell (RVT)          count  use
==================  =====  ==================================================
``INVx1``           2      inversion, the select of a multiplexer
``INVx3``           1      a stronger inverter
``BUFx2``           1      repair of slew or hold
``BUFx4``           1      repair of a long or loaded net
``NAND2xp5``        2      any function, with the NOR2 and inverters
``NOR2xp33``        2
``AND2x2``          1      enables and masks
``OR2x2``           1
``AO21x1``          1      the netlist's complex AND-OR and OR-AND forms
``OA21x2``          1
``AO22x1``          1      with an inverter, a 2:1 multiplexer (the kit has
                           no multiplexer cell)
``AOI21xp5``        1
``OAI21xp5``        1
``XOR2xp5``         1      compares and parity
``XNOR2xp5``        1
``ICGx1``           1      a new clock-gated group
``SDFHx1``          2      a register without reset, in scan form
``DFFASRHQNx1``     1      a register with asynchronous set and reset
``TIELOx1``         1      ties every spare input
``TIEHIx1``         1      ties the set and reset of ``DFFASRHQNx1``
==================  =====  ==================================================

An island holds 22 spares and two tie cells (2.93 um2). The mix follows
the synthesized netlist (47,764 cells), which has 40% complex AND-OR and
OR-AND gates, 19.5% flops, 17.5% AND and OR gates, 16.6% inverters, 1.8%
XOR and XNOR gates, and under 1% each of NAND, NOR, AOI, OAI and buffers.
Late fixes add what the netlist lacks: buffers for timing, NAND and NOR
as universal gates, a multiplexer, a clock gate and flops. The kit has no
scan flop with a reset. The block's registers with a synchronous reset
are ``SDFHx1`` with the reset in their data logic, so a spare ``SDFHx1``
serves them too, and ``DFFASRHQNx1`` is the cell of the reset
synchronizers. Every spare is RVT, so the SLVT share is not moved.

Every register of the block lies within 30 um of a spare of each kind.
The floorplan check holds the placed and the routed design to this
distance, to the ties, to the open outputs and to the RVT flavour. The
island count follows the placement. In S7 there are 46 islands with 1,012
spares and 92 ties (134.8 um2, 1.62% of the 8,310 um2 of placed
standard cells), every register lies within 24.4 um of each kind, and the
placed utilization is 51.21% with the spares and 50.65% without.

Ties and clocks
---------------

* Every spare input is tied to its island's ``TIELOx1`` net, the clock
  pins included, and every output is left open. The set and reset pins
  of ``DFFASRHQNx1`` are tied high, so it stays idle.
* The spare gates and the tie nets are ``dont_touch`` in the flow, so
  that repair neither resizes, swaps nor removes them, and no buffer is
  put on a tie net. The spare flops are not ``dont_touch``, because the
  clock tree builder stops on a ``dont_touch`` flop. Nothing reads them,
  so no repair has a reason to change them, and the clock tree stage
  leaves their tie nets out of its leaves.
* Spares are added after the chains are stitched, so no spare flop is on
  a chain. The twelve chains and their balance do not change.
* A spare flop that an ECO uses takes its clock from the nearest leaf net
  of its clock's register tree (``clk`` or ``ring_clk``), which adds one
  sink to that leaf buffer. Its ``SE`` and ``SI`` stay tied low, so the
  new register is not on a chain and is not tested by scan. A spare
  ``ICGx1`` takes its clock the same way and its ``SE`` from the net of
  ``test_mode``, as the block's own clock gates do, so that its
  registers shift in scan.
* ``SDFHx1`` and ``DFFASRHQNx1`` have an inverted output only, so a spare
  flop in use needs a spare inverter as well, or its loads take the
  inverted value. A synchronous reset costs a gate at its data input.


Metal-only ECO
==============

A change after tape-out is made by ``make metal-eco ECO=eco/NAME`` on the
routed base database (``build/pnr/final.odb``, fill included). It changes
connections and routing only. No instance is added, removed, moved,
resized or swapped to another threshold voltage, fillers and taps
included.

The folder ``eco/NAME`` holds the change list ``changes.txt`` and, for a
functional change, the RTL change ``rtl.patch`` that the list carries
out. The stage takes the change list. It does not derive one from the
RTL, because no tool here computes a functional patch. The RTL change is
used for the proof and for sign-off.

1. The RTL is copied, the patch is applied and the copy is synthesized
   as the product is. This netlist is the reference for the proof.
2. Each gate of the list is given the free spare of its kind nearest to
   the centroid of the pins that it connects. A spare is free while all
   its inputs are on a tie net and its output is open. Its inputs move
   from the tie to the listed nets, its output gets a new net, and the
   listed sink pins move to that net.
3. The wires of every net that changed are removed, and the nets are
   routed again by the incremental global route and the detailed router.
4. Timing is extracted and reported at SS and FF. A miss is repaired
   within the same rule: spare buffers in the change list, or routing.
5. The GDS, the netlist and the views are written, the own checks run,
   and the sign-off command runs on the result under its own name.

The own checks of an ECO are these.

* The base layers of the ECO's GDS (every layer below M1) and every cell
  instance's name, master, place and orientation equal the base's.
* Equivalence of the ECO netlist with the changed RTL.
* The spares used and left, by kind.

Change list
-----------

Each line is one action, and ``#`` starts a comment. Every source is read
from the base database before anything changes.

=====================================  ===========================================
line                                   effect
=====================================  ===========================================
``gate NAME KIND PIN=SOURCE ...``      a free spare of ``KIND`` (the master name
                                       without its ``_ASAP7_75t_R`` suffix), every
                                       input pin given a source
``sink INSTANCE/PIN NAME``             the pin moves to the output of gate ``NAME``
=====================================  ===========================================

A ``SOURCE`` is either ``INSTANCE/PIN``, the net on that pin of the base
database, or the ``NAME`` of an earlier gate, its output. Pins are named
by instance because synthesis names its instances stably from run to
run of one RTL, while repair and buffering rename nets. A register's data
pin (``.../D``) names the register's present next-state function, even
where hold buffers stand in front of it.

A change of the RTL anywhere renumbers the synthesized instances, so a
change list is re-derived for each new base netlist.
``scripts/eco_signals.py`` finds, for each instance pin of the old list, a
pin of the new base whose net computes the same function of the ports and
register outputs (matched by name): it simulates both netlists' cones with
the cells' Liberty functions, and confirms each match on every input
combination where the cones have 20 inputs or fewer, and on 65,536 random
vectors otherwise. The ECO's own equivalence proof then covers the whole
list. The drill's list was re-derived so for release 4.0.


Technology set-up
=================

The derivative drops M8, M9, V7 and V8. A set-up script builds the reduced
technology from the installed kit at build time. It removes those layers
and also V9 and Pad, which stand on them, together with the vias (VIA78,
VIA89, VIA9Pad) and via rules (M8_M7, M9_M8, Pad_M9) that use them. V9
must go as well, because left in it would be a cut layer directly over M7
with no metal above it. Every other line of the kit's technology file is
kept unchanged, and the script stops if a kept line names a removed layer.
The kit's track and RC set-up files are copied without the lines of the
removed layers. Routing is capped at M7. Nothing else changes, so the
kit's DRC and LVS decks still apply.

The GDS must hold no shape on V7 or above. Our layer check fails on any
shape on V7, M8, V8, M9 or V9, and it passes on the GDS of the first full
layout pass.

Cells of the LVT and SLVT libraries may be used. SLVT cells may make up
at most 25% of the cells. Synthesis uses RVT and LVT cells only. Repair
then swaps cells to SLVT wherever a path fails, which at 937.5 MHz took
the share past 25% after global routing. After each repair the flow
therefore swaps the SLVT cells with the most setup slack back to LVT, in
batches, until 24% of the cells are SLVT, and stops where a cell has less
slack than its stage's margin (``flow/vt_recover.tcl``). The 2.0 layout
has 17.3% at placement and 23.9% in the final DEF.


Limits
======

==================================  ===========================================
item                                limit
==================================  ===========================================
core clock                          1.25 ns, and 1.066 ns for the 937.5 MHz
                                    grade, setup at SS 0.63 V 100 C with 5%
                                    variation, hold at SS and FF
ring clock, shift                   10 ns
clock uncertainty                   38 ps setup, 8 ps hold
utilization at placement            48%
outline                             rectangle, 1.6 : 1
routing and grid                    M1 to M7, no shape on V7 or above
static IR drop                      3% per rail with 3 mW per macro (3.52 mW
                                    at 937.5 MHz)
SLVT cells                          at most 25%
operand latency without conflict    at most 6 cycles
throughput, reads spread            12 operands per cycle
scan                                12 chains within 10%
==================================  ===========================================


Model checking
==============

The scheduler's pipeline, with its merge, forwarding and pending rules,
and the handshakes between the ring and the core are modelled in Murphi
at the smallest size at which requests collide. The models, what they
leave out and their results are described in the protocol models
document. All five configurations pass, and each of the ten with a broken
rule stops with its expected error. They found no fault in the ordering
rules as fixed by the design review, but settled these points:

* A request sampled while hold was 0 is accepted only outside a core
  reset. Requests sampled at the first two edges of a core reset are
  dropped, and so is an operand that leaves at its first edge, which the
  issue queue must ignore.
* While the depth limit is 1, a bank serves one read a cycle, so a read
  that meets another read of its bank in the same cycle is not
  conflict-free. The six-cycle limit still holds.
* A bank grants its oldest eligible entries first. New entries of one
  cycle are taken in a rotating port order, so no port starves in a hot
  bank.
* A read that matches W1 or W2 is forwarded rather than joined to a
  queued entry. When SC is delayed, a forwarded read may return a value
  written after its request, which the ordering rules allow.
* The quiet periods after a reset (48 core cycles and 4 ring cycles)
  assume that a synchronizer's first stage settles within one more cycle
  of its clock. A first stage left unsettled for several cycles lost a
  settings transfer in the ring model.


RTL freeze
==========

The RTL is frozen at commit ``a9109ab`` (the reset synchronizer fix), with
``QUEUE_DEPTH`` 6. From then on an RTL change needs a reason from a report,
a review or a failing test, written in its commit message. Release 2.0
lifted the freeze once, for the restructuring of the SC and AR loop for
937.5 MHz (commit ``1659a4e``), with the timing report of the placed trial
as its reason. The 2.0 RTL is equivalent to the 1.1 RTL (``e2c2076``) at
every port and register, and is frozen again from that commit.

The outline was fixed from the netlist of the frozen RTL, measured by the
floorplan stage of a clean build:

==========================================  =========================
figure                                      value
==========================================  =========================
synthesized cells (16 macros included)      47,780
registers                                   9,313
cell area after the scan swap               7,679.7 um2
macro area (16 x 234.1 um2)                 3,745.3 um2
core (cells and macros at 48%)              195.48 x 121.77 um (23,803.6 um2)
die (1.08 um margin on every side)          197.64 x 123.93 um
die aspect                                  1.595 : 1
==========================================  =========================

The aspect falls short of 1.6 because the core height is rounded up to
whole rows (0.27 um) and the width to whole sites. The flow now takes the
core size from ``FROZEN_CORE_WIDTH`` and ``FROZEN_CORE_HEIGHT`` in
``flow/flow.mk`` instead of computing it, and the bump feed points in the
sign-off configuration follow this outline.


Compact derivative
==================

Release 3.0 adds a compact derivative for the cost-down chip, which runs
the core at 800 MHz (1:1 with LPDDR5-6400) and has a tighter core tile.
It is the same RTL built with ``QUEUE_DEPTH`` 4, the planned depth that
the requirements accept (2 to 6), in place of the product's 6. Every
target of the Limits table holds unchanged, the starting utilization of
48% and the 1.6 : 1 outline included, so the smaller netlist gives a
smaller outline. The derivative is closed and signed off at 800 MHz only.

``make VARIANT=compact`` builds it into ``build/compact`` from
``design_compact.json`` (the define ``PRF_QUEUE_DEPTH=4``) with the
settings of ``variants/compact.mk``. Every other setting is the one in
``flow/flow.mk``, so the 2.0 layout and its two grades are built as
before. Sign-off is ``signoff/prf_compact.toml`` with the locked limits
of ``signoff/prf_compact.limits.toml``, which add two goals:

=====================  =====================
goal                   range
=====================  =====================
die area               20,900 to 21,900 um2
die aspect             1.58 to 1.62
=====================  =====================

The layout is trial C5 of the run record "Trials C1 to C5: the compact
derivative's outline, pins and grid", built from the release commit
``f717860``, and the figures below are taken from it. C5 differs from C4
only in the order of its scan chains. Scan stitching now also keeps a
synchronizer's first stage out of the position ahead of a lockup latch,
and the new order moved the placement. Sign-off figures come from run
S10, which rebuilt C5 byte-equal from the release commit.

Function
--------

The ports, their edges and budgets, the sixteen macros and every cycle of
behaviour are those of 2.0. Only the ring's queue-depth limit differs.
It runs from 1 to 4 and resets to 4, and ring writes are clamped into
that range.

The 2.0 RTL with the drill's change list (``eco/drill``) keeps its 6-deep
queues with the limit clamped to 1 to 4 and reset to 4, so the two
designs store the same limits. With the limit at most 4 a 6-deep queue
never fills its slots 4 and 5, and its slots 0 to 3 hold the same
entries in the same age order as the 4-deep queue. Grants, joins and the
conflict counts therefore agree, and the derivative is cycle-exact with
the drilled 2.0 RTL at every port. ``make lockstep-compact
VARIANT=compact`` compares the two over six seeds of 2,000,000 core
cycles with resets of both domains and every DEPTH value, and two planted
faults check that it can fail.

The locked testbench runs on the derivative with ``PRF_DEPTH_LIMIT_MAX``
set to 4. It leaves out the trials whose return edges assume a limit
that reaches the queue depth, so the extra testbench
``tb_depth4/prf_depth4_tb.sv`` runs them for four entries (``twin``,
``follow`` and ``hold``). The workload run on the placed netlist of C5
gives 12.00 operands per cycle and a conflict-free latency of 5.

Size
----

The first synthesis of the derivative, compared with the 2.0 netlist at
depth 6 (both at 800 MHz, macros included in the cells and the area):

===================================  ============  ============
item                                 depth 6       depth 4
===================================  ============  ============
cells                                48,980        40,059
registers                            9,313         8,697
area after synthesis                 10,771.9 um2  9,682.6 um2
cell area at scan-twin sizes         7,781.3 um2   6,647.1 um2
===================================  ============  ============

Depth 4 removes 8,921 cells, 18% of the netlist, and 1,134 um2 of cells
at scan-twin sizes. The 39,103 cells of the depth table in Units came
from an earlier RTL. The 2.0 RTL at depth 4 averages 0.166 um2 a cell at
scan-twin sizes.

Outline
-------

The outline follows from the netlist as in 2.0 (see Floorplan, Outline),
with a ring of one row between die and core:

* cells and macros: 6,647.1 + 3,745.3 = 10,392.4 um2
* core area at 48%: 21,650.8 um2
* die height h from ``(1.6 h - 0.54) (h - 0.54) = 21,650.8``: 116.76 um
* core height rounded up to whole rows: 431 rows, 116.37 um
* core width rounded up to whole sites: 21,650.8 / 116.37 = 186.05 um,
  3,446 sites, 186.084 um
* die: 186.624 x 116.91 um, 21,818.2 um2, 1.596 : 1

``FROZEN_CORE_WIDTH`` (186.084 um) and ``FROZEN_CORE_HEIGHT``
(116.37 um) in ``variants/compact.mk`` freeze the outline with the RTL.
The rows of C5 span x 0.27 to 186.354 um and y 0.27 to 116.64 um, a core
of 21,654.6 um2, which the netlist fills to 48.0% at the start. After
placement with the spare cells the core is 50.73% full.

The ring is one row (0.27 um, ``CORE_MARGIN``) on every side instead of
the four rows of 2.0. With 1.08 um the same derivation gives a die of
188.68 x 118.26 um, 22,313 um2, above the 21,900 um2 limit. The narrow
ring brings the supply shapes at the core edge close to the pins, and
pins of 0.24 um come within 0.03 um of them on M3 and M5, which breaks
the kit's spacing. The pins are therefore 0.16 um long (``PIN_LENGTH``),
which leaves 0.11 um.

Macro band and strips
---------------------

The macros are found by query and placed by the floorplan script of 2.0
(see Floorplan, Placement). The band stays at mid-height
(``SOUTH_SHARE`` 0.5), because the congestion map gave no reason to move
it north. Global routing of C5 leaves 2,163 gcell edges over the
adjusted capacity, and the detailed route ends without violations. After
the detailed route the flow's timer reads +10.8 ps of setup slack and
-10.6 ps of hold slack at 800 MHz. One ECO round brings them to +19.1 ps
and +14.7 ps, with 2.4% of the cells in SLVT.

=============================  =================================================
item                           value
=============================  =================================================
band                           y 30.24 to 86.80 um (56.56 um, the two copies
                               0.56 um apart after snapping to tracks)
south strip                    29.97 um (writeback chain, crossbar, operand
                               registers)
north strip                    29.84 um (request FIFOs, hold registers,
                               scheduler)
quad width                     46.52 um (a quarter of the core width)
macro columns and channel      30.72 um centred in each quad, 7.90 um from the
                               quad's edges
channel                        14 um, with a halo of 1.08 um on each macro
=============================  =================================================

=====  ====================  ==================  ==================
quad   bank 2w (MY), x um    channel, x um       bank 2w+1 (R0), x um
=====  ====================  ==================  ==================
0      8.17 to 16.53         16.53 to 30.53      30.53 to 38.89
1      54.69 to 63.05        63.05 to 77.05      77.05 to 85.41
2      101.21 to 109.57      109.57 to 123.57    123.57 to 131.93
3      147.73 to 156.09      156.09 to 170.09    170.09 to 178.45
=====  ====================  ==================  ==================

Pins
----

The pins keep the order, edges and layers of 2.0 (see Floorplan, Pins)
and are spread over the core's span of each edge.

======  ======  ===========  =====================  =============
edge    pins    layers       span (um)              average pitch
======  ======  ===========  =====================  =============
north   132     M5           x 0.97 to 185.63       1.41 um
south   1,184   M5 and M3,   x 0.35 to 186.27       157 nm
                592 each
west    112     M4           y 1.36 to 116.32       1.04 um
======  ======  ===========  =====================  =============

The south pitch falls from about 166 nm to 157 nm. Consecutive pins
alternate between M5 and M3, so each layer holds a pin every 314 nm,
about six M5 tracks (48 nm) or eight M3 tracks (36 nm). Snapping to the
tracks makes single steps of 117 to 195 nm.

M7 tracks
---------

The M7 grid is the 2.0 grid on four columns (see Power grid): a bundle of
16 pairs centred on each bump column, a bundle of 4 pairs midway between
columns, and edge bundles of 2 pairs. The centred array leaves 33 um west
of the first column, so a midway bundle is placed there as well. At the
east the first pair of a fifth column bundle (x = 182.4 um) still falls
inside the core and joins the east edge bundle.

We count the tracks with ``scripts/m7_tracks.py`` on the routed DEF, in
the way Power grid counts them for 2.0. A track is free when a 32 nm
wire on it keeps 72 nm from every M7 strap, so the 0.16 um gaps inside a
bundle block it. The script also counts the signal nets that cross a
horizontal line 0.5 um below the band (y = 29.74 um, and 33.29 um in 2.0), by layer, and among
them the crossbar's nets (those with a pin on an instance of ``u_xbar``).

==========================================  ==============  ===============
item                                        2.0, S9         derivative, C5
==========================================  ==============  ===============
core width                                  195.48 um       186.084 um
M7 width blocked by the grid                139.0 um (71%)  123.6 um (66%)
M7 tracks over the core                     3,055           2,908
M7 tracks free of the grid                  855             950
signal nets crossing below the band         3,216           3,335
crossbar nets among them                    821             1,066
crossbar nets crossing on M3, M5, M7        530, 291, 47    612, 447, 131
all nets crossing on M7                     352             397
==========================================  ==============  ===============

The 851 tracks given in Power grid are this count without the four
tracks between the west core edge and the edge bundle. On the same terms
the derivative keeps 946 tracks, 11% more on a core 5% narrower, because
it has one column bundle fewer. They lie in a 7.05 um gap between the
west edge bundle and the first midway bundle (108 tracks), in eight gaps
of 5.81 and 6.35 um (88 and 97 tracks) between the column and midway
bundles, and one track between the east edge bundle and the core edge.
The crossbar's north-south wires run mostly on M3 and M5, and its 131
nets on M7 use about a seventh of the free tracks.

Bump sites and landing windows
------------------------------

At a 40 um pitch and with 24 um windows, five bump columns do not fit in
a die of 186.6 um. The derivative has four columns and three rows, 12
sites, 6 on each rail, with VDD where the column and row numbers add up
to an even number. The array is centred on the die. Its first site lies
``BUMP_OFFSET_X`` = (186.624 - 120) / 2 = 33.312 um and ``BUMP_OFFSET_Y``
= (116.91 - 80) / 2 = 18.455 um from the die's lower-left corner. The
offsets are stated parameters of the block, and the 2.0 layout keeps its
20 um.

The grid step stops if the window of any site inside the die reaches
past the core. The outer windows lie 21.0 um inside the west and east
core edges and 6.2 um inside the lower and upper ones.

===  =======  ======  ==================  =================  ===========
net  x um     y um    window x um         window y um        feed points
===  =======  ======  ==================  =================  ===========
VDD  33.312   18.455  21.312 to 45.312    6.455 to 30.455    160
VSS  33.312   58.455  21.312 to 45.312    46.455 to 70.455   224
VDD  33.312   98.455  21.312 to 45.312    86.455 to 110.455  160
VSS  73.312   18.455  61.312 to 85.312    6.455 to 30.455    128
VDD  73.312   58.455  61.312 to 85.312    46.455 to 70.455   224
VSS  73.312   98.455  61.312 to 85.312    86.455 to 110.455  160
VDD  113.312  18.455  101.312 to 125.312  6.455 to 30.455    160
VSS  113.312  58.455  101.312 to 125.312  46.455 to 70.455   224
VDD  113.312  98.455  101.312 to 125.312  86.455 to 110.455  160
VSS  153.312  18.455  141.312 to 165.312  6.455 to 30.455    128
VDD  153.312  58.455  141.312 to 165.312  46.455 to 70.455   224
VSS  153.312  98.455  141.312 to 165.312  86.455 to 110.455  160
===  =======  ======  ==================  =================  ===========

Each window holds 32 straps of its net. The windows of the middle row lie
over the macro band, where the M6 pairs are closer (see Drop budget), and
cross seven M6 straps of their net, so they have 224 feed points. The VSS
windows of the lowest row cross four instead of five and have 128. The
rails have 1,088 (VDD) and 1,024 (VSS) points in all.

Drop budget
-----------

The limit is 3% per rail, 21 mV at 0.7 V, at the workload's power with
3 mW added to each macro. The flow's own bar stays 2.7% (18.9 mV). The
flow's drop analysis runs on the placed design, without a clock tree,
with the workload's activity on every pin:

====================================  ========  ==========
part                                  power     each rail
====================================  ========  ==========
macros, own view                      71.5 mW   102.1 mA
macros, added (16 x 3 mW)             48.0 mW   68.6 mA
registers                             11.5 mW   16.4 mA
other cells                           8.4 mW    11.9 mA
clock nets                            0.2 mW    0.3 mA
total                                 139.6 mW  199.4 mA
====================================  ========  ==========

Each macro draws 7.5 mW, 10.7 mA on each rail, so the band carries
171 mA of the macros and, by cell area, 33% of the logic's 29 mA, about
180 mA in all. That is 17.1 uA per um2 over the band's 10,525 um2,
nearly twice the core's mean of 9.2 uA per um2.

Along a column, one rail has windows in the first and third rows. Its
bundle runs 56 um between the window edges across the band and is fed
from both ends, so the drop in its middle is ``j r (28 um)^2 / 2`` with
``r`` = 0.046 ohm per um (see Power grid, Drop budget). The other rail is
fed by its window in the band's middle and stays well below this. The
current ``j`` per um of column is the band's density times the width of
core that the column serves:

==============  =============  ==========  ============  =========
column          slice          j (band)    bundle drop   rail fed
                                                         at ends
==============  =============  ==========  ============  =========
x = 33.3 um     53.0 um        0.91 mA/um  16.4 mV       VDD
x = 73.3 um     40.0 um        0.69 mA/um  12.4 mV       VSS
x = 113.3 um    40.0 um        0.69 mA/um  12.4 mV       VDD
x = 153.3 um    53.0 um        0.91 mA/um  16.4 mV       VSS
==============  =============  ==========  ============  =========

In 2.0 every column served at most 40 um. The centred array gives the
two outer columns a third more current, and their bundles alone take
16.4 mV, which leaves 2.5 mV under the flow's bar for M6, M5, the vias
and the rails, where 2.0 left about half of the budget. The outer banks
must therefore send more of their current sideways on M6, the only
horizontal grid layer over the macros. Over the band the derivative's
grid has its M6 pairs at every second lattice point (``M6_BAND_EVERY`` 2
in ``variants/compact.mk``, 17% of M6 for each net), and at every third
point elsewhere (11%), as in 2.0. With every third point over the band
as well, the same analysis read 2.99% on VDD and 3.13% on VSS in trial
C2.

=========================  ========  ===============  ===============
analysis                   power     VDD              VSS
=========================  ========  ===============  ===============
flow, placed C5            139.6 mW  2.56% (17.9 mV)  2.69% (18.8 mV)
sign-off, run S10          145.1 mW  2.05% (14.4 mV)  2.18% (15.3 mV)
=========================  ========  ===============  ===============

The worst VDD pin is the lower copy of bank 0 (x = 12.4 um, y = 44.2 um)
in the slice of the west column, and the worst VSS pin the lower copy of
bank 7 (x = 174.3 um) in the slice of the east column. VSS sits 0.01%
under the flow's bar and keeps 0.31% to the limit, twice the 0.15% that
the drop moved between placements of one netlist in 2.0. Sign-off, with
the routed design, the clock tree and 145.1 mW, reads 2.05% and 2.18% at
the same two macros, which leaves 0.8 points to the limit. The flow's
analysis on the placed design is the more pessimistic of the two, as in
2.0 (``doc/compact/ir_report.rst`` has S10's maps and the current of
each site).


Memory clock gating
===================

Release 4.0 stops each macro's clocks in the cycles in which that macro
neither reads nor writes. It applies to the whole family: ``prf`` and
``prf_937`` on the frozen 2.0 outline, and ``prf_compact`` on its 3.0
outline. The interface is unchanged: the ports, their timing budgets and
every cycle of behaviour at the ports are those of release 2.0 (and, for
the derivative, of 3.0). Only the clock network inside the block changes.

Why
---

The macro's Liberty view charges 1.345 pJ for every edge on ``rclk`` and
on ``wclk``, whatever ``ren_in`` and ``wen_in`` say. In 2.0 both pins of
all sixteen macros run on ``clk`` in every cycle:

    16 macros x 2 pins x 2 edges x 1.345 pJ x 800 MHz = 68.9 mW

This is the largest part of the block's power at the workload (148.1 mW
for ``prf`` in run S9, 145.1 mW for ``prf_compact`` in S10). The 3 mW a
macro of the Limits table is added on top and does not change.

Gates and enables
-----------------

Every macro clock pin has a clock gate of its own, an ICG cell behind
``prf_clock_gate`` in ``prf_bank``: 32 gates in all.

=============  =====================================  =====================
gate           enable (before the shift forcing)       source
=============  =====================================  =====================
``wclk``,      the bank's write enable, the signal     W1 registers
both copies    that drives ``wen_in``
``rclk``,      any ``contender`` bit of the bank       bank queue registers
copy 0         queue set
``rclk``,      two or more ``contender`` bits set      bank queue registers
copy 1
=============  =====================================  =====================

The read gates take their enables from the ``contender`` registers alone,
ahead of the age compare. The signals that drive ``ren_in`` (``|first``
and ``|second``) end the arbitration, which closes the SC and AR loop, the
block's critical path at 937.5 MHz, and a gate needs its enable before
the clock reaches its own pin, a gate delay and a wire ahead of the
macro's (design review, row 26). The oldest contender is always first and
a second contender always second, so the two enables equal the reads:
the early enable costs no saving. ``ren_in`` and ``wen_in`` stay the
macros' own enables, so an edge that reached a macro with its enable low
would change nothing.

One write gate per bank for both copies would save eight gates, but an
ICGx5 cannot drive both copies' ``wclk`` pins, 28 um apart, within the
60 ps clock slew limit (117 ps at SS in the first trial), so each copy has
its own.

The bank output registers stay on the free-running clock. Their value
changes only on the cycle after a read, and gating them by the copy's
read enable of the previous cycle would save the clock power of 1,024
flops, about 1 to 2 mW. It would also cost 16 gates and 16 enable
registers of the product's 19 um2 of room under the floorplan check's
48.5% (design review, row 29), and, since sign-off's shift mode holds
``scan_en`` at 1 where an ICG passes no edge in the timer, it would take
the shift timing of those 1,024 scan flops out of sign-off (row 30). They
are therefore left ungated, and the power target is met without them.

Shift and capture
-----------------

The macros take no part in scan. While ``scan_en`` is high every macro
gate's enable is forced low (``bank_run``, one inverter shared by a
bank's four gates) and the test enables are tied low, so in shift the
macros draw no clock power and keep their contents: 2.0 wrote them with
whatever the W1 registers held while the chains shifted. In capture
(``scan_en`` low, ``test_mode`` high) the gates follow their functional
enables, taken from the registers that the chains loaded, as in function.
The gates of the W1 to W5 registers still take ``scan_en`` on their test
enables.

In sign-off's shift mode ``scan_en`` is held at 1, so the macro gates'
enables are constant 0 and the timer propagates no clock to the macros'
pins there: the macros have no shift-mode checks, which matches their
part in shift.

Clock tree at the macros
------------------------

In 2.0 each macro had a leaf buffer, sized from BUFx6f to BUFx16f and
balanced with the register leaves (see Clocking). The gates take the
buffers' place. Before the tree is built the flow takes the gates' clock
pins off the core clock net. Afterwards each gate stands beside its pin,
just outside the halo, and takes the net and size (LVT ICGx2 to ICGx5)
whose arrival at the macro pin lies closest to the registers of the
nearest register leaf, within the 60 ps slew limit: the leaf's input net
or a net one or two buffers above it, since a gate is slower than a
buffer. The stage stops if any macro clock pin lies more than 40 ps from
the register mean at SS. The macros' input hold (about 50 ps at every
corner on the derated typical view) is repaired as before.

Timing of the enables
---------------------

A gate's enable is due at the gate's clock pin, a gate delay and a wire
ahead of the macro's pin, and the ICG's own setup (about 75 ps for an
ICGx5 at SS) comes on top. The enables start at registers and pass a few
gates: the write enables an AND of the W1 valid and one tag bit, the read
enables an OR (copy 0) or a two-of-``QUEUE_DEPTH`` (copy 1) of the
``contender`` bits, each then ANDed with ``bank_run``. ``scan_en`` also
reaches every gate, but the tester moves it only with the clocks
stopped, and sign-off's functional mode holds it at 0.

``make gate-report`` (``scripts/macro_clock_gates.tcl``) reads a saved
stage with propagated clocks and gives, for every gate, the enable's
setup and hold slack from the registers, the macro pin's clock arrival
against the register mean and its slew. On the layouts of trials M1
(product, closed at 937.5 MHz) and M2 (derivative, 800 MHz), in the run
record "Trials M1 and M2: memory clock gating":

========================  ==================  ==================  ==================
figure                    M1 after the tree   M1 routed           M2 routed
========================  ==================  ==================  ==================
enable setup at SS        +382.4 ps           +190.3 ps           +374.1 ps
enable hold at FF         +91.8 ps            +97.8 ps            +102.9 ps
macro pins from the       within 30.3 ps      within 39.1 ps      within 19.0 ps
register mean at SS
macro pin slew at SS      up to 54.9 ps       up to 55.1 ps       up to 54.2 ps
macro input hold at FF    +15.2 ps            +26.5 ps            +26.3 ps
========================  ==================  ==================  ==================

The setup figures of M1 are at 937.5 MHz; at 800 MHz each gains 184 ps.
No enable comes near the SC and AR loop, so the speed grade keeps every
gate.

Power
-----

A macro's clock now runs only in the cycles in which it reads or writes.
In the workload each write port writes in 75% of cycles, to one of its
two banks, so a bank is written in about 37.5% of cycles, and at most 12
of the 16 copies read in a cycle, fewer where reads are forwarded or
merged. The plan's estimate was a saving of about 21.5 mW on the write
clocks and at least 8.6 mW on the read clocks at 800 MHz, about 20% of
``power_mw``. Sign-off's power check on the trial layouts (``signoff run
--only power``, the workload of the locked testbench on the final
netlist) read:

===============  ==========  ==========  ======  ========  ==============
level            released    trial       share   target    macro part
===============  ==========  ==========  ======  ========  ==============
``prf_937``      173.2 mW    124.8 mW    72.0%   147.2 mW  140.0 to
                 (S9)        (M1)                          91.1 mW
``prf_compact``  145.1 mW    103.3 mW    71.2%   123.3 mW  119.6 to
                 (S10)       (M2)                          77.9 mW
===============  ==========  ==========  ======  ========  ==============

The macro part includes the 3 mW a macro of the Limits table (3.52 mW at
937.5 MHz), which gating does not change. The target is the change's own,
85% of the released ``power_mw`` at the workload: 125.9 mW for ``prf``,
147.2 mW for ``prf_937`` and 123.3 mW for ``prf_compact``. It is not a
locked limit; sign-off's ``power_mw`` measures it, each release run
records it, and the README gives each level's figure against it. Idle
power (clock running, no request, no writeback) comes from the idle
sign-off configurations on the same layout (``make idle-power``).
