# Broomedge-BPM

Broomedge-BPM is one slice of the downlink beam and PRB mapper of a
massive-MIMO O-RAN radio unit. It places the U-plane PRBs of four layers into
SRAM grids, sweeps them at each IFFT symbol strobe, multiplies every sample by
the beam weight of its PRB for eight antennas, and sends one 256-bit word per
active subcarrier to the IFFT. An unrelated 288-bit uplink bus passes through
it in three stages. The block is built flat in ASAP7 at 1105.92 MHz, and
from release 1.3 (in progress) at 1228.8 MHz as well, with ten SRAM
macros. The specification is `doc/specification.rst`, and the ports and
every outcome at them are in `doc/interface.rst`.

![Routed layout, 282.96 x 237.60 um](doc/images/bpm_layout.png)

## Targets and results

This tree is release 1.3 in progress, and it is **not signed off**. The
last signed-off release is release 1.2, commit d3fc3a8, whose figures the
table below gives (runs 20 and 21). Release 1.3 takes the strobe fault of
release 1.2's metal-only change order into the RTL (specification, section
15) and signs off one layout at two speed grades: 1105.92 MHz under
`signoff/bpm.toml` and 1228.8 MHz under `signoff/bpm_1228.toml`
(specification, section 16). The die, pins, pin order, macros and supply
grid are those of release 1.2.

State of release 1.3 at this commit:

- The strobe fault is in the RTL, the testbench equals the locked one with
  its sequence run, and `signoff lock` passes with both locked limits files.
- The flow closes at 813.80 ps. Its first routed layout, from the unchanged
  RTL, passes the sign-off's slack and electrical checks at both grades:
  setup +83.4 ps at 1228.8 MHz and +173.8 ps at 1105.92 MHz, hold +8.9 ps
  (`runs/022_grade_first_route.rst`, `--only slack,electrical`).
- The whole sign-off of either configuration, the own checks of the new
  layout, the record run (`make signoff RECORD=1`) and the release run
  (`make signoff RELEASE=1`) have not been run. `runs/signoff.csv` still
  holds release 1.2's record, so the `record` check of both configurations
  will fail until the record run renews it.
- The committed `views/` and `doc/path_groups.rst` are release 1.2's (the
  change order's layout, run 20); the release run of 1.3 renews them, and
  the `rebuilt` check fails against a new layout until then.

Earlier releases are rebuilt with `git clone`, `git checkout COMMIT` and
`make signoff RELEASE=1` in that clone, with `build/` empty: release 1.2 is
commit d3fc3a8 (runs 20 and 21; its change-order stage, patch and
configuration live only there), release 1.1 is commit e04dbc7 (runs 15 and
16) and release 1.0 is commit babde37 (runs 12 and 13).

| Target | Limit | Release 1.1 (run 16) | Release 1.2 base (run 20) | Release 1.2 change order (run 20) | Measured by |
|---|---|---|---|---|---|
| setup, both modes, SS 0.63 V 100 C, 5% OCV | >= 0 | +69.6 ps | +105.4 ps | +105.4 ps | sign-off `slack` |
| hold, both modes, SS and FF | >= 0 | +5.5 ps | +7.9 ps | +7.9 ps | sign-off `slack` |
| clock skew in each domain (SS) | <= 80 ps | 52.5 ps (clk_half) | 57.9 ps (clk_half) | 57.9 ps (clk_half) | `check-clocks` |
| skew clk_core to divided clocks at crossing registers (SS) | <= 80 ps | 23.9 ps | 26.6 ps | 26.6 ps | `check-clocks` |
| insertion clk_core / ul_clk (SS) | <= 350 ps | 331.7 / 238.3 ps | 339.9 / 279.8 ps | 339.9 / 279.8 ps | `check-clocks` |
| insertion clk_half / clk_quarter from the clk_core pin (SS) | <= 420 ps | 335.6 / 326.7 ps | 339.2 / 343.1 ps | 339.2 / 343.1 ps | `check-clocks` |
| clk_core trunk on M7 | the vertical run | 99.9% of 115.0 um | 99.9% of 115.0 um | 99.9% of 115.0 um | `check-clocks` |
| SLVT share of instances | <= 35% | 5.7% | 6.5% | 6.5% | `check-slvt` |
| static IR drop per rail | <= 3% | 1.47% | 1.51% | 1.51% | sign-off `ir` |
| strobe to first egress word | <= 12 clk_quarter cycles | 8 | 8 | 8 | bench `workload` |
| symbol egress, first to last word | <= 6,552 clk_quarter cycles | 6,551 | 6,551 | 6,551 | bench `workload` |
| back-to-back workload symbols | >= 3 | 5 | 5 | 5 | bench `workload` |
| DRC (kit deck, rules beyond a stock block) | 0 | 0 | 0 | 0 | sign-off `drc` |
| LVS, routing | clean | clean | clean | clean | sign-off `lvs`, `routing` |
| synthesized cells | <= 1.5 x 104,000 | 51,136 | 51,136 | 51,176 (patched RTL) | sign-off `size` |
| die area of the frozen RTL | <= 67,232 um2 | 67,231 um2 | 67,231 um2 | 67,231 um2 | sign-off `goals` |
| starting utilization of the held outline | 53% planned | 51.7% | 51.7% | not laid out | `check-floorplan` |
| cells added, removed, moved, resized by the change order | 0 (its goals) | | | 0, 0, 0, 0 | sign-off `frozen` |
| nets rerouted by the change order | 21 planned | | | 21 | sign-off `frozen` |

The outline was fixed at RTL freeze from the netlist of that time, at 53
percent starting utilization (specification, section 13), and is held so
that the die, the pins and the chip's floorplan stay put. The smaller netlist
of release 1.1 therefore starts at 51.7 percent in the same outline.

The base of release 1.2 is compared with release 1.1 below. Power is that of
the workload run.

| Figure | Release 1.1 (run 16) | Release 1.2 base (run 20) |
|---|---|---|
| placed instances without taps or fill | 62,008 | 64,345 |
| of which spare cells | 0 | 1,196 (52 modules) |
| cell area | 10,453 um2 | 10,711 um2 (spare cells 162 um2) |
| leakage, all cells / standard cells | 1.452 / 0.163 mW | 1.460 / 0.171 mW |
| workload power | 68.1 mW | 68.5 mW |
| of which the macros' | 49.7 mW | 49.7 mW |
| clock tree / registers / spare cells | 5.07 / 8.60 / 0 mW | 5.26 / 8.64 / 0.08 mW |
| hold buffers | 5,033 | 6,157 |
| worst setup / hold | +69.6 / +5.5 ps | +105.4 / +7.9 ps |

The change order takes nine gates of one spare module, 11.5 um from the
sweep, and routes 21 nets again; its worst paths through the new gates have
+449.9 ps of setup slack at SS and +60.6 ps of hold slack at FF
(`runs/019_strobe_fault_eco.rst`). The SRAM views are typical only, so paths
through the macros, their power and the IR drop are estimates. The layout
picture is that of the release 1.2 change order; review pictures of the
change are in `runs/019_*.png`.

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
813.80 ps (run 22).

Open, and listed in the documents:

- Release 1.3 is not signed off: the whole sign-off of both configurations,
  the record run and the release run are still to come, and the README's
  target table will then give release 1.3 at both grades beside release 1.2.
- Hold buffers: 6,372 in run 22 (6,157 in release 1.2), 2,776 of them from
  the routed ECO stage's hold repair, which pads about 1,000 word register
  inputs that already meet its 5 ps margin; the cause is not found
  (`runs/022`, section 3). The word register's clock at FF arrives about
  30 ps after the capture register's early clock because the two groups'
  clock paths part at the root gates.
- The clk_core spare flip-flops load the test mux output, which made the
  tree of release 1.2 put the core gate behind a buffer; a trial moving them
  behind the core gate saved 261 hold buffers but lost 23 ps of flow setup
  slack, and is not taken (`runs/022`, section 3).
- ul_clk insertion rose in release 1.2 because the strip's spare
  flip-flops hang ahead of the stage gates (`runs/022`, section 4); it is
  left, since moving them would gate a change order's flip-flop.
- The hold margin at FF is small (+7.9 ps). Hold is repaired to a 5 ps
  margin on the routed wires only. The base of release 1.2 holds 6,157 hold
  buffers against 5,033 in release 1.1, 3,293 of them before the core word
  register, whose clock arrives after the half capture register's at FF
  (`make breakdown`, run 20). The rise was not analysed.
- 10,433 inverters after a flip-flop output were not recovered
  (`runs/014`, section 2.5).
- clk_core insertion is 339.9 ps in release 1.2, 10 ps inside its limit
  (run 20).
- The static IR drop rose to 1.51 percent. Its worst point is the clock root,
  where placement put the combiner in release 1.1 (`runs/017`).
- The weight-store SRAM clocks lead their registers by 34.4 and 23.5 ps at
  SS (19.9 and 12.0 ps at FF), short of the planned 40 ps; their inputs hold
  with at least 12.2 ps at FF (`make macro-clocks`, run 20).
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
clean checkout of 16f06cc, with an empty HOME, took 24.2 minutes while a
4-thread layout ran beside it; later commits change only `runs/` and this
README. That is over the 20-minute aim: the two bench checks of the
sign-off command take most of it.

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
