Shift-mode power and drop (SH1)
===============================

Release 1.0 left the power and drop of the scan shift mode unmeasured. The
sign-off command's power check takes its workload from the design's own
testbench only. A variant that named a shift testbench as an extra bench
was refused, because ``power.workload`` must be one of the bench's runs.
``signoff/prf-shift.toml`` therefore reads a copy of ``design.json`` whose
testbench is ``tests/scan/prf_shift_power_tb.sv``, with ``[power] mode =
"shift"`` and the window that the testbench prints. ``make shift-power``
writes that copy and runs ``--only power,ir`` once for each pattern.

SH1 is ``make shift-power JOBS=3`` in the project's checkout on the first
layout build of 1.1, byte-equal to S7's. It took 48 min for both patterns.

::

    SIGNOFF SHIFT random      VDD  power   64.8 mW  worst drop  5.00 mV  0.715% (limit 3%)  pass at g_bank[1].u_bank.g_copy[0].u_sram.u_macro
    SIGNOFF SHIFT random      VSS  power   64.8 mW  worst drop  4.47 mV  0.638% (limit 3%)  pass at g_bank[2].u_bank.g_copy[0].u_sram.u_macro
    SIGNOFF SHIFT alternating VDD  power   68.8 mW  worst drop  5.09 mV  0.727% (limit 3%)  pass at g_bank[1].u_bank.g_copy[0].u_sram.u_macro
    SIGNOFF SHIFT alternating VSS  power   68.8 mW  worst drop  4.54 mV  0.648% (limit 3%)  pass at g_bank[5].u_bank.g_copy[0].u_sram.u_macro

The same runs on the S5 layout gave 64.8 and 68.8 mW and drops within
0.01% of these. Both patterns are far inside the 3% limit, because 48 mW
of the 68.8 mW is the specification's allowance of 3 mW a macro, which
stands for the functional rate and is kept at the eight times slower
shift clock. ``doc/ir_shift.rst`` gives the method, the flow's own
cross-check on S5 (same power, about 1.5 times the drop, not traced) and
what was not covered: capture cycles, at-speed test and dynamic drop.
``make check-shift-power-fails``, run on the S5 layout and not repeated
on 1.1, showed the checks failing on a cut chain, on random activity given
as the alternating pattern and on a report without its ir check.
