==================================================
Run 019: strobe fault change order, first layout
==================================================

The change of specification section 15 was made as a metal-only change
order on the routed base of run 18 (trial B), with
``flow/stages/10_strobe_fault.tcl``, and judged by a whole sign-off run of
``signoff/bpm_eco.toml`` in the working tree at the state of commit 40f9aef
(views not yet committed). The record run 20 and the release run 21 judge
the same layout again, built from a clean clone.

1 Change
========

The stage found the AO21 that starts the overrun pulse (``_089025_``), whose
output net ``_053871_`` reaches all three bits of the pulse counter, and took
the nearest module that still held every gate the change needs,
``spare_x7_y4``, 11.5 um from the sweep registers. The cells taken are
listed below. The stage ran in about one minute, and the router reported no
violation.

=======================  ==========  ========================================
Cell                     Function    Inputs
=======================  ==========  ========================================
spare_x7_y4_xor2x1_0     x0          strobe_symbol[0] QN, expected_symbol[0] QN
spare_x7_y4_xor2x1_1     x1          strobe_symbol[1] QN, expected_symbol[1] QN
spare_x7_y4_xnor2x1_0    q2          strobe_symbol[2] QN, expected_symbol[2] QN
spare_x7_y4_xnor2x1_1    q3          strobe_symbol[3] QN, expected_symbol[3] QN
spare_x7_y4_nor2x1_0     equal_low   x0, x1
spare_x7_y4_nand3x1_0    mismatch    equal_low, q2, q3
spare_x7_y4_nor2x1_1     event       inverted strobe event, expected_valid QN
spare_x7_y4_invx2_0      start_raw   AO21 output, cut from its loads
spare_x7_y4_aoi21x1_0    start net   event, mismatch, start_raw inverted
=======================  ==========  ========================================

Twenty-one nets were routed again, as planned: the eight symbol bits, the
valid bit, the inverted strobe event and the start net, which gained or
changed a pin, the module's tie net, and the nine new nets. The picture
``runs/019_eco_die.png`` shows where the change lies and
``runs/019_eco_detail.png`` a 60 um square around the module, with the
changed nets highlighted (``make eco-pictures``).

2 Sign-off
==========

The whole sign-off of the change order passed 29 checks. Two failed, both
for reasons outside the layout: ``rebuilt``, because the committed views
were still those of release 1.1 (they were renewed from this layout in
72fb8bd), and ``record``, because ``runs/signoff.csv`` had no row for
``bpm_eco`` before run 20::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=51176 cell_area_um2=10711 power_mw=68.506
             setup_slack_ns=0.10542 hold_slack_ns=0.007887
    SIGNOFF FAIL bpm_eco (not signed off): 29 passed; failed: rebuilt, record

The frozen check reads the base's final DEF. It was first given the base's
database, which the sign-off's own reader refused ("incompatible database
schema revision 0.139 > 0.129"); the DEF holds everything that the kept
items compare. Its figures equal the planned goals: 0 cells added, removed,
moved or resized, and 21 nets rerouted. Equivalence was proved against the
synthesized netlist of the patched RTL (51,176 cells against the base's
51,136).

3 Paths through the new gates
=============================

``make eco-paths`` reads the layout that the sign-off judged with its
parasitics, one mode and corner a session, and reports the worst path
through every output of the nine cells. All such paths end at the three
bits of the pulse counter.

=====  ======  ===========  ===========================================
Mode   Corner  Worst slack  Path
=====  ======  ===========  ===========================================
func   SS      +449.9 ps    egress.strobe_toggle to overrun_count[1]
func   FF      +60.6 ps     sweep.expected_valid to overrun_count[2]
shift  SS      +4,422.6 ps  egress.strobe_toggle to overrun_count[1]
shift  FF      +60.6 ps     sweep.expected_valid to overrun_count[2]
=====  ======  ===========  ===========================================

4 DRC windows
=============

The sign-off's DRC judges 140 of the die's 696 windows in a run. The changed
wires lie in six windows of 9.76 x 9.90 um (``make eco-windows``). Run 19
judged three of them. A second draw of the DRC alone on the same layout
(``signoff run signoff/bpm_eco.toml --only drc --seed 2``) judged five, and
passed. Together they judged all six.

======  ======  ===  ====================  ====  ==========================
Window  Column  Row  Lower left (um)       Nets  Judged by
======  ======  ===  ====================  ====  ==========================
371     23      12   (224.42, 118.80)      11    run 19, seed 2
372     24      12   (234.17, 118.80)      10    seed 2
373     25      12   (243.93, 118.80)      1     run 19, seed 2
374     26      12   (253.69, 118.80)      1     seed 2
400     23      13   (224.42, 128.70)      12    seed 2
401     24      13   (234.17, 128.70)      16    run 19
======  ======  ===  ====================  ====  ==========================

The window centres are read from the windows' GDS, whose shapes reach about
0.6 um beyond the window, so the grid is fitted and each wire is counted
only in the window in which it lies. The two draws share 69 of their 140
windows, where two independent draws of a fifth would share about 28, so
the draw may not be uniform. That was not looked into.

5 Not covered
=============

The change order was laid out once; no other module or gate choice was
tried. The SRAM views are typical only, so the figures of paths into the
macros are estimates, but none of the change order's paths touches a macro.
