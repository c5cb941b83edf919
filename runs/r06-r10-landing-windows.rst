Landing windows and the M6 rows (R6 to R10)
===========================================

The bump model of S2 to S4 fed six same-net straps of each interleaved
bundle, which no landing can join without shorting the rails (design
review row 17). Commit ``166334b`` draws a 24 um landing window of one
net under each site, with the other net cut short and carried on M6, and
feeds the bump on every strap of its window. The flow's drop analysis now
runs at the workload's activity, simulated on the placed netlist. The
runs below were made from the same netlist at 8 threads, except where a
run stopped at placement or global route.

Report lines
------------

R6, windows with the dense M6 rows at the bump rows::

    [WARNING DRT-9910] 4027 violations are left after 5 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (10059 to 8054 in 16 passes).
    Cure: fewer wires over blocks (most over g_bank\[3\].u_bank.g_copy\[1\].u_sram.u_macro) ...

Of the 4,027 markers, 1,812 were on M6. An earlier trial of the same grid
had left 400 markers, all of them supply pins that ``pdngen`` had drawn
over the whole straps before the cut. The pins are now drawn again on the
window straps alone (``bfa0e7c``).

R10, windows, M6 at every third point and edge bundles::

    [INFO DRT-0199]   Number of violations = 0.
    eco: routed database at slow, setup 43.0 ps, hold 18.4 ps
    eco: routed database at fast, setup 283.1 ps, hold 10.1 ps
    eco: setup 43.0 ps, hold 10.1 ps, 0 slew and load violations

===  ========================================  ========  ========  ===========  ===========
run  grid                                      drop VDD  drop VSS  GR overflow  detailed
===  ========================================  ========  ========  ===========  ===========
R6   windows, dense M6 rows at all bump rows   2.24%     1.83%     19,218       4,027 left
R7   windows, no dense rows                    2.70%     1.97%     8,011        0, 7 min
R8   as R7, M6 every 4th point over the band   2.76%     2.46%     not run      not run
R9   dense rows at y = 20 and 100 um only      2.69%     1.97%     not run      not run
R10  as R7, with 2-pair M7 bundles at edges    2.26%     1.97%     11,337       0, 11 min
===  ========================================  ========  ========  ===========  ===========

The drop is the flow's own analysis on the placed design at 142 mW of
workload power. The overflow is the global route's total after repair,
against the capacity with the 0.25 adjustment, which is a warning sign
and not a gate.

Cause and fix
-------------

M6 is the only horizontal layer over the macros. The dense rows at the bump
row y = 60 um lie across the macro band and took most of its M6 tracks
there, so the crossbar's east-west wires over the macros had too few. With
the rows gone the router closed in 7 minutes. The rows had carried VDD
under the VSS windows at y = 60 um, and without them the worst VDD drop
moved to the outer ends of those windows (14.3 and 183.3 um, y = 47.7 um),
where the VDD straps are cut and no midway bundle lies further out. A
bundle of 2 pairs along each edge of the core brings VDD back to 2.26%
and costs 89 of the M7 tracks.

The flow's analysis read within 0.13% of sign-off's on the routed S2
layout (3.14% against 3.22% on VDD), so the 2.7% bar keeps about 0.3% for
the difference and for placement changes.

What went unchecked
-------------------

R8 and R9 were judged by the drop alone. The flow's drop analysis ran on
the placed design without the clock tree. Sign-off's drop on this grid is
in the run record of the next whole run.
