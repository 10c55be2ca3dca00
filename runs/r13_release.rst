.. ===========================================================================
.. r13_release.rst  Release 1.0 from a clean checkout
.. ===========================================================================

==========================================
r13 Release 1.0 from a clean checkout
==========================================

Commit 6fc8b3d was cloned into a new folder with an empty build folder, and
``make signoff SIGNOFF_ARGS=--record`` and ``make views`` ran there one after
the other. make signoff synthesized the block, took it to GDS with the
layout pinned at 8 threads, compared the feed points, ran the whole
sign-off with --record and then the project's own checks and their bad
cases. It took 1,253 s, and make views took 817 s. The run renewed
runs/signoff.csv, and runs/r13_signoff_excerpt.txt, made by
scripts/report_excerpt.py from the run's log, holds the verdict lines and
the worst paths. The layout pictures in runs/pictures come from this run.

1 Sign-off
==========

The verdict is SIGNOFF PASS, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable. The worst slack and its
path for each mode and corner are given below.

======= ======= ============ ============ ==================================================
Mode    Corner  Setup (ps)   Hold (ps)    Worst path, setup / hold
======= ======= ============ ============ ==================================================
func    SS      +116.2       +40.1        pix_ready to u_pix_fifo.count[2] /
                                          scan_in[12] to u_regs.axi_rdata[14]
func    TT      +228.3       +23.2        scan_in[9] to u_regs.cnt_clear_mask[12] /
                                          scan_in[12] to u_regs.axi_rdata[14]
func    FF      +275.4       +11.3        as TT / scan_in[13] to u_regs.panel_width[3]
shift   SS      +1949        +47.2        lockup latch 1_14 into lane 0's search /
                                          u_lane2.word[10] to u_lane2.target[6]
shift   TT      +2077        +21.8        as SS / u_fifo3.marker_toggle into its
                                          synchronizer's first stage
shift   FF      +2150        +6.4         as SS / as TT
======= ======= ============ ============ ==================================================

The thinnest margin is the shift-mode hold of lane 3's marker toggle into
the core's synchronizer at FF, +6.4 ps. In functional mode that path is a
crossing with no hold check, so only shift mode times it.

2 Own checks and figures
========================

All six own checks passed, and each of their bad cases failed as it must.
The figures of sign-off and of the own checks are given below.

============================== ============================ ==================
Figure                         Value                        Source
============================== ============================ ==================
Die                            114.21 x 148.47 um,          sign-off goals
                               16,957 um2
Placed cells                   48,489                       sign-off placement
Cell area                      6,524 um2                    sign-off placement
Utilization, start and end     53.80%, 55.25%               own check
Static IR drop, VDD and VSS    2.27%, 2.20%                 sign-off ir
Power of the workload          64.6 mW                      sign-off power
Router violations, DRC         0, 0                         sign-off
Hold-buffer area               99.9 um2, 1.53%              own check
Insertion delay, worst         180.3 ps, core_clk, SS       own check
Skew, worst functional domain  24.5 ps, lane_clk1, SS       own check
Skew of scan_clk, six trees    51.5 ps, SS                  own check
Clock skew, sign-off figure    53.9 ps                      sign-off clocks
SLVT share                     5.21%                        own check
Scan chains                    16, 6,376 flops, 128         own scan
                               latches, none broken         simulation
Mutants, all and control       93.3%, 100%                  sign-off mutants
Coverage, lines and branches   99.7%, 99.7%                 sign-off coverage
Lane blocks per cycle          0.363                        bench
Latency, drain                 16.02 ns, 1.00               bench
============================== ============================ ==================

The own skew check counts flip-flop and memory clock pins at their late
arrival, one functional clock at a time, and scan_clk over all six trees.
Sign-off's 53.9 ps counts register and lockup latch clock pins at the
midpoint of their early and late arrival, without the memories, and its
largest spread is that of scan_clk in shift mode. Both meet 80 ps.

3 Views
=======

make views built the GDS, the LEF abstract, the netlist, the SPEF, the six
Liberty models and the two SDC files, then ran every view's check and bad
case. It ended with two failures.

* views-liberty-check failed on one port. Every interface agreed within
  1.6 ps at every mode and corner, but the setup of axi_arvalid at SS read
  476.9 ps from the model against 489.2 ps flat, in both modes, 12.3 ps
  apart against the 10 ps tolerance. The model is pessimistic there. The
  cause was not found in the time of this run, and the miss stands in
  signoff/pending.
* views-sdc-check-case did not fail. Its bad copy dropped lane 3's minimum
  input delay, which held the worst hold path on the r09 layout but not on
  this one, so the read-back still matched. The case now drops the late
  derate of every cell and net, which moves every setup path on any layout,
  and run again on the views of this run it failed as it must (+24.0 ps at
  func SS).

The other checks passed: the GDS (one top cell on the die, nine abstract
memories, 521 labels), the LEF abstract (519 signal pins on their edges and
layers, VDD and VSS on M9, M1 to M9 closed), the netlist (16 chains traced,
128 lockup latches) and the SDC read-back (every worst slack within 0.25 ps
of sign-off in both modes). Their bad cases failed as they must.
