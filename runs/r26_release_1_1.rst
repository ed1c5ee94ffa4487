.. =============================================================================
.. r26_release_1_1.rst : release 1.1 sign-off of both revisions
.. =============================================================================

=====================================================================
Run r26: release 1.1 sign-off of both revisions
=====================================================================

1 Change
========

Commit e91ec4f has the code of run r24 (commit 4f761a7) and the ECO
revision's record of run r25. Run r26 is ``make -j 4 signoff
SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone of e91ec4f beside the
locked limits, on an empty build folder, alone on the machine. The own
checks of both revisions took 25 minutes, the base revision's whole run 113
minutes and the ECO revision's 91 minutes; make took 13,750 s (229
minutes) and ended with exit code 0.

2 Sign-off
==========

Both whole runs gave SIGNOFF PASS with the release bars.

.. code-block:: text

  PASS  lvs          7 of 7 items passed, 1589 s
  PASS  slack        36 of 36 items passed, 3128 s
  PASS  drc          3 of 3 items passed, 3303 s
  PASS  mutants      2 of 2 items passed, 3461 s
  PASS  routing      6 of 6 items passed, 5249 s
  PASS  ir           2 of 2 items passed, 5286 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       9 of 9 items passed, 1372 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tmap: 31 passed; not applicable: frozen, antenna, levels

  PASS  frozen       11 of 11 items passed, 1036 s
          note: clock_tree: frozen.except allows 2 changes
  PASS  slack        36 of 36 items passed, 3595 s
  PASS  mutants      2 of 2 items passed, 4030 s
  PASS  routing      6 of 6 items passed, 5438 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tmap-eco: 31 passed; not applicable: antenna, levels, faults

The frozen check gave cells_added 92, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 684, with 0 changes on each keep.

3 Figures
=========

Every figure of both revisions equals run r24's, as listed below.

==========================  ==================  ==================
Figure                      Base revision       ECO revision
==========================  ==================  ==================
Setup slack, func SS        +10.5 ps            +10.4 ps
Hold slack, FF              +8.1 ps             +7.7 ps
Cell area                   12,118 um2          12,128 um2
Wire length                 1,057,891 um        1,060,400 um
Router violations           0                   0
Power at the workload       95.6 mW             95.7 mW
Static IR drop, worst rail  0.87%               0.87%
Mutants, all and control    29 of 30, 19 of 20  29 of 30, 19 of 20
==========================  ==================  ==================

The record check compared the ECO revision with run r25's rows and the
base revision with run r21's rows of release 1.0.1, and every figure lay
within 2%. The two surviving mutants are the crossbar's factor_q[5] and the
parser's bcc_credit, as in release 1.0.1.

4 Not run
=========

``make signoff-record`` was not run for the base revision on this code, so
its rows of runs/signoff.csv still hold release 1.0.1's figures. The base
revision's run took 113 minutes here, and it cannot go beside another whole
run on this machine (run r25).
