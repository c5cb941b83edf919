Runs S11 and S12: release 4.0 sign-off
======================================

Release 4.0 is commit ``ed86f0f`` (R4): the memory clock gating of trials M1 and M2
(``runs/m01-m02-clock-gating-trials.rst``), the lock-step tests against 2.0, the
idle configurations and the drill's change list re-derived on the 4.0 base.

S11: the product's grade on trial M1
------------------------------------

``signoff run signoff/prf_937.toml -j 6`` on the layout of trial M1, every check,
from ``d1acf44`` and the views of M1. It is not a whole run of R4: M1 was built
in the working checkout, and R4 differs from that checkout only in files that no
build stage reads (the stamps of every stage were compared with the committed
files). Every check passed but ``record``::

    FAIL  record       17 of 21 items passed, 0 s
            fail cell_area_um2: 9869.4, recorded as 9552.1 (within 191)
            fail power_mw: 124.81, recorded as 173.23 (within 3.46)
            fail timed_endpoints: 39458, recorded as 41698 (within 834)
            fail wire_length_um: 8.3717e+05, recorded as 8.0763e+05 (within 1.62e+04)
    SIGNOFF FAIL prf_937 (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

These four figures move by design: the gates and their repair add cells and
wire, the macros no longer have shift-mode endpoints, and the power falls. The
record is renewed by the product's whole run on R4, which has not been made.
Mutants: 30 of 30, and 18 of 20 in control logic (survivors: the copy-1 read gate
enable of bank 3 stuck at 1, which the lock-step test's gating check catches, and
the request FIFO's ``push_slot`` mutant of 2.0). Faults: 13 of 13, the new
``read_gate_from_other_copy`` caught by the workload run. The run took about
70 minutes beside other runs, most of it in the ``clocks`` check.

The drill's metal-only ECO on M1 (``make metal-eco ECO=eco/drill``) passed its own
checks with the re-derived change list: 10 gates from spares, 24 nets rerouted,
base layers equal, the ECO netlist proved equal to the drilled RTL. Its sign-off
(``make signoff-eco ECO=eco/drill``, ``signoff/prf-drill.toml`` at the 937.5 MHz
limits) passed every check but ``record``, for the same four figures::

    FAIL  record       17 of 21 items passed, 0 s
            fail power_mw: 124.78, recorded as 173.19 (within 3.46)
    SIGNOFF FAIL prf-drill (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Setup +15.0 ps at SS, hold +15.3 ps at FF.

S12: the derivative, whole run on R4
------------------------------------

``make signoff VARIANT=compact SIGNOFF_FLAGS=--record`` on a clean clone of R4
beside the locked limits, with an empty build folder, from synthesis to GDS,
views, sign-off and the own checks, ended with exit status 0 after 2,065 s
(34 minutes)::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prf_compact: 30 passed; not applicable: frozen, antenna, levels, record
    check_floorplan: all passed
    SHIFT PASS 12 chains, 1514 shifts
    XPROP PASS 4151 edge checks, 1847 core cycles
    compact lock-step test passed on seeds 1 2 3 4 5 6 against 965b55c with eco/drill/rtl.patch
    compact lock-step test failed on every planted fault and seed as it must
    equivalence job final passed (exit 0 as expected)

Its final DEF is byte-equal to trial M2's (sha256 ``130cad9fadfd009f...``).

The release run ``signoff run signoff/prf_compact.toml --release`` on S12's build
ended ``SIGNOFF PASS`` after 1,210 s::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  faults       14 of 14 items passed, 201 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS prf_compact: 31 passed; not applicable: frozen, antenna, levels

A first attempt with ``--release --record`` was refused by the
command (``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``), so the record comes from S12's own run, as for 3.0.
An earlier whole run of the derivative on ``dcde1df`` was stopped after its flow
and views, because the drill's change list still had to go into the release
commit; it decided nothing.

3.0 to 4.0, derivative
----------------------

==============================  ====================  ====================
figure                          3.0 (S10)             4.0 (S12)
==============================  ====================  ====================
power_mw at the workload        145.10                103.33
macro_power_mw                  119.61                77.88
clock_power_mw                  5.34                  5.05
sequential_power_mw             10.75                 10.76
idle power                      129.61                60.34
shift power, alternating        67.0                  58.4
drop, workload (VDD, VSS)       2.05%, 2.18%          1.47%, 1.52%
drop, shift (VDD, VSS)          0.99%, 1.04%          0.85%, 0.89%
setup at SS, func               +19.6 ps              +22.8 ps
hold at FF                      +14.7 ps              +14.9 ps
setup at SS, shift              +384.2 ps             +388.0 ps
register clock slew at TT       32.7 ps               32.8 ps
port register skew at SS        12.3 ps               17.3 ps
SLVT share, placed and final    6.7%, 2.4%            8.8%, 4.3%
synthesized cells               40,043                40,304 (32 clock gates)
final cells                     55,066                56,328
start and final utilization     48.0%, 53.7%          48.13%, 54.9%
whole run                       76 min                34 min
==============================  ====================  ====================

The 3.0 power parts and idle figure were measured on 3.0 rebuilt from ``f717860``
on this machine, which gave S10's ``power_mw`` again. The idle and shift figures of
4.0 are from ``make idle-power`` and ``make shift-power`` on trial M2, whose final
DEF equals S12's. Setup at SS improved although the gates add cells, because the
derivative's worst path is not near the gating.

2.0 to 4.0, product (trial M1)
------------------------------

Run S13 has since signed off the product on R4, with a final DEF byte-equal to
M1's; ``runs/s13-release-4.0-product.rst`` has its table.

==============================  ====================  ====================
figure                          2.0 (S9)              4.0 (M1, S11)
==============================  ====================  ====================
power_mw, 800 MHz               148.07                106.74
power_mw, 937.5 MHz             173.23                124.81
macro_power_mw, 937.5 MHz       140.03                91.15
clock_power_mw, 937.5 MHz       6.29                  6.06
sequential_power_mw, 937.5 MHz  13.15                 13.17
idle power, 800 and 937.5 MHz   130.57, 152.73        61.36, 71.57
shift power, alternating        76.8                  68.6
drop, workload at 937.5 MHz     1.84%, 1.58%          1.31%, 1.32%
drop, shift                     0.82%, 0.74%          0.72%, 0.65%
setup at SS, 937.5 MHz          +7.4 ps               +15.0 ps
hold at FF                      +11.9 ps              +15.3 ps
register clock slew at TT       36.5 ps               34.6 ps
port register skew at SS        15.2 ps               38.3 ps
mean clock arrival at SS        245.9 ps              264.0 ps
SLVT share, placed and final    17.3%, 23.9%          19.8%, 23.6%
synthesized cells               48,964                48,902 (32 clock gates)
final cells                     70,330                73,266
start and final utilization     48.42%, 56.5%         48.38%, 57.8%
flow, floorplan to GDS          20 to 35 min          12 min (8 threads)
==============================  ====================  ====================

The 800 MHz grade was also run in full on M1 (``signoff run signoff/prf.toml``,
every check), with the same result as S11: every check passed but ``record``, for
the same four figures (``power_mw`` 106.74 against 148.07).

Not run
-------

* The product's whole ``make signoff`` on R4, its release runs at both grades and
  the record of its new figures: made later, as run S13
  (``runs/s13-release-4.0-product.rst``).
* Shift power with the random pattern on the 4.0 layouts (the alternating one is
  the larger in 2.0 and 3.0).
