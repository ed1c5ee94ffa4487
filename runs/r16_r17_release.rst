.. =============================================================================
.. r16_r17_release.rst : make signoff with the release bars, both revisions
.. =============================================================================

==================================================================
Runs r16 and r17: make signoff with the release bars, release 1.0
==================================================================

1 Change
========

No layout changed: the base revision's layout is that of run r09 and the
ECO revision's that of run r15. These runs rebuild both revisions from the
committed files in one ``make signoff`` on a clean clone, with an empty
build folder, and run sign-off's whole run of each revision with the
release bars (``make signoff SIGNOFF_FLAGS=--release``, ``make -j 4`` and
eight threads for each layout step). Four attempts came first.

==========  =======  ==========================================================
Attempt     Commit   Outcome
==========  =======  ==========================================================
1           d71ee2a  Failed at once. With jobs side by side on an empty build
                     folder, the layout reports ran before the flow had
                     written a DEF ("cannot read DEF build/place/3_place.def"),
                     and each revision's views started a flow of their own
                     beside make's. Commit 4632b61 orders both after the
                     results that they read.
2           4632b61  ``make signoff-record SIGNOFF_FLAGS=--release``: every
                     own check passed in 11 minutes, and sign-off then refused
                     to record in a release run ("CI and releases compare
                     figures with the record; write it in a run of your own").
3           4632b61  ``make signoff SIGNOFF_FLAGS=--release``: stopped by hand
                     after 21 minutes, inside the base revision's whole run,
                     to take in the bench on the routed netlists and the
                     four-state runs (commit 5cd295a).
r16         5cd295a  SIGNOFF PASS for both revisions, in a clone with no lock
                     beside it, so the lock check was not applicable.
4           5cd295a  The same beside the lock: stopped by hand after 4
                     minutes, to take in the bench's WSTALL case (commit
                     b845102), which catches the ECO draw's mutant 16.
r17         b845102  Release 1.0: SIGNOFF PASS for both revisions, with
                     the lock compared.
==========  =======  ==========================================================

2 Results
=========

Run r16 took 112 minutes (6,745 s), beside a CI run on a clean clone and
other bench runs; run r17 took 104 minutes (6,229 s), with little else
running.

======================================  ================  ================  ================  ================
Figure                                  Base (r16)        ECO (r16)         Base (r17)        ECO (r17)
======================================  ================  ================  ================  ================
Verdict                                 SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
Checks passed                           30                30                31                31
Not applicable                          lock, frozen,     lock, antenna,    frozen, antenna,  antenna, levels,
                                        antenna, levels   levels, faults    levels            faults
Setup slack, func SS                    +13.7 ps          +13.2 ps          +13.7 ps          +13.2 ps
Hold slack, FF                          +9.5 ps           +9.5 ps           +9.5 ps           +9.5 ps
Static IR drop, worst rail              1.00%             1.00%             1.00%             1.00%
Power at the workload                   95.6 mW           95.6 mW           95.6 mW           95.6 mW
Cells placed, without fill and taps     78,946            79,045            78,946            79,045
ECO cells added and moved               -                 99, 0             -                 99, 0
Mutants caught, all and control         29 of 30, 19/20   28 of 30, 19/20   29 of 30, 19/20   29 of 30, 19/20
Faults planted and caught               7 of 7            none listed       7 of 7            none listed
Views rebuilt and equal                 5 of 5            5 of 5            5 of 5            5 of 5
Router violations, open nets            0, 0 of 83,768    0, 0 of 83,867    0, 0 of 83,768    0, 0 of 83,867
======================================  ================  ================  ================  ================

The record check of each run held the main figures within 2% of
runs/signoff.csv (the base's rows from r08, the ECO revision's from r15).
A release run cannot renew the file.

The project's own checks in the same ``make signoff`` passed on both
revisions: the floorplan check, the reset simulation from X and from two
random starts, the scan shift of all 16 chains on the routed netlist, the
latency bench (11 cycles at LANES = 2, 9 at LANES = 4), the four-state
bench runs, the bench on the routed netlist (11 runs on the base, 12 on the
ECO revision, with symbol_cycles 15,925 and, in no_pause, 12,571 and a
longest refused run of 3), the layout and clock reports, the equivalence
proofs and the views, and the base revision's no_pause run (longest refused
run 7, no bound).

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 2 s
  PASS  mutants      2 of 2 items passed, 1537 s
  PASS  slack        36 of 36 items passed, 1559 s
  PASS  ir           2 of 2 items passed, 2341 s
  PASS  routing      6 of 6 items passed, 2496 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       7 of 7 items passed, 34 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tmap: 31 passed; not applicable: frozen, antenna, levels

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 2 s
  PASS  frozen       6 of 6 items passed, 522 s
  PASS  mutants      2 of 2 items passed, 1510 s
  PASS  slack        36 of 36 items passed, 1909 s
  PASS  ir           2 of 2 items passed, 1961 s
  PASS  routing      6 of 6 items passed, 2793 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tmap-eco: 31 passed; not applicable: antenna, levels, faults

After r17, ``make views-check`` on its build (REV=base and REV=eco) gave
TIMING MODEL PASS for both revisions: the port budgets read from the
Liberty models differ from the block's own timing by at most 0.65 ps at SS
and 0.56 ps (base) and 0.55 ps (ECO) at FF, against a stated margin of 2
ps.

The excerpt above holds lines of the two runs' logs in r17. r16's verdict
lines read the same with "not applicable: lock" added and 30 checks
passed.

The ECO revision's mutants check caught 29 of 30 in r17 against 28 in r16:
the review run's new WSTALL case catches mutant 16 of its draw (*tmap
verification*, section 4.5).
