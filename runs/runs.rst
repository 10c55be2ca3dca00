.. ===========================================================================
.. runs.rst  Table of layout runs
.. ===========================================================================

======================
Pasubio-RX layout runs
======================

The table below lists every run that decided something, in order. WNS and
TNS are the setup slack of core_clk at the slow corner (SS, 5% derate), and
hold is the worst hold slack at the fast corner once clock trees exist.
Cells and area count standard cells without taps and memories. A dash marks
a figure that the stage does not have yet. Each run has its own record in
this folder, under the run's number.

===== ======================== ========= ======== ======== ====== ======== ===== ======= =========
Run   Purpose                  Stage     WNS (ps) TNS (ps) Hold   Overflow DRC   Cells   Area um2
===== ======================== ========= ======== ======== ====== ======== ===== ======= =========
r01   first synthesis, 33      placement +45.6    0        --     --       --    51,174  6,833
r02   sizing trial, 27         placement +57.3    0        --     --       --    44,418  6,113
r03   main flow, 27            placement +34.9    0        --     --       --    44,327  6,111
r04   first route, 27          GDS       +102.4   0        +10.1  0        0     46,090  6,278
r05   sizing trial, 29         route     +142.2   0        +13.6  0        0     47,923  6,540
r06   first sign-off, 27       sign-off  +124.6   0        +6.4   0        0     46,054  6,290
r07   sign-off, 29             sign-off  +139.6   0        +7.4   0        0     48,023  6,500
r08   sign-off, frozen RTL     sign-off  +142.3   0        +5.0   0        0     47,798  6,500
r09   sign-off pass            sign-off  +96.8    0        +13.6  0        0     48,689  6,507
r10   timing models of r09     views     --       --       --     --       --    --      --
r11   phase tolerance          sign-off  +109.8   0        +2.3   0        0     48,156  6,488
r12   held realignment         sign-off  +75.0    0        +7.9   0        0     48,349  6,511
r13   release 1.0              sign-off  +116.2   0        +6.4   0        0     48,489  6,524
r14   model pair of r13        views     --       --       --     --       --    --      --
r15   reset sweep, RTL         bench     --       --       --     --       --    --      --
r16   release 1.1              sign-off  +116.2   0        +6.4   0        0     48,489  6,524
r17   grade bench, RTL         bench     --       --       --     --       --    --      --
r18   grade first layout       sign-off  +60.0    0        +9.6   0        0     48,387  6,487
r19   release 1.2, base        sign-off  +116.2   0        +6.4   0        0     48,489  6,524
r19   release 1.2, grade       sign-off  +60.0    0        +9.6   0        0     48,387  6,487
r20   search gate check        bench     --       --       --     --       --    --      --
r21   release 1.3, base        sign-off  +116.2   0        +6.4   0        0     48,489  6,524
r21   release 1.3, grade       sign-off  +60.0    0        +9.6   0        0     48,387  6,487
r22   power split of 1.3       power     --       --       --     --       --    --      --
r23   gated RTL, base          GDS       +42.4    0        +9.7   0        0     47,737  6,424
r23   gated RTL, grade         GDS       +42.0    0        +12.3  0        0     48,235  6,500
r24   release attempt, base    sign-off  +44.6    0        +11.3  0        0     47,737  6,424
r24   release attempt, grade   sign-off  +45.3    0        +11.5  0        0     48,235  6,500
r25   release 1.4, base        sign-off  +48.7    0        +13.8  0        2     48,018  6,468
r25   release 1.4, grade       sign-off  +46.5    0        +11.6  0        0     48,036  6,482
r26   signals from M2, base    GDS       +40.1    0        +13.4  0        0     47,974  6,468
r27   release attempt, base    sign-off  +45.9    0        +13.1  0        0     47,974  6,468
r27   release attempt, grade   sign-off  +43.3    0        +11.4  0        0     47,992  6,466
r28   release 1.4, base        sign-off  +45.9    0        +13.1  0        0     47,974  6,468
r28   release 1.4, grade       sign-off  +43.3    0        +11.4  0        0     47,992  6,466
r29   control reset, bench     bench     --       --       --     --       --    --      --
r30   barred masters, base     sign-off  +56.3    0        +13.4  0        0     48,207  6,459
r30   barred masters, grade    sign-off  +43.0    0        +12.2  0        0     48,290  6,494
r31   release 1.5, base        sign-off  +56.3    0        +13.4  0        0     48,207  6,459
r31   release 1.5, grade       sign-off  +43.0    0        +12.2  0        0     48,290  6,494
r32   bump feed, base          IR        --       --       --     --       --    48,175  6,478
r33   lane-root target, base   slack     +45.6    0        +13.0  --       --    48,101  6,469
r34   release 1.6, base        sign-off  +46.3    0        +14.4  0        0     47,755  6,477
r34   release 1.6, grade       sign-off  +44.0    0        +14.4  0        0     49,082  6,544
r35   bench after 1.6          bench     --       --       --     --       --    --      --
r36   lane port test, base     bench     --       --       --     --       --    --      --
r37   release 1.7, base        sign-off  +46.3    0        +14.1  0        0     47,543  6,464
r37   release 1.7, grade       sign-off  +43.4    0        +13.0  0        0     48,674  6,536
===== ======================== ========= ======== ======== ====== ======== ===== ======= =========
