.. ===========================================================================
.. r12_held_realignment.rst  Layout of the held realignment RTL
.. ===========================================================================

======================================
r12 Layout of the held realignment RTL
======================================

The deskew controller now holds a realignment cause seen during the flush
release (specification, section 6), and the RTL carries the crossing
assertions, which synthesis does not read. The block was synthesized and
laid out again, and the whole sign-off ran without --record. Its verdict
was SIGNOFF FAIL, with 27 checks passed and two failed.

The check electrical failed on one net at SS in both modes::

    fail slew/func/SS: 2 pins over; worst u_regs.int_enable[1]$_DFFE_PP_/SI
         0.3375 ns (at most 0.32), scan_in_buffer_14/Y 0.3359 ns (at most 0.32)

The net runs from the input buffer of scan_in[14] to the first flop of
chain 14. The flow's final report showed the same two violators (348 ps at
its own corner setting), so repair had judged the net on estimated wires
and the routed net came out about 5% slower. The flow now keeps a 10% slew
margin in repair, and a layout rebuilt with it showed no slew violator in
the flow's final report (worst slew slack +19.5 ps).

The check record failed because setup slack moved from the recorded
+96.8 ps to +75.0 ps, beyond 2% of the period. The worst setup path moved
with the new placement, and the release run records the new figures.

======================== ============ ============
Figure                   r11          r12
======================== ============ ============
setup, func SS           +109.8 ps    +75.0 ps
hold, worst              +2.3 ps      +7.9 ps
placed cells             48,156       48,349
slew violators           0            2
======================== ============ ============
