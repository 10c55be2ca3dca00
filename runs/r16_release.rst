.. ===========================================================================
.. r16_release.rst  Release 1.1 from a clean checkout
.. ===========================================================================

==========================================
r16 Release 1.1 from a clean checkout
==========================================

Commit 726a0ef was cloned into a new folder with an empty build folder, and
``make signoff SIGNOFF_ARGS=--record`` and ``make views`` ran there one after
the other. make signoff synthesized the block, took it to GDS with the
layout pinned at 8 threads, compared the feed points, ran the whole
sign-off with --record and then the project's own checks and their bad
cases. It took 2,803 s, and make views took 2,086 s. The run renewed
runs/signoff.csv, and runs/r16_signoff_excerpt.txt, made by
scripts/report_excerpt.py from the run's log, holds the verdict lines and
the worst paths. make pictures on this run's database wrote pictures equal
byte for byte to those of r13 in runs/pictures, which therefore stand.

An earlier run of the same kind on commit adcb5ba, with a regression of the
bench running beside it on seven other cores, also gave SIGNOFF PASS with
every figure below, and its views gave the same results. The regression
then missed once, and the run was made again on 726a0ef, which adds that
miss to signoff/pending, the regression's table and run r15's record, and
changes no source, constraint or script.

The RTL, constraints and layout scripts are those of release 1.0 (run r13).
Between the two releases the testbench, the reference model's scoreboard,
the specification's reset rules, the form of the timing models and the
excerpt generator changed. The layout repeats exactly at its pinned thread
count, so every layout, timing, clock and IR figure below equals r13's.

1 Sign-off
==========

The verdict is SIGNOFF PASS, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable. The worst slack and its
path for each mode and corner are given below. Each equals r13's.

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

The bench check passed its twelve runs, each with BENCH PASS, on the bench
of this commit, whose resets run holds the short reset sweep. The runs'
own wall times add up to 17.5 s (the resets run 3.8 s), against the budget
of 40 s. The mutants check caught 29 of 30 drawn mutants (96.7%, two more proved equivalent) and
20 of 20 in the control modules; drawn mutant 15 survived, as listed in
signoff/pending. Against r13, drawn mutant 6 is now caught, by the resets
run. The power figure reads 64.6009 mW against r13's 64.6005 mW: sign-off
takes the activity from the bench's workload run, whose drawn stream moved
with the bench's changes.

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
Scan chains                    16, 6,376 flops, none        own scan
                               broken                       simulation
Mutants, all and control       96.7%, 100%                  sign-off mutants
Coverage, lines and branches   99.7%, 99.7%                 sign-off coverage
Lane blocks per cycle          0.363                        bench
Latency, drain                 16.02 ns, 1.00               bench
============================== ============================ ==================

The block's targets hold as at 1.0: hold buffers under 8% of the cell
area, insertion delay at most 350 ps for every clock at every corner, skew
at most 80 ps, and setup and hold met in both modes at every corner.

3 Views
=======

make views built the GDS, the LEF abstract, the netlist, the SPEF, the
Liberty model pair of each mode and corner and the two SDC files, then ran
every view's check and bad case. It ended with one failure, the Liberty
check, as in r14. (r13 had also a bad case of the SDC read-back that did
not fail; it has since been changed and fails, as below.)

* views-liberty-check missed on one port. Every interface agreed with flat
  timing within 1.54 ps at every mode and corner (worst setup -1.44 ps at
  axi and sb, FF; worst hold +1.54 ps at the PHY lanes, SS), but the setup
  of axi_arvalid at SS read 476.94 ps from the model against 489.23 ps
  flat in functional mode, and 3337.97 against 3350.25 ps in shift mode,
  12.3 ps apart against the 10 ps tolerance. The model is pessimistic
  there. The worst interface figures and this miss equal those of run r14,
  which found the cause in the model writer's timing of one cell; the miss
  stands in signoff/pending (views_liberty_port).

The other checks passed: the GDS (one top cell on the die, nine abstract
memories, every port labelled), the LEF abstract (against the netlist, the
pin plan and the outline), the netlist (16 chains traced from scan_in to
scan_out, as stitched) and the SDC read-back (every worst slack within
1.0 ps of sign-off in both modes). Every bad case failed as it must.
