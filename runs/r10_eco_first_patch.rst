.. =============================================================================
.. r10_eco_first_patch.rst : ECO stage with the first RTL patch, failed
.. =============================================================================

===================================================
Run r10: ECO stage with the first RTL patch, failed
===================================================

1 Change
========

The ECO stage (tools/eco.mk, scripts/eco_patch.py, flow/eco.tcl and
flow/eco_route.tcl) ran for the first time on the routed base of run r09.
It synthesizes the patched RTL with the base's script and settings, compares
the new netlist with the base's endpoint by endpoint, proves each cut point
into the routed logic with an SMT solver, copies the changed logic into the
routed database, sweeps the gates that lose their loads, swaps and stitches
the two new flops, places and repairs the new cells with every other cell
locked, and routes only the nets whose pins changed.

The first RTL patch forced the write inside every arbiter: each lane's hit
on bank b was masked by force, flag and wr_req of that bank.

2 Results
=========

The stage ran end to end in about 6 minutes at 8 threads, and the routed
netlist was proved equal to the patched RTL (equivalence job and sign-off's
equiv check, 6 of 6 items). It missed both layout limits.

=============================================  ================  ================
Figure                                         Base (r09)        ECO, first patch
=============================================  ================  ================
Endpoints whose function changed               -                 3,563 of 20,329
Cells added, removed                           -                 312, 262
Cells added after routing (repair)             -                 87
Cells added or moved                           limit 300         399
Setup WNS, SS, end of stage                    +9.2 ps           -381.6 ps
Setup WNS, SS, on global routes                -                 -289.5 ps
Hold WNS, FF                                   +10.2 ps          +10.2 ps
Router markers                                 0                 0
=============================================  ================  ================

::

     8   21.97  340.16  227.50 1125.93 ^ eco_g_bank[4].u_sram._081_/Y (AND4x1_ASAP7_75t_R)
     1   25.30  341.32  205.43 1331.36 ^ eco_g_bank[4].u_sram._088_/Y (AO332x1_ASAP7_75t_L)
                261.86   27.59 1358.94 ^ g_bank[4].u_sram.u_ram/addr_in[6] (fakeram7_256x256)
                                -417.73   slack (VIOLATED)

3 Diagnosis
===========

The base's timing repair had folded each lane's request into the bank
decode and the SRAM address select, so the routed base has no net that
carries "lane i reads bank b". With no point to cut, the patch rebuilt every
SRAM address bit's select from the new netlist. Those cells were small, lay
beside their fan-in rather than beside the SRAM pins, and drove up to 25 fF
of wire with slews up to 700 ps. The force itself came from the hub leaf,
whose clock arrives about 50 ps after the channel registers, and fanned out
to all 16 arbiters. Repair on the patch's nets alone left -190 to -290 ps on
global routes, and repair of the whole design still -104 ps.

4 Fix
=====

The RTL patch was changed so that the arbiters stay as in the base. The
window takes the request of a lane whose pair lies in a forced bank off
lane_req and does not accept it. In the routed netlist the change then sits
on two nets in the hub, each lane's request, ahead of the existing buffer
trees, and the SRAM address logic is untouched (run r11).
