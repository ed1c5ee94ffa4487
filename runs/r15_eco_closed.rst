.. =============================================================================
.. r15_eco_closed.rst : ECO with the force in a register, timing met
.. =============================================================================

=========================================================
Run r15: ECO with the force in a register, timing met
=========================================================

1 Change
========

The fifth RTL patch keeps the count of refused cycles as a thermometer code
in the base's registered refused flag and two new flops, the last of which,
``write_force_q``, is the forced cycle itself. The force then leaves a
register with no decode. A first run of the stage on it (commit 6097ef8)
missed setup by 41.4 ps at SS on a loop: the base shares its request decode
between the arbiters and the write stall's refused logic, and the patch had
moved the shared cells onto the gated request, so the force reached its own
next state through the request trees.

The patch script now copies such shared cells for the write stall's side
(74 copies, each placed on the cell that it copies) and keeps the originals
on the gated request, which moves fewer loads. Each lane's request is one
AND2x6 of the valid bit's strongest inverter and ``write_force_q``'s
inverted output, at the root of its request tree, and the new flops are
SDFHx4. Every endpoint gate is proved by the solver before the patch takes
it: random simulation alone had accepted a leaf enable that the solver then
refuted.

2 Results
=========

=============================================  ============  ============
Figure                                         Base (r09)    ECO (r15)
=============================================  ============  ============
Patch cells, of them copies of shared cells    -             84, 74
Cells added after routing                      -             13
Cells added or moved (limit 300)               -             99
Setup WNS, SS, global routes (stage)           -             -4.4 ps
Setup WNS, SS, end of stage                    +9.2 ps       +9.3 ps
Hold WNS, FF, end of stage                     +10.2 ps      +10.2 ps
Router markers                                 0             0
=============================================  ============  ============

The worst path is the base's own SRAM read path at +9.3 ps. The worst path
through the new logic, from ``write_force_q`` to bank 10's SRAM clock-gate
enable, has +11.2 ps. Chain 2 took one count flop (1,074 to 1,075 flops)
and chain 10 the other (1,073 to 1,074), both clocked from the hub leaf's
existing gated clock. The routed netlist was proved equal to the patched
sources.

3 Sign-off
==========

The whole sign-off run of the ECO revision (``signoff run
signoff/tmap_eco.toml --record``, commit ed98ad1 with the build of this
stage, 38 minutes beside other work) gave SIGNOFF PASS: 30 checks passed,
and antenna, levels, faults and record were not applicable. The project's
own checks on the ECO revision (``make eco-own-checks``) passed: the reset
simulation from X and from two random starts, the scan shift of all 16
chains, the floorplan check, the layout and clock reports, and the latency
bench (11 cycles at LANES = 2, 9 at LANES = 4).

======================================  ================  ================
Figure                                  Base (r12)        ECO (r15)
======================================  ================  ================
Setup slack, func SS                    +13.7 ps          +13.2 ps
Hold slack, FF                          +9.5 ps           +9.5 ps
Static IR drop, worst rail              1.00%             1.00%
Power at the workload                   95.6 mW           95.6 mW
Cells placed, without fill and taps     78,946            79,045
Cells added, moved (frozen check)       -                 99, 0
Nets rerouted (frozen check)            -                 1,077
Mutants caught, all and control         29 of 30, 19/20   28 of 30, 19/20
Router and DRC violations               0                 0
======================================  ================  ================

::

  PASS  frozen       6 of 6 items passed, 552 s
  PASS  slack        36 of 36 items passed, 1365 s
  PASS  ir           2 of 2 items passed, 1973 s
  PASS  routing      6 of 6 items passed, 2299 s
  PASS  goals        3 of 3 items passed, 0 s
  figures: power_mw=95.642 setup_slack_ns=0.013193 hold_slack_ns=0.009533 eco_cells=99
  SIGNOFF PASS tmap-eco: 30 passed; not applicable: antenna, levels, faults, record

The run renewed the ECO revision's rows of runs/signoff.csv. The setup
margin through the new flops is about 11 ps at the end of the stage.
