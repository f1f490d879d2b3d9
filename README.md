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

| Release 1.3, 282.96 x 237.60 um | Square derivative, 241.92 x 239.76 um |
|---|---|
| ![Routed layout of release 1.3](doc/images/bpm_layout.png) | ![Routed layout of the square derivative](doc/images/bpm_square_layout.png) |

## Targets and results

This tree holds release 1.4 (commit fb725c2): release 1.3's design, signed
off at both grades in its 282.96 x 237.60 um outline, and its square
derivative, the same design in a 241.92 x 239.76 um tile for a chip that
tiles the slices in a square array (specification, section 17), signed
off at both grades too. The make variable `OUTLINE` selects the layout of
every goal from the floorplan on: `OUTLINE=base` (the default) builds
release 1.3's outline with `flow/bpm/` into `build/bpm/`, judged by
`signoff/bpm.toml` and `signoff/bpm_1228.toml`; `OUTLINE=square` builds the
derivative with `flow/bpm_square/` into `build/bpm_square/`, judged by
`signoff/bpm_square.toml` and `signoff/bpm_square_1228.toml`. Both take the
same RTL, synthesized netlist, constraints and testbench, and the same pins
on the same sides in the same order.

Release 1.4 is commit fb725c2. Its release run (run 29, `make signoff
OUTLINE=square RELEASE=1` on a clean clone of fb725c2 with `build/` empty)
gave SIGNOFF PASS for `bpm_square` and `bpm_square_1228` under the release
bars, passed every own check at both grades, and rebuilt release 1.3's
final DEF byte for byte in the same clone; its layout is byte-equal to the
record run's (run 28, `make signoff OUTLINE=square RECORD=1` on a clean
clone of 8c24f28). Later commits change no layout: they add a clock report
(`make clock-sinks`, run 30) and documents.

How each release is rebuilt, each in a clone of its own with `build/`
empty (`git clone`, `git checkout COMMIT`, then the command):

| Release | Commit | Outline | Command | Runs |
|---|---|---|---|---|
| 1.4 | fb725c2 | square derivative | `make signoff OUTLINE=square RELEASE=1` | 28, 29 |
| 1.3 | 36c9267 | base | `make signoff RELEASE=1` | 24, 25 |
| 1.2 | d3fc3a8 | base | `make signoff RELEASE=1` (its change-order stage, patch and configuration live only there) | 20, 21 |
| 1.1 | e04dbc7 | base | `make signoff RELEASE=1` | 15, 16 |
| 1.0 | babde37 | base | `make signoff RELEASE=1` | 12, 13 |

On this main, release 1.5 is under way and not declared. It carries the
clock tree that meets hold by offsets (specification, section 18) and an
RTL mend (d13f609): a U-plane beat that is earlier when the ingress takes
it is dropped wherever it waits, and a strobe out of sequence frees the
section slots of the old count (interface specification, sections 7 and
9.1). The mended RTL is a new netlist, so `make signoff` and
`make signoff OUTLINE=square` on this main build new layouts of both
outlines (run 33), which no record or release run has judged yet. `make
check-base-layout` compares the base's final DEF with run 33's (sha256
fd0b6fcc...). Releases 1.3 and 1.4 are rebuilt from their commits as the
table above says. The table below gives the figures of releases 1.3 and
1.4; those of the new layouts are listed under Status.

Every figure of release 1.3 below comes from its record run, run 24 (its
release run 25 gave the same), and every figure of the derivative from its
record run, run 28 (its release run 29 gave the same). One layout serves
both grades in each outline, so the layout and clock figures are the same
in both columns of an outline.

| Target | Limit | Release 1.3, 1105.92 MHz (run 24) | Release 1.3, 1228.8 MHz (run 24) | Square, 1105.92 MHz (run 28) | Square, 1228.8 MHz (run 28) | Measured by |
|---|---|---|---|---|---|---|
| setup, both modes, SS 0.63 V 100 C, 5% OCV | >= 0 | +173.8 ps | +83.4 ps | +133.0 ps | +42.6 ps | sign-off `slack` |
| hold, both modes, SS and FF | >= 0 | +4.0 ps | +4.0 ps | +4.4 ps | +4.4 ps | sign-off `slack` |
| clock skew in each domain (SS) | <= 80 ps | 53.7 ps (clk_half) | same layout | 62.1 ps (clk_half) | same layout | `check-clocks` |
| skew clk_core to divided clocks at crossing registers (SS) | <= 80 ps | 20.6 ps | same layout | 24.7 ps | same layout | `check-clocks` |
| insertion clk_core / ul_clk (SS) | <= 350 ps | 331.2 / 263.3 ps | same layout | 323.3 / 242.6 ps | same layout | `check-clocks` |
| insertion clk_half / clk_quarter from the clk_core pin (SS) | <= 420 ps | 336.9 / 338.0 ps | same layout | 331.3 / 326.2 ps | same layout | `check-clocks` |
| clk_core trunk on M7 | the vertical run | 99.9% of 115.0 um | same layout | 99.6% of 116.2 um | same layout | `check-clocks` |
| SLVT share of instances | <= 35% | 5.7% | same layout | 6.7% | same layout | `check-slvt` |
| static IR drop per rail | <= 3% | 1.36% | 1.51% | 1.19% | 1.33% | sign-off `ir` |
| strobe to first egress word | <= 12 clk_quarter cycles | 8 | 8 | 8 | 8 | bench `workload` |
| symbol egress, first to last word | <= 6,552 clk_quarter cycles | 6,551 | 6,551 | 6,551 | 6,551 | bench `workload` |
| back-to-back workload symbols | >= 3 | 5 | 5 | 5 | 5 | bench `workload` |
| DRC (kit deck, rules beyond a stock block) | 0 | 0 | 0 | 0 | 0 | sign-off `drc` |
| LVS, routing | clean | clean | clean | clean | clean | sign-off `lvs`, `routing` |
| synthesized cells | <= 1.5 x 104,000 | 51,266 | 51,266 | 51,266 | 51,266 | sign-off `size` |
| die area | <= 67,232 um2 (base), <= 58,200 um2 (square) | 67,231 um2 | 67,231 um2 | 58,003 um2 | 58,003 um2 | sign-off `goals` |
| starting utilization of the held outline | 53% planned (base), >= 60% (square) | 51.8% | 51.8% | 60.2% | 60.2% | `check-floorplan` |
| placed instances without taps or fill | | 61,423 | same layout | 62,195 | same layout | sign-off `placement` |
| of which spare cells | | 1,196 | same layout | 1,196 | same layout | `check-spares` |
| hold buffers | | 3,795 | same layout | 4,297 | same layout | `make breakdown` |
| of which before the core word register | | 1,316 | same layout | 1,234 | same layout | `make breakdown` |
| cell area | | 10,525 um2 | same layout | 10,565 um2 | same layout | sign-off `goals` |
| routed wire length | | 867,856 um | same layout | 828,962 um | same layout | sign-off `routing` |
| workload power (macros 49.7 mW) | | 68.4 mW | 75.7 mW | 68.7 mW | 75.9 mW | sign-off `power` |
| leakage, all cells | | 1.447 mW | 1.447 mW | 1.460 mW | 1.460 mW | sign-off `power` |
| scan chains | <= 1,000 flip-flops | 20 of 442 to 873 | same layout | 20 of 442 to 875 | same layout | `check-floorplan` |

The base's outline was fixed at RTL freeze from the netlist of that time, at
53 percent starting utilization, and is held so that the die, the pins and
the chip's floorplan stay put. The derivative's outline derives from the
same netlist at 60 percent (specification, section 17).

Figures of the derivative that are worse than release 1.3's, and why
(`runs/028`):

- Setup is 40.8 ps less at both grades (+133.0 and +42.6 ps). The worst
  ends stay in the combiner, which now lies in a band 41 um narrower, with
  the band's rows 43.7 percent full against 40.8 percent.
- Skew within clk_half is 62.1 against 53.7 ps, within 80 ps: it lies
  between the grid SRAMs' clock pins, which the clock stage leads about
  40 ps ahead of their write registers, and the latest registers. Layer 2's
  SRAMs came nearer that lead (41.3 against 36.1 ps) and arrive at 269.2
  against 283.3 ps; the registers alone spread 23.2 against 21.3 ps
  (`runs/030`).
- Crossing skew from clk_core to clk_half is 24.7 against 19.8 ps, within
  80 ps: its worst pair is a gated clk_half capture register launching into
  the core word register, and the clk_core tree is about 7.5 ps shorter in
  the smaller die while the gated clk_half branches stay near 331 ps
  (`runs/030`).
- Hold buffers are 4,297 against 3,795: the pass-through port buffers sit
  beside their stage registers in the strip (design review F1), so the
  `ul_in_data` ports lost the delay of the old detour and take 1,086 (137);
  the weight cache takes 432 (53), because its `current_vector` registers
  sit behind an inferred clock gate whose branch the tree builder left 37 ps
  later at FF than the ungated `next_vector` leaves that feed them
  (`runs/028`, section 2). Those before the core word register fell from
  1,316 to 1,234.
- SLVT share 6.7 against 5.7 percent, from repair of the combiner's paths in
  the narrower band.
- Placed instances, cell area and leakage are 0.4 to 1.3 percent higher,
  from those hold buffers and the combiner's repair.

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
  own, from nets at most 120 ps before their target (run 32, run 33).
- Done: the RTL mend of d13f609 with its tests in the holdoff, sequence and
  overrun runs of the testbench, each seen to fail on the RTL before it,
  and a bench fault that takes the model's slot rule out.
  `signoff run signoff/bpm.toml --only lock,design,bench,coverage,mutants`
  on bb74f75 passed (survivor 90 as before).
- Done: setup repaired to 45 ps at every stage, since one layout serves
  both grades and 10 ps left 1228.8 MHz at +31.0 and +32.8 ps (run 33,
  design review K3).
- Layouts of this main (run 33, bb74f75; sign-off `slack` and
  `electrical` only, clock check at SS and FF): base fd0b6fcc... and square
  e2ae9740... from `make eco` at the default threads (a rebuild on a
  clean clone, byte for byte, is left to the record runs). Setup at 1228.8 MHz +82.3 ps (base) and +68.9 ps (square), hold
  +3.7 and +5.7 ps; clk_half skew 73.7 and 78.0 ps, crossing skew 65.7
  and 48.9 ps, within 80; the tree stage and the routed ECO padded 1,811
  (base) and 3,473 (square) ends. The base's whole sign-off at 1105.92 MHz
  (`make signoff-run` on bb74f75's layout and views) gave SIGNOFF PASS, 30
  checks passed, `rebuilt` and `record` among them: setup +172.7 ps, hold
  +3.7 ps, IR 1.44 %, power 69.27 mW, 61,508 placed instances. Its
  breakdown counts 1,953 hold buffers (release 1.3: 3,795), of which 684
  before the grid_capture registers (the core word register and the
  capture registers), so the crossing keeps far more than the target of
  100, and 8 before the weight cache (target 60); run 33, section 4. The
  derivative's whole sign-off was ended by the session's stop before its
  verdict (run 33, section 5).
  Pictures: `runs/033_bpm_layout.png`, `runs/033_bpm_square_layout.png`
  and the divided clock trees beside them.
- Open: the record runs (`make signoff RECORD=1`, `make signoff
  OUTLINE=square RECORD=1` on clean clones) and the release runs of both
  outlines, with the renewed path tables, integration notes and the hold
  buffers by class in the derivative; the crossing's padding, back above
  the target of 100 in the base with the new netlist's placement (the
  tree stage's estimate gave the word register's fan-out -3.7 ps at FF);
  the derivative's tree stage pads 2,718 ends against 1,298 in the base,
  not yet broken down; SRAM leads under 30 ps where the estimate and routing
  disagree; the U-plane port budgets count from the mean arrival of all
  clk_half registers, which the offsets move (about 11 ps at SS in run 32).

Open, and listed in the documents:

- The word register's clock at FF arrives about 30 ps after the half
  capture register's early clock, because the two groups' clock paths part
  at the core and half gates at the root; the tree stage's hold repair puts
  1,316 buffers before it (`runs/024`, section 3). The skew was not changed.
  Run 31 measured the mean skew at FF within 2.2 ps of zero on releases 1.3
  and 1.4; release 1.5 addresses the padding.
- The hold margin at FF is small (+4.0 ps). Hold is repaired to 10 ps on the
  routed wires, and the sign-off's extraction lies about 6 ps below the
  flow's at the SRAM write-data inputs (run 23).
- The clk_core spare flip-flops load the test mux output; a trial moving
  them behind the core gate saved 261 hold buffers but lost 23 ps of flow
  setup slack, and is not taken (`runs/022`, section 3).
- ul_clk insertion (263.3 ps) stays above release 1.1's 238.3 ps because
  the strip's spare flip-flops hang ahead of the stage gates (`runs/022`,
  section 4); moving them would gate a change order's flip-flop.
- The derivative's weight cache takes 432 hold buffers against 53 in
  release 1.3; run 28 gave the cause as a gated branch 37 ps late at FF,
  a derated path figure: without derate the skew is +3.1 ps and the buffers
  come from the hold margins over longer separate clock paths (run 31). Its rises in clk_half and crossing
  skew were traced (`make clock-sinks`, `runs/030`) but the tree was not
  changed, since both stay within 80 ps.
- The derivative's east column carries each weight macro's pin groups at
  one pin per M4 track (design review F2); the router leaves no violation,
  and no blockage was added.
- The combiner's launch leaves and the word-load enable's fanout were not
  changed (design review W3); the path tables give the margin by module.
- 10,433 inverters after a flip-flop output were not recovered
  (`runs/014`, section 2.5).
- The weight-store SRAM clocks lead their registers by less than the planned
  40 ps: 34.4 and 23.5 ps in release 1.2 (run 20), not measured on release
  1.3, and 13.1 and 23.8 ps in the derivative, whose grid bank 1b's clock
  trails its registers by 17.2 ps (`make macro-clocks`, run 28).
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
e31301f with this list and `.ci/run` in place, passed in 22.1 minutes
(1,327 s) at a lower priority beside a whole sign-off; no time with nothing
beside it was measured. That is within the 30-minute budget and over the
20-minute aim. Before, with two lists and one process for all bench runs,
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
| `make check-base-layout` | the base outline's final DEF against release 1.3's sha256 |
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
