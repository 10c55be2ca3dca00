.. ===========================================================================
.. r08_signoff_final.rst  Whole sign-off run on the frozen RTL
.. ===========================================================================

=======================================
r08 Whole sign-off run on the frozen RTL
=======================================

The block was synthesized from the frozen RTL at commit bace1f1 and taken
through the committed flow to GDS (2 min 42 s for the layout on 8 threads),
and the whole sign-off ran on it. Every check passed but the mutant score,
which stood in signoff/pending, and the run record, which had not been
written yet.
The verdict is SIGNOFF OPEN.

The slack of each mode and corner, in ns, is given below.

======= ======= ======= =======
Mode    Corner  Setup   Hold
======= ======= ======= =======
func    SS      0.142   0.032
func    TT      0.248   0.020
func    FF      0.290   0.013
shift   SS      2.035   0.047
shift   TT      2.129   0.024
shift   FF      2.181   0.005
======= ======= ======= =======

The other figures of the run are given below, with those of the project's
own checks on the same layout.

============================== ==================== ========================
Figure                         Value                Source
============================== ==================== ========================
Placed cells                   47,798               sign-off placement
Cell area                      6,500 um2            sign-off placement
Utilization, start and end     53.84%, 55.09%       own check
Static IR drop, VDD            2.26% (15.9 mV)      sign-off ir
Power of the workload          64.4 mW              sign-off power
Router violations, DRC         0, 0                 sign-off routing, drc
Hold-buffer area               94.4 um2, 1.45%      own check
Insertion delay, worst         185.7 ps, core_clk   own check, SS
Skew, worst domain             22.8 ps, lane_clk3   own check, SS
Clock slew, worst              26.4 ps              sign-off clocks
SLVT share                     3.37%                own check
Scan chains                    16, 6,374 flops, 0   own scan simulation
                               broken
Mutants, all and control       73.3%, 90%           sign-off mutants
Coverage, lines and branches   99.7%, 99.6%         sign-off coverage
============================== ==================== ========================

The hold cells by class of the hold budget are 8.8 um2 on PHY inputs,
65.7 um2 on memory inputs, 1.9 um2 on east outputs, 0.1 um2 on core to ctl
paths, 16.5 um2 on scan shift and 1.5 um2 in the reserve, each within its
budget. The worst hold slack, +5.0 ps in shift mode at FF, is the
thinnest margin of the layout.
