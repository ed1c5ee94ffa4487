.. =============================================================================
.. r09_clock_alignment.rst : cfg_clk balance and SRAM clock lead
.. =============================================================================

===================================================
Run r09: cfg_clk balanced, SRAM clock lead raised
===================================================

1 Cause
=======

Run r08 left two clock figures off the plan (own clock report on the
extracted layout). The cfg_clk registers' mean arrival lay 23.3 ps after that
of the core_clk registers at SS and 12.8 ps at FF, against the 7 ps aim, and
the SRAM clock pins led the registers by only 33.4 ps at SS and 19.7 ps at
FF, against about 40 ps.

The cfg_clk tree was balanced once, by delay buffers at its root, at the
fast corner and on placement estimates, and the balance could only add
buffers. A session that routed the r08 tree globally showed where the lag
came from. The mean arrivals moved as follows.

===================  ============  ============  ============  ============
Estimate             core_clk SS   cfg_clk SS    core_clk FF   cfg_clk FF
===================  ============  ============  ============  ============
Placement            386.6 ps      399.2 ps      228.0 ps      233.8 ps
Global routes        391.6 ps      409.7 ps      231.9 ps      242.0 ps
Extracted (r08)      384.8 ps      408.0 ps      227.4 ps      240.2 ps
===================  ============  ============  ============  ============

The cfg_clk trunk, which runs along the south strip through eight BUFx4
delay buffers (23 ps each at SS, 13 ps at FF) and a tree of four levels,
slows by about 10 ps on global routes, while the core_clk tree slows by 4 to
5 ps. The balance at the tree stage saw 9.5 ps and 3.9 ps and kept all eight
buffers, so the cfg_clk tree ended late at both corners.

The SRAM clock passes the tap net, the bank gate and one BUFx12. The bank
gate was the RTL's RVT ICGx1, which took 79 ps at SS with a slew of 85 ps on
its clock input. The read paths from the SRAMs were the worst of the block
(+5.6 ps at the end of r08's flow).

2 Fix
=====

* The balance now takes the larger lag of the two corners, adds or takes out
  one delay buffer at a time, and keeps a step only where it brings the lag
  closer to zero. It runs at the tree stage and again on global routes,
  where it took out one of the eight buffers.
* The tree stage swaps each bank gate to the LVT ICGx1 of the same size. A
  trial on the routed r08 layout with each gate in turn gave these slacks at
  SS: RVT ICGx1 -13.0 ps on the read paths and +41.4 ps into the SRAMs, LVT
  ICGx1 +4.5 and +29.4 ps, LVT ICGx2 +10.2 and +24.4 ps. The LVT ICGx1 needs
  no new footprint.

3 Results
=========

The whole layout was rebuilt (flow about 5 minutes at 8 threads), and a
sign-off run of every layout, timing and logic check followed (42 minutes,
the bench, mutants, coverage and gate simulation not run). Every check that
ran passed. The goals check failed only because the run had no bench figure;
the die area goal passed at 92,357 um2 against 92,360 um2.

=============================================  ================  ================
Figure                                         r08               r09
=============================================  ================  ================
cfg_clk lag on core_clk, SS and FF (own)       +23.3, +12.8 ps   -7.2, -5.7 ps
SRAM clock lead, SS and FF (own)               33.4, 19.7 ps     50.7, 26.1 ps
core_clk to cfg_clk, setup SS, hold FF (own)   +179.1, +45.0 ps  +122.4, +31.4 ps
cfg_clk to core_clk, setup SS, hold FF (own)   +29.7, +26.2 ps   +55.8, +20.5 ps
Read paths from the SRAMs, setup SS (own)      +5.6 ps           +9.2 ps
Paths into the SRAMs, setup SS (own)           +53.5 ps          +63.1 ps
Hold at the SRAM inputs, FF (own)              +16.6 ps          +16.4 ps
Hold buffers added at the tree stage           4,242             2,445
Setup slack, sign-off, func SS                 +13.1 ps          +13.7 ps
Hold slack, sign-off, FF                       +9.6 ps           +9.5 ps
Static IR drop, worst rail                     0.89%             1.00%
Power at the workload                          95.6 mW           95.6 mW
Cells placed, without fill and taps            80,335            78,946
SLVT share of placed cells                     10.8%             10.4%
Router markers                                 0                 0
=============================================  ================  ================

"own" marks the project's clock report (scripts/clock_report.tcl) on the
routed layout and its extracted parasitics. The aim of 7 ps for the cfg_clk
lag is met at FF and missed by 0.2 ps at SS. One delay buffer is a step of
23 ps at SS, and the estimate on global routes, where the balance last acts,
still differs from extraction by about 5 ps.

::

  PASS  slack        36 of 36 items passed, 1656 s
  PASS  clocks       16 of 16 items passed, 2337 s
  PASS  ir           2 of 2 items passed, 2442 s
  PASS  routing      6 of 6 items passed, 2520 s
  figures: power_mw=95.589 setup_slack_ns=0.01373 hold_slack_ns=0.009534
