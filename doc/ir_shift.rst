Static IR drop in scan shift
============================

In scan shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` held at 1, as
``constraints/prf_shift.sdc`` sets them. Every clock gate then passes the clock on its test
enable, so all 9,309 scan flops and the 16 macros are clocked on every shift. We measured
power and static drop in this mode for two patterns, each shifted into all twelve chains:

* random fill, from a 32-bit LFSR with seed 1,
* alternating ones and zeros, so that every scan flop toggles on every shift.

The figures below come from run SH1, ``make shift-power`` on the layout of release 1.1
(byte-equal to run S7's), and are estimates, because the macro has a typical-only view. The
same runs on the S5 layout of release 1.0 gave the same power to 0.1 mW and drops within
0.01%.

Method
------

The testbench ``tests/scan/prf_shift_power_tb.sv`` shifts random bits into all chains and
takes each chain's length from the lag at which ``scan_out`` repeats the last 64 bits shifted
in. It finds lengths of 775 and 776, as the chain trace does. The window then opens:

* for random fill at once, because every flop already holds pattern bits (shifts 840 to 967),
* for the alternating pattern once the alternating bits have passed the longest chain
  (shifts 1617 to 1744).

The window is 128 shifts (1,280 ns). Every chain must keep repeating the pattern through the
window, or the run fails.

Sign-off's power and ir checks run on this workload. Its power check takes the workload from
the design's own testbench alone, so the variant ``signoff/prf-shift.toml`` reads a copy of
``design.json`` whose testbench is the shift testbench, with the power mode ``shift`` and the
window from the figures that the testbench prints. The check runs the final netlist without
cell delays, so glitches are not counted. We kept the specification's 3 mW per macro on top
of the macro's own view. The macros are clocked at one eighth of the functional rate in
shift, so the allowance is pessimistic.

A first variant that named the shift testbench as an extra bench was refused with::

    power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...

Results
~------

The limit is the specification's 3% of 0.7 V (21.0 mV) on each rail. Both patterns pass on
both rails.

===========  =====  ==============  ==============
pattern      mW     VDD drop        VSS drop
===========  =====  ==============  ==============
random       64.8   5.00 mV, 0.72%  4.47 mV, 0.64%
alternating  68.8   5.09 mV, 0.73%  4.54 mV, 0.65%
===========  =====  ==============  ==============

Sign-off reads ``68.82 mW on the run pattern=alternating,seed=1, mode shift, corner TT``. The
worst VDD pin is on macro ``g_bank[1].u_bank.g_copy[0].u_sram.u_macro`` for both patterns,
and the worst VSS pin on the first copy of bank 2 (random) or bank 5 (alternating).

Of the 68.8 mW with the alternating pattern, 58.7 mW is the macros (48.0 mW of it the
allowance), 9.3 mW the other cells and 0.8 mW the clock tree. The shift power is less than half
of the functional workload's 149.1 mW, and the drop is less than half of the functional drop
(11.6 mV on VDD, 9.5 mV on VSS). The alternating pattern adds only 4 mW to random fill,
because the macro allowance dominates.

Release 2.0
~~~~~~~~~~~

On the 2.0 layout (run S8) the macros carry the 937.5 MHz grade's allowance of 3.52 mW each,
as ``signoff/prf-shift.toml`` now includes that grade's limits. ``make shift-power`` in the
project's checkout, on a build byte-equal to S8's, gave (the alternating pattern in a run of
its own, ``SHIFT_PATTERNS=alternating``):

===========  =====  ==============  ==============
pattern      mW     VDD drop        VSS drop
===========  =====  ==============  ==============
random       73.0   5.67 mV, 0.81%  5.09 mV, 0.73%
alternating  76.8   5.77 mV, 0.82%  5.16 mV, 0.74%
===========  =====  ==============  ==============

The worst pins are on the first copies of banks 3 (VDD) and 2 (VSS) for both patterns. The 8.2 mW over SH1's
random figure is the added allowance (16 x 0.52 mW) with the cells of the 2.0 layout.

Cross-check
~~~~~------

The flow's own analysis (``flow/shift_ir.tcl``, ``make shift-power-flow``) was run on the
S5 layout only. It simulates the same testbench on the final
netlist, reads the activity over the same window into the router's power and static drop
analysis, and extracts the routed wires as the layout flow does. It also checks the scan
flop outputs: with the alternating pattern all 9,309 toggle on every shift, and with random
fill they toggle 0.494 times per shift on average.

===========  =====  ==============  ==============
pattern      mW     VDD drop        VSS drop
===========  =====  ==============  ==============
random       64.8   7.66 mV, 1.10%  6.63 mV, 0.95%
alternating  68.8   7.76 mV, 1.11%  6.74 mV, 0.96%
===========  =====  ==============  ==============

The power agrees with sign-off's to 0.1 mW. The drop is about 1.5 times sign-off's, with its
worst pins on macros next to sign-off's. We did not trace the difference between the two
grid models.

Not covered
~~~~~------

* The macro memories start unknown in the simulator, so part of the macro read data stays
  unknown in the flow's own analysis and its toggles are not counted there. Each of the 1,024
  read data bits drives one flop input, which scan does not select.
* The capture cycle between shifts, at-speed test and dynamic drop were not analysed.
* ``make shift-power`` repeats the sign-off figures and ``make shift-power-flow`` the
  cross-check. ``make check-shift-power-fails`` shows that a netlist with one chain cut stops
  the shift run, that random activity given as the alternating pattern stops the drop
  analysis, and that a sign-off report without the ir check stops the result lines.
