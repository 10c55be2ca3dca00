.. ===========================================================================
.. r11_phase_tolerance.rst  Layout with the core to ctl phase tolerance
.. ===========================================================================

=============================================
r11 Layout with the core to ctl phase tolerance
=============================================

The constraints had left out the 10 ps by which core_clk and ctl_clk may
reach their ports apart, which the specification adds to the uncertainty of
every path between the two domains. With the four inter-clock uncertainties
added, sign-off's slack check alone was first run on the r09 layout. Setup
was unchanged, and the worst hold fell from +13.6 ps to +7.9 ps at FF, on
scan_in[7] into a control register's scan input, which now carries 20 ps of
hold uncertainty.

The block was then laid out again from the same RTL with the new
constraints, at the layout's pinned thread count of 8 (a run at 4 threads
gave the same cell count, 48,156, and the same figures), and the whole
sign-off ran without --record. Its verdict was SIGNOFF PASS, 29 checks
passed.

======================== ============ ============
Figure                   r09          r11
======================== ============ ============
setup, func SS           +96.8 ps     +109.8 ps
hold, worst              +13.6 ps     +2.3 ps
hold, func FF            +13.6 ps     +6.7 ps
standard cells (flow)    48,689       48,156
======================== ============ ============

The worst hold, +2.3 ps at FF in shift mode, is on lane 0's flush
acknowledgment into the first stage of its core synchronizer, a path that
the functional constraints do not time for hold and that only shift mode
sees. It met, so nothing was changed for it.
