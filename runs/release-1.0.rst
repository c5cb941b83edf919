Release run 1.0
===============

The release run is ``signoff run signoff/prf.toml --release -j 10`` on a
clean clone of ``f9e2ea1``, which adds the recorded figures of S5
(``runs/signoff.csv``) to ``699725f`` and changes nothing else that the
layout or the checks read. It judged the build of run S5: the same
synthesis, layout, GDS and views, with no stage rebuilt. ``--release``
admits no open row in ``signoff/pending`` (it is empty), and in this clone
the locked limits lay beside the project, so ``lock`` compared them. The
run took 68 min at ``-j 10``.

Report lines
------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 9 s
    PASS  slack        42 of 42 items passed, 915 s
    PASS  drc          3 of 3 items passed, 1739 s
            note: the deck ran on 52 of the die's 260 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 679 s
    PASS  ir           2 of 2 items passed, 1950 s
    PASS  clocks       16 of 16 items passed, 3651 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 204 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=148.83 period_ns=1.25 setup_slack_ns=0.044413 hold_slack_ns=0.009565 ...
    SIGNOFF PASS prf: 31 passed; not applicable: frozen, antenna, levels

Every figure equals S5's (``runs/s05-landing-windows-signoff.rst``):
setup +44.4 ps at SS, hold +9.6 ps at FF, drop 1.60% on VDD and 1.36% on
VSS, 148.8 mW, register clock slew 32.8 ps at TT. ``record`` found all 21
figures within 2% of ``runs/signoff.csv``.

What went unchecked
-------------------

* ``frozen``, ``antenna`` and ``levels`` do not apply to this block.
* ``drc`` ran the deck on 52 of the die's 260 windows, as in S5. Two more
  runs of ``signoff run signoff/prf.toml --only drc --seed 2`` and
  ``--seed 3`` on the same build, each in its own output folder, passed
  with 52 windows each (110,831 and 108,548 markers in the 14 rules that
  the command does not judge). How far their windows overlap the default
  draw was not read, so at most 156 of the 260 windows were checked.
* The macro's timing and power come from a typical-only view, so paths
  through a macro, the power and the drop are estimates.
