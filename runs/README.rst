Runs
====

One row per run that decided something. Timing is setup WNS and TNS at SS and the
worst hold of SS and FF, from the flow's own timer unless the stage says sign-off.
Overflow is the global route's count against capacity with a 0.25 adjustment (see
``r01-r05-first-full-pass.rst`` for why it is not a gate). Area is cells and
macros. The record of each run is in the file named in the last column. From G1 on,
timing is at 937.5 MHz; the 800 MHz figures of the same layout are in the S8 record.

=====  ======================  ========  =======  ========  ========  =====  ===============  ================================
run    stage reached           WNS ps    TNS ps   hold ps   overflow  DRC    area um2         record
=====  ======================  ========  =======  ========  ========  =====  ===============  ================================
P1     placement               +33.4     0        not run   7,609     -      not counted      p01-p06-first-placements.rst
P4     placement               -33.2     -2,053   not run   5,094     -      not counted      p01-p06-first-placements.rst
P5     placement               -8.4      -16      not run   2,833     -      not counted      p01-p06-first-placements.rst
P6     placement               +21.3     0        not run   2,173     -      10,766           p01-p06-first-placements.rst
R1     global route            -35.5     -384     +10.9     2,198     -      12,730           r01-r05-first-full-pass.rst
R3     GDS                     +5.4      0        +7.7      2,217     0      not counted      r01-r05-first-full-pass.rst
S1     sign-off on R3          met       0        met       -         0      not counted      s01-first-signoff.rst
R4     GDS                     +22.1     0        +6.0      1,811     0      not counted      r01-r05-first-full-pass.rst
R5     GDS                     +52.4     0        +14.3     3,209     0      not counted      r01-r05-first-full-pass.rst
S2     sign-off, clean build   +1.0      0        +10.9     10,591    0      see record       s02-release-signoff.rst
S3     slack, power, ir only   +37.0     0        +6.8      not read  0      not counted      s03-grid-for-drop.rst
S4     sign-off, clean build   +37.0     0        +6.8      not read  0      see record       s04-whole-run-dense-grid.rst
R6     detailed route          not read  -        -         19,218    4,027  not counted      r06-r10-landing-windows.rst
R7     detailed route          -6.1      -16      not read  8,011     0      not counted      r06-r10-landing-windows.rst
R10    ECO                     +43.0     0        +10.1     11,337    0      13,130           r06-r10-landing-windows.rst
S5     sign-off, clean build   +44.4     0        +9.6      11,337    0      12,977           s05-landing-windows-signoff.rst
1.0    release run on S5       +44.4     0        +9.6      -         0      12,977           release-1.0.rst
S6     sign-off, clean build   not read  -        -         10,033    0      not counted      s06-s07-spare-cells-signoff.rst
S7     sign-off, clean build   +32.0     0        +14.9     10,033    0      13,202           s06-s07-spare-cells-signoff.rst
D1     drill, metal-only ECO   +31.4     0        +14.9     -         0      13,202           d01-d02-drill.rst
D2     drill, sign-off         +32.0     0        +14.9     -         0      13,202           d01-d02-drill.rst
SH1    shift power, sign-off   -         -        -         -         -      not counted      sh1-shift-power.rst
1.1    release run on S7       +32.0     0        +14.9     -         0      13,202           release-1.1.rst
G1     placement, 937.5 MHz    -94.4     -        not run   -         -      11,033 synth.    g01-g03-speed-grade.rst
G2     ECO, 937.5 MHz          -20.2     -1,090   +14.7     not read  0      not counted      g01-g03-speed-grade.rst
G3     ECO, 937.5 MHz          +7.2      0        +12.1     6,104     0      13,446           g01-g03-speed-grade.rst
S8     sign-off, clean build   +7.4      0        +11.9     6,104     0      13,297           s08-release-2.0.rst
2.0    release runs on S8      +7.4      0        +11.9     -         0      13,297           s08-release-2.0.rst
S9     whole release run       +7.4      0        +11.9     6,104     0      13,297           s09-release-2.0.rst
C1     detailed route          +5.0      0        +15.1     1,812     245    not counted      c01-c05-compact-trials.rst
C2     detailed route          +54.9     0        +11.8     1,468     0      not counted      c01-c05-compact-trials.rst
C3     ECO                     +25.9     0        +14.9     1,918     0      not counted      c01-c05-compact-trials.rst
C4     ECO                     +53.6     0        +10.4     2,480     0      not counted      c01-c05-compact-trials.rst
C5     ECO                     +19.1     0        +14.7     2,163     0      not counted      c01-c05-compact-trials.rst
S10    whole run, derivative   +19.6     0        +14.7     2,163     0      11,629           s10-release-3.0.rst
3.0    release run on S10      +19.6     0        +14.7     -         0      11,629           s10-release-3.0.rst
M1     ECO, 937.5 MHz, gated   +15.1     0        +15.3     not read  0      not counted      m01-m02-clock-gating-trials.rst
M2     ECO, derivative, gated  +22.1     0        +13.5     not read  0      not counted      m01-m02-clock-gating-trials.rst
S11    sign-off of M1, 937.5   +15.0     0        +15.3     -         0      13,615           s11-s12-release-4.0.rst
S12    whole run, derivative   +22.8     0        +14.9     not read  0      11,730           s11-s12-release-4.0.rst
4.0    release run on S12      +22.8     0        +14.9     -         0      11,730           s11-s12-release-4.0.rst
S13    whole run, product      +15.0     0        +15.3     not read  0      13,615           s13-release-4.0-product.rst
4.0    release runs on S13     +15.0     0        +15.3     -         0      13,615           s13-release-4.0-product.rst
L1     lock and size checks    -         -        -         -         -      not counted      l1-size-plan.rst
S14    release runs, 3 levels  +15.0     0        +15.3     -         0      13,615           s14-release-runs-size-plan.rst
=====  ======================  ========  =======  ========  ========  =====  ===============  ================================

From C1 on the rows are the compact derivative at 800 MHz, and overflow is the count
of gcell edges over the adjusted capacity that the route stage prints. C1 and C2
give the setup after the global route's repair and the detailed route, C3 to C5
after the ECO stage. C1's hold is the one after the global route's repair.
M1 is the product of release 4.0 at 937.5 MHz and M2 the derivative of 4.0. S11's and
S12's timing is sign-off's; the first 4.0 row is the derivative's release run. S13 is
the product's whole run of 4.0 and the second 4.0 row its two release runs, with
sign-off's timing at 937.5 MHz: the 800 MHz run passed, and the 937.5 MHz run ended
in an error of the command's own (disk full) in its faults check. L1 is the lock and
size checks of all three levels on their synthesized netlists with the size plan of
50,000 cells. S14 is the release runs of all three levels under that plan, on layouts
rebuilt byte-equal to S13's and S12's, all SIGNOFF PASS; its row gives the product at
937.5 MHz (the derivative's figures are in its record).
