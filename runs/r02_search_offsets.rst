.. ===========================================================================
.. r02_search_offsets.rst  Choice of SEARCH_OFFSETS from the cell counts
.. ===========================================================================

=====================================
r02 Choice of SEARCH_OFFSETS
=====================================

SEARCH_OFFSETS is set so that the placed count, with clock, repair and hold
buffers, comes nearest 48,000 cells. The RTL was synthesized at three more
values with the same script, and the value chosen was placed.

The synthesized counts are given below.

================ =========== ============ =================================
SEARCH_OFFSETS   Cells       Flip-flops   Schedule length B
================ =========== ============ =================================
22               38,087      6,217        6 blocks
24               39,910      6,269        6 blocks
27               41,508      6,321        5 blocks
33               48,385      6,473        4 blocks
================ =========== ============ =================================

Each offset costs about 920 cells over the four lanes. Placement at 27
offsets, on an outline sized anew for 54%, held 44,418 standard cells, 6%
over the synthesized count, as at 33. The clock trees of six domains, the
repair after them and the hold buffers of the specification's budget are
expected to add 3,000 to 4,000 cells, which brings 27 offsets to about
47,500 to 48,500 placed cells. Values of 26 and 28 land about 900 cells
lower and higher. 27 was chosen. Its schedule spans five blocks with only
three idle tests, and the lock bound is 10 blocks at LOCK_COUNT 6.

Whether the estimate of the buffers holds is open until the first routed
layout, whose placed count is recorded in its own run.
