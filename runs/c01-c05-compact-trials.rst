Trials C1 to C5: the compact derivative's outline, pins and grid
=================================================================

The compact derivative is the 2.0 RTL with ``PRF_QUEUE_DEPTH=4``, built by
``make VARIANT=compact`` into its own folder. Each trial ran the flow from the
floorplan through global and detailed routing at 800 MHz, with scan flops,
clock gates, spare cells, 5% OCV and the grade's uncertainty in. The trials
were judged at placement and global route, and each change went into the next
trial only where the reports pointed to it.

Synthesis and outline
---------------------

The first synthesis at depth 4 gave 40,059 cells (8,697 registers) and
5,937 um2 of cells, 6,647 um2 at the scan twins' sizes. The product's netlist
has 48,980 cells and 7,781 um2 at scan sizes, so the derivative loses 18% of
its cells but only 15% of its area, because most of what goes is logic
around the queues' registers while the registers are kept. At 48% and a die
1.6 times as wide as tall, the core is 186.084 x 116.37 um (3,446 sites, 431 rows). With 2.0's ring of
1.08 um the die would have been 188.68 x 118.26 um, 22,313 um2, above the
ceiling of 21,900 um2. Synthesis settings were tried as well (no layout
derate, area goal, both): they moved the area by less than 0.2%.

The ring between die and core is therefore one row (0.27 um), and the die is
186.624 x 116.91 um, 21,818 um2 (1.596 : 1).

Trials
------

C1
   One-row ring, pins 0.24 um long as in 2.0, M6 pairs at every third lattice
   point. Global route left 1,812 gcell edges over the adjusted capacity, all
   with free tracks (2.0's S9: 2,728). Detailed routing ended with 245
   violations, every one between a pin's tip and a supply shape at the core's
   edge::

       161 M5 south, 51 M3 south, 33 M5 north
       srcs: net:opnd_data[128] net:VSS
       bbox = (0.6960, 0.2400) - (0.7020, 0.2470) on Layer M5

   The pins ended 0.03 um short of the first row's rail and the via stacks of
   the M5 straps, where the kit asks for 0.04 to 0.072 um.

C2
   Pins 0.16 um long (``PIN_LENGTH``), which leaves 0.11 um. Global route
   1,468 edges over, detailed route clean. The flow's drop analysis at the
   workload (139.6 mW, 3 mW a macro) read 2.99% on VDD and 3.13% on VSS,
   above the flow's bar of 2.7%. The worst drop sat at the outer banks,
   21.0 mV at bank 0 on VDD and 21.9 mV at bank 7 on VSS: with four columns
   the middle-row sites next to those banks are of the other rail, so their
   current crosses 20 um of the band sideways on M6 to the nearest bundle of
   their own rail.

C3
   M6 pairs at every second lattice point over the macro band
   (``M6_BAND_EVERY = 2``, 17% of the layer a net there, against 11%). Drop
   2.56% on VDD and 2.68% on VSS. Global route 1,918 edges over, detailed
   route clean in 66 s. The extra M6 costs setup at global route (worst
   -190.6 ps before repair, against -62.4 ps in C2), all of it repaired.

C4
   The frozen core width had been written as 186.08 um, rounded from the
   derivation's 186.084 um, so the rows held 3,445 sites and the east ring was
   0.32 um. C4 freezes 186.084 um, exactly 3,446 sites. Global route 2,480
   edges over (the placement moved with the extra site), detailed route clean
   in 106 s, and the ECO stage found nothing to repair. Drop 2.57% on VDD and
   2.70% on VSS, on the flow's bar. A first whole sign-off of C4 (run S10's
   second attempt, ``runs/s10-release-3.0.rst``) failed ``crossings`` alone
   among the checks that finished: one scan chain ran from the synchronizer
   stage ``u_ring.u_node.u_core_ready_sync.first_stage`` into the lockup
   latch, so the first stage fed a latch besides its second stage.

C5
   Scan stitching now keeps first stages off the spot ahead of a lockup latch
   as well as off the chain ends and the spot behind the latch
   (``flow/scan_stitch.tcl``). In C5 the latch of chain 10 takes
   ``u_ring.u_node.settings_xfer[1]`` instead. The changed chain order moves
   the placement: global route 2,163 edges over, detailed route clean in 87 s,
   and one ECO round took hold from -10.6 ps back to +14.7 ps. C5 is the
   layout of the release commit ``f717860``, which run S10 signs off.

==============================  ===========  ===========  ===========  ===========  ===========
figure (flow's timer, 800 MHz)  C1           C2           C3           C4           C5
==============================  ===========  ===========  ===========  ===========  ===========
placed utilization, spares in   50.77%       50.78%       50.78%       50.77%       50.73%
GR edges over adjusted cap.     1,812        1,468        1,918        2,480        2,163
GR wire length                  789 mm       792 mm       817 mm       837 mm       818 mm
setup before GR repair (ps)     -63.8        -62.4        -190.6       -177.9       -176.8
setup after GR repair (ps)      +5.0         +17.4        -19.3        -78.0        -79.8
detailed route violations       245          0            0            0            0
setup, hold after DR (ps)       not run      54.9, 11.8   26.0, 1.8    53.6, 10.4   10.8, -10.6
setup, hold after ECO (ps)      not run      not run      25.9, 14.9   53.6, 10.4   19.1, 14.7
flow drop VDD, VSS (%)          not run      2.99, 3.13   2.56, 2.68   2.57, 2.70   2.56, 2.69
SLVT share after ECO            not run      not run      4.4%         5.3%         2.4%
==============================  ===========  ===========  ===========  ===========  ===========

The congestion map of C5 (``doc/compact/congestion.png``) shows the overflow
around the inner quads' macro columns, where the bundles of the two middle
bump columns (x = 73.3 and 113.3 um) lie over the banks, and along the
crossbar's columns into the south edge. 2.0's map (``doc/congestion.png``,
run S8) has it over the quad 2 and 3 macros and in one crossbar column. Neither
leaves an edge without free tracks.

Worst paths by class
--------------------

From ``make VARIANT=compact path-classes`` (worst setup slack in ps at
800 MHz, the flow's timer):

=================================  ======  ======  ======  ======  ======
class                              C3      C3      C4      C4      C5
                                   placed  routed  placed  routed  routed
=================================  ======  ======  ======  ======  ======
SC-AR: into bank queues            83.0    60.2    80.1    58.7    22.1
SC-AR: into pending state          135.7   75.8    122.8   104.7   46.6
SC-AR: into request FIFOs          81.7    43.9    56.0    61.1    19.1
SC-AR: into hold registers         61.6    76.1    83.0    80.7    29.6
AR: grant into crossbar selects    299.6   240.3   280.2   158.2   200.8
AR: arbiter to macro read address  489.2   380.7   402.3   399.2   386.0
RD: macro read to bank output      810.4   565.6   814.1   588.7   604.1
XB: crossbar to operand register   542.4   375.2   501.0   292.4   395.1
W1: writeback to macro write pins  690.2   582.4   662.0   458.8   565.2
port: requests in                  88.4    10.3    94.0    59.4    18.5
port: writebacks in                211.0   81.4    182.8   49.1    53.1
port: operands out                 441.1   342.9   440.6   345.1   338.5
port: hold out                     345.4   357.9   342.6   337.4   315.9
=================================  ======  ======  ======  ======  ======

The SC and AR loop keeps 44 ps or more at 800 MHz in C3 and C4, and 19 ps in C5,
whose ECO round spent setup slack on hold. The routed
figures of C4 read the route's parasitics, because its ECO stage wrote none.
An earlier reading took the parasitics left over from C3's ECO stage and
showed misses of up to -365 ps; ``make path-classes`` now takes the route's
parasitics when the ECO stage had nothing to repair.

What was not run
----------------

C1 stopped at the detailed router's error and C2 at the flow's drop bar, so
neither went through the ECO stage or sign-off, and C3 was not signed off
because of its short core. No trial varied the band's
height (the band stays in the middle, ``SOUTH_SHARE = 0.5``), the
placement density or the pin layers, because the map and the paths gave no
reason to.
