=========================================
Run 024: record run of release 1.3
=========================================

``make signoff RECORD=1`` on a clean clone of a56fa1e with ``build/`` empty
(a link to an empty folder), default threads (8 flow threads, 8 sign-off
cores), nothing else running but a picture session. The flow, from
synthesis to the ECO stage, the GDS and the views, took about 10 minutes; the sign-off
of ``bpm`` 40 minutes and that of ``bpm_1228`` 41 minutes; the own checks of
both grades, the phase mutants and the random-start bench 33 minutes. The
whole run took 2 hours 5 minutes.

The layout is byte-equal to run 23's trial B up to ``6_final`` and adds the
same 199 hold buffers in the ECO stage.

1 Sign-off
==========

::

    SIGNOFF FAIL bpm (not signed off): 28 passed; failed: rebuilt;
      not applicable: frozen, antenna, levels, faults, record
    figures: ... synth_cells=51266 cell_area_um2=10525 power_mw=68.435
      period_ns=0.90422 setup_slack_ns=0.17384 hold_slack_ns=0.004028

    SIGNOFF FAIL bpm_1228 (not signed off): 28 passed; failed: rebuilt;
      not applicable: frozen, antenna, levels, faults, record
    figures: ... power_mw=75.665 period_ns=0.8138 setup_slack_ns=0.083419
      hold_slack_ns=0.004028

    N/A   record       17 figures were written to runs/signoff.csv, not compared

Every check passed at both grades but ``rebuilt``, which compares the
committed views with the built ones and found release 1.2's views: the
LEF and the pin table differ only in their generated first line, which
names the stage they were written from, and the Liberty views in their
timing groups. 51569e8 commits the views of this run, so the release run
is judged against them. The record's rows of the retired change-order
configuration were dropped in the same commit.

2 Figures against release 1.2
=============================

==========================================  ==============  ==============  ==============
Figure                                      Release 1.2     Release 1.3,    Release 1.3,
                                            (run 20)        1105.92 MHz     1228.8 MHz
==========================================  ==============  ==============  ==============
setup, worst, SS                            +105.4 ps       +173.8 ps       +83.4 ps
hold, worst, FF                             +7.9 ps         +4.0 ps         +4.0 ps
placed instances without taps or fill       64,345          61,423          same layout
hold buffers                                6,157           3,795           same layout
hold buffers before the grid_capture        3,293           1,316           same layout
word register (D pin chains)
clk_half to clk_core hold at FF             +24.0 ps        +8.7 ps         +8.7 ps
(path table, 1,082 endpoints)
cell area                                   10,711 um2      10,525 um2      same layout
workload power                              68.5 mW         68.4 mW         75.7 mW
leakage, all cells / standard cells         1.460 / 0.171   1.447 / 0.158   1.447 / 0.158
                                            mW              mW              mW
static IR drop, worse rail                  1.51 %          1.36 %          1.51 %
insertion clk_core / ul_clk, SS             339.9 / 279.8   331.2 / 263.3   same layout
                                            ps              ps
insertion clk_half / clk_quarter, SS        339.2 / 343.1   336.9 / 338.0   same layout
                                            ps              ps
skew within clk_half, SS                    57.9 ps         53.7 ps         same layout
crossing skew to clk_half / clk_quarter     15.7 / 26.6 ps  19.8 / 20.6 ps  same layout
SLVT share of instances                     6.5 %           5.7 %           same layout
synthesized cells                           51,136          51,266          same netlist
==========================================  ==============  ==============  ==============

Hold buffers and the worst hold slack come from ``make breakdown`` and the
sign-off; clock figures from ``make check-clocks`` (equal at both grades);
power from the sign-off's workload run at each grade's clock.

Worse than release 1.2:

- Hold slack, +4.0 against +7.9 ps: the routed hold repair now pads only the
  ends under its 10 ps margin (run 23), so no end keeps slack in hand beyond
  it. The worst ends are SRAM write-data inputs of layer 1's grid bank,
  where the sign-off's extraction lies about 6 ps below the flow's. In
  return the layout holds 2,362 fewer hold buffers.
- Crossing skew from clk_core to clk_half, 19.8 against 15.7 ps, within the
  80 ps target: the tree was built again for the new netlist at the shorter
  period; the cause was not analysed.
- Synthesized cells, 51,266 against 51,136: the strobe fault's logic is in
  the RTL, and synthesis closes at 813.80 ps.

3 Hold at the word register
===========================

In release 1.2, 3,293 hold buffers stood before the core word register,
1,611 added at the tree stage and 1,715 by the routed ECO stage's padding of
ends that already met its margin. The padding is gone (run 23), and 1,316
remain, all from the tree stage, where the word register's clock at FF
arrives about 30 ps after the half capture register's early clock: the two
groups' clock paths part at the core and half gates at the root, so 5% OCV
acts on about 200 ps of separate path (run 22, section 3). The word group's
hold at FF is +8.7 ps, inside the 10 ps margin that the tree stage does not
take into account; the remaining skew is that of the architecture's
matched root gates and was not changed.

4 ul_clk insertion
==================

ul_clk insertion is 263.3 ps at SS, against 279.8 ps in release 1.2 and
238.3 ps in release 1.1. The cause of the rise of release 1.2, the strip's
16 spare flip-flops hanging on the ul mux output ahead of the stage gates
(run 22, section 4), stays: moving them behind the stage gates would gate a
change order's flip-flop with ``ul_in_valid``.

5 Own checks
============

All passed: ``make checks`` (at 1105.92 MHz), ``make grade-checks
GRADE=_1228`` (skew and insertion within the targets, path table
``doc/path_groups_1228.rst``, hold classes), ``make mutant-phase`` (three
faults caught) and ``make bench-random``. ``make check-lef`` found the LEF
equal to d3fc3a8's but for its first line.

6 Pictures
==========

``runs/024_bpm_*.png`` (``make pictures``) and ``doc/images/bpm_layout.png``
(the same session at 480 pixels) are drawn from this layout.
