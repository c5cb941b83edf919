=======================
``prf`` design review
=======================

The architecture was reviewed before design work started, from the
requirements and the architecture alone. Each finding below was shown
with a concrete failing case. For rows 1 to 13 the architecture was
changed before any RTL was written. Rows 14 and 15 are ring cases that
came up while the ring's handshakes were detailed. Row 16 records a
change of the power grid and its bump model, made after the first drop
analysis of a placed design. Rows 17 to 19 came from a reading of that
grid and bump model against the requirements, the plan and the grid
script. Rows 20 to 27 came from a reading of the spare-cell and metal-only
ECO plan of release 1.1 and the drill's change list against the netlists
of run S5 and the first layout build of 1.1 with spares (placement to
global route, not yet recorded in ``runs/``).

Rows 28 to 32 are rows 17 to 21 of the architecture's review of the
937.5 MHz speed grade (architecture, section "Speed grade of 937.5 MHz").
Rows 33 to 48 came from a reading of the restructuring plan of release
2.0 and its candidate RTL diff against 1.1 (``e2c2076``), made before the
RTL was committed. That reading compared each changed next-state function
with its 1.1 form case by case, ran four lock-step seeds (15,000 to
200,000 cycles, one at the 1.25 ns period) and a side-by-side bench of the
1.1 and 2.0 FIFO, scheduler and queue on random inputs (300,000 cycles at
``QUEUE_DEPTH`` 6, 100,000 each at 2 and 4, outside the tree). Its timing
figures are estimates from the placed trial G2 (``runs/g01-g03-speed-grade.rst``);
the "covered by" column gives the run that settled each one. Rows 49 to 52 are
rows 22 to 25 of the architecture's review of the compact derivative's
plan (architecture, section "Compact derivative (release 3.0)"), and their
sign-off results come from run S10 (``runs/s10-release-3.0.rst``).
Rows 53 to 58 are rows 26 to 31 of the architecture's readings of the
memory clock gating plan (architecture, section "Memory clock gating for
power (release 4.0)"); their trial figures come from trials M1 and M2
(``runs/m01-m02-clock-gating-trials.rst``).

Testbench runs are named by their ``+test`` argument. All runs named
below pass in the sign-off testbench check, with 12 operands per cycle in
the workload run and a conflict-free latency of 5. Rows 1, 5, 7, 14 and 15
also have a planted fault in ``tests/cases/faults/`` that the testbench
must catch (sign-off's faults check), and each broken rule of the protocol
models has a directed case of its own in the ``model_cases`` run
(``doc/models.rst``). A run or
check marked "not run yet" has not produced a result.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Port q reads T in cycle 0 and port p reads T in cycle 1. In cycle 2
       AR grants q's entry and frees it while SC merges p into it, so p's
       read is lost and its hold stays high. Folding p into the grant
       instead makes it read the macro on the edge that writes a cycle-1
       writeback of T, and with forwarding off it returns the old value.
     - serious
     - SC sees AR's grant vector of the same cycle and never merges into a
       granted entry. Such a request gets an entry of its own.
     - dup_apart, with forwarding on and off (passes). The scheduler
       model finds the lost read when this rule is broken, and none with
       it (make model).
   * - 2
     - With ``QUEUE_DEPTH`` 6, ports 0 to 5 fill bank 0 in cycle 0. In
       cycle 1 ports 5 and 8 read one tag of bank 1 and merge. The entry
       waits for port 5's older read, and port 8, which had no conflict,
       gets its operand seven cycles after the request.
     - moderate
     - A request joins an entry only when that entry is then the oldest
       pending read of every port in its mask, which in practice means
       only ports with nothing pending merge.
     - hot_bank, which repeats this case with a full bank, and dup_same,
       at ``QUEUE_DEPTH`` 6 (both pass, conflict-free latency 5)
   * - 3
     - The FIFO head waited while an older read of its port was still
       queued. A port issuing every cycle got one read every two cycles
       (6 operands per cycle), and forwarding never fired in a stream.
     - moderate
     - The wait is removed. Pending reads are judged after the grants of
       the same cycle, and a port may have two reads pending.
     - workload (12 operands per cycle) and forward, with forwarding
       and merging on and off (both pass). The bank reads saved by
       forwarding are not counted.
   * - 4
     - A merged pair was forwarded although one of its ports still had a
       read pending that was granted two cycles later, so that port got
       two operands in one crossbar slot.
     - minor
     - A merged group is forwarded only when none of its ports has a read
       pending.
     - random, with forwarding, duplicates and conflicts, checking one
       operand per port per cycle (passes)
   * - 5
     - After a core reset alone the core fell back to the default
       settings while the ring still held merge off and a depth limit of
       2. Nothing made the ring send them again, so traffic ran with the
       wrong settings.
     - serious
     - After a core reset the core asks for the settings, and hold stays
       high until they have arrived.
     - core_reset, with settings other than the defaults and a request in
       the first permitted cycle (passes)
   * - 6
     - A second settings write during a transfer of four to five ring
       cycles was neither taken nor queued. The ring then read back a
       value that the core never used.
     - moderate
     - The transfer register is loaded when the request rises, and a
       changed flag starts another transfer when the current one ends.
     - ring_cfg (back-to-back writes) and ring_reset (a write in the
       first accepted ring cycle), both pass
   * - 7
     - A core reset of three cycles while a counter snapshot was in
       flight. The ring missed the short low request and kept its
       acknowledge high, and the core's first transfer after the reset
       took the stale acknowledge as acceptance, so the snapshot was lost.
     - moderate
     - After a reset each sender treats the other side as busy and raises
       a request only once the synchronized acknowledge reads low. Both
       sides stay quiet for a fixed period after their reset.
     - short_reset on each side in mid-transfer (passes). The ring
       model with a reset on either side at any point finds no lost or
       doubled transfer, and finds one when the sender trusts a stale
       acknowledge (make model).
   * - 8
     - With the depth limit set to 1 while four entries are queued, the
       free count went negative (7 in 3 bits) and overwrote entries. A
       limit of 0, or one above ``QUEUE_DEPTH``, stalled or overflowed.
     - moderate
     - Ring writes are clamped to 1 to ``QUEUE_DEPTH``, and a bank accepts
       ``max(0, limit - (occupancy - grants))`` new entries.
     - depth_limit, lowering the limit below the occupancy of a hot bank
       and writing values outside the range (passes)
   * - 9
     - Writebacks in the first cycles after ``rst_n`` rose were dropped
       without notice while the reset synchronizer still held the write
       path in reset.
     - moderate
     - The interface gives the first edge at which a writeback is
       accepted (E3) and the first at which hold can fall.
     - core_reset and ring_reset, each with a transfer in the first
       permitted cycle (both pass)
   * - 10
     - The macros draw 69 mA from the 180 x 56 um band, and in the
       checkerboard one rail has only two feeds inside it. A 4 um M7
       strap fed 40 um away drops about 20 mV, nearly the whole 21 mV
       budget, before any logic current.
     - serious
     - M7 strap pairs of about 8 um per net at each bump column plus
       midway straps, M6 at 15 to 20% per net over the band. A drop
       analysis of the first placed design sets the final widths before
       the outline is frozen, and the crossbar's tracks are recounted.
       The grid as built is given in row 16.
     - the flow's drop analysis of the placed grid, 2.87% and 2.74%
       with the grid and bump model of row 16. Sign-off ir on the routed
       design read 3.22% and 3.15% at 148 mW (run S2). With M6 at every
       third point and M5 every 2.7 um it reads 2.84% and 2.75% (run S3),
       and on the landing-window grid of row 17 1.60% and 1.36% (run S5).
   * - 11
     - With ``scan_en`` held at 1 in the flow's shift timing, the ICGs
       pass no clock edge, so the shift paths of the W1 to W5 registers
       got no hold repair although sign-off times them.
     - moderate
     - The flow's shift constraints leave ``scan_en`` free. Only sign-off
       holds it at 1.
     - the shift simulation through all twelve chains, which passes on
       the placed and the routed netlists, and sign-off slack in the
       shift mode at SS, TT and FF (run S2, passes).
   * - 12
     - Each macro's clock pins load 50 fF. On a register leaf a BUFx4
       reaches 92 ps of slew against a 60 ps limit and adds about 65 ps to
       that leaf.
     - minor
     - Each macro gets a leaf buffer of its own, sized for the load and
       balanced with the register leaves.
     - the first full layout pass, with a BUFx12f leaf buffer on every
       macro and at most 46 ps of clock slew at a register at SS, and
       the sign-off clocks check (run S2, passes).
   * - 13
     - Channel widths taken from a placement without hold buffers, while
       every macro input needs about five of them at each corner (up to
       1,560 in a quad).
     - minor
     - Channels are sized with the hold buffers included, at least 10 um.
     - congestion map of the first full layout pass after 1,850 hold
       buffers, which kept the 14 um channels and detail-routed without
       violations
   * - 14
     - A core reset shorter than a ring cycle just before the ring
       captures a counter snapshot. If the core reloaded the snapshot
       register or raised its request at once, the ring could capture a
       mix of old and new counts, or take its acknowledge of the old
       snapshot for the new one.
     - moderate
     - After a core reset the snapshot request stays low and the snapshot
       register unchanged for 48 core cycles: 60 ns at 800 MHz and
       51.2 ns at 937.5 MHz, longer than the 43.75 ns and 43.2 ns in which
       the ring can still act on the old request. The ring captures the
       old snapshot whole or not at all.
     - short_reset, with two-cycle core resets at every core phase
       around a snapshot capture (passes)
   * - 15
     - A read reply or write acknowledge that a later node in the chain
       took for a request of its own would never reach the ring master,
       and a reply whose hop count ran out would stop short of it.
     - moderate
     - Replies and acknowledges leave with hop count 7 and are never taken
       by a node. Through the eight-node chain they reach the master with
       the replying node's position as hop count.
     - ring_cfg, with words of every command and hop count passed
       through the node, and reads through a chain of eight nodes, in
       which the node's output is fed back to its input to model the
       later nodes (passes)
   * - 16
     - The grid of row 10 cannot be drawn, because M7's widest shape is
       0.544 um and an 8 um strap is not allowed. With the straps split
       into narrow straps and each bump modelled as one feed point on
       one of them, the placed design drops 4.58% on VDD and
       4.25% on VSS, and sizing the grid alone reached only 4.4% at
       twice the routing overflow.
     - serious
     - Each bump column carries a bundle of 16 interleaved pairs of
       0.544 um straps (8.7 um of metal per net), with 4 pairs midway.
       Each bump is modelled as feed points on every own-net M7 strap
       of its bundle within 4 um of the site. M5 pairs run every
       3.24 um. M6 stays at 8.5% per net over the band, below the 15 to
       20% of row 10, to keep its tracks for the crossbar. The drop is
       now 2.87% on VDD and 2.74% on VSS in the flow's analysis.
     - the flow's drop analysis of the current grid (run). Sign-off ir
       on the routed design read 3.22% and 3.15% (run S2), and 2.84% and
       2.75% on the denser grid (run S3). The bump model of this row is
       replaced by the landing windows of row 17.
   * - 17
     - Each M7 bundle interleaves VDD and VSS straps 0.16 um apart, and no
       layer above M7 is left, so only the bump's landing can join the
       six same-net straps that the bump model of row 16 feeds. At the
       VDD site (20, 20) those straps lie between x = 16.1 and 23.2 um
       with five VSS straps between them, so a landing that touches all
       six shorts the rails. With one strap a bump the drop would be
       about 4.2% on VDD and 4.4% on VSS.
     - serious
     - Under each site a landing window of 24 um on M7 in which every
       strap is the site's net. The other net's straps stop 0.4 um short
       of the window and pass under it on M6. Feed points lie only on the
       straps inside the window, 160 a bump. The flow stops on a window
       that holds M7 of the other net, and a test case with overlapping
       windows checks that.
     - sign-off ir (1.60% VDD, 1.36% VSS), drc and lvs of run S5 and of
       release run 1.0 (runs/s05-landing-windows-signoff.rst,
       runs/release-1.0.rst)
   * - 18
     - The drop budget counted only the macros' 68.6 mA, while each rail
       carries about 211 mA at sign-off's 148 mW. The VDD column at
       x = 100 um is fed only from y = 20 and 100 um, and the margin of
       run S3 (0.16%) was smaller than the 0.15% the drop moved between
       placements of one netlist.
     - serious
     - The budget in the specification counts the logic current. The
       flow's drop analysis runs at the workload's activity from a
       simulation of the placed netlist, and the grid is held to a flow
       figure of at most 2.7%.
     - the flow's drop analysis at the workload, 2.26% and 1.97% in R10
       (runs/r06-r10-landing-windows.rst), beside sign-off ir of S5,
       1.60% and 1.36%
   * - 19
     - The integration notes quoted stale drop figures and gave no net for
       each site. If the chip's bump array had the other parity, every
       source would name the wrong net.
     - minor
     - The integration notes give a table of the sites with their nets,
       the landing window and the drop of the release run.
     - doc/integration.rst, Power, with the drop of S5 that release run
       1.0 repeated
   * - 20
     - The drill's list changes only the D pins of the limit registers,
       but the reply to a ring access has its own copy of the next limit.
       In the S5 netlist the D cones of ``ring_out_data[0]`` and ``[1]``
       (68 and 60 gates) read ``depth_limit`` and ``ring_in_data``, and the
       limit registers' D nets feed nothing else. A DEPTH write of 5 then
       stores 4 but its acknowledge carries 5, and a write of 6 or 9
       carries 6.
     - serious
     - Two more gates: ``ring_out_data[1]/D`` is ANDed with
       ``node1_keep`` and ``ring_out_data[0]/D`` with ``node0_keep``. That
       makes 10 spares and three AND2x2 in the ring's corner, where the two
       nearest islands hold one each, so the third comes from about 20 um
       away (ring clock, 10 ns).
     - equivalence of the ECO netlist with the drilled RTL (passed on the
       first build with spares) and sign-off equiv of ``prf-drill``
       (``runs/d01-d02-drill.rst``). The drill's testbench run checks
       the reply and read-back of DEPTH writes.
   * - 21
     - ``signoff/prf-drill.toml`` gives ``[frozen] start`` as
       ``build/pnr/final.odb``. The router writes that database at schema
       0.139, and OpenROAD, which sign-off uses to read the start, stops
       on it (it reads up to 0.129, tried on the S5 database). The frozen
       check cannot run, so the ECO cannot pass sign-off.
     - serious
     - Give the start as ``build/pnr/final.def``, as the other sign-off
       inputs are given.
     - ``frozen`` of ``prf-drill``, 4 of 4 items passed with the DEF as
       start (``runs/d01-d02-drill.rst``)
   * - 22
     - The drill's sign-off runs the product testbench on the drill's
       RTL. ``tb/prf_tb.sv`` fixes ``QUEUE_DEPTH`` at 6 for the reset value
       and the clamp, and its check after a ring reset expects 6 where the
       drill reads 4. ``eco/drill/eco.mk`` sets ``PRF_DEPTH_LIMIT_MAX=4``,
       which no line of the testbench reads.
     - moderate
     - The testbench takes ``PRF_DEPTH_LIMIT_MAX`` (default 6) for the
       reset value and the clamp, and the drill's design description
       sets it to 4.
     - sign-off bench of ``prf-drill`` (``runs/d01-d02-drill.rst``). The
       drilled RTL fails 10 of the 12 runs with the default range.
   * - 23
     - Only synthesis names are stable. The buffer of ``ring_in_data[2]``
       is ``input12270`` in S5 and ``input12449`` in the 1.1 build, and
       repair removed the synthesis buffer ``_058783_`` that drives the
       core reset in both. Repair also rebuilds cones and swaps like pins
       (856 cones at the clock tree stage of the 1.1 build), so
       ``_053566_/A`` carries ``ring_in_data[2]`` only while no swap puts
       ``_015726_`` there.
     - minor
     - The stage stops on a name that the base lacks (it does). Each
       source is named at a gate that survived, and the ECO's
       equivalence is the judge of the function, since a swapped pin
       gives a wrong but legal list.
     - equivalence of the ECO netlist with the drilled RTL (passed)
   * - 24
     - ``core1_next`` takes the core reset at ``_058780_/Y``, the root of
       its tree (five loads in S5), and step 3 reroutes every changed net
       whole. The root then gets a new branch to
       ``cfg_depth_limit[1]``, while paths from the core reset have only
       0.204 ns of setup slack at SS in S5
       (``g_bank[4].u_queue.seen[5]``).
     - minor
     - Take the reset from the leaf next to the register, the net on
       ``_070513_/C`` (its own reset input), so that only a local net is
       rerouted. The drilled endpoints themselves have room:
       ``cfg_depth_limit[1]/D`` has 1.048 ns of setup at SS and 73 ps of
       hold at FF in S5.
     - the ECO stage's timing at SS and FF, then sign-off slack of
       ``prf-drill`` (``runs/d01-d02-drill.rst``). The list takes the
       resets at ``_070513_/C`` and ``_068042_/B``.
   * - 25
     - The spare checks run on the placed design only. In the 1.1 build
       55 spares had moved after the clock tree stage and 101 after global
       routing (up to 0.92 um), the 184 spare flops and clock gates are not
       ``dont_touch``, and nothing counts the spares of the routed base.
       The test for SLVT matches ``_SL`` only, so a spare swapped to LVT
       passes, though every spare must be RVT.
     - minor
     - The SPARE CELLS sections also run on ``final.def``, compare each
       island's masters with ``SPARE_CELLS`` and fail on any spare that is
       not RVT.
     - ``make check-floorplan-final`` in ``make signoff``, and the own
       case ``spare_flavour`` (one spare inverter swapped to LVT), which
       fails as it must
   * - 26
     - "Every layer below M1" is not a range of layer numbers. In the
       kit's map SDT (88), SLVT (97), LVT (98), BOUNDARY (100) and SRAMVT
       (110) are numbered above M1 (19), so a comparison of layers 1 to 18
       passes a base cell swapped from RVT to LVT, which keeps its outline
       and changes only layer 98.
     - minor
     - The base-layer check names every front-end layer, and compares
       each instance's master as planned. Sign-off's frozen
       ``base_layers`` compares the same cells, so the own check must not
       grow into a copy of it.
     - ``check-base-layers`` (``scripts/check_base_layers.py``) takes its
       layers from the kit's ``asap7.lyp`` and counts every layer that is
       not a metal or via as base, the Vt layers included. It compares
       each instance's master from the DEFs. It fails on a cell moved by
       one site and on an added cell (``make check-base-layers-fails``).
       No case with a base cell swapped to LVT was written.
   * - 27
     - The kit's spare flops (``SDFHx1``, ``DFFASRHQNx1``) have only a
       QN output. A register added from a spare therefore needs a spare
       inverter at its output, and one with a synchronous reset also needs
       a gate at D. The plan counts neither.
     - minor
     - The specification counts an inverter, and for a reset a gate, with
       each spare flop that an ECO uses (Spare cells, Ties and clocks).
     - a review of each change list against the spares left (no check)
   * - 28
     - The outline is locked, and the floorplan check holds the starting
       utilization to 48% within 0.5 points on the 23,803.6 um2 core,
       about 120 um2 of netlist growth over 1.1. Duplicating the 288
       crossbar select bits costs about 105 um2, and synthesis at the
       faster clock upsizes far more, so the check fails, and a higher
       target would also relax the 800 MHz product on the same layout.
     - serious
     - The grade keeps the specification's starting utilization. Repair
       after placement may upsize and is reported as the final
       utilization. A grade that cannot close within it is a listed miss.
     - the floorplan check at every landing (48.42% on 2.0). Trial G1,
       1.1 synthesized at 1.066 ns, failed it at 49.52%
       (``runs/g01-g03-speed-grade.rst``)
   * - 29
     - The locked testbench's open-items list has the single row ``*``,
       so a restructured loop that raised hold a cycle late could be
       listed as a bench error while CI stays green.
     - serious
     - The row stays, as the lock requires. A bench failure on 2.0 is a
       fault of 2.0 unless a line of the specification or interface shows
       otherwise. Nothing is listed under ``prf``, and the release bars
       admit no open item.
     - ``signoff/pending`` lists nothing under ``prf`` or ``prf_937``;
       the release runs of both configurations
   * - 30
     - With the 680 ps request budget kept absolute, the boundary path
       with the issue queue is about 1,166 ps against 1,066 ps, and the
       other three budgets miss by 74 to 92 ps, while both blocks pass
       alone.
     - serious (not adopted)
     - Not adopted. Every block of the core closes to the faster clock,
       so the boundary budgets keep their share of the period (54.4, 50,
       44.8 and 40%), derived in the SDC from the period.
     - sign-off's sdc check of ``prf_937`` and ``prf``
       (``constraints/prf_func.sdc``)
   * - 31
     - The flow's drop was 2.26% at 142.1 mW against the bar of 2.7%. At
       the grade the macros draw 16 x 3.52 mW and the logic about 17%
       more, near 2.65% before the grade's added cells.
     - moderate
     - The drop budget is derived again at the grade's power, with a flow
       bar for each grade, before any change of the grid (specification,
       Drop budget).
     - the flow's drop and sign-off's ir of ``prf_937``
       (``doc/ir_report.rst``)
   * - 32
     - The draft gave the hold budget as "about 426 ps", below the locked
       426.4 ps, and the shared sign-off file held the ``func`` mode at
       1.25 ns, which a grade configuration including it would inherit.
     - minor
     - The SDC derives every budget from the period, and the
       period-dependent settings moved into ``prf.func_800.toml`` and
       ``prf.func_937.toml``.
     - ``signoff validate`` and the sdc check of both configurations
   * - 33
     - The worst SC-AR path into the bank queues runs from the grant
       through ``granted_ports``, the OR of the eight banks and
       ``second_released`` back into every queue's waiting and eligible
       update, 450 ps of buffered wire. The plan does not touch it (trial
       -58.3 ps).
     - serious
     - None in RTL. The shorter rank and select logic left the repair
       room on this path, and it closed at +15.3 ps after the ECO
       rounds. Forming ``second_released`` beside the queues was kept as
       the next fix.
     - routed path classes of G3 (``runs/g01-g03-speed-grade.rst``) and
       sign-off slack of ``prf_937``
   * - 34
     - The arbiter-to-address class (+64.6 ps placed) leaves out the
       hold buffers on the macro inputs, about 150 ps at SS.
     - serious
     - None needed. With the hold buffers in, the class has +164.6 ps
       after the ECO rounds of G3.
     - routed path classes of G3
   * - 35
     - In the FIFO, pop settles near 898 ps and still drives ``tag[0]``,
       both match copies and ``head_entry`` from one net (75 ps in the
       trial). The class would miss by about 40 ps.
     - serious
     - Kept as planned. The class closed at +7.2 ps (routed, after the
       ECO rounds). A one-hot 3:1 select with pop folded into it stays in
       reserve.
     - routed path classes of G3 and sign-off slack of ``prf_937``
   * - 36
     - With ``queued`` as the last select, the pending class has under
       10 ps left against the estimate.
     - moderate
     - None needed: +18.0 ps routed.
     - routed path classes of G3
   * - 37
     - The grant into the crossbar selects has +0.6 ps placed, about
       -9 ps with the clock's variation.
     - moderate
     - None needed: +68.2 ps routed.
     - routed path classes of G3
   * - 38
     - The push now feeds both pop outcomes and one more select level,
       on a port with +2.6 ps in the trial.
     - moderate
     - None needed. The placed 2.0 design read -38.0 ps with ideal clocks
       and the port closed at +21.3 ps after repair.
     - placed and routed path classes of G3 and sign-off's port budgets
       of ``prf_937``
   * - 39
     - The FIFO rewrite may take much of the 120 um2.
     - moderate
     - Measured: synthesis gives 10,771.9 um2 against 10,670.3 for 1.1,
       and the starting utilization is 48.42%.
     - the floorplan check on 2.0
   * - 40
     - With an unknown ``pop`` the 2.0 FIFO goes to X in every register,
       while 1.1 treats X as no pop. With an unknown ``queued`` the 2.0
       pending state takes the no-queue branch and hides the X.
     - minor
     - Not changed. Both signals are known from the first cycle after
       reset in every legal sequence. The conditional form that spreads
       X only where the outcomes differ was synthesized and came out
       45.3 um2 larger (10,817.2 um2), which would take the starting
       utilization over 48.5%. This stays a known difference of
       four-state simulation.
     - ``check-xprop`` on the RTL and on the placed netlist (passes);
       listed in the README
   * - 41
     - The fault patches and the lock-step fault that edit the FIFO must
       follow the new RTL. The re-based ``request_kept_in_reset`` masks
       pop in reset in every select, where 1.1's head bank mux used the
       unmasked pop.
     - minor
     - Re-based with the RTL in one commit. The patch note says how the
       fault was re-based; it keeps requests through reset, which is its
       meaning.
     - sign-off's faults check (12 of 12 caught) and ``make
       lockstep-fails``
   * - 42
     - FIFO next state for both pop outcomes, at every fill level, with a
       push into a full FIFO and a pop.
     - none found
     - Equal to 1.1 for pop 0 and 1.
     - ``make equivalence-release`` and the lock-step seeds
   * - 43
     - Pending state with ``queued`` last, all 32 input combinations.
     - none found
     - Same Boolean function.
     - ``make equivalence-release``
   * - 44
     - Binary rank against the slot position, ranks of 8 to 11, accept
       limit 0, slots freed by a grant in the same cycle, duplicate ranks.
     - none found
     - ``free_before`` is one-hot, so the slot position is its index, and
       a rank of 8 or more matches no slot as it had no one-hot bit.
     - ``make equivalence-release``. The lock-step bench does not count
       ranks of 8 or more.
   * - 45
     - A reset of either domain in mid-traffic, with a pop or push in the
       reset cycle.
     - none found
     - No reset branch changed, and the registers without reset take
       functions equal to 1.1.
     - lock-step seeds (core, ring and both resets)
   * - 46
     - Ring writes of the depth limit and the merge and forward enables
       in mid-traffic.
     - none found
     - The depth limit reaches the changed logic only through the accept
       limit, and the enables act ahead of the changed logic.
     - lock-step seeds (every CTRL and DEPTH value)
   * - 47
     - Forwarding in the request's own cycle, joins and duplicate heads.
     - none found
     - Unchanged logic, reaching the changed functions only through pop
       and ``queued``.
     - lock-step traffic classes "forward same edge", "duplicate same
       edge" and the rest
   * - 48
     - The two assertions that read the changed signals.
     - none found
     - Equal in two-state logic, and different only for an unknown pop
       (row 40).
     - the bench and lock-step runs, with no assertion failure
   * - 49
     - With the bump array 20 um in from the die's corner, the column at
       x = 180 um has no room for its 24 um window on the smaller die, and
       nothing east of x = 151 um touches a window. Each macro draws about
       10.7 mA a rail with its share of the workload, so the band carries
       171 of each rail's 211 mA. Bank 7, fed sideways on M6 from 18.6 um
       away, drops about 23 mV (3.3%) on VDD, and VSS is worse without the
       middle-row VSS site at x = 180 um.
     - serious
     - The array is centred on the derivative's die (first site at 33.312
       and 18.455 um, stated parameters given in the derivative's
       integration notes). The drop budget is derived from the whole macro
       and logic current of each rail (specification, Compact derivative,
       Drop budget). Over the band the M6 pairs sit at every second
       lattice point, for the outer banks' current that crosses the band
       sideways. The grid step refuses a window that reaches past the
       core.
     - the grid's window cases in ``tests/cases/run_cases.tcl`` (past the
       west, south and east edges, and wider than the pitch), run by
       ``make VARIANT=compact check-own`` in CI; on the floorplan that
       trials C4 and C5 share, every case ended as it must, the three
       past-the-edge cases with the grid's refusal. The flow's drop
       analysis read 2.99% on VDD and 3.13% on VSS on trial C2, with M6
       pairs at every third point, and 2.56% and 2.69% on trial C5, with
       pairs at every second point over the band, within the 2.7% bar
       (specification, Compact derivative, Drop budget). Sign-off ir of
       ``prf_compact`` in run S10: pass, 2.05% on VDD and 2.18% on VSS.
   * - 50
     - The same netlist on 85% of the 2.0 die starts at 57.1% against the
       specification's 48%, so the draft relaxed a target. Outside the
       macro halos the rows would hold 52% cells before repair and 58%
       after, so a placement density of 0.52 to 0.55 leaves the placer no
       room.
     - serious
     - The derivative takes the planned queue depth of 4 and keeps 48% and
       1.6 : 1. Its outline follows from its own netlist, with a ring of
       one row and pins of 0.16 um, and is frozen with its RTL. At the
       ports it behaves as the 2.0 RTL under the drill's change list.
     - the floorplan check (48% within 0.5 points), 48.0% on trial C5.
       Sign-off goals ``die_area_um2`` (20,900 to 21,900) and
       ``die_aspect`` (1.58 to 1.62) of ``prf_compact`` pass in run S10,
       on a die of 21,818 um2 at 1.596. ``make lockstep-compact
       VARIANT=compact`` (six seeds of 2,000,000 cycles pass) and
       ``make lockstep-compact-fails VARIANT=compact``
       (``tests/lockstep/README.rst``)
   * - 51
     - The draft's core of 180.3 x 112.0 um gives a die of 20,830 um2, over
       its own maximum of 20,820 um2, and 112.0 um is not a whole number of
       rows.
     - minor
     - Superseded by row 50. The outline is derived from the netlist with
       whole rows and sites, as in 2.0, and the core is 431 rows of 3,446
       sites (specification, Compact derivative, Outline). Trials C2 and
       C3 were built one site short, and C4 corrected it.
     - sign-off goals on die area and aspect of ``prf_compact``, passed
       in run S10
   * - 52
     - The draft said the M7 bundles take a larger share of a narrower
       core, but with one column fewer they take less. VDD keeps 6 of its
       8 sites, not four fifths. The grid step keeps a column while its
       site lies inside the die, so at x = 180 um it would draw a window
       past the core's edge.
     - minor
     - The specification recounts the M7 tracks on the derivative's grid,
       and the derivative's integration notes give each site's net,
       window and current. The window cases of row 49 cover the grid
       step.
     - the specification's recount (Compact derivative, M7 tracks) with
       ``scripts/m7_tracks.py`` on the routed DEF of trial C5: the grid
       blocks 66% of the core width and leaves 950 of 2,908 tracks. The
       derivative's integration notes (Power) give each site's current
       and drop from run S10.
   * - 53
     - A read gate enabled by the signal that drives ``ren_in`` (``|first``
       or ``|second``) waits for the end of the age compare, which closes
       the SC and AR loop with 7.4 ps to spare at 937.5 MHz. A gate needs
       its enable a gate delay and a wire ahead of the macro's pin, so
       every read gate would fail at 937.5 MHz, and leaving them out loses
       most of the read clocks' saving.
     - serious
     - The read gates open on the ``contender`` registers ahead of the age
       compare: copy 0 when any entry contends, copy 1 when two or more
       do. ``ren_in`` stays the exact enable. The oldest contender is
       always first and a second contender always second, so the enables
       equal the reads and cost no saving (specification, Memory clock
       gating, Gates and enables).
     - ``make gate-report`` on trial M1: every read gate's enable +190.3 ps
       or more at SS and 937.5 MHz after routing (+382.4 ps after the
       tree). The lock-step faults ``read_gate_from_other_copy`` (product
       and derivative) and the sign-off fault
       ``tests/cases/faults/read_gate_from_other_copy.patch`` must fail.
   * - 54
     - No locked limit bounds ``power_mw``, so a build that kept the macro
       clocks free-running would still end ``SIGNOFF PASS``.
     - serious (not adopted as proposed)
     - The power targets are the change's own and stay out of the locked
       limits: the specification (Memory clock gating, Power) gives them,
       each release run records ``power_mw`` with ``--record``, and the
       record check then holds later runs to it within 2%. The README's
       table gives each level's figure against its target.
     - ``runs/signoff.csv`` written by the release runs of 4.0; README
       table of release 4.0
   * - 55
     - Idle power "from the project's own power run" would be a second
       power check beside sign-off's.
     - moderate
     - Idle power comes from sign-off configurations on the same layout
       with a bench window of their own (``signoff/prf-idle.toml``,
       ``prf_937-idle.toml``, ``prf_compact-idle.toml``, ``make
       idle-power``), as the shift-power configurations do
       (``doc/idle_power.rst``).
     - the idle configurations on the rebuilt 2.0 and 3.0 layouts (130.6,
       152.7 and 129.6 mW) and on the 4.0 layouts; ``make
       check-idle-bench`` with its two faulty copies
   * - 56
     - The product starts at 48.42% of its frozen core and the floorplan
       check allows 48.50%, about 19 um2 of growth; 48 gates, 16 delayed
       enable registers and 32 forcing gates would take about 21 um2.
     - serious
     - The enables come from existing registers, the shift forcing is one
       inverter a bank, and the bank output registers are left ungated:
       32 gates and their enable logic, checked on the first synthesis.
     - the floorplan check on the first product synthesis with gates:
       start 48.38% (2.0: 48.42%), 48,918 cells and 10,762.2 um2 against
       2.0's 48,980 and 10,771.9 um2; in CI at every landing
   * - 57
     - If the bank output registers were gated, sign-off's shift mode, which
       holds ``scan_en`` at 1 where an ICG passes no edge in the timer,
       would no longer time the chain segments of their 1,024 scan flops.
     - moderate
     - The bank output registers stay on the free-running clock, so
       sign-off's shift mode times them as in 2.0 (specification, Memory
       clock gating, Gates and enables).
     - sign-off slack in shift mode on trials M1 and M2 (pass), and the
       shift simulation through every chain on the final netlists
   * - 58
     - At placement the clocks are ideal, so a gate's enable check shows
       none of the 30 to 40 ps that the gate's earlier clock takes from it.
     - moderate
     - The enable checks are judged after the clock tree and after routing,
       with propagated clocks, at both grades (``make gate-report``).
     - ``make gate-report`` on trial M1 after the tree (+382.4 ps at
       937.5 MHz) and routed (+190.3 ps at 937.5 MHz, +374.3 ps at
       800 MHz), and on trial M2 routed (+374.1 ps at 800 MHz)
