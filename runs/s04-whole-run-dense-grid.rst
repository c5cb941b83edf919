Whole sign-off of the dense grid (S4)
=====================================

S3 judged only slack, power and ir on the grid of ``160a478``. S4 is a whole
``make signoff`` on a clean clone of ``8865edd``, which has the same RTL, flow
and grid as S3 and the limits with the outline goals. It ran at
``PNR_CPUS=0-7`` and ``JOBS=6`` and took 1 h 55 min, half of it the timing
audit at SS.

Report lines
------------

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst _070521_/A1 0.3324 ns (at most 0.32), rebuffer4536/A 0.3324 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst _070521_/A1 0.3324 ns (at most 0.32), rebuffer4536/A 0.3324 ns (at most 0.32)
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF FAIL prf (not signed off): 27 passed; failed: electrical; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

drc, lvs, routing, grid, clocks, slack, gatesim and the rest passed on this
layout. Every figure that S3 read came out the same (setup +37.0 ps at SS,
hold +6.8 ps at FF, 2.84% drop, 148.3 mW), so a clean build of one commit
repeats exactly at a fixed thread count.

==================  ============  ============
figure              S2            S4
==================  ============  ============
setup SS            +1.0 ps       +37.0 ps
hold FF             +10.9 ps      +6.8 ps
drop VDD            3.22%         2.84%
power               148.4 mW      148.3 mW
register clock      52.6 ps (TT)  42.1 ps
slew
router markers      0             0
worst slew at SS    under limit   332.4 ps
==================  ============  ============

Cause
-----

One net at SS has a slew of 332 ps at two sinks, over the 320 ps limit. The
flow's timer sees the same net under the limit, because its parasitics come
from the router's own extraction and not from sign-off's rules, so the ECO
stage never repairs it. The flow's parasitics are brought into line with
sign-off's in the next runs.

The drop of 2.84% passes, but it rests on a bump model that cannot be built:
the six feed points of a bump lie on straps of one net with straps of the
other between them (design review row 17). The landing windows replace that
model.

What went unchecked
-------------------

faults had no entry in this configuration, and rebuilt had no view. Both are
listed from the next run on.
