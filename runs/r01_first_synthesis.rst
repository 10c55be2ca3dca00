.. ===========================================================================
.. r01_first_synthesis.rst  First full synthesis and placement at 33 offsets
.. ===========================================================================

=============================================
r01 First synthesis and placement, 33 offsets
=============================================

The first synthesis took the whole RTL at the planned SEARCH_OFFSETS of 33,
flat, at the slow corner with LVT and RVT cells, registers kept and only
flip-flops that have a scan twin. It was then placed on the designed
floorplan with the scan flip-flops swapped in.

The counts are given below.

===================================== =============
Figure                                Value
===================================== =============
Cells after synthesis                 48,385
Flip-flops                            6,473
Area after synthesis                  8,686 um2 (6,163 um2 of cells)
Standard cells after placement        51,174
SLVT share after placement            8.6%
Utilization, start and end            53.95%, 54.96%
core_clk setup slack, SS              +45.6 ps
ctl_clk setup slack, SS               +329.4 ps
lane_clk0 to 3 setup slack, SS        +606 to +714 ps
===================================== =============

The four rx_lane instances held about 33,300 of the cells (8,320 each with
their hierarchy kept), so the lane logic west of the memory column placed at
56% density against 28% in the core area. Timing was met with margin.

The placed count, before clock trees and hold repair, was already 3,000
above the 48,000 cells that the specification plans, so SEARCH_OFFSETS had
to come down (r02).
