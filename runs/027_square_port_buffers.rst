==================================================================
Run 027: the derivative with its port buffers in the strip
==================================================================

Design review F1 found the 578 pass-through port buffers in the first pin
channel, 44 um from their pins, because legalization keeps other cells out
of the strip's stage regions; every bit crossed L0a or L2a twice on M6. In
this run the placement stage sources ``flow/bpm_square/ports.tcl`` after
the port buffers are made, which puts the ``ul_in`` input buffers into the
first stage's group and the ``ul_out`` output buffers into the third's. The
layout is run 26's floorplan otherwise (working tree of 04339e3 with the
change, 8 flow threads, place to ECO in 3 minutes 27 seconds).

1 Placement
===========

======================================  ================  ================
Figure                                  Run 26            Run 27
======================================  ================  ================
placement global route: tightest gcell  122 % on L2a's    120 % at the
                                        pin edge          strip's edge
share of the die above 100 %            5.7 %             2.9 %
overflow                                0                 0
port buffers outside their end of the   578 of 578        0 of 578
strip (placed check)
======================================  ================  ================

The new placed check ``pass_through_port_buffers`` fails on run 26's
placement (578 of 578 cells outside their end of the strip) and passes on
this one. The other new verdicts (``route_overflow``, ``density_band``
43.7 %, ``density_east_column`` 28.6 %) pass on both; the overflow verdict's
fault run (the placement log with a final overflow of 7) is caught.

2 Routed layout
===============

======================================  ================  ================
Figure                                  Run 26            Run 27
======================================  ================  ================
hold buffers, tree / route / ECO stage  24 / 3,122 / 111  31 / 3,925 / 252
of which before pass-through registers  398               1,032
(tree stage, by the register each
chain ends on)
of which before the core word register  1,325             1,251
(tree stage)
placed instances                        61,020            62,195
cell area                               10,425 um2        10,565 um2
SLVT share (flow)                       5.2 %             6.7 %
detailed route                          0 violations      0 violations
flow setup, clk_core, 813.80 ps         +31.8 ps          +37.3 ps
sign-off setup, 1105.92 MHz             +132.2 ps         +133.0 ps
sign-off setup, 1228.8 MHz              +41.8 ps          +42.6 ps
sign-off hold                           +8.5 ps           +4.4 ps
======================================  ================  ================

The buffers moved to the strip now sit beside their stage registers, so the
ul_clk ports lost the delay of the 44 um detour and the tree stage pads 634
more hold buffers before the pass-through registers; the weight cache took
309 more. Congestion over the first grid column halved, which is what the
finding asked. The cost in cells is 1.9 percent of the instances.

3 Whole sign-off of bpm_square
==============================

After ``make views release-views OUTLINE=square``, ``signoff run
signoff/bpm_square.toml -j 8`` on this layout (42 minutes) passed 29 checks,
and its ``record`` check stopped because ``runs/signoff.csv`` has no row for
``bpm_square`` yet; ``frozen``, ``antenna``, ``levels`` and ``faults`` do not
apply. Its figures: setup +133.0 ps, hold +4.4 ps (FF, both modes), IR drop
1.19 percent (8.3 mV), workload power 68.69 mW (macros 49.71 mW), 62,195
placed instances, cell area 10,565 um2, routed wire 828,962 um, DRC 0 on 120
of 600 windows, clock skew 27.7 ps, port skew 18.3 ps, clock slew 35.5 ps.
The views it judged equal to the committed ones are committed in
``views/square/`` (49329d4). The 1228.8 MHz configuration was judged here
only by ``--only slack,electrical``; the record run judges both whole.
