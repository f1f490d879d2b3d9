===============================
Broomedge-BPM integration notes
===============================

1 Block
=======

Broomedge-BPM is one slice of the downlink beam and PRB mapper. The baseband
chip holds 32 slices, each a flat ASAP7 block of 282.96 x 237.60 um with ten
SRAM macros. One layout is signed off at two speed grades, with clk_core at
1105.92 MHz or 1228.8 MHz (section 3.1). U-plane beats and a C-plane stream
enter on the west edge, egress words leave for the IFFT on the east edge,
and an unrelated 288-bit uplink bus passes from the north edge to the south
edge through a strip of about 30 um at the west end. Function, registers and
every outcome at the ports are given in the Broomedge-BPM block
specification and the Broomedge-BPM interface specification. Figures
measured by a sign-off run are collected in section 9, which names the run
of each.

2 Ports
=======

2.1 Pins and sides
------------------

The 1,129 signal pins are grouped by side as listed below, with positions in
um from the die's lower left corner.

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
| west  | ``cp_`` group and          | 89    | M4     | y 110.3 to 118.8               |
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

Buses lie in bit order, bit 0 at the west end on the north and south edges
and at the south end on the west and east edges. Output bit i of the
pass-through lies 1.25 um east of its input bit i. The pin order file of the
hand-off views (section 7) gives every pin. The chip routes no signal across
the block, whose abstract obstructs every metal layer.

2.2 Interfaces and budgets
--------------------------

The ports are listed below by interface with their clock and budgets. An
input budget is the latest time after the clock edge at which the input may
reach the pin, and an output budget is the time before the next edge of the
same clock at which the neighbour needs the output. Both count from the mean
clock arrival at the block's registers of that clock. Every minimum is 0 ns,
so an input may change at the clock edge and no earlier, and an output
changes no earlier than the edge. The constraints take every input as
driven by a BUFx2_ASAP7_75t_R and every port as loaded with 4 fF.

=======================  ===============================================  ===========  =========  ==========
Interface                Ports                                            Clock        In (ns)    Out (ns)
=======================  ===============================================  ===========  =========  ==========
U-plane, west            ``up_valid``, ``up_data[127:0]``, ``up_sop``,    clk_half     0.810
                         ``up_eop``, ``up_layer[1:0]``,
                         ``up_section[11:0]``, ``up_symbol[3:0]``
U-plane, west            ``up_ready``                                     clk_half                0.720
C-plane, west            ``cp_valid``, ``cp_data[63:0]``, ``cp_sop``,     clk_quarter  1.45
                         ``cp_eop``
C-plane, west            ``cp_ready``, ``cp_drop_count[15:0]``,           clk_quarter             1.45
                         ``cp_error[3:0]``
egress, east             ``eg_ready``, ``eg_strobe``, ``eg_symbol[3:0]``  clk_quarter  1.63
egress, east             ``eg_valid``, ``eg_data[255:0]``                 clk_quarter             1.81
uplink, north            ``ul_in_valid``, ``ul_in_data[287:0]``           ul_clk       0.905
uplink, south            ``ul_out_valid``, ``ul_out_data[287:0]``         ul_clk                  0.905
phases, west and east    ``up_phase``, ``cp_phase``, ``eg_phase``         clk_core                0.452
reset, north             ``rst_n``                                        clk_core     0.452
reset, north             ``ul_rst_n``                                     none
test, west               ``scan_in[19:0]``                                scan_clk     2.0
test, west               ``scan_out[19:0]``                               scan_clk                2.0
test, west               ``scan_mode``, ``scan_en``                       static
=======================  ===============================================  ===========  =========  ==========

The budgets of the functional mode hold in the mode ``func``. In the mode
``shift`` every port but ``scan_mode`` and ``scan_en`` is timed at 2.0 ns in
and out against scan_clk, and those two are held at 1 by case analysis, so
their changes are not timed (section 6). ``ul_rst_n`` is asynchronous, and
its wire inside the block is bounded to one ul_clk period.

clk_half and clk_quarter are not ports. Their ports are timed against the
block's own divided clocks, so a neighbour must launch and capture them on
the same clk_core edges as the block, which section 3 describes.

2.3 Phase outputs
-----------------

``up_phase`` is high in the clk_core cycle that ends on a rising edge of
clk_half, and ``cp_phase`` and ``eg_phase`` are high in the clk_core cycle
that ends on a rising edge of clk_quarter. ``cp_phase`` and ``eg_phase`` are
equal. Each is a clk_core register output of its own, placed at its own
edge of the die. A neighbour can use them to enable clk_core registers on
the divided-clock edges, or to check that its own divider runs in the
block's phase.

2.4 Neighbours
--------------

The budgets assume the neighbours described here. The IFFT samples
``eg_data`` and ``eg_valid`` on the same clk_quarter edge as the block. An
IFFT clocked one core edge later would leave a margin of 0.904 - 1.81 ns,
which is negative. The IFFT gives one strobe of one clk_quarter cycle a
symbol, with the running symbol number on ``eg_symbol``, and may hold
``eg_ready`` low for about 3,300 clk_quarter cycles a symbol before the next
strobe overruns the sweep. The U-plane source sends the beats of a symbol
after the strobe of the symbol before it. The C-plane source ends the records
and weights of a symbol at least 64 clk_quarter cycles before its strobe.
While a sweep is in progress, records for a symbol later than the next one
wait with ``cp_ready`` low. The uplink bus has a fixed latency of three
ul_clk cycles and no backpressure.

3 Clocks
========

3.1 Clocks the chip supplies
----------------------------

The chip supplies the three clocks listed below. The constraints define each
with a 50 percent duty cycle and the uncertainties given, and the block was
signed off with them. A chip clock whose jitter the uncertainty does not
cover needs the block timed again.

============  ===========  ===========  ==================  =====  ======================================
Pin           Frequency    Period (ns)  Setup / hold (ps)   Mode   Source and requirement
============  ===========  ===========  ==================  =====  ======================================
``clk_core``  1105.92 MHz  0.90422      27 / 10             func   radio-unit PLL (9 x 122.88 MHz), the
                                                                   reference for the block and for every
                                                                   neighbour on a divided clock
``ul_clk``    552.96 MHz   1.80845      54 / 10             func   uplink block's clock tree, asynchronous
                                                                   to clk_core, with no path to the mapper
``scan_clk``  200 MHz      5.0          150 / 10            shift  test controller, the only clock in
                                                                   shift, may be stopped in func
============  ===========  ===========  ==================  =====  ======================================

From release 1.3 the block is also signed off at a faster speed grade, with
clk_core at 1228.8 MHz (10 x 122.88 MHz) for a chip that takes the block as
a drop-in. The grades use the same layout, pins and views but for the
Liberty views and the stand-alone SDCs, which are listed below. Only the
periods of clk_core and the divided clocks change. Every uncertainty and
port budget of this document keeps its value in ps, and ul_clk and scan_clk
are the same at both grades.

============  ===========  ===========  ===========  =================================  =============================
Grade         clk_core     clk_half     clk_quarter  Liberty views                      Stand-alone functional SDC
              period (ns)  period (ns)  period (ns)
============  ===========  ===========  ===========  =================================  =============================
1105.92 MHz   0.90422      1.80845      3.6169       ``bpm_ss.lib``, ``bpm_tt.lib``,    ``bpm_func_ss.sdc``,
                                                     ``bpm_ff.lib``                     ``bpm_func_ff.sdc``
1228.8 MHz    0.81380      1.62760      3.25520      ``bpm_1228_ss.lib``,               ``bpm_func_1228_ss.sdc``,
                                                     ``bpm_1228_tt.lib``,               ``bpm_func_1228_ff.sdc``
                                                     ``bpm_1228_ff.lib``
============  ===========  ===========  ===========  =================================  =============================

The block's sign-off constraints of the two grades are
``constraints/bpm_func.sdc`` and ``constraints/bpm_func_1228.sdc``, and both
share the shift constraints. The multicycles of section 3.3 hold at both
grades, with T the grade's clk_core period.

3.2 Clocks the block derives
----------------------------

clk_core enters at the north edge above the clock root at the centre of the
die and passes a test clock mux, which selects scan_clk while ``scan_mode``
is high. The mux output feeds three matched clock gates side by side. The
core gate drives every clk_core register, and the half and quarter gates give
clk_half (552.96 MHz) and clk_quarter (276.48 MHz). A two-bit counter on the
mux output enables the half gate in every second and the quarter gate in
every fourth core cycle. The generated clocks are defined on the gate
outputs with ``-edges {1 2 5}`` and ``{1 2 9}`` on clk_core, so each rises
on a clk_core rising edge and stays high for half a core period. ul_clk has
its own test clock mux and tree.

The counter runs through reset and is realigned at the release of
``rst_n``, so clk_half and clk_quarter rise on the second clk_core edge after
the first edge that samples ``rst_n`` high, and on every second and fourth
edge after that. This is shown on the RTL and the netlists in the
Broomedge-BPM divider simulations. The phase outputs of section 2.3 follow
the same edges. A neighbour on a divided clock therefore runs from clk_core
in one of two ways. It has its own divider, released by the same ``rst_n``
edge as the slices, or it enables clk_core registers from a phase output.

Clock insertion from the clk_core pin is limited to 350 ps for clk_core and
420 ps for the divided clocks, and from the ul_clk pin to 350 ps for ul_clk.
The measured values are given in section 9. The port budgets count from the
mean clock arrival at the block's registers, so the chip balances the
neighbours' trees to those values.

3.3 Divided-clock ports in the Liberty view
-------------------------------------------

The Liberty views relate every arc of a U-plane, C-plane or egress port to
the ``clk_core`` pin, because the divided clocks are made inside the block.
A timer that reads them sees a path from a neighbour's register to a
clk_core endpoint and checks setup one core period after the launch. The
block's registers on these ports load only on divided-clock edges, which
come two (clk_half) or four (clk_quarter) core periods apart, so the chip
must apply a multicycle to every such port. From the clock definitions,
with T = 0.90422 ns and clk_core rising at 0, clk_half rises at master edges
1 and 5 (0 and 2T) and clk_quarter at edges 1 and 9 (0 and 4T). A port on
clk_half therefore has setup over N = 2 core periods and a port on
clk_quarter over N = 4. A setup multicycle of N moves the default hold check
to the core edge N - 1 periods after the launch, while the data in fact
changes only on the next divided edge. A hold multicycle of N - 1 returns the
hold check to the launching edge.

The multicycles are listed below. Inputs are captured by clk_core in the
view, so their multiplier counts capture periods (``-end``). Outputs are
launched by clk_core in the view, so theirs counts launch periods
(``-start``). Both count clk_core periods.

===========================  ==================================  ===========  =====  ====  ======
Port group                   Ports                               Clock        Setup  Hold  Option
===========================  ==================================  ===========  =====  ====  ======
U-plane inputs               ``up_valid``, ``up_data``,          clk_half     2      1     -end
                             ``up_sop``, ``up_eop``,
                             ``up_layer``, ``up_section``,
                             ``up_symbol``
U-plane output               ``up_ready``                        clk_half     2      1     -start
C-plane inputs               ``cp_valid``, ``cp_data``,          clk_quarter  4      3     -end
                             ``cp_sop``, ``cp_eop``
C-plane outputs              ``cp_ready``, ``cp_drop_count``,    clk_quarter  4      3     -start
                             ``cp_error``
egress inputs                ``eg_ready``, ``eg_strobe``,        clk_quarter  4      3     -end
                             ``eg_symbol``
egress outputs               ``eg_valid``, ``eg_data``           clk_quarter  4      3     -start
===========================  ==================================  ===========  =====  ====  ======

The reason is the same for every row. The block's port registers are
clocked by clk_half or clk_quarter, which rise only on every second or
fourth clk_core edge, so the next edge that can capture or launch is N core
periods after the last. The multicycles hold only if the neighbour's
registers on these ports also load on those edges alone, which the two ways
of section 3.2 give. The phase outputs, ``rst_n`` and the uplink ports keep a
single cycle, and the multicycle lines must not reach them.

The lines below apply these multicycles to a slice instance named
``slice_0`` in a chip-level constraint file. The phase outputs share the
prefixes of their interfaces, so the output lists name their ports.

.. code-block:: tcl

   # Divided-clock ports of slice_0, timed from its Liberty view

   # U-plane on clk_half: two core periods, hold on the launching edge
   set uplane_inputs {slice_0/up_valid slice_0/up_data[*] slice_0/up_sop slice_0/up_eop
                      slice_0/up_layer[*] slice_0/up_section[*] slice_0/up_symbol[*]}
   set_multicycle_path 2 -setup -end   -to      [get_pins $uplane_inputs]
   set_multicycle_path 1 -hold  -end   -to      [get_pins $uplane_inputs]
   set_multicycle_path 2 -setup -start -through [get_pins slice_0/up_ready]
   set_multicycle_path 1 -hold  -start -through [get_pins slice_0/up_ready]

   # C-plane, configuration and egress on clk_quarter: four core periods
   set quarter_inputs  {slice_0/cp_valid slice_0/cp_data[*] slice_0/cp_sop slice_0/cp_eop
                        slice_0/eg_ready slice_0/eg_strobe slice_0/eg_symbol[*]}
   set quarter_outputs {slice_0/cp_ready slice_0/cp_drop_count[*] slice_0/cp_error[*]
                        slice_0/eg_valid slice_0/eg_data[*]}
   set_multicycle_path 4 -setup -end   -to      [get_pins $quarter_inputs]
   set_multicycle_path 3 -hold  -end   -to      [get_pins $quarter_inputs]
   set_multicycle_path 4 -setup -start -through [get_pins $quarter_outputs]
   set_multicycle_path 3 -hold  -start -through [get_pins $quarter_outputs]

These lines were tried in the open timer on a small test netlist with one
slice, taken from the Liberty view of an earlier layout, and one register on
each divided clock. Setup was then checked two and four core periods after
the launch and hold on the launching edge, for inputs and outputs alike. For
an output, that timer reports the launch on a core edge and the capture N
core periods later, at a time that need not be a divided-clock edge. The
separation is what counts. The lines have not been checked in a chip-level
run.

4 Resets
========

4.1 Reset inputs
----------------

The two resets act independently and may overlap in any order. They are
listed below.

+--------------+--------------+-------------------------+-------------------------------------------+
| Reset        | Timing       | Minimum length          | Clears                                    |
+==============+==============+=========================+===========================================+
| ``rst_n``    | synchronous  | low at 8 consecutive    | the mapper: section table, U-plane and    |
|              | to           | clk_core rising edges   | stream pipelines, sweep, remembered       |
|              | clk_core,    |                         | strobe, expected symbol, weight cache,    |
|              | active low,  |                         | egress FIFO, registers and status. The    |
|              | 0.452 ns     |                         | grids are cleared after the release. The  |
|              | budget       |                         | weight store keeps its contents, and the  |
|              |              |                         | pass-through is not affected.             |
+--------------+--------------+-------------------------+-------------------------------------------+
| ``ul_rst_n`` | asynchronous | low for 4 ul_clk        | the valid stages of the pass-through. Its |
|              | active low   | cycles, with ul_clk     | data registers are not reset, and the     |
|              |              | running                 | mapper is not affected.                   |
+--------------+--------------+-------------------------+-------------------------------------------+

``rst_n`` is registered twice on clk_core inside the block. Eight core
cycles hold exactly two clk_quarter edges, which are needed to load the
quarter reset register and then reset every quarter register, and the half
domain is reset in the same window. ``ul_rst_n`` passes a two-flip-flop
synchronizer, and its four cycles are two for the synchronizer, one to clear
the valid stages and one for the synchronizer's uncertainty. Both clocks must
run while their reset is low. The block needs both resets after power-up,
because no output is defined before them.

``rst_n`` must be released on one clk_core edge at all 32 slices and at
every neighbour that keeps its own divider, so that all divided clocks share
one phase.

4.2 Ports during and after reset
--------------------------------

``rst_n`` is sampled by clk_core. R is the first clk_core rising edge that
samples it low, F the first that samples it high again, and E2 the second
clk_core rising edge after F. The divided clocks keep running during reset
and rise at E2 after it. The divided period that ends at E2 can be as short
as one core period, and it carries no data. What each port shows is listed
below. No port accepts a transfer while the logic behind it is in reset.

+------------------------+---------------------------------+-----------------------------------+
| Port                   | During ``rst_n``                | After the release                 |
+========================+=================================+===================================+
| ``up_ready``           | low from the third clk_half     | low until the grid clear is done  |
|                        | rising edge after R at the      | (256 clk_half cycles from E2) and |
|                        | latest                          | the first strobe has been sampled |
+------------------------+---------------------------------+-----------------------------------+
| ``cp_ready``           | low from the third clk_quarter  | high in the clk_quarter cycle     |
|                        | rising edge after R at the      | that starts at E2                 |
|                        | latest                          |                                   |
+------------------------+---------------------------------+-----------------------------------+
| ``eg_valid``           | low from the third clk_quarter  | low until the first word of the   |
|                        | rising edge after R at the      | first sweep                       |
|                        | latest                          |                                   |
+------------------------+---------------------------------+-----------------------------------+
| ``eg_data``            | holds its last word, as it is   | changes with the first word, and  |
|                        | not reset                       | is undefined until then after     |
|                        |                                 | power-up                          |
+------------------------+---------------------------------+-----------------------------------+
| ``cp_drop_count``,     | zero from the edge at which     | zero until a new event            |
| ``cp_error``           | ``cp_ready`` falls              |                                   |
+------------------------+---------------------------------+-----------------------------------+
| ``eg_strobe``          | ignored from the edge at which  | sampled from the clk_quarter      |
|                        | ``cp_ready`` falls              | rising edge after E2              |
+------------------------+---------------------------------+-----------------------------------+
| ``up_phase``,          | keep toggling with the free-    | high in the core cycle that ends  |
| ``cp_phase``,          | running divider, in the phase   | at E2, then before every divided  |
| ``eg_phase``           | it had before the reset         | edge                              |
+------------------------+---------------------------------+-----------------------------------+
| ``ul_out_valid``,      | not affected by ``rst_n``       | not affected                      |
| ``ul_out_data``        |                                 |                                   |
+------------------------+---------------------------------+-----------------------------------+
| ``scan_out``           | low while ``scan_en`` is low    | low while ``scan_en`` is low      |
+------------------------+---------------------------------+-----------------------------------+

``ul_rst_n`` drives ``ul_out_valid`` low from the fourth ul_clk rising edge
after it falls at the latest, and words sampled from the fourth ul_clk
rising edge after it rises pass normally. ``ul_out_data`` holds the last
valid word, and is undefined until the first valid word has passed after
power-up. After ``ul_rst_n`` it may instead hold a word that was in the second
stage when the reset took effect, which never leaves with ``ul_out_valid``
high, until the next valid word passes. The mapper's ports are not affected by
``ul_rst_n``.

A transfer at the edge at which a port's ready signal falls is lost, and so
is every transfer accepted before it whose effect has not yet reached the
grid, the section table, the registers or the egress. Egress words still
buffered when ``eg_valid`` falls are lost, so the IFFT sees fewer than 3,276
words of that symbol. A weight packet is written within 8 clk_quarter cycles
of its last word, and a reset in that time may lose it, but the beam never
holds a mix of two vectors. The interface specification, section 12, gives
these rules in full.

4.3 Start-up
------------

The start-up sequence is as follows.

1. Start clk_core and ul_clk, with ``scan_mode`` and ``scan_en`` low.
2. Hold ``rst_n`` low for at least 8 clk_core cycles and ``ul_rst_n`` low
   for at least 4 ul_clk cycles.
3. Release ``rst_n`` on one clk_core edge at all 32 slices. Release
   ``ul_rst_n`` at any time.
4. Send C-plane from the clk_quarter cycle that starts at E2. The grids are
   cleared within 256 clk_half cycles (0.46 us). The weight store holds
   random data after power-up and keeps its contents through ``rst_n``, so
   every beam must be written before a section uses it.
5. Give the first strobe. Its sweep may miss the latency bound of 12
   clk_quarter cycles, and the U-plane is accepted after it.

5 Power
=======

The block has one supply pair, VDD and VSS, at 0.70 V nominal, with no power
domains. The grid layers are listed below. The rails, straps and the M8 mesh
are the block's own, and the M9 straps are its supply pins.

=====  ==========  ===================  ==============================================
Layer  Direction   Width / pitch (um)   Use
=====  ==========  ===================  ==============================================
M1     horizontal  0.018 / 0.54         rails along every row
M2     horizontal  0.018 / 0.54         rails over the M1 rails
M5     vertical    0.12 / 10.8          straps over cells and over every macro, joining
                                        the macros' M4 supply pins
M6     horizontal  0.288 / 10.8         straps tying the M5 straps across
M7     vertical    0.544 / 21.6         straps carrying the mesh
M8     horizontal  1.6 / 21.6           mesh
M9     vertical    1.6 / 21.6           mesh and supply pins, over the whole core height
=====  ==========  ===================  ==============================================

The straps of one net are 21.6 um apart, and the abstract gives every M9
strap as a pin shape. The chip's grid must join every M9 strap of both nets.
Its own M8 and M9 wires must stay off the block, because the abstract
obstructs both layers over it.

The static IR limit is 3 percent of the supply (21 mV) on each rail, and it
covers the drop from the chip's supply to every cell of the block. The
sign-off IR check feeds each net over the block's M9 pins, so its figure is
the block's own share. Whatever the block uses is no longer available to the
chip's grid, package and supply up to those pins, whose drop adds to it. The
block's drop on its worse rail, the share left to the chip and the current
that the chip's grid must carry are given in section 9. The drop is an
estimate, because it rests on the macros' stated power (4.0 mW per grid
macro and 1.5 mW per weight macro at full activity) and on typical-only SRAM
views.

6 Scan
======

The block has full scan in 20 chains. The scan settings are listed below.

=====================  =============================================================
Item                   Setting
=====================  =============================================================
chains                 20, from ``scan_in[i]`` to ``scan_out[i]``, each in one clock
                       domain, with no lock-up latches
flip-flops             SDFHx1, whose only output is inverted, so every chain inverts
                       along its length
shift clock            ``scan_clk``, 200 MHz (5.0 ns), the only clock in shift, on
                       every tree of the block
shift mode             ``scan_mode`` = 1, ``scan_en`` = 1
functional mode        ``scan_mode`` = 0, ``scan_en`` = 0, ``scan_in`` ignored,
                       ``scan_out`` low
port budgets, shift    2.0 ns in and out against scan_clk, minimum 0
chain ends             an AND gate with ``scan_en`` beside each ``scan_in`` and
                       ``scan_out`` pin
=====================  =============================================================

The chain lengths are given in section 9. The chain order is traced from the
netlist, and no separate chain description or test pattern is part of the
hand-off. Only shift is a signed-off mode. A capture cycle (``scan_mode`` = 1,
``scan_en`` = 0) is not constrained, and neither is the change of
``scan_en`` between shift and capture, so the chip's test timing must cover
both. ``scan_mode`` is static and must stay low in functional operation.
From release 1.1, ``scan_en`` is also the test enable of the 277 inferred
clock gates, which pass scan_clk while it is high. In a capture cycle those
gates follow their functional enables.

7 Hand-off views
================

The hand-off views are those of the block's final layout (its ECO stage),
which ``make views`` builds into ``build/bpm/views/``. It runs the flow first
where the database is missing or out of date. From release 1.3 the one
layout serves both speed grades, and only the Liberty views and the
functional SDCs come in one set for each grade. The views and their uses are
listed below.

===================  ==========================  ==========================================================
View                 File                        Use and content
===================  ==========================  ==========================================================
GDS                  ``bpm.gds``                 chip stream-out and DRC. The whole layout with the standard
                                                 cells merged, each SRAM an empty cell because the kit has
                                                 no layout of it
LEF                  ``bpm.lef``                 chip floorplan and routing. Outline, signal pins, VDD and
                                                 VSS on the M9 straps, obstruction of M1 to M9
Liberty              ``bpm_ss.lib``,             chip timing with the block as one cell, functional mode,
                     ``bpm_tt.lib``,             at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
                     ``bpm_ff.lib``,             0 C). The ``bpm_1228_`` views are those of the 1228.8 MHz
                     ``bpm_1228_ss.lib``,        grade
                     ``bpm_1228_tt.lib``,
                     ``bpm_1228_ff.lib``
logical netlist      ``bpm.v``                   chip simulation, equivalence and flat timing. Verilog of
                                                 the final layout with the scan chains stitched, without
                                                 taps, fill and decaps
physical netlist     ``bpm_physical.v``          chip LVS. The same netlist with the tap, fill and decap
                                                 cells kept
SPEF                 ``bpm_ss.spef``,            parasitics of the final layout, with ``bpm.v`` for flat
                     ``bpm_ff.spef``             chip timing
SDC                  ``bpm_func_ss.sdc``,        stand-alone constraints of each mode and corner, for
                     ``bpm_func_ff.sdc``,        ``bpm.v`` with the SPEF of the same corner. The
                     ``bpm_func_1228_ss.sdc``,   ``func_1228`` files are the functional mode of the
                     ``bpm_func_1228_ff.sdc``,   1228.8 MHz grade
                     ``bpm_shift_ss.sdc``,
                     ``bpm_shift_ff.sdc``
pin order            ``bpm_pins.csv``            every signal pin with its side, layer and position
===================  ==========================  ==========================================================

Each Liberty view is written with its own corner loaded alone, from the
functional constraints without the port driving cells. Its setup and hold
checks include the 5 percent OCV derate, and its delays do not. The scan
ports have no arcs, because the views are of the functional mode. The arcs
refer to the ``clk_core`` and ``ul_clk`` pins only, so the divided-clock
ports need the multicycles of section 3.3.

The SDC files are written by the timer's ``write_sdc`` from the final
netlist with the sign-off constraints of the mode and the SPEF of the corner
loaded. Every port delay is therefore a plain number against its clock port,
and no file is read from outside. Port delays count from the clock arrival
at the registers behind each port, which differs between corners, so there
is one file for each mode and corner. The files still name the two divider
gate outputs, where the divided clocks are generated, and the registers of
the grid-read multicycle, so they serve ``bpm.v`` with its SPEF for flat
chip timing and not the Liberty view. The constraints in ``constraints/``
remain the block's sign-off constraints and are not handed off.

``make check-handoff-sdc`` times ``bpm.v`` with the SPEF of each corner,
once with the sign-off SDC and once with the stand-alone file, each in a
session of its own, and compares the slack at every endpoint and input.
The results on the base's record layout (run 36) are given below in ps.

=============  ==================  ==================  ===========================
Mode and       Worst setup,        Worst hold,         Endpoints and inputs
corner         both files          both files          compared, largest change
=============  ==================  ==================  ===========================
func, SS       +146.1              +28.5               35,576, 0.0005 ps
func, FF       +321.6              +10.1               35,576, 0.0004 ps
func_1228, SS  +55.6               +28.5               35,576, 0.0005 ps
func_1228, FF  +231.1              +10.1               35,576, 0.0002 ps
shift, SS      +2531.1             +34.1               35,574, 0.0002 ps
shift, FF      +2663.0             +10.4               35,574, 0.0002 ps
=============  ==================  ==================  ===========================

No object was left unmatched by either file. In shift mode 31,659
endpoints are unconstrained under both files, because scan enable holds
every functional D input off. In functional mode one endpoint is
unconstrained under both, the D pin of the first ``ul_rst_n`` synchronizer
stage. A 5 ps change of the ``rst_n`` input delay
in a copy of ``bpm_func_ss.sdc`` fails the comparison
(``make check-handoff-sdc-fault``).

The abstract, the SS and FF Liberty views of each grade and the pin order
are also committed in ``views/``. Each begins with a line that names its
generator, ``make release-views`` copies them from a rebuilt
``build/bpm/views/``, and the sign-off holds each equal to the rebuilt file.

The pin order file begins with two comment lines, which name the script and
the database that wrote it, and a header row. Pins run clockwise from the
north-west corner, with the centre of each pin shape in um.

8 What the views leave out
==========================

Each view leaves out or estimates what is listed below.

=================  ==================================================================
View               Left out or estimated
=================  ==================================================================
every view         The SRAM views are typical only and are derated by 10 percent at
                   every corner, so paths through the macros, the power and the IR
                   drop are estimates.
GDS                The SRAMs are empty cells, so chip DRC and LVS must treat them as
                   black boxes.
GDS                The sign-off DRC deck judges a sample of the die's windows in each
                   run (section 9), not the whole die.
Liberty            The divided-clock ports are timed against clk_core (section 3.3).
                   There are no scan arcs and no shift-mode view.
Liberty, SPEF      The kit has one set of RC rules, so the two SPEF files hold the
                   same extraction, and the TT view is timed with it too.
logical netlist    Taps, fill and decaps are left out, so it cannot serve LVS.
                   ``bpm_physical.v`` keeps them.
SDC                Only ``func`` and ``shift`` are constrained. Capture and the change
                   of ``scan_en`` are not.
power, IR          Figures come from the workload run of the testbench at the
                   sign-off's typical corner, with the macros' stated power.
=================  ==================================================================

9 Measured figures
==================

The figures below were measured on the release 1.3 layout; release 1.5's
are in section 15.2. Each names the run that made it (records in ``runs/``): run 24 is the record run of release
1.3 on a clean clone, which judged the one layout under both configurations.
The clock, area and layout figures are the same at both grades; timing,
power and IR drop are given for each. The computed rows follow from the
rows above them.

=======================================  =========================  =========================  ======================
Figure                                   1105.92 MHz                1228.8 MHz                 Run
=======================================  =========================  =========================  ======================
worst setup slack, both modes, SS        +173.8 ps                  +83.4 ps                   runs/024
worst hold slack, both modes, SS and FF  +4.0 ps                    +4.0 ps                    runs/024
insertion at SS, clk_core                331.2 ps                   same layout                runs/024
insertion at SS, clk_half                336.9 ps                   same layout                runs/024
insertion at SS, clk_quarter             338.0 ps                   same layout                runs/024
insertion at SS, ul_clk                  263.3 ps                   same layout                runs/024
skew at crossing registers, clk_core     19.8 ps (clk_half),        same layout                runs/024
to the divided clocks, SS                20.6 ps (clk_quarter)
skew within clk_half, macros included    53.7 ps                    same layout                runs/024
power on the workload                    68.4 mW, of which the      75.7 mW                    runs/024
                                         macros take 49.7 mW
supply current at 0.70 V                 about 98 mA                about 108 mA               computed
static IR drop, worse rail, from the     1.36 percent (9.5 mV)      1.51 percent (10.6 mV)     runs/024
M9 pins
IR drop left to the chip's levels        1.64 percent               1.49 percent               computed from 3 percent
placed instances without taps or fill    61,423, 1,196 of them      same layout                runs/024
                                         spare cells
DRC windows judged in one run            140 of 696                 140 of 696                 runs/024
scan chains                              20 of 442 to 873           same layout                runs/024
                                         flip-flops
strobe to first egress word              8 clk_quarter cycles       8 clk_quarter cycles       runs/024, workload
symbol egress, first to last word        6,551 clk_quarter cycles   6,551 clk_quarter cycles   runs/024, workload
=======================================  =========================  =========================  ======================


10 Changes in release 1.1
=========================

Release 1.1 gates the clocks of register banks that load on an enable and
takes out the hold and repair cells that the flow had left in excess. The
function at the ports, the outline, the macros' places, the supply grid and
the set of hand-off views are those of release 1.0. The changes that the
chip sees are listed below, release 1.0 from run 13 and release 1.1 from
run 16.

======================================  ======================  ======================
Item                                    Release 1.0             Release 1.1
======================================  ======================  ======================
pins and LEF abstract                   release 1.0             unchanged, equal byte
                                                                for byte
SS and FF Liberty views                 release 1.0             renewed from the new
                                                                layout
insertion at SS, clk_core               319.8 ps                331.7 ps
power on the workload                   72.9 mW                 68.1 mW
supply current at 0.70 V                about 104 mA            about 97 mA
static IR drop, worse rail              1.33 percent (9.3 mV)   1.47 percent (10.3 mV)
IR drop left to the chip's levels       1.67 percent            1.53 percent
scan chain order                        release 1.0             regrouped by clock leaf
======================================  ======================  ======================

The pins are placed from the pin table of release 1.0, so the chip's
floorplan and routing to the block stand. The Liberty views carry new port
arcs, because the clock tree now runs through the gates, and the chip's
timing must be run again with them. The block draws less power but takes a
larger share of the IR budget. The cause of the higher drop was not
analysed, and the drop stays an estimate on the macros' stated power. Test
patterns must be made
again from the release 1.1 netlist, because the order of the flip-flops
along each chain changed.


11 Changes in release 1.2
=========================

Release 1.2 holds spare cells in its base layers and adds one function by a
metal-only change order on that base. Bit 0 of ``cp_error`` is renamed strobe
fault and is also set by a strobe whose symbol is not the previous strobe's
plus one, modulo 16 (interface document, sections 7 and 10). The ports, the
outline, the macros' places, the supply grid and the set of hand-off views
are those of release 1.1. The changes that the chip sees are listed below,
release 1.1 from run 16 and release 1.2 from run 20.

======================================  ======================  ======================
Item                                    Release 1.1             Release 1.2
======================================  ======================  ======================
``cp_error`` bit 0                      strobe overrun          strobe fault: overrun
                                                                or out-of-sequence
                                                                strobe
pins and LEF abstract                   release 1.0             unchanged; the LEF
                                                                differs only in its
                                                                generated first line
SS and FF Liberty views                 release 1.1             renewed from the new
                                                                layout
power on the workload                   68.1 mW                 68.5 mW
supply current at 0.70 V                about 97 mA             about 98 mA
static IR drop, worse rail              1.47 percent (10.3 mV)  1.51 percent (10.6 mV)
IR drop left to the chip's levels       1.53 percent            1.49 percent
scan chains                             20 of 434 to 869        20 of 442 to 873
                                        flip-flops              flip-flops, 104 of
                                                                them spare
======================================  ======================  ======================

A system that sends strobes with a gap in the symbol count, or that starts
the count at an arbitrary symbol after each reset, sees bit 0 set where
release 1.1 left it clear. The first strobe after a reset never sets it.
Scan shift loads the register that holds the previous strobe's symbol, so
``rst_n`` must be asserted after a scan test and before the first strobe.
The spare flip-flops sit on the chains of their clock domains, so the chain
lengths and the order along each chain changed, and test patterns must be
made again from the release 1.2 netlist. The Liberty views carry new port
arcs from the new tree, and the chip's timing must be run again with them.


12 Changes in release 1.3
=========================

Release 1.3 is a new full set of masks. The strobe fault of release 1.2 is
now in the RTL and so in the base layers, with the same outcomes at the
ports (interface document, sections 7 and 10). The die, pins, pin order,
supply grid and LEF abstract are those of release 1.2, and the block is
signed off at 1105.92 MHz and at 1228.8 MHz from one layout (section 3.1).
The changes that the chip sees are listed below.

======================================  ======================  ======================
Item                                    Release 1.2             Release 1.3
======================================  ======================  ======================
strobe fault                            metal-only change       in the base layers
                                        order on the base
speed grades                            1105.92 MHz             1105.92 MHz and
                                                                1228.8 MHz
Liberty views                           ``bpm_ss.lib``,         renewed, and the
                                        ``bpm_ff.lib``          ``bpm_1228_`` views
                                                                added
stand-alone functional SDC              ``bpm_func_*.sdc``      renewed, and the
                                                                ``bpm_func_1228_*.sdc``
                                                                files added
spare cells                             one module used         all unused
======================================  ======================  ======================

The layout is placed and routed again. Release 1.3 keeps 20 chains of 442
to 873 flip-flops: six clk_core chains of 747 or 748, seven clk_quarter
chains of 864 or 865, five clk_half chains of 872 or 873 and two ul_clk
chains of 442 and 443 (the scan stage's log of the release layout). Against
release 1.2, chains 1 and 4 (clk_core) are one flip-flop shorter and chains 7
and 11 (clk_quarter) one longer, and the flip-flops are placed anew, so test
patterns must be made again from the release 1.3 netlist. The Liberty views carry new port arcs
from the new tree, and the chip's timing must be run again with them at the
grade that the chip uses.

13 Metal-only changes on this base
==================================

The base layers hold spare-cell modules across the core, so that a later fix
can be made in metal alone on the release 1.3 base. Each module holds a
fixed mix of gates, two scan flip-flops on its domain's clock and its tie
cells, as the block specification gives in section 14. Release 1.2 made the
strobe fault in this way, and its change-order stage, patch and sign-off
configuration are kept at its commit (d3fc3a8) as the worked method.

A change is made in the steps below.

1. Find the gate where the change starts from the register or net that the
   fix names, and check that the logic around it is the one expected.
2. Take the nearest spare module that still holds every gate the change
   needs. A spare flip-flop is taken only from a module of its register's
   own clock domain.
3. Cut the nets that the change breaks, connect the taken gates, and reroute
   only the nets that gain, change or lose a pin. No cell is added, removed,
   moved or resized, and fill stays.
4. Freeze the base layers, the pins, the pin order and the outline.
5. Sign off the changed layout with a configuration whose frozen table
   holds those of the base's final DEF, and prove equivalence against the
   synthesized netlist of the patched RTL.

A change that takes a spare flip-flop leaves the chains as they are, because
every spare flip-flop is already stitched in its domain's chain. A change in
metal needs new Liberty views and a new timing run of the chip, but no new
base masks.

14 Square derivative (release 1.4)
==================================

Release 1.4 adds a derivative of the block for a chip that tiles the 32
slices in a square array: the design of release 1.3 in a square tile of
241.92 x 239.76 um (58,003 um2) instead of 282.96 x 237.60 um, signed off at
both speed grades from one layout (``bpm_square`` and ``bpm_square_1228``,
specification, section 17). The RTL, the synthesized netlist, the
testbench, the constraints and every port budget are those of release 1.3,
and the top module stays ``bpm``. ``make OUTLINE=square`` builds it into
``build/bpm_square/``; its committed views are in ``views/square/``.

14.1 Pins
---------

Every pin keeps its side, its layer and its order along its side, so a chip
that abuts the derivative's neighbours by pin order needs no change of net
order. The positions follow the new edges, as listed below, and the
derivative's pin order file (``views/square/bpm_pins.csv``) gives every one.

+-------+----------------------------+--------+------------------------------------------+
| Side  | Pins                       | Layer  | Position against release 1.3             |
+=======+============================+========+==========================================+
| north | ``ul_in_`` group,          | M5     | same x (2.9 to 32.3 um), y on the new    |
|       | ``ul_clk``, ``ul_rst_n``   |        | north edge (239.72 um)                   |
+-------+----------------------------+--------+------------------------------------------+
| north | ``rst_n``, ``clk_core``    | M7     | x 118.928 and 120.976 um, over the new   |
|       |                            |        | die centre                               |
+-------+----------------------------+--------+------------------------------------------+
| south | ``ul_out_`` group          | M5     | unchanged                                |
+-------+----------------------------+--------+------------------------------------------+
| west  | ``cp_``, ``up_`` and       | M4     | y plus 1.056 um, centred on the band     |
|       | ``scan_`` groups           |        |                                          |
+-------+----------------------------+--------+------------------------------------------+
| east  | ``eg_`` group              | M4     | x on the new east edge (241.878 um), y   |
|       |                            |        | plus 1.056 um                            |
+-------+----------------------------+--------+------------------------------------------+

The pass-through pins now run past the 16 um strip over the west part of
the first grid column; the chip sees no difference at its pins.

14.2 What the chip changes
--------------------------

- The tile and its abstract: ``views/square/bpm.lef`` holds the same pins
  with the same directions, uses and layers as ``views/bpm.lef``
  (``make check-lef OUTLINE=square``), at the positions above, and VDD and
  VSS on the derivative's M9 straps. The supply grid has the base's layers,
  widths and pitches, with a strap pair of each layer within 3 um of every
  core edge.
- The timing views: the derivative is placed and routed anew, so its
  Liberty views (``views/square/bpm_ss.lib``, ``bpm_ff.lib`` and the
  ``bpm_1228_`` pair) carry its own port arcs, and the chip's timing must be
  run with them at the grade it uses.
- The GDS, the logical and physical netlists and the SPEF are the
  derivative's own (``make views OUTLINE=square``).
- The constraints are the base's: ``constraints/bpm_func.sdc``,
  ``bpm_func_1228.sdc`` and ``bpm_shift.sdc`` serve both outlines
  unchanged. The stand-alone SDCs that ``make views`` writes resolve the
  port delays against the layout's own clock latencies, so they are written
  for each outline from those same files, and ``make check-handoff-sdc
  OUTLINE=square`` holds them to the sign-off's slack.
- Scan: 20 chains by clock leaf as in the base, ordered again by placement.
  The derivative has six clk_core chains of 747 or 748 flip-flops, seven
  clk_quarter chains of 863 or 864, five clk_half chains of 874 or 875 and
  two ul_clk chains of 442 and 443 (the floorplan check of the placed
  layout). The chains hold other flip-flops in another order than release
  1.3's, so the test patterns must be made again from the derivative's
  netlist; the scan ports and the shift procedure are unchanged.
- Nothing changes at the ports' behaviour, clocks, resets, power pins or
  the metal-only change method of section 13, which applies to the
  derivative's own spare modules (52 modules of 1,196 cells, the worst
  register 31.2 um from its module).

14.3 Measured figures
---------------------

The derivative's figures come from its record run, run 28 (``runs/028``),
which judged its one layout under both configurations on a clean clone;
the release run of release 1.4 (run 29, ``runs/029``) judged the same
layout, byte for byte, under the release bars and gave the same figures.
Release 1.3's are those of section 9 (run 24).

=======================================  ==================  ==================  ==================
Figure                                   Release 1.3         Square, 1105.92     Square, 1228.8
                                                             MHz                 MHz
=======================================  ==================  ==================  ==================
die                                      282.96 x 237.60 um  241.92 x 239.76 um  same layout
worst setup slack, both modes, SS        +173.8 / +83.4 ps   +133.0 ps           +42.6 ps
worst hold slack, both modes, SS and FF  +4.0 ps             +4.4 ps             +4.4 ps
insertion at SS, clk_core / ul_clk       331.2 / 263.3 ps    323.3 / 242.6 ps    same layout
insertion at SS, clk_half / clk_quarter  336.9 / 338.0 ps    331.3 / 326.2 ps    same layout
skew within clk_half, SS                 53.7 ps             62.1 ps             same layout
skew at crossing registers, clk_core to  19.8 / 20.6 ps      24.7 / 19.3 ps      same layout
clk_half / clk_quarter, SS
power on the workload                    68.4 / 75.7 mW      68.7 mW             75.9 mW
static IR drop, worse rail               1.36 / 1.51 %       1.19 %              1.33 %
placed instances without taps or fill    61,423              62,195              same layout
scan chains                              20 of 442 to 873    20 of 442 to 875    same layout
=======================================  ==================  ==================  ==================

Release 1.3's slack, power and IR figures are given for 1105.92 / 1228.8
MHz. Setup is 40.8 ps lower in the derivative, with the combiner in a band
41 um narrower (``runs/028``, section 2).


15 Changes in release 1.5
=========================

Release 1.5 is a new full set of masks for both outlines, the base of
release 1.3 and the square derivative of release 1.4. The RTL and the clock
tree change. The dies, pins, pin order, supply grids, LEF abstracts and
every port budget are those of releases 1.3 and 1.4, and each outline is
signed off at 1105.92 MHz and at 1228.8 MHz from one layout. The changes
that the chip sees are listed below.

======================================  ========================  ========================
Item                                    Releases 1.3 and 1.4      Release 1.5
======================================  ========================  ========================
a U-plane beat of an earlier symbol     could be held as a later  dropped and counted
(d = 8 to 15) taken behind a held       symbol once a sweep       wherever it waits
beat                                    started, holding the      (interface
                                        U-plane                   specification, 9.1)
records taken before a strobe out of    kept until their          discarded at that strobe,
sequence, stored or waiting for a       symbols' sweeps ended,    stored or waiting, but
slot                                    holding the C-plane       for those of the strobed
                                                                  symbol, the previous
                                                                  strobe's and the sweep
                                                                  in progress (7, 9.2)
synthesized netlist                     51,266 cells              52,404 cells
clock tree                              balanced; hold met by     offsets at the 1,024-bit
                                        padding                   crossing, the weight
                                                                  cache and the SRAM
                                                                  clocks (section 15.1)
Liberty views, both grades              release 1.3 (base) and    renewed from each
                                        1.4 (square)              outline's new layout
stand-alone SDCs                        release 1.3 and 1.4       renewed
LEF abstract                            release 1.3 and 1.4       the same pins, layers
                                                                  and places
scan chains                             20 of 442 to 875          20 of 442 to 875, new
                                                                  flip-flop order
======================================  ========================  ========================

Both behaviour changes concern input sequences that earlier releases did not
serve (a stray beat of an old symbol behind a held one, and the records of
the old count after a strobe out of sequence); a chip that never sends them
sees no change at the ports. The Liberty views carry new port arcs from the
new trees, so the chip's timing must be run again with them at the grade
it uses. The flip-flops are placed anew in both outlines, so test patterns
must be made again from each outline's release 1.5 netlist. The scan ports
and the shift procedure are unchanged: the base has six clk_core chains of
748 or 749 flip-flops, seven clk_quarter chains of 864 or 865, five
clk_half chains of 874 or 875 and two ul_clk chains of 442 and 443; the
derivative six clk_core chains of 749 or 750, seven clk_quarter chains of
863 or 864, five clk_half chains of 875 and two ul_clk chains of 442 and
443 (the placement stage's logs of runs 36 and 37).

15.1 Clock offsets
------------------

The block specification, section 18, gives the plan; each offset stays
inside the block.

- The 1,024-bit crossing from the half capture registers (clk_half) to
  the core word register (clk_core): with a mean skew near zero, every
  pair met hold by a few ps at most and the flow padded it. A buffer below
  each capture bank gate delays the capture side as far as clk_half's
  80 ps skew budget at SS allows, and leaves of the word register move onto
  nearby earlier clk_core nets. At sign-off, the word register's clock
  arrives 13.9 ps before the capture registers' on the mean at FF in the
  base (run 36, section 2).
- The weight cache's ``current_vector`` gates take the cell (ICGx1 to
  ICGx3, LVT or SLVT) that brings their registers' clock nearest to 6 ps
  ahead of their ``next_vector`` feeders at FF.
- Each SRAM clock pin is brought ahead of its write registers, aimed at
  34 ps at SS at the tree stage's estimate, by a move onto a nearby net or
  a short branch of its own.

=====================================  ====================  ====================
Offset, at the tree stage's estimate   Base                  Square
=====================================  ====================  ====================
capture delay, mean over 64 gates      16.5 ps at SS,        13.6 ps at SS,
                                       9.8 ps at FF          9.1 ps at FF
clk_half skew at the estimate          67.4 ps               69.1 ps
word leaves moved                      3 of 31, up to 8.8    8 of 26, up to
                                       ps earlier at FF      19.3 ps earlier at
                                                             FF
capture delay kept by the routed trim  56 of 64 gates        25 of 64 gates
SRAM clock leads at SS, routed         -12.6 to 46.1 ps      -0.2 to 54.5 ps
=====================================  ====================  ====================

The port budgets count from the mean clock arrival at the registers behind
each port, which the stand-alone SDCs resolve for each layout and corner
(section 7). The capture offset moves that mean for the clk_half ports
(about 11 ps at SS in the trials of run 32). The stand-alone SDCs and the
Liberty views are written from each layout, so they carry the move and the
chip's timing with them stands; the plan's aim of keeping the reference on
the balanced registers, so that the budgets do not move, was not carried
out.

15.2 Measured figures
---------------------

From the record runs, run 36 (base) and run 37 (square), each of which
judged its outline's one layout under both configurations on a clean clone.
A pair a / b is at 1105.92 / 1228.8 MHz.

=======================================  ==================  ==================
Figure                                   Base                Square
=======================================  ==================  ==================
worst setup slack, both modes, SS        +152.9 / +62.5 ps   +152.4 / +62.0 ps
worst hold slack, both modes, SS and FF  +6.7 ps             +6.7 ps
insertion at SS, clk_core / ul_clk       321.9 / 266.3 ps    335.6 / 248.3 ps
insertion at SS, clk_half / clk_quarter  341.0 / 329.0 ps    342.8 / 339.1 ps
skew within clk_half, SS                 77.9 ps             77.8 ps
skew at crossing registers, clk_core to  45.2 / 23.8 ps      52.2 / 21.9 ps
clk_half / clk_quarter, SS
power on the workload                    69.3 / 76.6 mW      69.6 / 77.0 mW
static IR drop, worse rail               1.37 / 1.53 %       1.27 / 1.42 %
placed instances without taps or fill    60,851              62,380
scan chains                              20 of 442 to 875    20 of 442 to 875
=======================================  ==================  ==================

Skew within clk_half and at the crossing is higher than in releases 1.3
and 1.4 (53.7 and 62.1 ps, 19.8 and 24.7 ps) because the capture offset
spends that budget; both stay within 80 ps.
