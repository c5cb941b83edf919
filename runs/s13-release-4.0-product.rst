Run S13: release 4.0 of the product
===================================

Release 4.0 is commit ``ed86f0f`` (R4). The derivative was signed off on it by run
S12 (``runs/s11-s12-release-4.0.rst``). S13 is the product's whole run on the same
commit, and the two release runs that follow it on its build.

How it was run
--------------

A clean clone of R4 beside the locked limits, with an empty build folder, and one
command::

    make signoff SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record

It runs synthesis, the flow to GDS, the views, the sign-off of one layout at both
grades side by side (``signoff/prf_937.toml`` and ``signoff/prf.toml``, each with
``--record``), the product's own checks, the lock-step test against 2.0 with its
planted faults, the proof of the final netlist against the 4.0 RTL, and the drill:
the metal-only ECO of ``eco/drill`` on the routed database with its own checks,
then its sign-off at the 937.5 MHz limits with ``--record``. ``SIGNOFF_JOBS=5`` is
given on the command line in place of R4's Makefile default of 7 (see the first
attempt below; the default is 5 from commit ``f6c0807`` on); it sets how many checks
each grade's sign-off runs at once and nothing that the checks compute. The flow ran
at the Makefile's 8 threads (``NUM_THREADS``).

The command refuses ``--release`` and ``--record`` together ("write it in a run of
your own"), so the record is renewed in S13 and the release runs compare with it.

First attempt: stopped by the kernel's memory limit
---------------------------------------------------

The first attempt (same clone setup, the Makefile's ``SIGNOFF_JOBS`` of 7, started
00:37 UTC) lost the 937.5 MHz grade's sign-off four minutes after it began, while
both grades compiled their simulation models at once. The kernel ended the
sign-off process for want of memory (47 GB on this machine)::

    Out of memory: Killed process 13515 (python3) total-vm:12203120kB, anon-rss:7394768kB

and ``make`` printed ``Killed`` for that job. The failure is the machine's memory
under two sign-off runs of seven jobs each, not a check's verdict. Everything else
in that attempt passed: the 800 MHz grade ended ``SIGNOFF PASS prf: 30 passed``,
the floorplan and scan check, GDS layers, scan shift, start-up simulation, Liberty
read-back, the lock-step test and its faults, the final netlist's proof, and the
drill's ECO with its base-layer check and proof. It was stopped during the drill's
sign-off, since the run could no longer pass in one piece, and started again as
the second attempt, which is S13. Its final DEF was byte-equal to M1's as well.

In S13 the used memory, sampled every 15 s, peaked at 38.3 GB, six minutes into
the two sign-off runs, about where the first attempt had failed.

Results
-------

S13 started at 02:21:46 UTC and ended with exit status 0 at 04:42:00, after 2 h 20 min
(140 minutes, ``Elapsed (wall clock) time 2:20:14``).

==========================================  ==============  =================
part                                        UTC             minutes
==========================================  ==============  =================
synthesis                                   02:21:46-02:22  0.5
flow, floorplan to GDS (8 threads)          02:22-02:29     7
views                                       02:29-02:31     2
sign-off at 800 MHz, beside 937.5 MHz       02:31-03:30     58
sign-off at 937.5 MHz, beside 800 MHz       02:31-03:35     64
own checks (floorplan, GDS, shift,          03:35-03:37     2
start-up, Liberty read-back)
lock-step test and planted faults           03:37-03:41     4
final netlist proved equal to the RTL       03:41-03:42     1
drill: metal-only ECO, its checks, views    03:42-03:49     7
drill: sign-off at 937.5 MHz                03:49-04:42     53
whole run                                   02:21:46-04:42  140
==========================================  ==============  =================

The final DEF is byte-equal to that of trial M1 (sha256 ``f7682c0a80cf4903...``),
on which S11, the idle power and the shift power were measured.

Sign-off verdicts::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prf_937: 30 passed; not applicable: frozen, antenna, levels, record

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prf: 30 passed; not applicable: frozen, antenna, levels, record

    PASS  frozen       4 of 4 items passed, 294 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prf-drill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks, in the order they ran::

    check_floorplan: all passed
    PASS slvt share: 19.8% of 62079 cells, limit 25%
    PASS slvt share, routed: 23.6% of 73266 cells, limit 25%
    PASS gds layers: 24804637 shapes in prf, none on V7 or above
    SHIFT PASS 12 chains, 1616 shifts
    XPROP PASS 4151 edge checks, 1847 core cycles          (RTL and netlist)
    the read-back failed the model with the slowed arc of req_tag[40], as it must
    the read-back failed the model with the 5 ps early clock tree arcs of ring_clk, as it must
    lock-step test passed on seeds 1 2 3 4 5 6 against 965b55c
    lock-step test failed on every planted fault and seed as it must
    equivalence job final passed (exit 0 as expected)

The floorplan and scan check also passed its spare-cell items (1,152 cells of 18
kinds and ties, every register within 23.3 um of each kind) on the placed and the
routed design. The Liberty read-back compared the models at SS, TT and FF with the
block's own timing and passed before its two bad cases failed.

The drill
---------

``make metal-eco ECO=eco/drill`` on S13's routed database::

    eco: 10 gates, 5 sinks moved, 24 nets rerouted
    eco: routed length of the 24 touched nets 170.1 um before, 412.1 um after
    eco: at slow, setup 15.1 ps, hold 35.6 ps
    eco: at fast, setup 195.7 ps, hold 15.3 ps
    PASS base layers: 391417 instances and 17 base layers (15326052 shapes) equal (56 s)
    equivalence job final passed (exit 0 as expected)

No cell was added, removed, moved or resized: the base-layer check finds every
instance and every base layer equal. The 10 gates come from spares (3 AND2x2, 3
NAND2xp5, 2 INVx1, 2 NOR2xp33), which leaves 1,142 of 1,152 spare cells; the
log's "5 sinks moved" are pins reconnected in metal, not cells moved. The ECO
netlist is proved equal to the RTL with the drill's patch. Its sign-off at the
937.5 MHz limits (``signoff/prf-drill.toml``, ``--record``) ended ``SIGNOFF PASS
prf-drill`` with 29 checks passed. Its goals hold ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 each, and ``frozen``
found no change to the base layers, ports, pins or outline. Setup at SS +15.0 ps
(0.015024 ns, base +14.996), hold +15.3 ps (both as the base), power 124.78 mW
(base 124.81), wire length 837,407 um (base 837,166).

Release runs
------------

``signoff run signoff/prf_937.toml -j 5 --release`` and ``signoff run signoff/prf.toml
-j 5 --release`` on S13's build, each with an ``--out`` of its own, side by side,
both started at 04:42:12 UTC, with the records S13 had written.

The 800 MHz grade ended ``SIGNOFF PASS`` after 68 minutes (05:49:56)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 485 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS prf: 31 passed; not applicable: frozen, antenna, levels

The 937.5 MHz grade ended after 74 minutes (05:56:40) with every check passed,
``lock`` and ``record`` among them, but one in error::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 4084 s
    ERROR faults       6 of 7 items passed, 370 s
            error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory')); see .../release_prf_937/faults.traceback
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL prf_937 (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The error is the command's own and not a verdict on the design: the disk was full.
The planted faults' runs of both release runs copy the project at once, and the
machine also held earlier build folders; the runs of three faults
(``request_kept_in_reset``, ``forward_with_pending``, ``core_quiet_too_long``) end
with::

    OSError: [Errno 28] No space left on device

and ``df`` read 990 MB left on the 252 GB disk once the runs had ended. The six
faults judged before it were all caught. The earlier build folders were deleted
(48 GB then free), and the faults check alone was run again on the same build:

``signoff run signoff/prf_937.toml -j 5 --only faults`` (05:58:09 to 06:05:17)::

    PASS  faults       13 of 13 items passed, 427 s
    SIGNOFF PARTIAL prf_937 (not signed off): 1 passed; not run: lock, design, ...

This partial run is no sign-off; it shows only that the faults check passes on this
build once the disk has room.

S13's build was not kept. The release runs of both grades were made again in run
S14, under the locked limits that now plan 50,000 cells, on a layout rebuilt from
nothing whose final DEF is byte-equal to S13's: both ended ``SIGNOFF PASS`` with
``lock``, ``faults`` and ``record`` (``runs/s14-release-runs-size-plan.rst``).

Product figures, 2.0 to 4.0
---------------------------

==============================  ====================  ====================
figure                          2.0 (S9)              4.0 (S13)
==============================  ====================  ====================
power_mw, 800 MHz               148.07                106.74
macro_power_mw, 800 MHz         not read              77.97
clock_power_mw, 800 MHz         not read              5.15
sequential_power_mw, 800 MHz    not read              11.24
power_mw, 937.5 MHz             173.23                124.81
macro_power_mw, 937.5 MHz       140.03                91.15
clock_power_mw, 937.5 MHz       6.29                  6.06
sequential_power_mw, 937.5 MHz  13.15                 13.17
drop, workload at 800 MHz       1.57%, 1.35%          1.11%, 1.13%
drop, workload at 937.5 MHz     1.84%, 1.58%          1.31%, 1.32%
setup at SS, 800 MHz            +104.2 ps             +98.9 ps
setup at SS, 937.5 MHz          +7.4 ps               +15.0 ps
hold at FF                      +11.9 ps              +15.3 ps
setup at SS, shift              +436.4 ps             +385.2 ps
register clock slew at TT       36.5 ps               34.6 ps
port register skew at SS        15.2 ps               38.3 ps
mean clock arrival at SS        245.9 ps              264.0 ps
SLVT share, placed and final    17.3%, 23.9%          19.8%, 23.6%
synthesized cells               48,964                48,902 (32 clock gates)
final cells                     70,330                73,266
start and final utilization     48.42%, 56.5%         48.38%, 57.8%
cell area                       9,552.1 um2           9,869.4 um2
wire length                     807,629 um            837,166 um
whole run (make signoff)        232.8 min (S9)        140 min (S13)
==============================  ====================  ====================

The 4.0 power, drop, timing and clock figures are S13's sign-off reports; the 2.0
ones are from ``runs/s09-release-2.0.rst`` and its record, and the 2.0 power parts
at 937.5 MHz from the rebuilt 2.0 layout (``runs/s11-s12-release-4.0.rst``). The idle
and shift figures of the 4.0 layout are in ``runs/s11-s12-release-4.0.rst`` and
``doc/idle_power.rst``; they were measured on trial M1, whose final DEF equals
S13's. S9's whole run was made with ``--release`` and held both grades' release
runs; S13's holds the ``--record`` runs, and its release runs follow it.

The later register arrival (264.0 against 245.9 ps) and the port register skew
(38.3 against 15.2 ps) are those of M1, with the causes traced in
``runs/m01-m02-clock-gating-trials.rst``; R4 is not changed for them.
