=======================================
Run 018: spare cells in the base layers
=======================================

Release 1.2 adds spare-cell modules to the base layers of release 1.1, with
the die, pins, macros and supply grid unchanged (specification, section 14).
Two layouts were built from the working tree of this change with
``make eco`` (8 flow threads, about 6 minutes each), and each was judged by
parts of the sign-off with ``--only`` and by the spare-cell check. The
figures of the release 1.2 base itself are those of the record run 20.

1 Trial A: modules placed, strip modules lost
=============================================

``flow/bpm/spares.tcl`` placed 52 modules of 23 cells after global
placement, one in every 30.96 x 29.16 um tile whose rows cover a fifth of
it. The first build stopped twice on the script itself: a tie net may not be
marked untouchable before its pins are connected (ODB-0373), and a tie net
named like its tie cell broke the sign-off's netlist reader ("Cannot add cell
spare_x0_y0_tie_low because a signal with the same name was already
created"). With both mended, the layout passed structure, placement,
crossings, electrical, slack, clocks, equiv and rtl (``--only``)::

    PASS  structure    6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       19 of 19 items passed
    PASS  equiv        6 of 6 items passed
    figures: setup_slack_ns=0.11042 hold_slack_ns=0.009286

The spare-cell check then failed on distance: 556 of 15,682 registers lay
more than 31 um from a module, the worst 82.0 um
(``passthrough.g_stage[0].stage_register[1]``). Legalization had moved all
eight modules of the pass-through strip by 13 to 58 um, two of them into
the grid-bank channels, because the strip is covered by the placement
regions of the three pass-through stages and the legalizer keeps cells
outside a group out of its region. The review of the plan found the same
(design review, row E1).

2 Trial B: strip modules join their stage's group
=================================================

A module whose point lies inside a pass-through region now joins the group
of that stage. The eight strip modules then stay in the strip, and the check
passes::

    FIGURE spares_modules 52
    FIGURE spares_cells 1196
    FIGURE spares_worst_distance_um 31.00 combiner.b_x_i\[2\]\[3\]$_DFF_P_
    FIGURE spares_share_pct 1.86
    PASS spares 52 modules of 1196 cells in build/bpm/8_eco.def, 0 used

The flow figures of both trials and of release 1.1 are listed below (flow's
own extraction, not sign-off).

================================  ==============  ==========  ==========
Figure                            release 1.1     trial A     trial B
================================  ==============  ==========  ==========
placed instances after ECO stage  62,008          63,719      64,345
of which spare cells              0               1,196       1,196
cell area                         10,453 um2      10,686 um2  10,711 um2
SLVT share                        5.7 %           3.4 %       6.5 %
clk_core setup at SS              +61.7 ps        +103.9 ps   +96.6 ps
worst register to module          none            82.0 um     31.0 um
================================  ==============  ==========  ==========

The spare cells take 1.9 percent of the instances and 162 um2 of cell area.
The remaining growth, about 1,100 instances, is repair: the tree grew by the
104 spare flip-flops, and the layout took another timing and hold repair
path than release 1.1's. The outline stays that of the frozen RTL.

3 Not covered
=============

Trial B was not judged by a whole sign-off in the working tree. The record
run 20 judges the same layout, built again from the committed scripts in a
clean clone.
