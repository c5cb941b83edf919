Run L1: lock and size checks with the size plan of 50,000 cells
===============================================================

The locked limits of ``prf``, ``prf_937`` and ``prf_compact`` plan ``cells = 50000``,
the requirements' "about 50,000 cells plus 16 macros". Sign-off's size check allows
1.5 times the plan, so each level's synthesized netlist may have at most 75,000 cells,
buffers and ties aside. L1 runs the lock and size checks of the three levels on their
synthesized netlists.

How it was run
--------------

Commit ``6061642`` (the locked limits copied in), whose RTL, synthesis script,
constraints and design files are those of release 4.0 (``ed86f0f``). The build
folder was empty; synthesis ran for the product (``make synth``, ``build/synth/prf.v``)
and for the derivative (``make VARIANT=compact synth``, ``build/compact/synth/prf.v``),
and then, on 2026-12-23 with sign-off 1.6d::

    signoff run signoff/prf.toml         -j 2 --only lock,size -v --out build/signoff/size_prf
    signoff run signoff/prf_937.toml     -j 2 --only lock,size -v --out build/signoff/size_prf_937
    signoff run signoff/prf_compact.toml -j 2 --only lock,size -v --out build/signoff/size_prf_compact

Only synthesis feeds the size check, so no layout was built for it. The product's
two grades judge the same synthesized netlist.

Results
-------

Each run ended ``SIGNOFF PARTIAL`` (exit 0), the verdict of a run that leaves checks
out, with both checks passed. Report lines:

``prf``::

    PASS  lock         3 of 3 items passed, 0 s
            pass files: 0 of 5 locked files are missing or changed
            pass pending: 0 pending rows are not on the locked list
            pass limits: 0 locked limits files of this name are not included
    PASS  size         2 of 2 items passed, 20 s
            pass mapped: 0 cell types with no Liberty and no [[macro]] entry
            pass cells: 48667 cells (at most 75000), buffers and ties aside; 50000 planned
    figures: synth_cells=48902 logic_cells=48667 registers=9313

``prf_937``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 17 s
            pass mapped: 0 cell types with no Liberty and no [[macro]] entry
            pass cells: 48667 cells (at most 75000), buffers and ties aside; 50000 planned
    figures: synth_cells=48902 logic_cells=48667 registers=9313

``prf_compact``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 16 s
            pass mapped: 0 cell types with no Liberty and no [[macro]] entry
            pass cells: 40219 cells (at most 75000), buffers and ties aside; 50000 planned
    figures: synth_cells=40304 logic_cells=40219 registers=8697

=================  ===================  ===================  ===============
level              synthesized cells    counted by size      bar
=================  ===================  ===================  ===============
``prf``            48,902               48,667               75,000
``prf_937``        48,902               48,667               75,000
``prf_compact``    40,304               40,219               75,000
=================  ===================  ===================  ===============

The synthesized cell counts equal those of runs S13 (product) and S12 (derivative),
``runs/s13-release-4.0-product.rst`` and ``runs/s11-s12-release-4.0.rst``. The cells that
the size check counts are 97.3% of the plan for the product and 80.4% for the
derivative; both levels are within the bar.
