.. =============================================================================
.. r03_scan_stitched.rst : placement with the scan chains stitched
.. =============================================================================

=====================================
Run r03: placement with stitched scan
=====================================

1 Change
========

Run r02 left the SI pins of the 15,719 scan flops open, and the equivalence
job refused the placed netlist for it:

::

  Verdict: REJECTED (exit 3): candidate-undriven-net in/net.v:191228:
  instance g_bank[9].u_gather.wr_data[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L),
  open pin SI has no source and is compared

The chains are now stitched by location right after global placement
(commit ea89b9a), and the DC nulls of a 996 subblock carry a zero stream
mask (commit 6efc96b). r02 itself already ran with an early copy of the
stitching script, so its figures are those of a stitched placement too.

2 Result
========

The placed design and its checks on commit 6efc96b are given below.

=========================================  ===================================
Check                                      Result
=========================================  ===================================
Setup, SS, ideal clocks                    WNS +9.3 ps, TNS 0
Cells                                      72,702 placed, 65,154 synthesised
SLVT share                                 10.3% placed, 9.0% synthesised
Utilisation                                62.0% by the floorplan's count
Chains                                     14 of 1,073 or 1,074 flops on core_clk,
                                           2 of 343 and 344 on cfg_clk
Floorplan and scan check                   FLOORPLAN PASS
Early sign-off on the placed DEF           SIGNOFF PARTIAL: lock, placement (taps),
                                           sdc, constrained, exceptions pass
Equivalence, placed netlist against RTL    EQUIVALENT (scan_en held at 0)
=========================================  ===================================

The picture of the placement shows the parser drawn east into the channel of
pair W and the west strip nearly empty. Fences that held the parser west
made timing worse on an earlier trial (TNS from -6.8 ns to -60 ns), so the
placer is left free until the clock tree shows where the time goes.

3 Not run
=========

The clock tree, hold repair, routing and the whole sign-off run are not done.
The scan shift simulation passed on an earlier placement of the same
stitching script, not on this database.
