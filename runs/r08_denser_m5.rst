.. =============================================================================
.. r08_denser_m5.rst : M5 straps at 2.7 um, whole sign-off passes
.. =============================================================================

===============================================
Run r08: M5 straps at 2.7 um, sign-off passes
===============================================

1 Change
========

Run r07 missed the static drop of VSS by 0.32 points at one row end beside
bank 9 (runs/r07_whole_signoff.rst). The M5 straps of the core grid now stand
on a 2.7 um pitch in place of 5.4 um, so that no row end lies more than
2.7 um from a strap. The RTL and every other setting are those of r07. The
change is in the floorplan stage, so the whole layout was rebuilt by
``make signoff-record`` and the whole sign-off run followed (34 minutes).

2 Results
=========

Every check passed, and the verdict is SIGNOFF PASS.

======================================  ================  ================
Figure                                  r07               r08
======================================  ================  ================
Static IR drop, VDD                     1.56%             0.83%
Static IR drop, VSS                     2.32%             0.89%
Setup slack, sign-off, func SS          +12.6 ps          +13.1 ps
Hold slack, sign-off, FF                +9.8 ps           +9.6 ps
Setup WNS at the end of the flow (SS)   +7.4 ps           +5.6 ps
Setup WNS on global routes, repaired    not kept          +12.2 ps
Power at the workload                   95.4 mW           95.6 mW
Cells placed, without fill and taps     78,333            80,335
SLVT share of placed cells              13.1%             10.8%
Wire length                             1.044 m           1.062 m
Router markers                          0                 0
Port-register skew, SS (own report)     14.1 ps           9.2 ps
SRAM clock lead, SS and FF              40.6, 23.2 ps     33.4, 19.7 ps
======================================  ================  ================

::

  PASS  ir           2 of 2 items passed, 1549 s
  PASS  slack        36 of 36 items passed, 1436 s
  PASS  routing      6 of 6 items passed, 2056 s
  figures: power_mw=95.588 setup_slack_ns=0.013103 hold_slack_ns=0.009639
  SIGNOFF PASS tmap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable, because this run wrote runs/signoff.csv
afresh.

3 Weak points
=============

* The mean arrival of the cfg_clk registers now lies 23.3 ps after that of
  core_clk at SS and 12.8 ps at FF (own clock report). The cfg_clk balance
  only adds delay to an early cfg_clk tree, so it cannot pull a late one in.
  The crossing paths meet setup and hold at sign-off, but the 7 ps aim of the
  balance is missed.
* The SRAM clock lead is 33.4 ps at SS, short of the 40 ps of the plan. The
  read paths from the SRAMs meet setup.
* Two mutants survive, one in each draw (doc/verification.rst).
* DRC covers the windows that the sign-off command draws. The SRAMs are
  black boxes, and paths through them rest on a typical-only view.
