=================================================================
Run 034: record run of release 1.5, base outline
=================================================================

``make signoff RECORD=1`` on a clean clone of a81811a with ``build/``
empty, default threads (8 flow threads, 8 sign-off cores). The clone
synthesized the mended RTL, laid out the base outline, made its views, ran
the whole sign-off of ``bpm`` and of ``bpm_1228`` with ``--record``, then
the own checks of both grades, the phase mutants and the random-start
bench. Beside it ran a second clone's layouts of both outlines (run 035)
for the first 29 minutes, a trial of the testbench's process split and of
the CI lists (e31301f, 6f09d6c) at a lower priority, picture sessions, and
from the end of ``bpm_1228``'s sign-off the derivative's sign-off.

The flow, synthesis to the views, took 29 minutes beside the derivative's;
the sign-off of ``bpm`` 79 minutes and that of ``bpm_1228`` 85
minutes; the own checks stopped within a minute (section 5), and their second run,
beside run 35's sign-offs, took 73.

The final DEF is byte-equal to run 33's (sha256 fd0b6fcc...), the layout
whose views bb74f75 committed and which ``make check-base-layout`` holds.

1 Sign-off
==========

::

    SIGNOFF PASS bpm: 28 passed; not applicable: lock, frozen, antenna,
      levels, faults, record
    figures: ... synth_cells=52114 cell_area_um2=10637 wire_length_um=8.6695e+05
      power_mw=69.27 period_ns=0.90422 setup_slack_ns=0.17268
      hold_slack_ns=0.00369

    SIGNOFF PASS bpm_1228: 28 passed; not applicable: lock, frozen,
      antenna, levels, faults, record
    figures: ... power_mw=76.593 period_ns=0.8138 setup_slack_ns=0.082264
      hold_slack_ns=0.00369

``record`` does not apply to a run that writes the record, and ``lock``
not to a clone outside the project's folder; ``signoff lock`` is run in
the project. ``rebuilt`` passed 4 of 4 against the committed views.

======================================  ================  ================
Figure                                  bpm               bpm_1228
======================================  ================  ================
setup, both modes, SS                   +172.7 ps         +82.3 ps
hold, both modes, FF                    +3.7 ps           +3.7 ps
static IR drop, worse rail              1.44 % (10.1 mV)  1.49 % (10.4 mV)
workload power, macros 49.7/55.1 mW     69.27 mW          76.59 mW
leakage                                 1.461 mW          1.461 mW
placed instances                        61,508            same layout
cell area                               10,637 um2        same layout
routed wire                             866,951 um        same layout
DRC, router violations                  0, 0              0, 0
DRC windows judged                      140 of 696        140 of 696
synthesized cells                       52,114            52,114
======================================  ================  ================

2 Against release 1.3
=====================

Release 1.3's figures are run 24's; its skews are run 30's.

======================================  ================  ================
Figure                                  Release 1.3       Release 1.5
======================================  ================  ================
setup at 1105.92 / 1228.8 MHz           +173.8 / +83.4    +172.7 /
                                        ps                +82.3 ps
hold, FF                                +4.0 ps           +3.7 ps
insertion at SS, clk_core / ul_clk      331.2 / 263.3 ps  328.9 / 270.4 ps
insertion at SS, clk_half / quarter     336.9 / 338.0 ps  358.2 / 327.2 ps
skew at SS, clk_core / clk_half /       21.5 / 53.7 /     44.7 / 73.7 /
clk_quarter / ul_clk                    41.7 / 28.0 ps    52.1 / 34.3 ps
crossing skew, clk_core to clk_half /   19.8 / 20.6 ps    65.7 / 19.5 ps
clk_quarter, SS
clk_core trunk                          114.9 um of M7    115.0 um,
                                        (99.9 %)          99.9 % on M7
SLVT share                              5.7 %             6.9 %
IR drop at 1105.92 / 1228.8 MHz         1.36 / 1.51 %     1.44 / 1.49 %
placed instances, spare cells           61,423, 1,196     61,508, 1,196
hold buffers                            3,795             1,953
of which before the core word register  1,316             684
of which before the weight cache        53                8
of which before SRAM inputs             not counted       45
of which before pass-through registers  137               57
of which before scan inputs             not counted       279
cell area                               10,525 um2        10,637 um2
routed wire                             867,856 um        866,951 um
workload power at 1105.92 / 1228.8 MHz  68.4 / 75.7 mW    69.3 / 76.6 mW
scan chains                             20 of 442 to 873  20 of 442 to 874
synthesized cells                       51,266            52,114
======================================  ================  ================

Clock figures come from ``make check-clocks`` at SS (the own checks of
this run), hold buffers from ``make breakdown`` on this run's build and
sign-off (chains by end sink; the SRAM row adds the ``wd_in``, ``ce_in``
and ``addr_in`` chains, and the scan row counts SI pins).

What got worse, and why:

- Skew in every domain and at the clk_core to clk_half crossing: the tree
  now carries the offsets of the block specification, section 18. The
  capture side takes a buffer below each of the 64 capture bank gates
  (mean 16.0 ps at SS and 9.7 ps at FF at the tree stage's estimate), the
  word side moved 16 of 24 word leaves onto earlier nets (up to 14.2 ps at
  FF), and the SRAM clocks were moved ahead of their registers. clk_half's
  skew (73.7 ps) and the crossing's (65.7 ps) stay within 80 ps by the
  bound of the capture offset (70 ps at the estimate, 78 ps routed). The
  clk_core skew of 44.7 ps comes with the moved word leaves and the weight
  cache's gate cells; how it splits between them was not measured.
- clk_half insertion 358.2 against 336.9 ps: the latest clk_half pins are
  capture registers behind their added buffers.
- Hold, +3.7 against +4.0 ps; the routed hold repair keeps its margin of
  10 ps against the flow's extraction, as in release 1.3.
- Cell area, SLVT share (6.9 against 5.7 %) and synthesized cells: the
  mended RTL adds 848 cells, the repair to 45 ps of setup at every stage
  upsizes and swaps more cells, and the weight cache's gates take SLVT
  cells.

3 Offsets and the classes they alter
====================================

The tree stage's log gives each class before and after the offsets, on the
same placement at its estimate (setup at SS, hold at FF, worst end):

==========================  ==================  ==================
Class                       before              after
==========================  ==================  ==================
word register fan-out       +351.4 / +4.3 ps    +352.1 / -3.7 ps
weight cache enable         +416.1 / +137.7 ps  +417.9 / +133.4 ps
SRAM inputs                 +1,121.9 / -9.4 ps  +1,115.0 / +2.5 ps
capture register read       +936.5 / +44.6 ps   +952.1 / +34.3 ps
==========================  ==================  ==================

Hold at FF before and after repair, worst end of each clock (tree stage's
estimate, then the routed ECO's extraction):

==========================  ==============  ==============  ==============
Clock                       tree stage,     after its       routed, before
                            before repair   repair          its repair
==========================  ==============  ==============  ==============
clk_core                    -10.5 ps        +5.4 ps         -0.0 ps
clk_half                    -9.3 ps         +5.1 ps         +3.3 ps
clk_quarter                 -2.4 ps         +5.3 ps         -1.4 ps
ul_clk                      +8.9 ps         +8.9 ps         +7.9 ps
==========================  ==============  ==============  ==============

At SS the tree stage's worst hold was +3.0 ps (clk_half) before repair.
By the breakdown's stage table, the tree stage's own session added 71
hold buffers and its hold repair 1,298, global routing 71 (in rounds of 47
and 24) and the routed ECO 513.

The crossing keeps 684 hold buffers before ``grid_capture.word_data``, all
of them on the word register's D pins (386 chains), against the target of
100. The tree stage's estimate read the crossing at -10.5 ps at FF and
padded every end under its margin of 5 ps. ``make hold-causes`` at FF on
this run's layout and sign-off parasitics gives the crossing's worst path
of each of its 1,024 ends, without its hold buffers, from -4.7 to +47.5 ps
(mean +15.1): 60 ends below 0, 223 below 5 ps and 304 below 10 ps, so the
estimate read the worst end about 6 ps below sign-off, and the 386 padded
ends are over six times the 60 that sign-off needs. With the buffers the
crossing's worst is +11.0 ps. Without derate the word register's clock
arrives 11.9 ps before the capture registers' on the mean (-38.6 to +5.4
ps), which is the offset at work, and the separate clock paths carry 19.2
to 22.0 ps of derate against it.
The capture offset cannot grow: clk_half's skew is at 73.7 of 80 ps, the
capture registers being its latest pins. The word side moved 16 of its 24
candidate leaves, at most six onto one net, the bound with which run 32's
trial T16 cut the old netlist's count from 206 to 80; on this netlist it
gives 684. What neither side covers stays as padding.

4 Macro clock leads
===================

``make macro-clocks`` on this layout and the ``bpm`` sign-off's
parasitics, functional mode, the SRAM clock pin against the mean arrival
at the registers that drive its inputs:

==================  ===========  ===========  ===========
Macro               Pin at SS    Lead at SS   Lead at FF
==================  ===========  ===========  ===========
weight store 0      260.6 ps     39.2 ps      23.6 ps
weight store 1      273.6 ps     26.3 ps      13.7 ps
grid 0a / 0b        276.6 ps     30.9 / 32.5  18.1 / 17.6
grid 1a / 1b        289.6 ps     16.6 / 15.9  5.4 / 4.8
grid 2a / 2b        267.2 ps     39.9 / 38.6  26.0 / 24.3
grid 3a / 3b        277.7 ps     27.9 / 29.0  16.6 / 18.1
==================  ===========  ===========  ===========

Five leads lie within the target of 30 to 50 ps at SS and five below it
(15.9 to 29.0 ps), layer 1's grid banks the furthest. The tree stage aims
at 34 ps at its estimate; routing moved the leads by the errors of the
estimate that run 32 measured on short branches, and layer 1's banks took
no branch of their own. Every macro input keeps at least 63.2 ps of hold
at SS (grid 3a).

5 Own checks
============

The first run of the own checks, inside ``make signoff``, failed:
``check-scan`` and ``check-shift-clocks`` simulate the final netlist,
whose weight cache gates are now ICGx2 and ICGx3 SLVT cells, and the
netlist runs had models of the x1 gates alone, so the simulator stopped on
an unknown module. 2e8ed55 adds the two models (Liberty gives the four
cells one function), and the clone, brought to fb1786d with its record
kept, ran ``make -j 2 own-checks`` again on the same build.

Every check passed but one. Passed: ``make checks`` at 1105.92 MHz (clock
gates, dividers at RTL, synthesis and the final netlist, four-state, scan
chains and their shift, shift clocks, SLVT 6.90 %, skew and insertion
within the targets at SS and FF, spares 52 modules with the worst register
30.7 um away, the path table, the hold classes, the grade SDC and the
hand-off SDCs within 0.01 ps of the sign-off SDCs in all six modes and
corners), ``make grade-checks GRADE=_1228``, ``make mutant-phase`` (three
faults caught) and ``make bench-random``.

Failed: ``make check-lef``. The abstract differs from release 1.2's in one
line, the ``rst_n`` pin's M7 shape::

    2849c2849
    <         RECT  139.392 237.531 139.424 237.6 ;
    ---
    >         RECT  139.392 237.53 139.424 237.6 ;

The pin keeps its place and layer and is 1 nm taller at its bottom. The
floorplan puts every pin back where release 1.0's pin table has it, and a
pin that the pin placer already put there keeps the placer's shape. On
release 1.3's netlist the placer put ``rst_n`` there, with a shape 0.069 um
tall; on the mended netlist it did not, and ``place_pin`` centres the
table's 0.069 um on the location, which the database rounds to 0.070 um.
The views committed at bb74f75 carry the change, and ``rebuilt`` holds
the committed views to the built ones, not to release 1.2's, so only this
check finds it. The floorplan's mend follows this run.

The path tables ``doc/path_groups.rst`` and ``doc/path_groups_1228.rst``
are this run's (commit fb1786d, its own outputs apart).

The stand-alone SDCs against the sign-off SDCs, on ``bpm.v`` with the SPEF
of each corner (worst slack of both files, in ps; rows are endpoints and
inputs compared):

=============  ==========  ========  ======  ==================
Mode, corner   Setup       Hold      Rows    Largest change
=============  ==========  ========  ======  ==================
func, SS       +168.6      +29.3     35,575  0.0002 ps
func, FF       +308.5      +10.1     35,575  0.0002 ps
func_1228, SS  +78.2       +29.3     35,575  0.0002 ps
func_1228, FF  +218.1      +10.1     35,575  0.0002 ps
shift, SS      +2,520.3    +35.5     35,573  0.0002 ps
shift, FF      +2,655.4    +10.7     35,573  0.0002 ps
=============  ==========  ========  ======  ==================

These times use the views' SPEF, the flow's extraction, and so differ from
the sign-off's by a few ps.

6 Pictures
==========

``runs/033_bpm_layout.png`` and ``runs/033_bpm_clock_divided.png`` are
of this layout (byte-equal DEF); ``runs/034_bpm_clock_core.png`` adds the
clk_core tree, and ``doc/images/bpm_layout.png`` is the same layout at 480
pixels (``make pictures``, drawn from a clone of this commit).

7 The floorplan's mend
======================

After this run, the base's floorplan gives an M7 pin that it puts back
release 1.0's shape, 0.069 um from the die's top edge down, in place of
``place_pin``'s centred 0.070 um (``flow/bpm/floorplan.tcl``). A clean
clone with the mend, at the default threads, built the base again: its
placed DEF and routed DEF differ from this run's in that one pin line
alone, and so does its final DEF (sha256 e7dbcd5a..., which ``make
check-base-layout`` now holds)::

    964652c964652
    <         + LAYER M7 ( -16 -34 ) ( 16 35 )
    ---
    >         + LAYER M7 ( -16 -35 ) ( 16 35 )

Its views differ from this run's in that LEF line and in ``rst_n``'s
``max_transition`` in each Liberty view (319.27136 against 319.27130 at
SS), and ``make check-lef`` with its fault run passes on them. The
committed views are renewed from it. ``signoff run signoff/bpm.toml --only
slack,electrical,rebuilt`` on the mended layout (6 cores, its own
``--out``) passed ``slack`` and ``electrical`` with setup +172.7 ps and
hold +3.7 ps, as this run, and failed ``rebuilt`` on ``views/bpm.lef``,
since that clone still held bb74f75's committed views; 8a2bcce commits the
renewed ones. The sign-off figures of sections 1 to 4 are this run's,
whose layout differs by that pin shape; the release run is to judge the
mended layout as a whole.
