=================================================================
Run 036: record run of the mended C-plane, base outline
=================================================================

The RTL of 06df21e discards, at a strobe out of sequence, a section record
that waits in the parser for a slot, and the word taken behind it, unless
its symbol is one that the strobe keeps (interface specification, section
9.2). Before it, such a record was stored in a freed slot in the next
cycle: the C-plane stalled for a symbol and a later sweep used the stale
record. Synthesis gives 52,404 cells (+290) and 15,696 registers (+3), so
both outlines are laid out anew.

A clean clone of 06df21e with ``build/`` empty synthesized the RTL and
laid out the base outline with its views (``make eco views``, 8 flow
threads, 31 minutes, beside the derivative's layout in a second clone,
run 037). The clone was then brought to 81b1568, which adds the testbench
run, renews the committed views from this layout and gives ``make
check-base-layout`` its final DEF; no input of the layout changed, and
``make`` found it up to date. The clone then ran ``make signoff RECORD=1
SIGNOFF_CORES=12``: the whole sign-off of ``bpm`` (42 minutes) and of
``bpm_1228`` (53 minutes), then the own checks of both grades (62
minutes, beside run 037's sign-offs); ``make signoff`` took 158 minutes in
all. A first try at 029136b stopped
after 5 minutes: ``design`` failed on "bench/runs: 13 runs (at most 12)",
since the new run had its own entry in the bench list; 81b1568 runs it at
the end of the sequence run.

The final DEF has sha256 30576443..., which ``make check-base-layout``
holds from a04819b on; run 037's clone rebuilt it byte for byte.

1 Sign-off
==========

::

    SIGNOFF PASS bpm: 29 passed; not applicable: frozen, antenna, levels,
      faults, record
    figures: ... synth_cells=52404 cell_area_um2=10562 wire_length_um=8.4489e+05
      power_mw=69.306 period_ns=0.90422 setup_slack_ns=0.15295
      hold_slack_ns=0.006702

    SIGNOFF PASS bpm_1228: 29 passed; not applicable: frozen, antenna,
      levels, faults, record
    figures: ... power_mw=76.63 period_ns=0.8138 setup_slack_ns=0.062527
      hold_slack_ns=0.006702

``record`` does not apply to a run that writes the record. ``lock``
passed in this clone, which lies in the project's folder.

======================================  ================  ================
Figure                                  bpm               bpm_1228
======================================  ================  ================
setup, both modes, SS                   +152.9 ps         +62.5 ps
hold, both modes, FF                    +6.7 ps           +6.7 ps
static IR drop, worse rail              1.37 % (9.6 mV)   1.53 % (10.7 mV)
workload power, macros 49.7/55.1 mW     69.31 mW          76.63 mW
leakage                                 1.456 mW          1.456 mW
placed instances                        60,851            same layout
cell area                               10,562 um2        same layout
routed wire                             844,888 um        same layout
DRC, router violations                  0, 0              0, 0
synthesized cells                       52,404            52,404
DRC windows judged                      140 of 696        140 of 696
======================================  ================  ================

2 Against run 034
=================

Run 034 judged the base's layout of the RTL before 06df21e with the same
flow.

======================================  ================  ================
Figure                                  Run 034           Run 036
======================================  ================  ================
setup at 1105.92 / 1228.8 MHz           +172.7 / +82.3    +152.9 / +62.5
                                        ps                ps
hold, FF                                +3.7 ps           +6.7 ps
insertion at SS, clk_core / ul_clk      328.9 / 270.4 ps  321.9 / 266.3 ps
insertion at SS, clk_half / quarter     358.2 / 327.2 ps  341.0 / 329.0 ps
skew at SS, clk_core / clk_half /       44.7 / 73.7 /     29.7 / 77.9 /
clk_quarter / ul_clk                    52.1 / 34.3 ps    48.5 / 25.3 ps
crossing skew, clk_core to clk_half /   65.7 / 19.5 ps    45.2 / 23.8 ps
clk_quarter, SS
SLVT share                              6.9 %             6.36 %
placed instances                        61,508            60,851
hold buffers                            1,953             1,232
of which before the core word register  684               15
of which before the weight cache        8                 1
of which before SRAM inputs             45                358
of which before scan inputs             279               239
cell area                               10,637 um2        10,562 um2
routed wire                             866,951 um        844,888 um
workload power at 1105.92 / 1228.8 MHz  69.27 / 76.59 mW  69.31 / 76.63 mW
IR drop at 1105.92 / 1228.8 MHz         1.44 / 1.49 %     1.37 / 1.53 %
synthesized cells                       52,114            52,404
======================================  ================  ================

Hold buffers come from ``make breakdown`` on this run's build and
sign-off (chains by end sink; the SRAM row adds the ``wd_in``,
``addr_in``, ``ce_in`` and ``we_in`` chains, and the scan row counts SI
pins). The tree stage's own session added 44 hold buffers and its hold
repair 570, global routing 130 and the routed ECO 488 (run 034: 71, 1,298,
71 and 513).

The crossing. ``make hold-causes`` at FF on this layout and the sign-off's
parasitics gives every one of the 1,024 crossing ends above 0 ps without
its hold buffers (worst +8.4 ps, mean +18.8 ps; run 034: 60 below 0, worst
-4.7 ps). The word register's clock arrives 13.9 ps before the capture
registers' on the mean, without derate (-24.2 to -4.4 ps); the capture
side kept its delay below 56 of its 64 gates after the routed trim (mean
16.5 ps at SS and 9.8 ps at FF at the tree stage's estimate), and the word
side moved 3 of 31 leaves. 15 buffers are left before the word register,
under the plan's 100.

What got worse, and why:

- Setup, +152.9 / +62.5 against +172.7 / +82.3 ps: the worst path stays
  in the combiner (``combiner.b_w_q[0][2]`` to ``c_qq_low[0][21]`` at
  1228.8 MHz). The flow repairs setup to 45 ps at the faster grade's
  period and no further, so the margin above that moves with the
  placement; +62.5 ps keeps the plan's +40 ps.
- IR drop at 1228.8 MHz, 1.53 against 1.49 %, within the limit of 3 %.
- Skew within clk_half, 77.9 against 73.7 ps, within 80 ps: the routed
  trim keeps each capture delay whose latest register lies within 78 ps of
  the earliest clk_half SRAM pin (263.1 ps at SS), and 56 of 64 stayed.
- The SRAM inputs take 358 hold buffers against 45 (section 3).

3 Macro clock leads
===================

``make macro-clocks`` on this layout and the ``bpm`` sign-off's
parasitics, functional mode, the SRAM clock pin against the mean arrival
at the registers that drive its inputs:

==================  ===========  ===============  ===============  ============
Macro               Pin at SS    Lead at SS       Lead at FF       Hold at SS
==================  ===========  ===============  ===============  ============
weight store 0      297.6 ps     -9.3 ps          -6.2 ps          53.9 ps
weight store 1      263.6 ps     24.6 ps          13.2 ps          82.8 ps
grid 0a / 0b        304.4 ps     -12.6 / -11.4    -9.6 / -8.4      56.5 / 55.8
grid 1a / 1b        291.6 ps     -0.0 / 6.8       -6.3 / -2.3      69.3 / 70.5
grid 2a / 2b        255.3 ps     35.8 / 46.1      20.8 / 26.7      69.0 / 82.8
grid 3a / 3b        258.0 ps     31.5 / 29.3      19.4 / 17.3      66.6 / 66.1
==================  ===========  ===============  ===============  ============

Three leads lie within the plan's 30 to 50 ps at SS (run 034: five). The
tree stage gave layers 2 and 3 branches of their own. For layers 0 and 1
and weight store 0 every branch trial left the macro later than its own
net did (the best trials at -29.0, -19.1, -0.9, -5.8 and -13.1 ps of lead
at the estimate for grids 0a, 0b, 1a, 1b and weight store 0), because a
chain's buffers cost more than the earlier tap gave, so those macros stay
on their nets; the stage's estimate already read grids 0a and 0b and
weight store 0 at -12.7, -12.0 and -11.0 ps. ``make hold-causes`` counts 264 SRAM input
ends below 0 ps at FF without their buffers (worst -21.1 ps, grid 0a's
``wd_in[75]``), which the repair pads. Every macro input keeps at least
53.9 ps of hold at SS.

4 Own checks
============

Every own check passed: ``make checks`` at 1105.92 MHz (clock gates,
dividers at RTL, synthesis and the final netlist, four-state, scan chains
and their shift, shift clocks, SLVT 6.36 %, skew and insertion within the
targets at SS and FF, spares 52 modules with the worst register 30.5 um
away, the path table, the hold classes, the grade SDC, the abstract
against release 1.2's and the hand-off SDCs within 0.01 ps of the
sign-off SDCs in all six modes and corners), ``make grade-checks
GRADE=_1228``, ``make mutant-phase`` (three faults caught) and ``make
bench-random`` (12 runs from 3 random starts each). ``make
check-floorplan`` on this build met every target (starting utilization
52.0 %, 54.7 % after scan and repair). The path tables
``doc/path_groups.rst`` and ``doc/path_groups_1228.rst`` are this run's
(commit 81b1568).

The stand-alone SDCs against the sign-off SDCs, on ``bpm.v`` with the SPEF
of each corner (worst slack of both files, in ps; rows are endpoints and
inputs compared):

=============  ==========  ========  ======  ==================
Mode, corner   Setup       Hold      Rows    Largest change
=============  ==========  ========  ======  ==================
func, SS       +146.1      +28.5     35,576  0.0005 ps
func, FF       +321.6      +10.1     35,576  0.0004 ps
func_1228, SS  +55.6       +28.5     35,576  0.0005 ps
func_1228, FF  +231.1      +10.1     35,576  0.0002 ps
shift, SS      +2,531.1    +34.1     35,574  0.0002 ps
shift, FF      +2,663.0    +10.4     35,574  0.0002 ps
=============  ==========  ========  ======  ==================

These times use the views' SPEF, the flow's extraction, and so differ from
the sign-off's by a few ps.

5 Pictures
==========

``runs/036_bpm_layout.png``, ``runs/036_bpm_clock_core.png`` and
``runs/036_bpm_clock_divided.png`` are of this layout at 1,600 pixels, and
``doc/images/bpm_layout.png`` is the same layout at 480 (``make
pictures``, drawn from copies of this run's DEFs).
