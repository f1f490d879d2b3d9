===========================
Broomedge-BPM design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Rows R1
to R11 are their findings. Rows S1 to S5 are cases from a second review of the
plan, which changed the design. Rows C1 to C6 are findings of a review of
the signed-off layout of run 11, which changed the flow, the checks, the
hand-off views or the documents. Rows G1 to G6 are findings of a review of the
clock-gating plan of release 1.1, made before the change by a reviewer with no
part in it, who was given the requirements and the changed plan. Rows E1 to
E8 are findings of a review of the plan of release 1.2 (spare cells and the
strobe fault change order), made in the same way before the change order was
laid out. Rows V1 to V5 are findings of a review of the plan of release 1.3
(the strobe fault in the RTL and the 1228.8 MHz grade), and rows W1 to W3
are the cases that a reviewer with no part in that plan worked through it
before the first routed run at 813.80 ps, on the routed base of release 1.2
timed at the new periods and on the placed layout of the new plan. Rows Q1
to Q5 are findings of a review of the plan of release 1.4 (the square
derivative), made before the floorplan by a reviewer with no part in the
plan. Rows F1 to F5 are the cases that a reviewer with no part in the
derivative's floorplan worked through the specification's derivative
section and the first placement's reports (run 26); a routed trial of that
floorplan ran beside the review, and its results were not given to the
reviewer. Rows K1 to K3 are findings of a review of the plan of release 1.5
(hold met by the clock tree in both outlines), made before the first change
by a reviewer with no part in the plan. Every fix is part of the Broomedge-BPM block
specification, and each row names the test or run that must show its case.
The result of each run is recorded with the run.

+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| ID  | Failing case                                 | Severity | Fix                                  | Test or run        |
+=====+==============================================+==========+======================================+====================+
| R1  | The divided-clock ports had no clock or      | high     | ``rst_n`` is synchronous and timed   | divider edge       |
|     | phase at the boundary, and a synchronized    |          | at the pin, the dividers are         | simulation,        |
|     | asynchronous reset left the divider phase    |          | realigned at its release, and        | resets, placed     |
|     | open. An IFFT that samples one core edge     |          | ``up_phase``, ``cp_phase`` and       | timing report      |
|     | after the block's quarter edge leaves        |          | ``eg_phase`` give the phases on      | (runs/)            |
|     | eg_data a margin of 0.904 - 1.81 ns, which   |          | clk_core.                            |                    |
|     | is negative.                                 |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| R2  | The core clock gate with a tied enable       | high     | The core gate's enable comes from a  | placed timing      |
|     | passes no edge in the timer, so the combiner |          | register that resets to 1. The       | report (runs/)     |
|     | and the core word register get no repair     |          | flow's constraints leave             |                    |
|     | before sign-off.                             |          | ``scan_mode`` and ``scan_en`` free.  |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| R3  | A merge into word 3m+1 passed the lateness   | high     | Lateness is decided at the port      | ``make model``,    |
|     | test at entry, the sweep then read and       |          | grant, a sweep read waits for a      | merge              |
|     | cleared the word, and the merge landed after |          | merge in flight on its word, and the |                    |
|     | the clear. Symbol S lost four subcarriers    |          | clear invalidates the forward entry. |                    |
|     | and S+1 gained them. The forward entry also  |          |                                      |                    |
|     | outlived the clear.                          |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| R4  | Before strobe 0, a beat of symbol 1 found    | high     | The pointer carries the swept        | ``make model``,    |
|     | word 0 cleared and overwrote symbol 0,       |          | symbol's number, and the grid        | holdoff            |
|     | because the hold-off could not tell the next |          | ordering table decides by distance.  |                    |
|     | symbol from a later one.                     |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| R5  | An extension for symbol n+1 rewrote beam 5   | high     | A weight write is held while its     | beams              |
|     | at quarter cycle 2,000 of sweep n, and PRBs  |          | beam is in the swept symbol's in-use |                    |
|     | 84 to 272 of n used the new weights.         |          | mask.                                |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| R6  | The U-plane lookup had no layer. Section ID  | high     | ``up_layer`` is sent on the first    | sections           |
|     | 5, used on all four layers, matched four     |          | beat, and the table is keyed on      |                    |
|     | entries and put all four runs into one grid. |          | symbol, layer and section.           |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| R7  | The rule for LANES compared unlike counts.   | medium   | Placed instances are counted like    | cell count at      |
|     | At 3 lanes the sweep takes 8,736 quarter     |          | for like, and a LANES other than 4   | first synthesis    |
|     | cycles, and 5 or 6 lanes with one layer each |          | needs a packed schedule.             | and placement      |
|     | leave lanes idle.                            |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| R8  | 60 ps of mux and gate, a 300 ps LVT tree and | high     | clk_core enters at the north edge    | insertion script,  |
|     | a 142 um trunk from the west edge exceed 350 |          | above the root on an M7 trunk, clock | SLVT share script  |
|     | ps of insertion. SLVT flip-flops (20         |          | buffers are SLVT, flip-flops LVT,    |                    |
|     | percent) and 16 percent SLVT logic give 36   |          | and a Vt recovery pass follows       |                    |
|     | percent.                                     |          | routing.                             |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| R9  | About 50 ps of hold on 2,528 macro inputs,   | high     | The macro clock pins are hung about  | placed timing      |
|     | at five buffers each, adds about 12,600      |          | 40 ps early on the register tree,    | report (runs/),    |
|     | cells that the estimate lacked.              |          | and the estimate is restated at      | cell count at      |
|     |                                              |          | 50,000 to 60,000.                    | first synthesis    |
|     |                                              |          |                                      | and placement      |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| R10 | Crossing registers behind a second level of  | medium   | Crossing registers use load enables  | skew script        |
|     | clock gates spread over the die had no skew  |          | or one gate per bank beside them,    |                    |
|     | plan. Gated branches are balanced only       |          | and all are balanced to one latency. |                    |
|     | coarsely (84 ps with 72 gates, 133 to 330 ps |          |                                      |                    |
|     | with stock settings).                        |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| R11 | With the divider gates forced on during      | medium   | The dividers keep dividing during    | resets, reset_min  |
|     | reset, up_ready and eg_valid changed on odd  |          | reset, and each divided domain       |                    |
|     | core edges, outside their budgets.           |          | resets from its own register.        |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| S1  | Symbol 5 waits with beam 7 after sweep 4     | high     | A weight write is also held while    | beams              |
|     | ends. A weight write for symbol 6 then       |          | its beam is in the mask of a waiting |                    |
|     | rewrites beam 7, since the mask covered only |          | slot of another symbol.              |                    |
|     | the swept symbol, and symbol 5 is sent with  |          |                                      |                    |
|     | symbol 6's weights.                          |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| S2  | The strobe carried no symbol number. A slice | high     | The IFFT sends ``eg_symbol`` with    | resets, workload   |
|     | reset between strobes 9 and 10 restarts its  |          | every strobe, the block loads it at  |                    |
|     | count at 0, holds the beats of symbol 10 and |          | each one, all sources share one      |                    |
|     | sends them nine symbols late, so the IFFT    |          | count modulo 16, and beats are held  |                    |
|     | adds partial sums of different symbols.      |          | after a reset until the first        |                    |
|     |                                              |          | strobe.                              |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| S3  | A beat of symbol 4 that reaches the scatter  | high     | Distances 8 to 15 are earlier        | holdoff            |
|     | after strobe 5 counts as 15 ahead, is held,  |          | symbols, and their beats are dropped |                    |
|     | blocks the U-plane for 14 symbols and then   |          | and counted.                         |                    |
|     | lands in a new symbol 4.                     |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| S4  | The records of symbol 5 wait behind a weight | high     | A beat without its entry is held     | sections           |
|     | write that is held until sweep 4 ends, while |          | while its symbol is 1 to 7 ahead,    |                    |
|     | the beats of symbol 5 arrive with no section |          | and dropped and counted once its     |                    |
|     | entry. Dropping them and holding them were   |          | symbol is strobed or earlier.        |                    |
|     | both possible readings.                      |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| S5  | eg_ready low for 3,400 quarter cycles        | medium   | The strobe is remembered, the sweep  | overrun,           |
|     | stretches sweep 4 past strobe 5. Restarting  |          | finishes and clears, the next starts | backpressure       |
|     | leaves words uncleared, and ignoring the     |          | at once and error bit 0 is set. A    |                    |
|     | strobe makes later symbols slip.             |          | second strobe while one is           |                    |
|     |                                              |          | remembered is dropped with bit 0.    |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| C1  | The flow's constraints stopped scan_clk at   | high     | scan_clk copies (``scan_half``,      | flow hold report,  |
|     | the divider gates, so shift-mode paths in    |          | ``scan_quarter``) are generated on   | sign-off hold/shift|
|     | clk_half and clk_quarter had no hold repair, |          | the divider gate outputs in the      | at FF (runs/012)   |
|     | and a pad cell at each chain input stood in  |          | flow's SDC. The pads are removed.    |                    |
|     | for it.                                      |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| C2  | The FF hold margin (+7.5 ps) had no stated   | medium   | The two weight-store SRAM clocks,    | ``make             |
|     | cause, and two SRAM clock pins trailed their |          | which trailed, are led from an early | hold-classes``     |
|     | registers by up to 8.6 ps against a planned  |          | net within 50 um. The 20 worst hold  | (runs/012)         |
|     | 40 ps lead.                                  |          | endpoints are listed by class.       |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| C3  | The path-group table gave +97.3 ps where the | medium   | The table times the layout that the  | ``make             |
|     | sign-off gave +106.8 ps, and named no run,   |          | sign-off judged with its parasitics  | path-table``       |
|     | layout or parasitics.                        |          | and names the run and commit.        | (runs/012)         |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| C4  | The ``word_load_phase`` assertion fired at   | high     | Every assertion is disabled while    | ``make             |
|     | 1 ns from a random start, before reset had   |          | the reset pin is low.                | bench-random``,    |
|     | acted, and the grid-read multicycle rests on |          |                                      | ``make             |
|     | it.                                          |          |                                      | mutant-phase``     |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| C5  | The clk_core trunk was said to run on M7,    | low      | The trunk's layers are measured, and | ``make             |
|     | but nothing held it there or measured it.    |          | the clock check fails when less than | check-clocks``     |
|     |                                              |          | 95 percent of its vertical run lies  | (runs/012)         |
|     |                                              |          | on M7.                               |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| C6  | The hand-off SDCs sourced the sign-off       | high     | One stand-alone SDC for each mode    | ``make             |
|     | command's helper and could not be read by    |          | and corner, written by the timer     | check-handoff-sdc``|
|     | chip integration.                            |          | with every port delay resolved.      | (runs/012)         |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| G1  | The shift mode holds ``scan_en`` at 1 at the | high     | The flow's constraints leave         | sign-off slack     |
|     | port, so SE is constant at all 277 inferred  |          | ``scan_en`` free, so every gated     | shift at SS and    |
|     | gates, and OpenSTA passes no edge through an |          | path is repaired in both modes. The  | FF, ``make         |
|     | ICG held open. The 4,381 gated bits and      |          | sign-off times the registers behind  | hold-classes``     |
|     | their SI hold would go untimed in shift.     |          | a gate held open, and the own timing | (runs/015)         |
|     |                                              |          | checks move each case analysis off   |                    |
|     |                                              |          | the gate pins that it holds at 1.    |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| G2  | Three gated banks launch crossings (the half | high     | The launching banks stay gated. The  | ``make             |
|     | capture register, the egress hold register   |          | clock check takes the skew at each   | check-clocks``     |
|     | and the weight stage). A gate and its branch |          | crossing register against every      | (runs/015)         |
|     | were estimated at 60 to 73 ps at SS, which   |          | register that it exchanges data      |                    |
|     | would take the crossing skew to 73 to 98 ps  |          | with, launch registers included, and |                    |
|     | against 80 ps.                               |          | fails above 80 ps.                   |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| G3  | Registers behind a second level of gates     | high     | The tree is built through the gates  | ``make             |
|     | would reach clk_core's insertion limit (est. |          | of each domain and balanced with     | check-clocks``     |
|     | 380 to 393 ps against 350 ps), or spend the  |          | them. Insertion and skew of every    | (runs/015)         |
|     | gate's delay inside the 80 ps skew budget.   |          | domain are measured at SS.           |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| G4  | A chain stitched by location enters and      | medium   | Once the tree is built, each chain   | hold chains by     |
|     | leaves gated banks, where a gated register   |          | is regrouped so that flip-flops on   | sink (runs/015),   |
|     | captures 25 to 35 ps later at FF than its    |          | one clock leaf follow each other.    | ``make             |
|     | neighbour, and up to 554 SI pins would need  |          |                                      | hold-classes``     |
|     | hold cells.                                  |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| G5  | Synthesis ties every inferred SE to one      | medium   | The scan stage moves every gate's SE | ``make             |
|     | tie-low net, which also drives SRAM data     |          | off the tie onto ``scan_en``, and a  | check-gates``,     |
|     | bits. A gate that the scan stage missed      |          | check traces the SE of every gate to | ``make             |
|     | would stop its registers shifting while its  |          | its port in the placed and final     | check-gates-fault``|
|     | enable is off.                               |          | netlists.                            |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| G6  | The plan said that every set of 16 bits is   | low      | The specification names the 255      | breakdown of       |
|     | gated and that 16 bits is the gate's drive,  |          | ungated enable bits, gives 16 bits   | runs/014           |
|     | and did not keep the three matched root      |          | as the synthesis floor and keeps the |                    |
|     | gates in place. The port-timed enables of    |          | root gates fixed.                    |                    |
|     | the skid buffer and C-plane header stayed    |          |                                      |                    |
|     | ungated.                                     |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| E1  | The eight modules planned in the             | medium   | A module inside a pass-through region| ``make             |
|     | pass-through strip were pushed out of it by  |          | joins the group of its stage, so     | check-spares``,    |
|     | the strip's placement fences, two into the   |          | legalization keeps it in the strip.  | ``make             |
|     | grid-bank channels. 557 of 867 pass-through  |          | A check holds every register within  | check-spares-      |
|     | registers were more than 30 um from a        |          | 33 um of a module.                   | fault``            |
|     | module, the worst 82 um, which the wire      |          |                                      |                    |
|     | formula puts at 237 ps.                      |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| E2  | A spare flip-flop of a clk_quarter module    | medium   | A change order takes spare flip-flops| specification,     |
|     | moved onto a clk_half leaf stays in a        |          | only from modules of the register's  | section 14         |
|     | clk_quarter chain, and shift hold at FF then |          | own domain, stated in the            |                    |
|     | fails by 10.8 ps (placement parasitics).     |          | specification with the case.         |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| E3  | The plan said that every spare flip-flop     | low      | The text names the root net of each  | specification,     |
|     | hangs behind its domain's divider gate.      |          | domain.                              | section 14         |
|     | Those of clk_core hang on ``clk_root``       |          |                                      |                    |
|     | beside the always-open core gate.            |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| E4  | The distance rule took 7 kOhm for an x1      | low      | The derivation uses 5 kOhm and the   | ``make             |
|     | gate and gave 28 um. The kit's x1 cells      |          | check holds 33 um.                   | check-spares``     |
|     | drive about 5 kOhm at SS, which gives        |          |                                      |                    |
|     | 38 um.                                       |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| E5  | The 104 spare flip-flops lengthen the        | low      | The specification and the            | ``make             |
|     | chains to 873, against 869 before, and the   |          | integration notes give the new chain | check-scan``       |
|     | plan did not say that the test patterns      |          | lengths and the need for new         |                    |
|     | change.                                      |          | patterns.                            |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| E6  | The new interface row said that an           | low      | The row refers to the other rows of  | sequence run       |
|     | out-of-sequence strobe is taken as the       |          | the table and says that an ignored   |                    |
|     | rows above give and sets bit 0, which for a  |          | strobe sets nothing.                 |                    |
|     | strobe during reset contradicts the row      |          |                                      |                    |
|     | that ignores it.                             |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| E7  | After scan shift, the previous symbol and    | low      | The interface document and the       | resets run,        |
|     | its valid bit hold chain data. Without a     |          | integration notes require ``rst_n``  | ``make             |
|     | reset, the first strobe compares against     |          | after a scan test and before the     | check-fourstate``  |
|     | them.                                        |          | first strobe.                        |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| E8  | The change order's timing report showed      | low      | A script reports the worst path      | ``make             |
|     | only the branch of the old term.             |          | through every output of the taken    | eco-paths``        |
|     |                                              |          | cells, in both modes at SS and FF.   |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| V1  | The patched testbench was not in the lock:   | high     | The lock holds the patched testbench | ``signoff lock``   |
|     | applying the strobe fault patch to tb/       |          | with the sequence run; the patch is  | in CI              |
|     | failed the lock check on two locked files,   |          | applied to rtl/, model/, tb/, the    |                    |
|     | and copying the lock back restored the old   |          | interface text and design.json in    |                    |
|     | bench, which failed +test=sequence as an     |          | one commit.                          |                    |
|     | unknown run.                                 |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| V2  | The plan expected RTL pipelining that no     | medium   | The first run takes the RTL with the | first routed run   |
|     | routed figure calls for: recomputed at       |          | strobe fault, unchanged, through     | at 813.80 ps (run  |
|     | 813.80 ps, the routed base of release 1.2    |          | routing at 813.80 ps; an RTL change  | 22)                |
|     | holds clk_core paths at +15.0 ps, and a new  |          | only for a routed miss that repair,  |                    |
|     | stage would change cycle behaviour at both   |          | placement and the tree could not     |                    |
|     | grades, the chains and the test patterns.    |          | fix, with its own row.               |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| V3  | The draft scaled clock uncertainty and port  | high     | Only the periods of clk_core,        | sign-off ``slack`` |
|     | budgets by 0.9: a U-plane input with +40 ps  |          | clk_half and clk_quarter shrink;     | and ``sdc`` under  |
|     | against 729 ps is -41 ps if the neighbour    |          | uncertainty and every port budget    | ``bpm_1228``;      |
|     | still delivers at 810 ps.                    |          | keep their values in ps. ``make      | ``make check-      |
|     |                                              |          | check-grade-sdc`` holds the two SDCs | grade-sdc``        |
|     |                                              |          | to the period alone, and its fault   |                    |
|     |                                              |          | run scales the U-plane budget.       |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| V4  | Per-grade skew and insertion targets were    | medium   | One set of tree targets (80, 350 and | sign-off           |
|     | ill-defined, and the one clock bar that      |          | 420 ps) for the layout;              | ``clocks`` under   |
|     | scales was not named; a 0.9 scaling would    |          | specification section 16 states the  | ``bpm_1228``;      |
|     | fail clk_core insertion 339.9 ps against 315 |          | port-register bar at 40.7, 81.4 and  | ``make check-      |
|     | ps.                                          |          | 162.8 ps.                            | clocks``           |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| V5  | The fallback could not meet the release      | medium   | ``RELEASE_1228=0`` judges the faster | release run        |
|     | bars, and CI already exceeded its aim: with  |          | grade without the release bars if it | record; CI time in |
|     | grade misses pending, ``--release`` on       |          | is missed; the change-order jobs     | the README         |
|     | ``bpm_1228`` fails, and CI took 23.1 minutes |          | leave CI and its time is measured.   |                    |
|     | before a second early sign-off.              |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| W1  | The plan's grid read from clk_half to        | medium   | The path table gives the exception   | ``make path-       |
|     | clk_core at +35.5 ps is the wrong path: the  |          | and the single-cycle paths of a      | table`` on the     |
|     | worst half-to-core path of release 1.2 is a  |          | clock pair as separate rows. Closure | routed run at      |
|     | single-cycle control crossing                |          | work goes to the clk_core combiner,  | 813.80 ps          |
|     | (``grid_bank.clear_done`` to                 |          | not the grid read.                   |                    |
|     | ``sweep.pending_shift``), +125.9 ps at       |          |                                      |                    |
|     | 813.80 ps; the multicycle grid read itself   |          |                                      |                    |
|     | has +1,350.8 ps at SS.                       |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| W2  | The proof of the grid read's multicycle does | high     | A second assertion in the divider,   | ``make mutant-     |
|     | not catch a wrong load phase:                |          | ``half_phase_follows_gate``, holds   | phase`` (fault     |
|     | ``word_load_phase`` judges the load against  |          | ``half_phase`` equal to the half     | ``invert``)        |
|     | ``half_phase``, the register that times the  |          | gate's enable at every core edge,    |                    |
|     | load, so the fault ``half_phase <=           |          | and the inverted phase register      |                    |
|     | !half_next`` puts every load one core period |          | joins the phase mutants. The design  |                    |
|     | after a half edge and passes the             |          | is not changed.                      |                    |
|     | backpressure run with no failure.            |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| W3  | All of the clk_core margin at 813.80 ps is   | low      | Record the spread of the first       | first routed run   |
|     | in the combiner: on the routed base of       |          | routed run by module, and fix the    | at 813.80 ps (run  |
|     | release 1.2, 8, 70 and 321 endpoints lie     |          | combiner's launch leaves and the     | 22)                |
|     | under 25, 50 and 100 ps, 258 of them in the  |          | enable's fanout by repair and the    |                    |
|     | combiner and 63 on the 1,024-bit word load   |          | tree.                                |                    |
|     | enable.                                      |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| Q1  | The draft's macro field was wider than the   | high     | Die 241.92 x 239.76 um (58,003 um2), | floorplan check    |
|     | square core, and its die was off the row     |          | core 237.60 x 235.44 um at 60.2      | and sign-off       |
|     | grid: 16 + 4 x 33.25 + 2 x 20 + 15 + 33.25 = |          | percent; field 222.25 um leaves a    | ``goals`` on the   |
|     | 237.25 um against a 236.9 um core before     |          | 15.35 um east column; the floorplan  | derivative         |
|     | halos; a 241.2 um square is not a multiple   |          | script keeps a fit check on the sum. |                    |
|     | of the 2.16 um step, and a 241.92 um square  |          |                                      |                    |
|     | is 58,525 um2, over the 58,200 um2 goal.     |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| Q2  | The draft put the combiner in the column     | medium   | The east column holds the weight     | placement and      |
|     | where the weight macros' 521 M4 pins each    |          | pins' wires, the weight store's      | global-route       |
|     | come out west; at 11.1 pins per um they need |          | registers and the macro-input hold   | reports of the     |
|     | about 18 um of channel, more than the        |          | cells; the combiner lies in the      | first derivative   |
|     | column.                                      |          | band, and the placed check reports   | layout             |
|     |                                              |          | the band's density and the global    |                    |
|     |                                              |          | route's overflow.                    |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| Q3  | CI and the release run doubled with a second | medium   | The bench runs once per grade; CI    | CI time in the     |
|     | outline: CI took 22.8 minutes against its    |          | judges the derivative's              | README; release    |
|     | 20-minute aim, and the derivative's benches  |          | configurations on lock and design    | run record         |
|     | repeat the base's.                           |          | and its own placed database; a       |                    |
|     |                                              |          | release run signs off one outline    |                    |
|     |                                              |          | and rebuilds the other for a byte    |                    |
|     |                                              |          | comparison.                          |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| Q4  | A 16 um strip gave no margin for the         | low      | Every ul pin stays on M5 at 0.096 um | pin table and      |
|     | pass-through pins: 289 pins on M5 and M7     |          | over about 28 um, past the strip     | routing check of   |
|     | need 15.85 um, and the straps under the pin  |          | over the west part of L0a and L2a;   | the derivative     |
|     | row force about 21 pins to jog in the core   |          | the strip's width follows from its   |                    |
|     | margin.                                      |          | cells.                               |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| Q5  | The draft's grid left out the M7 straps and  | low      | The base's grid with its M7 straps   | sign-off ``ir``    |
|     | moved the top strap pairs away from the      |          | and via pitches; first pairs 1 um    | and ``drc`` on the |
|     | edge: without M7 the M6 to M8 stack breaks   |          | inside the west and south core edges | derivative;        |
|     | the M6 width and V7 enclosure rules; with    |          | and one added pair per layer 1 um    | floorplan check `` |
|     | the base's offsets the last M6 pair ends 5.3 |          | inside the east and north edges.     | power_edge_straps` |
|     | to 7.4 um below the core top.                |          |                                      | `                  |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| F1  | The 578 pass-through port buffers sat in the | medium   | The derivative's placement puts each | placed check ``pas |
|     | first pin channel, 44 um from their pins,    |          | input buffer into the first stage's  | s_through_port_buf |
|     | since legalization keeps other cells out of  |          | group and each output buffer into    | fers`` (fails on   |
|     | the strip's stage regions: every bit crossed |          | the third's                          | the first          |
|     | L0a or L2a twice on M6 (601 to 685 M6 wires  |          | (``flow/bpm_square/ports.tcl``); the | placement);        |
|     | over L0a), and the placement's tightest      |          | placed check holds them to their end | placement          |
|     | gcell (122 %) lay on L2a's pin edge in that  |          | of the strip. The base is left as    | congestion         |
|     | stream. The base has the same detour.        |          | released.                            |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| F2  | Each weight macro's ``wd_in`` and ``rd_out`` | medium   | None before routing, since the       | router's violation |
|     | groups put 256 pins on every M4 track in     |          | global route ends without overflow;  | count and sign-off |
|     | 12.24 um (20.9 pins per um, not 11.1), and   |          | if the router leaves violations      | ``drc`` of the     |
|     | their drivers and read multiplexers line the |          | there, a partial blockage over the   | derivative         |
|     | east column's east edge: an estimated 11.7 % |          | column's east 4 um or a region for   |                    |
|     | of the column's gcells lie above 80 %        |          | the multiplexers east of it.         |                    |
|     | against 1.3 % in the base.                   |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| F3  | The placed report did not give the global    | low      | The placed check gives the           | ``make             |
|     | route's overflow, and the band's density had |          | placement's final overflow (bar 0,   | check-floorplan``  |
|     | no bar.                                      |          | with a fault run), its tightest area | and its fault run  |
|     |                                              |          | and share above 100 %, and the       |                    |
|     |                                              |          | densities of the band and of the     |                    |
|     |                                              |          | east column (bar 60 %).              |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| F4  | The budget plans 15 ps of M7 trunk; release  | low      | The specification's derivative       | ``make             |
|     | 1.3 measured 66.0 ps from pin to test mux    |          | section gives the measured trunk;    | check-clocks`` on  |
|     | (114.9 um of M7), and the base's trunk is    |          | the derivative's insertion is judged | the derivative     |
|     | already 118.8 um, so the derivative's does   |          | on its layout.                       |                    |
|     | not grow (119.88 um).                        |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| F5  | Every core word register lies 0.3 to 13.8 um | low      | The derivative's section says where  | ``make             |
|     | from its half capture register (layer 1's in |          | the capture and word registers lie;  | hold-classes`` and |
|     | the band, not in its channel), so the long   |          | the hold classes give the word       | ``check-clocks``   |
|     | run is on the clk_half path from the macro,  |          | register's hold at FF.               | on the derivative  |
|     | and hold on the 1,024-bit crossing rests on  |          |                                      |                    |
|     | clock skew alone (base: +8.7 ps at FF).      |          |                                      |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| K1  | The draft's capture-side offset breaks the   | high     | An SS budget: the capture side takes | the clock check at |
|     | 80 ps skew budget of clk_half at SS: the     |          | what the clk_half and crossing skew  | SS and the hold    |
|     | capture registers are already its latest     |          | leave, with the SRAM leads in the    | classes at FF on   |
|     | pins, leaving about 26 ps (base) and 18 ps   |          | sum, by a delay below the bank       | each outline's     |
|     | (square) under the earliest SRAM pin, and    |          | gate's output; the rest goes on the  | first layout       |
|     | the draft's later net does not exist.        |          | word side; what neither takes stays  |                    |
|     |                                              |          | as padding with its reason.          |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| K2  | The draft sized the offset from release      | high     | Measure first, per outline: the      | a run record of    |
|     | 1.2's figure of about 30 ps at FF, measured  |          | worst crossing pairs at FF with the  | that measurement   |
|     | on another tree; at SS in 1.3 and 1.4 the    |          | common path's derate removed, the    | on both outlines   |
|     | capture clock already arrives 19.8 and 24.7  |          | skew apart from the derate, the      | before the first   |
|     | ps after the word register's.                |          | unbuffered hold slack, and why the   | change             |
|     |                                              |          | tree stage places about 1,250        |                    |
|     |                                              |          | buffers.                             |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+
| K3  | The draft's setup target could not fail: no  | low      | Worst setup at 1228.8 MHz at least   | path tables and    |
|     | more than 10 ps below, unless the cause is   |          | +40 ps in each outline, and the      | the job's run      |
|     | given, lies inside the spread of a new       |          | slack of each path class that an     | records            |
|     | layout.                                      |          | offset alters before and after it on |                    |
|     |                                              |          | the same layout.                     |                    |
+-----+----------------------------------------------+----------+--------------------------------------+--------------------+


The reviewers also checked and found sound the PRB-to-word mapping with its
shared word 3m+1, the 6,552 quarter cycles for 3,276 words, the strobe latency
of 33 core cycles, the grid clear before the first sweep, the 8-word egress
FIFO against a credit loop of about four words, the outline of about
285 x 238 um at 53 percent, the 20 um pin channels against the 523 M4 pins of
each macro, and the 291 north pins in the 30 um pass-through strip.

The reviewer of the release 1.3 plan checked and found sound, on the routed
base of release 1.2 timed at the new periods (SS setup, FF hold): the
crossings core to half (+538.4 ps), core to quarter (+248.2 ps), quarter to
core (+145.5 ps) and quarter to half (+370.8 ps), each the 904.22 ps figure
less 90.42 ps per core period of the relation; FF hold equal to the
sign-off's at 904.22 ps (+7.9 ps), since every hold check lies on the
launching edge; every port at its unchanged budget, the least being the
phase outputs (+132.9 ps) and ``rst_n`` (+107.5 ps); the port-register skew
of 4.0, 4.3 and 10.4 ps against 40.7, 81.4 and 162.8 ps; the divider's gate
enable (+382.6 ps) and the core reset distribution (+385.9 ps); reset lengths
stated in cycles; and scan shift, whose constraints do not change. The
divider simulations are zero-delay, so they hold for both grades. The
reviewer also found the ``$stable`` term of ``word_load_phase`` vacuous,
since the capture toggle changes only on clk_half edges; it is left in the
RTL, and row W2's assertion carries the proof.

The reviewer of the derivative's plan also checked and found sound the 60
percent arithmetic from 51.8 percent (33,670 um2 of cells and macros), the
band growing from 65.3 to 67.4 um, 52 spare modules from the same 8 x 8
tiles, chain lengths under 1,000 with the same 104 spare flip-flops, a clock
trunk of about 120 um with 19 ps of clk_core insertion in hand, the grid
read's longest run of about 175 um as in release 1.3, hold independent of
the grade, and 293 north pins in 28 um of the 241.92 um edge.

The reviewer of the derivative's floorplan found sound, on the first
placement: the field's columns at the planned x with 11.35 um of rows
inside the halos and no cell or row inside a halo; every pin at its table
position, 14 north and 9 south M5 pins over straps (jogging in the margin),
``clk_core`` and ``rst_n`` clear of the M7 straps; the band at 43.7 percent
with no overflow after the global route; the root within 3 um of the core
centre, the farthest core corner 236.5 um from it against 256.0 um in the
base, and placement setup at 813.80 ps of +42.5 ps for clk_core (base
-0.5 ps); room in the east column for the macro-input hold cells; the edge
strap pairs in place at the channel tops; and 20 chains of 747 to 875
flip-flops.

Results
=======

The table gives the result of each covering test or run on the implementation.
Layout figures of rows R to C come from the clean rebuild of release 1.0,
sign-off run 12 (``runs/012``), and those of rows G from the clean rebuild
of release 1.1, sign-off run 15 (``runs/015``). Both passed the whole
sign-off. Rows E come from the record run of release 1.2, run 20
(``runs/020``), which built the base and the change order in a clean clone.
Rows V and W come from the record run of release 1.3, run 24 (``runs/024``),
which judged one layout under ``bpm`` and ``bpm_1228`` in a clean clone;
rows W1 and W3 are judged again on release 1.3's release run (run 25) by
the path tables of this tree. Rows Q and F come from the derivative's runs
26 and 27 and its record run, run 28 (``runs/028``), which judged one
layout under ``bpm_square`` and ``bpm_square_1228`` in a clean clone. Rows K
come from run 31 (the measurement before any change) and the trial layouts
of run 32, and the record runs of this main's layouts, runs 36 (base)
and 37 (square).

=====  ==========================================================================
ID     Result
=====  ==========================================================================
R1     The divider edge simulation passes on the RTL, the synthesized netlist and
       the final netlist (28 resets, 896 edges, no miss). Sign-off timing holds
       the budgets of ``up_``, ``cp_``, ``eg_``, the phase outputs and ``rst_n``.
R2     clk_core paths are timed from the first placement on (worst slack -36.5 ps
       at placement, +60.0 ps at sign-off); no register is unclocked.
R3     Both Murphi models pass, and the planted faults "lateness at entry" and
       "forward entry kept over the clear" are caught. The merge run passes.
R4     Both models pass, and the fault "no symbol number with the pointer" is
       caught. The holdoff run passes.
R5     The beams run passes: the swept symbol keeps its weights.
R6     The sections run passes with one section ID on all four layers.
R7     58,927 instances at first synthesis, 62,752 placed, against 52,000.
       ``LANES`` stays at 4 (specification, section 13).
R8     Insertion 319.8 ps for clk_core and 233.7 ps for ul_clk at SS; SLVT share
       5.2 percent of instances. The clk_core trunk runs 115.0 um on M7, 99.9
       percent of its vertical run, and takes 67.7 ps at SS (C5).
R9     Hold met at FF in both modes (+8.1 ps). After the tree every SRAM clock
       pin leads its registers, by 8.0 to 35.4 ps against the planned 40 ps.
       The placed count, 70,955 instances, is over the estimate, which the
       specification corrects.
R10    Skew at the crossing registers 12.6 ps (clk_core to clk_half) and
       24.5 ps (clk_core to clk_quarter) at SS.
R11    The resets and reset_min runs pass, with the check that ready and valid
       change only on their own clock edges.
S1     The beams run passes with a weight update for a later symbol while an
       earlier waiting symbol uses the beam.
S2     The holdoff and resets runs pass with the symbol number given at the
       strobe and beats held after reset until the first strobe.
S3     The holdoff run passes with beats of an earlier symbol dropped and counted.
S4     The sections run passes: a beat before its record is held, then written,
       and dropped once its symbol is strobed first.
S5     The overrun run passes: the sweep finishes, the next starts at once and
       error bit 0 is set.
C1     The flow's hold report at FF lists scan_half and scan_quarter, and the
       sign-off's shift mode holds +8.1 ps at FF without the chain pads.
C2     ``make hold-classes`` lists 19 scan SI pins and one SRAM input among the
       20 worst of each mode. The flow's 5 ps repair floor sets the margin.
C3     The path table equals the sign-off's figure of every clock group to
       0.1 ps and names its run and commit.
C4     ``make bench-random`` passes 33 runs from random starts with no
       assertion message, and ``make mutant-phase`` catches both faults.
C5     ``make check-clocks`` passes the trunk (99.9 percent on M7) and
       ``make check-trunk-fault`` catches it moved to M5.
C6     ``make check-handoff-sdc`` gives equal slack at every endpoint in both
       modes and corners, within 0.0002 ps, with no unmatched object.
G1     The sign-off's shift mode times every gated register, with hold
       +5.5 ps at FF and setup +1,933 ps at SS (run 15). The own checks'
       case analysis is moved off the gate pins that it holds at 1.
G2     With the three launching banks gated, the skew at the crossing
       registers is 23.9 ps (clk_core to clk_half) and 22.4 ps (clk_core to
       clk_quarter) at SS (run 15), against 80 ps.
G3     clk_core insertion is 331.7 ps and the worst skew within a domain
       52.5 ps (clk_half) at SS (run 15). Insertion rose by 11.9 ps against
       release 1.0 and stays 18.3 ps inside its limit.
G4     The chains are regrouped in 1,011 runs by clock leaf, and 556 hold
       buffers sit before scan SI pins, against 3,105 in release 1.0
       (runs 14 and 15).
G5     ``make check-gates`` finds 282 gates on ``scan_en`` and 3 on
       ``scan_mode`` in the placed and final netlists, and
       ``make check-gates-fault`` catches the tied gates of the synthesized
       netlist.
G6     The specification states the rules, and run 14 counts 4,381 gated
       bits, 4,189 crossing bits with load enables, 255 late or port-timed
       bits and 109 bits in small sets.
E1     All eight strip modules stay in the pass-through strip, and
       ``make check-spares`` finds every register within 31.0 um of a module
       (33 allowed). ``make check-spares-fault`` catches a spare gate moved by
       1 um and a missing module.
E2     The specification, section 14, restricts spare flip-flops to their own
       domain and gives the failing case. No change order of release 1.2 takes
       a spare flip-flop.
E3     Section 14 names the root net of each domain.
E4     Section 14 derives 38 um with 5 kOhm, and ``make check-spares`` holds
       33 um.
E5     The chains hold 442 to 873 flip-flops, and ``make check-scan`` shifts
       64 bits through each of the 20 chains of the changed netlist; the
       integration notes, section 11, ask for new test patterns.
E6     The interface row now refers to the other rows and says that an ignored
       strobe sets nothing; the sequence run passes.
E7     The interface document and the integration notes, section 11, require
       ``rst_n`` after a scan test.
E8     ``make eco-paths`` gives +449.9 ps setup at SS and +60.6 ps hold at FF in
       the functional mode through every output of the nine taken cells.
V1     ``signoff lock`` passes with the locked testbench, which holds the
       sequence run, and both locked limits files (3 of 3 items, run 24 and CI).
V2     No RTL change was made for timing. The unchanged RTL closed at
       813.80 ps holds setup +83.4 ps at 1228.8 MHz and +173.8 ps at
       1105.92 MHz at SS with scan, clock gates, OCV and uncertainty in
       (runs 22 and 24).
V3     Under ``bpm_1228`` the sign-off's ``slack`` (36 of 36) and ``sdc``
       (22 of 22) pass with every port budget at its 1105.92 MHz value in ps;
       ``make check-grade-sdc`` finds the two SDCs differing in the clk_core
       period alone, and its fault run catches the U-plane budget scaled by
       0.9 (CI).
V4     Under ``bpm_1228`` the sign-off's ``clocks`` passes 19 of 19 items with
       the port-register bar scaled to the period; ``make grade-checks
       GRADE=_1228`` holds skew and insertion to the one set of targets
       (clk_core insertion 331.2 ps at SS, within 350 ps).
V5     The faster grade passes, so ``RELEASE_1228=0`` is not used and the
       release run judges both configurations with the release bars. CI runs
       the early sign-off of both; its time is in the README.
W1     ``doc/path_groups_1228.rst`` (release 1.3, run 25's sign-off) gives
       clk_half to clk_core in two rows: the 58 single-cycle ends at +169.3 ps
       setup at SS (worst ``grid_capture.capture_toggle`` to ``sweep``) and
       the grid read's 1,024 ends under the multicycle at +1,364.7 ps; the
       rows must cover the pair's ends and worst slacks, and
       ``make path-table-fault`` drops a row and sees it caught. The same
       split stands in the derivative's tables
       (``doc/path_groups_square_1228.rst``, run 28, and again from the
       release run of release 1.4, run 29, with the same figures): 58
       single-cycle ends at +206.8 ps and the grid read at +1,377.3 ps.
W2     ``make mutant-phase`` catches all three phase faults: guard and tie by
       ``word_load_phase`` (1,063 and 1,230 failures), the inverted
       ``half_phase`` register by ``half_phase_follows_gate`` (101,093
       failures); the unchanged RTL passes with the assertions (run 24).
W3     Section 4 of each path table gives the clk_core margin by module. At
       1228.8 MHz on release 1.3 the combiner holds the worst end (+83.4 ps)
       and 31 of the 32 ends under 100 ps (``resets`` the other), and no end
       lies under 50 ps. In the derivative (run 28) the combiner holds the
       worst end (+42.6 ps), 4 ends under 50 ps and 179 under 100 ps, all of
       its 2,588; no other module has an end under 100 ps.
       The combiner's launch leaves and the enable's fanout were not changed.
Q1     The floorplan check gives a die of 241.92 x 239.76 um (1.009:1,
       58,003 um2, within 58,200 um2), 60.2 percent starting utilization, a
       222.25 um field and a 15.35 um east column (run 26); sign-off
       ``goals`` passes under ``bpm_square`` (run 28).
Q2     The placed check gives the band at 43.7 percent and the east column at
       28.6 percent of their rows, and no overflow after the placement's
       global route (runs 26 and 27). The combiner lies in the band.
Q3     CI runs the bench once per grade and the derivative's lock and design
       checks, placement, floorplan check and early sign-off at both grades
       beside the base's list; its time is in the README. Run 28 signed off
       one outline at both grades and rebuilt the base byte for byte; the
       release run (run 29) did the same under the release bars in 111
       minutes, against 117 for run 28.
Q4     Every pass-through pin is on M5 at its release-1.0 x (placed check
       ``pins_pass_through_m5`` and ``pins_base_order``); sign-off
       ``routing`` and ``drc`` pass (run 28).
Q5     The placed check finds a strap pair of each layer from M5 to M9
       within 3 um of every core edge, the farthest 1.80 um (M8 north); the
       grid with the base's M7 straps and cut pitches passes sign-off
       ``grid`` and ``drc``, and ``ir`` gives 1.19 percent at 1105.92 MHz
       against 1.36 percent for release 1.3 (run 28).
F1     The port buffers lie in the strip's end stages (placed check
       ``pass_through_port_buffers``: 0 of 578 astray in run 27, 578 of 578
       on run 26's placement); the share of the die above 100 percent in the
       placement's global route fell from 5.7 to 2.9 percent. The tree stage
       pads 634 more hold buffers before the pass-through registers, which
       lost the detour's delay (run 27).
F2     The router leaves no violation and sign-off ``drc`` passes on the
       derivative (runs 27 and 28), so no blockage was added in the east
       column.
F3     ``make check-floorplan`` gives the placement's overflow (0), tightest
       area and share above 100 percent and the band's and east column's
       densities with their bars; its fault run with an overflow of 7 is
       caught.
F4     ``make check-clocks`` on the derivative: the trunk holds 115.7 um of
       M7 (99.6 percent of 116.2 um), 70.1 ps from the pin to the test clock
       mux, 21.7 percent of clk_core's 323.3 ps insertion at SS (run 28).
F5     The derivative's grid read under the multicycle holds +13.6 ps at
       FF (``doc/path_groups_square_1228.rst``; release 1.3: +8.7 ps), and
       ``make hold-classes`` does not list the word register among the 20
       worst FF ends, which are SRAM inputs and scan ends at +4.4 ps; the
       crossing skew from clk_core to clk_half is 24.7 ps at SS (run 28).
K1     Met in the skew budget; the count is met in the base and missed in
       the derivative. On the record runs (runs 36 and 37) the clock check
       at SS gives clk_half's skew, SRAM pins in the sum, at 77.9 (base)
       and 77.8 ps (square) and the crossing skew at 45.2 and 52.2 ps,
       within 80 ps. The capture side took a buffer below all 64 gates in
       each outline (mean 16.5 and 13.6 ps at SS at the estimate), of which
       the routed trim kept 56 and 25, and the word side moved 3 and 8
       leaves. The crossing keeps 15 and 777 hold buffers, against the
       target of 100 (runs 34 and 35, on the RTL before 06df21e: 684 and
       1,412). In the base no crossing end misses at sign-off's FF timing
       without its buffers, with the word register's clock 13.9 ps ahead of
       the capture registers' on the mean (``runs/036``, section 2); in the
       derivative the trim took the capture delay out below 39 gates
       (``runs/037``, section 2). The trials of run 32 reached 81.9 to
       103.2 ps of skew with a bound only at the estimate.
K2     ``make hold-causes`` on the layouts of runs 25 and 29 before any
       change (run 31): the worst crossing pairs at FF, routed, miss by 9.1
       and 5.4 ps without their buffers, with a derate-free mean skew of
       -0.9 and -2.2 ps and 19 ps of derate on the separate paths; the tree
       stage placed its buffers because its two-corner sessions took about
       12.5 ps of common-path credit off the crossing, the derivative's
       estimate a further 10.9 ps, and its 5 ps margin; the repair's padding
       of ends that met the margin (516 of them once the crossing was timed
       at one corner, run 32) was found on the first trial. Its fault run
       stops on ideal clocks.
K3     Met. The record runs give +62.5 ps (base) and +62.0 ps
       (square) at 1228.8 MHz (runs 36 and 37), with the flow's setup
       margin of 45 ps at every repair; with 10 ps the layouts of the
       mended RTL of d13f609 gave +31.0 and +32.8 ps (run 33, section 1).
       The classes that the offsets alter keep over 320 ps of setup at the
       tree stage before and after them (the tree stage's logs of runs 36
       and 37), and the path tables of both outlines and grades are the
       record runs'.
=====  ==========================================================================
