.. ===========================================================================
.. r04_first_route.rst  First pass from scan to GDS
.. ===========================================================================

==================================
r04 First pass from scan to GDS
==================================

The placed block of r03 was taken through scan stitching, clock trees,
global and detailed routing, fill and the GDS merge. The first clock-tree
runs kept the lane regions of the floorplan up to routing.

The first attempt failed on the lane regions. The legalizer keeps every cell
that does not belong to a region's group out of that region, so all lane
clock buffers and every repair buffer of lane logic landed in the channels
between the memory pairs. Clock leaves grew to 60 um, clock slew reached
66 ps at the typical corner (the sign-off limit on ASAP7 is 60 ps), and
global routing overflowed by 2,526 tracks. The regions now end after
placement, which the floorplan check reads, and the lockup latches join
their lane's group. Lane skew fell to 2 to 4 ps and the overflow to about
50 tracks. A smaller routing reserve on M6, the only horizontal layer over
the memory column, removed the rest.

The figures of each stage are given below, worst over all clocks. Hold is
repaired from the clock-tree stage on.

=========== =================== ===================== ======== ===== ======= ===========
Stage       Setup SS / FF (ps)  Hold SS / TT / FF     Overflow DRC   Cells   Hold cells
=========== =================== ===================== ======== ===== ======= ===========
place       +25.9 / +254        +45.3 / +12.6 / -7.9  --       --    44,566  0 um2
cts         +61.2 / +245        +31.1 / +25.8 / +15.0 --       --    45,791  56.0 um2
grt         +96.4 / +272        +38.3 / +26.7 / +14.9 0        --    46,090  79.9 um2
route       +102.4 / +285       +24.6 / +15.8 / +10.1 0        0     46,090  79.9 um2
=========== =================== ===================== ======== ===== ======= ===========

A sign-off run of the slack, electrical and clock groups on this layout
passed all three, with setup +107 ps and hold +5.8 ps, insertion delay
171 ps, skew 48 ps and clock slew 25 ps. Its hold margin is 4 ps thinner
than the flow's. The other groups were not run on this layout.

The project's own checks, run on a copy of this layout, gave 1.51% of cell
area in hold cells (95.5 um2 by their classes, against 8%), insertion delay
at most 186.6 ps at SS, skew at most 31.7 ps, an SLVT share of 0.5% and all
16 chains shifting correctly. The placed count of 46,090 standard cells is
below the 48,000 planned, because the clock trees and hold repair added
1,760 cells where 3,000 to 4,000 were expected (r02).
