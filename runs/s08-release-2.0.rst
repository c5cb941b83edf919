Whole sign-off and release runs of 2.0 (S8)
===========================================

S8 is a whole ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``c8c8c96``, placed beside the locked limits so that ``lock`` compares
them. It built the layout from synthesis (4 min), the flow to GDS (15 min)
and the views (4 min), then ran the sign-off of both grades side by side
(``SIGNOFF_JOBS=7`` each), the own checks, the lock-step test, the
release equivalence and the drill. The layout is byte-equal to G3's
(``runs/g01-g03-speed-grade.rst``): the same synthesized netlist and the
same final DEF.

Both grades passed every check but four, and those four did not run to
the end::

    ERROR sdc          0 of 1 items passed, 4886 s
            error run: openroad had not finished after 60 minutes (...); see .../prf_937/timing/shift/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 4885 s
    ERROR clocks       0 of 1 items passed, 4886 s
    ERROR constrained  0 of 1 items passed, 4885 s
    SIGNOFF FAIL prf_937 (not signed off): 26 passed; failed: clocks, sdc, constrained, exceptions

The four checks share one timing audit per mode and corner. The audit of
the shift mode at SS ran past the sign-off command's default time-out of
60 minutes in both runs, with the two runs, and for a while a third,
sharing the machine. In S7 (1.1, alone on the machine) the same audit had
finished in about 55 minutes. The timing itself was not in question: the
slack check, which reads the same corners, passed in both runs. ``98401b0``
doubles the time-out (``patience = 2`` in ``signoff/prf.common.toml``).
S8 therefore is not a whole run that passed in one piece.

The four checks then ran again on the S8 build at ``98401b0``, once for
each grade, with the record written (``--only
sdc,exceptions,clocks,constrained,record --record``). They passed in both
grades after 102 minutes, with the other runs of this record on the
machine::

    PASS  exceptions   3 of 3 items passed, 6143 s
    PASS  clocks       16 of 16 items passed, 6143 s
            slew/func/TT: 36.505 ps (at most 60), u_xbar.rd_select[1601]$_DFF_P_/CLK; 0 of 9316 pins over
            port_skew/func/SS/clk: 0.015246 ns (at most 0.0533), g_port[8].u_fifo.head_tag_match[13]$_DFF_P_/CLK at 0.2611, mean 0.2459
    PASS  constrained  19 of 19 items passed, 6143 s
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  sdc          21 of 21 items passed, 6146 s
    N/A   record       4 figures were written to runs/signoff.csv, not compared

``runs/signoff.csv`` holds S8's figures with these four added (``d60e595``).

Release runs
------------

The release runs are ``signoff run signoff/prf_937.toml --release`` and
``signoff run signoff/prf.toml --release`` at ``98401b0`` on the S8 build,
which differs from ``c8c8c96`` in documents, the time-out and the
recorded figures, and in no input of the layout's stages. ``--release``
admits no open row in ``signoff/pending`` (it is empty), and ``lock`` and
``record`` compare the locked files and the recorded figures::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 13 s
    PASS  slack        42 of 42 items passed, 1781 s
    PASS  clocks       16 of 16 items passed, 6941 s
    PASS  faults       12 of 12 items passed, 562 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS prf_937: 31 passed; not applicable: frozen, antenna, levels

The run of ``prf_937`` took 125 minutes with ``-j 6``, beside the other
runs of this record. The run of ``prf`` took 125
minutes and ended the same way::

    SIGNOFF PASS prf: 31 passed; not applicable: frozen, antenna, levels

Report lines of S8
------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 12 s
    PASS  slack        42 of 42 items passed, 1244 s
            setup/func/SS: 0.007358 ns (at least 0), g_bank[3].u_queue.contender[1]$_DFF_P_/QN to g_port[11].u_fifo.valid[1]$_DFF_P_/D
            hold/func/FF: 0.011927 ns (at least 0), req_valid[0] to g_port[0].u_fifo.valid[1]$_DFF_P_/D
    PASS  crossings    9 of 9 items passed, 1246 s
    PASS  power        4 of 4 items passed, 2674 s
            total: 173.2 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  ir           2 of 2 items passed, 3208 s
            drop/VDD: 1.8404 % (at most 3), 12.9 mV at macro_clock_buffer_6_0 (167.076, 60.21)
            drop/VSS: 1.5783 % (at most 3), 11 mV at g_bank[5].u_bank.g_copy[0].u_sram.u_macro (134.435, 47.712)
    PASS  mutants      2 of 2 items passed, 3184 s
            all: 100 % (at least 85), 30 of 30 caught
            control: 95 % (at least 70), 19 of 20 caught
    PASS  faults       12 of 12 items passed, 448 s

These are the lines of ``prf_937``. The run of ``prf`` at 800 MHz gave the
same lines for the shared checks and +104.2 ps of setup at SS, 148.1 mW
and a drop of 1.57% and 1.35%.

Own checks, lock-step and release equivalence
---------------------------------------------

Every step of ``make signoff`` after the two sign-off runs passed in S8::

    check_floorplan: all passed
    PASS slvt share: 17.3% of 62109 cells, limit 25%
    PASS slvt share, routed: 23.9% of 70330 cells, limit 25%
    PASS scan balance: lengths 775 to 776, limit 1.1 x shortest
    PASS spare reach, routed: every register within 23.3 um of each kind, limit 30 um
    PASS gds layers: 24722581 shapes in prf, none on V7 or above
    SHIFT PASS 12 chains, 1616 shifts
    XPROP PASS 4151 edge checks, 1847 core cycles
    PASS liberty SS: 2844 checks on 1422 ports, worst setup difference 0.88 ps (scan_out[9]), ...
    the read-back failed the model with the slowed arc of req_tag[40], as it must
    the read-back failed the model with the 5 ps early clock tree arcs of ring_clk, as it must
    lock-step test passed on seeds 1 2 3 4 5 6 against e2c2076
    release equivalence job release passed (exit 0 as expected) against e2c2076

The drill's ECO stage then ran on the S8 base with the change list of
``6914dd3``: ten spares, 24 nets routed again with no violation, setup
and hold of the flow's timer unchanged (+7.2 ps at SS, +12.1 ps at FF),
all 399,433 instances and 17 base layers equal to the base, and the
drill's netlist proved equal to the drilled RTL. Its sign-off
(``signoff/prf-drill.toml``, judged at the 937.5 MHz limits) was stopped
after 14 minutes to free memory for the runs of ``98401b0``, so S8's
``make`` ended with an error after 148 minutes.

From 1.1 to 2.0
---------------

================================  =============================  ====================================
figure                            1.1 (S7)                       2.0 (S8)
================================  =============================  ====================================
synthesized cells                 47,764                         48,964
placed cells (sign-off)           69,476 (1,104 spares, ties)    70,330 (1,104 spares, ties)
standard-cell area                9,457.2 um2                    9,552.1 um2
start utilization                 48.0%                          48.42%
utilization at placement          51.21% with spares             52.8% with spares
utilization, final (sign-off)     56.1%                          56.5%
setup at SS, func                 +32.0 ps at 800 MHz            +7.4 ps at 937.5 MHz, +104.2 ps at
                                                                 800 MHz
hold at FF, func                  +14.9 ps                       +11.9 ps (both grades)
shift, setup and hold             +320.9 ps, +14.9 ps            +436.4 ps, +11.9 ps
register clock slew at TT         36.7 ps                        36.5 ps
clock skew (sign-off)             44.2 ps                        15.2 ps (port registers, SS)
SLVT share, placed                12.3% of 59,145                17.3% of 62,109
SLVT share, final DEF             17.8% of 69,476                23.9% of 70,330
power, func workload at TT        149.1 mW (800 MHz)             173.2 mW (937.5 MHz), 148.1 mW
                                                                 (800 MHz)
power, shift                      68.8 mW alternating, 64.8      76.8 mW alternating, 73.0 mW
                                  mW random (3 mW a macro)       random (3.52 mW a macro)
drop, func, VDD and VSS           1.65%, 1.36%                   1.84%, 1.58% (937.5 MHz); 1.57%,
                                                                 1.35% (800 MHz)
drop, shift, VDD and VSS          0.73%, 0.65% alternating       0.82%, 0.74% alternating
router markers                    0                              0
whole run                         1 h 27 min (JOBS=8)            3 h 53 min in run S9, in one piece
                                                                 (SIGNOFF_JOBS=7, both grades side
                                                                 by side, drill's sign-off -j 12;
                                                                 s09-release-2.0.rst); S8 stopped
                                                                 the drill at 2 h 28 min
================================  =============================  ====================================

The SLVT shares count the cells without taps, fill and macros. The 2.0
layout uses the SLVT room that 1.1 left: repair at 937.5 MHz swaps cells
to SLVT, and the flow swaps the ones with slack back down to 24%. Power
at 800 MHz is 1.0 mW under 1.1's on the same workload, and the 937.5 MHz
grade draws 17% more, as the specification's drop budget assumed.

What went unchecked
-------------------

* ``drc`` ran the deck on 52 of the die's 260 windows.
* The macro's timing and power come from a typical-only view, so paths
  through a macro, the power and the drop are estimates.
* The figure ``period_ns`` that sign-off records is the first mode's
  period, which is now the shift mode's 10 ns, because the grade's part
  with the functional mode is included after the shared part. The
  functional period of each grade is in the ``power`` lines above.
* One control mutant survives: ``push_slot`` of the popped outcome held
  at 1 as the select of slot 2's tag (``rtl/prf_req_fifo.sv``). By our
  reading it cannot change an output: after a pop, slot 2 is valid only
  when the push fills it, and then the mutant writes the same tag, while
  an invalid slot's tag only moves towards the head as an invalid entry.
  It was not proved equivalent by a tool.
