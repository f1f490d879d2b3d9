=================================================================
Run 032: release 1.5's clock tree, trial layouts of both outlines
=================================================================

Trial layouts from the floorplan to the routed ECO stage (``make eco`` and
``make OUTLINE=square eco``, 5 to 7 flow threads each, the two outlines side
by side) on working trees after 6930d2c, each trial with the changes
named in its row; T15's scripts are those of commit 73167d6 but for
comments. Figures are the flow's: hold buffers by end class from
``scripts/breakdown.py`` (table 3.1, chains of the final layout), setup at
SS with the flow constraints (1228.8 MHz periods) from the ECO stage's
report, and the hold-cause report (``scripts/hold_causes.tcl``, one corner,
FF) and clock check (``make check-clocks``) on the routed layout with the
flow's own extraction (``8_eco.spef``). Sign-off ran on the last trial only
(section 3).

1 What each trial changed
=========================

T1
  Hold repair in sessions of the fast corner alone: the tree stage's
  repair moved to a stage of its own (``flow/stages/5_hold.tcl``,
  ``FLOW_CORNERS=fast``), and the routed ECO split into a design and setup
  session with both corners, a hold and routing session with the fast
  corner, and a report session with both (``8_eco.tcl``,
  ``8_eco_hold.tcl``, ``8_eco_report.tcl``).
T2
  T1, and at the tree stage: a buffer below each of the 64 capture bank
  gates (``delay_capture_gates``), branches of their own for SRAM clocks
  short of their lead, and the weight cache's gates moved onto nearby nets
  or branches of their own.
T7
  T2 with the weight cache's gates kept on their nets and given a faster
  cell instead (``balance_gate_branches``), the word register's leaves
  brought 10 ps earlier at FF (``lead_word_leaves``), and the tree stage's
  hold repair padding only ends under its margin (the router's
  ``-hold_missed_only``, as at the ECO stage since run 23). T3 to T6
  stopped at the tree stage on faults of the new steps (a scan-enable
  buffer taken for a word leaf, a leaf moved onto a net below itself).
T8
  T7 with the SRAM branches' buffers 30 um apart instead of 60, the SRAM
  lead aimed at 36 ps instead of 40, two passes over the SRAMs, and the
  derivative's word leaves aimed 15 ps earlier.
T10
  T8 with the capture delay chosen within clk_half's skew at SS (76 ps at
  the tree stage's estimate, or none), and the word leaves moved onto
  nearby nets only.
T12
  T10 with no net taking more than two moved word leaves, a word leaf that
  later moves left later than it started put back, and an SRAM lead above
  its aim counted twice in the choice of branch.
T13
  T12 with the SRAM lead aimed at 34 ps, one above the aim counted three
  times, the capture delay's skew bound at 72 ps, and the base's word
  leaves aimed 8 ps earlier.
T14, T15
  T13 with the capture delay chosen gate by gate within a skew bound of
  70 ps at the estimate, and a routed trim in the ECO stage's first
  session: a capture gate whose latest register lies more than 78 ps past
  the earliest clk_half SRAM pin at SS on the routed wires loses its delay
  buffer. T14 stopped in the ECO's hold session, whose extraction refused
  the trimmed nets without wires; in T15 the first session routes them
  again before it saves.
T16
  T15 with the base's word leaves allowed up to six moves onto one net
  (the derivative keeps two); base only, the derivative's layout being
  T15's.
T17
  T16 with the derivative's word leaves allowed three moves a net,
  derivative only (8 flow threads): 7 leaves moved, and the crossing kept
  167 buffers against T15's 139, with the ECO stage's setup of clk_core at
  42.5 ps; the bound of two was kept.

2 Results
=========

Hold buffers in all, and before the core word register (grid_capture D
pins), the weight cache, the SRAM write data and the pass-through
registers; setup of clk_core at SS from the ECO stage's report (flow
constraints, 1228.8 MHz periods); skew of clk_half and at the crossing
registers from clk_core to clk_half at SS (``make check-clocks``, bar
80 ps). An empty cell is a class with no chain in the breakdown's table.

=========  =======  =====  =====  =====  =====  =====  ======  ======  ======
Trial      Outline  all    word   cache  SRAM   pass   setup   half    cross
=========  =======  =====  =====  =====  =====  =====  ======  ======  ======
1.3 / 1.4  base     3,795  1,316  53     \-     137    \-      53.7    19.8
           square   4,297  1,234  432    189    1,086  \-      62.1    24.7
T1         base     3,279  1,217  56     757    67     57.7
           square   3,866  1,320  401    216    906    29.2
T2         base     2,287  516    35     532    49
           square   3,874  1,256  568    90     796    44.4
T7         base     1,039  5      3             57     64.4    103.2   56.4
           square   2,337  293    106    24     894    65.5    102.4   62.1
T8         base     1,133  18            37     62     32.8    81.9    54.3
           square   2,222  390    65     1      850    44.1    83.2    58.3
T10        base     1,158  8             38     94     56.6    79.0    48.2
           square   3,882  2,138  56            730    58.4    70.1    50.4
T12        base     1,304  52     3      62     125    45.7    92.2    80.6
           square   1,891  11     61     2      867    62.6    81.9    65.5
T13        base     1,339  148    1      1      137    71.0    78.3    74.2
           square   1,867  9      55     17     825    66.7    84.0    64.3
T15        base     1,317  206    4             60     28.8    77.7    74.8
           square   2,049  139    57     13     875    75.7    77.7    68.5
T16        base     1,255  80     3             116    51.4    76.5    53.5
T17        square   2,091  167    48     26     901    42.5    77.7    66.0
=========  =======  =====  =====  =====  =====  =====  ======  ======  ======

The release rows give the record runs' figures (runs 24 and 28, skews from
run 30); release 1.3 has no breakdown by end class for the SRAM write data,
and the record runs give the sign-off's setup, not the flow's.

What each trial showed:

- T1: the one-corner hold repair alone moves nothing at the crossing,
  since at the tree stage's estimate the crossing still misses the 5 ps
  margin at 557 (base) and 1,014 (square) ends.
- T1 to T2 on the base: the tree stage's hold repair padded 516 crossing
  ends of which its own one-corner view put only 3 under the margin; the
  router's repair pads ends that meet the margin unless told otherwise. From
  T7 the tree stage pads only misses.
- T2, square: moving the weight cache's gates onto earlier nets or
  branches lengthened the clock paths that they do not share with their
  feeders (derate 14.6 against 11.7 ps at FF), and the cache took 568
  buffers. A faster gate cell on the same net gave 106, then 55 to 61.
- T7: routed SRAM leads of up to 72 ps put clk_half's skew at 103.2 (base)
  and 102.4 ps (square): the placement's estimate puts a long branch 8 to
  21 ps later than routing does. Shorter buffer spacing, a lower aim and a
  heavier count of leads above it (T8 to T13) brought the routed leads to
  26 to 47 ps, and the skew to 77.7 to 84.0 ps.
- The skew of clk_half is set by the earliest SRAM pin and the latest
  capture register, whose gates' registers spread over up to 39 ps at SS in
  the derivative. A capture delay bounded at the estimate (T10, T13) came
  out 8 to 16 ps higher once routed (84.0 ps in T13); the routed trim of
  T15 took the delay out below 3 of the base's 64 gates and 15 of the
  derivative's, and both came to 77.7 ps.
- T8 and T10, square: with branches of their own, or with many moves onto
  one net, some word leaves came out later once routed (clk_core up to
  344.7 ps at SS, the latest pins being word registers), and the crossing
  took 390 and then 2,138 buffers with no capture delay. The two-leaf bound
  per net (T12) keeps 5 of the derivative's 29 leaves and 9 of the base's
  26 moved, which gives the base's word side less than T10's; with six a
  net the base moved 19 (T16) and its crossing kept 80 buffers.
- Setup of clk_core at the ECO stage moves between 28.8 and 75.7 ps from
  one trial to the next, on combiner paths that no offset touches; T15's
  base figure is the lowest of all trials.

3 Sign-off of T15 and T16
=========================

``signoff run ... --only slack,electrical`` on copies of T15's (and T16's
base) 1_synth.v,
8_eco.def, 8_eco.v and 8_eco.gds, 4 cores each, each configuration with its
own ``--out`` (``build/signoff/t15_*`` and ``t16_*``, not committed):
SIGNOFF PARTIAL for all six, ``slack`` 36 of 36 and ``electrical`` passed
in each. Only these two groups ran; the other checks of the sign-off were
not run on T15 or T16.

===========================  ==========  ==========  ==========  ==========
Figure (sign-off)            bpm         bpm_1228    bpm_square  square 1228
===========================  ==========  ==========  ==========  ==========
worst setup, SS, T15         +124.2 ps   +33.8 ps    +171.0 ps   +80.6 ps
worst hold, SS/TT/FF, T15    +6.9 ps     +6.9 ps     +6.3 ps     +6.3 ps
worst setup, SS, T16         +146.2 ps   +55.7 ps    \-          \-
worst hold, SS/TT/FF, T16    +6.9 ps     +6.9 ps     \-          \-
release 1.3 / 1.4 setup      +173.8 ps   +83.4 ps    +133.0 ps   +42.6 ps
release 1.3 / 1.4 hold       +4.0 ps     +4.0 ps     +4.4 ps     +4.4 ps
===========================  ==========  ==========  ==========  ==========

T15's base setup at 1228.8 MHz (+33.8 ps) misses the target of +40 ps of
the plan of release 1.5 (not a locked limit, which asks for 0); T16's
(+55.7 ps) meets it. The worst ends lie in the combiner in both, as in
release 1.3, and T15's flow figure is the lowest of all trials (section
2), so the miss is taken to be the spread of a new layout rather than an
offset; the path classes
that the offsets alter are printed by the tree stage before and after
them (``clock: before`` and ``clock: after`` lines of ``5_cts.log``).
T15's, at the tree stage's estimate:

==========================  =======================  =======================
Class, setup SS / hold FF   Base, before / after     Square, before / after
==========================  =======================  =======================
word register fan-out       344.1 / 337.5,           339.9 / 352.2,
                            +4.6 / +5.7              -1.2 / -6.5
weight cache enable         378.8 / 378.9,           363.0 / 371.9,
                            +119.3 / +114.5          +115.3 / +109.8
SRAM inputs                 1,153.4 / 1,096.8,       1,155.2 / 1,108.7,
                            -11.6 / +0.1             +3.6 / -2.0
capture register read       898.3 / 911.1,           859.9 / 886.0,
                            +71.3 / +60.2            +60.4 / +49.2
==========================  =======================  =======================

These are before the hold stage's repair, in ps. T16's base differs only
in the word register's fan-out after the offsets: 357.8 ps of setup and
-2.7 ps of hold. No class that an offset
alters loses setup to under 330 ps; the hold that the word register's
fan-out and the SRAM inputs lose at FF is padded by the hold stage.

4 Rebuild at the default threads, pictures
==========================================

``make eco`` and ``make OUTLINE=square eco`` at the default 8 flow threads,
on the committed scripts (ed39b65 and aa6c4c1), rebuilt T16's base and T15's
derivative byte for byte: final DEF sha256 402a801fcd4d670c... (base, T16
at 6 threads) and 452d81b96b9fd3a0... (square, T15 at 7 threads and T18 at
8). The flow's results do not depend on its thread count here.

``make pictures FINAL_STAGE=8_eco`` drew the divided clock trees of those
two layouts, committed as ``runs/032_bpm_clock_divided.png`` and
``runs/032_bpm_square_clock_divided.png`` (clk_half yellow, clk_quarter
cyan): the long straight runs into the SRAM columns and the weight store's
corners are the SRAM clock branches of their own.

5 Whole sign-off of the derivative's layout
===========================================

``signoff run signoff/bpm_square.toml -j 8`` with ``stages`` on a copy of
the derivative's 1_synth.v, 8_eco.def, 8_eco.gds and 8_eco.v from the
committed scripts (T18, byte-equal to T15), its own ``--out``
(``build/signoff/t18_sq_whole``, not committed), 38 minutes: SIGNOFF FAIL
with 28 checks passed, among them ``slack``, ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``crossings``, ``equiv``, ``gatesim``,
``drc``, ``lvs``, ``routing``, ``macros``, ``ir``, ``power``, ``bench``
and ``mutants``; ``frozen``, ``antenna``, ``levels`` and ``faults`` not
applicable. Two failed, both as this trial had to:

- ``rebuilt``: the copy holds no views (``views/bpm.lef`` and the rest are
  written by ``make views``, which this trial did not run);
- ``record``: setup 0.17103 ns against the recorded 0.133 ns, beyond the
  record's band of 0.0181 ns (the recorded figures are release 1.4's, and
  a record run of release 1.5 renews them).

Figures of that run at 1105.92 MHz: setup +171.0 ps, hold +6.3 ps (FF),
+16.1 (TT) and +27.8 ps (SS); power 68.78 mW; static IR drop 1.23 percent;
60,103 placed cells of 10,430.9 um2 (release 1.4: 62,195 and 10,564.7 um2);
826,900 um of routed wire. Sign-off excerpt::

  PASS  clocks       19 of 19 items passed, 1736 s
  PASS  gatesim      24 of 24 items passed, 1925 s
  PASS  drc          3 of 3 items passed, 1943 s
  PASS  mutants      2 of 2 items passed, 2012 s
  FAIL  record       18 of 19 items passed, 0 s
          fail setup_slack_ns: 0.17103, recorded as 0.133 (within 0.0181)
  SIGNOFF FAIL bpm_square (not signed off): 28 passed; failed: rebuilt,
  record; not applicable: frozen, antenna, levels, faults

The base's layout (T18, byte-equal to T16) had the same whole sign-off
under ``bpm`` (``build/signoff/t18_bpm_whole``, 10 cores, 34 minutes):
SIGNOFF FAIL with 28 checks passed, the same four not applicable, and the
same two failures, ``rebuilt`` (no views) and ``record`` (setup 0.14615 ns
against release 1.3's recorded 0.17384 ns, band 0.0181 ns). Its figures at
1105.92 MHz: setup +146.2 ps, hold +6.9 ps (FF), +15.9 (TT) and +26.2 ps
(SS); power 68.40 mW; IR drop 1.34 percent; 58,998 placed cells of
10,320.0 um2 (release 1.3: 61,423 and 10,525.1 um2); 864,772 um of routed
wire. The faster grades had no whole sign-off in this run.

