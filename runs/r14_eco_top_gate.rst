.. =============================================================================
.. r14_eco_top_gate.rst : ECO with the requests gated at the top, failed
.. =============================================================================

========================================================
Run r14: ECO with the requests gated at the top, failed
========================================================

1 Change
========

The fourth RTL patch gates the arbiters' requests at the top in a forced
cycle and keeps the write stall's refused logic on the ungated requests,
with the registered refused flag cleared in a forced cycle. That removes
the loop of run r13 from the RTL. The force was decoded from the 2-bit count
as before.

2 Results
=========

The stage ran end to end twice from committed files (commit d1a3adb with
the patch's dependency fix), with the same result, and the routed netlist
was proved equal to the patched sources.

=============================================  ============  ============
Figure                                         Base (r09)    ECO, fourth
=============================================  ============  ============
Cells added, removed                           -             22, 16
Cells added after routing                      -             20
Cells added or moved (limit 300)               -             42
Setup WNS, SS, global routes (stage)           -             -65.6 ps
Setup WNS, SS, end of stage                    +9.2 ps       -71.9 ps
Hold WNS, FF, end of stage                     +10.2 ps      +10.2 ps
Router markers                                 0             0
=============================================  ============  ============

::

     3   10.80  140.55  127.48  547.54 ^ u_write_stall.refused_count_q[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     2    9.26   49.57   21.71  569.25 v eco__15113_/Y (INVx5_ASAP7_75t_SL)
     2    7.01   22.07   34.51  603.76 v eco__15125_/Y (AND2x4_ASAP7_75t_SL)
     1    3.75   16.92   31.09  634.85 v eco__18613_/Y (OR2x6_ASAP7_75t_SL)
     4    4.34   13.23    9.68  644.53 ^ eco__18614_/Y (INVx6_ASAP7_75t_SL)
     ...
                 15.40    0.05  957.22 ^ g_bank[10].u_sram.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)

3 Diagnosis
===========

The request now also feeds each bank's SRAM clock-gate enable, which is
clocked early (the SRAM clock lead), and the base leaves those paths 61 to
66 ps. The force reached the request trees through a count flop of small
drive and four levels of decode and gate, about 130 ps after
window_valid_q, and the new gates were not sized up. A tuning of the patch
script (one OA21 gate reading the count flops' QN pins, and global-route
parasitics estimated for the touched nets instead of read from the base)
gave -83.4 ps on global routes and was not kept.

4 Fix
=====

The fifth RTL patch keeps the count as a thermometer code whose last flop is
the force itself, so no decode stands between the register and the
request gates (run r15).
