Trials of the 937.5 MHz grade (G1 to G3)
========================================

Release 2.0 closes the block at 1.066 ns on the frozen outline. We first
ran the 1.1 RTL at the new clock to see which path classes miss and by how
much, then changed the RTL at the cause and closed the layout. Every class
figure below comes from ``make path-classes`` (``scripts/path_classes.tcl``)
on the saved database of the stage, at SS with the 937.5 MHz constraints.
At placement the clocks are ideal and the wires are estimated from the
placement. The routed figures read the ECO stage's database with its
extracted parasitics and propagated clocks.

=====  ==================================  ==========  ===========  ==========
run    RTL and synthesis clock             cells       area um2     start
                                                                    utilization
=====  ==================================  ==========  ===========  ==========
G1     1.1, 1.066 ns                       50,523      11,033.3     49.52%,
                                                                    fails
G2     1.1, 1.25 ns                        47,780      10,670.3     48.00%
G3     2.0 (``1659a4e``), 1.25 ns          48,980      10,771.9     48.42%
=====  ==================================  ==========  ===========  ==========

G1 and G2 ran the 1.1 RTL with the flow of 2.0 (commit ``1dcd806``), G3
the 2.0 RTL with the same flow. Synthesis at the grade's clock (G1) upsizes by 363 um2, three times the
120 um2 that the outline leaves, and the floorplan check fails::

    FAIL start utilization: 49.52% of a 23803.6 um2 core after scan swap, target 48%

Synthesis therefore stays at 1.25 ns for both grades, and the layout
closes the faster clock.

Worst path by class
-------------------

Slack in ps. The logic and wire shares are the cell and net arcs of the
worst path of the class.

==================================  ======  ======  =============  ======  ======  ======  =============
class                               G1      G2      G2 logic /     G2      G3      G3      G3 routed
                                    placed  placed  wire           routed  placed  routed  logic / wire
==================================  ======  ======  =============  ======  ======  ======  =============
SC-AR: into bank queues             -94.4   -58.3   966.1 / 73.5   -20.2   -54.6   +15.3   878.7 / 59.0
SC-AR: into pending state           -18.4   -50.8   998.7 / 50.1   -0.4    -22.1   +18.0   894.1 / 52.7
SC-AR: into request FIFOs           -56.5   -91.9   986.6 / 64.5   -10.2   -37.9   +7.2    900.2 / 56.9
SC-AR: into hold registers          -33.7   -42.7   959.0 / 79.9   -6.5    -26.5   +9.9    909.4 / 57.0
AR: grant into crossbar selects     +99.3   +0.6    948.3 / 39.3   +41.9   +107.9  +68.2   858.4 / 66.1
AR: arbiter to macro read address   +150.6  +64.6   857.3 / 56.0   +63.5   +257.3  +164.6  739.6 / 71.7
RD: macro read to bank output       +610.4  +653.2  239.8 / 92.5   +297.6  +626.6  +398.0  239.8 / 310.4
XB: crossbar to operand register    +306.0  +371.3  589.6 / 30.0   +270.3  +298.8  +272.7  683.2 / 25.1
W1: writeback to macro write pins   +459.1  +485.0  309.3 / 183.7  +388.6  +493.0  +414.9  327.4 / 219.6
port: requests in                   +4.5    +2.6    341.8 / 26.0   -0.6    -38.0   +21.3   350.8 / 3.6
port: writebacks in                 +202.6  +169.7  184.3 / 44.8   +55.3   +169.9  +105.2  282.3 / 16.4
port: operands out                  +361.0  +365.2  181.0 / 4.2    +292.7  +364.8  +310.6  198.1 / 1.8
port: hold out                      +210.3  +202.8  372.7 / 26.0   +184.7  +225.8  +229.5  330.1 / 17.0
==================================  ======  ======  =============  ======  ======  ======  =============

Only the four SC-AR classes miss at placement, and their paths are nearly
all logic: 40 to 80 ps of the 1,040 ps are wire. The worst path of G2 runs
from a head copy of port 8 through the merge and the same-bank compares
(to about 390 ps), the 11-input count of the requests ahead in the rank
(560 to 735 ps), the accept-limit compare, insert and pop (to 900 ps),
and then through pop's fan-out into the FIFO's shift and push selects, the
last of which drives 14.9 fF at 164 ps of slew::

    0.0   g_port[8].u_fifo.head_bank[2]$_DFF_P_/CLK
    560.0 _075983_/B (XNOR2x1_ASAP7_75t_SL)      rank count
    898.6 _084481_/Y (AND3x2_ASAP7_75t_SL)       pop
    1051.3 g_port[8].u_fifo.head_entry[5]$_DFF_P_/D
    -91.9 slack (VIOLATED)

Causes and fixes
----------------

- Pop came before the push in the FIFO, so the push logic sat behind the
  latest signal of the loop. The 2.0 FIFO forms the next entries, head
  copies and hold for both outcomes and lets pop select last.
- The rank left the scheduler one-hot, so a 4-to-8 decoder stood between
  the count and every queue's write select. The 2.0 scheduler sends the
  binary count, and each queue compares it with the position of each free
  slot, which it forms from its own grants while the count settles.
- The pending state of a port took ``queued`` inside its terms. In 2.0 it
  is the last select.

No stage was added, and the function is the same as 1.1's at every
register: the synthesized 2.0 netlist is proved equal to the 1.1 RTL
(``make equivalence-release``), and the lock-step runs against 1.1 pass.
The path into the bank queues is not shortened by these changes. It kept
-54.6 ps at placement and closed by repair. The requests' input port went
from +2.6 to -38.0 ps at placement, because the push now feeds both
outcomes, and it closed by repair as well.

Closure of G2 and G3
--------------------

G2 and G3 ran the whole flow (``make final``), G3 in the project's
checkout with 8 threads and G2 in a separate build with 3. After each
repair the flow swaps SLVT cells back to LVT by slack
(``flow/vt_recover.tcl``) down to a 24% target. Setup in ps and ns, hold
in ps, the worse of SS and FF.

==============================  =================  =================  ======  =================  =================  ======
stage                           G2 setup WNS, TNS  G2 hold, SLVT      G2      G3 setup WNS, TNS  G3 hold, SLVT      G3
                                                                      DRC                                           DRC
==============================  =================  =================  ======  =================  =================  ======
clock tree, before repair       -123.2, -68.0      -147.4                     -104.6, -61.2      -148.0
clock tree, after repair        +8.2, 0            +14.6, 24.00%              +8.2, 0            +14.2, 24.00%
global route, before repair     -276.4, -171.1     -14.7                      -146.1, -71.2      -6.3
global route, after repair      -96.3, -67.9       +14.1, 24.00%              -91.5, -85.4       +15.0, 24.00%
detailed route                  -50.2, -9.1        +9.2               0       -24.4, -0.2        +12.1              0
ECO, three rounds, recovery     -20.2, -1.1        +14.7, 23.67%              +7.2, 0            +12.1, 23.94%
==============================  =================  =================  ======  =================  =================  ======

The 1.1 RTL (G2) ends 20.2 ps short at SS after the ECO rounds, on the
same four SC-AR classes and the requests' input port (table above), with
1.1 ns of TNS. The 2.0 RTL (G3) closes with 7.2 ps to spare. Detailed routing ended with no violation.
The final design has 70,330 logic cells, 1,927 hold buffers from the tree
and ECO stages, and 13,446 um2 of cells and macros, a final utilization
of 56%. The floorplan check passes on the placed design (start utilization
48.42%, SLVT 17.3%) and on the final DEF (SLVT 23.9% of 70,330 cells).

The flow's static drop at the grade's power, on the placed design with the
workload at 1.066 ns and 3.52 mW added to each macro, is 2.64% on VDD and
2.31% on VSS at 166.4 mW, under the flow's bar of 2.7%.

What went unchecked
-------------------

- The class figures are the flow's own timer. Sign-off's figures for the
  same layout are in the S8 record.
- G1 was judged at placement only. Its figures come from its placement,
  since the flow reports the start utilization but does not stop on it.
- The logic and wire shares split the path by arc type only. A buffer that
  repair added for a long wire counts as logic.
