Release run 1.1
===============

The release run is ``signoff run signoff/prf.toml --release -j 8`` on a
clean clone of ``e2c2076``, which adds the recorded figures of S7
(``runs/signoff.csv``) to the commits after S7's ``b54c74a``. Those commits
change the testbench and its faults, the ECO stage, its checks, the shift
power targets and documents, and nothing that the layout's stages read, so
the run judged the build of S7 with no stage rebuilt. ``--release`` admits
no open row in ``signoff/pending`` (it is empty), and in this clone the
locked limits lay beside the project, so ``lock`` compared them. The run
took 56 min.

Report lines
------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 10 s
    PASS  bench        16 of 16 items passed, 1003 s
    PASS  slack        42 of 42 items passed, 1095 s
    PASS  coverage     3 of 3 items passed, 1127 s
            lines: 100 % (at least 90), 467 of 467 covered
            branches: 100 % (at least 90), 134 of 134 covered
    PASS  gatesim      24 of 24 items passed, 1850 s
    PASS  drc          3 of 3 items passed, 1988 s
    PASS  mutants      2 of 2 items passed, 2022 s
            all: 100 % (at least 85), 30 of 30 caught
            control: 100 % (at least 70), 20 of 20 caught
    PASS  ir           2 of 2 items passed, 2066 s
    PASS  clocks       16 of 16 items passed, 2870 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       12 of 12 items passed, 460 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS prf: 31 passed; not applicable: frozen, antenna, levels

The layout's figures equal S7's: setup +32.0 ps at SS, hold +14.9 ps at FF,
149.1 mW, drop 1.65% on VDD and 1.36% on VSS, register clock slew 36.7 ps
at TT. ``record`` found all 21 figures within 2% of ``runs/signoff.csv``.
The testbench of 1.1 passed on the RTL and on both netlists (``gatesim``
24 of 24), covered every line and branch, caught every mutant drawn, and
caught all twelve planted faults, the eight of 1.1 among them (the double
grant by the testbench's grant assertion).

What went unchecked
-------------------

* ``frozen``, ``antenna`` and ``levels`` do not apply to the product.
* ``drc`` ran the deck on 52 of the die's 260 windows.
* The own checks were not repeated by the release run. They passed in S7
  on the same build, with the scripts of ``b54c74a``; the scripts changed
  since only for the ECO and the shift power.
* The macro's timing and power come from a typical-only view, so paths
  through a macro, the power and the drop are estimates.
