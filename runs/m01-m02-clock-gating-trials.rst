Trials M1 and M2: memory clock gating
=====================================

Release 4.0 puts a clock gate on every macro clock pin (specification,
"Memory clock gating"). M1 is the product, closed at 937.5 MHz on the frozen
2.0 outline; M2 is the compact derivative at 800 MHz on its 3.0 outline. Both
ran the whole flow (synthesis, floorplan, grid, placement with scan and spares,
clock tree, global and detailed route, ECO, fill, GDS) with scan flops, clock
gates, 5% OCV and the grades' uncertainty in, from the RTL of ``6ef3617`` and
the flow of ``d1acf44``, eight threads for M1 and four for M2. Sign-off was
run on each with ``--only`` for the checks that the gating moves. The 2.0 and
3.0 figures beside them come from their release commits (``965b55c`` and
``f717860``) rebuilt on this machine in clean clones: the rebuilt layouts
gave sign-off's ``power_mw`` of S9 and S10 again (148.07, 173.23 and 145.1 mW),
and their power parts below are from those runs.

Synthesis and floorplan
-----------------------

The first product synthesis, with one write gate per bank, gave 48,908 cells
and 10,757.8 um2 (2.0: 48,980 and 10,771.9 um2): the gates' 6.3 um2 were lost
in the netlist's own variation. With a write gate per copy (below) it gave
48,918 cells and 10,762.2 um2, and the floorplan check read a start of 48.38%
on the frozen core (2.0: 48.42%, check's ceiling 48.5%), so the 19 um2 of room
of design review row 29 was not used. The derivative starts at 48.13%.

Clock tree at the macros
------------------------

The flow first put each gate on the input net of the register leaf nearest
its pin, as 2.0 did with the macro buffers, and offered RVT ICGx1 to ICGx5.
The tree stage stopped on the first gate::

    g_bank[0].u_bank.g_copy[0].u_read_gate.u_icg ICGx1_ASAP7_75t_R: arrival 422.1 ps against 257.9, slew 285.7 ps
    g_bank[0].u_bank.g_copy[0].u_read_gate.u_icg ICGx5_ASAP7_75t_R: arrival 303.0 ps against 257.9, slew 63.0 ps
    Error: ... no gate of ICGx1_ASAP7_75t_R ... ICGx5_ASAP7_75t_R keeps the pins ... under 60 ps

An ICG is slower than a buffer and an RVT ICGx5 is weaker than the BUFx12f of
2.0. The flow then offered LVT ICGx2 to ICGx5 and, beside the leaf's input
net, the nets one and two buffers above it. The read gates then met the slew
limit (ICGx5, 51.4 ps, 6.2 ps from the registers one level up), but the
shared write gate of bank 0, driving both copies' ``wclk`` pins 28 um apart,
did not::

    g_bank[0].u_bank.u_write_gate.u_icg ICGx5_ASAP7_75t_L on clknet_3_3_0_clk: arrival 262.3 ps against 260.0, slew 117.4 ps

Each copy therefore got a write gate of its own (32 gates), which passed.
Every gate is an LVT ICGx5. On M1, 4 gates stand on the input net of the
register leaf nearest their pin and 28 on the net one buffer above it; on
M2 all 32 stand one buffer above.

Enables, clock arrival and hold
-------------------------------

``make gate-report`` (``scripts/macro_clock_gates.tcl``) after the tree
(``GATE_STAGE=cts``, placement wires) and after the ECO stage
(``GATE_STAGE=routed``, extracted wires). Enable slack is from the registers;
the only path that came near was from the ``scan_en`` port (+38.3 ps at SS on
M1 after the tree, through its buffer tree), which sign-off's functional mode
holds at 0.

=========================  ================  ===============  ===============  ===============
figure                     corner            M1 after tree    M1 routed        M2 routed
=========================  ================  ===============  ===============  ===============
read gate enable setup     SS                from +382.4 ps   +190.3 to        +738.2 to
                                                              +525.9 ps        +840.5 ps
write gate enable setup    SS                                 +353.3 to        +374.1 to
                                                              +619.6 ps        +736.9 ps
enable hold                FF                +91.8 ps         +97.8 ps         +102.9 ps
macro pin from register    SS                within 30.3 ps   -21.3 to         -19.0 to
mean                                                          +39.1 ps         +2.1 ps
macro pin slew             SS                up to 54.9 ps    51.6 to 55.1 ps  51.6 to 54.2 ps
macro input hold           FF                +15.2 ps         +26.5 ps         +26.3 ps
=========================  ================  ===============  ===============  ===============

M1's setup figures are at 937.5 MHz. Every enable keeps more than 190 ps, so
the grade keeps all 32 gates. The macros stay within the flow's 40 ps of the
register mean, though M1's latest pin (+39.1 ps, bank 1 copy 1) is close to
it.

Flow results
------------

=====  ===========  ===========  ======  ===========  ==========  ==============
trial  setup (ECO)  hold (ECO)   DRC     cells        SLVT        utilization
=====  ===========  ===========  ======  ===========  ==========  ==============
M1     +15.1 ps     +15.3 ps     0       73,266       23.6%       58.0% final
M2     +22.1 ps     +13.5 ps     0       56,328       4.3%        55.1% final
=====  ===========  ===========  ======  ===========  ==========  ==============

The flow's own slack carries its margins (``SETUP_MARGIN``, ``HOLD_MARGIN``).
M1's placed SLVT share is 19.8% of 62,079 cells (2.0: 17.3%), its final share
23.6% of 73,266 cells (2.0: 23.9% of 70,330). The product flow took 12 minutes
from floorplan to GDS and the derivative's 6.

Power
-----

The flow's drop analysis on the placed design (``make ir``, the project's own
power run: the workload of the locked testbench on the placed netlist, the
macros' allowance added):

=====  ======================  ===========  ===========
trial  power                   VDD drop     VSS drop
=====  ======================  ===========  ===========
M1     122.2 mW (937.5 MHz)    1.92%        1.66%
M2     101.5 mW (800 MHz)      1.80%        1.89%
=====  ======================  ===========  ===========

Sign-off on the routed layouts (``signoff run signoff/prf_937.toml --only
slack,clocks,electrical,power,ir`` and the same for ``prf_compact``) passed
every item of those checks:

=======================  ============  ============  ============  ============
figure                   2.0 at 937.5  M1 at 937.5   3.0           M2
=======================  ============  ============  ============  ============
power_mw                 173.23        124.81        145.10        103.33
macro_power_mw           140.03        91.15         119.61        77.88
clock_power_mw           6.29          6.06          5.34          5.05
sequential_power_mw      13.15         13.17         10.75         10.76
combinational_power_mw   13.77         14.44         9.41          9.63
setup slack, SS          +7.4 ps       +15.0 ps      +19.6 ps      +22.8 ps
hold slack, FF           +11.9 ps      +15.3 ps      +14.7 ps      +14.9 ps
static drop, worst rail  1.84%         1.32%         2.18%         1.52%
clock slew               36.5 ps       34.6 ps       32.7 ps       32.8 ps
port register skew, SS   15.2 ps       38.0 ps       12.3 ps       17.3 ps
=======================  ============  ============  ============  ============

``power_mw`` falls to 72.0% of 2.0's at 937.5 MHz and to 71.2% of 3.0's, below
the targets of 85%. The macro part loses 48.9 and 41.7 mW, more than the plan's
estimate of about 30 mW at 800 MHz, because the workload forwards and merges
reads, so fewer than 12 copies read in a cycle. The 2.0 and 3.0 columns of
slack, drop, slew and skew are the release records' (S9, S10).

M1's port register skew rose from 15.2 to 38.0 ps (sign-off's limit passes),
and sign-off's mean clock arrival at the registers from 245.9 to 264.0 ps at
SS, while the tree builder's own latency moved by 5 ps (250.7 to 271.0 ps
against 245.7 to 267.4 ps). M2's mean stayed where 3.0's was (248.8 against
249.4 ps). Read on the saved tree stage with placement wires (a script that
loads ``cts.odb`` and asks for the mean at the port registers, not committed),
the mean at SS is 246.2 ps on 2.0's tree and 260.0 ps on M1's; with M1's 32 gates
taken off their nets it falls to 251.6 ps. So about 8 ps come from the gates'
wires on the nets above the register leaves, which slow the registers below those
nets, and about 5 ps from the tree builder's own result on the new netlist. A
fix (a buffer of its own between each upper net and its gates, or gates on the
leaf nets at a larger gap) was not tried.

The 800 MHz grade of M1 and the remaining checks are judged by the whole
pre-release runs that follow.
