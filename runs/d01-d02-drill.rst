Drill of the metal-only ECO (D1, D2)
====================================

The drill sets the queue-depth limit's range to 1 to 4 with reset value 4
(``eco/drill/rtl.patch``) on the routed database of release 1.1, with the
ECO stage alone. The bank queues stay 6 deep. The drill is a variant and
is not released.

D1 is ``make metal-eco ECO=eco/drill`` in the project's checkout, on the
first layout build of 1.1. That build's final DEF and netlist are byte-equal
to those of S7, the clean-clone run of the release commit, so the ECO
applies to S7's database unchanged. D2 is ``make signoff-eco ECO=eco/drill
SIGNOFF_FLAGS=--record`` on the same build, which repeats the stage's
checks and runs ``signoff run signoff/prf-drill.toml``.

Change list
-----------

The list was written by hand from the base netlist (``eco/drill/changes.txt``).
Three registers hold the limit (two bits of the node's, one of the core's
copy), and the node's reply register computes the value that a write
acknowledge carries on its own, so its two low bits need the same change.
A first list left the reply out. It was found by reading the plan against
the S5 netlist before the stage ran (``doc/design_review.rst``, row 20),
and the equivalence proof would have failed on it.

==============  =====  ===============================================
kind            used   gates
==============  =====  ===============================================
``INVx1``       2      ``node1_four``, ``core1_set``
``NAND2xp5``    3      ``node1_keep``, ``node1_hold``, ``node0_keep``
``NOR2xp33``    2      ``node1_next``, ``core1_next``
``AND2x2``      3      ``node0_next``, ``reply1_next``, ``reply0_next``
==============  =====  ===============================================

Ten spares of the 1,012 were used, from islands 0 3, 0 4 and 1 3 in the
ring's corner, 1.4 to 35.7 um (Manhattan) from the pins that each
connects. The third AND2 came from the second island over, because each
island holds one.

Result of the stage
-------------------

The stage rewired the ten spares and moved five register inputs, which
touched 23 nets. Their wires were removed and routed again by the
incremental global route and the detailed router in 30 s with no
violation. Their routed length went from 137.7 um to 355.0 um. No instance
was added, removed, moved, resized or turned (the stage compares every
instance before and after, fill included).

=========================================  ==============  ==============
figure (flow's timer, extracted wires)      base            drill
=========================================  ==============  ==============
setup at SS                                 +31.4 ps        +31.4 ps
hold at FF                                  +14.9 ps        +14.9 ps
slew and load violations                    0               0
=========================================  ==============  ==============

The drilled paths run on ``ring_clk`` except ``cfg_depth_limit[1]`` on
``clk``, and none of them is among the worst. The reply and limit paths
kept at least 361 ps of setup slack at SS.

The base-layer check compared 402,715 instances (fill and taps included)
and 17 base layers with 15,373,633 shapes and found them equal. The metal
layers that changed are M1 to M6 and the vias V1 to V5, by a few hundred
shapes each (M2: 249 removed, 322 added). V6 and M7 did not change.

On the same base, ``make check-base-layers-fails`` passed the base against
itself and against a copy with one M2 wire moved, and failed a copy with one
cell moved by a site (1 instance changed, 14 of 17 base layers differ), one
with an inverter added over a filler, and a layout with no top cell, so the
check is seen to fail on the changes it must catch (11 min on one core).

The equivalence job proved the drill's final netlist equal to the drilled
RTL (``make equivalence-final``), and ``spares.txt`` counts 1,002 spares
left: 43 AND2, 90 INV, 89 NAND2, 90 NOR2 and every other kind whole.

Sign-off of the drill (D2)
--------------------------

D2 repeated the stage's checks (base layers equal in 112 s, equivalence
proved), wrote the drill's views, and ran ``signoff run
signoff/prf-drill.toml -j 5 --record``, which took 64 min. The drill's
design description is the product's with the patched RTL copies and the
bench define ``PRF_DEPTH_LIMIT_MAX=4``, and its synthesized netlist is the
patched RTL's (48,396 cells), which ``equiv`` compares with the ECO netlist.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 613 s
    PASS  equiv        6 of 6 items passed, 1146 s
    PASS  rtl          6 of 6 items passed, 1518 s
    PASS  slack        42 of 42 items passed, 1662 s
    PASS  bench        16 of 16 items passed, 1966 s
    PASS  ir           2 of 2 items passed, 2716 s
            drop/VDD: 1.6507 % (at most 3), 11.6 mV at macro_clock_buffer_6_0 (166.914, 59.67)
            drop/VSS: 1.364 % (at most 3), 9.55 mV at g_bank[5].u_bank.g_copy[0].u_sram.u_macro (134.435, 47.712)
    PASS  drc          3 of 3 items passed, 3049 s
    PASS  mutants      2 of 2 items passed, 3386 s
            all: 86.667 % (at least 85), 26 of 30 caught
            control: 70 % (at least 70), 14 of 20 caught
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prf-drill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change of the base layers, ports, pin shapes or
outline against the base DEF, and counted 0 cells added, removed, moved
or resized and 25 nets rerouted, two more than the 23 nets that the stage
changed. We did not look up which two, most likely neighbours whose wires
the detailed router moved. The four goals of no cell change held.

================================  ==============  ==============
figure (sign-off)                 product (S7)    drill (D2)
================================  ==============  ==============
setup at SS                       +32.0 ps        +32.0 ps
hold at FF                        +14.9 ps        +14.9 ps
power, workload at TT             149.1 mW        149.1 mW
drop, VDD and VSS                 1.65%, 1.36%    1.65%, 1.36%
wire length                       908,509 um      908,726 um
vias                              1,062,125       1,062,259
router markers                    0               0
================================  ==============  ==============

The worst paths and the worst drop sit away from the ring's corner, so
they did not move. The wire length grew by 217 um in sign-off's count and
by the stage's 217 um on the touched nets.

What failed or went unchecked
-----------------------------

* The drill's mutant run was at the bars (26 of 30, 14 of 20 in control
  logic), where the product's catches all 30 and 20. Nine of the ten
  survivors cannot be seen with a limit of 4. A bank accepts reads only
  up to the limit, new entries take the lowest free slots, so slots 4
  and 5 are never filled, and each of the nine changes logic that only
  slot 4 or 5 reaches (the writes of slot 4, rank 5 of the free slots,
  the conflict count and grants of slots 4 and 5, and the age and block
  terms that pair a slot with 4 or 5). A probe over all twelve runs of
  the drill's testbench counted no cycle with slot 4 or 5 valid, against
  80,197 bank-cycles in the product's. The tenth, ``u_sched.pending_two``
  stuck at 1 (a port could queue its next read only while the pending one
  is granted), can be seen: after D2 the testbench gained the trial
  ``sched-first-wait`` (in ``model_cases``), in which a port's read loses
  one arbitration and its next read must still be queued at once. With
  it the drill's mutant run catches 27 of 30 and 14 of 20, and the
  product's still catches every mutant drawn and all twelve faults. D2
  itself ran before that trial.
* ``lock`` compared the locked limits because the checkout has them
  beside it. ``rebuilt`` and ``faults`` have no entry for the drill, and
  the views written by the stage are not compared with anything.
* The drill's list was written by hand, and only the equivalence proof
  judges it. Its sources are named by synthesis instance and pin, which
  hold for this base only.
