=================================================================
Run 031: where the hold padding of releases 1.3 and 1.4 comes from
=================================================================

Measurement before any change of release 1.5 (design review K2), on the
layouts of the two release runs: release 1.3's base outline (run 25, the
release run of 36c9267, layout equal to run 24's) and release 1.4's square
derivative (run 29, the release run of fb725c2, layout equal to run 28's).
The report is ``scripts/hold_causes.tcl`` (``make hold-causes``, not one of
the own checks), run from the working tree of e5096ea with the report added,
3 threads a session. It was run in three views of each layout:

- routed: the final DEF (``8_eco.def``) with the release run's sign-off
  extraction (``FF.spef``, ``SS.spef``), the functional constraints of
  1105.92 MHz and one corner loaded, as sign-off times it;
- tree, one corner: the tree stage's DEF (``5_cts.def``, after its hold
  repair) with parasitics estimated from placement, the functional
  constraints and the fast corner alone;
- tree, as the flow: the same DEF timed as the flow's stages time it, both
  corners loaded, the flow constraints, estimated parasitics.

``make hold-causes-fault`` ran once on the derivative's layout: with ideal
clocks the report stopped with ``FAIL hold_causes no early and late arrival
of clk_half at grid_capture.capture_data[414]$_DFFE_PP_/CLK in fast``.

Definitions. For each endpoint of a class the report takes its worst hold
path. *Unbuffered* is the slack less the delay through the hold buffers
(``holdN``) on that path, from each buffer's input to its output; the wires
stay, so it is an estimate of the slack with the buffers taken out.
*Skew* is the capture register's mean clock arrival less the launch
register's, each midway between the early and the late arrival, so without
derate. *Derate* is the early-late spread of the two clock pins less that of
the pin where their clock paths part (the common path's credit): the derate
that the separate paths cost. Hold time and uncertainty (10 ps) come on top.

1 The 1,024-bit crossing (clk_half capture register to core word register)
===========================================================================

The two clock paths part at ``clocks.core_mux.select_gate/Y`` in every pair.

=============================  =================  =================
At FF, routed                  Release 1.3        Square (1.4)
=============================  =================  =================
endpoints, with buffers        1,024, 1,004       1,024, 1,020
hold buffers on those paths    1,331              1,246
slack                          +8.7 (mean 18.9)   +13.6 (mean 19.5)
unbuffered slack               -9.1 (mean 4.5)    -5.4 (mean 5.8)
ends unbuffered < 0 / 5 / 10   208 / 591 / 840    77 / 404 / 908
skew, mean (range)             -0.9 (-11.6..8.0)  -2.2 (-7.8..5.6)
derate of separate paths       19.2               19.1
separate paths, launch/capt.   130.6 / 129.8      122.8 / 120.5
hold time                      6.6                6.4
=============================  =================  =================

At SS the routed crossing has 43.7 and 50.6 ps of slack, and without its
buffers at least 8.4 and 17.3 ps. At FF the capture clock arrives on average
0.9 and 2.2 ps before the launch clock: the mean skew is near zero, and the
figure of about 30 ps of release 1.2 (run 22) does not hold for these trees.
What the unbuffered crossing misses at FF is the derate of about 200 ps of
separate clock path (19 ps) with the hold uncertainty and hold time, against
a data path of clock-to-output and one OAI22 (about 45 ps).

Why the tree stage pads it (on the tree stage's own DEF):

=============================  =================  =================
At FF, tree stage              Release 1.3        Square (1.4)
=============================  =================  =================
one corner: slack              +12.4 (mean 20.0)  +4.4 (mean 8.6)
one corner: unbuffered         -9.5 (mean 5.5)    -17.0 (mean -5.1)
one corner: ends unbuf. < 5    572                1,017
as the flow: slack             +0.2 (mean 7.8)    -8.5 (mean -4.3)
as the flow: unbuffered        -21.7 (mean -6.7)  -29.9 (mean -18.0)
as the flow: ends unbuf. < 5   990                1,024
=============================  =================  =================

- The flow's sessions load both corners. With both loaded, the timer gives
  the paths from the generated clock clk_half to its master clk_core no
  common-path credit at FF: the worst pair of the derivative reads
  ``clock reconvergence pessimism 0.00``, where the same pair at one corner
  is credited 10.6 ps, and the three shared cells (port, trunk buffer, core
  mux) count early for the launch and late for the capture. The crossing
  reads 12.2 to 12.9 ps worse on the mean than at one corner, in both
  outlines. This is the trap that the sign-off's closing notes give for a
  divided clock with several corners in one session; the flow repaired hold
  misses that sign-off does not see. (The skew and derate columns of this
  view are not shown: the mean arrival of clk_half mixes the corners there.)
- The estimate from placement: at one corner the derivative's tree stage
  reads the crossing 10.9 ps worse on the mean than its routed layout
  (-5.1 against +5.8 unbuffered), because the estimate puts the word
  register's clock 16.9 ps later than routing does (capture path 137.4
  against 120.5 ps) and the capture register's 7.6 ps. The base's estimate
  is near its routing (5.5 against 4.5 ps).
- The margin: the tree stage aims 5 ps above the slack, the routed ECO
  stage 10 ps (only at ends under it, ``-hold_missed_only``).
- The skew is not a cause: its mean is within 2.2 ps of zero.
- The repair's choice of endpoints is not a cause: it pads the word
  register's D pins, one or two buffers each, where the slack is missed.

So about 1,250 buffers come from the two-corner session (about 12.5 ps), the
derivative's estimate (about 11 ps) and the 5 ps margin, against an
unbuffered crossing that at sign-off misses by at most 5.4 and 9.1 ps.

2 The weight cache (next_vector to current_vector)
===================================================

=============================  =================  =================
At FF, routed                  Release 1.3        Square (1.4)
=============================  =================  =================
endpoints, with buffers        768, 50            768, 439
hold buffers on those paths    50                 443
slack                          +9.2 (mean 18.5)   +8.3 (mean 16.4)
unbuffered slack               +5.0 (mean 17.7)   +0.1 (mean 9.8)
ends unbuffered < 5 / 10       0 / 39             127 / 414
skew, mean (range)             -2.3 (-7.7..5.2)   +3.1 (-3.5..8.2)
derate of separate paths       9.9                11.7
gate to register, mean         33.6               34.2
=============================  =================  =================

No weight-cache endpoint misses hold without its buffers at sign-off: the
buffers come from the margins (5 ps at the tree stage, 10 ps at the routed
ECO). Run 28 gave the gated branch as 37 ps late at FF (200.0 against
162.8 ps); those were the derated early launch and late capture arrivals of
one path, with the common path's credit still in them. Without derate the
current_vector registers' clock arrives 3.1 ps after their next_vector
feeders on the mean (8.2 at most) in the derivative and 2.3 ps before them
in the base; with the longer separate paths of the derivative (derate 11.7
against 9.9 ps) that puts 414 of its ends under the ECO's 10 ps margin.

3 The SRAM clocks
=================

Lead of each SRAM clock pin over the mean arrival at the registers that
drive its inputs, at SS on the routed layouts (mean arrivals without
derate; the flow aims at 40 ps):

==============================  ============  ============
SRAM                            Release 1.3   Square (1.4)
==============================  ============  ============
g_layer[0] bank a               25.4          13.6
g_layer[0] bank b               26.1          13.7
g_layer[1] bank a               -15.1         2.8
g_layer[1] bank b               -15.0         -17.2
g_layer[2] bank a               36.6          41.8
g_layer[2] bank b               35.9          40.6
g_layer[3] bank a               31.3          32.8
g_layer[3] bank b               26.2          31.9
weight_store g_macro[0]         -3.0          13.1
weight_store g_macro[1]         21.1          23.8
==============================  ============  ============

The SRAM inputs need 50 ps of hold. At FF, routed, their unbuffered slack is
down to -34.6 ps (base) and -23.4 ps (square), both at layer 1's write data,
whose clock trails its registers; 1,361 and 272 buffers pad them. The tree
stage's one-corner and two-corner views agree on the SRAM inputs (a single
clock per path).

4 What release 1.5 takes from this
==================================

- Hold is repaired in sessions of the fast corner alone, at the tree stage
  and at the routed ECO, so that the crossing is timed with its common-path
  credit as sign-off times it.
- The offset at the crossing must cover the unbuffered miss and the margin
  at the tree stage's estimate: about 15 ps at FF in the base and, with the
  derivative's estimate 11 ps pessimistic, more than its SS budget of about
  18 ps allows on the capture side alone.
- The weight cache needs its current_vector clock a few ps ahead of its
  feeders in the derivative, not 37 ps.
- Layer 1's SRAM clocks, and the weight store's in both outlines, are 20 to
  57 ps short of their 40 ps lead.

The sessions were started by hand with the settings that ``make
hold-causes`` passes (``HOLD_CAUSES_VIEW`` check or flow, ``CHECK_SCENE``
fast or slow, ``CLOCKS_DEF`` and ``CLOCKS_SPEF`` of the runs above); their
logs stayed outside the repository, and the figures were copied from them.
