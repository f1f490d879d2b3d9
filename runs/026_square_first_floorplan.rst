=======================================================
Run 026: first floorplan of the square derivative
=======================================================

The first layout of the square derivative (specification, section 17):
``make place`` and then ``make route`` and ``make eco`` with
``OUTLINE=square`` in the working tree of 04339e3, at 4 to 8 flow threads,
from the base's synthesized netlist (51,266 cells, the netlist of release
1.3). Floorplan to placement took about 2 minutes and the routed layout about
4 more. The base outline was built beside it from the same tree
(``make eco``, 4 minutes 30 seconds from synthesis): its final DEF has sha256
8839a4ca..., release 1.3's, so the block-folder selection leaves the base as
released.

1 Floorplan and placement
=========================

The floorplan check (``make check-floorplan OUTLINE=square``) passed every
target on the floorplan and the placed layout:

======================================  ==========================================
Figure                                  Run 26
======================================  ==========================================
die, core                               241.92 x 239.76 um (1.009:1, 58,003 um2),
                                        237.60 x 235.44 um
starting utilization                    60.2 % (8,198.6 um2 of cells, 25,456.2 um2
                                        of macros)
macro field, east column, band          222.25 um, 15.35 um, 67.44 um
strap pairs M5 to M9                    within 3 um of every core edge, the
                                        farthest M8 at the north edge, 1.80 um
pins                                    sides and order of release 1.0's table
spare modules                           52 of 23 cells (1,196 cells)
placed utilization                      63.3 %
band density (placed)                   6,736 um2 of cells on 15,411 um2 of rows,
                                        43.7 % (base: 40.8 %)
placement global route                  overflow 0; tightest gcell 122 %; 5.7 %
                                        of the die above 100 % (base: 121 %,
                                        4.3 %)
placement setup at 813.80 ps, clk_core  +42.5 ps (base: -0.5 ps)
scan chains                             20 of 442 to 875 flip-flops
======================================  ==========================================

The check was also run with the derivative's targets on the base's placed
DEF, a layout that must fail them: it failed the aspect ratio, the die area,
the held size, the strip at both grid columns, the pass-through stages and
the edge straps (M7 east 12.68 um), seven targets. The power-grid rule
failed once on the derivative's own first grid, as first written (it asked
both straps of a pair within 3 um, which a 1.6 um M8 pair at 1.6 um spacing
cannot meet); it now asks the nearer strap within 3 um and its partner at no
more than the strap width of spacing.

2 Design review of the floorplan
================================

A reviewer with no part in the floorplan was given the specification with
its derivative section, the plan and its review, the floorplan script, the
pin table and this run's placement reports (floorplan, scan and placement
logs, the floorplan check's logs, the placed and congestion pictures) and
the placed database. The routed trial of section 3 ran beside the review,
and none of its data were given to the reviewer. Findings F1 to F5 are in
the design review; F1 (port buffers in the first pin channel) changed the
placement in run 27, F3 (no overflow figure or density bar in the placed
check) changed the check, F2, F4 and F5 changed the specification's text or
are judged by later runs.

3 Routed trial
==============

The same floorplan taken through the tree, routing and the ECO stage:

======================================  ==========================================
Figure                                  Run 26
======================================  ==========================================
detailed route                          0 violations
flow setup, clk_core, 813.80 ps         +31.8 ps (base: +74.5 ps)
clk_core insertion at SS (flow)         mean 291.2 ps, skew 23.9 ps
placed instances                        61,020 (10,425 um2)
sign-off setup, 1105.92 / 1228.8 MHz    +132.2 / +41.8 ps
sign-off hold                           +8.5 ps
slack and electrical, both configs      PASS (``--only slack,electrical``,
                                        4 cores each)
======================================  ==========================================

Setup at 1228.8 MHz is 41.6 ps below release 1.3's (+83.4 ps); the worst end
stays in the combiner (``combiner.d_lane_i``), which now lies in a band 41
um narrower. The layout was not judged further, since F1 changed the
placement.
