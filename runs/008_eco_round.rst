Run 008: change order round on 6_final
======================================

The change order stage (``make eco``) repairs the routed 6_final on its
extracted wires with the flow constraints, legalizes only new and resized
cells, takes the wires off every net of a changed cell, and routes, fills
and streams again (8_eco). No violation was left to repair, so the round
only added hold margin up to the flow's 5 ps.

1. Results
----------

The table below compares 6_final with 8_eco in the flow's own timing on
extracted wires. The 6_final here is the build of 07:01 (run 007b), made
from the committed flow after the floorplan's power grid had changed, not
the build that run 007 signed off.

=========================  ================  ================
Figure                     6_final           8_eco
=========================  ================  ================
setup WNS, SS (ps)         +57.0             +56.1
hold WNS, FF (ps)          +3.7              +8.9
cells changed              -                 2,355
nets routed again          -                 4,657
router markers             0                 0 (180 on the first pass)
placed cells               68,912            70,955
SLVT share                 2.0%              1.9%
=========================  ================  ================

2. Tried and dropped
--------------------

A round against the shift constraints alone added 1,380 hold buffers and
took 2,820 cells from SLVT to LVT without seeing their functional timing.
A round on the sign-off SPEF files of run 007 was run by mistake on the
newer 6_final, so the SPEF did not match (STA-1647 on port nets), and it
added 3,535 hold buffers against misses that were not there. Both results
were replaced.

3. Not checked
--------------

8_eco was not run through sign-off, whose configuration names 6_final.
