=================================================================
Run 037: record run of the mended C-plane, square derivative
=================================================================

The RTL of 06df21e (run 036) laid out in the derivative's tile. A second
clean clone of 06df21e with ``build/`` empty laid out the derivative
(``make OUTLINE=square eco views``, 8 flow threads, 34 minutes, beside run
036's layout). Its final DEF has sha256 607ae7ad.... The clone was then
brought to 81b1568 (no input of the layout changed, and ``make`` found it
up to date) and ran the steps of ``make signoff OUTLINE=square RECORD=1``
in the order below, so that its whole sign-offs could follow run 036's
without a gap:

1. beside run 036's sign-offs, at the lowest priority, the own checks that
   read no sign-off run: ``make -j 2 OUTLINE=square check-gates
   check-dividers check-fourstate check-scan check-shift-clocks check-slvt
   check-spares check-handoff-sdc check-grade-sdc check-lef mutant-phase
   bench-random check-base-layout-fault`` (42 minutes; the base layout
   that check-base-layout builds in this clone was interrupted once, at
   the tree stage, when the first try of run 036 was stopped, and resumed
   from the placed database);
2. ``make OUTLINE=square SIGNOFF_CORES=12 signoff-run RECORD=1`` (46
   minutes) and ``signoff-1228-run RECORD=1`` (49 minutes), with run
   036's own checks beside them;
3. ``make -j 2 OUTLINE=square check-clocks path-table hold-classes
   grade-checks-1228`` (26 minutes).

1 Sign-off
==========

::

    SIGNOFF PASS bpm_square: 29 passed; not applicable: frozen, antenna,
      levels, faults, record
    figures: ... synth_cells=52404 cell_area_um2=10681 wire_length_um=8.1046e+05
      power_mw=69.639 period_ns=0.90422 setup_slack_ns=0.1524
      hold_slack_ns=0.006743

    SIGNOFF PASS bpm_square_1228: 29 passed; not applicable: frozen,
      antenna, levels, faults, record
    figures: ... power_mw=76.969 period_ns=0.8138 setup_slack_ns=0.06198
      hold_slack_ns=0.006743

``rebuilt`` passed against the views committed at a04819b, and ``lock``
in this clone, which lies in the project's folder.

======================================  ==================  ==================
Figure                                  bpm_square          bpm_square_1228
======================================  ==================  ==================
setup, both modes, SS                   +152.4 ps           +62.0 ps
hold, both modes, FF                    +6.7 ps             +6.7 ps
static IR drop, worse rail              1.27 % (8.9 mV)     1.42 % (9.9 mV)
workload power, macros 49.7/55.1 mW     69.64 mW            76.97 mW
leakage                                 1.479 mW            1.479 mW
placed instances                        62,380              same layout
cell area                               10,681 um2          same layout
routed wire                             810,458 um          same layout
DRC, router violations                  0, 0                0, 0
DRC windows judged                      120 of 600          120 of 600
synthesized cells                       52,404              52,404
======================================  ==================  ==================

2 Against run 035
=================

Run 035 judged the derivative's layout of the RTL before 06df21e with
the same flow.

======================================  ==================  ==================
Figure                                  Run 035             Run 037
======================================  ==================  ==================
setup at 1105.92 / 1228.8 MHz           +159.3 / +68.9 ps   +152.4 / +62.0
hold, FF                                +5.7 ps             +6.7 ps
insertion at SS, clk_core / ul_clk      341.5 / 248.0 ps    335.6 / 248.3 ps
insertion at SS, clk_half / quarter     348.0 / 351.0 ps    342.8 / 339.1 ps
skew at SS, clk_core / clk_half /       43.3 / 78.0 /       46.6 / 77.8 /
clk_quarter / ul_clk                    60.0 / 30.9 ps      60.1 / 35.9 ps
crossing skew, clk_core to clk_half /   48.9 / 25.5 ps      52.2 / 21.9 ps
clk_quarter, SS
SLVT share                              7.96 %              10.76 %
placed instances                        62,993              62,380
hold buffers                            3,489               2,614
of which before the core word register  1,412               777
of which before the weight cache        34                  3
of which before SRAM inputs             50                  36
of which before pass-through registers  838                 819
of which before scan inputs             300                 276
cell area                               10,724 um2          10,681 um2
routed wire                             827,244 um          810,458 um
workload power at 1105.92 / 1228.8 MHz  68.95 / 76.22 mW    69.64 / 76.97 mW
IR drop at 1105.92 / 1228.8 MHz         1.26 / 1.39 %       1.27 / 1.42 %
======================================  ==================  ==================

Hold buffers come from ``make breakdown`` on this run's build and
sign-off, counted as in run 036. The tree stage's own session added 22
hold buffers and its hold repair 1,812, global routing 16 and the routed
ECO 764.

The crossing. The tree stage put a buffer below each of the 64 capture
bank gates (mean 13.6 ps at SS and 9.1 ps at FF at its estimate, clk_half
skew 69.1 ps) and moved 8 of 26 word leaves (up to 19.3 ps earlier at
FF). The routed ECO then took the capture delay out below 39 of the 64
gates, whose latest registers lay more than 78 ps past the earliest
clk_half SRAM pin (265.2 ps at SS), to keep clk_half's skew within 80 ps;
25 keep it. ``make hold-causes`` at FF on this layout and the sign-off's
parasitics gives 117 of the 1,024 crossing ends below 0 ps without their
hold buffers (worst -6.7 ps, mean +9.9 ps; run 035: 428 below 0), and 636
ends padded with 777 buffers, since the tree stage pads every end under
its margin of 5 ps at its estimate. Without derate the word register's
clock arrives 6.4 ps before the capture registers' on the mean (-24.5 to
+8.2 ps), against 13.9 ps in the base, whose trim kept 56 gates.

What got worse, and why:

- Setup, +152.4 / +62.0 against +159.3 / +68.9 ps: the worst path stays
  in the combiner (``combiner.b_x_i[3][2]`` to ``c_iq_low[3][21]`` at
  1228.8 MHz). The flow repairs setup to 45 ps at the faster grade's
  period and no further, so the margin above that moves with the
  placement; +62.0 ps keeps the plan's +40 ps.
- SLVT share, 10.76 against 7.96 %, within 35 %: the setup repair to 45 ps
  at the faster grade's period swapped more cells; which modules took them
  was not measured.
- Power, 69.64 / 76.97 against 68.95 / 76.22 mW, and IR drop at 1228.8
  MHz, 1.42 against 1.39 %: the larger SLVT share and leakage (1.479
  against 1.468 mW); the split by group was not measured.

3 Macro clock leads
===================

``make macro-clocks`` on this layout and the ``bpm_square`` sign-off's
parasitics, functional mode, the SRAM clock pin against the mean arrival
at the registers that drive its inputs:

==================  ===========  ===============  ===============  ============
Macro               Pin at SS    Lead at SS       Lead at FF       Hold at SS
==================  ===========  ===============  ===============  ============
weight store 0      265.3 ps     34.1 ps          18.1 ps          88.9 ps
weight store 1      263.8 ps     35.6 ps          19.4 ps          96.3 ps
grid 0a / 0b        271.8 ps     31.0 / 30.8      16.4 / 16.2      68.3 / 69.3
grid 1a / 1b        302.6 ps     -0.2 / 7.4       -4.3 / 0.2       63.1 / 66.9
grid 2a / 2b        271.4 ps     31.5 / 32.6      21.3 / 23.2      61.7 / 64.5
grid 3a / 3b        260.3 ps     42.4 / 54.5      25.4 / 29.9      67.0 / 81.3
==================  ===========  ===============  ===============  ============

Seven leads lie within the plan's 30 to 50 ps at SS (run 035: five).
Layer 1's grid banks lie below: the tree stage's estimate read them at
-1.3 and 5.5 ps, and every branch trial left them later than their own
nets (the best at -2.7 and -2.8 ps). Grid 3b lies above, at 54.5 ps: its
branch, 31.8 ps at the estimate, routed earlier. The SRAM inputs keep 36
hold buffers, and every macro input at least 61.7 ps of hold at SS.

4 Own checks
============

Every own check passed. Step 1: clock gates, dividers at RTL, synthesis
and the final netlist, four-state, scan chains and their shift, shift
clocks, SLVT 10.76 %, spares 52 modules with the worst register 31.2 um
away, the grade SDC, the abstract against the base's pins, the hand-off
SDCs within 0.01 ps of the sign-off SDCs in all six modes and corners,
``make mutant-phase`` (three faults caught), ``make bench-random`` (12
runs from 3 random starts each) and ``make check-base-layout-fault`` (the
base's final DEF equal to run 036's, sha256 30576443..., and the moved
cell caught). Step 3: skew and insertion within the targets at SS and FF, the path
tables and the hold classes at both grades. The path tables
``doc/path_groups_square.rst`` and ``doc/path_groups_square_1228.rst``
are this run's (commit 81b1568). ``make check-floorplan`` on this build met
every target (starting utilization 60.4 %).

The stand-alone SDCs against the sign-off SDCs (worst slack of both files,
in ps):

=============  ==========  ========  ======  ==================
Mode, corner   Setup       Hold      Rows    Largest change
=============  ==========  ========  ======  ==================
func, SS       +145.5      +26.3     35,595  0.0005 ps
func, FF       +306.3      +9.9      35,595  0.0002 ps
func_1228, SS  +55.1       +26.3     35,595  0.0002 ps
func_1228, FF  +215.9      +9.9      35,595  0.0002 ps
shift, SS      +2,593.6    +32.4     35,594  0.0000 ps
shift, FF      +2,701.3    +10.3     35,594  0.0002 ps
=============  ==========  ========  ======  ==================

5 Pictures
==========

``runs/037_bpm_square_layout.png``, ``runs/037_bpm_square_clock_core.png``
and ``runs/037_bpm_square_clock_divided.png`` are of this layout at 1,600
pixels, and ``doc/images/bpm_square_layout.png`` is the same layout at 480
(``make pictures``, drawn from copies of this run's DEFs).
