.. =============================================================================
.. r05_scan_enable_slew.rst : scan_en slew repair and a new setup miss
.. =============================================================================

==================================================
Run r05: scan_en slew repair and an SRAM read miss
==================================================

1 Cause and fix
===============

The 81 slew violations of run r04 all lay on the scan_en buffer tree. With
scan_en held at 0 by case analysis, the router's timer gave that tree a
nominal slew (121.9 ps at rebuffer995/A, where extraction gives 559 ps),
so no repair saw it. The case is now lifted around repair_design after the
tree and on extracted wires, and around the final electrical report
(commit aab7fa1). On the placement of r04 this
cleared every slew and capacitance violation at SS, with setup at +5.9 ps.

2 Result on the current RTL
===========================

The same flow on the current RTL, whose table now holds the STATUS[3:2]
flags, placed differently and ended 23.9 ps short of setup at SS on
extracted wires. The worst paths run from the read data of bank 1 to the
lane word registers of the crossbar.

::

  Startpoint: g_bank[1].u_sram.u_ram
  Endpoint: u_crossbar.g_lane[0].word_q[90]$_DFFE_PP_
     2   52.47   29.90  239.80  580.40 v g_bank[1].u_sram.u_ram/rd_out[90] (fakeram7_256x256)
     1    1.33   24.90  344.83  925.22 v u_crossbar._06598_/Y (AO332x1_ASAP7_75t_SL)
                                -23.93   slack (VIOLATED)

The SRAM output drives 52 fF of wire to the hub with no buffer, and the
AO332x1 at its end takes 345 ps with that slew. Bank 1 is the north tier of
pair M, the farthest from the lane registers in the hub's middle tier.

========================  ===========  ===========
Figure                    r04          r05
========================  ===========  ===========
Setup WNS at SS (flow)    +6.0 ps      -23.9 ps
Setup TNS at SS (flow)    0            -139 ps
Hold WNS at FF (flow)     +10.1 ps     +10.1 ps
Slew pins over at SS      81           0 (sign-off)
Sign-off setup at SS      +8.0 ps      -10.7 ps, 8 endpoints
========================  ===========  ===========

3 Next
======

The read data of each bank should be buffered at the macro's pins, or the
first crossbar stage sized for the wire, before timing repair. This is
listed in signoff/pending. On this database only the sign-off checks grid,
electrical, slack, macros and routing were run: electrical, grid, macros and
routing passed, and slack failed at -10.7 ps on 8 endpoints. The whole
sign-off run was not repeated.
