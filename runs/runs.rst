.. =============================================================================
.. runs.rst : table of layout runs
.. =============================================================================

==============
tmap run table
==============

1 Runs
======

Every run of the flow that decided something is listed below, with the stage
that it reached. Times are at the SS corner with 5% derates, the 10% SRAM
derate and the setup uncertainty, on ideal clocks before the clock tree
(r01 to r03) and on the sign-off run's extracted parasitics from r04 on
(hold at FF). The r05 row gives the flow's own figures.
Hold, overflow and DRC counts stand as "not run" until the stage that
measures them exists. Area is the standard-cell area of the synthesised
netlist plus the scan flops' extra area, without the macros.

===  =======  =====  =========  ======  ======  ======  =======  ========  =======  ========
Run  Commit   LANES  Stage      Cells   WNS ps  TNS ps  Hold ps  Overflow  DRC      Area um2
===  =======  =====  =========  ======  ======  ======  =======  ========  =======  ========
r01  0ec8b87  4      placement  90,627  -181.9  -9,470  not run  not run   not run  11,741
r02  fa65114  2      placement  73,457  +4.2    0       not run  not run   not run  10,945
r03  6efc96b  2      placement  72,702  +9.3    0       not run  not run   not run  10,945
r04  6368ac8  2      GDS        77,763  +8.0    0       +9.5     0         0        11,994
r05  aab7fa1  2      GDS        78,106  -23.9   -139    +10.1    0         0        10,874
r06  668701b  2      GDS        79,098  +7.9    0       +9.7     0         0        10,874
r07  c0edbac  2      GDS        78,333  +12.6   0       +9.8     0         0        10,922
r08  ed686cf  2      GDS        80,335  +13.1   0       +9.6     0         0        10,922
r09  a35d102  2      GDS        78,946  +13.7   0       +9.5     0         0        10,922
r10  ECO 1    2      GDS        79,083  -381.6  flow    +10.2    0         0        not kept
r11  ECO 2    2      global     79,100  -149.0  flow    +10.2    0         not run  not kept
r12  2575bc8  2      GDS        78,946  +13.7   0       +9.5     0         0        10,922
r13  ECO 3    2      GDS        78,970  -43.3   -94     +9.5     0         0        not kept
r14  d1a3adb  2      GDS        78,972  -71.9   flow    +10.2    0         0        not kept
r15  ed98ad1  2      GDS        79,045  +13.2   0       +9.5     0         0        not kept
r16  5cd295a  2      GDS        78,946  +13.7   0       +9.5     0         0        10,922
r17  b845102  2      GDS        78,946  +13.7   0       +9.5     0         0        10,922
r18  1029668  2      GDS        78,946  +13.7   0       +9.5     0         0        10,922
r19  286e591  2      GDS        78,946  +13.7   0       +9.5     0         0        10,922
r20  286e591  2      GDS        78,946  +13.7   0       +9.5     0         0        10,922
r21  286e591  2      GDS        78,946  +13.7   0       +9.5     0         0        10,922
r22  583d935  2      GDS        79,047  -16.7   -19     +10.1    0         0        10,922
r22  a09eb96  2      GDS        79,083  +18.0   0       +9.9     0         0        10,922
r23  3587675  2      GDS        78,870  +10.5   0       +8.1     0         0        10,922
r24  4f761a7  2      GDS        78,870  +10.5   0       +8.1     0         0        10,922
r25  8f65a9b  2      GDS        78,962  +10.4   0       +7.7     0         0        not kept
r26  e91ec4f  2      GDS        78,870  +10.5   0       +8.1     0         0        10,922
r27  c30a430  2      GDS        79,036  +8.0    0       +10.2    0         0        not kept
r28  920b934  2      GDS        81,915  -50.0   -1,102  +10.1    0         0        not kept
r29  db33826  2      GDS        80,197  +12.2   0       +10.1    0         0        not kept
r30  20c5814  2      GDS        78,858  +19.8   0       +8.8     0         0        not kept
r31  190776c  2      GDS        78,858  +19.8   0       +8.8     0         0        12,132
r32  1e5b88c  2      GDS        78,858  +19.8   0       +8.8     0         0        12,132
===  =======  =====  =========  ======  ======  ======  =======  ========  =======  ========

Rows r10 to r15 are the ECO stage's runs on the routed base of r09. Rows
ECO 1 to ECO 3 come from working trees that were not committed in that
form; r14 and r15 name their commits. Cell counts of r10 to r14 are the
base's placed cells with the cells that the stage added less those it
removed, and r15's is sign-off's. The ECO runs' area was not kept. r10, r11
and r14 give the stage's own slack ("flow"); r13 and r15 give sign-off's
slack check on their layouts. The rows of r16 and r17 give the base
revision; the ECO revision's figures of both runs equal those of r15. Row
r18 gives sign-off's layout checks of the base revision alone (the CI
group), on a rebuild with the same layout. The rows of r19 to r21 give the
base revision; the ECO revision's figures of each equal those of r15. Run
r20's ECO run was lost when the machine was shut down, and r21 repeated its
record. The first row of r22 gives the flow's final stage, since that layout
was not signed off. The second row of r22 and the row of r23 give sign-off's
slack check alone (setup at SS, hold at FF), and their cell counts include
the 768 spare cells. The row of r25 gives the ECO revision, whose area was
not kept. The row of r26 gives the base revision of release 1.1; its ECO
revision's figures equal those of r25. Rows r27 to r29 give the flow's final
stage and its cell count; r27 is the RTL of release 1.1 with the
constraint change, not committed in that form. Rows
r30 and r31 give sign-off's slack (r30 its slack check alone, r31 the whole
run of the base revision), with the spare cells counted, and r31's area is
sign-off's cell area. The ECO revision's figures of r30 and r31 stand in the
run record. Row r32 gives the whole run of the base revision with
the strobes at the written mark in the bench; every figure of both
revisions equals r31's.

2 Records
=========

The record of each run gives its failing paths, the diagnosis and the fix
that followed.

* Runs r01 and r02: first placement and LANES.
* Run r03: scan chains stitched.
* Run r04: first routed design and whole sign-off run.
* Run r05: scan_en slew repair and an SRAM read miss (flow figures, not a
  sign-off run).
* Run r06: repeaters on long nets, setup met.
* Run r07: whole sign-off run at RTL freeze.
* Run r08: M5 straps at 2.7 um, whole sign-off passes.
* Run r09: cfg_clk tree balanced at both corners, SRAM clock lead raised.
* Run r10: ECO stage with the first RTL patch, failed.
* Run r11: ECO stage with a per-lane flag select, failed.
* Run r12: whole sign-off of the base revision with its goals.
* Run r13: ECO stage with every lane refused in a forced cycle, failed on a
  loop through the count.
* Run r14: ECO stage with the requests gated at the top, failed.
* Run r15: ECO stage with the force in a register, whole sign-off of the
  ECO revision passes.
* Runs r16 and r17: ``make signoff`` with the release bars on a clean clone,
  both revisions; r17 is release 1.0.
* Run r18: the ECO revision's frozen keeps, its supply wiring against the
  base's, and the routing-layer abstract.
* Runs r19 and r20: ``make signoff`` with the release bars and ``make
  signoff-record`` on clean clones, both revisions; r19 is release 1.0.1.
* Run r21: ``make signoff-record`` on a clean clone of release 1.0.1, both
  revisions, and the proof of the BCC credit at every bank.
* Runs r22 and r23: the base laid out again with its buses in bit order and
  64 spare clusters, repair in rounds after detailed routing, the spare
  flops' clocks tied, and the ECO stage's repair margin.
* Run r24: ``make signoff`` with the release bars on a clean clone, both
  revisions of the release 1.1 candidate (the ECO revision fails the
  record check), and CI's time alone.
* Run r25: the ECO revision's whole sign-off run with ``--record`` on the
  release 1.1 layouts; the base revision's run beside it ran out of memory.
* Run r26: ``make signoff`` with the release bars on a clean clone, both
  revisions; r26 is release 1.1.
* Runs r27 to r31: symbol control mended, the 10 ps clock allowance in the
  constraints, slack kept in the base for the ECO's force, and ``make
  signoff-record`` of both revisions.
* Run r32: the strobes at the written mark and their planted fault, and
  ``make signoff-record`` of both revisions.
