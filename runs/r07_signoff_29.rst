.. ===========================================================================
.. r07_signoff_29.rst  Whole sign-off run at 29 offsets
.. ===========================================================================

=======================================
r07 Whole sign-off run at 29 offsets
=======================================

The layout was built again at 29 offsets with the synchronizer stages
stitched as one and the M8 and M9 straps at a 10.8 um pitch, and the whole
sign-off ran on it. Its verdict was SIGNOFF FAIL, with no layout or timing
check failing.

The slack of each mode and corner, in ns, is given below.

======= ======= ======= =======
Mode    Corner  Setup   Hold
======= ======= ======= =======
func    SS      0.140   0.044
func    TT      0.239   0.024
func    FF      0.285   0.013
shift   SS      1.950   0.040
shift   TT      2.084   0.019
shift   FF      2.156   0.0074
======= ======= ======= =======

Static IR drop fell from 5.31% to 2.27% on VDD and from 4.43% to 2.20% on
VSS. The placed count was 48,023 cells, utilization 56.1% at the end, the
worst insertion delay 169 ps and the worst skew 58 ps by sign-off's
figures. The crossings check passed once each first stage fed only its
second stage.

The items still failing were the scan ports' functional budget (added to
the configuration after the run started), the gate-level run of
murphi_cases from seed 3 (fixed in the RTL after this netlist was
synthesized), the mutants check, whose run of regs failed on its own
check that a burst of rejected rectangles arrives one a cycle, and the
missing run record.
