Whole sign-off of the landing-window grid (S5)
==============================================

S5 is a whole ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``699725f``, which holds the grid with landing windows of R10 (commit
``194820f``), the flow's parasitics brought into line with sign-off's
(``25094f7``), the region clock buffers (``a4f98f7``) and the views
published from the same layout (``94f8291``). The commits after ``94f8291``
change tests and documents only. It ran at ``PNR_CPUS=0-7``,
``NUM_THREADS=8`` and ``JOBS=10`` and took 1 h 31 min: 23 min from
synthesis to the views, 66 min for the sign-off run and 2 min for the own
checks. The sign-off run wrote ``runs/signoff.csv``.

Report lines
------------

::

    PASS  rebuilt      5 of 5 items passed, 11 s
    PASS  slack        42 of 42 items passed, 917 s
            setup/func/SS: 0.044413 ns (at least 0), g_port[6].u_fifo.head_tag_match[4]$_DFF_P_/QN to g_port[11].u_fifo.tag[25]$_DFFE_PP_/D
            hold/func/FF: 0.009565 ns (at least 0), wb_data[113] to u_wb.g_port[1].data1[49]$_DFF_P_/D
    PASS  electrical   13 of 13 items passed, 910 s
            slew/func/SS: 0 pins over; worst hold29831/A 0.3103 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed, 3790 s
            slew/func/TT: 32.757 ps (at most 60), u_wb.g_port[1].data4[31]$_DFF_P_/CLK; 0 of 9316 pins over
    PASS  drc          3 of 3 items passed, 1602 s
            note: the deck ran on 52 of the die's 260 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 773 s
    PASS  ir           2 of 2 items passed, 2093 s
            drop/VDD: 1.5974 % (at most 3), 11.2 mV at macro_clock_buffer_6_0 (167.13, 59.67)
            drop/VSS: 1.3574 % (at most 3), 9.5 mV at g_bank[5].u_bank.g_copy[0].u_sram.u_macro (134.435, 47.712)
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 202 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prf: 29 passed; not applicable: lock, frozen, antenna, levels, record

``lock`` was not applicable because the clean clone has no locked limits
beside it to compare with; the release run compares them. The own checks
that follow the sign-off run (floorplan and scan, GDS layers, the shift
simulation of the chains, and the Liberty read-back with its bad case)
all passed, and the read-back failed the model with a slowed arc as it
must.

Before and after
----------------

==================  ============  ============  ===================================
figure              S4            S5            cause of the change
==================  ============  ============  ===================================
setup SS            +37.0 ps      +44.4 ps      new placement on the window grid
hold FF             +6.8 ps       +9.6 ps       ECO margin of 10 ps on the same
                                                parasitics as sign-off
drop VDD            2.84%         1.60%         feeds on all 32 straps of a window
drop VSS            2.75%         1.36%
power               148.3 mW      148.8 mW
register clock      42.1 ps       32.8 ps       region clock buffers
slew (TT)
worst slew at SS    332.4 ps      310.3 ps      ECO on sign-off's parasitics
                    (fail)
router markers      0             0             0 after 10 min 28 s
verdict             FAIL          PASS
==================  ============  ============  ===================================

The drop of S4 rested on six feed points a bump on straps of one net with
straps of the other between them, which no landing can join. S5 feeds each
bump on the 160 points of its own window (32 straps, 5 rows), all of one
net, and still reads about half the drop, because the window joins the
whole bundle where the old model fed six straps.

Setup at SS between S2 and S3
-----------------------------

S2 met setup at SS with +1.0 ps and S3, after a change that touched only the
grid, with +37.0 ps. The worst paths of the two runs differ in kind. In S2
the worst path entered at a ``req_tag`` port and passed through 8 to 12 hold
buffers that the ECO stage had placed to meet hold at FF on that input; the
input budget leaves little room for them at SS. In S3 and S4 the same
inputs took fewer hold buffers, and the worst path was one between
registers of the request FIFOs at +37.0 ps. The grid changed the placement
and with it the hold repair on those inputs; no path between registers lost
36 ps. In S5 the worst path is again between registers of the request
FIFOs, at +44.4 ps.

Flow against sign-off
---------------------

The flow's final timing now reads the SPEF of the same extractor and rules
as sign-off, with the same corners and derates. Its last figures before the
ECO stage against sign-off's:

==========================  ========  ========  ========
figure                      flow      sign-off  residual
==========================  ========  ========  ========
setup, func, SS             +43.0 ps  +44.4 ps  1.4 ps
hold, func, SS              +18.4 ps  +18.4 ps  0.0 ps
setup, func, FF             +283.1    +282.7    0.4 ps
hold, func, FF              +10.1 ps  +9.6 ps   0.5 ps
==========================  ========  ========  ========

In S2 the flow read setup 17 ps worse than sign-off after the ECO stage.
With the residual now under 2 ps, the ECO stage's margins of 15 ps for
setup and 10 ps for hold hold at sign-off; the stage found nothing to
repair in S5.

Clock tree and congestion
-------------------------

The tree stage reported that no clock leaf reaches into a macro, and the
register clock slew at TT fell to 32.8 ps (limit 60 ps). The tree's own
skew rose with the region buffers to between 24 and 31 ps, inside the port
skew limit of 62.5 ps (worst 32.0 ps at SS).

The global route left an overflow of 11,337 tracks on 9,503 gcell edges,
with no edge short of tracks after the last pass, and the detailed router
closed with no marker in 10 min 28 s. The congestion map is concentrated
over banks 2 to 5. The placement by unit shows that the crossbar is not
pulled to the centre (36% of its cells lie in the middle 40% of the width),
so the grid's cost there is not self-inflicted in the way that the congestion
map suggested; the request FIFOs sit at x = 151 to 166 um and the bank
queues' registers in the north-west. These were left as they are, since
the router closes.

What went unchecked
-------------------

* ``drc`` ran the deck on 52 of the die's 260 windows, as the sign-off
  command does by default.
* ``lock`` was not applicable in the clean clone (see above).
* ``frozen``, ``antenna`` and ``levels`` do not apply to this block.
* The macro's timing and power come from a typical-only view, so paths
  through a macro, the power and the drop are estimates.
