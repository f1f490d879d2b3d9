==========================================================
Run 023: routed hold repair without padding of met ends
==========================================================

Run 22 left open why the routed ECO stage's hold repair added 2,776
buffers when it found 24 endpoints under its 5 ps margin, 1,017 of them
before word registers that already met it. The router's own help for its
repair command gives the cause: unless told otherwise, its hold repair also
pads ends that already meet the hold margin, to keep slack in hand. The
option that turns this off is the router's own, so it is set in the tools
folder (``tools/router_hooks.tcl``, ``tools/README.rst`` section 2) and the
ECO stage takes it by variable (``routed_hold_options`` in
``flow/bpm/setup.tcl``).

Both trials start from run 22's routed database before the ECO stage
(``6_final.odb`` and its parasitics, built from the working tree of 0ec00f2)
and run only the ECO stage at 8 threads, about a minute each. Each result was
judged by ``signoff run --only slack,electrical`` under ``bpm`` and
``bpm_1228`` (4 cores each, side by side).

1 Results
=========

======================================  ============  ============  ============
Figure                                  Run 22        Trial A       Trial B
======================================  ============  ============  ============
ECO hold repair                         margin 5,     margin 5,     margin 10,
                                        pads met      misses only   misses only
                                        ends
endpoints under the margin (flow)       24            24            226
buffers added by the ECO stage          2,776         27            199
hold buffers in the layout              6,372         3,623         3,795
placed instances (no taps or fill)      64,000        61,251        61,423
cell area                               10,727 um2    10,513 um2    10,525 um2
flow hold at FF, worst functional       +9.2 ps       +5.2 ps       +10.1 ps
sign-off hold, FF, both modes           +8.9 ps       -1.2 ps       +4.0 ps
sign-off setup, 1228.8 MHz              +83.4 ps      +83.4 ps      +83.4 ps
sign-off setup, 1105.92 MHz             +173.8 ps     +173.9 ps     +173.8 ps
slack and electrical, both configs      PASS          FAIL (hold)   PASS
======================================  ============  ============  ============

Trial A missed hold at one SRAM input in each mode,
``g_layer[1].grid_bank.write_data[103]`` to ``bank_a.memory/wd_in[103]``,
-1.2 ps at FF, where the flow's own timing gave +5.2 ps: at the SRAM
write-data inputs the sign-off's extraction lies about 6.4 ps below the
flow's. Trial B aims the routed hold repair 10 ps high
(``routed_hold_margin``) to cover that gap and pads only the ends under it.
Its worst sign-off hold ends are the same SRAM write-data inputs (+4.0 to
+5.4 ps at FF, both modes).

Trial B is taken. It removes 2,577 hold buffers against run 22 (2,362
against release 1.2's 6,157) with no loss of setup slack; the sign-off hold
margin falls from +8.9 to +4.0 ps, because the repair no longer puts slack
in hand at ends that meet its margin.

2 The word register
===================

The padding of the ECO stage was the larger part of the buffers before the
core word register. The part that the tree stage adds stays: there the word
register's clock at FF arrives about 30 ps after the half capture
register's early clock, because the two groups' clock paths part at the
core and half gates under 5% OCV (run 22, section 3). The buffer counts
before the word register in the released layout come with its record run.

3 Not run
=========

No other margin was tried. The whole sign-off, the own checks and the views
of this layout come with the record run of release 1.3.
