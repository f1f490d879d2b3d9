=====================================
Run 002: first placement
=====================================

The netlist of run 001 was taken through the floorplan, scan swap, global
placement with scan stitching and detailed placement (``make place``, 8
threads). No timing repair is in the flow at this stage.

The floorplan is 283.82 x 237.60 um (1.19:1) at a starting utilization of
52.7 percent, macros included. The ten macros sit as the plan draws them:
grid banks in a north and a south row flush with the core edges, banks of a
layer facing each other across a 20 um pin channel, weight-store macros in
the north-east and south-east corners and the pass-through strip at the west
end. The 16,328 flip-flops form 20 chains of 743 to 869 flip-flops that never
mix clock domains.

==================================  ==========
Figure                              Value
==================================  ==========
placed instances (no tap or fill)   62,752
utilization with macros             55.1 %
clk_core setup slack (SS)           -4.1 ps
clk_half setup slack                +600.5 ps
clk_quarter setup slack             +357.4 ps
ul_clk setup slack                  +495.1 ps
global route overflow               0
==================================  ==========

The two failing clk_core endpoints are combiner bits
(``combiner.c_qi_low[3][21]``) at the end of a 23-level path through the
multiplier's full adders, where an INVx1 drives 13 fF at 172 ps of slew.
That is within the 5 percent of the period asked of placed timing, and the
repair after the clock tree is expected to take it. The global-route
estimate shows 14 percent of the tracks in use and no overflow; the
tightest spot (119 percent) is at the mouth of the layer 2 pin channel.

Not checked here: hold, the fast corner and the clock trees, which come
with the next stage.
