.. ===========================================================================
.. r27_release_attempt.rst  Release run of 1.4 with signals from M2
.. ===========================================================================

==========================================
r27 Release run of 1.4 with signals from M2
==========================================

Run r27 built commit 0cfd882 from a clean checkout with an empty build
folder: make signoff SIGNOFF_ARGS=--record JOBS=7, both levels side by
side, in 97 minutes, with the DRC draws of run r26 beside it at a lower
priority. Its base layout equals the one that run r26 rebuilt and drew
windows on: the DEFs from placement to the final one are the same but for
their date lines, and KLayout's layout comparison finds the two final GDS
files the same.

pasubio_rx_1g25 gives SIGNOFF PASS (28 passed). pasubio_rx fails one check,
with its 27 others passing:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3197 s
           fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row
           pasubio_rx:drc:rule/V0.M1.AUX.3: remove the row

The deck ran its 258 rules on the 36 windows of seed 0 and found no marker
of a judged rule: the failure is the pending row of r25's markers, which
the commit still listed. Commit a898fcb removes the row, and run r28
releases 1.4 from it. The own checks of make signoff passed at both levels
(check-all 7 of 7, check-cases 7 of 7). The figures of this run are those
of r28, whose layouts are the same; runs/signoff.csv takes r28's.
