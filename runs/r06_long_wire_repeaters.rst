.. =============================================================================
.. r06_long_wire_repeaters.rst : repeaters on long nets, setup met
.. =============================================================================

============================================
Run r06: repeaters on long nets, setup met
============================================

1 Cause
=======

In run r05 the read data of bank 1 missed setup by 23.9 ps at the end of the
flow and by 10.7 ps at sign-off. The placed design showed why. The read
crossbar's cells had settled at the south edge of pair M, beside the QAM
mappers that they feed (median y of 34 um), while the table had taken the
hub. The net from bank 1, at the north tier of pair M, ran about 190 um
unbroken to two AO332x1 at y = 22.7 um, and its wire alone took 303 ps on
the extracted parasitics. Global routing had estimated the same paths at
+11.0 ps after repair, so no stage before extraction saw them.

::

     2   52.5   29.9  239.8  580.4 v g_bank[1].u_sram.u_ram/rd_out[90] (fakeram7_256x256)
                39.9  303.0  883.4 v u_crossbar._06598_/A1 (AO332x1_ASAP7_75t_SL)
                                     -23.9   slack (VIOLATED)

2 Fences tried and left out
===========================

Fences that hold the hub units in the middle tier of pair M, as section 13.2
of the specification places them, were tried at placement from the scan
database of r05 (4 threads, scratch runs, not committed).

==========================================  ==============  ==========================================
Placement                                   Setup WNS       Worst path
==========================================  ==============  ==========================================
No fence (r05, r06)                         -4.9 ps         ideal clocks, repaired later
Hub fence: walker, window, crossbar,        -365.8 ps       crossbar slot register to the QAM
symbol control                                              select bits, hub to east strip
Hub fence and table and registers in the    -233.8 ps       the same path
south strip
Hub fence with the QAM mappers as well      -97.5 ps        inside the table, spread round the hub
==========================================  ==============  ==========================================

The slot select of the QAM mappers follows the crossbar in the same cycle,
so the two cannot stand apart. The placer's own choice of the crossbar
beside the mappers is kept, and no fence is set.

3 Fix
=====

Design repair after the clock tree now puts repeaters on every signal net
longer than 120 um (commit 668701b), before any timing repair. It added
about 1,200 cells. The same run at 4 and at 8 threads gave the same layout.

========================================  ===========  ===========
Figure                                    r05          r06
========================================  ===========  ===========
Setup WNS after the tree (flow, SS)       +6.2 ps      +6.8 ps
Setup WNS on global routes, repaired      +11.0 ps     +9.1 ps
Setup WNS on the routed wires             -75.9 ps     +9.2 ps
Setup WNS at the end of the flow          -23.9 ps     +9.2 ps
Hold WNS at the end of the flow (FF)      +10.1 ps     +10.1 ps
Cells, without fill and taps              78,106       79,098
Router markers                            0            0
Sign-off setup, func, SS                  -10.7 ps     +7.9 ps
Sign-off hold, FF                         not run      +9.7 ps
========================================  ===========  ===========

4 Sign-off
==========

On this database the checks slack, electrical, clocks, constrained, sdc,
exceptions, macros, grid and routing were run (database of commit 668701b, one run of
26 minutes beside other jobs). All passed. The slack check failed only on
the pending row of the earlier miss, which was then removed.

::

  PASS  routing      6 of 6 items passed, 1548 s
  figures: wire_length_um=1.0417e+06 period_ns=0.6779 setup_slack_ns=0.00789
           hold_slack_ns=0.009693 timed_endpoints=70058 exceptions=6

The whole sign-off run follows in r07, after the parser fix.
