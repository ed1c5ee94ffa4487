.. =============================================================================
.. r07_whole_signoff.rst : whole sign-off run at RTL freeze
.. =============================================================================

=========================================
Run r07: whole sign-off run at RTL freeze
=========================================

1 Run
=====

``make signoff-record`` rebuilt the block from the RTL frozen at commit
c35701b (the parser's abort mended) and ran the project's own checks and the
whole sign-off run in both modes. The run took 37 minutes beside the flow's
own checks. The outline came out as section 13.1 of the specification
derives it, 328.104 x 273.51 um at 62.0%, and is fixed since.

2 Results
=========

All checks but one passed. Its main figures are given below.

=====================================  =====================================
Figure                                 Result
=====================================  =====================================
Setup slack, worst of modes            +12.6 ps (func, SS)
Hold slack, worst of modes             +9.8 ps (FF)
Flow's own end figures                 setup +7.4 ps at SS, hold +10.1 ps
                                       at FF
Bench, gate-level runs                 11 runs pass on the RTL, on the
                                       synthesised and on the final netlist
Coverage                               passes with one exclusion
Mutants                                29 of 30 and 19 of 20 caught, one
                                       survivor in each draw
Power at the workload                  95.4 mW
Static IR drop                         VDD 1.56%, VSS 2.32% (limit 2%)
Cells placed (own report)              78,333 without fill and taps, 13.1%
                                       SLVT by count
Port-register skew (own report)        14.1 ps at SS, bar 33.9 ps
SRAM clock lead (own report)           40.6 ps at SS, 23.2 ps at FF
Grant-to-port latency                  11 cycles at LANES = 2 (limit 11)
Router markers, DRC, LVS               0, pass, pass
=====================================  =====================================

::

  PASS  gatesim      22 of 22 items passed, 834 s
  PASS  power        4 of 4 items passed, 1214 s
  PASS  slack        36 of 36 items passed, 1463 s
  FAIL  ir           1 of 2 items passed, 1638 s
          fail drop/VSS: 2.3207 % (at most 2), 16.2 mV at clkbuf_leaf_3_core_clk (201.582, 190.08)
  SIGNOFF FAIL tmap (not signed off): 27 passed; failed: ir

3 The VSS drop
==============

The drop is local. The average over the VSS pins is 1.7 mV, and only 14 pins
exceed 14 mV, all on the top row of the hub between x = 200.2 and 202.1 um,
where the row ends at the halo of bank 9. Two clock buffers stand at that end
(clkbuf_leaf_3_core_clk and clkbuf_5_9__f_core_clk). The M5 straps stand on
a 5.4 um pitch, and the nearest one past the row's end lies in the halo, so
the last 5.2 um of the M1 and M2 rails are fed from one side only. The drop
rises by about 3 mV per um along that end.

The fix puts the M5 straps at 2.7 um, so that no row end is more than 2.7 um
from a strap. It changes the floorplan stage and so the whole layout, and
its run is r08.

4 Not run
=========

DRC ran on the windows that the sign-off command draws, not on the whole
die. The SRAMs are black boxes with their LEF pins, and paths through them
rest on the typical-only view of fakeram7_256x256.
