.. ===========================================================================
.. r06_first_signoff.rst  First whole sign-off run, 27 offsets
.. ===========================================================================

=====================================
r06 First whole sign-off run
=====================================

The first whole sign-off ran on the routed layout at 27 offsets (r04), in
both modes at SS, TT and FF, while the RTL was already moving to 29
offsets. Its verdict was SIGNOFF FAIL.

The failing items are given below with their cause.

================= =========================================== ==================================
Check             Report line                                 Cause
================= =========================================== ==================================
ir                drop/VDD 5.314 % (at most 3), 37.2 mV at    feed rows midway between M8
                  u_fifo3.u_mem_hi.u_macro (74.54, 17.76)     straps, current along thin M9
ir                drop/VSS 4.4259 %                           the same
rtl               828 of 6321 registers' next states differ   layout older than the RTL at 29
sdc               scan_in, scan_out: no [[timing.port]]       no budget given in func mode
                  gives input_ns
gatesim           synth/test=regs fails from seed3, counter   reference model closed a line at
                  14 reads 2, model gives 1                   its last beat, the RTL at LINE_END
gatesim           test=murphi_cases fails from seed3,         trimming in the first release
                  counter 5 reads 1, expected 0               cycle on a stale lane level
bench, coverage   test=resets, a string printed as a number   bench message, since mended
record            runs/signoff.csv has no row                 first run
================= =========================================== ==================================

Timing passed in both modes at every corner, with the worst setup slack
+124.6 ps (func, SS) and the worst hold slack +6.4 ps (shift, FF). DRC,
LVS, routing, clocks and electrical passed. The power of the workload was
64.5 mW, of which 55.2 mW are the memories (their Liberty power with the
specification's 2.0 and 3.5 mW added).

The fixes that followed are the upper grid at half the pitch (r07), a
budget for the scan ports in functional mode, the reference model's line
rule written into the specification, and trimming from the second cycle of
the release.
