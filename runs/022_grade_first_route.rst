=================================================
Run 022: first routed layout at 813.80 ps (1.3)
=================================================

The first layout of release 1.3 takes the RTL with the strobe fault,
unchanged, through the flow closed at the 1228.8 MHz grade (clk_core
813.80 ps in ``constraints/bpm_flow.sdc``), with scan flip-flops, clock
gates, 5% OCV and uncertainty in, as the design review asked before any RTL
change (rows V2 and W3). It was built from the working tree of 0ec00f2
(the logic of 3fd940b; the synthesized netlist does not change with the
assertion of 16f06cc) with ``make .../8_eco.odb BPM_BUILD=...`` in a folder
outside the repository, 8 flow threads, in about 25 minutes, and judged by
``signoff run --only slack,electrical`` under both configurations
(4 cores each).

1 Sign-off slack of the one layout
==================================

::

    bpm_1228 (813.80 ps)
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.8138 setup_slack_ns=0.083416 hold_slack_ns=0.008898

    bpm (904.22 ps)
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.90422 setup_slack_ns=0.17384 hold_slack_ns=0.008898

Setup is +83.4 ps at 1228.8 MHz and +173.8 ps at 1105.92 MHz; hold is
+8.9 ps at both, since no hold check depends on the period. The design
review's estimate from the routed base of release 1.2 timed at 813.80 ps
was +15.0 ps; closing the flow at the shorter period let repair spend the
difference. No RTL change is needed for timing, and none was made.

2 Flow figures
==============

From the stage logs (flow timer, flow parasitics):

====================================  ==============================
Figure                                Value
====================================  ==============================
clk_core setup after the tree         +20.9 ps (placement estimate)
clk_core setup after routing          +74.5 ps, worst in the combiner
placed instances (final, no fill)     64,000 (release 1.2: 64,345)
cell area                             10,727 um2
SLVT share                            5.4 %
hold buffers                          6,372 (release 1.2: 6,157)
insertion clk_core, SS (flow)         286.6 to 305.6 ps, skew 19.1 ps
insertion ul_clk, SS (flow)           220.6 to 247.0 ps, skew 26.4 ps
====================================  ==============================

The sign-off's own clock figures (``make check-clocks``) were not run on this
layout; they come with the record run.

3 Hold buffers
==============

Of the 6,372 hold buffers, 3,596 stand after the routing stage and 2,776 are
added by the routed ECO stage's hold repair (``repair_timing -hold
-hold_margin 5``), which reported 22 to 24 endpoints under the margin. 1,017 of
those 2,776 go before ``grid_capture.word_data`` D pins. A timing session set
up as that stage's (``6_final.odb``, the stage's parasitics, both corners)
finds under 90 endpoints below 5 ps at FF, and the word register of bit 5,
for example, at +18.2 ps before the stage. The repair's output table shows the
worst hold slack going from -12.4 to +9.2 ps. The cause of the padding of
endpoints that already met the margin is not found. It is not the two
``scan_mode`` hold checks at the test clock mux selects (-2,610 ps, which the
repair leaves): with those taken out by a trial false path in a copy of the
flow SDC, the stage added the same 2,776 buffers.

The skew that the word register's hold pays for (about 30 ps at FF) comes
from the two register groups' clock paths parting at the root, at the core
and half gates, so that 5% OCV acts on about 200 ps of separate path: the
word register's late arrival (206.2 ps mean at FF in release 1.2) lies 29.9
ps after the capture register's early arrival (176.4 ps), with the late
arrivals of both groups equal within 0.4 ps. The data path between a pair
is one OAI22, about 41 ps at FF.

A second effect was found in the tree of release 1.2: its 30 clk_core spare
flip-flops load the test mux output (``clk_root``, as specification section
14 plans), and the tree builder then put the core gate behind a buffer, 15.4
ps after the half gate at FF. In this layout the core gate stands directly
under the mux again, with 26 buffers on the mux output.

Trial B moved the clk_core spare flip-flops behind the core gate (a change
to ``flow/bpm/spares.tcl``, not committed) and was built the same way from
floorplan to the ECO stage at 4 threads. It gave 6,111 hold buffers (3,285
after routing, 2,826 from the ECO stage) against trial A's 6,372, with
clk_core setup +51.1 ps after the ECO stage against +74.5 ps (flow
figures). The gain of 261 buffers is small against the ECO stage's padding,
and setup fell, so the change is not taken.

4 ul_clk insertion
==================

The 16 ul_clk spare flip-flops of the pass-through strip hang on the ul mux
output, ahead of the stage gates, spread over the strip's 180 um. In release
1.2 their branch needed about 140 um of wire (67.6 ps at SS) and made them the
latest sinks (268.7 to 295.8 ps at SS, measured here against the 279.8 ps of
run 20's clock check, a difference not explained), and the extra load delayed
every stage branch by about 20 ps. Moving them behind the stage gates would
gate a change order's flip-flop with ``ul_in_valid``, which section 14
forbids. In this layout the flow reports ul_clk at 220.6 to 247.0 ps at SS.

5 Not run
=========

The whole sign-off, the own checks, the views and the picture of this
layout; sign-off slack of trial B; a hold repair without the padding of
endpoints that meet the margin. These are open for the record run of release 1.3.
