========================================================
Run 017: cause of the static IR drop rise in release 1.1
========================================================

Release 1.0 (commit babde37) was built again in a clean clone with
``make eco``, and release 1.1 (commit e04dbc7) was judged on a copy of its
release build. Each was judged by the ir check alone,
``signoff run signoff/bpm.toml --only ir -j 4 -D stages=build/bpm --out OUT``,
with OUT outside the repository. Both ended SIGNOFF PARTIAL with ir passed,
at 1.329 % (9.303 mV) and 1.473 % (10.311 mV), the figures of runs 13 and
16. ``scripts/ir_hotspot.py`` read each run's ``ir/VDD.voltage.csv`` and
``power/instances.tsv`` for the figures below and drew
``runs/017_ir_drop_1.0.png`` and ``runs/017_ir_drop_1.1.png`` (red is
10.5 mV, a cross marks the worst point). The SPECIALNETS sections of the two
DEFs are byte-equal, and the pins and macros lie at the same places, so only
the current map changed. The workload power fell from 72.9 to 68.1 mW.

1 Worst points
==============

The worst node of each rail is listed below. In release 1.1 a second spot at
the clock root lies only 0.04 mV below the worst.

=======  ====  =========  ================  =======================================
Release  Rail  Drop       Location (um)     Instances at the point
=======  ====  =========  ================  =======================================
1.0      VDD   9.303 mV   (206.06, 105.03)  clk_core leaf buffer in the combiner
1.0      VSS   8.813 mV   (238.36, 85.86)   clk_core leaf buffer in the combiner
1.1      VDD   10.311 mV  (68.04, 235.17)   ul_clk root buffer, clk_half leaf buffer
1.1      VDD   10.274 mV  (140.94, 118.53)  core mux root buffer, clk_half gate
1.1      VSS   9.277 mV   (68.04, 234.90)   ul_clk root buffer
=======  ====  =========  ================  =======================================

2 Where the current moved
=========================

The worst point of release 1.1 is on the top row of the 20 um channel
between ``g_layer[0].grid_bank.bank_a`` and ``bank_b``. The last M6 strap
lies at y = 232.04 um, so the rows above it are fed only through the ends of
the M5 straps at x = 69.85 and 80.65 um. The two clock buffers on that row
have the same cells and places in both releases (20.5 and 21.5 uW). Just
below them lie the input buffers of the 288 ``ul_in_data`` ports (287
buffered in release 1.1), at the same places in both. In release 1.0 the
clock-tree stage's setup repair inserted 783 buffers, 276 of them after
these input buffers and 169 more behind those, and they drove the wires to
the pass-through stage 0 registers in the left strip. In release 1.1 the
same repair commands inserted one buffer, so each input buffer drives a wire
of about 86 um (median) itself, and 31 of them were sized up to BUFx10 or
BUFx12 (2 in release 1.0). Their switching power rose from 61 to 336 uW, and
the power in the rows above the last M6 strap nearly doubled.

The second spot is the clock root at the die centre. In release 1.1 the
combiner, whose cells draw 2.5 mW in both releases and hold no clock gate,
moved from the right side to the centre, between the grid bank columns (its
power centroid from x = 210.3 to 163.7 um).

The table compares both places. Windows are 21.6 um squares around a
point, and the strip lies between the two M5 straps above y = 232.04 um.

==============================================  ===========  ===========
Figure                                          release 1.0  release 1.1
==============================================  ===========  ===========
worst drop at the channel top                   8.013 mV     10.311 mV
power in the strip above the last M6 strap      0.143 mW     0.275 mW
power of the ul_in_data input buffers           0.116 mW     0.408 mW
repair buffers in x 60 to 90 um, y over 150 um  554          27
worst drop at the clock root                    5.441 mV     10.274 mV
power in the clock root window                  0.144 mW     1.076 mW
power in x 120 to 165 um, y 95 to 130 um        0.381 mW     3.095 mW
worst drop in the window of the 1.0 point       9.303 mV     7.493 mV
==============================================  ===========  ===========

3 Cause
=======

The rise comes from where the standard-cell current lies, not from the clock
gates, the hold buffers or the SRAM macros. The 285 clock gates draw
0.12 mW, the hold buffers 0.09 mW, and each macro draws the same power in
both runs. The placement and repair of release 1.1 put two loads on weak
spots of the grid: the ul_in_data input buffers now drive the pass-through
wires themselves from the top of the channel, and the combiner now sits
around the clock root. The two spots lie 0.04 mV apart, so mending only one
of them would leave the figure near 1.47 %.

4 Not covered
=============

Why the clock-tree stage's repair no longer rebuffered the ul_in_data paths,
and why placement moved the combiner, was not traced. No run with a changed
load was made, so the share of each spot is read from the drop map alone.
The figures rest on the typical-only SRAM views and are estimates.
