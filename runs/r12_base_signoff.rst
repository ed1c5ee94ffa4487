.. =============================================================================
.. r12_base_signoff.rst : whole sign-off of the base revision with goals
.. =============================================================================

==========================================================
Run r12: whole sign-off of the base revision, goals passed
==========================================================

1 Change
========

The layout is that of run r09 (commit a35d102), unchanged since. The run
took the sign-off configuration as it now stands: the locked limits with the
outline goal (die area at most 92,360 um2), the committed views under the
rebuilt check, seven planted faults of the project's own checks, the reset
simulation that fails on a lost reset, and the latency bench's tone boundary
case. It ran from the working tree of commit 2575bc8 with the views built
by ``make views-rev REV=base``, in 37 minutes beside other work.

2 Results
=========

Every check passed, and the verdict is SIGNOFF PASS (31 passed; frozen,
antenna and levels not applicable). The goals check was applicable and
passed, and the record check held every main figure within 2% of
runs/signoff.csv.

======================================  ================  ================
Figure                                  r08               r12
======================================  ================  ================
Setup slack, func SS                    +13.1 ps          +13.7 ps
Hold slack, FF                          +9.6 ps           +9.5 ps
Static IR drop, worst rail              0.89%             1.00%
Power at the workload                   95.6 mW           95.6 mW
Die area (goal at most 92,360 um2)      92,357.4 um2      92,357.4 um2
Cells placed, without fill and taps     80,335            78,946
Mutants caught, all and control         29 of 30, 19/20   29 of 30, 19/20
Faults planted and caught               none listed       7 of 7
Views rebuilt and equal                 none listed       5 of 5
Wire length                             1.062 m           1.076 m
======================================  ================  ================

::

  PASS  rebuilt      5 of 5 items passed, 1 s
  PASS  mutants      2 of 2 items passed, 1376 s
  PASS  slack        36 of 36 items passed, 1402 s
  PASS  ir           2 of 2 items passed, 1743 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       7 of 7 items passed, 54 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tmap: 31 passed; not applicable: frozen, antenna, levels

This run did not renew runs/signoff.csv. The rtl check rests 49 of 51,762
compare points (the table's scale products) on 20,000 random cycles, as its
note says.
