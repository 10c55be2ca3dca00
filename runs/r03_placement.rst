.. ===========================================================================
.. r03_placement.rst  Main flow through placement at 27 offsets
.. ===========================================================================

=========================================
r03 Main flow through placement
=========================================

The netlist at SEARCH_OFFSETS 27 (41,430 cells, 6,321 flip-flops) was placed
by the committed flow on an outline of 112.97 x 146.86 um (core 110.81 x
143.91 um), sized by the die script for 54% with every flip-flop counted as
its scan cell. The floorplan check passed on every item.

The slow-corner slack after detailed placement, with placement parasitics,
ideal clocks and the flow's constraints, is given below.

=========== ============ ==================
Clock       Setup slack  Share of period
=========== ============ ==================
core_clk    +34.9 ps     3.9%
ctl_clk     +212.0 ps    11.9%
lane_clk0   +264.9 ps    8.9%
lane_clk1   +372.5 ps    12.6%
lane_clk2   +371.5 ps    12.5%
lane_clk3   +340.1 ps    11.5%
=========== ============ ==================

The worst core_clk paths run from the second stage of each lane's write
pointer synchronizer through the Gray decode and the distance compare into
the deskew controller's registered lane tests, 13 to 15 cells deep::

    PATH     34.9 u_fifo2.u_sync_write.stage2[6]$_DFF_P_/QN -> u_deskew.lane_available[2]$_DFF_P_/D
    PATH     37.2 u_fifo0.u_sync_write.stage2[6]$_DFF_P_/QN -> u_deskew.lane_over_half[0]$_DFF_P_/D
    PATH     88.6 u_parser.rect_w[0]$_DFF_P_/QN -> u_region.desc_in_valid$_DFF_P_/D
    PATH     90.2 pix_ready -> u_pix_fifo.count[2]$_DFF_P_/D

Utilization was 53.76% at the start of placement and 54.97% at the end.
The west part, with the lane logic, places denser than the core area east of
the memory column, which the layout picture shows. Nothing in these figures
called for an RTL change. Clock trees, routing and hold are not part of this
run.
