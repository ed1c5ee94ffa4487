.. =============================================================================
.. r11_eco_lane_select.rst : ECO with a per-lane flag select, failed
.. =============================================================================

=====================================================
Run r11: ECO with a per-lane flag select, failed
=====================================================

1 Change
========

The second RTL patch left the arbiters as in the base. The window took a
lane's request off when its pair lay in a forced bank, found by a 16-to-1
select of the registered flags by the pair's bank, and did not accept that
pair. The ECO stage gained a directed substitution: it builds each lane's
request in the hub and moves to it exactly the loads of window_valid_q that
read lane_req or the accept logic, each move settled by simulation and the
whole patch proved by the equivalence job.

2 Results
=========

The stage was judged on global routes and stopped there. The routed
netlist was proved equal to the patched RTL, and sign-off's frozen check
failed only on the two new count flops of the clock tree. The steps below
were each run from the routed base of r09.

=============================================  ============  ============
Patch version                                  Setup SS      Cells added
=============================================  ============  ============
Cone copy of the first patch (r10)             -289.5 ps     312
Cone copy of the second patch                  -289.5 ps     158
Directed substitution, 30 pins moved           -253.5 ps     -
Channel loads kept, bank decodes gated         -185.7 ps     -
Own flat 16-to-1 select, placement changes     -149.0 ps     170
=============================================  ============  ============

Hold at FF and setup at FF stayed at the base's +10.2 ps and +119.3 ps.

3 Diagnosis
===========

The select sits ahead of the window's accept logic, which is the grant loop.
On the routed base the worst path from window_valid_q[0] has +61 ps and
room_q +37.6 ps. The new request reached the accept logic about 230 ps after
window_valid_q (the flag select, the AND with the force and a fan-out of
16), and the worst path ran through the accept count to room_q,
window_count_q, queue_count_q and window_q. No placement or sizing of the
patch brings that back.

4 Fix
=====

The third RTL patch refuses every lane in a forced cycle. The window then
needs only the force, a register, and no select, and every waiting write
wins its bank (run r12).
