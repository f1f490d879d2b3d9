===========================================
Run 006: first whole sign-off
===========================================

The first routed layout (``make final``, clock tree, routing, fill and GDS,
``build/bpm/6_final``) was judged by one whole run of the sign-off command,
``signoff run signoff/bpm.toml -j 8``. It took 41 minutes. The verdict was
SIGNOFF FAIL, with 24 checks passed and five failed.

The routed layout itself was clean in the router's view: no routing
violation, no antenna violation, clk_core setup slack of +79 ps at SS in the
flow, insertion of 266 to 299 ps and 33 ps of skew across the three related
clocks. The sign-off figures are below.

======================  ======================
Figure                  Value
======================  ======================
setup slack (worst)     +88.6 ps
hold slack (worst)      -24.5 ps (shift, FF)
power (workload)        72.9 mW
die area                67,437 um2
cell area               11,253 um2
strobe latency          8 clk_quarter cycles
symbol egress           6,551 clk_quarter cycles
======================  ======================

The failing items and their causes were as follows.

- ``rtl``: 273 registers of the parser differed from the RTL. The netlist
  was synthesized before the parser's input buffer was reduced to one
  register, so the layout was older than the RTL. A fresh synthesis is the
  fix.
- ``drc``: 127 markers of M6.W.2 (maximum vertical width of M6, 640 nm) and
  42 of V7.M7.EN.1 (enclosure of V7 by M7). Both sit where the power grid's
  M5 straps are joined straight to the M8 mesh by stacked vias, which leaves
  1.6 um tall M6 and M7 landing pads under each M8 strap. The grid needs M7
  straps, with M6 joined to M7 and M7 to M8.
- ``slack``: hold in mode shift at TT and FF, -24.5 ps from ``ul_rst_n`` to
  the first synchronizer stage. The flow times ``ul_rst_n`` only as an
  asynchronous input, so its shift-mode hold against scan_clk was never
  repaired.
- ``electrical``: 62 output ports (``cp_drop_count``, ``cp_error`` and
  others) are driven straight from registers, without the buffer at each
  port that the check asks for.
- ``record``: ``runs/signoff.csv`` had no row yet; the next whole run writes
  it with ``--record``.

The bench, gate-level simulation, coverage, mutants (one survivor, on the
word-load phase guard of the sweep), equivalence of the final netlist with the
synthesized one, crossings, structure, placement, grid, IR drop, LVS, macros,
routing, clocks, the constraints checks and the goals passed.
