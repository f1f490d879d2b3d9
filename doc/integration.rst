===============================
Broomedge-BPM integration notes
===============================

1 Pins and sides
================

The block is a flat rectangle of 282.96 x 237.60 um, wider east to west. Data
enters on the west edge and leaves on the east edge, and the uplink bus passes
from north to south through a strip of about 30 um at the west end. The 1,129
signal pins are grouped by side as listed below (positions in um from the
die's lower left corner).

+-------+----------------------------+-------+--------+--------------------------------+
| Side  | Pins                       | Count | Layer  | Position                       |
+=======+============================+=======+========+================================+
| north | ``ul_in_data``,            | 291   | M5     | x 3.2 to 32.3, over the        |
|       | ``ul_in_valid``,           |       |        | pass-through strip             |
|       | ``ul_clk``, ``ul_rst_n``   |       |        |                                |
+-------+----------------------------+-------+--------+--------------------------------+
| north | ``rst_n``, ``clk_core``    | 2     | M7     | x about 139.4 and 141.5, above |
|       |                            |       |        | the clock root                 |
+-------+----------------------------+-------+--------+--------------------------------+
| south | ``ul_out_data``,           | 289   | M5     | x 4.4 to 32.1, under the strip |
|       | ``ul_out_valid``           |       |        |                                |
+-------+----------------------------+-------+--------+--------------------------------+
| west  | ``cp_`` group and          | 89    | M4     | y 110.4 to 118.8               |
|       | ``cp_phase``               |       |        |                                |
+-------+----------------------------+-------+--------+--------------------------------+
| west  | ``up_`` group and          | 151   | M4     | y 118.9 to 133.3, level with   |
|       | ``up_phase``               |       |        | the middle band                |
+-------+----------------------------+-------+--------+--------------------------------+
| west  | ``scan_clk``,              | 43    | M4     | y 151.5 to 155.5               |
|       | ``scan_en``, ``scan_in``,  |       |        |                                |
|       | ``scan_mode``,             |       |        |                                |
|       | ``scan_out``               |       |        |                                |
+-------+----------------------------+-------+--------+--------------------------------+
| east  | ``eg_`` group and          | 264   | M4     | y 112.9 to 138.2, beside the   |
|       | ``eg_phase``               |       |        | egress FIFO                    |
+-------+----------------------------+-------+--------+--------------------------------+

Pins on the north and south edges use the vertical layer M5 and those on the
west and east edges the horizontal layer M4. Buses lie in bit order, bit 0 at
the west end on the north and south edges and at the south end on the west
and east edges. The output bit i of the pass-through lies 1.25 um east of its
input bit i. The pin file of the hand-off views (section 4) gives every pin.
The chip routes no signal across the block, whose LEF obstructs every metal
layer.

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

``make views`` builds the hand-off views from the final layout into
``build/bpm/views/``, and runs the flow first where the final database is
missing or out of date. The views are listed below.

==========  ==================  ======================================================
View        File                Content
==========  ==================  ======================================================
GDS         ``bpm.gds``         the whole layout with the standard cells merged, each
                                SRAM an empty cell because the kit has no layout of it
LEF         ``bpm.lef``         outline, signal pins, VDD and VSS on the M9 straps,
                                obstruction of M1 to M9 over the block
Liberty     ``bpm_ss.lib``      timing at SS (0.63 V, 100 C) from the final layout and
                                its parasitics
Liberty     ``bpm_tt.lib``      timing at TT (0.70 V, 25 C)
Liberty     ``bpm_ff.lib``      timing at FF (0.77 V, 0 C)
netlist     ``bpm.v``           Verilog of the routed block with the scan chains
                                stitched, without taps and fill
SPEF        ``bpm_ss.spef``     parasitics of the final layout for the slow corner
SPEF        ``bpm_ff.spef``     parasitics of the final layout for the fast corner
SDC, func   ``bpm_func.sdc``    clocks, generated clocks, port budgets and exceptions
                                with their reasons, ``scan_mode`` and ``scan_en`` low
                                by case analysis
SDC, shift  ``bpm_shift.sdc``   scan_clk on every tree, every port at 2.0 ns,
                                ``scan_mode`` and ``scan_en`` high by case analysis
pin order   ``bpm_pins.csv``    every signal pin with its side, layer and position
==========  ==================  ======================================================

Each Liberty view is written with its own corner loaded alone, from the
functional constraints without the port driving cells. Its setup and hold
checks include the 5 percent OCV derate, and its delays do not. The arcs
refer to the ``clk_core`` and ``ul_clk`` pins only, so a port on clk_half or
clk_quarter is timed against clk_core in these views. The chip must give
those paths the multicycle of their clock, two core periods for the ``up_``
ports and four for the ``cp_`` and ``eg_`` ports, with hold on the launching
edge. This follows from the clocking and has not been checked in a chip-level
run. The scan ports have no arcs, because the views are of the functional
mode.

The two SPEF files hold the same extraction, because the kit has one set of
RC rules. The SDC files take their port delays from the mean clock arrival at
the block's registers through the sign-off command's SDC helper, which must be
present where they are read. They name register pins inside the block, so
they serve the netlist with its SPEF and not the Liberty view.

The pin file begins with two comment lines, which name the script and the
database that wrote it, and a header row. Pins run clockwise from the
north-west corner, with the centre of each pin shape in um. The macro views
are typical only and are derated by 10 percent at every corner, so the Liberty
arcs through the macros are estimates.

5 Power
=======

The block has one supply pair, VDD and VSS, at 0.70 V nominal, with no power
domains. The supply pins are the M9 straps, 1.6 um wide, with the straps of
one net 21.6 um apart, and the grid of the chip must join every strap. The ten
macros take 35 mW (50 mA) at full activity, and the whole block takes 72.5 mW
on the workload run (about 104 mA). Static IR drop inside the block is at
most 3 percent (21 mV) on each rail, measured from its M9 pins, and was 10.2
mV (1.46 percent) in the signed-off layout, an estimate because the SRAM views
are typical only. The drop in the chip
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
