.. =============================================================================
.. r04_first_route.rst : first routed design and whole sign-off run
.. =============================================================================

==============================================
Run r04: first routed design and sign-off run
==============================================

1 Flow
======

Commit 6368ac8 took the block from the placement of r03 through the clock
tree, routing, fill and GDS in about 5 minutes on 8 threads. Three changes
were needed on the way.

* The tree builder put the SRAM clock pins about 200 ps after the
  registers, and each 25 fF pin slowed its bank gate's edge to 383 ps. The
  SRAM clock pins are now taken off before the tree and hung back on the
  tree net of their bank's gather gate, behind a BUFx12, so each SRAM leads
  its channel registers by about 44 ps at SS.
* The cfg_clk tree came out about 170 ps early. Delay buffers at its root
  bring its mean arrival at the fast corner to that of core_clk.
* Without estimates that follow the extraction rules, the SRAM read wires
  to the hub were estimated at half their extracted delay (bank 1, 181 ps
  against 367 ps), which left core_clk 64 ps short after extraction.

The two reset inputs then missed their 400 ps bound by 65 and 45 ps,
because their zero input delay was set at the mean clock arrival and so
counted the 390 ps tree latency. They now take the plain clock.

2 Sign-off
==========

The whole sign-off run on this database took 23 minutes. Its main figures
are given below.

=====================================  =================================
Figure                                 Result
=====================================  =================================
Setup slack, worst of modes            +8.0 ps (func, SS)
Hold slack, worst of modes             +9.5 ps (func and shift, FF)
Clock skew at port registers           12 ps
Clock slew at typical                  41 ps (limit 60)
Router violations, DRC violations      0, 0 (145,468 markers in rules
                                       that stock blocks break too)
Global-route overflow                  0 on every layer
Cells placed                           77,763, utilisation 63.5%
Wire length                            1.03 m, M2 to M7 only
=====================================  =================================

The checks placement, macros, grid, routing, antenna, corners, parasitics,
slack, clocks, sdc, constrained, exceptions, equiv, rtl, drc and lvs
passed. The others failed or stayed open for these reasons.

* bench, gatesim, mutants, coverage, power and ir: the bench of that
  commit crashed in its model (a null handle under Verilator's split
  functions). The bench has since been rewritten, and all nine runs pass.
* electrical: 81 pins at SS and 12 at TT over the 320 ps slew limit on
  rebuffer nets, worst 539 ps.
* structure: the register file's unused address and data bits and its
  constant read response were not listed.
* crossings: a shift-mode entry for the resets matched nothing, because
  shift mode is not searched.

::

  fail slew/func/SS: 81 pins over; worst rebuffer6/A 0.5393 ns (at most 0.32)
  PASS  slack        36 of 37 items passed
  PASS  drc          drc_violations=0
  figures: setup_slack_ns=0.008042 hold_slack_ns=0.00946

3 Not run
=========

DRC ran on 191 of the die's 952 windows, as the sign-off command draws
them. The SRAMs are black boxes with their LEF pins, because the kit has no
layout for fakeram7_256x256. Paths through the SRAMs rest on its
typical-only view and are estimates.
