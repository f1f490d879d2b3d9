=========================================
Run 014: power and area recovery, trials
=========================================

Release 1.0 (commit babde37, run 13) was broken down by stage, class and
power group before anything changed, and each recovery of release 1.1 was
aimed at a measured share and tried as a full layout (synthesis to the ECO'd
GDS, about 4 minutes a trial). The tables of section 1 come from
``scripts/breakdown.py`` on the release 1.0 build of run 13 and the
sign-off's per-instance power table of that run, and its whole output is
``runs/014_breakdown_release_1_0.txt``. The trials were built from
the working tree of this change in separate build folders, and their figures
are flow figures unless a sign-off run is named. The figures of release 1.1
itself are those of runs 15 and 16.

1 Release 1.0 broken down
=========================

The release 1.0 layout adds 12,782 instances to the 58,183 of synthesis. The
stages add them as follows (taps, fill and decaps left out)::

    stage        instances  added  removed
    1_synth         58,183
    4_place         63,573  5,657      267
    5_cts           66,738  4,214    1,049
    6_route         69,530  2,792        0
    8_eco           70,965  1,435        0

The final layout holds these classes, of which the first four were the
candidates for recovery::

    hold buffers                       6,718   (scan SI 3,105, core word register 1,812,
                                                SRAM data 515, weight cache 454, other 832)
    enable multiplexers                7,967
    inverters after a flip-flop QN    11,343   (of 14,091 inverters)
    timing repair buffers, inverters   3,692
    flip-flops                        15,682
    clock tree buffers                   649

The workload power of 72.9 mW is 37.9 mW of the per-instance table and
35.0 mW of stated macro power (``power.macro_mw`` of the limits). The table
splits as follows::

    group                mW      share of 37.9 mW
    clock tree           6.28    16.6 %
    registers           11.91    31.4 %   (11.01 mW internal, mostly clock pins)
    combinational        5.00    13.2 %   (hold buffers 0.11, repair 1.20,
                                           inverters 0.88, other logic 2.81)
    macros (Liberty)    14.71    38.8 %
    leakage              1.44             (1.29 mW of it in the macros)

Registers and the clock tree draw 18.2 mW, which clock gating addresses. The
hold buffers hold 9.5 percent of the instances but draw 0.1 mW, so they were
an area item. Standard-cell leakage is 0.15 mW, and SLVT cells are 5.2
percent of the instances, so a Vt recovery had nothing to gain.

2 Trials
========

Each trial is named by what it added to the one before, and the chosen
trial E was built again with the pins of release 1.0 as run 15::

    trial  change                                     cells    hold     setup   hold FF
                                                      at ECO   buffers  (ps)    (ps)
    1.0    release 1.0 (run 13)                       70,955   6,718    +60.0   +8.1
    A      clock gating in synthesis                  66,385   10,025   +68.8   +9.4
    B      A, chains regrouped by clock leaf          62,755   6,405    +100.5  +10.4
    C      B, SLVT clock gates                        63,545   7,286    +84.0   +9.0
    D      C, no hold repair on global routes         61,586   -        +84.5   +10.3
    E      B, no hold repair on global routes         61,169   4,819    +100.2  +10.3

Setup and hold are the flow's own figures at the ECO stage. Sign-off on the
layout of trial E gave setup +111.6 ps and hold +5.7 ps, with 28 checks
passed and only ``rebuilt`` and ``record`` failing, as expected before the
views and the record were renewed.

2.1 Clock gating
----------------

Synthesis gates 4,381 register bits behind 277 inferred ICGx1 gates of 14 to
16 bits each (set_clock_gating with a floor of 16 bits). A floor of 8 bits
gave 435 gates for 3,415 bits and 54,971 cells, against 213 gates and 54,804
cells at 16, so 16 was kept for the fewer gates and branches. The registers
that capture a crossing are excepted and keep their load enables (4,189
bits). Another 255 bits keep theirs because synthesis finds their enables
late or timed from a port, and 109 bits sit in sets of fewer than 16. The grid-read multicycle kept the multiplexers of the
half capture register as well, because synthesis gates no register that an
exception names. Leaving the multicycle out of the synthesis constraints
only gated those 1,024 bits too and took the synthesized count from 54,804
to 51,146 cells, since the 1,024 multiplexers also sat on the synthesis
estimate's latest path.

The table compares release 1.0 with the layout of release 1.1 (run 15).
Synthesized counts include the ten macros.

==============================  =========  =========
Figure                          release    release
                                1.0        1.1
==============================  =========  =========
enable multiplexers             7,967      4,716
synthesized instances           58,183     51,146
register power                  11.91 mW   8.60 mW
clock tree power                6.28 mW    5.07 mW
==============================  =========  =========

Gating alone (trial A) added 3,307 hold buffers, because the gated banks
changed the clock arrival along the chains and at the core word register.
The tree held its limits: clk_core skew 27.6 ps and insertion 308.4 ps at
SS in the flow's own report.

2.2 Scan chains by clock leaf
-----------------------------

The chains were stitched by location before the tree, so neighbours often
sat on different leaves and the SI path saw the leaf-to-leaf skew. After the
tree each chain is regrouped so that the flip-flops of one leaf net follow
each other, in 1,011 runs. Hold cells on SI pins fell from 4,527 (trial A)
to 490 (trial B); release 1.0 had 3,105.

2.3 SLVT clock gates
--------------------

The inferred gates are LVT, and at FF the half capture register's clock
came 27 ps before the core word register's (169.6 against 196.8 ps). SLVT
gates (trial C) lowered the in-domain skew at the tree but added 800 hold
buffers at the grid-capture paths, so the gates stay LVT.

2.4 Hold repair on global routes
--------------------------------

Hold repair in the routing stage works on global route estimates. On about
1,000 grid-capture paths it added two delay cells each, and the routed
timing of trial A showed such a path with 38.3 ps of hold slack against the
5 ps margin. The routing stage now repairs setup only, and the ECO stage
repairs hold on the routed wires. Trial E has 4,819 hold buffers against
6,405 in trial B.

2.5 Not recovered
-----------------

The following shares were looked at and left, with their cause:

* 10,433 inverters after a flip-flop QN (run 15). ASAP7's scan flip-flop has
  only QN, and registers keep their polarity so that the sign-off pairs them
  with the RTL. The inverting cells that could absorb them are fractional
  drives, which the flow bars for pin access.
* 2,791 hold buffers before the core word register (1,019 paths, run 15).
  The core word register's clock arrives 27 ps after the half capture
  register's at FF (trial A), and a path of one multiplexer then needs
  about two delay cells.
* Leakage and Vt: see section 1.
* Timing repair buffers left oversized on paths with slack were not
  recovered, and no power recovery by sizing was tried.

3 Equivalence
=============

The equivalence checker ended INCONCLUSIVE (exit 2) on the gated synthesized
netlist in five jobs, with the gates treated as enables, after 10 to 40
minutes each. The check now writes the netlist under check with each
inferred gate as the enable that it implements, and the synthesized and
placed netlists of trial E proved equal in 24 and 14 seconds. With the first
gate's enable tied off (``make equiv-fault``) the check reports the netlists
as not equivalent. The sign-off's own equivalence check passed on trial E
(6 of 6 items).

4 Review
========

The changed plan was reviewed before layout (design review rows G1 to G6).
Its estimates of 73 to 98 ps of crossing skew and 380 to 393 ps of clk_core
insertion did not come true, because the tree builder balances through the
gates. On trial E the clock check measured at SS a crossing skew of
21.5 ps (clk_core to clk_half) and 19.2 ps (clk_core to clk_quarter), skew
within clk_half of 65.0 ps, and clk_core insertion of 333.1 ps. Insertion
rose by 13.3 ps and the skew within clk_half by 15.8 ps against release 1.0.
