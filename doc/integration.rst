==========================
``prf`` chip integration
==========================

The block is delivered as one hard macro, ``prf``, placed once under each
of the chip's eight cores. It is built flat and has no inner partitions.
Its ports and their cycle behaviour are defined in the interface
document, and its construction in the specification.

The block is built with ``QUEUE_DEPTH`` 6, so the ring's DEPTH register
resets to 6 and clamps written limits to 1 to 6.

Release 2.0 serves two speed grades with one layout: 800 MHz and
937.5 MHz, the clock of a chip whose core runs 1:1 with LPDDR5X-7500. The
ports, the outline, the pins, the cycle behaviour and the views are the
same for both. Only the constraints that the chip applies differ (Pins,
Clocks and Hand-off constraints below).


Outline
=======

The outline was fixed at RTL freeze.

=====  ==================
item   size
=====  ==================
core   195.48 x 121.77 um
die    197.64 x 123.93 um
=====  ==================

The die adds 1.08 um on every side of the core. Every signal and supply
shape lies on M1 to M7.


Pins
====

All 1,428 signal pins sit on the die edge, 0.24 um deep. The east edge
has none.

=====  =====  ========================================================  =====
edge   pins   ports                                                     layer
=====  =====  ========================================================  =====
north  132    ``req_valid``, ``req_tag``, ``hold``                      M5
south  1,184  ``opnd_valid``, ``opnd_tag``, ``opnd_data``,              M3, M5
              ``wb_valid``, ``wb_tag``, ``wb_data``
west   112    ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,         M4
              ``ring_in_*``, ``ring_out_*``, ``scan_en``,
              ``test_mode``, ``scan_in``, ``scan_out``
=====  =====  ========================================================  =====

The south pins are interleaved by bit. For each bit position the twelve
operand bits and the four writeback bits sit together, with bit 0 at the
west, and the valids and tags are in the middle of the edge. Consecutive
south pins alternate between M5 and M3. The north pins are in port order
from west to east.

Each input must be driven by a ``BUFx2_ASAP7_75t_L`` or stronger, and each
output sees no more than 4 fF.

=======================================  ============  ===========  ===========
ports                                    clock         800 MHz      937.5 MHz
=======================================  ============  ===========  ===========
``req_valid``, ``req_tag``               ``clk``       680 ps in    579.9 ps in
``hold``                                 ``clk``       500 ps out   426.4 ps out
``wb_valid``, ``wb_tag``, ``wb_data``    ``clk``       625 ps in    533.0 ps in
``opnd_valid``, ``opnd_tag``,            ``clk``       560 ps out   477.6 ps out
``opnd_data``
``ring_in_valid``, ``ring_in_data``      ``ring_clk``  4 ns in      4 ns in
``ring_out_valid``, ``ring_out_data``    ``ring_clk``  4 ns out     4 ns out
=======================================  ============  ===========  ===========

A budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. The core-side budgets are the same
share of the period at both grades (54.4, 40, 50 and 44.8%). Minimum
input and output delays are 0 ps. The clock uncertainty is 38 ps for setup
and 8 ps for hold at both grades.


Clocks
======

=================  =========  ================================================
signal             rate       use
=================  =========  ================================================
``clk``            800 MHz    core clock, run 1:1 with the memory's
                   or         command clock (LPDDR5, or LPDDR5X-7500 at
                   937.5 MHz  937.5 MHz)
``ring_clk``       100 MHz    ring clock, asynchronous to ``clk``
=================  =========  ================================================

Each clock has its own tree inside the block. We read its insertion delay
from the views built from the 2.0 layout (run S8), which is the same for
both grades. The mean arrival at the
registers is the figure that the port budgets count from. It is timed with
the ``func`` constraints, whose driving cell (``BUFx2_ASAP7_75t_L``) stands
in front of the clock port too, and it includes the 5% derates. The
Liberty model's clock tree arcs are nominal latencies, the least and the
greatest over every clock pin of the clock, macros included, from a sharp
edge at the pin. The hand-off step finds the mean at SS and FF, and
sign-off gives it at TT. All figures are rising edges.

============  ======  ============  ==============  ==============
clock         corner  mean arrival  model, least    model, most
============  ======  ============  ==============  ==============
``clk``       SS      245.9 ps      214.4 ps        269.3 ps
``clk``       TT      183.5 ps       158.3 ps        200.5 ps
``clk``       FF      148.5 ps      126.9 ps        162.6 ps
``ring_clk``  SS      93.6 ps       65.6 ps         77.0 ps
``ring_clk``  TT      69.0 ps        50.5 ps         59.3 ps
``ring_clk``  FF      55.3 ps       41.8 ps         49.4 ps
============  ======  ============  ==============  ==============

The mean of ``ring_clk`` lies above the model's latest arc because it is
taken behind the driving cell, which adds its own delay and a slower edge
into the root buffer (about 13 ps at SS on ``ring_clk``, whose pin carries
more load than ``clk``'s). Behind the same driver the model's arcs are
85.7 to 100.2 ps at SS, and the mean lies inside them, as it does at every
corner and for both clocks. The read-back compares the arcs with the block
both ways (Liberty read-back below). A chip tree that drives the clock pins
more sharply than the hand-off driver sees the earlier arrivals of the
model.

The budgets assume that the neighbouring units' registers see the same
clock edge as the block's registers at their mean. The chip's tree must
therefore reach the block's ``clk`` pin earlier than the issue queue's and
the execution units' registers by the mean arrival, at each corner. The
ring budgets leave 2 ns for the wire between two blocks and the skew of
``ring_clk`` between them, so its tree needs no balancing against the
block's insertion delay beyond that.


Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each may be
asserted at any time, in mid-traffic and alone, and each is released
inside the block through a two-flop synchronizer on its own clock, so the
chip needs no synchronizer of its own. The wire from each reset pin to its
synchronizer is bounded to one core period.

After a reset the domain keeps its handshakes with the other domain quiet
for a fixed period, so that a short reset neither loses nor doubles a
settings or snapshot transfer:

======  ========================  =============================================
domain  quiet period              first accepted transfer after the reset
======  ========================  =============================================
core    48 core cycles (E3 to     writeback at E3, ``hold`` low from E53,
        E50)                      read request at E54
ring    4 ring cycles             ring word at R3, settings sent to the core
                                  at R7
======  ========================  =============================================

E1 and R1 are the first edges at which the reset pin is sampled high. A
core reset keeps the register contents, clears the queues, and holds
``hold`` high until the core has fetched the ring's settings, so the issue
queue must wait for ``hold`` to fall. A ring reset alone restores the
default settings, and the core's traffic goes on with ``hold`` unaffected.


Register ring
=============

The eight blocks form one ring. Each block's ``ring_out_*`` feeds the next
block's ``ring_in_*``, and the ring master closes the chain. Every node
adds one ring cycle.

=======  ===========  ==========================================================
bits     field        values
=======  ===========  ==========================================================
39:37    hop count    0 to 7
36:35    command      0 read, 1 write, 2 read reply, 3 write acknowledge
34:32    address      register address, 0 to 7
31:0     data         write data, or the register value in a reply
=======  ===========  ==========================================================

The master reaches the node at position h of the chain (0 is the first
after the master) with hop count h. Each node takes a read or write with
hop count 0 and passes every other word with its count decremented,
except that a count of 0 stays 0. A
reply leaves with hop count 7, passes the 7-h nodes behind it and reaches
the master with hop count h. The chain must therefore hold no more than
eight nodes, and a request whose hop count exceeds the nodes left returns
to the master unanswered.


Power
=====

Both rails are named ``VDD`` and ``VSS``. The package bumps land on M7
over the block, on a 40 um array whose first site is 20 um in from the
die's lower-left corner, with VDD where the column and row numbers add up
to an even number. Each site has a landing window on M7 in which every
strap belongs to the site's rail (see the specification, section Power
grid). The LEF's supply pins are these straps, clipped to the windows.

=====  =====  ======  ============================  ==========  =========
x um   y um   rail    window (x, y in um)           current mA  drop mV
=====  =====  ======  ============================  ==========  =========
20     20     VDD     8 to 32, 8 to 32              23.7        11.5
60     20     VSS     48 to 72, 8 to 32             25.9        11.0
100    20     VDD     88 to 112, 8 to 32            25.2        12.1
140    20     VSS     128 to 152, 8 to 32           26.0        11.0
180    20     VDD     168 to 192, 8 to 32           23.6        11.4
20     60     VSS     8 to 32, 48 to 72             46.6        9.9
60     60     VDD     48 to 72, 48 to 72            49.5        12.3
100    60     VSS     88 to 112, 48 to 72           51.5        10.2
140    60     VDD     128 to 152, 48 to 72          50.9        12.9
180    60     VSS     168 to 192, 48 to 72          44.1        11.0
20     100    VDD     8 to 32, 88 to 112            24.4        10.3
60     100    VSS     48 to 72, 88 to 112           26.1        9.1
100    100    VDD     88 to 112, 88 to 112          26.2        10.9
140    100    VSS     128 to 152, 88 to 112         27.4        10.0
180    100    VDD     168 to 192, 88 to 112         23.9        10.0
=====  =====  ======  ============================  ==========  =========

The current and drop of each site come from the sign-off drop analysis of
the 937.5 MHz grade in run S8, at 173.2 mW with 3.52 mW added to each
macro (``doc/ir_report.rst``): the current is what leaves the window's M7,
and the drop is the worst of the rail's cell and macro pins that lie nearer
to the site than to any other site of the rail. The worst drop is 12.9 mV
(1.84%) on VDD and 11.0 mV (1.58%) on VSS, against 21 mV. At 800 MHz the
same layout draws 148.1 mW and drops 1.57% and 1.35%. Both rest on the
macro's typical-only view and are estimates. The sites of the middle row
carry about twice the current of the outer rows.

The windows follow the specification's 24 um square. The views take them
from ``windows.csv``, which the power grid step writes.

A bump landing must join every strap inside its window, because nothing
above M7 joins the straps of a bundle. The chip draws no grid of its own
over the block.

=========  =======================  ===========================================
mode       power                    source
=========  =======================  ===========================================
``func``   173.2 mW at 937.5 MHz,   sign-off of S8 at TT, workload activity,
           148.1 mW at 800 MHz      3.52 or 3 mW added per macro
``shift``  76.8 mW                  sign-off on the shift workload at TT,
                                    alternating pattern, 3.52 mW per macro
                                    (``doc/ir_shift.rst``)
=========  =======================  ===========================================

The block is specified for a static drop of at most 3% per rail (21 mV at
0.7 V), measured from the bumps. If the chip's grid lies between a bump
and the block, the two drops add, and the 3% must be shared between the
levels. The macro's power comes from a typical-only view, so the power
and drop figures are estimates.


Clock gating of the macros (release 4.0)
========================================

From release 4.0 every macro clock pin has a clock gate of its own inside
the block, which passes only the edges on which that macro reads or
writes (specification, Memory clock gating). Nothing changes at the
ports: the pins, their edges and layers, the timing budgets and every
cycle of behaviour are those of 2.0. The lock-step test compares the 4.0
RTL with the 2.0 RTL at every output in every cycle in which it carries
meaning, the locked testbench passes on the 4.0 RTL and netlists at both
grades, and the final netlist is proved equal to the 4.0 RTL.

In shift the macros take no part in scan. Their gates are held off while
``scan_en`` is high, so the macros draw no clock power and keep their
contents through a scan load and unload. In 2.0 they were written with
whatever the writeback registers held while the chains shifted. In
capture (``scan_en`` low) the gates follow their functional enables,
which come from the registers that the chains loaded, so a macro reads
or writes in a capture cycle exactly when the loaded state asks for it.

=====================  ===============  ===============  ==============
power                  grade            2.0              4.0
=====================  ===============  ===============  ==============
workload               800 MHz          148.1 mW         106.7 mW
workload               937.5 MHz        173.2 mW         124.8 mW
idle                   800 MHz          130.6 mW         61.4 mW
idle                   937.5 MHz        152.7 mW         71.6 mW
shift, alternating     10 ns            76.8 mW          68.6 mW
=====================  ===============  ===============  ==============

Each figure is sign-off's power at TT, with the macros' allowance of 3 mW
each (3.52 mW at 937.5 MHz) included; they rest on the macro's
typical-only view and are estimates. The workload figures of 2.0 are run
S9's, those of 4.0 are run S13's, the product's whole run of 4.0
(``runs/s13-release-4.0-product.rst``); the idle and shift figures were
measured on trial M1 (``runs/m01-m02-clock-gating-trials.rst``), whose
final DEF is byte-equal to S13's. Idle is the block with the
clock running, both domains out of reset and the settings taken, and no
request, writeback or ring word (``make idle-power``,
``doc/idle_power.rst``); the 2.0 figures were measured on the rebuilt 2.0
layout. In shift the drop on the alternating pattern is 0.72% on VDD and
0.65% on VSS (2.0: 0.82% and 0.74%).

The views are rebuilt from the 4.0 layout, and the clock figures move.
At SS the mean arrival of ``clk`` at the registers is 264.0 ps (2.0:
245.9 ps), 201.2 ps at TT (183.5 ps) and 166.1 ps at FF (148.5 ps), and
the Liberty model's clock tree arcs from a sharp edge run from 223.3 to
304.8 ps at SS, 167.3 to 242.2 ps at TT and 135.6 to 208.2 ps at FF. The
chip's tree must therefore reach the block's ``clk`` pin about 18 ps
earlier than for 2.0, and the hand-off constraints' port delays, which
count from the mean, grow by the same amount (requests ``-max`` 944.0 ps
at 800 MHz and 843.9 ps at 937.5 MHz). The budgets themselves are
unchanged. The macros' own pins lie within 40 ps of the register mean at
SS.


Views
=====

``make views`` builds every view from the final layout into
``build/views``. ``make publish-views`` runs the Liberty read-back below and
then copies the abstract and the timing models into ``views/``, where they
are committed.

================  ======================  ===================================  ========
view              file                    content                              size
================  ======================  ===================================  ========
GDS               ``prf.gds``             routed layout merged with the cell   156 MB
                                          and macro layouts, checked for no
                                          shape on V7 or above
LEF               ``prf.lef``             size, signal pins, supply pins on    228 kB
                                          M7 in the landing windows,
                                          obstructions on M1 to M7 over the
                                          whole die
Liberty           ``prf_SS.lib``,         timing model of the ``func`` mode    3.9 MB
                  ``prf_TT.lib``,         at one corner each                   each
                  ``prf_FF.lib``
netlist           ``prf.v``,              routed netlist without fill cells,   9.0 MB,
                  ``prf_pg.v``            without and with supply              11.1 MB
                                          connections
SPEF              ``prf.spef``            extracted parasitics                 210 MB
SDC               ``prf_func_800.sdc``,   constraints by mode and grade, with  6 kB
                  ``prf_func_937.sdc``,   port delays as numbers               each
                  ``prf_shift.sdc``
================  ======================  ===================================  ========

The Liberty corners are those of the kit's libraries: SS at 0.63 V and
100 C, TT, and FF. Each model is written in a session that loads its corner
alone, so that no arc takes another corner's clock latency. ASAP7 has one
set of extraction rules, and sign-off extracts once for all three corners,
so there is one SPEF. It is extracted from the routed DEF with the same
rules model and via resistances as at sign-off, and on the S5 layout its
contents from the name map on equal each of sign-off's three SPEF files.

One set of views serves both grades. The layout is the same, and a timing
model holds only the block's own arcs: delays and checks at the ports and
the clock tree latencies, which do not depend on the clock's period. The
SS model written from the 800 MHz constraints of the G3 layout is
byte-equal to the one written from the 937.5 MHz constraints. The chip
takes the grade's period and budgets from its own constraints, with the
block's hand-off file of that grade beside them.

Each timing model is written from the ``func`` constraints without the
driving cells, because a driver named from the slow library would be
counted into every arc. The models have two conventions that the chip's
timing must follow:

* The setup and hold arcs already contain the block's derates. The
  clock-to-output arcs are nominal and take the chip's cell derate like
  any cell delay. The chip should therefore apply its usual 5% derates to
  the instance, and no other.
* The clocks must be propagated. With an ideal clock the timer subtracts
  the model's clock tree delay from every required time, which made every
  input look about 220 ps late at SS.


Hand-off constraints
====================

There is one hand-off file for each grade's ``func`` mode
(``prf_func_800.sdc`` and ``prf_func_937.sdc``) and one for ``shift``,
which is the same at both grades. The block's own SDC finds the mean clock
arrival with a procedure of the sign-off installation, so the hand-off SDC
gives the port delays as numbers instead. Each is the budget moved by the mean clock arrival at the
block's registers on the final layout, after the clock tree: added for
inputs, subtracted for outputs. The ``-max`` delays use the arrival at SS
and the ``-min`` delays the arrival at FF (table above), because setup is
signed off at SS and FF has the least latency. For example, the request
ports get ``-max`` 579.9 + 245.9 = 825.8 ps at 937.5 MHz (680 + 245.9 =
925.9 ps at 800 MHz) and ``-min`` 0 + 148.5 ps on the 2.0 layout. The mean counts from the input of the driving cell that the
``func`` constraints put on the clock port, not from the pin. The
rest of each mode's file, exceptions and their reasons included, is
copied unchanged, and ``set_propagated_clock`` is added.

Sign-off times each budget against the register nearest the mean, with
that register's own early or late arrival and the common path pessimism
removed. The numbers are therefore not exact at every corner: at TT both
directions are off by the difference between the corners' mean arrivals,
and at SS and FF they differ from sign-off by the derate on that
register's clock path.


Liberty read-back
=================

``make check-views`` compares each timing model with the block's own
timing. The block is timed on the routed database at the model's corner,
with the SPEF view and the hand-off ``func`` SDC without driving cells.
The model is timed by the stand-alone timer in a one-instance wrapper,
with the same SDC less the lines that name inner pins or cells. For every
port that has a delay, the worst setup and hold slacks of the two must
agree within 2 ps. Ports under case analysis (``scan_en``, ``test_mode``)
and the reset ports, which are bounded by a maximum delay rather than a
port delay, are not compared.

The tolerance is a quarter of the hold uncertainty. The differences come
from the model's output tables, which are interpolated between 2.88 and
5.76 fF around the 4 fF load and leave up to 1 ps at SS.

The check also compares the model's clock tree arcs, rise and fall, least
and greatest, with the block's own latencies, once from a sharp edge and
once behind the hand-off driver (16 comparisons a corner, same tolerance).

======  ======  ==========================  ==========================  ====================
corner  checks  worst setup difference      worst hold difference       worst clock tree
======  ======  ==========================  ==========================  ====================
SS      2,844   0.88 ps (``scan_out[4]``)   0.25 ps (``scan_out[11]``)  0.26 ps
TT      2,844   0.50 ps (``hold[2]``)       0.18 ps (``scan_out[11]``)  0.25 ps
FF      2,844   0.48 ps (``hold[5]``)       0.16 ps (``hold[0]``)       0.29 ps
======  ======  ==========================  ==========================  ====================

These are the figures of the S7 build. The check builds two bad copies of
the SS model and passes only if both fail: one in which the setup arc of
``req_tag[40]`` is 5 ps slower (``tests/cases/views/slow_arc.tcl``), and
one in which the clock tree arcs of ``ring_clk`` are 5 ps early
(``tests/cases/liberty/early_clock_tree.tcl``):

::

    MISS req_tag[40] setup: block 223.43 ps, model 218.43 ps
    MISS ring_clk clock tree sharp rise least: block 63.47 ps, model 58.47 ps
    MISS ring_clk clock tree driven rise least: block 76.59 ps, model 71.79 ps

Building the views twice from one database gave a byte-identical LEF and
byte-identical Liberty models, netlists and SDC files.


Technology set-up
=================

The derivative has no M8, M9, V7 or V8. ``flow/tech/make_tech.tcl`` builds
the reduced technology from the installed kit at build time. It removes
those four layers and the V9 and Pad layers that stand on them, together
with every via and via rule that names one of them, and changes nothing
else. It writes the technology LEF, the track and RC set-up without the
removed layers, and the KLayout technology for the GDS merge. An
integrator runs it as

::

    tclsh flow/tech/make_tech.tcl $FLOW_HOME/platforms/asap7 OUT_DIR

or as ``make tech``, which writes to ``build/tech``. The script stops if
the set of removed blocks differs from the expected one or a kept line
still names a removed layer. Because the remaining layers and rules are the
kit's own, the kit's DRC and LVS decks apply unchanged.


Spare cells and metal-only ECO
==============================

The base layers carry spare cells, so that a fix after tape-out needs
new metal masks only. They stand in islands of 22 RVT spares and two tie
cells, one island per 24 um square of the core that holds registers.
Every register of the block lies within 30 um of a spare of each kind.
The specification lists the island's cells and how a spare flop is
clocked when it is used. The islands are black in
``doc/placement_by_unit.png``.

Spares are ordinary instances named ``spare_<column>_<row>_<kind>_<n>``
(ties ``spare_<column>_<row>_tie_low`` and ``_tie_high``) in the netlist,
the DEF and the GDS. Their inputs are tied and their outputs are open, so
they draw only leakage and appear in no timing path. They are off the
scan chains.

A change is made in the block's repository by ``make metal-eco
ECO=eco/NAME`` on the routed database of the release. Its folder holds a
change list and the RTL change that the list carries out. The stage
rewires free spares, routes the touched nets again, and writes the GDS,
the netlist and the views, and ``make signoff-eco ECO=eco/NAME`` signs
the result off under its own name with a ``[frozen]`` table on the base.
Its own checks compare the base layers and every instance with the
release's, prove the new netlist equal to the changed RTL, and count the
spares used and left. The chip sees new views only where the change
touches a port path; the LEF does not change.

Not checked
===========

* The views were built from the layout of run S8. ``rebuilt`` proved the
  committed LEF and Liberty equal to the ones rebuilt from it, in both
  grades' runs.
* One set of views for both grades rests on the SS model, which was
  written from both grades' constraints and compared. The TT and FF
  models were written from the 937.5 MHz constraints only.
* The ``shift`` mode's power and drop were measured with the macros at
  the functional allowance of the faster grade, 3.52 mW each. Capture cycles, at-speed test
  and dynamic drop were not analysed.
* The macro's timing and power come from a typical-only view, so the
  block's internal margins, its power and its drop figures are estimates.
  No port path passes through a macro.
* The ``shift`` SDC is written by the same step as the ``func`` one but
  is not compared with any model, since only ``func`` has models.
* The model's setup arcs of ``rst_n`` and ``ring_rst_n`` come from their
  maximum-delay bound and are not compared with the block.
* The clock tree arcs were compared with the block only behind the
  hand-off driver and from a sharp edge. Other input slews at the clock
  pins were not tried.
* The share of the 3% drop between the chip's grid and the block's is not
  agreed yet. The block alone uses all of it today.
* A spare flop in use is not on a scan chain, so the logic that an ECO
  adds behind it is not tested by scan.
