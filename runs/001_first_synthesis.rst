=========================================
Run 001: first synthesis at full size
=========================================

The whole RTL was synthesized for the first time at the slow corner (SS,
0.63 V, 100 C) with the flow constraints, LVT and SLVT cells, register names
and polarity kept, and only flip-flops that have a scan twin. The run was
made with ``make synth`` on the RTL as first committed.

The netlist holds 58,927 instances: 58,917 standard cells and the ten macros.
It is already 13 percent over the estimate of 52,000 placed instances before
scan, clock tree and repair. The excess is explained by two effects of the
cell library rather than by the combiner.

- Every register that loads on an enable has a multiplexer in front of it,
  because no clock gates are inferred. The netlist holds 11,742 AO32 cells
  for this.
- ASAP7's scan-capable flip-flops have only an inverted output, and
  register polarity is kept for equivalence, so 13,511 inverters follow the
  16,328 flip-flops.

The table below gives the units against the estimate of the plan, from a
second run with the hierarchy kept (58,331 cells).

==================  =======  ========
Unit                Cells    Estimate
==================  =======  ========
section table       11,528   5,000
combiner            9,869    12,000
egress              8,118    3,500
scatter             8,068    4,500
grid read path      6,159    3,500
weight cache        4,749    3,000
grid banks          3,398    3,000
pass-through        1,738    1,000
weight store        1,436    1,500
parser              1,367    2,500
ingress             1,273    1,500
sweep               368      800
==================  =======  ========

The estimate of the synthesis tool missed clk_core by 52 ps, in the
combiner's partial-product stage, where a 16-level adder path fans a weight
bit out to 28, 40 and 32 loads. The other clocks met with 69 ps or more.
The synthesized netlist was proved equal to the RTL (ten macros compared at
their pins, scan controls held at 0), and the early sign-off run on it passed
the lock, sdc, constrained and exceptions checks.

LANES stays at 4. At 3 lanes the combiner would lose about 2,500 cells, which
leaves the count 16 percent over the estimate, and the sweep would take
8,736 quarter cycles against the locked goal of 6,552. The estimate is
corrected instead, in the specification's implementation status.
