=====================================
Broomedge-BPM interface specification
=====================================

1 Ports and clocks
==================

The block takes U-plane beats and a C-plane stream on its west edge, sends
egress words to the IFFT on its east edge and passes the uplink bus from its
north edge to its south edge. The U-plane port runs on clk_half, and the
C-plane and egress ports run on clk_quarter. Both clocks are divided inside
the block from clk_core, and each of these interfaces has a phase output on
clk_core that marks the rising edges of its clock. The pass-through runs on
ul_clk, which is asynchronous to clk_core. The clocks are listed below.

===========  ===========  ===========  =====================  ================================
Clock        Frequency    Period (ns)  Source                 Seen at the ports
===========  ===========  ===========  =====================  ================================
clk_core     1105.92 MHz  0.90422      pin                    every rising edge
clk_half     552.96 MHz   1.80845      inside, from clk_core  core edge that ends a cycle with
                                                              ``up_phase`` high
clk_quarter  276.48 MHz   3.6169       inside, from clk_core  core edge that ends a cycle with
                                                              ``cp_phase`` high
ul_clk       552.96 MHz   1.80845      pin, asynchronous      every rising edge
scan_clk     200 MHz      5.0          pin, shift mode only   every rising edge
===========  ===========  ===========  =====================  ================================

A testbench drives clk_core and ul_clk, and derives the clk_half and
clk_quarter edges from the phase outputs. It changes the U-plane inputs only
after clk_half edges and the C-plane and egress inputs only after clk_quarter
edges. ``cp_phase`` and ``eg_phase`` are equal. Every divided clock rises on a
clk_core rising edge, and its high phase lasts half a core period.

A transfer on a valid and ready pair takes place at a rising edge of the
interface's clock at which both are high. A source keeps its valid signal and
data unchanged until the transfer. Ready and valid outputs of the block are
register outputs and do not depend on an input in the same cycle. Every
output changes only after a rising edge of the clock given for it in
section 2.

2 Ports
=======

The ports are listed below. An input budget is the latest time after the
clock edge at which the input reaches the pin. An output budget is the time
before the next clock edge at which the neighbour needs the output. Both count
from the mean clock arrival at the block's registers, and the earliest input
time is 0 ns. In shift mode every port is timed at 2.0 ns against scan_clk.

=================  ===  =====  ===========  ===========  ============================================
Port               Dir  Width  Clock        Budget (ns)  Function
=================  ===  =====  ===========  ===========  ============================================
``clk_core``       in   1                                core clock from the radio-unit PLL
``ul_clk``         in   1                                uplink clock, asynchronous to clk_core
``scan_clk``       in   1                                scan shift clock
``rst_n``          in   1      clk_core     in 0.452     reset of the mapper, synchronous, active low
``ul_rst_n``       in   1      none                      reset of the pass-through, asynchronous,
                                                         active low
``scan_mode``      in   1      static                    1 in shift mode
``scan_en``        in   1      scan_clk     in 2.0       1 in shift mode
``scan_in``        in   20     scan_clk     in 2.0       scan chain inputs
``scan_out``       out  20     scan_clk     out 2.0      scan chain outputs
``up_valid``       in   1      clk_half     in 0.810     U-plane beat valid
``up_ready``       out  1      clk_half     out 0.720    U-plane beat accepted
``up_data``        in   128    clk_half     in 0.810     four subcarriers (section 3)
``up_sop``         in   1      clk_half     in 0.810     first beat of a section
``up_eop``         in   1      clk_half     in 0.810     last beat of a section
``up_layer``       in   2      clk_half     in 0.810     layer, read on the first beat
``up_section``     in   12     clk_half     in 0.810     section ID, read on the first beat
``up_symbol``      in   4      clk_half     in 0.810     symbol number, read on the first beat
``up_phase``       out  1      clk_core     out 0.452    high in the core cycle that ends on a
                                                         clk_half rising edge
``cp_valid``       in   1      clk_quarter  in 1.45      stream word valid
``cp_ready``       out  1      clk_quarter  out 1.45     stream word accepted
``cp_data``        in   64     clk_quarter  in 1.45      stream word (section 4)
``cp_sop``         in   1      clk_quarter  in 1.45      first word of a packet
``cp_eop``         in   1      clk_quarter  in 1.45      last word of a packet
``cp_drop_count``  out  16     clk_quarter  out 1.45     dropped U-plane beats (section 10)
``cp_error``       out  4      clk_quarter  out 1.45     sticky error flags (section 10)
``cp_phase``       out  1      clk_core     out 0.452    high in the core cycle that ends on a
                                                         clk_quarter rising edge
``eg_valid``       out  1      clk_quarter  out 1.81     egress word valid
``eg_ready``       in   1      clk_quarter  in 1.63      egress word taken
``eg_data``        out  256    clk_quarter  out 1.81     one subcarrier of eight antennas (section 6)
``eg_strobe``      in   1      clk_quarter  in 1.63      symbol strobe from the IFFT
``eg_symbol``      in   4      clk_quarter  in 1.63      symbol number, read with the strobe
``eg_phase``       out  1      clk_core     out 0.452    equal to ``cp_phase``
``ul_in_valid``    in   1      ul_clk       in 0.905     uplink word valid
``ul_in_data``     in   288    ul_clk       in 0.905     uplink word
``ul_out_valid``   out  1      ul_clk       out 0.905    ``ul_in_valid`` three ul_clk cycles later
``ul_out_data``    out  288    ul_clk       out 0.905    ``ul_in_data`` three ul_clk cycles later
=================  ===  =====  ===========  ===========  ============================================

The supply pins are VDD and VSS.

3 U-plane
=========

A section is a run of beats for consecutive PRBs of one layer of one symbol,
three beats a PRB. The signals of a beat are listed below.

==============  ==========  ========================================================
Signal          Read on     Meaning
==============  ==========  ========================================================
``up_sop``      every beat  1 on the first beat of a section
``up_eop``      every beat  1 on the last beat of a section (a one-beat section has
                            both)
``up_layer``    first beat  layer l, 0 to 3
``up_section``  first beat  section ID, assigned per layer
``up_symbol``   first beat  symbol number u (section 7)
``up_data``     every beat  subcarrier j (0 to 3) of the beat in bits 32j+31 to 32j,
                            with I in the low and Q in the high 16 bits, two's
                            complement
==============  ==========  ========================================================

The section's start PRB s and PRB count n come from the section record of
(symbol u, layer l, section ID), given in section 4. A section of n PRBs has
3n beats. Beat i, counted from 0, carries subcarriers k = 12s + 4i to
12s + 4i + 3 of layer l, so its subcarrier j is k = 12s + 4i + j. The beat
fills one half of grid word w = floor(k / 8), which section 9 uses.

Framing faults are handled as listed below.

=================================================  ========================================================
Case                                               Outcome
=================================================  ========================================================
beat with ``up_sop`` = 0 while no section is open  dropped and counted, error bit 2
beat with ``up_sop`` = 1 while a section is open   closes the open section and starts a new one, no beat is
                                                   lost, error bit 2
beat beyond the 3n beats of its section            dropped and counted, error bit 2
section that ends before 3n beats                  no error, the subcarriers not sent stay zero
=================================================  ========================================================

4 C-plane and configuration stream
==================================

The stream carries packets of 64-bit words, framed by ``cp_sop`` on the first
word and ``cp_eop`` on the last. Bits 63:60 of the first word give the packet
type. The types are listed below.

====  ==============  =====  ===================================================
Type  Packet          Words  Action
====  ==============  =====  ===================================================
1     section record  1      stores one section of a symbol in the section table
2     beam weights    4      writes the weight vector of one beam
3     register write  1      writes one register (section 5)
====  ==============  =====  ===================================================

Packets take effect in stream order, and a stall of one packet stalls the
whole stream. The fields of a section record are listed below. Other bits are
reserved and ignored.

=====  ===========  ================================
Bits   Field        Range
=====  ===========  ================================
63:60  type         1
59:56  symbol       0 to 15
49:48  layer        0 to 3
43:32  section ID   0 to 4,095
30:22  start PRB s  0 to 272
20:12  PRB count n  1 to 273, with s + n at most 273
6:0    beam         0 to 127
=====  ===========  ================================

A beam-weight packet carries a 192-bit vector. The antenna a (0 to 7) takes
bits 24a+23 to 24a, with I in bits 24a+11 to 24a and Q in bits 24a+23 to
24a+12, each a signed 12-bit value. The words of the packet are listed below.
Other bits are reserved and ignored.

====  =====  ====================================
Word  Bits   Content
====  =====  ====================================
0     63:60  type 2
0     59:56  symbol for which the beam is written
0     6:0    beam
1     63:0   vector bits 63:0
2     63:0   vector bits 127:64
3     63:0   vector bits 191:128
====  =====  ====================================

The fields of a register write are listed below. Other bits are reserved and
ignored.

=====  ================
Bits   Field
=====  ================
63:60  type 3
47:40  register address
31:0   data
=====  ================

Stream faults are handled as listed below.

=================================================  =========================================================
Case                                               Outcome
=================================================  =========================================================
type other than 1, 2 or 3                          words dropped up to and including ``cp_eop`` or up to the
                                                   next ``cp_sop``, error bit 3
``cp_eop`` before or after the expected last word  packet dropped, error bit 3
word with ``cp_sop`` = 1 inside an open packet     open packet dropped as too short, error bit 3, and a new
                                                   packet starts. Every ``cp_sop`` starts a new packet, also
                                                   inside a packet that is being dropped.
word with ``cp_sop`` = 0 while no packet is open   word dropped, error bit 3
section record with n = 0 or s + n above 273       record dropped, error bit 1
=================================================  =========================================================

5 Registers
===========

Registers are written by type-3 packets. They cannot be read, and the status
is given on the ports of section 10. The registers are listed below. Writes to
other addresses and to bits outside the named fields are ignored.

=======  ============  ====  =====  ============================================================
Address  Name          Bits  Reset  Action
=======  ============  ====  =====  ============================================================
0x00     OUTPUT_SHIFT  3:0   2      combiner shift s = 11 + OUTPUT_SHIFT. A sweep uses the value
                                    at its strobe.
0x01     STATUS_CLEAR  0     none   writing 1 clears ``cp_drop_count`` and ``cp_error``. Nothing
                                    is stored.
=======  ============  ====  =====  ============================================================

6 Egress
========

A sweep sends one word for each active subcarrier k = 0 to 3,275 of its
symbol, in order of k, 3,276 words in all. The words carry no symbol number,
and the IFFT counts them from its strobe. The layout of a word is listed
below.

================  =======================================
Bits              Content
================  =======================================
32a+15 to 32a     antenna a (0 to 7), I, two's complement
32a+31 to 32a+16  antenna a (0 to 7), Q, two's complement
================  =======================================

Once ``eg_valid`` is high, it stays high and ``eg_data`` stays unchanged until
the word is transferred. With ``eg_ready`` held high, consecutive words of a
sweep are exactly 2 clk_quarter cycles apart, so the 3,276 words take 6,551
cycles from the first to the last inclusive. After ``eg_ready`` has been low,
up to 13 words may leave on consecutive cycles. Between sweeps
``eg_valid`` is low.

A clk_quarter cycle in which ``eg_strobe`` is high is one strobe, for the
symbol on ``eg_symbol`` in that cycle. The IFFT gives one strobe a symbol, one
cycle long. From the clk_quarter edge that samples the strobe to the edge that
transfers the first word of its sweep, at most 12 clk_quarter cycles pass,
with ``eg_ready`` high. The bound holds when the strobe's symbol is the
previous strobe's plus one, its C-plane ended at least 64 clk_quarter cycles
before the strobe, no sweep is in progress at the strobe, and the strobe is
not the first after a reset.

7 Symbols, strobes and sweeps
=============================

Symbols are numbered by a 4-bit running count, modulo 16, which the U-plane
source, the C-plane source and the IFFT share. It is not the O-RAN symbol ID.
The block takes the number from ``eg_symbol`` at every strobe, and a strobe's
symbol is normally the previous strobe's plus one. A strobe whose symbol is
not the previous strobe's plus one, modulo 16, is out of sequence. It sets
error bit 0, discards the section records transferred before it, stored or
waiting for a slot, for every symbol other than its own, the previous
strobe's and that of the sweep in progress, and is otherwise taken like any
other strobe. The records of the new count are therefore taken at once. The
previous strobe is the last one sampled since the reset, whether it started a
sweep, was remembered or was dropped. The first strobe after a reset is never
out of sequence. Scan shift loads the previous strobe's symbol with chain
data, so ``rst_n`` must be asserted after a scan test and before the first
strobe.

A strobe for symbol S starts the sweep of S. The sweep ends when its last
subcarrier has been issued. Its end frees the section slot of S and ends the
hold on weight writes to the beams of S. At the ports, the sweep has certainly
ended once the last word of S has been transferred, and it has certainly not
ended while 16 or more words of S remain to be transferred. Between these
points its end is not defined at the ports.

If a strobe is dropped, or a strobe's symbol is not the previous one plus
one, the grid can hold beats written for a symbol that is never swept. The
egress data is then not defined for the sweep of a strobe out of sequence
and, after a dropped strobe, for the sweep of the next strobe that starts a
sweep or is remembered. A dropped strobe gets no sweep, also when it is out of
sequence. It does not affect the remembered sweep, unless it is out of
sequence, the strobe before it was dropped too, and the remembered symbol is
none of its own, the previous strobe's and that of the sweep in progress: it
then discards the remembered sweep's records, and that sweep's data is not
defined. The word count and order of every sweep are defined.

8 Arithmetic
============

For subcarrier k and antenna a of symbol n, each layer l gives the grid sample
x_l and the weight w_la. The sample x_l is that of the last beat of symbol n
written to subcarrier k of layer l, and zero if none was written. The weight
w_la is that of antenna a in the beam of the record of (n, l) whose range
covers PRB p = floor(k / 12), the earliest such record if several do. It is
zero if no record covers p. A beam that was never written holds an undefined
vector, and a test must write every beam that it uses. The egress sample is formed
as follows::

    acc_I = sum over l of (xI_l * wI_la - xQ_l * wQ_la)
    acc_Q = sum over l of (xI_l * wQ_la + xQ_l * wI_la)
    out   = sat16((acc + 2^(s-1)) >>> s)    for I and Q separately
    s     = 11 + OUTPUT_SHIFT, the value taken for the sweep

The sums are exact, and 31 signed bits hold them. The shift is arithmetic,
and sat16 clamps to -32,768 and 32,767. The default OUTPUT_SHIFT of 2 gives
s = 13.

9 Ordering and shared resources
===============================

9.1 U-plane beats
-----------------

Let S be the symbol of the sweep in progress or, between sweeps, of the last
sweep. A beat of symbol u has the distance d = (u - S) mod 16. Its outcome is
listed below. A held beat waits in the ingress, the beats behind it wait too,
and ``up_ready`` is low while the ingress buffer is full. No held beat is lost.

The distance is first taken in the cycle in which the beat is accepted. A beat
with d = 8 to 15 then is an earlier beat and is dropped and counted, even
where a sweep that starts while it waits behind held beats makes its d
smaller. Any other beat takes d again while it waits, so its outcome follows
the sweeps that start meanwhile.

+--------------------------------+--------------------------------------------------+
| Beat of symbol u               | Outcome                                          |
+================================+==================================================+
| no strobe since the reset      | not accepted, ``up_ready`` stays low             |
+--------------------------------+--------------------------------------------------+
| d = 1, the next symbol         | written. If the sweep of S has not yet read the  |
|                                | beat's word, the beat is held until it has.      |
+--------------------------------+--------------------------------------------------+
| d = 0, the swept symbol        | written if the sweep of S has not yet read the   |
|                                | beat's word, else dropped and counted. It is     |
|                                | dropped for certain when the egress has          |
|                                | transferred subcarrier 8w of S before the beat   |
|                                | is accepted.                                     |
+--------------------------------+--------------------------------------------------+
| d = 2 to 7                     | held until later strobes make d 1 or 0           |
+--------------------------------+--------------------------------------------------+
| d = 8 to 15, an earlier symbol | dropped and counted                              |
+--------------------------------+--------------------------------------------------+
| no section record, d = 1 to 7  | held until the record arrives                    |
+--------------------------------+--------------------------------------------------+
| no section record, d = 0 or 8  | dropped and counted                              |
| to 15                          |                                                  |
+--------------------------------+--------------------------------------------------+

Each beat is written or dropped whole, and so are the two beats that fill one
word together. A beat dropped for want of its section record is dropped
alone, so the other beat of its word may still be written. A dropped beat is
counted once in ``cp_drop_count`` and never changes the grid. In normal
operation the beats of a symbol arrive during the sweep of the symbol before
it, and a beat accepted at least 16 clk_half cycles before its own strobe is
written, unless that strobe overruns a sweep. A beat that fills half 0 of a
word and does not end its section waits for the next beat, and the two beats
of one word are judged together when the second arrives, so for a pair the
16-cycle rule applies to its second beat.

9.2 Requests that meet
----------------------

Where two requests can meet on one address or resource, the outcome is listed
below, or that the order is free.

+--------------------------------+------------------------------------------------------------+
| Requests that meet             | Outcome                                                    |
+================================+============================================================+
| U-plane write and sweep read   | A write granted before the sweep reads the word is sent in |
| on one grid word               | the swept symbol. One granted after it is late for the     |
|                                | swept symbol, or written into the cleared word for the     |
|                                | next symbol. A merge in flight delays the read, so a beat  |
|                                | is never split between two symbols.                        |
+--------------------------------+------------------------------------------------------------+
| two merges into one shared     | Both halves are kept. The second merge sees the first      |
| word of a layer                | through the forward path.                                  |
+--------------------------------+------------------------------------------------------------+
| two beats for one subcarrier   | The later beat in the stream is kept.                      |
| of one symbol and layer        |                                                            |
+--------------------------------+------------------------------------------------------------+
| two records of one symbol and  | The earlier record's beam is used for the PRB.             |
| layer covering one PRB         |                                                            |
+--------------------------------+------------------------------------------------------------+
| two records with the same      | The earlier record places the beats.                       |
| symbol, layer and section ID   |                                                            |
+--------------------------------+------------------------------------------------------------+
| weight write to a beam used by | Held with ``cp_ready`` low until the sweep ends, whatever  |
| the swept symbol               | the write's own symbol. The swept symbol uses the old      |
|                                | vector for every PRB. If the remembered sweep that follows |
|                                | at once is of the write's own symbol and uses the beam,    |
|                                | the write stays held through that sweep too, which also    |
|                                | uses the old vector for every PRB.                         |
+--------------------------------+------------------------------------------------------------+
| weight write to a beam used by | Held with ``cp_ready`` low until that symbol's sweep ends. |
| a waiting symbol other than    | That symbol uses the old vector.                           |
| its own                        |                                                            |
+--------------------------------+------------------------------------------------------------+
| weight write to a beam used    | Written without a hold.                                    |
| only by its own symbol         |                                                            |
+--------------------------------+------------------------------------------------------------+
| weight write and loader read   | Order free. The loader fetches again after every write.    |
| on one weight macro            |                                                            |
+--------------------------------+------------------------------------------------------------+
| register write and a symbol in | A sweep uses OUTPUT_SHIFT as it was at its strobe. A write |
| flight                         | whose last word is transferred at least 4 clk_quarter      |
|                                | cycles before the strobe applies to that sweep, one        |
|                                | transferred at least 4 cycles after it applies from the    |
|                                | next strobe, and in between the order is free.             |
+--------------------------------+------------------------------------------------------------+
| strobe during a sweep          | The strobe is remembered and error bit 0 is set. The sweep |
| (overrun)                      | in progress finishes and clears its words, and the         |
|                                | remembered sweep starts at once after it. With             |
|                                | ``eg_ready`` high, its first word follows the last word of |
|                                | the sweep before by 2 clk_quarter cycles, as within a      |
|                                | sweep. A remembered strobe out of sequence that is sampled |
|                                | less than 14 cycles before that last word makes the step   |
|                                | longer, 4 cycles at most. Whether it takes OUTPUT_SHIFT at |
|                                | its strobe or at the start of its sweep is free.           |
+--------------------------------+------------------------------------------------------------+
| strobe while another is        | Dropped, error bit 0.                                      |
| remembered                     |                                                            |
+--------------------------------+------------------------------------------------------------+
| strobe out of sequence         | Taken as the other rows of this table give, and error bit  |
| (section 7)                    | 0 is set. A strobe that is ignored sets nothing. If it     |
|                                | also overruns or is dropped, that is one event and the bit |
|                                | is set once. Section records transferred before it, stored |
|                                | or waiting for a slot, are discarded, except those of its  |
|                                | own symbol, of the previous strobe's and of the sweep in   |
|                                | progress. A record whose last word is transferred at least |
|                                | 4 clk_quarter cycles before the strobe is discarded, one   |
|                                | transferred with or after the strobe is kept, and in       |
|                                | between the outcome is free.                               |
+--------------------------------+------------------------------------------------------------+
| strobe during the grid clear   | Remembered without an error, and its sweep starts when the |
| after a reset                  | clear is done. A second strobe during the clear is dropped |
|                                | with error bit 0.                                          |
+--------------------------------+------------------------------------------------------------+
| strobe while ``rst_n`` is in   | Ignored.                                                   |
| effect                         |                                                            |
+--------------------------------+------------------------------------------------------------+
| beat before its section record | Held while d is 1 to 7, until the record arrives. Dropped  |
|                                | and counted, beat by beat, once its symbol has been        |
|                                | strobed (d = 0) or is earlier.                             |
+--------------------------------+------------------------------------------------------------+
| section record for the swept   | Dropped, error bit 1. The expected symbol is the last      |
| symbol, or for an earlier one  | strobed one plus one, and a record is earlier when (symbol |
|                                | - expected) mod 16 is 8 or more. Before the first strobe   |
|                                | after a reset no record is dropped for its symbol.         |
+--------------------------------+------------------------------------------------------------+
| records taken before the first | When a sweep starts, every slot whose symbol lies behind   |
| strobe for a symbol that is    | the swept one ((symbol - swept) mod 16 of 8 or more) is    |
| never swept                    | freed, so the next symbol's records are taken at once. A   |
|                                | record that waited for a slot and is stored as a           |
|                                | remembered sweep starts, in the slot that the sweep before |
|                                | it freed, is not freed by that start.                      |
+--------------------------------+------------------------------------------------------------+
| section record in the first 4  | Order free. It is dropped with error bit 1, or it is       |
| clk_quarter cycles after its   | stored and used for the PRBs from PRB 2 on.                |
| symbol's strobe                |                                                            |
+--------------------------------+------------------------------------------------------------+
| records of a third symbol      | ``cp_ready`` stays low until a slot frees at the end of a  |
| while both slots are taken     | sweep, or until a strobe out of sequence frees a slot or   |
|                                | discards the record. Register writes and weight packets    |
|                                | behind the record wait with it. A waiting record whose     |
|                                | symbol becomes the swept or an earlier one is dropped at   |
|                                | once with error bit 1.                                     |
+--------------------------------+------------------------------------------------------------+
| 33rd record of one symbol      | Dropped, error bit 1.                                      |
+--------------------------------+------------------------------------------------------------+
| ``STATUS_CLEAR`` and a new     | Order free. The new event is counted after the clear or    |
| drop or error within 4         | cleared with the rest.                                     |
| clk_quarter cycles             |                                                            |
+--------------------------------+------------------------------------------------------------+

C-plane for a symbol must end at least 64 clk_quarter cycles before its
strobe. A record or weight packet that ends later, but before the strobe, is
used for the PRBs from PRB 2 on. Its effect on PRBs 0 and 1 is free, and the
latency bound of section 6 may then be missed. A held packet is taken whole,
and one more word may be taken behind it before ``cp_ready`` falls. That word
waits and takes effect in stream order, so a hold on the stream shows as
``cp_ready`` low at any word of a packet.

10 Status outputs
=================

``cp_drop_count`` counts every dropped U-plane beat of all layers, whether
late, of an earlier symbol, without a section record, beyond its section or
outside a section. It saturates at 65,535. ``cp_error`` holds four sticky
flags. Both outputs change only on clk_quarter edges, follow an event within
16 clk_quarter cycles, and are cleared by a write of 1 to STATUS_CLEAR or by
``rst_n``. For a dropped beat the 16 cycles run from the latest of its
acceptance, the end of any hold on it or on the beats ahead of it and, for a
beat that fills half 0 of a word, the acceptance of the next beat. The flags
are listed below.

===  ===============  ===========================================================
Bit  Name             Set by
===  ===============  ===========================================================
0    strobe fault     a strobe during a sweep or while another strobe is
                      remembered (overrun), or a strobe out of sequence
                      (section 7)
1    record dropped   a section record for a slot that already holds 32, with a
                      bad PRB range, or for the swept or an earlier symbol
2    U-plane framing  a beat outside a section, a first beat inside an open
                      section, or a beat beyond its section
3    packet dropped   a C-plane packet of unknown type or wrong length, or a word
                      outside a packet
===  ===============  ===========================================================

11 Pass-through
===============

The pass-through is three register stages on ul_clk with no backpressure.
A word sampled at a rising edge with ``ul_in_valid`` high appears on
``ul_out_data`` with ``ul_out_valid`` high three ul_clk cycles later. While
``ul_out_valid`` is low, ``ul_out_data`` holds the last valid word. After
``ul_rst_n`` it may instead hold a word that was in the second stage when the
reset took effect, which never leaves with ``ul_out_valid`` high, until the
next valid word passes. The data
registers are not reset, and ``ul_out_data`` is undefined until the first
valid word has passed after power-up.

12 Resets
=========

The two resets act independently. Their minimum lengths and actions are
listed below.

+--------------+------------------------+----------------------------------------------------+
| Reset        | Minimum length         | Action                                             |
+==============+========================+====================================================+
| ``rst_n``    | low at 8 consecutive   | resets the mapper. The section table, the U-plane  |
|              | clk_core rising edges  | and stream pipelines, the sweep, any remembered    |
|              |                        | strobe, the expected symbol, the weight cache and  |
|              |                        | the egress FIFO are emptied, the registers take    |
|              |                        | their reset values and the status outputs are      |
|              |                        | cleared. The grids are cleared after the release,  |
|              |                        | and the weight store keeps its contents. The       |
|              |                        | pass-through is not affected.                      |
+--------------+------------------------+----------------------------------------------------+
| ``ul_rst_n`` | low for 4 ul_clk       | clears the valid stages of the pass-through. Its   |
|              | cycles, with ul_clk    | data registers are not reset, and the mapper is    |
|              | running                | not affected.                                      |
+--------------+------------------------+----------------------------------------------------+

``rst_n`` is sampled by clk_core. Let R be the first clk_core rising edge that
samples it low and F the first that samples it high again. E2 is the second
clk_core rising edge after F. The divided clocks keep running during reset.
At the release they are realigned, so clk_half and clk_quarter rise at E2 and
on every second and fourth core edge after that, which the phase outputs
show. The period of a divided clock that ends at E2 can be shorter than
normal, down to one core period. The ports enter and leave reset as listed
below.

+------------------------+--------------------------------+----------------------------------+
| Port                   | Entering reset                 | Leaving reset                    |
+========================+================================+==================================+
| ``up_ready``           | low from the third clk_half    | low until the grid clear is done |
|                        | rising edge after R at the     | and the first strobe after the   |
|                        | latest                         | release has been sampled         |
+------------------------+--------------------------------+----------------------------------+
| ``cp_ready``           | low from the third clk_quarter | high in the clk_quarter cycle    |
|                        | rising edge after R at the     | that starts at E2                |
|                        | latest                         |                                  |
+------------------------+--------------------------------+----------------------------------+
| ``eg_valid``           | low from the third clk_quarter | low until the first word of the  |
|                        | rising edge after R at the     | first sweep                      |
|                        | latest                         |                                  |
+------------------------+--------------------------------+----------------------------------+
| ``eg_strobe``          | ignored from the edge at which | sampled from the clk_quarter     |
|                        | ``cp_ready`` falls             | rising edge after E2             |
+------------------------+--------------------------------+----------------------------------+
| ``cp_drop_count``,     | zero from the edge at which    | zero until a new event           |
| ``cp_error``           | ``cp_ready`` falls             |                                  |
+------------------------+--------------------------------+----------------------------------+
| ``ul_out_valid``       | low from the fourth ul_clk     | words sampled from the fourth    |
|                        | rising edge after ``ul_rst_n`` | ul_clk rising edge after         |
|                        | falls at the latest            | ``ul_rst_n`` rises pass normally |
+------------------------+--------------------------------+----------------------------------+

A transfer at the edge at which a port's ready signal falls is lost, and so is
every transfer accepted before it whose effect has not yet reached the grid,
the section table, the registers or the egress. No port accepts a transfer
while the logic behind it is in reset. The grids are cleared after the
release, so no U-plane beat accepted before a reset reaches the egress.
Section records and register writes accepted before it are lost. A weight
packet is written within 8 clk_quarter cycles after its last word is
transferred or its hold ends, and a reset within that time may lose it. The
beam then keeps its old vector and never holds a mix of two. Egress words
still buffered when ``eg_valid`` falls are lost, so the IFFT sees fewer than
3,276 words of that symbol.

After ``rst_n`` the grid clear takes 256 clk_half cycles from E2. The first
strobe after the release starts the first sweep, which may miss the latency
bound. ``up_ready`` rises after that strobe once the clear is done. Beats and
packets after a reset start with a first beat or word, and one without
``up_sop`` or ``cp_sop`` counts as a framing fault. The pass-through keeps
running through ``rst_n``, and the mapper through ``ul_rst_n``. The two resets
may overlap in any order.

13 Test ports
=============

In functional operation ``scan_mode`` and ``scan_en`` are held low and
``scan_in`` is ignored. ``scan_out`` is low in the RTL and carries the chain
outputs in the netlist, where it is not defined in functional operation. In
shift mode both are high, scan_clk is the only clock, and the 20 chains shift
on its rising edges. Each chain inverts along its length, and the chain
lengths are fixed at the first synthesis.
