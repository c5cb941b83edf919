=============================================
``prf`` compact derivative, chip integration
=============================================

The compact derivative is the ``prf`` block of release 3.0 for the
cost-down chip, which runs its cores at 800 MHz, 1:1 with LPDDR5-6400.
It is delivered as one hard macro named ``prf``, placed once under each
of the chip's eight cores, and built flat like the product. Its RTL is
the product's with ``QUEUE_DEPTH`` 4, on an outline that the smaller
netlist gives at the same 48% starting utilization and 1.6 : 1 shape.
It has one speed grade, 800 MHz.

The ports, their names, widths, edges and budgets, the cycle behaviour,
the resets, the register ring's word format, the reduced technology and
the spare cells are those of release 2.0, and the 2.0 integration notes
(``prf`` chip integration) apply to them. This document gives what
differs and the derivative's own figures. They come from trial C5, the
layout of the release commit ``f717860``, which run S10 rebuilt
byte-equal and signed off, and from S10 itself where a figure says so.


Ports and registers
===================

The only difference at the ports is the ring's DEPTH register, which
holds the queue-depth limit of every bank.

=========================  ====================  ====================
DEPTH                      release 2.0           compact derivative
=========================  ====================  ====================
queue depth of each bank   6                     4
reset value                6                     4
written values clamped to  1 to 6                1 to 4
=========================  ====================  ====================

A write is acknowledged with the stored value, so a write of 5 or more
returns 4. With the limit at 4 the derivative is cycle-exact with 2.0
under the drill's change list, which clamps the 2.0 limit in the same
way. Against 2.0 at its default limit of 6, a bank's queue is full at
four entries instead of six, so the derivative raises ``hold`` earlier
on the ports that read a hot bank. Throughput and the conflict-free
latency do not change (12 operands per cycle with reads spread across
the banks, and 5 cycles in the workload run of C5).


Outline
=======

The outline is frozen with the derivative's RTL.

=====  ===========================================  ==================
item   extent                                       size
=====  ===========================================  ==================
die    x 0 to 186.624 um, y 0 to 116.91 um          21,818.2 um2
core   x 0.27 to 186.354 um, y 0.27 to 116.64 um    186.084 x 116.37 um
=====  ===========================================  ==================

The ring between die and core is one row, 0.27 um, on every side. Every
signal and supply shape lies on M1 to M7.


Pins
====

All 1,428 signal pins sit on the die edge. They are 0.16 um deep, where
the 2.0 pins are 0.24 um. The east edge has none.

=====  =====  ============================================  ======  ===========
edge   pins   ports                                         layer   pitch
=====  =====  ============================================  ======  ===========
north  132    ``req_valid``, ``req_tag``, ``hold``          M5      1.41 um
south  1,184  ``opnd_valid``, ``opnd_tag``, ``opnd_data``,  M3, M5  157 nm
              ``wb_valid``, ``wb_tag``, ``wb_data``
west   112    ``clk``, ``rst_n``, ``ring_clk``,             M4      1.04 um
              ``ring_rst_n``, ``ring_in_*``,
              ``ring_out_*``, ``scan_en``, ``test_mode``,
              ``scan_in``, ``scan_out``
=====  =====  ============================================  ======  ===========

The pitch is the average. The pins keep the order of 2.0.

* The north pins are in port order from west to east.
* The south pins are interleaved by bit, with bit 0 at the west and the
  valids and tags in the middle. Consecutive pins alternate between M5
  and M3.
* On the west the ring ports are in the upper half, ``clk`` and
  ``rst_n`` at mid-height and the scan ports in the lower half.

Each edge's list is spread evenly over the core's span of that edge, and
each pin is snapped to a track of its layer. The LEF of the derivative
(``views/compact/prf.lef``) gives every position.

Each input must be driven by a ``BUFx2_ASAP7_75t_L`` or stronger, and each
output sees no more than 4 fF. The budgets are the 800 MHz column of the
2.0 notes: 680 ps for requests, 625 ps for writebacks, 560 ps for
operands, 500 ps for ``hold`` and 4 ns for the ring ports, counted from
the mean clock arrival at the block's registers.


Clocks
======

``clk`` runs at 800 MHz and ``ring_clk`` at 100 MHz, asynchronous to each
other. Each has its own tree inside the block. The table gives the views
of C5, rising edges. The mean arrival at the registers is taken behind
the hand-off driving cell, and the model's arcs are the least and
greatest latency over the clock's pins from a sharp edge, as in 2.0. The
hand-off constraints use the mean only at SS and FF. The mean at TT is
sign-off's mean arrival at the port registers in run S10.

============  ======  ============  ==============  ==============
clock         corner  mean arrival  model, least    model, most
============  ======  ============  ==============  ==============
``clk``       SS      249.4 ps      221.7 ps        274.7 ps
``clk``       TT      189.7 ps      165.9 ps        210.3 ps
``clk``       FF      155.8 ps      133.4 ps        174.3 ps
``ring_clk``  SS      92.4 ps       65.9 ps         74.6 ps
``ring_clk``  TT      67.9 ps       49.9 ps         57.1 ps
``ring_clk``  FF      54.3 ps       40.8 ps         47.2 ps
============  ======  ============  ==============  ==============

The chip's tree must reach the block's ``clk`` pin earlier than the issue
queue's and the execution units' registers by the mean arrival at each
corner, as in 2.0.


Power
=====

Both rails are named ``VDD`` and ``VSS``. The package bumps land on M7
over the block on a 40 um array of 4 columns and 3 rows, 12 sites, 6 on
each rail. The array is centred on the die. Its first site is 33.312 um
from the die's west edge and 18.455 um from its south edge, where the
2.0 array starts 20 um in on both. VDD is at the sites whose column and
row numbers add up to an even number. Each site has a landing window on
M7, a square of 24 um, in which every strap belongs to the site's rail.
The LEF's supply pins are these straps, clipped to the windows, and a
landing must join every strap of its window.

=====  =======  ======  ===================  ==================  ==========  =======
rail   x um     y um    window x um          window y um         current mA  drop mV
=====  =======  ======  ===================  ==================  ==========  =======
VDD    33.312   18.455  21.312 to 45.312     6.455 to 30.455     28.7        14.4
VSS    33.312   58.455  21.312 to 45.312     46.455 to 70.455    56.1        12.9
VDD    33.312   98.455  21.312 to 45.312     86.455 to 110.455   25.6        14.1
VSS    73.312   18.455  61.312 to 85.312     6.455 to 30.455     23.1        11.2
VDD    73.312   58.455  61.312 to 85.312     46.455 to 70.455    49.3        7.9
VSS    73.312   98.455  61.312 to 85.312     86.455 to 110.455   21.1        8.1
VDD    113.312  18.455  101.312 to 125.312   6.455 to 30.455     25.4        11.5
VSS    113.312  58.455  101.312 to 125.312   46.455 to 70.455    51.8        8.7
VDD    113.312  98.455  101.312 to 125.312   86.455 to 110.455   21.9        8.2
VSS    153.312  18.455  141.312 to 165.312   6.455 to 30.455     27.9        15.3
VDD    153.312  58.455  141.312 to 165.312   46.455 to 70.455    56.4        12.8
VSS    153.312  98.455  141.312 to 165.312   86.455 to 110.455   27.3        14.3
=====  =======  ======  ===================  ==================  ==========  =======

The current and drop of each site come from the sign-off drop analysis
of run S10, in the way the 2.0 notes take them from S8: the current that
leaves the window's M7, and the worst drop of the rail's pins nearer to
the site than to any other site of the rail. The windows follow
``windows.csv``, which the power grid step writes.

=========  ========  ==============================================
mode       power     source
=========  ========  ==============================================
``func``   139.6 mW  the flow's drop analysis of C5 on the placed
                     design without clock tree, with workload
                     activity and 3 mW added per macro
``func``   145.1 mW  sign-off power and drop analysis of run S10:
                     2.05% (14.4 mV) on VDD, 2.18% (15.3 mV) on VSS
``shift``  67.0 mW   sign-off power and drop on the alternating
                     shift pattern (``make shift-power
                     VARIANT=compact``): 0.99% on VDD, 1.04% on VSS
=========  ========  ==============================================

The block is specified for a static drop of at most 3% per rail (21 mV at
0.7 V), measured from the bumps. The flow's analysis of C5 reads 2.56%
on VDD and 2.69% on VSS, the latter 0.01% under its bar of 2.7% (see the
specification, section Compact derivative, Drop budget). If the chip's
grid lies between a bump and the block, the two drops add, and the 3%
must be shared between the levels, which leaves the chip's grid little
of it.


Clock gating of the macros (release 4.0)
========================================

Release 4.0 gates the derivative's macro clocks as it does the product's
(``doc/integration.rst``, Clock gating of the macros; specification,
Memory clock gating). Nothing changes at the ports: pins, budgets and
every cycle of behaviour are those of 3.0, which the lock-step test
against 2.0 under the drill's change list and the locked testbench
check. In shift the macros draw no clock and keep their contents; in
capture their gates follow the loaded state.

=====================  ===============  ==============
power                  3.0              4.0
=====================  ===============  ==============
workload               145.1 mW         103.3 mW
idle                   129.6 mW         60.3 mW
shift, alternating     67.0 mW          58.4 mW
=====================  ===============  ==============

The workload figures are sign-off's of runs S10 and S12, idle comes from
``make idle-power VARIANT=compact`` (3.0 measured on its rebuilt layout)
and shift from ``make shift-power VARIANT=compact``; all include the
macros' allowance of 3 mW each and are estimates. At the workload the drop
is 1.47% on VDD and 1.52% on VSS (3.0: 2.05% and 2.18%), in shift 0.85%
and 0.89%.

The views are rebuilt from the 4.0 layout. The mean arrival of ``clk`` at
the registers stays within 1 ps of 3.0's (248.8 ps at SS, 188.1 ps at TT
and 154.0 ps at FF in run S12), so the chip's tree needs no change.


Views
=====

``make VARIANT=compact views`` builds every view from the final layout
into ``build/compact/views``, and ``make VARIANT=compact publish-views``
runs the Liberty read-back and copies the abstract and the timing models
into ``views/compact``. The sign-off configuration compares the committed
copies with the rebuilt ones. The copies in ``views/compact`` are those
of C5.

================  ======================  =====================================
view              file                    content
================  ======================  =====================================
GDS               ``prf.gds``             routed layout merged with the cell
                                          and macro layouts, no shape on V7
                                          or above
LEF               ``prf.lef``             size, signal pins, supply pins on M7
                                          in the landing windows, obstructions
                                          on M1 to M7 over the whole die
Liberty           ``prf_SS.lib``,         timing model of the ``func`` mode at
                  ``prf_TT.lib``,         one corner each
                  ``prf_FF.lib``
netlist           ``prf.v``,              routed netlist without fill cells,
                  ``prf_pg.v``            without and with supply connections
SPEF              ``prf.spef``            extracted parasitics
SDC               ``prf_func_800.sdc``,   constraints by mode, with port
                  ``prf_shift.sdc``       delays as numbers
================  ======================  =====================================

The conventions of the 2.0 timing models hold. The setup and hold arcs
contain the block's derates, the chip applies its usual 5% derates to the
instance, and the clocks must be propagated.

The Liberty read-back compares each model with the block's own timing on
the routed database, port by port within 2 ps, as for 2.0. On the views
of C5 it passed at every corner, and both bad copies of the SS model
failed as they must:

======  ======  ===========================  =============================  ====================
corner  checks  worst setup difference       worst hold difference          worst clock tree
======  ======  ===========================  =============================  ====================
SS      2,844   0.89 ps (``scan_out[11]``)   0.22 ps (``opnd_tag[42]``)     0.90 ps
TT      2,844   0.31 ps (``opnd_tag[6]``)    0.16 ps (``scan_out[2]``)      1.07 ps
FF      2,844   0.45 ps (``hold[3]``)        0.11 ps (``opnd_data[454]``)   1.07 ps
======  ======  ===========================  =============================  ====================


Hand-off constraints
====================

There is one hand-off file for ``func`` at 800 MHz
(``prf_func_800.sdc``) and one for ``shift``. There is no 937.5 MHz file.
Each port delay is the budget moved by the mean clock arrival at the
block's registers: added for inputs and subtracted for outputs, with the
arrival at SS for ``-max`` and at FF for ``-min``. From the views of C5:

=======================================  ==========  ==========
ports                                    ``-max``    ``-min``
=======================================  ==========  ==========
``req_valid``, ``req_tag``               929.4 ps    155.8 ps
``wb_valid``, ``wb_tag``, ``wb_data``    874.4 ps    155.8 ps
``opnd_valid``, ``opnd_tag``,            310.6 ps    -155.8 ps
``opnd_data``
``hold``                                 250.6 ps    -155.8 ps
=======================================  ==========  ==========

The files are rebuilt from the signed-off layout, and their numbers move
with its clock arrivals.


Not checked
===========

* The flow's drop of C5 on VSS is 0.01% under its bar of 2.7%. If the
  grid changes before hand-off, the site table above keeps its positions
  and nets.
* The ``shift`` mode's power and drop were analysed for the alternating
  pattern only, not the random one.
* The macro's timing and power come from a typical-only view, so the
  block's internal margins, its power and its drop figures are estimates.
