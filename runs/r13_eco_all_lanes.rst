.. =============================================================================
.. r13_eco_all_lanes.rst : ECO with every lane refused, failed on a loop
.. =============================================================================

==============================================================
Run r13: ECO with every lane refused in a forced cycle, failed
==============================================================

1 Change
========

The third RTL patch refused every lane in a forced cycle. The window took
each lane's request off with the force alone, so the flag select of r11 was
gone, and every waiting write won its bank. The patch script now lets a
substitute signal read only its own register and the new registers, and
builds each lane's request as one OA21x2, (QN0 | QN1) & valid, with the
force decode folded in. The count flops were placed among the gates that
they feed and sized SDFHx2.

2 Results
=========

=============================================  ============  ============
Figure                                         Base (r09)    ECO, third
=============================================  ============  ============
Patch cells, added after routing               -             10, 14
Cells added or moved (limit 300)               -             24
Setup WNS, SS, global routes (stage)           -             -6.2 ps
Setup WNS, SS, routed (stage)                  +9.2 ps       -54.0 ps
Setup slack, func SS (sign-off, --only)        +13.7 ps      -43.3 ps
Hold slack, FF (sign-off, --only)              +9.5 ps       +9.5 ps
Router markers                                 0             0
=============================================  ============  ============

The routed netlist was proved equal to the patched RTL, and sign-off's
equiv, frozen and electrical checks passed. Chain 10 took both count flops
and grew from 1,073 to 1,075.

3 Diagnosis
===========

Both misses end on the count flops. The path runs from a count flop through
the force, a lane's request gate and the bank decode in the channels into
the write stall's refused logic, about 150 um from the hub, and back to the
count's next state, crossing the hub-to-channel distance twice. Logically
the count does not depend on the refused logic in a forced cycle, because
it clears, so the path through the request gate carries nothing; but the
gates cannot know that. The judgement on global routes was also optimistic,
because the stage read the base's parasitics back for nets whose pins had
changed (one net read 1.9 fF there and 14.2 fF once extracted).

4 Fix
=====

The fourth RTL patch gates the arbiters' requests at the top and keeps the
refused-word logic on the ungated requests, with the registered refused flag
cleared in a forced cycle, which removes the loop (run r14).
