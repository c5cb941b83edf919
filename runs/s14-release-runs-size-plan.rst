Run S14: release runs of 4.0 with the size plan of 50,000 cells
===============================================================

The locked limits now plan 50,000 cells at every level (``runs/l1-size-plan.rst``).
S14 makes the release runs of all three levels under those limits, on layouts rebuilt
from nothing. Its commit, ``a37a1a4``, differs from release 4.0 (``ed86f0f``, R4) in
the three limits files, the Makefile's default of ``SIGNOFF_JOBS``, the recorded
figures of S13 in ``runs/signoff.csv`` and documents; the RTL, synthesis script,
constraints, flow, design files and views are R4's. A clean clone of R4 itself no longer passes ``lock``, since its
limits files plan the former 100,000 and 80,000 cells.

How it was run
--------------

Two clean clones of ``a37a1a4`` beside the locked limits, each with an empty build
folder of its own, on 2026-12-23 with sign-off 1.6d.

The product::

    make final views
    signoff run signoff/prf_937.toml -j 5 --release --out build/signoff/release_prf_937
    signoff run signoff/prf.toml     -j 5 --release --out build/signoff/release_prf

The two release runs ran side by side, nothing else beside them. The used memory,
sampled every 15 s, peaked at 38.8 GB seven minutes in; the disk kept at least 86 GB
free.

The derivative::

    make VARIANT=compact final views
    signoff run signoff/prf_compact.toml -j 12 --release --out build/compact/signoff/release_prf_compact

Results: the product
--------------------

``make final views`` (synthesis, the flow to GDS at 8 threads, the views) took 11 min
26 s and ended with exit status 0. The final DEF is byte-equal to S13's and trial
M1's (sha256 ``f7682c0a80cf4903...``).

=======================================  ==============  ========
part                                     UTC             minutes
=======================================  ==============  ========
synthesis, flow, views                   15:56:52-16:08  11.5
release run at 937.5 MHz                 16:08:41-17:23  75
release run at 800 MHz, beside it        16:08:41-17:26  78
=======================================  ==============  ========

937.5 MHz, report lines of the checks (items and notes left out)::

    signoff 1.6d: prf_937 (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 5 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 39 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  placement    4 of 4 items passed, 43 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  crossings    9 of 9 items passed, 150 s
    PASS  lvs          7 of 7 items passed, 256 s
    PASS  rtl          6 of 6 items passed, 352 s
    PASS  equiv        6 of 6 items passed, 458 s
    PASS  macros       7 of 7 items passed, 558 s
    PASS  bench        16 of 16 items passed, 605 s
    PASS  parasitics   3 of 3 items passed, 784 s
    PASS  electrical   13 of 13 items passed, 784 s
    PASS  slack        39 of 39 items passed, 786 s
    PASS  corners      11 of 11 items passed, 786 s
    PASS  coverage     3 of 3 items passed, 915 s
    PASS  routing      6 of 6 items passed, 1121 s
    PASS  power        4 of 4 items passed, 1277 s
    PASS  ir           2 of 2 items passed, 1591 s
    PASS  gatesim      24 of 24 items passed, 1689 s
    PASS  drc          3 of 3 items passed, 1715 s
    PASS  mutants      2 of 2 items passed, 1853 s
    PASS  exceptions   3 of 3 items passed, 4087 s
    PASS  clocks       16 of 16 items passed, 4087 s
    PASS  constrained  19 of 19 items passed, 4089 s
    PASS  sdc          21 of 21 items passed, 4089 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       13 of 13 items passed, 395 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS prf_937: 31 passed; not applicable: frozen, antenna, levels

800 MHz, the verdict and the checks that the release bars add::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  faults       13 of 13 items passed, 417 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS prf: 31 passed; not applicable: frozen, antenna, levels

Every other check of the 800 MHz run passed as at 937.5 MHz. The figures that
``record`` compared with ``runs/signoff.csv`` (S13's) are equal to S13's to the
printed digit: power 124.81 and 106.74 mW, setup slack +15.0 and +98.9 ps, hold
+15.3 ps, 48,902 synthesized cells, 9,869.4 um2 of cells, 837,166 um of wire and
39,458 timed endpoints.

This completes the release runs of the product on 4.0's layout: S13's 937.5 MHz
release run had ended in the command's own error on a full disk
(``runs/s13-release-4.0-product.rst``).

Results: the derivative
-----------------------

``make VARIANT=compact final views`` took 12 min 12 s (17:28:57-17:41:09 UTC, beside a
rehearsal of the continuous integration run) and ended with exit status 0. The final
DEF is byte-equal to S12's and trial M2's (sha256 ``130cad9fadfd009f...``).

The release run ran alone from 17:54:14 to 18:29:18 UTC (35 minutes); the used
memory peaked at 25.6 GB. Report lines (items and notes left out)::

    signoff 1.6d: prf_compact (block, asap7)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 7 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 58 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 173 s
    PASS  bench        16 of 16 items passed, 174 s
    PASS  macros       7 of 7 items passed, 175 s
    PASS  crossings    9 of 9 items passed, 192 s
    PASS  equiv        6 of 6 items passed, 257 s
    PASS  lvs          7 of 7 items passed, 363 s
    PASS  parasitics   3 of 3 items passed, 460 s
    PASS  electrical   13 of 13 items passed, 460 s
    PASS  slack        39 of 39 items passed, 464 s
    PASS  corners      11 of 11 items passed, 465 s
    PASS  rtl          6 of 6 items passed, 613 s
    PASS  gatesim      24 of 24 items passed, 759 s
    PASS  drc          3 of 3 items passed, 848 s
    PASS  power        4 of 4 items passed, 913 s
    PASS  mutants      2 of 2 items passed, 914 s
    PASS  routing      6 of 6 items passed, 987 s
    PASS  ir           2 of 2 items passed, 1097 s
    PASS  clocks       16 of 16 items passed, 1809 s
    PASS  exceptions   3 of 3 items passed, 1809 s
    PASS  constrained  19 of 19 items passed, 1811 s
    PASS  sdc          21 of 21 items passed, 1811 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       14 of 14 items passed, 283 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS prf_compact: 31 passed; not applicable: frozen, antenna, levels

The recorded figures (S12's) are met to the printed digit: power 103.33 mW, setup
slack +22.8 ps, hold +14.9 ps, 40,304 synthesized cells, 682,959 um of wire. The
mutants check lists the four control survivors that S12 had (16 of 20, bar 70%).
