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

![Routed layout, 282.96 x 237.60 um](doc/images/bpm_layout.png)

## Targets and results

This tree is release 1.3, commit 36c9267, signed off at both grades.
Release 1.3 takes the strobe fault of release 1.2's metal-only change order
into the RTL (specification, section 15) and signs off one layout at two
speed grades: 1105.92 MHz under `signoff/bpm.toml` and 1228.8 MHz under
`signoff/bpm_1228.toml` (specification, section 16). The die, pins, pin
order, macros and supply grid are those of release 1.2, and the LEF equals
release 1.2's but for its generated first line.

The record run (run 24, `make signoff RECORD=1` on a clean clone of
a56fa1e) renewed the record of both configurations, whose views, path
tables and pictures 51569e8 commits. The release run (run 25,
`make signoff RELEASE=1` on a clean clone of 36c9267 with `build/` empty)
gave SIGNOFF PASS for `bpm` and `bpm_1228` under the release bars, with
run 24's layout byte for byte, every figure equal to run 24's, and every own check passing at both grades.
Later commits change only `runs/` and this README. Release 1.3 is rebuilt
with `git clone`, `git checkout 36c9267` and `make signoff RELEASE=1`.

Earlier releases are rebuilt with `git clone`, `git checkout COMMIT` and
`make signoff RELEASE=1` in that clone, with `build/` empty: release 1.2 is
commit d3fc3a8 (runs 20 and 21; its change-order stage, patch and
configuration live only there), release 1.1 is commit e04dbc7 (runs 15 and
16) and release 1.0 is commit babde37 (runs 12 and 13).

Every figure of release 1.3 below comes from run 24 (run 25 gave the same),
and those of release
1.2 from run 20. One layout serves both grades, so the layout and clock
figures are the same in both columns of release 1.3.

| Target | Limit | Release 1.2 (run 20) | Release 1.3, 1105.92 MHz (run 24) | Release 1.3, 1228.8 MHz (run 24) | Measured by |
|---|---|---|---|---|---|
| setup, both modes, SS 0.63 V 100 C, 5% OCV | >= 0 | +105.4 ps | +173.8 ps | +83.4 ps | sign-off `slack` |
| hold, both modes, SS and FF | >= 0 | +7.9 ps | +4.0 ps | +4.0 ps | sign-off `slack` |
| clock skew in each domain (SS) | <= 80 ps | 57.9 ps (clk_half) | 53.7 ps (clk_half) | 53.7 ps (clk_half) | `check-clocks` |
| skew clk_core to divided clocks at crossing registers (SS) | <= 80 ps | 26.6 ps | 20.6 ps | 20.6 ps | `check-clocks` |
| insertion clk_core / ul_clk (SS) | <= 350 ps | 339.9 / 279.8 ps | 331.2 / 263.3 ps | 331.2 / 263.3 ps | `check-clocks` |
| insertion clk_half / clk_quarter from the clk_core pin (SS) | <= 420 ps | 339.2 / 343.1 ps | 336.9 / 338.0 ps | 336.9 / 338.0 ps | `check-clocks` |
| clk_core trunk on M7 | the vertical run | 99.9% of 115.0 um | 99.9% of 115.0 um | 99.9% of 115.0 um | `check-clocks` |
| SLVT share of instances | <= 35% | 6.5% | 5.7% | 5.7% | `check-slvt` |
| static IR drop per rail | <= 3% | 1.51% | 1.36% | 1.51% | sign-off `ir` |
| strobe to first egress word | <= 12 clk_quarter cycles | 8 | 8 | 8 | bench `workload` |
| symbol egress, first to last word | <= 6,552 clk_quarter cycles | 6,551 | 6,551 | 6,551 | bench `workload` |
| back-to-back workload symbols | >= 3 | 5 | 5 | 5 | bench `workload` |
| DRC (kit deck, rules beyond a stock block) | 0 | 0 | 0 | 0 | sign-off `drc` |
| LVS, routing | clean | clean | clean | clean | sign-off `lvs`, `routing` |
| synthesized cells | <= 1.5 x 104,000 | 51,136 | 51,266 | 51,266 | sign-off `size` |
| die area | <= 67,232 um2 | 67,231 um2 | 67,231 um2 | 67,231 um2 | sign-off `goals` |
| starting utilization of the held outline | 53% planned | 51.7% | 51.8% | 51.8% | `check-floorplan` |
| placed instances without taps or fill | | 64,345 | 61,423 | 61,423 | `make breakdown` |
| of which spare cells | | 1,196 | 1,196 | 1,196 | `make breakdown` |
| hold buffers | | 6,157 | 3,795 | 3,795 | `make breakdown` |
| cell area | | 10,711 um2 | 10,525 um2 | 10,525 um2 | sign-off `goals` |
| workload power (macros 49.7 mW) | | 68.5 mW | 68.4 mW | 75.7 mW | sign-off `power` |
| leakage, all cells / standard cells | | 1.460 / 0.171 mW | 1.447 / 0.158 mW | 1.447 / 0.158 mW | sign-off `power` |

The outline was fixed at RTL freeze from the netlist of that time, at 53
percent starting utilization (specification, section 13), and is held so
that the die, the pins and the chip's floorplan stay put.

At 1105.92 MHz two figures are worse than in release 1.2 (`runs/024`,
section 2). Hold slack is +4.0 against +7.9 ps, because the routed hold
repair now pads only the ends under its 10 ps margin instead of keeping slack
in hand at every end (run 23): the layout holds 2,362 fewer hold buffers,
1,316 of them before the core word register against 3,293. Crossing skew
from clk_core to clk_half is 19.8 against 15.7 ps, within its 80 ps target,
from a tree built again for the new netlist; its cause was not analysed.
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

Open, and listed in the documents:

- The word register's clock at FF arrives about 30 ps after the half
  capture register's early clock, because the two groups' clock paths part
  at the core and half gates at the root; the tree stage's hold repair puts
  1,316 buffers before it (`runs/024`, section 3). The skew was not changed.
- The hold margin at FF is small (+4.0 ps). Hold is repaired to 10 ps on the
  routed wires, and the sign-off's extraction lies about 6 ps below the
  flow's at the SRAM write-data inputs (run 23).
- The clk_core spare flip-flops load the test mux output; a trial moving
  them behind the core gate saved 261 hold buffers but lost 23 ps of flow
  setup slack, and is not taken (`runs/022`, section 3).
- ul_clk insertion (263.3 ps) stays above release 1.1's 238.3 ps because
  the strip's spare flip-flops hang ahead of the stage gates (`runs/022`,
  section 4); moving them would gate a change order's flip-flop.
- The path table does not give the single-cycle paths of a clock pair apart
  from those under an exception, as design review row W1 asked, and the
  spread of the clk_core margin by module (row W3) was not recorded.
- 10,433 inverters after a flip-flop output were not recovered
  (`runs/014`, section 2.5).
- The weight-store SRAM clocks lead their registers by less than the planned
  40 ps in release 1.2 (`make macro-clocks`, run 20); not measured again.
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

The test command is `make ci`, which `.ci/run` runs on a clean checkout. It
runs the sign-off command on the sources of both configurations (lock,
design, bench, coverage and mutants for `bpm`; lock, design and bench, the
workload at 813.80 ps included, for `bpm_1228`), the mutant check of the
word-load phase assertions, the bench from random start states with its
fault test, synthesis, floorplan, scan and placement, the equivalence of the
placed netlist with the RTL, the early sign-off of both configurations on
the placed design, the floorplan check, the check of the clock gates' test
enables, the grade SDC check and the fault tests of these checks and of the
equivalence check. `.ci/run` with its default threads (8 flow threads, 8 sign-off cores) on a
clean checkout of 36c9267, with an empty HOME, took 22.8 minutes (1,365 s)
while the release run's own checks ran beside it; later commits change only
`runs/` and this README. That is over the 20-minute aim: the two bench
checks of the sign-off command take most of it.

| Command | Result |
|---|---|
| `make ci` | the CI run above |
| `make place` | synthesis to placement, databases in `build/bpm/` |
| `make eco` | the whole flow to the final layout and GDS |
| `make views`, `make release-views` | GDS, LEF, Liberty and stand-alone SDCs of both grades, netlists, SPEF and pin order in `build/bpm/views/`, and the copy of the committed ones into `views/` |
| `make pictures` | review pictures of the final layout in `build/bpm/pictures/` |
| `make breakdown` | instances by stage and class, hold chains and power by group in `build/bpm/reports/breakdown.txt` (after a sign-off run) |
| `make signoff` | the layout and its views, the whole sign-off of `bpm` and of `bpm_1228`, then `make checks`, `make grade-checks GRADE=_1228`, `make mutant-phase` and `make bench-random`; `RECORD=1` renews `runs/signoff.csv`, `RELEASE=1` applies the release bars, and `RELEASE_1228=0` leaves them off the faster grade |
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
| `flow/` | floorplan, scan, spare cells, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks |
| `tests/` | testbenches and inputs of the own checks |
| `signoff/` | sign-off configurations and locked limits of both grades |
| `tools/` | tool-specific scripts and make rules |
| `doc/` | specification, interface, design review, integration notes, path groups, divider simulations |
| `views/` | committed hand-off views (generated by `make release-views`) |
| `runs/` | table and records of the runs that decided something |
