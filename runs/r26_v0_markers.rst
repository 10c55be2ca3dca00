.. ===========================================================================
.. r26_v0_markers.rst  V0.M1.AUX.3 markers: draws, cause and fix
.. ===========================================================================

==============================================
r26 V0.M1.AUX.3 markers: draws, cause and fix
==============================================

Release run r25 (commit 5befdfc) left two markers of the layout deck's rule
V0.M1.AUX.3 on the base level, in the 36 of 180 windows of 10 um that
sign-off's DRC check drew. The rule marks a V0 whose M1, merged with every
M1 shape that touches it, is not exactly as wide as the V0 on two opposite
sides. Run r26 drew further windows on r25's layouts of both levels, read
the GDS at each marker, changed the layout settings at the cause, rebuilt
the base level and drew windows on the new layouts. Release runs r27 and
r28 built both levels from clean checkouts with the fix; r28 released 1.4.

1 Draws on r25's layouts
========================

Each draw is 'signoff run signoff/LEVEL.toml --only drc --seed N' on r25's
layouts (a clone of commit 5befdfc with r25's build folder), each with its
own --out, pinned to six cores at -j 6. Seed 0 is r25's own sign-off run.
The seeds after it were chosen to cover windows not yet drawn (the draw
favours windows with more signal wire), five a level. scripts/drc_windows.py
places each run's windows on the die's 12 x 15 grid and lists the markers
of the rules that sign-off judges; the markers of the 16 rules that stock
blocks also break are counted by sign-off and not judged. Its full output,
with every window of every draw by column and line, is in
runs/r26_drc_draws.txt.

=============== ==== ======= === =========== ================================================
Level           Seed Windows New Union       Markers of judged rules
=============== ==== ======= === =========== ================================================
pasubio_rx      0    36      36  36 (20.0%)  V0.M1.AUX.3 at (28.75, 75.47), (102.14, 56.84)
pasubio_rx      337  36      33  69 (38.3%)  V0.M1.AUX.3 at (102.14, 56.84)
pasubio_rx      285  36      26  95 (52.8%)  V0.M1.AUX.3 at (105.53, 104.62), (84.79, 106.25)
pasubio_rx      103  36      19  114 (63.3%) none
pasubio_rx      178  36      14  128 (71.1%) V0.M1.AUX.3 at (28.75, 75.47), (102.14, 56.84)
pasubio_rx      25   36      10  138 (76.7%) V0.M1.AUX.3 at (28.75, 75.47)
pasubio_rx_1g25 0    36      36  36 (20.0%)  none
pasubio_rx_1g25 102  36      34  70 (38.9%)  V0.M1.AUX.3 at (45.23, 97.87)
pasubio_rx_1g25 324  36      25  95 (52.8%)  none
pasubio_rx_1g25 349  36      19  114 (63.3%) none
pasubio_rx_1g25 195  36      13  127 (70.6%) none
pasubio_rx_1g25 223  36      10  137 (76.1%) none
=============== ==== ======= === =========== ================================================

So r25's base layout holds at least four marked V0s in 138 of its 180
windows (76.7%), and its grade at least one in 137 (76.1%); every marker is
of V0.M1.AUX.3, and no other judged rule has a marker in any draw. The grade
was not free of the hazard: its seed 0 simply did not draw the window. A
draw took 8 to 23 minutes at -j 6 beside the other runs.

2 Cause
=======

The GDS of r25 was read with the klayout module around each marker: every
V0, M1, V1 and M2 shape within 0.12 um, with the cell or via that holds it.
The router's DEF of each stage was searched for the wires at those places.

scripts/v0_markers.py gives, for each marked V0, the cell, pin and net,
the router's M1 shapes that merge with the pin's M1 there, and the M1's
extent through the V0 with and without them; its output is in
runs/r26_drc_draws.txt.

============== ================ === ======= ======================= ========================
Marker (um)    Cell             Pin Net     Cell M1 at the V0       With the router's M1
============== ================ === ======= ======================= ========================
28.75, 75.47   OAI22x1 _67202_  A2  _31522_ x flush, vertical strip x 18 nm wider each side
102.14, 56.84  AOI21x1 _45011_  A2  _08572_ y flush, horizontal arm y 21 nm lower, 19 higher
105.53, 104.62 OR2x4 _49494_    B   _13618_ y flush, horizontal arm y 20 nm lower and higher
84.79, 106.25  OR2x2 _50313_    B   _02563_ y flush, horizontal arm y 20 nm lower and higher
45.23, 97.87   NOR2xp67 _73299_ A   _05179_ y flush, horizontal arm y 19 nm lower, 21 higher
============== ================ === ======= ======================= ========================

(The last row is the grade's.) In every case the cell's own M1 is exactly
as wide as the V0 across one direction: across a vertical strip, or along
the height of a horizontal arm. The router's shapes make it wider there:

* On the horizontal arms, the router ran an M1 wire of its own across the
  arm, through the V0, between two VIA12s 18 nm above and below the V0;
  the VIA12s' 18 x 22 nm M1 enclosures overlap the arm by 1 to 3 nm. The
  merged M1 then extends past the V0 on all four sides.
* At the OAI22x1 the router drew two M1 wires, one on each side of the
  pin's 18 nm strip and touching it, joined on M2 by VIA12s, so that the
  strip over the V0 reads 54 nm wide.

Every such shape is of the pin's own net, so the router's check finds no
short or spacing fault. All five sets of router shapes are in the DEF after
detailed routing (5_2_route.def) and, line for line, in the DEF after the
power recovery stage (5_3_power.def) and the final DEF.

The signal routing of the flow started at M1 (MIN_ROUTING_LAYER = M1 in
flow/config.mk since the first floorplan), where stock ASAP7 blocks start
at M2. The router then used M1 as a routing layer: r25's base layout held
14,801 M1 wire segments and 593 M1 patches after detailed routing, and
7,268 segments and 10,846 patches after the power recovery stage's
incremental routes. The router's technology has no V0 layer, so it sees a
wire that touches a pin of its own net as a legal connection, and the
layout deck, which knows the V0 under the pin, marks it.

Two tests that the hypotheses of the release record asked for:

* VIA12's 18 x 22 nm M1 enclosure on a horizontal section of a pin over a
  V0: in none of the markers does a VIA12 sit over the V0. In the markers
  on horizontal pin arms, the router's VIA12s stand 18 nm above and below
  the V0 on M1 wires, and their enclosures overlap the arm by 1 and 3 nm;
  the M1 wire between them crosses the arm over the V0. The enclosures
  are part of the merged M1, but only because M1 routing put the vias
  there.
* The power recovery stage's re-access of swapped masters: the wires at
  every marker are identical, line for line, in the DEF after detailed
  routing (5_2_route.def), after the recovery stage (5_3_power.def) and in
  the final DEF. The recovery stage did not draw them.

3 Fix
=====

MIN_ROUTING_LAYER is M2 (flow/config.mk, commit c86694d). The router then
reaches cell pins only by VIA12 access and draws no M1 wire or patch. The
floorplan check expects M2 to M7 (commit 0cfd882), and fails on a copy of
the settings with M1.

The base level was rebuilt from synthesis in 18 min 37 s (layout pinned to
eight cores at eight threads):

======================================= ================ ================
Base level                              r25              r26
======================================= ================ ================
router M1 wire segments, final DEF      7,268            0
router M1 patches, final DEF            10,846           0
router violations after detailed route  0                0
global route overflow                   1 track, 1 edge  1 track, 1 edge
setup core_clk SS after route           +61.7 ps         +114.8 ps
hold core_clk FF after route            +14.2 ps         +13.4 ps
cells after the finish                  48,018           47,974
======================================= ================ ================

Windows were then drawn on the new layouts until each level's draws
covered more than 90% of its 180 windows: the base level's as rebuilt
here, the grade's as release run r27 built it from commit 0cfd882 (r27's
base layout is the same as this rebuild; runs/r27_release_attempt.rst).
Seed 0 is r27's own sign-off run; the other seeds were chosen, from the
layout's own wire counts, to reach new windows. Base draws ran at -j 8 on
eight cores, the grade's at -j 8 and -j 6, at a lower priority than the
release run beside them; each took 6 to 22 minutes.

=============== ======= ======= === =========== =======================
Level           Seed    Windows New Union       Markers of judged rules
=============== ======= ======= === =========== =======================
pasubio_rx      0 (r27) 36      36  36 (20.0%)  none
pasubio_rx      7420    36      35  71 (39.4%)  none
pasubio_rx      1728    36      28  99 (55.0%)  none
pasubio_rx      4645    36      21  120 (66.7%) none
pasubio_rx      18593   36      15  135 (75.0%) none
pasubio_rx      428     36      10  145 (80.6%) none
pasubio_rx      18148   36      6   151 (83.9%) none
pasubio_rx      8909    36      5   156 (86.7%) none
pasubio_rx      110     36      4   160 (88.9%) none
pasubio_rx      454     36      4   164 (91.1%) none
pasubio_rx_1g25 0 (r27) 36      36  36 (20.0%)  none
pasubio_rx_1g25 6521    36      34  70 (38.9%)  none
pasubio_rx_1g25 2313    36      28  98 (54.4%)  none
pasubio_rx_1g25 18016   36      21  119 (66.1%) none
pasubio_rx_1g25 12857   36      14  133 (73.9%) none
pasubio_rx_1g25 11460   36      12  145 (80.6%) none
pasubio_rx_1g25 2008    36      8   153 (85.0%) none
pasubio_rx_1g25 11446   36      6   159 (88.3%) none
pasubio_rx_1g25 1278    36      4   163 (90.6%) none
=============== ======= ======= === =========== =======================

The draws on the new layouts covered 164 of the base level's 180 windows
(91.1%) and 163 of the grade's (90.6%), and found no marker of
V0.M1.AUX.3 nor of any other judged rule. The deck's 13 rules that stock
blocks also break gave 24,400 to 27,100 markers a draw (16 such rules and
23,700 to 26,600 markers before the fix), and sign-off does not judge
them. The router's check is clean on both
layouts (0 violations after detailed routing and after each incremental
route of the power recovery stage). r27's seed 0 run of the base level
failed only on the pending row of the markers, which had nothing left to
fail under it (runs/r27_release_attempt.rst).

What stays open: 16 of the base level's windows and 17 of the grade's were
drawn by no run after the fix. They hold the fewest signal wire shapes
(0 to 2,151 at the base level and 0 to 1,041 at the grade, against a
median of about 12,000 a window), over the memory column, the queue memory
in the south-east corner and the die's corners, where the draw rarely
goes. The cause, M1 routing, is gone from the whole
layout, not only from the windows drawn: the final DEFs hold no M1 wire
or patch of the router at either level (sign-off's M1 wire length is 0 um
at both).

4 Hand-off SDC read-back (views_sdc_readback)
=============================================

make views of r25 read the base level's hand-off shift SDC back on the
hand-off netlist and SPEF and got shift-mode setup at SS of 1.331096 ns
against sign-off's 1.329755 ns, 1.341 ps apart against the check's 1.0 ps.

The hand-off SPEF and sign-off's SS.spef of r25 are the same file but for
the date line, so parasitics are not the cause. The worst shift path at SS
runs from input lane_rst_n1, whose budget is set against the sign-off
helper's mean clock arrival. The helper resolves that mean to a reference
pin: in each corner's own session, the register whose latency midway
between early and late is nearest that corner's mean. Sign-off's SS
session named u_lane1.u_search.tracker_offset[15][6], with a late arrival
of 201.9 ps. The hand-off SDC must name one pin for all three corners, and
flow/views_sdc.tcl chose the register nearest the mean at every corner,
u_regs.write_word[0], within 0.101 ps of each mean, but with a late
arrival of 200.5 ps. Two registers equally near the mean can differ in
their early and late arrivals; the 1.4 ps between the two late arrivals
moved every shift-mode input budget at SS.

flow/views_sdc.tcl now works out, at each corner, the register that the
helper names there, and writes the register whose early and late arrivals
lie nearest to those of that choice at every corner (commit c15050a). Its
notes in the SDC name the helper's registers; for r25's layout they match
the reference pins of sign-off's reports (ctl_clk u_regs.axi_rdata[13] and
core_clk u_pix_fifo.pix_sof at SS). Read back on r25's base views
(make views-sdc views-sdc-check with r25's hand-off SPEF, DEF and netlist):

====== ====== ====== ============ ============ ==============
mode   corner check  read-back ns sign-off ns  difference ps
====== ====== ====== ============ ============ ==============
func   SS     setup  0.048694     0.048694     +0.000
func   SS     hold   0.045154     0.045154     -0.000
func   TT     setup  0.194384     0.194110     +0.274
func   TT     hold   0.025555     0.025347     +0.208
func   FF     setup  0.256550     0.257107     -0.557
func   FF     hold   0.013780     0.013780     -0.000
shift  SS     setup  1.328995     1.329755     -0.760
shift  SS     hold   0.045154     0.045154     -0.000
shift  TT     setup  2.072459     2.072460     -0.001
shift  TT     hold   0.027094     0.027094     -0.000
shift  FF     setup  2.154415     2.154415     -0.000
shift  FF     hold   0.013780     0.013780     -0.000
====== ====== ====== ============ ============ ==============

Every difference is within the check's 1.0 ps, which is unchanged. What
remains is the gap between one pin and three corners' own choices: for
scan_clk the best register lies within 1.143 ps of the helper's registers'
early and late arrivals at every corner, for core_clk within 0.530 ps and
for ctl_clk within 0.219 ps. A layout on which no register comes within
1.0 ps at every corner can still read back more than 1.0 ps apart on a
port path, and the clock pessimism removed between the reference and a
capture register also differs with the reference. Release run r28's base
layout is such a case: its core_clk reference lies within 1.005 ps of each
corner's own register, and functional setup at FF reads back 1.056 ps off
(runs/r28_release.rst), so views_sdc_readback stays listed with the
check's tolerance unchanged.
