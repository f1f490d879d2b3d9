=================================================================
Run 035: record run of release 1.5, square derivative
=================================================================

A second clean clone, of a81811a, with ``build/`` empty, laid out the
derivative (``make OUTLINE=square eco views``, 8 flow threads) beside run
34's layout, and then the base outline (``make OUTLINE=base eco``) for
``check-base-layout``. Its final DEFs are byte-equal to run 33's:
e2ae9740... for the derivative, whose views 0af1ce1 committed, and
fd0b6fcc... for the base, run 34's, which ``make check-base-layout`` held
until the floorplan's mend of 8a2bcce (run 34, section 7).

The clone was then brought to 6f09d6c (the testbench's runs in processes
of their own and the CI lists; no input of the layout or its views
changed, and ``make`` found both layouts up to date) and ran, as the steps
of ``make signoff OUTLINE=square RECORD=1`` in the order below, so that
the whole sign-offs could follow run 34's without a gap:

1. ``make OUTLINE=square SIGNOFF_CORES=12 signoff-run RECORD=1``, from the
   end of run 34's last whole sign-off (12 sign-off cores, with run 34's
   own checks beside it, and for the last part this clone's breakdown and
   clock reports and a base layout of the floorplan's mend);
2. ``make OUTLINE=square SIGNOFF_CORES=12 signoff-1228-run RECORD=1``,
   and beside it ``make OUTLINE=square -j 2 checks mutant-phase
   bench-random check-base-layout-fault``, after the clone was brought to
   fb1786d for the clock gate models of 2e8ed55 (tests and notes only);
3. ``make OUTLINE=square grade-checks-1228``.

The layouts took 29 minutes; the whole sign-off of ``bpm_square`` 47
minutes and that of ``bpm_square_1228`` 49; the own checks beside the
latter 48 minutes, and the faster grade's checks after it 27.

1 Sign-off
==========

::

    SIGNOFF PASS bpm_square: 28 passed; not applicable: lock, frozen,
      antenna, levels, faults, record
    figures: ... synth_cells=52114 cell_area_um2=10724 wire_length_um=8.2724e+05
      power_mw=68.95 period_ns=0.90422 setup_slack_ns=0.15931
      hold_slack_ns=0.005741

    SIGNOFF PASS bpm_square_1228: 28 passed; not applicable: lock, frozen,
      antenna, levels, faults, record
    figures: ... power_mw=76.222 period_ns=0.8138 setup_slack_ns=0.068885
      hold_slack_ns=0.005741

``rebuilt`` passed against the views committed at 0af1ce1, and the
record's rows of both configurations come from this run.

======================================  ==================  ==================
Figure                                  bpm_square          bpm_square_1228
======================================  ==================  ==================
setup, both modes, SS                   +159.3 ps           +68.9 ps
hold, both modes, FF                    +5.7 ps             +5.7 ps
static IR drop, worse rail              1.26 % (8.8 mV)     1.39 % (9.8 mV)
workload power, macros 49.7/55.1 mW     68.95 mW            76.22 mW
leakage                                 1.468 mW            1.468 mW
placed instances                        62,993              same layout
cell area                               10,724 um2          same layout
routed wire                             827,244 um          same layout
DRC, router violations                  0, 0                0, 0
DRC windows judged                      120 of 600          120 of 600
synthesized cells                       52,114              52,114
======================================  ==================  ==================

2 Against release 1.4
=====================

The derivative of release 1.4 is run 28's; its skews are run 30's.

======================================  ==================  ==================
Figure                                  Release 1.4         Release 1.5
======================================  ==================  ==================
setup at 1105.92 / 1228.8 MHz           +133.0 / +42.6 ps   +159.3 / +68.9 ps
hold, FF                                +4.4 ps             +5.7 ps
insertion at SS, clk_core / ul_clk      323.3 / 242.6 ps    341.5 / 248.0 ps
insertion at SS, clk_half / quarter     331.3 / 326.2 ps    348.0 / 351.0 ps
skew at SS, clk_core / clk_half /       21.1 / 62.1 /       43.3 / 78.0 /
clk_quarter / ul_clk                    44.8 / 20.0 ps      60.0 / 30.9 ps
crossing skew, clk_core to clk_half /   24.7 / 19.3 ps      48.9 / 25.5 ps
clk_quarter, SS
SLVT share                              6.7 %               8.0 %
IR drop at 1105.92 / 1228.8 MHz         1.19 / 1.33 %       1.26 / 1.39 %
placed instances, spare cells           62,195, 1,196       62,993, 1,196
hold buffers                            4,297               3,489
of which before the core word register  1,234               1,412
of which before the weight cache        432                 34
of which before SRAM inputs             189                 50
of which before pass-through registers  1,086               838
of which before scan inputs             not counted         300
cell area                               10,565 um2          10,724 um2
routed wire                             828,962 um          827,244 um
workload power at 1105.92 / 1228.8 MHz  68.7 / 75.9 mW      69.0 / 76.2 mW
scan chains                             20 of 442 to 875    20 of 442 to 875
synthesized cells                       51,266              52,114
======================================  ==================  ==================

Hold buffers are counted from the final layout's hold chains by end sink,
as ``make breakdown`` counts them (the SRAM row adds the ``wd_in``,
``addr_in`` and ``ce_in`` chains).

What got worse, and why:

- Hold buffers before the core word register, 1,412 against 1,234: the
  routed trim took 40 of the 64 capture delays out to keep clk_half's
  skew within 80 ps (section 3), so the crossing kept no net offset at FF
  and the tree stage's padding stood.
- Skew within clk_half (78.0 against 62.1 ps) and at the crossing (48.9
  against 24.7 ps), both within 80 ps: the capture delays that stayed and
  the SRAM clocks moved ahead of their registers spend the budget.
- Insertion at SS: clk_core 341.5 against 323.3 ps and clk_quarter 351.0
  against 326.2 ps, within 350 and 420 ps. The cause in the tree was not
  analysed in this run.
- Cell area (10,724 against 10,565 um2), SLVT share (8.0 against 6.7 %),
  placed instances and leakage: the mended RTL adds 848 cells, the repair
  to 45 ps of setup at every stage upsizes and swaps more cells, and the
  weight cache's gates take SLVT cells. Setup rose by 26.3 ps at both
  grades in return.

3 Offsets and the classes they alter
====================================

The tree stage's log, before and after the offsets on the same placement
at its estimate (setup at SS, hold at FF, worst end):

==========================  ==================  ==================
Class                       before              after
==========================  ==================  ==================
word register fan-out       +372.9 / +11.8 ps   +371.9 / -3.5 ps
weight cache enable         +373.5 / +154.4 ps  +375.8 / +147.0 ps
SRAM inputs                 +1,159.3 / +3.4 ps  +1,141.6 / -0.2 ps
capture register read       +822.6 / +45.1 ps   +830.4 / +36.0 ps
==========================  ==================  ==================

Hold at FF before and after repair, worst end of each clock (tree stage's
estimate, then the routed ECO's extraction):

==========================  ==============  ==============  ==============
Clock                       tree stage,     after its       routed, before
                            before repair   repair          its repair
==========================  ==============  ==============  ==============
clk_core                    -19.9 ps        +5.4 ps         -4.4 ps
clk_half                    -12.7 ps        +5.2 ps         +1.8 ps
clk_quarter                 -8.0 ps         +5.2 ps         +1.1 ps
ul_clk                      -18.7 ps        +8.7 ps         +1.9 ps
==========================  ==============  ==============  ==============

By the breakdown's stage table, the tree stage's own session added 16 hold
buffers and its hold repair 2,718, and the routed ECO 755. At SS the tree stage's worst hold was -3.9 ps
(clk_core, a word register's scan input) before repair.

The crossing keeps 1,412 hold buffers before ``grid_capture.word_data``,
all on the word register's D pins (892 chains), against the target of 100
(release 1.4: 1,234). ``make hold-causes`` at FF on this run's layout and
sign-off parasitics gives the worst path of each of the 1,024 ends, without
its hold buffers, from -16.7 to +37.9 ps (mean +1.9): 428 ends below 0,
673 below 5 ps and 892 below 10 ps, so most of the padding is needed at
sign-off too. With the buffers the crossing's worst is +10.0 ps. Without
derate the word register's clock arrives 0.2 ps after the capture
registers' on the mean (-23.3 to +18.3 ps), so the offsets left no net
lead at FF: the routed ECO's trim took the capture delay out below 40 of
the 64 gates, whose latest registers lay more than 78 ps past the
earliest clk_half SRAM pin at SS (270.2 ps; the latest kept capture
register is at 348.1 ps), and the word side moved 4 of 16 leaves under
the derivative's bound of two a net. In the base the trim kept all 64. The separate clock paths carry 18.7 to
22.2 ps of derate. In the base the word register leads by 11.9 ps on the
mean and 60 ends miss unbuffered (run 34).

The derivative's clk_half skew budget is what limits it: its earliest SRAM
pin lies 14.5 ps earlier than the base's (270.2 against 284.7 ps), so the
capture registers behind 40 gates had no room for their delay.

4 Macro clock leads
===================

``make macro-clocks OUTLINE=square`` on this layout and the
``bpm_square`` sign-off's parasitics, functional mode, the SRAM clock pin
against the mean arrival at the registers that drive its inputs:

==================  ===========  ===========  ===========
Macro               Pin at SS    Lead at SS   Lead at FF
==================  ===========  ===========  ===========
weight store 0      279.2 ps     25.5 ps      11.2 ps
weight store 1      292.6 ps     12.1 ps      4.3 ps
grid 0a / 0b        274.8 ps     34.2 / 34.3  23.5 / 23.6
grid 1a / 1b        287.7 ps     19.8 / 19.1  9.9 / 9.3
grid 2a / 2b        277.2 ps     30.9 / 31.6  22.2 / 23.9
grid 3a / 3b        277.9 ps     30.3 / 52.5  20.4 / 30.6
==================  ===========  ===========  ===========

Five leads lie within the target of 30 to 50 ps at SS, four below it (the
weight store's and layer 1's banks, 12.1 to 25.5 ps) and grid 3b's above
it (52.5 ps, its pin at 255.7 ps). Release 1.4's leads were -17.2 to
41.8 ps. Every macro input keeps at least 62.2 ps of hold at SS (grid 3a).

5 Own checks
============

All passed: ``make checks OUTLINE=square`` at 1105.92 MHz (clock gates,
dividers at RTL, synthesis and the final netlist, four-state, scan chains
and their shift, shift clocks, SLVT 7.96 %, skew and insertion within the
targets at SS and FF, spares 52 modules with the worst register 31.5 um
away, the path table, the hold classes, the hand-off SDCs within 0.01 ps
of the sign-off SDCs in all six modes and corners, the grade SDC, and the
abstract with release 1.3's 1,131 pins, directions, uses and layers),
``make grade-checks GRADE=_1228`` (skew and insertion, path table, hold
classes), ``make mutant-phase``
(three faults caught), ``make bench-random`` (36 runs) and ``make
check-base-layout`` with its fault run: the clone's base layout equals
release 1.5's (sha256 fd0b6fcc...).

The path tables ``doc/path_groups_square.rst`` and
``doc/path_groups_square_1228.rst`` are this run's (commit fb1786d, its
own outputs apart).

6 Pictures
==========

``runs/033_bpm_square_layout.png`` and
``runs/033_bpm_square_clock_divided.png`` are of this layout (byte-equal
DEF); ``runs/035_bpm_square_clock_core.png`` adds the clk_core tree, and
``doc/images/bpm_square_layout.png`` is the same layout at 480 pixels
(``make pictures OUTLINE=square``, drawn from this clone).
