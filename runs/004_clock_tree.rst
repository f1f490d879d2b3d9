Run 004: clock trees and macro clocks
=====================================

The clock tree stage (``make cts``) builds every tree from SLVT BUFx12-class
buffers with clock wires estimated on M5, and then repairs setup at SS and
hold at FF with the flow constraints read again behind the tree. Three
problems were met on the way, and the first two attempts at the macro
clocks were dropped.

1. Pass-through tree
--------------------

The stock tree put the ``ul_clk`` buffers beside the pass-through strip, since
the strip's stage regions keep other cells out, and the stage 2 gate stood
60 um from its registers. The tree buffers below each stage gate now join
the stage's group at the centre of their loads, and every functional clock
gate is placed at the centre of its registers before the tree is built.

2. Macro clocks
---------------

Disconnecting the macro clock pins before the tree and hanging each on a
buffer fed from the nearest branch of its domain failed: no tree net passes
near the macro corners that hold the clock pins, and the long clock wires
that this made put the macros 148 ps late to 35 ps early::

    clock: g_layer\[0\].grid_bank.bank_a.memory  at 453.9 ps, -147.9 ps ahead of its registers
    [INFO RSZ-0032] Inserted 11275 hold buffers.

A pin latency of -40 ps that the tree builder turns into skew gave leads of
34 to 43 ps, but the option is the router's own and not an OpenROAD one,
and it raised the whole tree to 330 ps. The stage now builds the tree with
the macro pins on it, so that each macro gets a short branch of its own,
and then moves each pin (or the buffer next to it) up that branch or onto
an earlier tree net within 20 um, keeping the timed choice nearest 40 ps.

3. Root and trunk
-----------------

The core test mux and the three divider gates take their SLVT cells, and
the tree's first buffer moves up under the clk_core pin (154.06, 233.82 um;
the pin sits above grid macro L1a, so this is the nearest row).

4. Result
---------

The table below gives the three attempts at the macro clocks, at the slow
corner on estimated wires, after repair.

==========================  ================  ================  ================
Figure                      detached, hung    pin latency       own branch
==========================  ================  ================  ================
macro lead (ps)             -148 to 35        34 to 43          5 to 37
clk_core insertion (ps)     n/a               323 to 330        287 to 301
related clocks skew (ps)    n/a               7.5               19.8
ul_clk skew (ps)            n/a               32.9              17.2
hold buffers                12,064            5,017             4,043
cells                       75,164            68,181            67,156
cell area (um2)             11,762.9          11,077.8          11,019.8
clk_core setup WNS (ps)     n/a               +33.9             +67.2
worst hold at FF (ps)       n/a               +5.1              +6.2
==========================  ================  ================  ================

The detached attempt stopped at a report error after repair, so its clock
figures were not printed.

5. Weak points
--------------

Macros L1a and L1b are only 5 and 10 ps ahead of their registers, because
their branch runs 80 um from the nearest shared buffer. The hold buffers
are mostly at the pass-through and U-plane inputs (input delay 0 from the
mean arrival) and on scan links in the section table, whose chains cross
its two slot gates; reordering the chains by tree leaf was not tried.
