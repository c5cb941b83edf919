Run S10: release 3.0, the compact derivative in one piece
=========================================================

S10 is one whole ``make signoff VARIANT=compact SIGNOFF_FLAGS=--record`` on a clean
clone of the release commit R3 (``f717860``) at ``/work/s10``, beside the locked
limits, with an empty build folder, followed by the release run ``signoff run
signoff/prf_compact.toml --release`` on the same build. The script that ran it
time-stamps every output line.

Result
------

The whole ``make signoff`` ran from 05:22:48 to 06:39:29 UTC and ended with exit
status 0 after 76 minutes: synthesis, layout and GDS in 8 minutes, the views in 4,
the sign-off in 57, the own checks in 8. Its final DEF is byte-equal to that of
trial C5. The sign-off report::

    PASS  crossings    9 of 9 items passed, 336 s
    PASS  slack        42 of 42 items passed, 511 s
    PASS  drc          3 of 3 items passed, 1130 s
    PASS  ir           2 of 2 items passed, 1319 s
    PASS  sdc          21 of 21 items passed, 3023 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       13 of 13 items passed, 387 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prf_compact: 30 passed; not applicable: frozen, antenna, levels, record

The own checks that followed::

    PASS start utilization: 47.99% of a 21654.6 um2 core after scan swap, target 48%
    PASS outline: die 186.62 x 116.91 um, aspect 1.596, target 1.6
    PASS scan balance: lengths 724 to 725, limit 1.1 x shortest
    PASS spare reach, routed: every register within 20.0 um of each kind, limit 30 um
    PASS slvt share, routed: 2.4% of 55066 cells, limit 25%
    PASS gds layers: 21638707 shapes in prf, none on V7 or above
    SHIFT PASS 12 chains, 1514 shifts
    XPROP PASS 4151 edge checks, 1847 core cycles
    PASS liberty SS: 2844 checks on 1422 ports, worst setup difference 0.89 ps ...
    the read-back failed the model with the slowed arc of req_tag[40], as it must
    compact lock-step test passed on seeds 1 2 3 4 5 6 against 965b55c with eco/drill/rtl.patch
    compact lock-step test failed on every planted fault and seed as it must
    equivalence job final passed (exit 0 as expected)

The release run ``signoff run signoff/prf_compact.toml --release -j 7`` was started
on the same build at 05:45:54, beside the sign-off, so that it would end after the
record had been written (06:31). It ended at 06:48:04 with exit status 0 after 62 minutes::

    05:45:56 PASS  lock         3 of 3 items passed, 0 s
    06:47:54 PASS  faults       13 of 13 items passed, 409 s
    06:47:54 PASS  record       21 of 21 items passed, 0 s
    06:47:56 SIGNOFF PASS prf_compact: 31 passed; not applicable: frozen, antenna, levels

The script's own release run, which would have followed ``make signoff`` at 06:39, was stopped, so that no more than two
sign-off runs shared the machine.

The sign-off figures were recorded in ``runs/signoff.csv`` (commit ``9dbd559``).

From 2.0 to the derivative
--------------------------

================================  ==============================  ==============================
figure                            2.0 (S8, S9)                    derivative (S10)
================================  ==============================  ==============================
die                               197.64 x 123.93 um,             186.624 x 116.91 um,
                                  24,493.5 um2                    21,818.2 um2 (89%)
core                              195.48 x 121.77 um              186.084 x 116.37 um
synthesized cells                 48,964                          40,043
placed cells (sign-off)           70,330 (1,104 spares, ties)     55,066 (888 spares, ties)
standard-cell area                9,552.1 um2                     7,883.7 um2
start utilization                 48.42%                          47.99%
utilization at placement          52.8% with spares               50.73% with spares
utilization, final (sign-off)     56.5%                           53.7%
setup at SS, func                 +7.4 ps at 937.5 MHz,           +19.6 ps at 800 MHz
                                  +104.2 ps at 800 MHz
setup at FF, func                 not recorded                    +261.9 ps
hold at SS, func                  not recorded                    +41.5 ps
hold at FF, func                  +11.9 ps                        +14.7 ps
shift, setup and hold             +436.4 ps, +11.9 ps             +384.2 ps, +14.7 ps
register clock slew at TT         36.5 ps                         32.7 ps
port register skew, SS            15.2 ps                         12.3 ps
SLVT share, placed                17.3% of 62,109                 6.7% of 48,678
SLVT share, final DEF             23.9% of 70,330                 2.4% of 55,066
power, func workload at TT        148.1 mW (800 MHz)              145.1 mW
drop, func, VDD and VSS           1.57%, 1.35% (800 MHz)          2.05%, 2.18%
power, shift, alternating         76.8 mW (3.52 mW a macro)       67.0 mW (3 mW a macro)
drop, shift, VDD and VSS,         0.82%, 0.74%                    0.99%, 1.04%
alternating
bump sites                        15, 20 um offset                12, centred (33.312, 18.455 um)
GR edges over adjusted capacity   2,728 (S9)                      2,163
router markers                    0                               0
whole run                         3 h 53 min (both grades and     76 min, and the release run
                                  the drill, S9)                  beside it (62 min)
================================  ==============================  ==============================

The derivative's die is 11% smaller for 18% fewer cells, because the registers it
keeps are most of the area and the ring of pins is one row instead of four. Setup
at SS has less to spare than 2.0's at 800 MHz, since the 2.0 layout was closed at
937.5 MHz; the derivative was closed at 800 MHz only. The drop is higher than 2.0's
with three fewer bumps, and stays 0.8 points under the limit. The shift figures
come from ``make shift-power VARIANT=compact`` (alternating pattern) on the same
layout, built in the working tree as C5.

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

Continuous integration
----------------------

``.ci/run`` was rehearsed on clean clones with an empty HOME: on ``e4f1cdb`` it
passed ("8 passed, 0 failed", 31 minutes, beside S10's flow), and on ``9dbd559``,
whose code equals that of the documentation commits after it, it passed in 26
minutes. ``make test`` now ends with ``make test-compact``: the derivative's
testbench, floorplan and scan check and own cases, the grid's window cases among
them.

Not run
-------

* The random shift pattern on the release layout; the alternating one is the
  specification's figure.
* The drill's ECO on the derivative, whose own behaviour is the drill's change.
