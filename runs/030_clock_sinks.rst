=================================================================
Run 030: where the derivative's clk_half and crossing skew come from
=================================================================

``make clock-sinks`` (``scripts/clock_sinks.tcl``, a report and not one of
the own checks) at SS in the functional mode, 3 threads, on two routed
layouts with the flow's extraction of each:

- the derivative: ``make clock-sinks OUTLINE=square`` on the working build
  of main (fb725c2 with this report, committed in 34a29c4), whose final
  DEF is byte-equal to run 28's;
- release 1.3: the same goal with ``CLOCKS_DEF`` and ``CLOCKS_SPEF`` set to
  the final DEF and SPEF of run 25, the release run of 36c9267, whose
  layout equals run 24's.

``make clock-sinks-fault`` ran once on the derivative: with ideal clocks the
report stopped with ``FAIL clock_sinks no clock pin of clk_core has a
propagated arrival``. The figures below are late rising arrivals from the
clk_core pin; they equal ``check-clocks``'s for both layouts (skew 62.1 and
53.7 ps within clk_half, 24.7 and 19.8 ps at the crossing registers).

1 Skew within clk_half
======================

==========================  =====================  =====================
clk_half clock pins         Release 1.3 (run 25)   Square (run 28)
==========================  =====================  =====================
all 4,372 / 4,380 pins      283.3 to 336.9 ps      269.2 to 331.3 ps
                            (53.7)                 (62.1)
registers alone             315.7 to 336.9 ps      308.1 to 331.3 ps
                            (21.3)                 (23.2)
the eight grid SRAMs        283.3 to 335.8 ps      269.2 to 328.2 ps
earliest pin                bank 2a SRAM, 283.3    bank 2a SRAM, 269.2
latest pin                  grid_capture           scatter forward_data,
                            capture_data, 336.9    331.3
==========================  =====================  =====================

The skew within clk_half is set in both outlines by the grid SRAMs' clock
pins, which the clock stage brings ahead of the registers that write them
(``flow/bpm/clock.tcl``, macro clocks: a lead of 40 ps is aimed at). The
clock stage's log gives the leads it reached: banks 2a and 2b 41.3 and
41.5 ps in the derivative against 36.1 and 35.7 ps in release 1.3, bank 3a
33.2 against 26.4 ps. The registers alone spread 23.2 against 21.3 ps.
So the rise of 8.4 ps is the lead of layer 2's SRAMs coming nearer its aim
(14.1 ps earlier) while the latest registers came 5.6 ps earlier; it is the
planned useful skew, not a fault of the tree. An SRAM clocked earlier gives
its write inputs more hold margin and less setup margin; sign-off passed
both at both grades (run 28).

2 Crossing skew, clk_core and clk_half
======================================

The worst register pair of the crossing is the same kind in both layouts:
a clk_half ``grid_capture.capture_data`` register behind an inferred clock
gate launching into the core word register ``grid_capture.word_data`` of
the same bit.

==========================  =====================  =====================
Worst pair                  Release 1.3 (run 25)   Square (run 28)
==========================  =====================  =====================
launch, clk_half            capture_data[963],     capture_data[500],
                            331.7 ps               330.8 ps
capture, clk_core           word_data[963],        word_data[500],
                            311.9 ps               306.1 ps
skew                        19.8 ps                24.7 ps
clk_core pins               309.7 to 331.2 ps      302.2 to 323.3 ps
==========================  =====================  =====================

The two clocks part at the core and half gates in the clocks module. In
the smaller die the clk_core tree is shorter by about 7.5 ps at both its
earliest and latest pins, while the gated clk_half branches of the capture
registers (an inferred clock gate and its buffer below the tree) stay near
331 ps. The launch is late against the capture, which costs setup on a
path with margin (clk_half to clk_core, single-cycle, +206.8 ps at
1228.8 MHz in run 28's path table) and gives hold margin.

3 Excerpt
=========

From the derivative's report (clock paths shortened to their gates)::

  clock_sinks: slow clk_half all       269.2 to 331.3 ps (62.1)
  clock_sinks: slow clk_half registers 308.1 to 331.3 ps (23.2) (4372 pins)
  clock_sinks: slow clk_half macros    269.2 to 328.2 ps (59.1) (8 pins)
  clock_sinks: slow clk_half earliest  269.2 ps  g_layer[2].grid_bank.bank_a.memory/clk
  clock_sinks: slow crossing worst pair skew 24.7 ps, clk_half to clk_core
  clock_sinks: slow crossing launch   330.8 ps  grid_capture.capture_data[500]$_DFFE_PP_/CLK
  clock_sinks:     ... <- clockgate$_60 (ICGx1_ASAP7_75t_L) <- ... <- clocks.half_gate.gate
  clock_sinks: slow crossing capture  306.1 ps  grid_capture.word_data[500]$_DFFE_PP_/CLK
  clock_sinks:     ... <- clocks.core_gate.gate (ICGx1_ASAP7_75t_SL)

Not done: the fast corner was not reported, and no change to the tree was
tried; neither skew is near its 80 ps target.
