=================================
Broomedge-BPM block specification
=================================

1 Design
========

Broomedge-BPM is one slice of the downlink Split-7.2 beam and PRB mapper of a
massive-MIMO O-RAN radio unit. The baseband chip carries 32 slices. A slice
takes one layer group of four layers and produces one antenna group of eight
antenna streams. Four layer groups by eight antenna groups cover 16 layers on
64 antennas. The IFFT front end adds the partial sums of the four slices
that feed one antenna group.

U-plane PRBs enter on the west edge and are placed into four layer grids. Each
grid holds one OFDM symbol of 4,096 subcarriers at 16-bit I and Q. At each IFFT
symbol strobe the sweep reads the grids in subcarrier order and clears them.
The combiner multiplies every layer sample by the beam weight of its PRB for
each antenna and sums over the layers, and the egress sends one 256-bit word
per active subcarrier to the east edge. C-plane section records, beam weights
and register writes arrive on a second stream on the west edge. An unrelated
288-bit uplink bus passes from the north edge to the south edge through three
register stages.

The block is built flat in ASAP7 as the level ``bpm`` with top module ``bpm``
at 1105.92 MHz. It holds about 52,000 standard-cell instances and ten SRAM
macros. The number of complex multiply lanes, ``LANES``, is 4. Ports, packet
formats, registers, the combiner arithmetic and every outcome seen at the
ports are given in the Broomedge-BPM interface specification.

2 Units
=======

The units are listed below. Sizes are standard-cell instances after
synthesis, before scan and repair.

=================  ==============================  ================  ======  ===================================================
Unit               Module                          Clock              Cells  Function
=================  ==============================  ================  ======  ===================================================
Ingress            ``bpm_ingress``                 clk_half           1,500  U-plane skid buffer and framing check
Section parser     ``bpm_parser``                  clk_quarter        2,500  C-plane records, beam weights, register writes
Section table      ``bpm_section_table``           clk_quarter        5,000  32 sections for each of two symbol slots
Scatter            ``bpm_scatter``                 clk_half           4,500  PRB to word mapping, merges, port arbiter
Grid banks         ``bpm_grid_bank`` x4            clk_half           3,000  one layer each, two 256x256 macros, clear
Sweep              ``bpm_sweep``                   clk_core             800  word and subcarrier order, PRB steps, credits
Grid read path     ``bpm_grid_capture``            half and core      3,500  1,024-bit half capture and core word registers
Weight store       ``bpm_weight_store``            clk_quarter        1,500  two 64x256 macros, beam lookup, vector loader
Weight cache       ``bpm_weight_cache``            clk_core           3,000  current and next PRB vectors of four layers
Combiner           ``bpm_combiner``                clk_core          12,000  LANES complex multiply-accumulate lanes
Egress             ``bpm_egress``                  core and quarter   3,500  antenna word assembly, 8-word FIFO, output register
Pass-through       ``bpm_passthrough``             ul_clk             1,000  three gated register stages, 289 bits
Status             ``bpm_status``                  clk_quarter          200  drop count and error flags
Clocks and resets  ``bpm_clocks``, ``bpm_resets``  all                  100  test clock muxes, divider gates, reset registers
Registers          ``bpm_regs``                    clk_quarter          400  configuration registers, shadowed at the strobe
=================  ==============================  ================  ======  ===================================================

The sum is about 42,500. Clock buffers, setup repair, scan hold buffers (about
3,000) and hold buffers at the macro inputs add 20 to 40 percent, so the placed
count is expected between 50,000 and 60,000. The first synthesis and the first
placement are counted like for like with the 52,000-instance estimate (placed
instances without fill, tap or decap cells), and ``LANES`` is then set to the
value from 3 to 6 that comes nearest. A value other than 4 needs a packed
schedule that keeps every lane busy, and the sweep time then scales by
4/``LANES``.

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers
``bpm_sram_grid``, ``bpm_sram_weight``, ``bpm_clock_gate``, ``bpm_clock_mux``
and ``bpm_sync``, which instantiate the ASAP7 cells and macros directly (LVT
cells for the gates, muxes and synchronizer flip-flops).

3 Pipeline
==========

The sweep reads the same word address in all four layer grids at once. A grid
word holds eight subcarriers of one layer at 32 bits, and one read moves
4 x 256 = 1,024 bits from the clk_half capture register to the clk_core word
register. Each lane forms one complex product of one layer each core cycle,
and the lane sum gives one antenna sample per core cycle. A subcarrier
therefore takes eight core cycles and a word 64 core cycles, which is 32
clk_half cycles. The capture register holds its word for that long.

The sweep issues antennas 0 to 7 of subcarrier k and then those of k+1, with
no gap at word or PRB boundaries. It requests the next word as soon as the
current one is loaded into the core word register. The combiner pipeline is
multiply (two cycles), add, lane sum and round, five core cycles in all.
Eight antenna samples are assembled into one egress word, which is written
into an 8-word FIFO on clk_quarter. The sweep issues a subcarrier only when
the FIFO has a free credit. The credit loop is about four words long, and the
eight words of the FIFO keep the egress busy while eg_ready stays high.

The weight cache holds the current and the next PRB's beam vectors for all
four layers. The sweep swaps them between the last antenna of subcarrier
12p+11 and the first of 12p+12, and the loader then fetches the four vectors
of the following PRB. A PRB lasts 12 subcarriers, which is 24 clk_quarter
cycles. The output shift is taken at the strobe and held for the whole sweep.

The loads of one symbol on each shared resource are listed below, against the
mean symbol of 9,874 clk_quarter cycles (section 12).

=========================  ===========  ==============================  ========
Resource                   Per symbol   Rate                            Share
=========================  ===========  ==============================  ========
Egress port                3,276 words  one word per 2 clk_quarter      66 %
U-plane port               3,276 beats  4 layers x 273 PRBs x 3 beats   17 %
Bank port, sweep           820 cycles   read and clear of 410 words     4 %
Bank port, scatter         819 cycles   at most, one-PRB sections       4 %
Weight store port          1,092 reads  4 vectors per 24 clk_quarter    11 %
=========================  ===========  ==============================  ========

The U-plane and bank port shares count clk_half cycles, 19,748 a symbol, and
the bank figures are for the port of one layer. The worst scatter load comes from sections of one PRB each, where
every PRB writes one full word and merges one lone half by read and write.

4 Memories and grid words
=========================

The ten macros are the ASAP7 fakeram views, which have a single read-write port
and no write mask. They are listed below.

========================  ================  =============  ===========  ==============================
Instance                  Macro             Size (um)      Clock        Content
========================  ================  =============  ===========  ==============================
grid L0 to L3, bank a     fakeram7_256x256  33.25 x 84.0   clk_half     words 0 to 255 of one layer
grid L0 to L3, bank b     fakeram7_256x256  33.25 x 84.0   clk_half     words 256 to 511 of one layer
weight store 0            fakeram7_64x256   33.25 x 46.8   clk_quarter  beams 0 to 63, bits 191:0
weight store 1            fakeram7_64x256   33.25 x 46.8   clk_quarter  beams 64 to 127, bits 191:0
========================  ================  =============  ===========  ==============================

A grid word holds subcarriers 8w to 8w+7 of one layer, and subcarrier
8w+i lies in bits 32i+31 to 32i, with I in the low and Q in the high 16 bits.
The 4,096 subcarriers of a symbol fill the 512 words of a layer exactly. Only
subcarriers 0 to 3,275 are active (273 PRBs of 12), so words 0 to 409 are used,
and the high half of word 409 and words 410 to 511 stay zero. PRB p covers
subcarriers 12p to 12p+11. A U-plane beat carries four subcarriers, which is
one half of a word (half 0 in bits 127:0, half 1 in bits 255:128).

The words of PRB pair m (PRBs 2m and 2m+1) are listed below with the beats that
fill their halves.

=======  ==================  ================  =================
Word     Subcarriers         Half 0            Half 1
=======  ==================  ================  =================
3m       24m to 24m+7        PRB 2m, beat 0    PRB 2m, beat 1
3m+1     24m+8 to 24m+15     PRB 2m, beat 2    PRB 2m+1, beat 0
3m+2     24m+16 to 24m+23    PRB 2m+1, beat 1  PRB 2m+1, beat 2
=======  ==================  ================  =================

Two beats of one section that fill halves 0 and 1 of a word in that order are
written together with one write. A lone half is merged by read-modify-write.
Lone halves occur where a section starts at an odd PRB or ends at an even PRB,
always in a word 3m+1, and a section that ends at PRB 272 also leaves word 409
with a lone half 0. A beat dropped for want of its section record leaves the
other half of its word to be written alone.

The macros start with random contents. After the core reset the grid banks
clear all 512 words of every layer, banks a and b in parallel, which takes 256
clk_half cycles. No port access is granted before the clear is done. The
weight store is neither cleared nor reset, and a beam must be written before a
section uses it.

The macro inputs need about 50 ps of hold at every corner. Each macro's clock
pin is taken off the tree and hung on its register tree after clock tree
synthesis, about 40 ps ahead of its driving registers. Hold is then met by
useful skew within the 80 ps domain skew, rather than by delay chains on the
2,528 macro inputs (266 on each grid macro, 200 used on each weight macro).
Every figure on a path through a macro is an estimate, because the macro
views are typical only.

5 Section table and weight store
================================

The section table has two slots of 32 entries. An entry holds the layer, the
section ID, the start PRB, the PRB count and the beam of one C-plane record.
A slot holds the records of one symbol and a 128-bit in-use mask of their
beams. A record for symbol s goes into the slot that holds s, or else into a
free slot, which then holds s. While both slots hold other symbols the parser
stalls the C-plane stream (cp_ready low). A slot is freed when its symbol's
sweep ends, which is when the last subcarrier has been issued.

A strobe out of sequence frees every slot except those of its own symbol, of
the symbol strobed before it and of the sweep in progress, and discards the
records of the other symbols that still wait in the parser: the one in its
output register and the word in its input register unless that word was
taken from the port in the strobe's own cycle. Slots filled in the old count
would otherwise hold symbols that now lie 1 to 7 ahead of the swept one, stall the
records of the new count for several symbols and place later beats with stale
records. The table keeps its own copy of the last strobed symbol on
clk_quarter from the strobe input register, so it sees every strobe, the
dropped ones included, and takes no record in the cycle in which it frees the
slots.

A record is dropped, with error bit 1, in four cases: its slot already holds
32 entries, its PRB count is 0, its range passes PRB 272, or its symbol is
earlier than the expected symbol. The expected symbol is the last strobed
symbol plus one (modulo 16), and a symbol s is earlier when
(s - expected) mod 16 is 8 or more. The symbol being swept therefore counts as
earlier, and a late record can never wait in a slot for the count to wrap.
After a reset there is no expected symbol until the first strobe, and no
record is dropped for its symbol. A record taken then can name a symbol that
is never swept, so when a sweep starts, every slot whose symbol lies behind
the swept one ((s - swept) mod 16 of 8 or more) is freed at once. The Murphi
model of the grid messages found this case (section 6.1).

The scatter looks up the entry of (symbol, layer, section) for each U-plane
section, reading the clk_quarter table from clk_half. Entries are stable while
valid. Where two entries carry the same key, the one with the lower index (the
earlier record) is used.

Beams 0 to 63 are held in weight store 0 and beams 64 to 127 in weight store 1,
each at address b mod 64, with the vector in bits 191:0 and bits 255:192
written as zero. Writes from the parser and reads of the loader share the
single port and are arbitrated. A beam-weight write for symbol s and beam b is
held, with cp_ready low, while b is in the mask of the slot being swept or of
a waiting slot whose symbol is not s. An earlier symbol that still needs the
beam therefore keeps it until its own sweep ends. Records of s block the
write only while s is being swept.

The loader keeps the cache's next bank filled with the four vectors of the
(symbol, PRB) that the cache asks for. For each layer it takes the entry of
the slot holding that symbol whose layer matches and whose range covers the
PRB, the lowest index first. Without a slot or an entry the vector is zero.
While no sweep is active the cache asks for PRB 0 of the expected symbol, and
the loader fetches it again every 32 clk_quarter cycles and after every record
or weight write. C-plane for a symbol must therefore end at least 64
clk_quarter cycles before its strobe. After a reset there is no expected
symbol. The first strobe then fetches PRB 0 after it, and the latency bound of
section 12 holds from the second strobe after reset on.

6 Grid ordering
===============

The grid holds one symbol. The sweep reads each word and then clears it, and
the scatter may write a word of the next symbol only after the sweep has
cleared it. The port arbiter in the scatter keeps the state of the sweep in
the clk_half domain. It holds ``swept_symbol`` (4 bits), ``swept_valid`` (low
after reset until the first sweep read) and the pointer P from 0 to 410. Words
below P have been read and cleared by the sweep of ``swept_symbol``. P and
``swept_symbol`` change only when the arbiter grants a sweep read. The first
read of a sweep sets ``swept_symbol`` and P = 1, and each read of word w sets
P = w+1.

Symbols are numbered by a 4-bit running count, modulo 16, shared by the
U-plane source, the C-plane source and the IFFT, which sends the number with
each strobe. An access of symbol u to word w is one beat, or two beats that
form a full word. Its distance is d = (u - ``swept_symbol``) mod 16, and the
arbiter decides its fate by the rules below when it grants the port.

=================  ==========  ================================================
Distance           Word        Action
=================  ==========  ================================================
no sweep yet       any         held
d = 0              w >= P      written
d = 0              w < P       late, dropped and counted (also P = 410, a
                               finished sweep)
d = 1              w < P       written
d = 1              w >= P      held (up_ready low)
d = 2 to 7         any         held until a later sweep makes d smaller
d = 8 to 15        any         late, dropped and counted (a symbol before the
                               swept one)
=================  ==========  ================================================

A beat whose (symbol, layer, section) has no entry in the section table is held
while d is 1 to 7, until its entry arrives. It is dropped and counted once d
is 0 or 8 to 15. Distances 8 to 15 stand for symbols before the swept one, so
a stray beat of an old symbol is dropped at once instead of blocking the port
until the count wraps.

The ingress takes d when it accepts a beat and marks a beat with d = 8 to 15
as earlier. The mark travels with the beat through the entry stage and the
head, where it counts as d = 8 to 15 whatever ``swept_symbol`` has become.
This matters when the beat waits behind a held beat: the sweep that releases
the held beat would otherwise give the stray beat d = 1 to 7 and hold it, and
every beat behind it, for up to seven symbols. A beat without the mark is
judged on the current ``swept_symbol`` at the entry stage and at the grant.

The read and the clear of word w take two consecutive clk_half cycles on all
four layer ports. A sweep read waits while any read-modify-write is in flight
in any layer, on any word, because a merge writes two cycles after its read
and would otherwise collide with the clear. A merge on word w therefore lands
wholly before the read or, once P has passed w, is late. While a sweep read
is pending, the arbiter grants no new scatter access, so a run of full-word
writes cannot starve the sweep; the read is granted within 3 clk_half cycles. The read-modify-write takes three clk_half cycles
(read, capture and merge, write). A following merge into the same word must
see the earlier write, so the scatter forwards its last written word of each
layer to it. A forward entry is invalidated when the sweep clears its word.

The ordering between sweep and scatter, and the forwarding, are checked by two
Murphi models (``make model``). One models the messages, and one models the
read-modify-write pipeline cycle by cycle with the stalls and the bypass given
here. What they found, what their writer had to decide and what they leave
out is given in section 6.1.

6.1 Model findings
------------------

Both models pass (``make model``, 3 min 36 s). The pipeline model has one
layer, two words (word 1 shared by the last beat of one section and the first
beat of the next) and symbols modulo 4, with 76,312 states. The messages model
lets every unit move at its own pace, so any crossing delay is covered, and it
runs twice, once with the section table (3.9 million states) and once with
short sections and a remembered strobe (3.0 million states), because both
together did not finish within 15 minutes. ``make model-faults`` plants ten
faults (forward entry kept over the clear, no forward register, lateness at
entry, no symbol number with the pointer, a word-only sweep wait, stale
records and others), and the models catch each one with a counterexample.

The models found four points against the first form of these rules, and the
rules above and in section 5 now hold the fixes.

==  ==============================================  ======================================
#   Finding                                         Fix
==  ==============================================  ======================================
1   A sweep read that waits only for a merge on     The read waits for every merge in
    its own word lets its clear collide with the    flight.
    write of a merge on another word.
2   A record for a finished or earlier symbol can   Such records are dropped (error bit 1).
    hold a free slot until the count wraps.
3   After a reset, a record for a symbol before     Slots behind a starting sweep are
    the first strobe is never freed.                freed.
4   A skipped symbol number (a dropped strobe)      Stated as an outcome in the interface
    lets the sweep after the remembered one send    specification: the data of that sweep
    the skipped symbol's beats.                     is undefined.
==  ==============================================  ======================================

The models leave out the core side of the sweep, the capture crossing, the
egress, the weights and the loader, and data values (each half word records
only which symbol wrote it). They have one layer, so the four-port read is
modelled as one port, and they do not model a reset in mid-traffic or the grid
clear. A beat that waits longer than eight symbols, which the modulo-16 count
would misjudge, is outside them.

7 Clocks and modes
==================

The clocks are listed below. Setup uncertainty is 3 percent of each period
and hold uncertainty is 10 ps. A path between clocks takes the uncertainty of
its capture clock.

===========  ===========================  ===========  ==========  =====
Clock        Source                       Period (ns)  Setup (ps)  Mode
===========  ===========================  ===========  ==========  =====
clk_core     pin, radio-unit PLL          0.90422      27          func
clk_half     gated clk_core, 1 edge in 2  1.80845      54          func
clk_quarter  gated clk_core, 1 edge in 4  3.6169       108         func
ul_clk       pin, uplink clock tree       1.80845      54          func
scan_clk     pin, test controller         5.0          150         shift
===========  ===========================  ===========  ==========  =====

The clock root lies at the centre of the die. clk_core enters at the north
edge above it and runs down on M7 to a test clock mux, which selects scan_clk
when ``scan_mode`` is high. The mux output (``clk_root``) feeds three matched
clock gates placed side by side. The core gate drives every clk_core register,
and the half and quarter gates give clk_half and clk_quarter. The core gate's
enable comes from a register that reads 1 after reset, not from a tie cell,
because the timer passes no edge through an ASAP7 clock gate whose enable is
constant. A two-bit counter on ``clk_root`` enables the half gate in every
second and the quarter gate in every fourth core cycle. The generated clocks
are defined on the gate outputs with ``-edges {1 2 5}`` and ``{1 2 9}``, so
their high phase is half a core period. The divider registers, the core
enable register and the reset synchronizer are clocked by ``clk_root``.
Because the three trees start from equal gates at one point,
their insertion delays can be matched at the crossing registers.

The phase of each divided clock is given at its interface by a clk_core
register output. ``up_phase`` is high in the core cycle that ends on a rising
edge of clk_half, and ``cp_phase`` and ``eg_phase`` are high in the core cycle
that ends on a rising edge of clk_quarter. Each port has its own register.

ul_clk has its own test clock mux and tree. Functional clock gates (the
pass-through stages and the section table) use the same wrapper with ``scan_en`` as test enable.
Registers that capture a crossing use load enables, or one gate for each bank
placed beside them, to allow their latency to be set. The divider gates take
``scan_mode`` as test enable, and every tree carries scan_clk in shift.

Register banks that load on an enable are clock gated from release 1.1.
Synthesis replaces the multiplexers of a set of register bits that share one
load enable by an ICGx1 gate of the kit, where the set holds at least 16 bits.
Each gate then clocks 14 to 16 registers, about one clock leaf. The 255 bits
whose enables synthesis finds late or timed from an input port keep their
multiplexers, among them the U-plane skid buffer (``up_valid``) and the
C-plane header (``cp_valid``). The registers
that capture a crossing of section 9 keep their load enables, so that their
clocks stay on the balanced tree of their domain. The registers that launch a
crossing may be gated (the half capture register, the egress hold register
and the weight stage), since the skew at every crossing register is measured
against each register that it exchanges data with. Synthesis ties the test
enable of each inferred gate low, and the scan stage connects it to
``scan_en``, so every register shifts in shift mode. Before the tree is
built, layout moves each functional gate to the centre of its registers,
while the three matched gates at the root stay fixed. The tree of each domain
is built through the gates. Clock
buffers are SLVT (BUFx12 class) and flip-flops LVT, and clock wires are
estimated with M5 and M7 resistance.

The modes are ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``scan_mode`` = 1, ``scan_en`` = 1), where scan_clk is the only clock. The
flow's constraints leave ``scan_mode`` and ``scan_en`` free, so that shift
paths get hold repair, and only the sign-off modes set them by case analysis.
Full scan uses SDFHx1 flip-flops, swapped in after the floorplan and stitched
by location after global placement. Once the tree is built, each chain is
regrouped so that flip-flops on one clock leaf follow each other, which keeps
leaf-to-leaf skew off most SI paths. ASAP7's scan flip-flop has only an
inverted output, and each chain inverts along its length. Chains do not mix
clock domains and need no lock-up latches. There are 20 chains of at
most about 1,000 flip-flops, and their split between the domains is fixed at
the first synthesis. No chain ends on the first stage of a synchronizer.

8 Resets
========

``rst_n`` resets the three related domains and ``ul_rst_n`` resets the
pass-through. ``rst_n`` is synchronous to clk_core and timed at the pin, so
that every slice released by the same edge divides in the same phase. It is
registered twice on ``clk_root`` (``rst_meta`` and ``rst_sync``), and
``rst_sync`` is the core reset. The clk_half and clk_quarter domains each take
their reset from a register on their own clock that loads the core reset, so
their ready and valid outputs change only on their own clock. ``ul_rst_n`` is
asynchronous and passes a two-flip-flop synchronizer on ul_clk. Every reset
inside is synchronous, because no ASAP7 scan flip-flop has an asynchronous
reset.

The dividers keep dividing during reset. The core reset falls at a core edge
E1, and in the cycle before it (``rst_meta`` low, ``rst_sync`` high) the
counter is made to load 3 at E1. clk_half and clk_quarter then rise at E2, the
first core edge after the reset ends, and on every second and fourth core edge
after that. The realignment can shorten one divided period at the release to
between one and three core periods. That period carries no data, because every
register of the divided domains is held in reset at both of its edges and
their reset registers do not change at its first edge. The divider edge
simulation checks the edges on the RTL and on the netlist.

``rst_n`` must be low for at least 8 clk_core cycles. The core reset then stays
high for 8 core cycles, which hold exactly two clk_quarter edges. The first
loads the quarter reset register and the second resets every quarter register,
and the half domain is reset the same way within the same window.
``ul_rst_n`` must be low for at least 4 ul_clk cycles, two for the
synchronizer, one to clear the valid stages and one for the synchronizer's
uncertainty.

What each reset does alone is listed below. The timing of each at the ports
is given in the interface specification, section 12.

=============  ===================================================================
Reset          Action
=============  ===================================================================
``rst_n``      empties the section table, U-plane skid buffer, scatter pipeline and
               egress FIFO, idles the sweep, forgets the expected symbol and any
               pending strobe, invalidates the weight cache, sets the registers to
               their defaults and clears ``cp_drop_count`` and ``cp_error``. The
               grid banks are cleared after the release, and the weight store keeps
               its contents. The divided clocks keep running, and the pass-through
               is not affected.
``ul_rst_n``   clears the valid registers of the three pass-through stages. The data
               registers are not reset, and the mapper is not affected.
=============  ===================================================================

9 Crossings
===========

Every crossing among clk_core, clk_half and clk_quarter is a timed path, and
none passes a synchronizer. ul_clk shares no path with them. The crossings
are listed below with their handling.

=========================  ==================  =====  ==========================================
From                       To                   Bits  Handling
=========================  ==================  =====  ==========================================
half capture               core word register  1,024  source held 32 half cycles. The core
                                                      register loads only on a core edge that
                                                      is also a half edge and at least two
                                                      core periods after the capture changed,
                                                      by an enable qualified with the half
                                                      phase. Multicycle setup 2, hold 1, with
                                                      an RTL assertion of the enable phase
core sweep request         half arbiter           14  toggle and word held at least 2 core
                                                      cycles, one core period
quarter section table      half scatter          ~40  entries stable while valid, one half
                                                      period
quarter weight stage       core weight cache    ~210  vector held until the next toggle, one
                                                      core period, placed near the cache
core antenna word          quarter FIFO          256  held 8 core cycles, written at the next
                                                      quarter edge, one core period
core sweep state           quarter               ~30  sweep active, swept and expected symbol,
                                                      cache requests, held a quarter period
quarter strobe, FIFO pops  core sweep            ~10  toggles held a quarter period, one core
                                                      period
half drop pulses           quarter status        few  toggles held a quarter period
core reset                 half and quarter        1  one register in each domain, one core
                                                      period
``rst_n``                  core                    1  timed input, registered twice
``ul_rst_n``               ul_clk                  1  two-flip-flop synchronizer
=========================  ==================  =====  ==========================================

The crossing registers of all three related clocks are balanced to one stated
latency, with leaf buffers on the early trees, to keep skew within 80 ps.

10 Floorplan
============

The outline is a rectangle, wider east to west with a ratio of 1.2, at a
starting utilization of 53 percent with the macros included. The areas that
set it are listed below. The mean of 0.20 um2 per instance is the working
figure for this mix of 7.5-track ASAP7 cells with about 20 percent flip-flops.

=====================  ================  ==========
Item                   Count and size    Area (um2)
=====================  ================  ==========
grid macros            8 x 33.25 x 84.0      22,344
weight macros          2 x 33.25 x 46.8       3,112
standard cells         52,000 x 0.20         10,400
total                                        35,856
outline at 53 percent                        67,653
=====================  ================  ==========

A width of 1.2 times the height gives sqrt(67,653 x 1.2) = 284.9 um by 237.4
um, rounded to about 285 x 238 um. The die size is fixed by the first
synthesis, from its cell area in place of the working figure. The height
leaves 238 - 2 x 84 = 70 um for the middle band between the macro rows.

The floorplan follows the data flow from west to east. The regions are listed
below with their planned extents, x from the west edge and y from the south
edge.

===============  ==========  ==========  =============================================
Region           x (um)      y (um)      Content
===============  ==========  ==========  =============================================
pass-through     0 to 30     0 to 238    stage 1 under the north pins, stage 2 at mid
                                         height, stage 3 above the south pins
west band        30 to 56    0 to 238    ingress, parser, section table, registers,
                                         status
north macro row  56 to 229   154 to 238  L0a, channel, L0b, L1a, channel, L1b
middle band      56 to 229   84 to 154   scatter at the west end, core word register,
                                         combiner and sweep at the centre, clock root
south macro row  56 to 229   0 to 84     L2a, channel, L2b, L3a, channel, L3b
east column      229 to 285  0 to 238    weight store 0 in the north-east corner,
                                         weight store 1 in the south-east corner,
                                         weight cache, egress FIFO and output
                                         register at mid height
===============  ==========  ==========  =============================================

The two banks of a layer face each other across a 20 um pin channel. A
layer takes 33.25 + 20 + 33.25 = 86.5 um and a row of two layers 173 um.
Pairs of different layers abut back to back. A channel holds its layer's write
register, read multiplexer and half capture register. The grid macros are
flush with the north and south core edges, and the weight store macros with
the east edge and their corners. The macro field is centred on the die, so the
clock root, the core word register and the combiner share the centre at
x = 142.5 um, and the 1,024-bit read bus runs at most about 130 um from a
channel to the core word register.

The fakeram pins lie on M4 along one short edge, with the read data in the
lower 37 um and the clock at the top. The macro orientations are listed below.
They turn every pin edge to its channel.

==============================  ===========  =========================
Macros                          Orientation  Pin edge
==============================  ===========  =========================
L0a, L1a (north row, bank a)    MY           east, to the channel
L0b, L1b (north row, bank b)    R0           west, to the channel
L2a, L3a (south row, bank a)    MY           east, to the channel
L2b, L3b (south row, bank b)    R0           west, to the channel
weight store 0 and 1            R0           west, to the weight cache
==============================  ===========  =========================

The south row keeps the orientations of the north row, so its read-data pins
lie at the bottom of the row, about 47 um further from the middle band than
those of the north row. The half capture registers of layers 2 and 3 sit in
their channels beside those pins, and the longer run to the core word
register falls on the multicycle path, which had 309 ps of setup slack at SS
in the layout of sign-off run 9.

The pass-through stays outside the macro field and crosses only the ingress
buses. Signals route on M1 to M7. Long horizontal buses use M4 and M6,
and the pass-through uses M5 and M7. The macros block M1 to M4, and signals
may cross them on M5 to M7. The pins and their sides are given in the
Broomedge-BPM integration notes, section 1.

11 Power grid
=============

The block has one supply pair, VDD and VSS, at 0.70 V nominal. The grid layers
are listed below as the power-grid script builds them. Each strap pair holds
one VDD and one VSS strap.

=====  ==========  ===================  ==================================================
Layer  Direction   Width / pitch (um)   Use
=====  ==========  ===================  ==================================================
M1     horizontal  0.018 / 0.54         rails along every row
M2     horizontal  0.018 / 0.54         rails along every row, over the M1 rails
M5     vertical    0.12 / 10.8          straps over cells, and over every macro joining
                                        its M4 supply pins
M6     horizontal  0.288 / 10.8         straps tying the M5 straps across
M7     vertical    0.544 / 21.6         straps carrying the mesh
M8     horizontal  1.6 / 21.6           mesh
M9     vertical    1.6 / 21.6           mesh and block supply pins
=====  ==========  ===================  ==================================================

The rails climb by stacked vias to the M5 straps, M6 joins M5, M7 joins M6,
and M8 joins M7. A stack from M5 straight to M8 was tried first and broke the
M6 width and V7 enclosure rules, because its landing pads were as tall as an
M8 strap. The grid is fed over the M9 straps, which are the block's supply
pins. At full activity the grid macros take 4.0 mW each and the weight macros
1.5 mW each, 35 mW in all. The workload run of the sign-off gives 72.5 mW for
the whole block, about 104 mA at 0.70 V. The limit of 3 percent is 21 mV on
each rail, and the sign-off IR check measured 10.2 mV (1.46 percent) with the
macros' stated power (sign-off run 9; 9.9 mV in run 11). This figure rests on typical-only SRAM
views and is an estimate. Release 1.1 measured 10.3 mV (run 16) and the base
of release 1.2 10.6 mV (run 20). Their worst points lie where the grid is
thinnest under a load that placement moved there: the top rows of the layer 0
channel above the last M6 strap, where the ``ul_in_data`` input buffers drive
the pass-through wires, and the clock root, beside which the combiner now
sits (run 17).

12 Budgets
==========

Strobe to first egress word must take at most 12 clk_quarter cycles, which is
48 core cycles. The planned path is listed below.

===============================================  ===========
Step                                             Core cycles
===============================================  ===========
strobe input register (clk_quarter)              4
sweep start and read request to clk_half         3
macro read and half capture                      2
core word register (multicycle 2)                2
subcarrier and weight select                     1
multiply, add, lane sum, round                   5
eight antennas into one word                     8
egress FIFO write and output register            8
total                                            33
===============================================  ===========

33 core cycles are 8.25 clk_quarter cycles, so the first word leaves at the
ninth quarter edge after the strobe, 3 cycles inside the limit. The bound
needs PRB 0 of the strobed symbol in the cache at the strobe (section 5).

A symbol at 30 kHz spacing lasts 0.5 ms / 14 = 35.71 us on average, which is
276.48 MHz x 35.71 us = 9,874 clk_quarter cycles. A symbol with the normal
cyclic prefix is 4,384 samples at 122.88 MHz, which is 9,864 clk_quarter
cycles, and the first symbol of each half subframe is 10,008. With four lanes
a word leaves every second clk_quarter cycle, so the 3,276 words of a symbol
take 6,552 cycles, and 6,551 from the first word to the last inclusive. After
the latency of about 9 cycles, the shortest symbol leaves about 3,300 cycles
of egress backpressure a symbol before the next strobe overruns the sweep.

Clock insertion is at most 350 ps for clk_core and 420 ps for the divided
clocks, both from the clk_core pin, and 350 ps for ul_clk from its own pin.
The planned clk_core path is about 60 ps for the mux and gate, 15 ps of M7
trunk from the north pin and about 260 ps of SLVT-buffered tree, 335 ps in
all. The divided
trees have the same start and use part of their larger allowance to match
clk_core at the crossing registers. Skew is at most 80 ps in each domain and
between clk_core and the divided clocks at every crossing register. The macro
clock pins are planned about 40 ps early within that skew (section 4).

At most 35 percent of the instances may be SLVT, which is 18,200 of 52,000.
Flip-flops, about 20 percent of the instances, stay LVT. The clock tree takes
about 600 SLVT buffers at about 20 sinks a leaf. That leaves about 17,600
SLVT cells, about two fifths of the logic cells, for paths that need them. A Vt
recovery pass after routing returns cells with slack to LVT.

Static IR drop is at most 3 percent on each rail, budgeted in section 11.

The targets and their planned values are summarized below. Every planned value
is derived here and none has been measured yet.

=================================  =================  ===================
Target                             Limit              Planned
=================================  =================  ===================
strobe to first word               12 clk_quarter     about 9
symbol egress, first to last word  6,552 clk_quarter  6,551
back-to-back symbols, workload     at least 3         3 or more
clk_core and ul_clk insertion      350 ps             335 ps
divided clock insertion            420 ps             matched to clk_core
skew in a domain and at crossings  80 ps              within 80 ps
SLVT share                         35 %               under 35 %
static IR drop per rail            3 % (21 mV)        7 + 7 + 7 mV
=================================  =================  ===================

13 Implementation status
========================

The figures below were measured on the implementation. Each names the run
that made it (records in ``runs/``).

=================================  ==============================  ==================
Item                               Value                           Run
=================================  ==============================  ==================
instances at first synthesis       58,927 (58,917 cells, 10        first synthesis
                                   macros)
placed instances, first placement  62,752 without taps or fill     first placement
instances after the ECO stage      69,840 without taps or fill     sign-off run 11
``LANES``                          4                               first placement
die size                           282.96 x 237.60 um              sign-off run 11
scan chains and their split        20 chains of 743 to 869         first placement
                                   flip-flops, one domain each
strobe to first word               8 clk_quarter cycles            workload
symbol egress, first to last word  6,551 clk_quarter cycles        workload
Murphi models, findings and cuts   pass, four findings (6.1)       ``make model``
RTL freeze                         declared at commit 3e318ad      sign-off run 9
synthesized cells, release 1.1     51,136 and 10 macros, 277       run 14, trial E
                                   inferred clock gates
instances after the ECO stage,     62,008 without taps or fill     sign-off run 15
release 1.1
instances after the ECO stage,     64,345 without taps or fill,    sign-off run 20
release 1.2 base                   1,196 of them spare cells
=================================  ==============================  ==================

The placed count is 21 percent over the estimate of 52,000 instances, like for
like (placed instances without fill, tap or decap). The excess does not come
from the combiner, which holds 9,869 cells against the 12,000 estimated. Two
effects of the cell library account for most of it. ASAP7's scan flip-flops
have only an inverted output, and register polarity is kept for equivalence,
so about 13,500 inverters follow the 16,328 flip-flops. No clock gates are
inferred, so every register that loads on an enable has a multiplexer, about
11,700 cells. At three lanes the combiner would lose about 2,500 cells, which
would still leave the count 16 percent over and would stretch the sweep to
8,736 quarter cycles against the limit of 6,552. ``LANES`` therefore stays at
4, and the estimate is corrected to about 63,000 placed instances.

The inverter and multiplexer figures above are those of the first synthesis.
Release 1.0 holds 15,682 flip-flops, 11,343 inverters after a flip-flop
output and 7,967 enable multiplexers (run 14). Release 1.1 gates 4,381
register bits behind 277 inferred clock gates, which leaves 4,716 enable
multiplexers, mostly before the crossing registers, and it places 62,008
instances, within the corrected estimate.

The RTL is frozen at commit 3e318ad, the RTL of the first layout that passed
the whole sign-off. At 53 percent starting utilization and 1.2:1 it gives an
outline of 282.96 x 237.60 um (67,231 um2), which the sign-off configuration
holds as a goal. A later change of the RTL needs a reason from a report, a
review or a failing test.

14 Spare cells
==============

From release 1.2 the base layers hold spare cells, so that a later fix can
be made in metal alone. The cells are grouped in modules, and each module holds
the mix listed below. The kit has no two-input multiplexer, so an AO22 with
one of the module's inverters on the select serves as one. All cells are LVT
and of drive 1 or 2, which the repair steps may use too.

==========================  =====  ==========================================
Cell                        Count  Use
==========================  =====  ==========================================
``INVx2``                   2      inversion, multiplexer select
``BUFx2``                   2      buffering a moved load, delay
``NAND2x1``, ``NOR2x1``     2, 2   two-input logic
``NAND3x1``, ``NOR3x1``     1, 1   three-input logic, decoders
``AOI21x1``, ``OAI21x1``    1, 1   set and clear terms
``AOI22x1``, ``OAI22x1``    1, 1   selects and compares
``AO22x1``                  1      multiplexer
``XOR2x1``, ``XNOR2x1``     2, 2   compares, parity, counters
``SDFHx1``                  2      registers, on the scan chains
``TIELOx1``, ``TIEHIx1``    1, 1   tie cells of the module
==========================  =====  ==========================================

Every gate input and the flip-flops' D pins are tied to the module's
``TIELO`` output, and every gate output is left open. ``TIEHI`` is unloaded
until a change needs a constant 1. The gates and tie cells are marked
untouchable for repair, and every spare cell is fixed at its legalized place,
so no later stage resizes, buffers or moves it.

A module sits in each tile of about 30 x 30 um of the core whose rows cover at
least a fifth of the tile, at the row point nearest the tile's centre. The
grid is 9 x 8 tiles of 30.96 x 29.16 um. The distance follows from the
timing of a change order. A change usually puts two or three gates into a
path, and the path runs from its register out to the module and back. At SS a
lightly loaded x1 gate takes about 25 ps. A wire of length L driven by an x1
gate (about 5 kOhm, with 32 Ohm and 0.17 fF per um of signal wire) adds about
0.87 ps per um plus 0.003 ps per um2 of L squared. The two legs of wire should
cost no more than the three gates they reach:

   2 x (0.87 D + 0.003 D^2) <= 3 x 25 ps, so D <= 38 um (Manhattan)

A tile of 30.96 x 29.16 um keeps every point within 30.1 um of its centre
(Manhattan). A module's 23 cells take about 5 um of row once legalized, and
a module in a channel or at a halo sits off its tile's centre, so the own
check holds every register within 33 um of a module, which leaves 5 um of
the bound for detours. Such a change costs about 140 ps, a sixth of the
clk_core period, and fits any path with that slack. The spare cells must be between 1 and 2 percent of the placed
instances.

The placement script (``flow/bpm/spares.tcl``) reads the core and rows from
the floorplan, cuts the tiles and places the modules after global placement,
before the chains are stitched. The channels between the grid banks and the
pass-through strip get modules of their own in this way. Legalization keeps
cells outside a placement group out of the group's region, so a module in
the strip joins the group of its pass-through stage. The 52 modules hold
1,196 cells, 1.9 percent of the placed instances.

Each module's two flip-flops take the clock of the domain that holds most
registers in its tile (the nearest register's domain if the tile holds none).
They connect to the root net of that domain's tree, ahead of every
functional clock gate: the output of the divider gate for clk_half and
clk_quarter, the test mux output (``clk_root``) for clk_core, whose core gate
is always open, and the ul_clk mux output. The tree builder balances them like
any other sink, and a register taken by a change order needs no new clock
wire. The flip-flops take ``scan_en`` on SE and are stitched into the chains
of their domain like every other register, so a register added by a change
order shifts without a change of the chains. A change order takes spare
flip-flops only from modules of the register's own domain. A spare flip-flop
moved onto another domain's clock would sit in a chain of its old domain, and
the review of the plan (R2) found that shift hold at FF then fails by 10.8 ps
for a clk_quarter module flip-flop moved to a clk_half leaf. In release 1.2 the 104 spare
flip-flops lengthen the chains to 442 to 873 flip-flops (434 to 869 in
release 1.1), and test patterns must be generated for the chains of each
new layout. They have no reset. A change that needs one gates D with the
domain's synchronous reset through a spare gate, as the RTL does.

The modules of each domain in the base of release 1.2 are listed below, by
tile column x and row y from the south-west corner (run 18). A new layout
places them again by the same rule.

===========  =======  ===================================================
Domain       Modules  Tiles
===========  =======  ===================================================
clk_core     15       centre of the middle band (x4 in y3 and y4, x5 in
                      y3), the south channel of layers 2 and 3, the
                      south-east (x5 to x8 in y0 to y2), and x2 y1
clk_half     11       west channel (x2) and the west end of the middle
                      band (x1 to x3 in y3, y4)
clk_quarter  18       north-east (x5 to x8 in y4 to y7) and the east
                      column at mid height (x6 to x8 in y3)
ul_clk       8        pass-through strip (x0)
===========  =======  ===================================================

15 Strobe fault
===============

Bit 0 of ``cp_error`` is the strobe fault. It is set by a strobe that
overruns, as in release 1.1, and also by a strobe whose symbol is not the
previous strobe's symbol plus one, modulo 16. The previous strobe is the last
one sampled since the reset, whether it started a sweep, was remembered or was
dropped, and the first strobe after a reset is never out of sequence. A strobe
that both overruns and is out of sequence is one event. The outcomes at the
ports are given in the interface specification, sections 7 and 10.

The sweep keeps the previous strobe's symbol plus one (``expected_symbol``)
and a valid bit that the core reset clears (``expected_valid``). Both are
written at every strobe event, whether or not the strobe overruns. One term
is added to the load condition of the overrun pulse, so an out-of-sequence
strobe loads the pulse counter with 4 like an overrun, and the status block
samples and holds it as before. The flag therefore keeps the timing, the
clearing and the ordering against STATUS_CLEAR of an overrun. No register is
added, and the pulse and its port keep their overrun names.

   out_of_sequence = expected_valid and (strobe_symbol != expected_symbol)

   load = strobe_event and (sweep_active or pending or out_of_sequence)

Scan shift loads ``expected_symbol`` with chain data, so ``rst_n`` must be
asserted after a scan test and before the first strobe.

The testbench's sequence run (``+test=sequence``) checks bit 0 against the
reference model in the cases listed below.

==================================  ==========================================
Case                                Expected bit 0
==================================  ==========================================
strobes in order through the wrap   clear
skipped, repeated and backward      set, and cleared by STATUS_CLEAR
symbols
out of sequence during a sweep      set once, a clear after it leaves it clear
strobe after a dropped strobe       in sequence with the dropped one
STATUS_CLEAR from 5 cycles before   either order within 4 clk_quarter cycles,
to 5 cycles after the strobe        other flags clear
first strobe after each reset,      clear
also at the first cycle after it
a record of a third symbol that     set; the record is discarded, the records
waits for a slot at a strobe out    of the next two symbols pass within 64
of sequence (``jump_wait``, at the  cycles, and five sweeps are compared in
end of the run from a reset)        full
==================================  ==========================================

Release 1.2 made the same function as a metal-only change order on its base,
with nine gates of one spare module. Its change-order stage, patch and
sign-off configuration stay at the commit of release 1.2 (d3fc3a8). Release
1.3 is a new set of masks with the function in the RTL, so its base layers
hold the function and its spare cells are all unused (section 14).

16 Speed grades
===============

Release 1.3 is signed off at two speed grades from one layout. The base grade
runs clk_core at 1105.92 MHz (9 x 122.88 MHz). The faster grade runs it at
1228.8 MHz (10 x 122.88 MHz) for a chip that takes the block as a drop-in
with the same die, pins, pin order and supply grid. Only the periods of
clk_core, clk_half and clk_quarter differ between the grades, as listed
below.

===========  ===========  ===========  ==========  ===========
Clock        1105.92 MHz  1228.8 MHz   Setup (ps)  Hold (ps)
             period (ps)  period (ps)
===========  ===========  ===========  ==========  ===========
clk_core     904.22       813.80       27          10
clk_half     1,808.45     1,627.60     54          10
clk_quarter  3,616.90     3,255.20     108         10
ul_clk       1,808.45     1,808.45     54          10
scan_clk     5,000        5,000        150         10
===========  ===========  ===========  ==========  ===========

Clock uncertainty and every port budget of the integration notes keep their
values in ps at the faster grade. The jitter of the chip's clock and the
delays of the neighbours' registers and wires do not shrink with the clock,
and a neighbour built for the base grade must still meet the block. Setup
uncertainty is therefore 3.3 percent of each period at 1228.8 MHz, against 3
percent at the base grade. ul_clk comes from the uplink block and scan_clk
from the test controller, so neither changes.

Each grade has its own functional constraints. ``constraints/bpm_func.sdc``
is the base grade's and ``constraints/bpm_func_1228.sdc`` the faster
grade's, and the two differ only in the clk_core period. Both grades share
the shift constraints (``constraints/bpm_shift.sdc``). The flow closes the
layout at 813.80 ps (``constraints/bpm_flow.sdc``), and both sign-off
configurations judge that layout.

One layout holds both grades because every bar that scales with the period
is tighter at 1228.8 MHz. A path timed over one core period has 90.42 ps more
at the base grade, and a path over two or four core periods two or four times
that, with the same uncertainty and port budgets. Hold does not depend on the
period, because every hold check, the grid read's multicycle included, lies
on the launching edge. The bars of skew, insertion, slew, IR drop and DRC do
not scale with the period.

The one clock bar that scales is the sign-off's bar on port registers. Each
register behind a port must be clocked within 5 percent of its clock's period
of that clock's mean arrival, as listed below.

===========  ===========  ==========
Clock        1105.92 MHz  1228.8 MHz
===========  ===========  ==========
clk_core     45.2 ps      40.7 ps
clk_half     90.4 ps      81.4 ps
clk_quarter  180.8 ps     162.8 ps
===========  ===========  ==========

The tree targets belong to the layout and are one set for both grades. Skew
is at most 80 ps in each domain and at every crossing register, and
insertion is at most 350 ps for clk_core and ul_clk and 420 ps for the
divided clocks (section 12).

The macro power of the IR analysis scales with the clock. At full activity a
grid macro takes 4.45 mW at 614.4 MHz and a weight macro 1.67 mW at
307.2 MHz, against 4.0 and 1.5 mW at the base grade. The workload power of
each grade is measured by the workload run at that grade's clock.

The throughput and latency goals stay in clk_quarter cycles at both grades
(section 12). At 1228.8 MHz a mean symbol lasts about 10,971 clk_quarter
cycles, so the sweep of 6,552 cycles has more margin than at the base grade.

The first routed run at 813.80 ps takes the RTL with the strobe fault
unchanged. Its failing paths are grouped by cause and fixed at the cause, in
placement or the floorplan where a wire is too long, in the tree where
insertion or skew takes the margin, and by repair where a drive is too weak.
The RTL is changed only for a routed miss that none of these fixes, with its
report and a row in the design review.

17 Square derivative
====================

Release 1.4 puts the design of release 1.3 into a square tile, for a chip
that tiles the 32 slices in a square array. The derivative is a drop-in at
both speed grades with the same pins, pin order, supply grid and layers. It
shares the RTL, testbench, constraints and synthesized netlist, and only the
flow from the floorplan on differs (Broomedge-BPM architecture, section 13).
The top module is ``bpm`` in both outlines, whose names are listed below.

=======================  ==========================  ===========================
Item                     Release 1.3 outline         Square derivative
=======================  ==========================  ===========================
make variable            ``OUTLINE=base`` (default)  ``OUTLINE=square``
sign-off at 1105.92 MHz  ``bpm``                     ``bpm_square``
sign-off at 1228.8 MHz   ``bpm_1228``                ``bpm_square_1228``
block folder             ``flow/bpm``                ``flow/bpm_square``
build folder             ``build/bpm``               ``build/bpm_square``
committed views          ``views/``                  ``views/square/``
=======================  ==========================  ===========================

Each configuration includes the locked limits file of its own name. The
limits of the derivative equal those of ``bpm`` and ``bpm_1228`` except the
outline goal, which holds the die at most 58,200 um2.

17.1 Outline
------------

The starting utilization is measured by the floorplan check as the cells at
the floorplan stage plus the macros, over the core:

   utilization = (cell area + macro area) / (core width x core height)

Release 1.3 gives 51.8 percent on its core of 278.64 x 233.28 um, so its
cells and macros take about 33,670 um2, and 60 percent asks for a core of at
most about 56,100 um2. The rows and the macros' M4 pins share a step of
2.16 um, so the core height is a whole number of steps, and the width is
taken on the same step. The largest core on that step within the area and
close to square is 237.60 x 235.44 um (110 x 109 steps). The base's core
margin of 2.16 um then gives the die listed below.

==========================  ================  ================
Item                        Release 1.3       Square
==========================  ================  ================
die (um)                    282.96 x 237.60   241.92 x 239.76
die area (um2)              67,231            58,003
core (um)                   278.64 x 233.28   237.60 x 235.44
starting utilization        51.8 %            60.2 %
band between macro rows     65.28 um          67.44 um
==========================  ================  ================

The die is 0.9 percent off square and 13.7 percent smaller than the base,
all of it in width, and the band is 235.44 - 2 x 84 = 67.44 um high. The
floorplan check measures 60.2 percent on the derivative's first floorplan
(run 26).

17.2 Floorplan
--------------

The data flow runs west to east and the grid rows lie flush with the north
and south core edges, as in the base. The macro field is 16 + 4 x 33.25 +
2 x 20 + 33.25 = 222.25 um wide, which leaves an east column of 15.35 um
between the last grid column and the weight macros, about 11.35 um of rows
inside the 2 um halos. The floorplan script stops if the field plus the east
column's minimum does not fit the core. The columns are listed below, x from
the die's west edge.

====================  ==========  ================  ================================
Column                Width (um)  x (um)            Content
====================  ==========  ================  ================================
pass-through strip    16.00       2.16 to 18.16     three stages, spare flip-flops
grid column 1         33.25       18.16 to 51.41    L0a, L2a (MY)
pin channel           20.00       51.41 to 71.41    layers 0 and 2
grid column 2         33.25       71.41 to 104.66   L0b, L2b (R0)
grid column 3         33.25       104.66 to 137.91  L1a, L3a (MY)
pin channel           20.00       137.91 to 157.91  layers 1 and 3
grid column 4         33.25       157.91 to 191.16  L1b, L3b (R0)
east column           15.35       191.16 to 206.51  weight pin wires, weight store
                                                    registers, macro-input hold cells
weight column         33.25       206.51 to 239.76  weight store 0 and 1 (R0)
====================  ==========  ================  ================================

The north row (y 153.60 to 237.60 um) holds layers 0 and 1 and the south row
(y 2.16 to 86.16 um) layers 2 and 3, with the layers back to back. The weight
macros are flush with the north-east and south-east core corners, so their
M4 pins face west into the east column. Each pass-through stage takes one
third of the strip's height (78.48 um), stage 1 at the north.

The combiner lies in the band, because the east column carries the wires of
the weight macros' pins (row Q2 of the review of the derivative's plan). The
band and the east column give about 16,500 um2 of rows for about 9,000 um2 of
cells. The floorplan report must therefore give the band's density and the
global route's overflow before detailed routing.

The clock root lies at the core centre (x 120.96, y 119.88 um), in the band
under the ``clk_core`` pin. That pin is on the die's north edge, so the M7
trunk is 239.76 - 119.88, about 120 um long, 1.08 um longer than the base's
118.8 um (design review, row F4). Release 1.3 measured 66.0 ps from the pin
to the test clock mux on that trunk, not the 15 ps that section 12 plans;
the derivative's insertion is judged on its own layout.

The pass-through port buffers join the strip's end stages: each ``ul_in``
input buffer is placed in the first stage's group and each ``ul_out`` output
buffer in the third's (``flow/bpm_square/ports.tcl``), so that no bit runs
over the first grid column to a buffer in the pin channel and back (design
review, row F1); the placed check holds them there. The base keeps its
released placement, where these buffers lie in the first pin channel.

Each core word register of the grid read lies within about 14 um of its half
capture register, in both outlines, and layer 1's capture registers lie in
the band rather than in their pin channel, so the long run of the grid read
is the clk_half path from the macro to the capture register, and hold on the
1,024-bit crossing rests on the skew between the two registers' clocks
(design review, row F5).

17.3 Pins and power grid
------------------------

Every pin keeps its side and its order along that side from the pin table of
release 1.3, at the positions listed below.

===========  =====  ==============================================================
Side         Layer  Position
===========  =====  ==============================================================
north        M5     ``ul_in`` pins, ``ul_clk`` and ``ul_rst_n`` at the base's x
                    (2.9 to 32.3 um, 0.096 um pitch), on the new north edge
north        M7     ``rst_n`` at x 118.928 um, ``clk_core`` at x 120.976 um
south        M5     ``ul_out`` pins at the base's x
west, east   M4     the base's y plus 1.056 um, east pins on the new east edge
===========  =====  ==============================================================

The ``ul`` pins run over the strip and the west part of L0a and L2a (row
Q4). The west and east pins move up by 11 M4 tracks, the track step nearest
to half of the 2.16 um of added height, so they stay centred on the band.
``scripts/square_pins.py`` (``make square-pins``) generates the derivative's
table, ``flow/bpm_square/pins.csv``, from the base's, and both are committed.

The power grid is that of section 11, with the same layers, widths,
spacings, pitches and via cut pitches, and M7 straps between M6 and M8. The
first strap pair of each layer lies 1.0 um inside the west or south core
edge, and one more pair per layer is added 1.0 um inside the east or north
core edge. Neither core side is a whole number of pitches plus a pair's width
(237.60 um is exactly 22 x 10.8 um), so the pitch alone cannot bring a pair
within 3 um of both edges. With the added pairs every core edge has a strap
pair of each layer within 3 um, including the top of the pin channels, where
the worst IR node of release 1.2 lay (row Q5).

17.4 Spare cells, scan chains and flow
--------------------------------------

The tile rule of section 14 gives 8 x 8 tiles of 29.7 x 29.4 um on the new
core, so every point of a tile lies within 29.6 um of its centre
(Manhattan).
The module count and the worst distance from a register to a module come
from the first layout, as the placement log and ``make check-spares`` report
them. The 20 scan chains, one domain each, are ordered again by placement,
and their lengths are those of the layout.

Both outlines share the RTL, testbench and constraints, so the bench runs
once per grade (row Q3). CI runs the lock and design checks of the
derivative's configurations, and the early sign-off at both grades on the
derivative's own placed database. A release run signs off one outline at
both grades and rebuilds the other, whose layout is compared byte for byte
with its last release.

The targets are every locked limit of ``bpm`` and ``bpm_1228`` except the
outline, which covers the tree targets, the SLVT share, the IR drop and the
throughput and latency goals. One layout must pass the sign-off at both
grades, and the base of release 1.3 must still be built byte for byte from
the same commit. The derivative's measured figures are in the integration
notes (section 14) and the README, each with the run that made it.

18 Hold at the clock tree (release 1.5)
=======================================

Release 1.5 meets hold at the 1,024-bit crossing, the weight cache and the
SRAM inputs by the clock tree rather than by padding, in both outlines. The
constraints, pins, outlines and power grid are release 1.4's. The RTL
carries the mend of sections 5 and 6 (the earlier mark of a U-plane beat
and the slots freed at a strobe out of sequence), so the netlist is new. The causes come from a measurement before any change
(run 31): at sign-off the unbuffered crossing misses hold at FF by at most
9.1 ps (base) and 5.4 ps (square), with its mean skew within 2.2 ps of
zero, and the flow padded it because its sessions loaded both corners,
which takes the common-path credit (about 12.5 ps) off the paths from a
generated clock to its master, because the derivative's estimate put the
word register's clock 16.9 ps later than routing, and because its repair
padded ends that met its margin.

Hold repair. The tree stage's hold repair and the routed ECO's run in
sessions of the fast corner alone, as sign-off times hold, and pad only the
ends under their margins (5 and 10 ps, unchanged).

Setup repair. Every setup repair (tree stage, global route, routed ECO)
keeps a margin of 45 ps at the faster grade's periods, which the flow
times: the target of 40 ps at 1228.8 MHz and the 5 ps by which the flow's
extraction read the worst end below sign-off's (run 33). With 10 ps the
repair stopped short of the target and setup at 1228.8 MHz varied from
+31.0 to +55.7 ps between layouts.

The crossing. The offset is taken where the 80 ps skew budgets at SS leave
room:

===================  =======================  =======================
Offset               Base                     Square
===================  =======================  =======================
capture side         at most 22 ps at SS      at most 15 ps at SS
                     (about 9.5 ps at FF)     (about 9 ps at FF)
clk_half skew bound  70 ps at the estimate,   70 ps at the estimate,
                     78 ps routed             78 ps routed
word side            8 ps earlier at FF       15 ps earlier at FF
===================  =======================  =======================

The capture side is one buffer below each capture bank gate's output,
chosen gate by gate within both bounds; the skew bound runs from the
earliest SRAM clock pin of clk_half to the gate's latest register. The word
side moves leaves of the core word register onto nearby earlier nets of
clk_core, at most six moved leaves a net in the base and two in the
derivative, whose word leaves came out later once routed when many moved
onto one net (run 32).

The routed ECO stage takes the capture buffer out below each gate whose
latest register lies more than 78 ps past the earliest clk_half SRAM pin at
SS, and pads what that gives back. The offsets that a layout reaches, at
SS and FF, are given by the flow's tree-stage log and in the record run;
what neither side covers stays as padding with its count.

The weight cache. Each current_vector gate takes the cell, from its LVT
ICGx1 to SLVT ICGx1, x2 and x3 on the same net, whose registers' mean
clock comes nearest to leading their next_vector feeders by 6 ps at FF.
Moving the gates onto earlier nets lengthened their separate clock paths
and cost more hold than it gave (run 32).

The SRAM clocks. Each SRAM clock pin is brought to lead the mean arrival at
its write registers by 34 ps at SS at the tree stage's estimate, a lead
above that counting three times one below it; where no move onto a nearby
net reaches within 5 ps, the macro gets a branch of its own, a chain of
leaf buffers 30 um apart from an earlier net of its domain, at most 120 ps
before its target, so that a chain has about three buffers. A five-buffer
chain from the clk_half root routed 45 ps earlier than its estimate
(run 33). The aim lies
below the plan's 40 ps because routing brings a long branch 5 to 21 ps
earlier than the estimate and the capture offset needs the room in
clk_half's skew. Targets: every lead within 30 to 50 ps at SS, or its
figure and cause.

Targets. Every locked limit of the four configurations; skew within 80 ps
at SS in each domain and at the crossing registers, the SRAM leads
included; fewer than 100 hold buffers before the core word register in
each outline, or the count that the skew budget leaves with its reason; at
most 60 before the weight cache; worst setup at 1228.8 MHz at least +40 ps
in each outline; and, for each path class that an offset alters, its slack
before and after on the same layout (the tree stage's log prints both).
