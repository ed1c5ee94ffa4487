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
===  =======  =====  =========  ======  ======  ======  =======  ========  =======  ========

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
