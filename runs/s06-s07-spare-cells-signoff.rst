Whole sign-off with spare cells (S6, S7)
========================================

Release 1.1 puts 46 islands of spare cells into the base layers
(``flow/spares.tcl``, commit ``99bd89e``) and leaves every other stage of
the flow as it was at 1.0. The first build with spares, made in the
project's checkout, routed with no violation, and its placed design passed
the floorplan check with the new spare items.

S6 was a whole ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``99bd89e``. Its layout was byte-equal to the first build's (placed DEF,
tree database, final DEF and netlist). It did not finish: the sign-off
process was killed by the kernel for lack of memory about 8 minutes into
the run, while another sign-off run and other jobs shared the machine. Before that, ``rebuilt`` had failed on the three Liberty models,
because the committed ones were still those of S5::

    FAIL  rebuilt      2 of 5 items passed, 7 s
            fail views/prf_SS.lib: 1 entries differ from build/views/prf_SS.lib: (its groups)

The models of that layout were published (``b54c74a``), and S7 repeated
the whole run on a clean clone of ``b54c74a`` with ``JOBS=8``, with no
other sign-off run beside it until its last quarter.

S7
--

S7 took 87 min: 22 min from synthesis to the views, 62 min for the
sign-off run and the rest for the own checks. Its layout is again
byte-equal to the first build's. The run wrote ``runs/signoff.csv``.

::

    PASS  rebuilt      5 of 5 items passed, 8 s
    PASS  slack        42 of 42 items passed, 1398 s
            setup/func/SS: 0.031954 ns (at least 0), g_port[7].u_fifo.head_tag_match[1]$_DFF_P_/QN to g_bank[2].u_queue.tag[27]$_DFFE_PP_/D
            hold/func/FF: 0.014863 ns (at least 0), g_bank[1].u_queue.older[5]$_DFF_P_/QN to u_sched.forward_tag[106]$_DFF_P_/SI
    PASS  electrical   13 of 13 items passed, 1387 s
            slew/func/SS: 0 pins over; worst hold27607/A 0.2851 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed, 3324 s
            slew/func/TT: 36.673 ps (at most 60), g_bank[3].u_bank.read_data[4]$_DFF_P_/CLK; 0 of 9316 pins over
    PASS  drc          3 of 3 items passed, 1822 s
            note: the deck ran on 52 of the die's 260 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2459 s
            drop/VDD: 1.6507 % (at most 3), 11.6 mV at macro_clock_buffer_6_0 (166.914, 59.67)
            drop/VSS: 1.364 % (at most 3), 9.55 mV at g_bank[5].u_bank.g_copy[0].u_sram.u_macro (134.435, 47.712)
    PASS  equiv        6 of 6 items passed, 322 s
    PASS  faults       4 of 4 items passed, 171 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prf: 29 passed; not applicable: lock, frozen, antenna, levels, record

Every own check after it passed: the floorplan and scan check with the
spare items on the placed and the routed design, the GDS layers
(25,049,493 shapes, none on V7 or above), the scan shift through all
twelve chains, the start-up simulation and the Liberty read-back with its
two bad cases. The spares are off the chains (9,309 of 9,309 scan flops on
chains of 775 and 776), and ``equiv`` and ``structure`` took the spare
cells without a setting. The clock checks count 9,316 register clock pins,
as in S5, because the spare flops are clocked by a tie.

S7 ran the testbench and the four planted faults of ``b54c74a``. The
testbench of release 1.1 and its twelve faults came later
(``bf23e6e``) and were judged by the release run on the same build.

From 1.0 to 1.1
---------------

================================  =============================  =============================
figure                            1.0 (S5)                       1.1 (S7)
================================  =============================  =============================
synthesized cells                 47,764                         47,764
placed cells (sign-off)           67,401                         69,476 (1,104 spares and ties)
standard-cell area                9,232.1 um2                    9,457.2 um2
utilization at placement          not recorded                   51.21% with spares, 50.65%
                                                                 without
utilization, final (sign-off)     55.2%                          56.1%
setup at SS, func                 +44.4 ps                       +32.0 ps
hold at FF, func                  +9.6 ps                        +14.9 ps
shift, setup and hold             +299.5 ps, +9.9 ps             +320.9 ps, +14.9 ps
register clock slew at TT         32.8 ps                        36.7 ps
clock skew (sign-off)             59.1 ps                        44.2 ps
SLVT share, final DEF             18.8% of 67,401                17.8% of 69,476
power, func workload at TT        148.8 mW                       149.1 mW
power, shift (alternating)        not measured at release        68.8 mW (run SH1)
                                  (68.8 mW on S5 later)
drop, func, VDD and VSS           1.60%, 1.36%                   1.65%, 1.36%
drop, shift, VDD and VSS          not measured at release        0.73%, 0.65% (run SH1)
                                  (0.73%, 0.65% on S5 later)
router markers                    0                              0
whole run                         1 h 31 min (JOBS=10)           1 h 27 min (JOBS=8)
================================  =============================  =============================

The SLVT shares are counted from the final DEF without taps, fill and
macros; the floorplan check counts the placed design (12.3% of 59,145 in
S7). Setup lost 12 ps on one scheduler path into a bank queue, which the
spares did not touch: the islands take about 0.6% of the core, and the
placement around them moved. Hold gained 5 ps.

What the global route left
--------------------------

The route stage reserves a quarter of the tracks on M2 to M7 (layer
adjustment 0.25) and counts overflow against the tracks that remain. The
S5 record's two statements, an overflow of 11,337 tracks on 9,503 gcell
edges and no edge short of tracks after the last pass, describe the same
final pass: the 11,337 tracks lie in the reserved quarter, and every one
of those edges still had physical tracks free. In S7 the last pass ends
with 10,033 tracks over the adjusted capacity on 8,659 edges, all with
free tracks, after one to ten edges had been short in earlier passes.

In S5 the horizontal layers carry 87% of the overflow, M6 alone 6,012
tracks, because the macros block M1 to M4 and M6 is the only horizontal
layer over them. 97% lies between x = 59 and 139 um, over and between the
macros of banks 2 to 5 and in the strips north and south of the macro
rows, with the worst gcell 10 tracks over at the north-west corner of bank
4's upper macro. The congestion map (``doc/congestion.png``) shows the
same place in S7. The report's per-gcell entries sum 11,526 tracks in S5,
189 more than the router's per-layer total, which we have not reconciled.
The detailed router closed both runs with no marker, which is the check
that decides.

The clock tree arcs of ``ring_clk``
-----------------------------------

At 1.0 the Liberty model's clock tree arcs of ``ring_clk`` lay about 20 ps
below the mean arrival at SS. The two figures were taken differently: the
mean is timed with the ``func`` constraints, whose driving cell stands in
front of the clock port and adds 13 to 16 ps at SS plus a slower edge into
the root buffer, and it carries the 5% derates, while the arcs are nominal
latencies from a sharp edge. The views were right, and rebuilding them
from the S5 database gave byte-equal models. The read-back now also
compares the arcs with the block, from a sharp edge and behind the
driver, and fails on a model whose ``ring_clk`` arcs are 5 ps early. In
S7 the worst difference was 0.29 ps against 2 ps, and behind the driver
the means (85.6 ps for ``ring_clk`` at SS) lie inside the arcs (76.6 to
92.8 ps).

What went unchecked
-------------------

* ``drc`` ran the deck on 52 of the die's 260 windows, as in S5.
* ``lock`` was not applicable in the clean clone; the release run compares
  it.
* The macro's timing and power come from a typical-only view, so paths
  through a macro, the power and the drop are estimates.
