# Broomedge-BPM

Broomedge-BPM is one slice of the downlink beam and PRB mapper of a
massive-MIMO O-RAN radio unit. It places the U-plane PRBs of four layers into
SRAM grids, sweeps them at each IFFT symbol strobe, multiplies every sample by
the beam weight of its PRB for eight antennas, and sends one 256-bit word per
active subcarrier to the IFFT. An unrelated 288-bit uplink bus passes through
it in three stages. The block is built flat in ASAP7 at 1105.92 MHz with ten
SRAM macros. The specification is `doc/specification.rst`, and the ports and
every outcome at them are in `doc/interface.rst`.

![Routed layout, 282.96 x 237.60 um](doc/images/bpm_layout.png)

## Targets and results

This is release 1.2, commit d3fc3a8. It is release 1.1 with spare cells
in its base layers (specification, section 14) and one functional change
made as a metal-only change order on that base: bit 0 of `cp_error`, now
called strobe fault, is also set by a strobe whose symbol is not the
previous strobe's plus one (specification, section 15). The die, pins,
macros and supply grid are those of release 1.1. `make signoff RELEASE=1` on
a clean clone of d3fc3a8 rebuilt the base and the change order from an
empty `build/`, and gave **SIGNOFF PASS** for both sign-off configurations
(`signoff/bpm.toml` for the base, `signoff/bpm_eco.toml` for the change
order) under the release bars, with all the project's own checks passing on
both layouts (`runs/021_release_1_2.rst`). The record run before it,
`make signoff RECORD=1` on a clean clone of 72fb8bd, built the same layouts
byte for byte and renewed `runs/signoff.csv` for both
(`runs/020_record_1_2.rst`).

Earlier releases are rebuilt with `git clone`, `git checkout COMMIT` and
`make signoff RELEASE=1` in that clone, with `build/` empty: release 1.1 is
commit e04dbc7 (runs 15 and 16) and release 1.0 is commit babde37 (runs 12
and 13).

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

Closed: the specification, interface document and review tables; both
Murphi models (`make model`); the full RTL, frozen at 3e318ad; the testbench
with eleven runs, coverage and the mutant bars, and the same runs from
random start states (`make bench-random`); constraints for both modes; the
flow from synthesis to GDS with an ECO stage, inferred clock gates, scan
chains ordered by clock leaf and spare-cell modules; the strobe fault change
as a patch in `eco/` (RTL, reference model, a twelfth bench run and the
interface text) and as a metal-only change order on the routed base, with
its own sign-off configuration and design review rows E1 to E8; the hand-off
views of the changed layout with stand-alone SDCs, a physical netlist and
the committed `views/`; the whole sign-off of both layouts and the project's
own checks on both, including the spare cells (`make check-spares`), the
clock logic in shift mode, the test enables of the clock gates and the
equivalence of gated netlists.

Open, and listed in the documents:

- The hold margin at FF is small (+7.9 ps). Hold is repaired to a 5 ps
  margin on the routed wires only. The base of release 1.2 holds 6,157 hold
  buffers against 5,033 in release 1.1, 3,293 of them before the core word
  register, whose clock arrives after the half capture register's at FF
  (`make breakdown`, run 20). The rise was not analysed.
- 10,433 inverters after a flip-flop output were not recovered
  (`runs/014`, section 2.5).
- clk_core insertion is 339.9 ps, 10 ps inside its limit, and ul_clk
  insertion rose from 238.3 to 279.8 ps with the spare flip-flops on its
  tree (run 20).
- The static IR drop rose to 1.51 percent. Its worst point is the clock root,
  where placement put the combiner in release 1.1 (`runs/017`).
- The weight-store SRAM clocks lead their registers by 34.4 and 23.5 ps at
  SS (19.9 and 12.0 ps at FF), short of the planned 40 ps; their inputs hold
  with at least 12.2 ps at FF (`make macro-clocks`, run 20).
- A spare flip-flop may only be taken in its own clock domain, because a
  flip-flop moved to another domain's clock would break shift hold in its
  chain (design review, row E2).
- The equivalence checker proves gated netlists only with each inferred gate
  written as its enable (`tools/README.rst`, section 4).
- The DRC deck runs on a sample of the die's windows, 140 of 696 in a run.
  The six windows that hold the change order's wires were all judged over
  two draws, the default one and one with seed 2
  (`runs/021_release_1_2.rst`).
- Seven mutants of the draws with seeds 2 to 4 survive, none of which
  changes an outcome at the ports that the specification fixes
  (`runs/012`, section 9). Every draw passes the bars.
- The hand-off Liberty views time the divided-clock ports against clk_core
  (integration notes, section 3.3).

No item is pending, so there is no `signoff/pending`.

## Build and test

The test command is `make ci`, which `.ci/run` runs on a clean checkout in
about 23 minutes (23.1 minutes on fc8a92d). It runs the sign-off command on
the sources (lock, design, bench, coverage, mutants), the mutant check of the
word-load assertion, the bench from random start states with its fault test,
synthesis, floorplan, scan and placement, the equivalence of the placed
netlist with the RTL, the early sign-off on the placed design, the floorplan
check, the check of the clock gates' test enables and the fault tests of
these checks and of the equivalence check. For the change order it runs the
sign-off command's lock, design and bench checks on the patched copy, and
shows the new bench run failing on the frozen RTL.

| Command | Result |
|---|---|
| `make ci` | the CI run above |
| `make place` | synthesis to placement, databases in `build/bpm/` |
| `make eco` | the whole flow to the base's final layout and GDS |
| `make eco-layout` | the strobe fault change order on the base, in `build/eco/bpm/` |
| `make eco-bench` | every bench run on the patched copy of the RTL in `build/eco/src/` |
| `make eco-views`, `make eco-release-views` | hand-off views of the changed layout, and their copy into `views/` |
| `make eco-paths`, `make eco-windows`, `make eco-pictures` | paths through the new gates, DRC windows of the changed wires and pictures of the change (after a sign-off run) |
| `make views` | GDS, LEF, Liberty, netlists, SPEF, SDC and pin order in `build/bpm/views/` |
| `make pictures` | review pictures of the final layout in `build/bpm/pictures/` |
| `make breakdown` | instances by stage and class, hold chains and power by group in `build/bpm/reports/breakdown.txt` (after a sign-off run) |
| `make signoff` | both layouts and their views, the whole sign-off of the base and of the change order, then `make checks`, `make eco-checks`, `make mutant-phase` and `make bench-random`; `RECORD=1` renews `runs/signoff.csv`, `RELEASE=1` applies the release bars |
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
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | floorplan, scan, spare cells, placement, clock tree, routing, ECO, change order and view scripts |
| `eco/` | the strobe fault patch and the make rules of the change order |
| `scripts/` | the project's own checks |
| `tests/` | testbenches and inputs of the own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | tool-specific scripts and make rules |
| `doc/` | specification, interface, design review, integration notes, path groups, divider simulations |
| `views/` | committed hand-off views (generated by `make release-views`) |
| `runs/` | table and records of the runs that decided something |
