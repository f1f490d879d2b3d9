# Broomedge-BPM

Broomedge-BPM is one slice of the downlink beam and PRB mapper of a
massive-MIMO O-RAN radio unit. It places the U-plane PRBs of four layers into
SRAM grids, sweeps them at each IFFT symbol strobe, multiplies every sample by
the beam weight of its PRB for eight antennas, and sends one 256-bit word per
active subcarrier to the IFFT. An unrelated 288-bit uplink bus passes through
it in three stages. The block is built flat in ASAP7 at 1105.92 MHz, and
from release 1.3 at 1228.8 MHz as well, with ten SRAM
macros. The specification is `doc/specification.rst`, and the ports and
every outcome at them are in `doc/interface.rst`.

| Base, 282.96 x 237.60 um (run 36) | Square derivative, 241.92 x 239.76 um (run 37) |
|---|---|
| ![Routed layout of the base outline, run 36](doc/images/bpm_layout.png) | ![Routed layout of the square derivative, run 37](doc/images/bpm_square_layout.png) |

## Targets and results

The last declared release is 1.4 (commit fb725c2): release 1.3's design,
signed off at both grades in its 282.96 x 237.60 um outline, and its square
derivative, the same design in a 241.92 x 239.76 um tile for a chip that
tiles the slices in a square array (specification, section 17), signed off
at both grades too. The make variable `OUTLINE` selects the layout of every
goal from the floorplan on: `OUTLINE=base` (the default) builds the base
outline with `flow/bpm/` into `build/bpm/`, judged by `signoff/bpm.toml`
and `signoff/bpm_1228.toml`; `OUTLINE=square` builds the derivative with
`flow/bpm_square/` into `build/bpm_square/`, judged by
`signoff/bpm_square.toml` and `signoff/bpm_square_1228.toml`. Both take
the same RTL, synthesized netlist, constraints and testbench, and the same
pins on the same sides in the same order.

This main carries release 1.5, not yet declared: the RTL mends of d13f609
(a U-plane beat that is earlier when the ingress takes it is dropped
wherever it waits, and a strobe out of sequence frees the section slots of
the old count) and of 06df21e (such a strobe also discards the section
records that wait in the parser for a slot, unless their symbol is one it
keeps; interface specification, sections 7 and 9.2), with the testbench
run `jump_wait`, which the sequence run ends with, and the clock tree that
meets hold by offsets (specification, section 18), laid out anew in both
outlines. Its record runs judged both layouts at both grades on clean
clones and renewed `runs/signoff.csv`: run 36 for the base (`make signoff
RECORD=1`) and run 37 for the derivative (`make OUTLINE=square
signoff-run RECORD=1` and `signoff-1228-run`, with the own checks as two
steps around them), both laid out at 06df21e and signed off at 81b1568.
Every whole sign-off gave SIGNOFF PASS, and every own check passed.
`make check-base-layout` compares the base's final DEF with run
36's (sha256 30576443...). Runs 34 and 35 judged the layouts of the RTL
before 06df21e; the release runs of release 1.5 are still to be made.

How each release is rebuilt, each in a clone of its own with `build/`
empty (`git clone`, `git checkout COMMIT`, then the command):

| Release | Commit | Outline | Command | Runs |
|---|---|---|---|---|
| 1.4 | fb725c2 | square derivative | `make signoff OUTLINE=square RELEASE=1` | 28, 29 |
| 1.3 | 36c9267 | base | `make signoff RELEASE=1` | 24, 25 |
| 1.2 | d3fc3a8 | base | `make signoff RELEASE=1` (its change-order stage, patch and configuration live only there) | 20, 21 |
| 1.1 | e04dbc7 | base | `make signoff RELEASE=1` | 15, 16 |
| 1.0 | babde37 | base | `make signoff RELEASE=1` | 12, 13 |

The table below gives this main from its record runs, run 36 (base) and
run 37 (derivative), beside release 1.3 (its record run, run 24; its
release run 25 gave the same) and the derivative of release 1.4 (its record
run, run 28; its release run 29 gave the same). One layout serves both
grades in each outline, so the layout and clock figures are the same at
both grades of an outline; a pair of figures a / b is at 1105.92 / 1228.8
MHz.

| Target | Limit | base, 1105.92 MHz (run 36) | base, 1228.8 MHz (run 36) | square, 1105.92 MHz (run 37) | square, 1228.8 MHz (run 37) | 1.3 base (run 24) | 1.4 square (run 28) | Measured by |
|---|---|---|---|---|---|---|---|---|
| setup, both modes, SS 0.63 V 100 C, 5% OCV | >= 0 | +152.9 ps | +62.5 ps | +152.4 ps | +62.0 ps | +173.8 / +83.4 ps | +133.0 / +42.6 ps | sign-off `slack` |
| hold, both modes, SS and FF | >= 0 | +6.7 ps | +6.7 ps | +6.7 ps | +6.7 ps | +4.0 ps | +4.4 ps | sign-off `slack` |
| worst setup at 1228.8 MHz (release 1.5 plan) | >= +40 ps |  | +62.5 ps |  | +62.0 ps |  |  | sign-off `slack` |
| clock skew in each domain (SS) | <= 80 ps | 77.9 ps (clk_half) | same layout | 77.8 ps (clk_half) | same layout | 53.7 ps (clk_half) | 62.1 ps (clk_half) | `check-clocks` |
| skew clk_core to divided clocks at crossing registers (SS) | <= 80 ps | 45.2 ps (clk_half) | same layout | 52.2 ps (clk_half) | same layout | 20.6 ps | 24.7 ps | `check-clocks` |
| insertion clk_core / ul_clk (SS) | <= 350 ps | 321.9 / 266.3 ps | same layout | 335.6 / 248.3 ps | same layout | 331.2 / 263.3 ps | 323.3 / 242.6 ps | `check-clocks` |
| insertion clk_half / clk_quarter from the clk_core pin (SS) | <= 420 ps | 341.0 / 329.0 ps | same layout | 342.8 / 339.1 ps | same layout | 336.9 / 338.0 ps | 331.3 / 326.2 ps | `check-clocks` |
| clk_core trunk on M7 | the vertical run | 99.8% of 115.0 um | same layout | 99.6% of 116.1 um | same layout | 99.9% of 115.0 um | 99.6% of 116.2 um | `check-clocks` |
| SLVT share of instances | <= 35% | 6.36% | same layout | 10.76% | same layout | 5.7% | 6.7% | `check-slvt` |
| static IR drop per rail | <= 3% | 1.37% | 1.53% | 1.27% | 1.42% | 1.36 / 1.51% | 1.19 / 1.33% | sign-off `ir` |
| strobe to first egress word | <= 12 clk_quarter cycles | 8 | 8 | 8 | 8 | 8 | 8 | bench `workload` |
| symbol egress, first to last word | <= 6,552 clk_quarter cycles | 6,551 | 6,551 | 6,551 | 6,551 | 6,551 | 6,551 | bench `workload` |
| back-to-back workload symbols | >= 3 | 5 | 5 | 5 | 5 | 5 | 5 | bench `workload` |
| DRC (kit deck, rules beyond a stock block) | 0 | 0 | 0 | 0 | 0 | 0 | 0 | sign-off `drc` |
| LVS, routing | clean | clean | clean | clean | clean | clean | clean | sign-off `lvs`, `routing` |
| synthesized cells | <= 1.5 x 104,000 | 52,404 | 52,404 | 52,404 | 52,404 | 51,266 | 51,266 | sign-off `size` |
| die area | <= 67,232 um2 (base), <= 58,200 um2 (square) | 67,231 um2 | 67,231 um2 | 58,003 um2 | 58,003 um2 | 67,231 um2 | 58,003 um2 | sign-off `goals` |
| starting utilization of the held outline | 53% planned (base), >= 60% (square) | 52.0% | 52.0% | 60.4% | 60.4% | 51.8% | 60.2% | `check-floorplan` |
| placed instances without taps or fill |  | 60,851 | same layout | 62,380 | same layout | 61,423 | 62,195 | sign-off `placement` |
| of which spare cells |  | 1,196 | same layout | 1,196 | same layout | 1,196 | 1,196 | `check-spares` |
| hold buffers |  | 1,232 | same layout | 2,614 | same layout | 3,795 | 4,297 | `make breakdown` |
| of which before the core word register (release 1.5 plan) | < 100 | 15 | same layout | 777 | same layout | 1,316 | 1,234 | `make breakdown` |
| of which before the weight cache (release 1.5 plan) | <= 60 | 1 | same layout | 3 | same layout | 53 | 432 | `make breakdown` |
| SRAM clock lead over its write registers, SS (release 1.5 plan) | 30 to 50 ps | -12.6 to 46.1 ps, three of ten within (the other seven below, layers 0 and 1 and weight store 0 under 7 ps) | same layout | -0.2 to 54.5 ps, seven of ten within (grid 3b above, at 54.5 ps; layer 1 below) | same layout | not measured | -17.2 to 41.8 ps | `make macro-clocks` |
| cell area |  | 10,562 um2 | same layout | 10,681 um2 | same layout | 10,525 um2 | 10,565 um2 | sign-off `goals` |
| routed wire length |  | 844,888 um | same layout | 810,458 um | same layout | 867,856 um | 828,962 um | sign-off `routing` |
| workload power (macros 49.7 / 55.1 mW) |  | 69.3 mW | 76.6 mW | 69.6 mW | 77.0 mW | 68.4 / 75.7 mW | 68.7 / 75.9 mW | sign-off `power` |
| leakage, all cells |  | 1.456 mW | 1.456 mW | 1.479 mW | 1.479 mW | 1.447 mW | 1.460 mW | sign-off `power` |
| scan chains | <= 1,000 flip-flops | 20 of 442 to 875 | same layout | 20 of 442 to 875 | same layout | 20 of 442 to 873 | 20 of 442 to 875 | `check-floorplan` |

The base's outline was fixed at RTL freeze from the netlist of that time, at
53 percent starting utilization, and is held so that the die, the pins and
the chip's floorplan stay put. The derivative's outline derives from the
same netlist at 60 percent (specification, section 17).

Why the derivative of release 1.4 differs from release 1.3 is given in
`runs/028`, section 2.

Release 1.5 against the targets of its plan (specification, section 18),
each tried in several well-founded ways in runs 32 and 33, on the record
runs of this main; what is missed stands with its best figure and what
limits it:

- Met: every locked limit of the four configurations; setup at 1228.8 MHz
  at least +40 ps (+62.5 ps base, +62.0 ps square); at most 60 hold
  buffers before the weight cache (1 and 3, against 53 and 432 in releases
  1.3 and 1.4); skew within 80 ps in each domain and at the crossing
  registers (clk_half 77.9 and 77.8 ps).
- Met in the base, missed in the derivative: fewer than 100 hold buffers
  before the core word register. The base keeps 15 (run 34's layout of
  the RTL before 06df21e: 684); at sign-off's FF timing none of its 1,024
  crossing ends misses without its buffers, and the word register's clock
  arrives 13.9 ps before the capture registers' on the mean (`runs/036`,
  section 2). The derivative keeps 777 (run 35: 1,412; release 1.4:
  1,234): the routed trim took the capture delay out below 39 of its 64
  gates to keep clk_half within 80 ps (`runs/037`, section 2). The capture
  offset is bounded by clk_half's skew, 77.9 and 77.8 ps of 80 ps at SS.
  Not tried: leaving the crossing's hold to the routed repair alone.
- Missed: every SRAM clock lead within 30 to 50 ps at SS. The base's leads
  are -12.6 to 46.1 ps, three of ten within and seven below: for layers 0
  and 1 and weight store 0 every branch trial of the tree stage left the
  macro later than its own net, so they stay there and trail their write
  registers by up to 12.6 ps, and the SRAM inputs take 358 hold buffers (run
  34: 45; `runs/036`, section 3). The derivative's are -0.2 to 54.5 ps,
  seven of ten within: layer 1's grid banks lie below (-0.2 and 7.4 ps),
  where no branch trial helped either, and grid 3b above (54.5 ps), whose
  branch routed earlier than the tree stage's estimate of 31.8 ps
  (`runs/037`, section 3). Every macro input keeps at least 53.9 ps (base)
  and 61.7 ps (square) of hold at SS.
- Open: the U-plane port budgets count from the mean arrival of all
  clk_half registers, which the capture offset moves; that reference was
  not given before and after, nor kept on the balanced registers.

The SRAM views are typical only, so paths through the macros, their power
and the IR drop are estimates.

## Status

Closed in release 1.2 and kept: the specification, interface document and
review tables; both Murphi models (`make model`); the testbench, coverage
and the mutant bars, and the same runs from random start states
(`make bench-random`); constraints for both modes; the flow from synthesis
to GDS with an ECO stage, inferred clock gates, scan chains ordered by
clock leaf and spare-cell modules; the hand-off views with stand-alone SDCs
and a physical netlist; the project's own checks.

Done for release 1.3: the strobe fault in the RTL with the sequence run;
the grade's locked limits, its SDC (`constraints/bpm_func_1228.sdc`, held to
the base SDC but for the period by `make check-grade-sdc`), its sign-off
configuration and design description (`make grade-design`); views and
stand-alone SDCs for each grade; own checks that read the functional SDC
or a sign-off run repeated at the faster grade (`make grade-checks
GRADE=_1228`); the abstract held to release 1.2's (`make check-lef`); the
design review of the grade plan (rows V1 to V5 and W1 to W3), whose row W2
added an assertion that proves the grid read's load phase against the half
gate's enable and a third phase mutant; the first routed layout at
813.80 ps (run 22); a routed hold repair that pads only its misses (run 23);
the record run of both configurations (run 24) and the release run
(run 25).

Done for release 1.4: the derivative's locked limits and its two
configurations; the block folder `flow/bpm_square/` selected by
`OUTLINE=square`, with its floorplan (fit check on the macro field, edge
straps), its pin table generated from the base's (`make square-pins`,
`make check-square-pins`) and its port buffers in the strip; the
specification's section 17; the design review of the plan (rows Q1 to Q5)
and of the floorplan on its first placement (rows F1 to F5); the floorplan
check with the derivative's targets, the placement's overflow and the
densities; the path table's split rows and clk_core margin by module (rows
W1 and W3) on both outlines; the derivative's abstract held to release
1.3's pins (`make check-lef OUTLINE=square`); `make check-base-layout`;
CI for both outlines; the integration notes' section 14; runs 26 and 27,
the record run (run 28) and the release run (run 29).

Under way for release 1.5 (specification, section 18; design review rows
K1 to K3):

- Done: the measurement before any change (`make hold-causes`, run 31,
  design review K2); hold repair in sessions of the fast corner alone,
  padding only misses; a capture delay gate by gate within clk_half's
  skew, trimmed on the routed wires; word leaves onto earlier nearby nets;
  faster weight cache gates on the same nets; SRAM clock branches of their
  own, from nets at most 120 ps before their target (runs 32 and 33).
- Done: the RTL mend of d13f609 with its tests in the holdoff, sequence and
  overrun runs of the testbench, each seen to fail on the RTL before it,
  and a bench fault that takes the model's slot rule out.
- Done: setup repaired to 45 ps at every stage, since one layout serves
  both grades and 10 ps left 1228.8 MHz at +31.0 and +32.8 ps (run 33,
  design review K3).
- Done: the record runs of both outlines at both grades on clean clones
  (runs 34 and 35): SIGNOFF PASS for `bpm`, `bpm_1228`, `bpm_square` and
  `bpm_square_1228`, with `runs/signoff.csv`, the path tables and the
  views renewed (the views were committed from the same layouts,
  byte-equal DEFs, at bb74f75 and 0af1ce1, and the base's again from its
  mended layout at 8a2bcce). The base's record run found
  the netlist simulations of `check-scan` and `check-shift-clocks` without
  models of the SLVT x2 and x3 clock gates that the weight cache now takes;
  2e8ed55 adds them, and the own checks of both outlines passed with them
  (but `check-lef` on the base, mended in 8a2bcce).
- Done: CI as three lists side by side, and a testbench whose runs compile
  in under a minute (e31301f, 6f09d6c).
- Done: the mend of 06df21e (a section record that waits in the parser at
  a strobe out of sequence is discarded like the stored ones) with the
  testbench run `jump_wait`, seen to fail on the RTL before it, and the
  bench fault `waiting`; new layouts of both outlines and their record
  runs at both grades (runs 36 and 37): SIGNOFF PASS for all four
  configurations, with `runs/signoff.csv`, the path tables and the views
  renewed (a04819b commits the views of these layouts).
- Open: the release runs of both outlines on this main's layouts; the
  targets missed above (the derivative's crossing padding and the SRAM
  leads) and the U-plane port reference.
  Pictures of the layouts and their clock trees: `runs/036_bpm_layout.png`,
  `runs/036_bpm_clock_core.png`, `runs/036_bpm_clock_divided.png` and the
  same three of `runs/037_bpm_square_*`.

Open, and listed in the documents:

- The 1,024-bit crossing keeps 15 (base) and 777 (square) hold buffers
  on this main, the derivative's over the plan's 100 (see above); in
  releases 1.3 and 1.4
  the word register's clock at FF arrived about 30 ps after the half
  capture register's early clock (`runs/024`, section 3), and run 31
  measured the mean skew at FF within 2.2 ps of zero.
- The hold margin at FF is small (+6.7 ps in both outlines). Hold is
  repaired to 10 ps on the routed wires, and the sign-off's extraction lies
  about 6 ps below the flow's at the SRAM write-data inputs (run 23).
- The clk_core spare flip-flops load the test mux output; a trial moving
  them behind the core gate saved 261 hold buffers but lost 23 ps of flow
  setup slack, and is not taken (`runs/022`, section 3).
- ul_clk insertion (266.3 ps in run 36's base) stays above release
  1.1's 238.3 ps because
  the strip's spare flip-flops hang ahead of the stage gates (`runs/022`,
  section 4); moving them would gate a change order's flip-flop.
- In release 1.4 the derivative's weight cache took 432 hold buffers
  against 53 in release 1.3; run 28 gave the cause as a gated branch 37 ps
  late at FF, a derated path figure: without derate the skew is +3.1 ps and
  the buffers came from the hold margins over longer separate clock paths
  (run 31). Release 1.5's gate cells take it to 1 and 3 (runs 36 and 37).
- Synthesis names `egress.strobe_symbol` to `cp_ready`, through the mend's
  `strobe_jump`, as its latest path, 101 ps over 813.80 ps at its layout
  estimate; the layouts meet it (sign-off +62.5 ps at 1228.8 MHz in the
  base, where the worst path is in the combiner).
- The derivative's east column carries each weight macro's pin groups at
  one pin per M4 track (design review F2); the router leaves no violation,
  and no blockage was added.
- The combiner's launch leaves and the word-load enable's fanout were not
  changed (design review W3); the path tables give the margin by module.
- 10,433 inverters after a flip-flop output were not recovered
  (`runs/014`, section 2.5).
- SRAM clock leads outside the plan's 30 to 50 ps at SS on this main (see
  above); before it, the weight store's were 34.4 and 23.5 ps in release
  1.2 (run 20), not measured on release 1.3, and 13.1 and 23.8 ps in the
  derivative of release 1.4, whose grid bank 1b's clock trailed its
  registers by 17.2 ps (`make macro-clocks`, run 28).
- A spare flip-flop may only be taken in its own clock domain, because a
  flip-flop moved to another domain's clock would break shift hold in its
  chain (design review, row E2).
- The `$stable` term of the word load assertion is vacuous (design review,
  row W2); the divider's assertion carries the proof.
- The equivalence checker proves gated netlists only with each inferred gate
  written as its enable (`tools/README.rst`, section 4).
- The DRC deck runs on a sample of the die's windows, 140 of 696 in a run.
- Seven mutants of the draws with seeds 2 to 4 survive, none of which
  changes an outcome at the ports that the specification fixes
  (`runs/012`, section 9). Every draw passes the bars.
- The hand-off Liberty views time the divided-clock ports against clk_core
  (integration notes, section 3.3).
- The testbench's model keeps, at a strobe out of sequence, the records of
  every sweep in its queue, the remembered one included, and compares the
  remembered sweep in full. The RTL keeps only the sweep in progress's, and
  the interface specification (section 7) leaves the remembered sweep's data
  undefined when a dropped strobe out of sequence discards its records. No
  run drives that input. A probe outside the repository (the bench of
  d63e97c with one added run, symbol y = 2, both grades) strobed y, then
  y+1 during its sweep, then two more: after y+2 and y+5, y+2 and y+9,
  y+2 and y, or y+5 and y+2, none of the remembered sweep's 492 compared
  words matched its records (the eight reported were zero); after y+1 and
  y+5, or y+2 and y+1, all matched.

No item is pending, so there is no `signoff/pending`.

## Build and test

The test command is `make -j 3 ci`, which `.ci/run` runs on a clean
checkout with `--output-sync=recurse`, after it installs the Debian
packages it uses (make, Python, patch, Tcl, git, awk) where they are
missing; the EDA tools and the sign-off command are the machine's own, and
a missing one stops the run. After synthesis it runs three lists side by
side, each one goal at a time:

- `ci-source`: the sign-off command on the sources of `bpm` (lock, design,
  bench, coverage and mutants), the mutant check of the word-load phase
  assertions, and the bench from random start states with its fault test.
- `ci-base`: the sign-off command on the sources of `bpm_1228` (lock,
  design and bench, the workload at 813.80 ps included); the base's
  floorplan, scan and placement; the equivalence of the placed netlist with
  the RTL; the early sign-off of both configurations on the placed design;
  the floorplan check, the check of the clock gates' test enables, the
  grade SDC check, and the fault tests of these checks and of the
  equivalence check.
- `ci-square`, for the derivative, whose benches would repeat the base's:
  lock and design of `bpm_square` and `bpm_square_1228`, its own
  floorplan, scan and placement, its floorplan check, the early sign-off of
  both configurations on its placed design, and its pin table against the
  generator with a fault test.

So the bench runs once per grade. `.ci/run` with its default threads (8
flow threads, 8 sign-off cores) and an empty HOME, on a clean clone of
8d5f572 with nothing else running, passed in 14.3 minutes (858 s),
within the 30-minute budget and the 20-minute aim (f64b283: 16.7
minutes; dc8faad: 18.1 minutes; a first run of these lists, at a lower priority beside a whole
sign-off, 22.1 minutes). Before, with two lists and one process for all
bench runs,
whose C++ compile took 8 minutes at each grade and again for the mutants,
CI took 21.8 minutes alone on release 1.4 (42b5188) and 54.2 minutes
(3,251 s) at the stop of a81811a, after the mended RTL's runs were added.
For release 1.3's outline CI covers the sources, the placed database, its
equivalence and its early sign-off; for the derivative, its configurations
on lock and design and its own placed database by the floorplan check and
the early sign-off at both grades.

| Command | Result |
|---|---|
| `make -j 3 ci` | the CI run above |
| `OUTLINE=square` | any goal below for the square derivative: `flow/bpm_square/`, `build/bpm_square/`, `signoff/bpm_square*.toml`, `views/square/`, `doc/path_groups_square*.rst` |
| `make place` | synthesis to placement, databases in `build/bpm/` |
| `make eco` | the whole flow to the final layout and GDS |
| `make views`, `make release-views` | GDS, LEF, Liberty and stand-alone SDCs of both grades, netlists, SPEF and pin order in `build/bpm/views/`, and the copy of the committed ones into `views/` |
| `make pictures` | review pictures of the final layout in `build/bpm/pictures/` |
| `make breakdown` | instances by stage and class, hold chains and power by group in `build/bpm/reports/breakdown.txt` (after a sign-off run) |
| `make signoff` | the layout and its views, the whole sign-off of `bpm` and of `bpm_1228`, then `make checks`, `make grade-checks GRADE=_1228`, `make mutant-phase` and `make bench-random`; with `OUTLINE=square` the same for `bpm_square` and `bpm_square_1228`, and `make check-base-layout` as well; `RECORD=1` renews `runs/signoff.csv`, `RELEASE=1` applies the release bars, and `RELEASE_1228=0` leaves them off the faster grade |
| `make check-base-layout` | the base outline's final DEF against run 36's sha256 |
| `make clock-sinks` | a report, not a check: clk_half arrivals at SS by module, registers apart from macros, the clock paths of the earliest and latest pins and the worst clk_core/clk_half crossing pair (`CLOCK_SINKS`, `CLOCK_CROSSING`), in `build/bpm/checks/clock_sinks_slow.log`; `make clock-sinks-fault` shows it refusing ideal clocks |
| `make bench` | the testbench in Verilator |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |

`build/` is a scratch folder and is never committed.

## Tools

The project needs the sign-off command `signoff` (1.6d), which judges the
design; only its verdict SIGNOFF PASS counts as signed off. Synthesis,
placement and routing, simulation and equivalence use the tools listed in
`tools/README.rst`, which also says which tool runs each step. OpenROAD draws
the pictures, KLayout merges the GDS and Verilator runs the testbench.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM models |
| `model/` | reference model package and the Murphi models |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the mode `func` at each grade and `shift`, and the flow's SDC |
| `flow/` | block folders `bpm/` (release 1.3's outline) and `bpm_square/` (the derivative), and the shared scan, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks |
| `tests/` | testbenches and inputs of the own checks |
| `signoff/` | sign-off configurations and locked limits of both grades and both outlines |
| `tools/` | tool-specific scripts and make rules |
| `doc/` | specification, interface, design review, integration notes, path groups, divider simulations |
| `views/` | committed hand-off views (generated by `make release-views`); the derivative's in `views/square/` |
| `runs/` | table and records of the runs that decided something |
