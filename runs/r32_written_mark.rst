.. =============================================================================
.. r32_written_mark.rst : strobes at the written mark, and the whole run
.. =============================================================================

=====================================================================
Run r32: strobes at the written mark, and the whole run
=====================================================================

1 Change
========

No case of the bench aimed a strobe at the edge at which a symbol is first
found written. A symbol's data is the same however early it is marked, so
only a strobe between an early mark and the true one can show an early
mark at the ports: it sends the symbol where a zero symbol and ERROR[4] are
due.

Commit 2313b45 adds such strobes to ``+test=underrun``. The source holds
the last beat of a symbol back until the parser waits for it, with the
lanes idle, and one symbol each is strobed 2 edges after that beat and at
every edge from 6 before to the first edge that finds the symbol written.
That edge is 9 + r for an LDPC user, r the rows of the user that end in the
last beat (section 8.1 of the specification): 13 for the 52-tone user at
MCS 9 with four streams. For the 26-tone BCC user at MCS 5 with two streams
it is 21, read off the design, since the specification gives no BCC figure
(*tmap verification*, section 6). Every earlier strobe must give a zero
symbol. Commit 19bda5f adds the planted fault bench_close_before_write to
the base configuration, and commit 1e5b88c the documents. Nothing of the
RTL, constraints or flow changed since run r31 (commit 190776c).

2 Bench runs
============

On commit 2313b45 all eleven runs of ``make bench`` pass, together in
40.5 s; ``test=underrun`` ran 235,274 cycles in 3.7 s.

The fault was planted by hand in a scratch copy of the sources: the ``&&``
after ``!flush_request`` in the parser's drain condition turned into
``||``, so that a symbol is marked written once either its parse or its tone
bus and gathers have drained. ``make bench BENCH_ONLY=test=underrun`` on
that copy failed on 10 symbols, the first as below.

.. code-block:: text

  172008 FAIL zero symbol 31, LDPC user, strobe 8 edges after the last beat:
         52 of 4096 beats differ from the model ...

The strobes 8 to 12 edges after the LDPC user's last beat and 16 to 20
after the BCC user's sent the symbol; the mark came five edges early in
both. The faults check of the whole run plants the same change
(tests/faults/close_before_write.patch) and expects that line's case name.

3 Sign-off
==========

Run r32 is ``make -j 4 signoff-record THREADS=8`` on commit 1e5b88c, in a
fresh checkout with an empty build folder. make ran from 19:33 to 22:35 and
ended with exit code 0; the base's whole run took 92 minutes and the ECO
revision's 64, one after the other. The base's faults check took 1,469 s
for its ten entries.

.. code-block:: text

  base: PASS  mutants      2 of 2 items passed, 2847 s
        PASS  faults       10 of 10 items passed, 1469 s
        SIGNOFF PASS tmap: 30 passed; not applicable: frozen, antenna, levels, record
  eco:  PASS  mutants      2 of 2 items passed, 2909 s
        SIGNOFF PASS tmap-eco: 30 passed; not applicable: antenna, levels, faults, record

The faults check's item for bench_close_before_write reads "the command
exited with 2 and printed 'LDPC user, strobe 8 edges after the last beat'".

The figures that the record wrote equal those of run r31 in every digit,
and runs/signoff.csv did not change. ``make picture`` on r32's placement
wrote doc/layout.png and doc/congestion.png equal to the committed ones,
byte for byte. The RTL, constraints and flow are those of r31 at the same
thread count; r31's databases were not at hand on this machine, so they
were not compared with r32's.

===========================  ===============  ===============
Figure                       Base, r32        ECO, r32
===========================  ===============  ===============
Setup slack, func SS         +19.8 ps         +16.8 ps
Hold slack, func FF          +8.8 ps          +8.8 ps
Power at the workload, TT    96.0 mW          96.0 mW
Static IR drop, worst rail   0.83%            0.83%
Wire length                  1.0449e+06 um    1.0466e+06 um
Coverage, lines, branches    99.0%, 97.0%     98.9%, 98.3%
Mutants, all and control     29/30, 19/20     29/30, 19/20
ECO cells added              -                88
===========================  ===============  ===============

The mutants check of each revision lists the same two survivors as before, 13 (the crossbar's factor_q[5]) and 91 (the parser's
bcc_credit). The own clock report gives the crossings of r31 again: setup
+166.3 ps and +19.0 ps at SS, hold +39.1 ps and +18.4 ps at FF on the base.

4 CI alone
==========

``.ci/run`` ran alone on a clean clone of commit 443c363 (this record's
first commit) with an empty HOME and passed in 2,822 s, 1,022 s over the
30-minute aim. The last lines of its log:

.. code-block:: text

  2136 s  PASS  slack        36 of 36 items passed, 1424 s
  2822 s  PASS  exceptions   3 of 3 items passed, 2109 s
  2822 s  PASS  constrained  19 of 19 items passed, 2109 s
  2822 s  PASS  sdc          21 of 21 items passed, 2110 s

The constraint, SDC and exception checks of the routed design set CI's
length. They read the same routed design as on commit bde973d, where they
took 1,356 s and CI 1,819 s on an earlier machine. In the same CI run the
function group's mutants check took 794 s, and the base bench check's runs
took 111 s together under CI's load (40.5 s for ``make bench`` alone on
commit 2313b45). A first try of this dry run
with an environment cleared of everything but PATH failed at once, since
the flow reads FLOW_HOME from the machine's environment; it is not counted.

5 Not checked
=============

* The strobes at the written mark try one LDPC user and one BCC user. The
  BCC edge, 21, is read off the design, since the specification gives no
  BCC figure, so that case holds the design to its present mark rather
  than to a specified bound.
* The faults check of the ECO revision lists no entry; the ECO revision's
  bench is the base's bench with eco/bench.patch, and its underrun run
  passes in its bench check.
* No release run (``SIGNOFF_FLAGS=--release``) was made on this code.
* CI's time was not brought back under its 30-minute aim.
