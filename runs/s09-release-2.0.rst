Whole release run of 2.0 (S9)
=============================

S9 is one ``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--record``
on a clean clone of ``965b55c`` (release 2.0), placed beside the locked limits so
that ``lock`` compares them, with an empty ``build/`` (a link to an empty folder).
It ran in one piece from 21:23 UTC on 2026-12-21 to 01:16 on 2026-12-22: synthesis, the
flow to GDS, the views, the sign-off of both grades side by side as release runs
(``SIGNOFF_JOBS=7`` each), the own checks, the lock-step test, the release
equivalence, the drill's ECO stage and the drill's sign-off with the record
written (``-j 12``). A continuous-integration rehearsal of the same commit ran
beside the first 8 minutes of the grades' sign-off, until a memory guard stopped
it, and again beside the drill's ECO stage and sign-off (below); nothing else
ran. ``make`` ended with exit status 0 after 232 minutes.

``965b55c`` differs from its parent ``92be85e`` only in the
Makefile's ``ECO_SIGNOFF_FLAGS`` (the drill's sign-off takes its own flags, so
``--release`` reaches the grades only) and ``patience = 3`` in
``signoff/prf.common.toml``. No input of synthesis, the flow or the views
changed. The final DEF is byte-equal to S8's, and the sign-off figures of both
grades equal S8's recorded ones at the record's precision, which ``record`` confirms (21 of 21 within
2%).

Verdicts
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 10 s
    PASS  slack        42 of 42 items passed, 1634 s
    PASS  power        4 of 4 items passed, 2136 s
    PASS  mutants      2 of 2 items passed, 2462 s
    PASS  ir           2 of 2 items passed, 2531 s
    PASS  clocks       16 of 16 items passed, 5958 s
    PASS  constrained  19 of 19 items passed, 5958 s
    PASS  exceptions   3 of 3 items passed, 5958 s
    PASS  sdc          21 of 21 items passed, 5960 s
    PASS  faults       12 of 12 items passed, 543 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS prf_937: 31 passed; not applicable: frozen, antenna, levels

    SIGNOFF PASS prf: 31 passed; not applicable: frozen, antenna, levels

The drill's sign-off (``signoff run signoff/prf-drill.toml -j 12 --record``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 494 s
    PASS  frozen       4 of 4 items passed, 570 s
    PASS  slack        42 of 42 items passed, 779 s
    PASS  mutants      2 of 2 items passed, 1560 s
    PASS  ir           2 of 2 items passed, 1738 s
    PASS  clocks       16 of 16 items passed, 5164 s
    PASS  sdc          21 of 21 items passed, 5166 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prf-drill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The items behind the figures (``report.json`` of each run):

::

    setup/func/SS: 0.007358 ns (at least 0), g_bank[3].u_queue.contender[1]$_DFF_P_/QN to g_port[11].u_fifo.valid[1]$_DFF_P_/D   (prf_937)
    setup/func/SS: 0.10421 ns (at least 0), req_valid[9] to g_port[9].u_fifo.head_bank[7]$_DFF_P_/D                             (prf)
    hold/func/FF: 0.011927 ns (at least 0), req_valid[0] to g_port[0].u_fifo.valid[1]$_DFF_P_/D                                  (both)
    setup/shift/SS: 0.43636 ns, hold/shift/FF: 0.011927 ns                                                                       (both)
    slew/func/TT: 36.505 ps (at most 60), u_xbar.rd_select[1601]$_DFF_P_/CLK; 0 of 9316 pins over
    port_skew/func/SS/clk: 0.015246 ns (at most 0.0533 at 937.5 MHz, 0.0625 at 800 MHz); 0 of 1911 port registers over
    total: 173.2 mW (prf_937), 148.1 mW (prf) on the run test=workload,seed=1, mode func, corner TT
    drop/VDD: 1.8404 %, drop/VSS: 1.5783 % (prf_937); 1.5731 %, 1.3489 % (prf)

Own checks
----------

Every step of ``make signoff`` after the two sign-off runs passed (the floorplan
check's 18 other lines, on the outline, macros, pins, taps and settings, are left out
here)::

    PASS slvt share: 17.3% of 62109 cells, limit 25%
    PASS scan stitched: 9309 scan flops, 0 with no scan input
    PASS scan chain structure: 12 chains from scan_in to scan_out, lockups at clock changes
    PASS scan coverage: 9309 of 9309 scan flops on chains
    PASS scan balance: lengths 775 to 776, limit 1.1 x shortest
    PASS spare cells: 1104 cells of 18 kinds and ties, inputs tied, outputs open, all RVT
    PASS spare reach: every register within 22.2 um of each kind, limit 30 um
    PASS spare cells, routed: 1104 cells of 18 kinds and ties, inputs tied, outputs open, all RVT
    PASS spare reach, routed: every register within 23.3 um of each kind, limit 30 um
    check_floorplan: all passed
    PASS slvt share, routed: 23.9% of 70330 cells, limit 25%
    PASS gds layers: 24722581 shapes in prf, none on V7 or above
    SHIFT PASS 12 chains, 1616 shifts
    XPROP PASS 4151 edge checks, 1847 core cycles
    PASS liberty SS: 2844 checks on 1422 ports, worst setup difference 0.88 ps (scan_out[9]), ...
    PASS liberty TT: 2844 checks on 1422 ports, worst setup difference 0.40 ps (scan_out[9]), ...
    PASS liberty FF: 2844 checks on 1422 ports, worst setup difference 0.49 ps (hold[4]), ...
    the read-back failed the model with the slowed arc of req_tag[40], as it must
    the read-back failed the model with the 5 ps early clock tree arcs of ring_clk, as it must
    lock-step test passed on seeds 1 2 3 4 5 6 against e2c2076
    release equivalence job release passed (exit 0 as expected) against e2c2076

The start-up simulation (``XPROP``) ran on the RTL and on the final netlist;
both lines are the same.

The drill
---------

The ECO stage applied the change list of ``6914dd3`` to S9's routed database::

    eco: 10 gates, 5 sinks moved, 24 nets rerouted
    eco: routed length of the 24 touched nets 161.5 um before, 338.6 um after
    eco: at slow, setup 7.2 ps, hold 32.7 ps
    eco: at fast, setup 210.7 ps, hold 12.1 ps
    PASS gds layers: 24723075 shapes in prf, none on V7 or above
    PASS base layers: 399433 instances and 17 base layers (15364584 shapes) equal (98 s)
    equivalence job final passed (exit 0 as expected)

Ten spares were used, of the 1,012: two INVx1, three NAND2xp5, two NOR2xp33
and three AND2x2, from islands 0 2, 0 3, 0 4 and 1 3 in the ring's corner,
0.6 to 25.7 um from the pins that each connects. 1,002 are left.

Its sign-off judged the drill against the 937.5 MHz limits
(``signoff/prf-drill.toml``) and passed. ``frozen`` compared the drill's DEF with
S9's base DEF and found no change of the base layers, ports, pins or outline,
0 cells added, removed, moved or resized, and 24 nets rerouted, the 24 that the
stage touched. The four goals of no cell change held.

==================================  =====================  =====================
figure (sign-off, 937.5 MHz)        product (S9)           drill (S9)
==================================  =====================  =====================
setup at SS                         +7.4 ps                +7.4 ps
hold at SS                          +32.6 ps               +32.6 ps
setup at FF                         +214.0 ps              +214.0 ps
hold at FF                          +11.9 ps               +11.9 ps
shift: setup at SS, hold at FF      +436.4 ps, +11.9 ps    +436.4 ps, +11.9 ps
power, workload at TT               173.2 mW               173.2 mW
drop, VDD and VSS                   1.84%, 1.58%           1.84%, 1.58%
wire length                         807,629 um             807,806 um
vias                                988,006                988,128
router markers                      0                      0
mutants (all, control)              30 of 30, 19 of 20     27 of 30, 15 of 20
==================================  =====================  =====================

The worst paths and the worst drop lie away from the ring's corner, where the
drill's gates are, so they did not move; hold at FF gained 0.01 ps. The wire
length grew by 177 um, the stage's 24 nets. As in run D2 (1.1), the drill's mutant
run catches fewer than the product's but stays above the bars (85% and 70%). Its
eight survivors are seven in the bank queue and the request FIFO's one that the
product shares. D2's record traced nine of its ten survivors to slots 4 and 5 of a
bank queue, which a queue-depth limit of 4 never fills
(``runs/d01-d02-drill.rst``); this run's survivors were not traced one by one.
``runs/signoff.csv`` holds the drill's 19 figures from this run under
``prf-drill``.

Run times
---------

==========================================  ==========================  =========
part                                        from and to (UTC)           minutes
==========================================  ==========================  =========
synthesis                                   21:23:22 to 21:24:59        1.6
flow to GDS                                 21:24:59 to 21:40:45        15.8
views                                       21:40:45 to 21:44:28        3.7
sign-off of both grades, side by side       21:44:28 to 23:32:53        108.4
own checks                                  23:33:03 to 23:37:01        4.0
lock-step test and release equivalence      23:37:02 to 23:37:46        0.7
drill: ECO stage, own checks and views      23:37:46 to 23:49:45        12.0
drill: sign-off (``-j 12``)                 23:49:45 to 01:15:56        86.2
whole run                                   21:23:20 to 01:16:09        232.8
==========================================  ==========================  =========

In both grades' runs the timing audit at SS took the longest: 70 to 77 minutes
of the 108 (table below).

Where the timing audit spends its time
--------------------------------------

``sdc``, ``exceptions``, ``clocks`` and ``constrained`` share one timing audit
per mode at SS, a single-threaded timer session of the sign-off command. Its log
(``timing/MODE/SS/audit.log`` in each run's folder) holds no progress lines or
time stamps: the shift mode's holds only its closing line, and the functional
mode's at most the timer's warnings that ``clk`` and ``ring_clk`` have no common
period as well. The log therefore does not show where the time goes. What the run
folders do show:

* The functional mode's audit takes as long as the shift mode's. From the file
  times of each audit's command line and its result table:

  ===========================================  ===============  ===============
  run                                          func at SS       shift at SS
  ===========================================  ===============  ===============
  S8, ``prf_937`` (60-minute time-out)         stopped at 60    stopped at 60
  S8, ``prf``                                  stopped at 60    stopped at 60
  S8, rerun of the four checks, ``prf_937``    85.0 min         81.0 min
  S8, rerun of the four checks, ``prf``        85.3 min         81.7 min
  release run of ``prf_937`` on S8's build     86.3 min         82.3 min
  release run of ``prf`` on S8's build         79.2 min         75.6 min
  S9, ``prf_937``                              72.2 min         71.2 min
  S9, ``prf``                                  77.2 min         69.9 min
  ===========================================  ===============  ===============

  In S8 all four audits (both modes of both grades) were stopped by the
  time-out, though the report named the shift mode's log. The shift mode and
  its constraints are therefore not what makes the audit long. The S8 reruns
  and release runs shared the machine with three other runs; S9's grades had
  nothing beside them once the audits started.
* Each audit writes its copy of the constraints (``audit.sdc``) 9 to 18
  minutes after it starts: reading the libraries, layout and parasitics,
  sourcing the SDC and the first full timing update.
* The result table is written in blocks of a few kilobytes as it grows. Each
  tracing of the ports gives two rows a port (setup and hold), one for each
  reset input: 2,846 rows for the 1,424 ports. The tables of S8's stopped audits
  show how far each had come in 60 minutes: all four had traced every port once,
  matched the exceptions, and were 72 to 83% through the second tracing, after
  the exceptions (2,048 to 2,359 of 2,846 rows). The port registers and the list
  of timed endpoints (about 23,500 rows) come last.
* During the drill's sign-off in S9, which has the product's ports and
  constraints, the rows of both audits were counted every 30 seconds from 00:49
  to the end (a sampling script in the run's build folder, not committed; the
  counts are below). The ports are traced in name order: first the outputs
  ``hold``, ``opnd_data``, ``opnd_tag`` and ``opnd_valid`` (900 ports, rows 1 to
  1,800), then ``req_tag``, ``req_valid``, the ring's and scan ports, and last
  ``wb_data``, ``wb_tag`` and ``wb_valid`` (524 ports, 471 of them inputs).

  ========  ====================================  ====================================
  time      func: rows after exceptions           shift: rows after exceptions
  ========  ====================================  ====================================
  00:49:03  0                                     1,784
  00:50:34  1,780                                 1,874
  00:58:35  2,117                                 2,271
  01:04:36  2,445                                 2,539
  01:10:37  2,624                                 2,812
  01:12:37  2,715                                 2,846, audit ended
  01:16:08  2,846, audit ended                    -
  ========  ====================================  ====================================

  The functional mode's audit wrote the rows of the 900 output ports within
  about two minutes (none at 00:49:03, 1,780 at 00:50:34) and took 25 minutes
  for the rest, nearly all of it on the 471 input ports among the last 524:
  about 2.9 seconds a port. The shift mode's went at 2.6 seconds a port. The
  port registers and the timed endpoints then took about a minute.

So, after the first 9 to 18 minutes, most of the time goes into tracing the
input ports one at a time, once before and once after the exceptions (the first
tracing was not sampled; S8's tables show only that it and the exception
matching were done when its audits were stopped). The cost does not follow an
input's fan-out: a request tag bit feeds one request FIFO (``rtl/prf.sv``) and a
writeback data bit one input register (``rtl/prf_wb.sv``), and both went at the
same rate. Each input port thus costs about the same fixed time, seconds, while
an output port costs a small fraction of one. That fits a timing update of the
whole design for each traced input, but the timer's code was not read, so this
is an inference. The part of the design that makes the audit long is therefore
the number of input ports, 471 (the tags and valids of the 12 request ports, 4
writebacks of 64 bits with their tags and valids, the ring's inputs, the two
resets and the scan inputs), in both modes alike:
both have the same ports and port constraints (940 input delays, 1,906 output
delays and 953 loads in each mode's ``audit.sdc``), which fits their equal
times.

The input ports are the specification's interface, so no change of the
constraints or the design is warranted by the run time, and the constraints did
not change in S9. The time-out has room instead
(``patience = 3``, 180 minutes). What stays open: a shorter audit would need the
sign-off command to trace the bits of a bus together in the whole run, as its
early mode does, which is the command's matter and not the project's.

From 1.1 to 2.0
---------------

``runs/s08-release-2.0.rst`` has the table of 1.1 against 2.0. Every figure in
it is S9's as well, since the layout and the sign-off figures are equal; its
last row becomes:

================================  =============================  ====================================
figure                            1.1 (S7)                       2.0 (S9)
================================  =============================  ====================================
whole run                         1 h 27 min (JOBS=8)            3 h 53 min (SIGNOFF_JOBS=7, both
                                                                 grades side by side, drill's sign-off
                                                                 with -j 12)
================================  =============================  ====================================

Continuous integration
----------------------

A rehearsal of ``.ci/run`` on a clean clone of ``965b55c`` (no locked files
beside it, an empty ``HOME``, a minimal environment) started at 21:43 beside the
grades' sign-off and was stopped at 21:51 by a memory guard that protects the
sign-off runs (39.7 GB in use). A second one ran beside the
drill's ECO stage and sign-off, from 23:42 to 00:06, and passed (``7 passed, 0 failed``, exit
status 0, 24 minutes). Later commits change documents and recorded figures only.

What went unchecked
-------------------

* ``drc`` ran the deck on 52 of the die's 260 windows, as by default.
* The macro's timing and power come from a typical-only view, so paths
  through a macro, the power and the drop are estimates.
* ``period_ns`` in the record is the shift mode's 10 ns (see S8's record).
* One control mutant survives in the request FIFO, as in S8.
