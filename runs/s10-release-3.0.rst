Run S10: release 3.0, the compact derivative in one piece
=========================================================

S10 is one whole ``make signoff VARIANT=compact SIGNOFF_FLAGS=--record`` on a clean
clone of the release commit R3 (``f717860``) at ``/work/s10``, beside the locked
limits, with an empty build folder, followed by the release run ``signoff run
signoff/prf_compact.toml --release`` on the same build. The script that ran it
time-stamps every output line.

@RESULTS@

Attempts before R3
------------------

Three earlier attempts were stopped, and each stop moved R3:

* ``d599a8a`` (03:29): a CI rehearsal of the same tree failed ``make test``, because
  a comma inside make's ``if`` split the check list of the 937.5 MHz bench run. The
  attempt was stopped while it was in the views. Fixed in ``e4f1cdb``.
* ``e4f1cdb`` (03:47 to 04:19): every timing check, ``equiv`` and ``corners`` ended
  in error with ``platform.lef: there is no file build/tech/asap7_tech_m7.lef``.
  ``signoff/prf.common.toml`` named the product's technology folder, which a
  working build folder had and a clean one does not. The configurations now name
  their variant's folder (``tech`` in ``[vars]``), and ``corners`` passed on the
  derivative's build with ``build/tech`` moved away. Fixed in ``9508e8a``.
* ``9508e8a`` (04:41 to 05:22), on trial C4: ``crossings`` failed, because one scan
  chain ran from a synchronizer's first stage into the lockup latch::

      FAIL  crossings    8 of 9 items passed, 282 s
          fail synchroniser/u_ring.u_node.settings_request*: in mode func,
          u_ring.u_core.cfg_ready to u_ring.u_node.u_core_ready_sync.first_stage:
          stage 1 of 2 (u_ring.u_node.u_core_ready_sync.first_stage) must feed one
          flip-flop of its own clock and nothing else, and feeds scan_lockup_10, ...

  Every other check that had finished when it was stopped passed, ``drc``, ``lvs``,
  ``slack`` (42 items), ``ir``, ``power``, ``gatesim`` and ``mutants`` among them.
  Scan stitching now keeps first stages off the spot ahead of a latch as well
  (trial C5, ``runs/c01-c05-compact-trials.rst``). Fixed in ``f717860``.

The first two changes do not touch the layout (the final DEF of both attempts is
byte-equal to that of trial C4); the third gives the layout of trial C5.

The 2.0 layout
--------------

Nothing that feeds the 2.0 layout changed its result. ``make final`` into an empty
build folder at ``80e22f0`` (the derivative's grid and outline settings in, the
product's values unchanged) gave a final DEF byte-equal to S9's (SHA-256
``28d07ee269bb53a1...``), and the same for the synthesized netlist, the floorplan
and placement DEFs and the final netlist. The GDS has the same size and differs
only in the time stamps of its library and structure headers (one BGNLIB and 272
BGNSTR records; every other record equal). At ``9508e8a`` ``make final`` on that build folder reran nothing. At R3 the
placement stage reran with the changed scan stitching and wrote a ``place.odb``
byte-equal to S9's (no 2.0 chain had a first stage ahead of a latch), so no later
stage reran and the final DEF is still S9's.
