===============================
Broomedge-BPM integration notes
===============================

1 Pins and sides
================

The block is a flat rectangle of about 285 x 238 um, wider east to west, whose
final size is fixed by the first synthesis. Data enters on the west edge and
leaves on the east edge, and the uplink bus passes from north to south through
a strip of about 30 um at the west end. The 1,129 signal pins are grouped by
side as listed below.

+-------+----------------------------+-------+---------+--------------------------------+
| Side  | Pins                       | Count | Layers  | Position                       |
+=======+============================+=======+=========+================================+
| north | ``ul_in_valid``,           | 291   | M5, M7  | over the pass-through strip, x |
|       | ``ul_in_data``,            |       |         | 0 to 30 um, 0.096 um apart     |
|       | ``ul_clk``, ``ul_rst_n``   |       |         |                                |
+-------+----------------------------+-------+---------+--------------------------------+
| north | ``clk_core``, ``rst_n``    | 2     | M7      | above the clock root, x about  |
|       |                            |       |         | 142.5 um                       |
+-------+----------------------------+-------+---------+--------------------------------+
| south | ``ul_out_valid``,          | 289   | M5, M7  | under the pass-through strip,  |
|       | ``ul_out_data``            |       |         | each bit below its             |
|       |                            |       |         | ``ul_in_data`` bit             |
+-------+----------------------------+-------+---------+--------------------------------+
| west  | ``cp_`` group and          | 89    | M4, M6  | north of the U-plane group     |
|       | ``cp_phase``               |       |         |                                |
+-------+----------------------------+-------+---------+--------------------------------+
| west  | ``up_`` group and          | 151   | M4, M6  | middle of the edge, level with |
|       | ``up_phase``               |       |         | the middle band                |
+-------+----------------------------+-------+---------+--------------------------------+
| west  | ``scan_clk``,              | 43    | M4, M6  | south of the U-plane group     |
|       | ``scan_mode``,             |       |         |                                |
|       | ``scan_en``, ``scan_in``,  |       |         |                                |
|       | ``scan_out``               |       |         |                                |
+-------+----------------------------+-------+---------+--------------------------------+
| east  | ``eg_`` group and          | 264   | M4, M6  | centred at mid height, beside  |
|       | ``eg_phase``               |       |         | the egress FIFO                |
+-------+----------------------------+-------+---------+--------------------------------+

Pins on the north and south edges use the vertical layers and those on the
west and east edges the horizontal ones. Buses lie in bit order, bit 0 at the
west end on the north and south edges and at the north end on the west and
east edges. The chip routes no signal across the block, which uses every
metal layer. The uplink bus crosses the slice only through the pass-through,
whose output bit i lies directly below its input bit i.

2 Clocks
========

The clock pins and their sources are listed below.

============  ===============================  ===========  ======================================
Pin           Source                           Frequency    Requirement
============  ===============================  ===========  ======================================
``clk_core``  radio-unit PLL (9 x 122.88 MHz)  1105.92 MHz  reference for the block and for every
                                                            neighbour on a divided clock
``ul_clk``    uplink block's clock tree        552.96 MHz   asynchronous to clk_core, with no path
                                                            to the mapper
``scan_clk``  test controller                  200 MHz      shift mode only, may be stopped in
                                                            functional operation
============  ===============================  ===========  ======================================

clk_half and clk_quarter are divided from clk_core inside the block. A
neighbour on one of them must run its own copy with the same phase, either
from its own divider released by the same ``rst_n`` edge or from
``up_phase``, ``cp_phase`` or ``eg_phase``, which are high in the clk_core
cycle that ends on a rising edge of the divided clock. Clock insertion inside
the block is at most 350 ps for clk_core and 420 ps for the divided clocks
from the clk_core pin, and 350 ps for ul_clk from its own pin. The values
measured at hand-off are given with the views, and the chip balances the
neighbours' trees to them.

3 Resets and start-up
=====================

``rst_n`` resets the mapper and is synchronous to clk_core. ``ul_rst_n``
resets the pass-through and is asynchronous. Each acts alone, and they may be
applied in any order. The start-up sequence is as follows.

1. Start clk_core and ul_clk, with ``scan_mode`` and ``scan_en`` low.
2. Hold ``rst_n`` low for at least 8 clk_core cycles and ``ul_rst_n`` low for
   at least 4 ul_clk cycles.
3. Release ``rst_n`` on one clk_core edge at all 32 slices, so that their
   divided clocks share one phase. Release ``ul_rst_n`` at any time.
4. Send C-plane from the first clk_quarter cycle after the release. The grids
   are cleared within 256 clk_half cycles (0.46 us). The weight store holds
   random data after power-up and keeps its contents through ``rst_n``, so
   every beam must be written before a section uses it.
5. Give the first strobe. Its sweep may miss the latency bound, and the
   U-plane is accepted after it.

The port behaviour during and after each reset is given in the Broomedge-BPM
interface specification, section 12.

4 Hand-off views
================

The Makefile builds the hand-off views from a clean checkout. They are listed
below.

==========  ================================================================
View        Content
==========  ================================================================
GDS         the whole layout, with the cells and macros merged
LEF         outline, signal pins on M4 to M7, VDD and VSS on the M9 straps,
            obstruction of M1 to M9 over the block
Liberty     timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
            0 C), written from the final layout
netlist     Verilog of the routed block, with the scan chains stitched
SPEF        parasitics of the final layout, from the kit's one set of RC
            rules
SDC, func   clocks, generated clocks, port budgets and exceptions with their
            reasons, ``scan_mode`` and ``scan_en`` low by case analysis
SDC, shift  scan_clk on every tree, every port at 2.0 ns, ``scan_mode`` and
            ``scan_en`` high by case analysis
pin order   every pin with its side, layer and position
==========  ================================================================

The macro views are typical only and are derated by 10 percent at the other
corners, so the Liberty arcs through the macros are estimates. The chain count
and lengths are given with the netlist.

5 Power
=======

The block has one supply pair, VDD and VSS, at 0.70 V nominal, with no power
domains. The supply pins are the M9 straps, about 1.6 um wide at a 20 um
pitch, and the grid of the chip must join every strap. The ten macros take
35 mW (50 mA) at full activity, and the standard-cell power comes from the
power check on the workload run. Static IR drop inside the block is at most 3
percent (21 mV) on each rail, measured from its M9 pins. The drop in the chip
grid up to those pins adds to it, so it must come out of the share of the
drop limit that the chip keeps for its own levels.

6 Neighbours' timing assumptions
================================

The budgets assume the neighbours listed below. Every delay counts from the
mean clock arrival at the block's registers, and each port is driven by a
BUFx2_ASAP7_75t_R and loaded with 4 fF.

+----------------+---------------+-------------+------------------------------------------------+
| Neighbour      | Ports         | Clock       | Assumption                                     |
+================+===============+=============+================================================+
| U-plane source | ``up_``       | clk_half    | inputs at the pin at most 0.810 ns after its   |
|                |               |             | clk_half edge. It needs ``up_ready`` 0.720 ns  |
|                |               |             | before its next edge.                          |
+----------------+---------------+-------------+------------------------------------------------+
| C-plane source | ``cp_``       | clk_quarter | inputs at most 1.45 ns after its clk_quarter   |
|                |               |             | edge. It needs ``cp_ready`` and the status     |
|                |               |             | 1.45 ns before its next edge.                  |
+----------------+---------------+-------------+------------------------------------------------+
| IFFT           | ``eg_``       | clk_quarter | ``eg_strobe``, ``eg_symbol`` and ``eg_ready``  |
|                |               |             | at most 1.63 ns after its clk_quarter edge. It |
|                |               |             | samples ``eg_data`` and ``eg_valid`` at the    |
|                |               |             | block's next clk_quarter edge and needs them   |
|                |               |             | 1.81 ns before it.                             |
+----------------+---------------+-------------+------------------------------------------------+
| uplink         | ``ul_in_``    | ul_clk      | inputs at most 0.905 ns after its ul_clk edge  |
| combiner       |               |             |                                                |
+----------------+---------------+-------------+------------------------------------------------+
| fronthaul      | ``ul_out_``   | ul_clk      | needs the outputs 0.905 ns before its next     |
| compressor     |               |             | ul_clk edge                                    |
+----------------+---------------+-------------+------------------------------------------------+
| reset          | ``rst_n``     | clk_core    | ``rst_n`` at most 0.452 ns after the clk_core  |
| controller     |               |             | edge, the same edge at every slice             |
+----------------+---------------+-------------+------------------------------------------------+
| phase users    | ``*_phase``   | clk_core    | need the phase outputs 0.452 ns before the     |
|                |               |             | next clk_core edge                             |
+----------------+---------------+-------------+------------------------------------------------+
| test           | ``scan_``     | scan_clk    | 2.0 ns in and out                              |
| controller     |               |             |                                                |
+----------------+---------------+-------------+------------------------------------------------+

The IFFT must sample the egress on the same clk_quarter edge as the block. An
IFFT clocked one core edge later would leave a margin of 0.904 - 1.81 ns,
which is negative. The IFFT gives one strobe of one clk_quarter cycle a
symbol, with the running symbol number on ``eg_symbol``, and may hold
``eg_ready`` low for about 3,300 clk_quarter cycles a symbol before the next
strobe overruns the sweep. The U-plane source sends the beats of a symbol
after the strobe of the symbol before it. The C-plane source ends the records
and weights of a symbol at least 64 clk_quarter cycles before its strobe.
While a sweep is in progress, records for a symbol later than the next one
wait with ``cp_ready`` low. The uplink bus has a fixed latency of
three ul_clk cycles and no backpressure.
