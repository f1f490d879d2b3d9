=================================================================
Run 033: layouts of the mended RTL and a wider setup margin
=================================================================

The RTL of d13f609 marks a U-plane beat that is earlier when the ingress
takes it and frees the section slots of the old count at a strobe out of
sequence. Synthesis gave 52,124 cells, 15,693 of them registers (release
1.3's netlist: 51,266 cells), so both outlines were synthesized and laid
out again with release 1.5's flow from the tree stage on
(``make eco``, ``make OUTLINE=square eco``, default 8 threads), and judged
by the sign-off's ``slack`` and ``electrical`` alone (``signoff run ...
--only slack,electrical``, 4 cores a run). The clock figures are
``make check-clocks`` at SS.

1 Layouts with the flow's setup margin of 10 ps
===============================================

The first layouts took an earlier form of the mend, without the sweep in
progress among the slots that a strobe out of sequence keeps (the bench's
overrun run was given that case afterwards), and the flow of 3f37c78.

==========================================  ================  ================
Figure                                      base              square
==========================================  ================  ================
final DEF sha256                            b7a342d2...       17cb6d14...
hold buffers, tree stage + routed ECO       567 + 623         1,332 + 995
setup, SS, 1105.92 / 1228.8 MHz             +121.5 / +31.0    +123.2 / +32.8
hold, FF                                    +6.1 ps           +5.7 ps
clk_half skew, crossing skew (SS)           77.9 / 51.3 ps    77.6 / 69.3 ps
==========================================  ================  ================

Both missed the target of +40 ps at 1228.8 MHz (specification, section
18), as release 1.5's base trial T15 had (+33.8 ps, run 32). The worst
paths are in the combiner (``combiner.c_ii_low[2][0]`` to
``combiner.d_lane_i[2][28]`` in the base, ``combiner.b_w_i[1][7]`` to
``combiner.c_qi_high[1][21]`` in the derivative). The flow already times
the faster grade's periods (its SDC has clk_core at 813.80 ps), and its
own report of the base's worst clk_core end was +25.7 ps against the
sign-off's +31.0 ps: the repair had stopped at its margin of 10 ps, and
what lay above that was left to chance, which is why setup at 1228.8 MHz
swung from +33.8 to +55.7 ps between trials (design review K3).

2 Setup margin of 45 ps
=======================

The setup margin of every repair (tree stage, global route, routed ECO)
was set to 45 ps: the target of 40 ps and the 5 ps by which the flow's
extraction read the worst end below the sign-off's. A second base layout
(B) kept 10 ps at the tree stage and took 45 ps at the routed stages
alone, to see whether the tree stage's upsizing was what its hold repair
then padded.

==========================================  ================  ================  ================
Figure                                      base, 45 ps       base, B           square, 45 ps
==========================================  ================  ================  ================
final DEF sha256                            9872fbe3...       (not kept)        331351ca...
hold buffers, tree stage + routed ECO       1,090 + 547       1,082 + 665       2,493 + 713
flow's worst clk_core setup                 +79.2 ps          +61.1 ps          +56.0 ps
setup, SS, 1105.92 MHz                      +175.2 ps                           +154.2 ps
setup, SS, 1228.8 MHz                       +84.8 ps                            +63.8 ps
hold, FF                                    +6.5 ps                             +4.8 ps
==========================================  ================  ================  ================

The margin of 45 ps at every stage is kept: both outlines clear +40 ps at
1228.8 MHz, and B gave more hold buffers and less setup. The derivative's
clock check passed (clk_half skew 78.0 ps), but the base's failed, and so
did B's (section 3). B's tree stage
padded as many ends as the 45 ps layout's (1,082 against 1,090), so the
rise of the tree stage's count from the first base layout (567) comes with
the new netlist's placement, not with the margin; the mended RTL moved the
placement (the placed ``ul_clk`` worst end went from ``ul_out_data[16]``
at 439.6 ps to ``ul_out_data[176]`` at 554.9 ps). The derivative's count
rose from 2,327 to 3,206, under release 1.4's 4,297 but well over
release 1.5's trial T15 (2,049); where the added buffers stand was not
broken down in this run, since the breakdown reads a whole sign-off's
power report.

3 An SRAM branch from the clk_half root
======================================

``make check-clocks`` on the base's 45 ps layout::

    clocks: slow  clk_half       4377 pins  insertion  245.1 to  357.7 ps  skew  112.6 ps
    FAIL clocks slow: skew of clk_half 112.6 ps is over 80 ps

The earliest pin was grid bank 1b's SRAM clock, at 245.1 ps against 284.4
to 310.2 ps for the other nine macros. The tree stage had given it a
branch of its own: a chain of five buffers from the clk_half root net
(130.8 ps at the estimate), estimated at a lead of 31.7 ps, which routing
brought about 45 ps earlier. The routed trim then took all 53 capture
delays out, to no avail, since the skew lay at the SRAM pin. The first base
layout had its branches elsewhere (77.9 ps).

The estimate of a branch errs in proportion to its length, and run 32
saw 5 to 21 ps on branches of up to four buffers. The span of nets that
a branch may start from was cut from 200 to 120 ps before the target, so
a chain has about three buffers at most, in both outlines (the
derivative's clock file reads the base's).

==========================================  ================  ================
Figure                                      base              square
==========================================  ================  ================
final DEF sha256                            fd0b6fcc...       e2ae9740...
hold buffers, tree stage + routed ECO       1,298 + 513       2,718 + 755
flow's worst clk_core setup                 +78.1 ps          +61.5 ps
capture delays kept by the routed trim      64 of 64          24 of 64
earliest SRAM pin, latest register (SS)     284.5 / 358.2 ps  270.0 / 348.0 ps
clk_half skew, crossing skew (SS)           73.7 / 65.7 ps    78.0 / 48.9 ps
clock check at SS and FF                    PASS              PASS
==========================================  ================  ================

4 Whole sign-off of the base
============================

``make signoff-run`` (the whole sign-off of ``bpm`` at 1105.92 MHz, 8
cores, beside a 4-core sign-off of the derivative for its last half hour)
on the base's layout of section 3 with its views committed (bb74f75) and
the record of release 1.3 in ``runs/signoff.csv``::

    SIGNOFF PASS bpm: 30 passed; not applicable: frozen, antenna, levels, faults

It took 91 minutes. ``rebuilt`` passed 4 of 4 against the renewed views and
``record`` 19 of 19 against release 1.3's record; ``mutants`` kept
survivor 90 as before. Its figures:

======================================  ==================
Figure                                  bpm
======================================  ==================
setup, both modes, SS                   +172.7 ps
hold, both modes, FF                    +3.7 ps
static IR drop, worse rail              1.44 %
workload power (macros 49.7 mW)         69.27 mW
placed instances, cell area             61,508, 10,637 um2
routed wire                             866,951 um
synthesized cells                       52,114
======================================  ==================

``make breakdown`` on it counts 1,953 hold buffers in the final layout
(chains by end sink: 684 before grid_capture registers, the core word
register and the capture registers together, 366 before ingress registers,
279 before scan inputs, 172 before weight store registers, 8 before the
weight cache). ``make hold-causes`` at FF gives the crossing's unbuffered
slack from -4.7 to +47.5 ps, mean +15.1, with 60 ends below 0 and 223
below the 5 ps margin; the tree stage's estimate had put the word
register's fan-out at -3.7 ps. The crossing thus keeps far more than the
target of 100 buffers, and its count was not split from the capture
registers' in this run.

5 Not run
=========

The own checks, the faster grades' whole sign-offs and the path tables
were not run on these layouts; the record runs make them. The derivative's
whole sign-off (``make OUTLINE=square signoff-run SIGNOFF_CORES=4``) ran
beside the base's and CI. It had passed lock, rebuilt, size, design,
structure, placement, lvs, equiv, exceptions, constrained, sdc,
electrical, parasitics, corners and slack, with gatesim, mutants, drc and
the rest still running, when the session's stop ended it. It gave no
verdict.
