.. ===========================================================================
.. r05_search_offsets_29.rst  SEARCH_OFFSETS set again from the routed count
.. ===========================================================================

=================================================
r05 SEARCH_OFFSETS set from the routed cell count
=================================================

The first routed layout at 27 offsets (r04) held 46,090 cells with its
clock trees and hold buffers, 1,900 below the 48,000 planned, because the
trees and hold repair added 1,760 cells where 3,000 to 4,000 had been
expected. Each offset adds about 920 cells after synthesis and about 950
after layout, so 29 offsets were synthesized and taken through routing in a
trial folder with the same flow.

The counts are given below.

================ ============ ============ ============= ==================
SEARCH_OFFSETS   Synthesis    Flip-flops   Routed cells  core_clk setup SS
================ ============ ============ ============= ==================
27 (r04)         41,430       6,321        46,090        +102.4 ps
29               43,222       6,373        47,923        +142.2 ps
================ ============ ============ ============= ==================

The routed count at 29 offsets is the nearest to 48,000, so SEARCH_OFFSETS
is now 29. The schedule still spans five blocks, so the lock bound stays at
10 blocks at LOCK_COUNT 6, and the confirm trackers grow from 15 to 16 a
lane. The outline was sized again for 54% (die 114.21 x 148.47 um). The
testbench passed every run at the new value. Hold repair added 91.6 um2 of
delay cells in the trial, and the router left no violations.
