Idle power
==========

The block is idle when both clocks run, both domains are out of reset and the core holds the
ring's settings, while no request, writeback or ring word arrives. Every macro clock pin still
sees the core clock in 2.0 and 3.0, so idle power is close to the workload's. We measure it with
sign-off's own power check on the signed-off layout, with a testbench of its own in place of the
functional one.

Workload
--------

The testbench ``tests/power/prf_idle_tb.sv`` holds both resets, releases the ring reset after
four ring cycles and the core reset 16 core cycles later, and waits for ``hold`` to fall on all
twelve ports. That happens at E53, as the interface document gives it. The window then opens at
the next falling edge of ``clk`` and lasts 4,000 core cycles, in which every request, writeback
and ring input stays low. The testbench prints the window as the figures
``idle_window_start_ns`` and ``idle_window_end_ns``, and it fails in these cases:

* ``hold`` is not low on every port 200 core cycles after the core reset ends,
* ``opnd_valid`` or ``hold`` is sampled high at a core edge in the window,
* ``ring_out_valid`` is sampled high at a ring edge in the window.

The clock period comes from ``+period_ns``, so the same testbench serves both grades.

Sign-off configurations
-----------------------

The power check takes its workload from the design file's testbench alone, so each level reads
a copy of its design file whose testbench is the idle one, as the shift-power configurations do.
``make idle-power`` writes the copies and runs the power check of each level on the layout of the
build folder, one run at a time. ``make check-idle-bench`` runs the testbench on the RTL at each
level's period, and on two RTL copies that must fail: one whose core never takes the settings
(``tests/cases/power/settings_never_taken.sed``) and one that returns an operand on port 4 with
no request (``tests/cases/power/operand_while_idle.sed``).

===============  =================================  =======================  ===================================
level            configuration                      design file              command
===============  =================================  =======================  ===================================
``prf``          ``signoff/prf-idle.toml``          ``design.json``          ``make idle-power``
``prf_937``      ``signoff/prf_937-idle.toml``      ``design_937.json``      ``make idle-power``
``prf_compact``  ``signoff/prf_compact-idle.toml``  ``design_compact.json``  ``make idle-power VARIANT=compact``
===============  =================================  =======================  ===================================

A saved layout is judged with ``-D layout=``, ``-D tech=`` and ``-D synth=`` pointing at its
build folder, and ``-D idle_design=`` at the design file's copy.

Released layouts
----------------

We ran the three configurations on the layouts of release 2.0 (commit ``965b55c``) and of the
compact derivative's release 3.0 (commit ``f717860``), built from their own checkouts. The
figures are estimates, because the macro has a typical-only view, and they include the
specification's allowance per macro (3 mW, and 3.52 mW at 937.5 MHz) on top of that view.

==========================  ===========  ===============  ===================
figure (mW)                 ``prf`` 2.0  ``prf_937`` 2.0  ``prf_compact`` 3.0
==========================  ===========  ===============  ===================
``power_mw``                130.57       152.73           129.61
``macro_power_mw``          118.93       139.13           118.93
``clock_power_mw``          3.71         4.34             3.61
``sequential_power_mw``     7.61         8.92             7.02
``combinational_power_mw``  0.33         0.34             0.05
``internal_power_mw``       77.56        90.94            77.03
``switching_power_mw``      2.67         3.12             2.47
``leakage_power_mw``        2.34         2.34             2.10
==========================  ===========  ===============  ===================

Sign-off reads ``130.6 mW on the run window_cycles=4000, mode func, corner TT`` for ``prf``,
with the activity of 100% of 295,618 pins. Idle power is 88% of the 148.1 mW that sign-off
measured for ``prf`` at the workload. The macros take 118.9 mW of it: 68.9 mW from the clock
edges on their 32 pins, 48 mW of allowance and about 2 mW of leakage. The logic idles at about
11.7 mW, most of it in the clock tree and the registers' clock pins, since the snapshot
transfers to the ring are the only activity.

Release 4.0
-----------

With the macro clocks gated, the macros draw only their allowance and leakage when idle. The
same configurations on the layouts of trials M1 (product) and M2 (derivative), whose final DEFs
are byte-equal to those of the release runs S13 (product) and S12 (derivative):

==========================  ===========  ===============  ===================
figure (mW)                 ``prf`` 4.0  ``prf_937`` 4.0  ``prf_compact`` 4.0
==========================  ===========  ===============  ===================
``power_mw``                61.36        71.57            60.34
``macro_power_mw``          50.06        58.38            50.06
``clock_power_mw``          3.34         3.91             3.19
``sequential_power_mw``     7.61         8.92             7.02
``combinational_power_mw``  0.35         0.36             0.07
``internal_power_mw``       8.64         10.12            8.05
``switching_power_mw``      2.35         2.76             2.18
``leakage_power_mw``        2.37         2.37             2.12
==========================  ===========  ===============  ===================
