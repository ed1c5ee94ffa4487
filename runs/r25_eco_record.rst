.. =============================================================================
.. r25_eco_record.rst : ECO revision's sign-off record for release 1.1
.. =============================================================================

=====================================================================
Run r25: the ECO revision's sign-off record for release 1.1
=====================================================================

1 Change
========

No layout, RTL or script changed. Run r24 failed the ECO revision on its
record check alone, because runs/signoff.csv held the ECO cell count of
release 1.0.1. Run r25 renews the record from the release 1.1 layouts.

Both revisions' whole runs with ``--record`` were started side by side, one
in each of two clones of commit 8f65a9b (code equal to 4f761a7), each with a
copy of run r24's build, so that the flow was not run again. Eighteen
minutes in, the kernel ended the base revision's run for want of memory.
Each whole run's own process held 16 to 24 GB, and the machine has 47 GB,
so two whole runs cannot go side by side here. The ECO revision's run went
on alone and is the record of run r25:

.. code-block:: text

  signoff run signoff/tmap_eco.toml --record --out build/signoff/tmap-eco

It took 65 minutes, against 87 in run r24.

2 Sign-off
==========

The ECO revision's whole run gave SIGNOFF PASS with 30 checks passed. The
record is not applicable in a run that writes it.

.. code-block:: text

  PASS  frozen       11 of 11 items passed, 937 s
          note: clock_tree: frozen.except allows 2 changes
  PASS  mutants      2 of 2 items passed, 2306 s
  PASS  slack        36 of 36 items passed, 2307 s
  PASS  ir           2 of 2 items passed, 3281 s
  PASS  routing      6 of 6 items passed, 3909 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tmap-eco: 30 passed; not applicable: antenna, levels, faults, record

Every figure equals run r24's ECO figure.

3 Record
========

The ECO rows of runs/signoff.csv changed as listed below. The other ECO
rows are unchanged.

===================  ==============  ==============
Figure               ECO, r21        ECO, r25
===================  ==============  ==============
eco_cells            99              92
setup_slack_ns       0.013193        0.010444
hold_slack_ns        0.009533        0.007681
cell_area_um2        12,119.8        12,127.6
wire_length_um       1,078,910       1,060,400
power_mw             95.6425         95.6612
===================  ==============  ==============

4 Not run
=========

The base revision's record run was ended by the kernel and not repeated in
run r25, so the base rows of runs/signoff.csv still hold run r21's figures
of release 1.0.1. Run r24 found every one of them within the record's 2% of
the release 1.1 base.
