=================================================================
Run 028: record run of the square derivative at both grades
=================================================================

``make signoff OUTLINE=square RECORD=1`` on a clean clone of 8c24f28 with
``build/`` empty and linked to a folder of its own, default threads (8 flow
threads, 8 sign-off cores). The clone synthesized the RTL, laid out the
derivative, made its views, ran the whole sign-off of ``bpm_square`` and of
``bpm_square_1228`` with ``--record``, then the own checks of both grades
and ``make check-base-layout``. The derivative's final DEF is byte-equal to
run 27's (sha256 aed7bbc4...), whose views 49329d4 committed.

1 Sign-off
==========

Both configurations gave SIGNOFF PASS with 29 checks passed each
(``frozen``, ``antenna``, ``levels`` and ``faults`` do not apply, and
``record`` was written): ``bpm_square`` in 42 minutes and
``bpm_square_1228`` in about 40. Their rows in ``runs/signoff.csv`` come
from this run.

======================================  ================  ================
Figure                                  bpm_square        bpm_square_1228
======================================  ================  ================
setup, both modes, SS                   +133.0 ps         +42.6 ps
hold, both modes, FF                    +4.4 ps           +4.4 ps
static IR drop, worse rail              1.19 % (8.3 mV)   1.33 %
workload power (macros 49.7 mW)         68.69 mW          75.92 mW
leakage                                 1.460 mW          1.460 mW
placed instances, cell area             62,195, 10,565 um2
routed wire                             828,962 um
DRC, router violations                  0, 0 (120 of 600 windows)
die, core                               58,003 um2, 55,941 um2
======================================  ================  ================

2 Against release 1.3
=====================

Release 1.3's figures are run 24's.

======================================  ================  ================
Figure                                  Release 1.3       Square
======================================  ================  ================
setup at 1105.92 / 1228.8 MHz           +173.8 / +83.4    +133.0 / +42.6
                                        ps                ps
hold                                    +4.0 ps           +4.4 ps
insertion at SS, clk_core / ul_clk      331.2 / 263.3 ps  323.3 / 242.6 ps
insertion at SS, clk_half / quarter     336.9 / 338.0 ps  331.3 / 326.2 ps
skew at SS, clk_core / clk_half /       21.5 / 53.7 /     21.1 / 62.1 /
clk_quarter / ul_clk                    41.7 / 28.0 ps    44.8 / 20.0 ps
crossing skew, clk_core to clk_half /   19.8 / 20.6 ps    24.7 / 19.3 ps
clk_quarter, SS
clk_core trunk                          114.9 um of M7    115.7 um of M7
                                        (99.9 %), 66.0    (99.6 %), 70.1
                                        ps to the mux     ps to the mux
SLVT share                              5.7 %             6.7 %
IR drop at 1105.92 / 1228.8 MHz         1.36 / 1.51 %     1.19 / 1.33 %
placed instances, spare cells           61,423, 1,196     62,195, 1,196
hold buffers                            3,795             4,297
of which before the core word register  1,316             1,234
of which before pass-through registers  137               1,086
of which before the weight cache        53                432
cell area                               10,525 um2        10,565 um2
routed wire                             867,856 um        828,962 um
workload power at 1105.92 / 1228.8 MHz  68.4 / 75.7 mW    68.7 / 75.9 mW
scan chains                             20 of 442 to 873  20 of 442 to 875
======================================  ================  ================

What got worse, and why:

- Setup, 40.8 ps less at both grades: the worst ends stay in the combiner
  (``combiner.c_qi_low`` and its neighbours), which lies in a band 41 um
  narrower than the base's; the band's rows are 43.7 percent full against
  40.8 percent.
- Hold buffers, 502 more: the pass-through port buffers now sit beside their
  stage registers in the strip (design review F1), so the ``ul_in_data``
  ports lost the delay of the old detour and 1,086 buffers (137 in release
  1.3) pad them; the weight cache takes 432 (53). A timing session at FF on
  this run's layout and parasitics shows the cause of the latter: each
  ``weight_cache.current_vector`` register hangs behind an inferred clock
  gate (``clockgate$_235``, 17.7 ps, and its buffer, 13.7 ps) while the
  ``next_vector`` register that feeds it sits on an ungated leaf, so the
  capture clock arrives at 200.0 ps against the launch's 162.8 ps; the tree
  builder balances gated branches coarsely. The same pair in release 1.3 was
  not timed, so why its skew was smaller there is not known. Those before the core word register fell from 1,316 to 1,234.
- Skew within clk_half (62.1 against 53.7 ps) and crossing skew from
  clk_core to clk_half (24.7 against 19.8 ps), both within 80 ps: the
  earliest clk_half registers arrive at 269.2 ps against 283.3 ps in the
  base while the latest stay near 331 ps; the cause in the tree was not
  analysed in this run (run 30 traced it afterwards).
- Placed instances, cell area and leakage are 0.4 to 1.3 percent higher
  and the SLVT share 1.0 point higher, from the repair of the combiner's
  paths and the hold buffers.

3 Macro clock leads
===================

``make macro-clocks`` on this layout and the ``bpm_square`` sign-off's
parasitics gives, at SS in the functional mode, the SRAM clock pin against
the mean arrival at the registers that drive its inputs (release 1.3 did not
measure them; release 1.2 gave 34.4 and 23.5 ps for the weight store):

==================  ===========  ==========  ===========
Macro               Clock pin    Lead        Input hold
==================  ===========  ==========  ===========
weight store 0      274.7 ps     13.1 ps     70.8 ps
weight store 1      264.1 ps     23.8 ps     87.3 ps
grid 0a / 0b        278.7 ps     13.6 ps     54.8 ps
grid 1a             289.1 ps     2.8 ps      67.2 ps
grid 1b             309.2 ps     -17.2 ps    61.0 ps
grid 2a / 2b        250.9 ps     41.8 ps     70.5 ps
grid 3a / 3b        259.1 ps     32.8 ps     77.5 ps
==================  ===========  ==========  ===========

Grid bank 1b's clock trails its write registers by 17.2 ps at SS; its
inputs keep 61.0 ps of hold slack at SS, and the hold classes list its
``wd_in[188]`` among the worst FF ends at +4.4 ps, the layout's worst.

4 Own checks
============

All passed (make exited 0 after 117 minutes in all): ``make checks`` at
1105.92 MHz (clock gates, dividers, four-state, scan shift, shift clocks,
SLVT 6.65 %, skew and insertion within the targets, spares 52 modules with
the worst register 31.2 um away, path table, hold classes, hand-off SDCs
within 0.01 ps, grade SDC, and the abstract with release 1.3's 1,131 pins,
directions, uses and layers), ``make grade-checks GRADE=_1228``,
``make mutant-phase`` (three faults caught), ``make bench-random`` and
``make check-base-layout`` with its fault run: the clone built the base
outline and its final DEF equals release 1.3's (sha256 8839a4ca...).

The path tables ``doc/path_groups_square.rst`` and
``doc/path_groups_square_1228.rst`` are this run's (commit 8c24f28, verdict
PASS). At 1228.8 MHz clk_half to clk_core stands in two rows: 58
single-cycle ends at +206.8 ps and the grid read's 1,024 ends under the
multicycle at +1,377.3 ps setup and +13.6 ps hold at FF (release 1.3: +8.7
ps). The clk_core margin by module: the combiner holds the worst end
(+42.6 ps), 4 ends under 50 ps and 179 under 100 ps; no other module has an
end under 100 ps.

5 Pictures
==========

``runs/028_bpm_square_*.png`` (``make pictures OUTLINE=square``) and
``doc/images/bpm_square_layout.png`` (the same session at 480 pixels) are
drawn from run 27's working build, whose final DEF is byte-equal to this
run's; the congestion picture is of the placed layout. ``runs/028_breakdown_square.txt``
is ``make breakdown OUTLINE=square`` on this run's build and sign-off.
