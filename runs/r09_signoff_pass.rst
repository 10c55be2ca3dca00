.. ===========================================================================
.. r09_signoff_pass.rst  Sign-off pass on the layout of commit e8f9aca
.. ===========================================================================

==========================================
r09 Sign-off pass
==========================================

After r08, gate-level runs from seed 2 failed in two runs. In murphi_cases
the stale-lock case of the protocol model let beats leave from an alignment
on a stopped lane's old marker record, and the RTL now refuses an alignment
whose marker numbers spread over more than three. In wake_skew the
scoreboard had dropped the matching choice of alignment point once its list
of 400 choices filled, and the bench now checks the counters after every
wake. The CI run on a clean clone then showed the lockup latches and scan
port buffers without supply connections at placement, since stitching runs
after the grid's global connection, and the stitch now connects them.

The block was synthesized and taken to GDS again from commit e8f9aca, and
the whole sign-off ran with --record. Its verdict is SIGNOFF PASS, with 28
checks passed and frozen, antenna, rebuilt, levels, faults and record not
applicable. The run wrote runs/signoff.csv, and a short excerpt of its
report, made by scripts/report_excerpt.py, stands beside this record.

The slack of each mode and corner, in ns, is given below.

======= ======= ======= =======
Mode    Corner  Setup   Hold
======= ======= ======= =======
func    SS      0.097   0.033
func    TT      0.230   0.025
func    FF      0.284   0.014
shift   SS      1.955   0.043
shift   TT      2.084   0.026
shift   FF      2.156   0.014
======= ======= ======= =======

The other figures, with those of the project's own checks on the same
layout, are given below.

============================== ==================== ========================
Figure                         Value                Source
============================== ==================== ========================
Die                            114.21 x 148.47 um,  sign-off placement
                               16,957 um2
Placed cells                   48,689               sign-off placement
Cell area                      6,507 um2            sign-off placement
Utilization, start and end     53.88%, 55.25%       own check
Static IR drop, VDD and VSS    2.27%, 2.20%         sign-off ir
Power of the workload          64.5 mW              sign-off power
Router violations, DRC         0, 0                 sign-off routing, drc
Hold-buffer area               100.2 um2, 1.54%     own check
Insertion delay, worst         181.8 ps, core_clk   own check, SS
Skew, worst domain             26.0 ps, lane_clk3   own check, SS
Clock skew, sign-off figure    48.5 ps              sign-off clocks
SLVT share                     4.39%                own check
Scan chains                    16, 6,375 flops, 0   own scan simulation
                               broken
Mutants, all and control       86.7%, 100%          sign-off mutants
Coverage, lines and branches   99.7%, 99.6%         sign-off coverage
============================== ==================== ========================

The hold cells by class are 10.7 um2 on PHY inputs, 70.4 um2 on memory
inputs, 1.3 um2 on east outputs, 0.1 um2 on core to ctl paths, 17.0 um2 on
scan shift and 0.7 um2 in the reserve, each within its budget. The worst
setup path starts at pix_ready, whose 355 ps input delay leaves the output
FIFO's count register 97 ps. The worst hold slack, +13.6 ps at FF in both
modes, is the thinnest margin.

Clock skew figures
------------------

The two skew figures of this run count different sinks, arrivals and
modes, so they differ on the same layout. Both are read from the r09 layout
and stay within the specification's 80 ps.

============ ============================== ============================== ========
Figure       Sinks                          Arrival and mode               Worst
============ ============================== ============================== ========
own check    edge-triggered flip-flops and  late rising arrival with OCV,  26.0 ps,
(26.0 ps)    memory clock pins, per         functional mode only, each     lane_clk3,
             functional clock; lockup       clock its own domain, SS, TT   SS
             latches and clock gates left   and FF
             out
sign-off     register clock pins, lockup    midpoint of early and late     48.5 ps,
(48.5 ps)    latches in; memories and       arrival, every clock of both   scan_clk,
             clock gates left out           modes, SS, TT and FF; in shift shift, SS
                                            mode scan_clk spans all six
                                            trees as one clock
============ ============================== ============================== ========

Read per domain from sign-off's sink arrivals (timing sta.tsv of each mode
and corner), the functional domains spread by at most 16.9 ps (lane_clk3,
SS), core_clk by 13.4 ps and ctl_clk by 9.0 ps. The 48.5 ps is the spread
of scan_clk in shift mode, from lockup latch scan_lockup_5_45 in lane 1's
tree (127.4 ps) to scan_lockup_9_72 on the ctl_clk tree (175.9 ps), which
is the difference of insertion between the lane trees and the ctl_clk tree
and is absorbed by the lockup latches. The own check's larger functional
figure comes from the memory clock pins, which it counts and sign-off does
not, and from taking the late arrival instead of the midpoint.
