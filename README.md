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

This is release 1.1, commit e04dbc7. It is release 1.0 with register clock
gating and a smaller layout, in the same die, with the same pins and the same
function at the ports. `make signoff RELEASE=1` on a clean clone of e04dbc7
rebuilt every stage to GDS and gave **SIGNOFF PASS** under the release bars,
and all the project's own checks passed (`runs/016_release_1_1.rst`). The
record run before it, `make signoff RECORD=1` on a clean clone of 4ee7115,
built the same layout byte for byte, gave SIGNOFF PASS and renewed
`runs/signoff.csv` (`runs/015_record_1_1.rst`). The breakdown and the
recovery trials are in `runs/014_power_area_recovery.rst`.

Release 1.0 is commit babde37 (runs 12 and 13). It is rebuilt with
`git clone`, `git checkout babde37` and `make signoff RELEASE=1` in that
clone, with `build/` empty.

| Target | Limit | Release 1.0 (run 13) | Release 1.1 (run 16) | Measured by |
|---|---|---|---|---|
| setup, both modes, SS 0.63 V 100 C, 5% OCV | >= 0 | +60.0 ps | +69.6 ps | sign-off `slack` |
| hold, both modes, SS and FF | >= 0 | +8.1 ps | +5.5 ps | sign-off `slack` |
| clock skew in each domain (SS) | <= 80 ps | 49.2 ps (clk_half) | 52.5 ps (clk_half) | `check-clocks` |
| skew clk_core to divided clocks at crossing registers (SS) | <= 80 ps | 24.5 ps | 23.9 ps | `check-clocks` |
| insertion clk_core / ul_clk (SS) | <= 350 ps | 319.8 / 233.7 ps | 331.7 / 238.3 ps | `check-clocks` |
| insertion clk_half / clk_quarter from the clk_core pin (SS) | <= 420 ps | 307.8 / 312.7 ps | 335.6 / 326.7 ps | `check-clocks` |
| clk_core trunk on M7 | the vertical run | 99.9% of 115.1 um | 99.9% of 115.0 um | `check-clocks` |
| SLVT share of instances | <= 35% | 5.2% | 5.7% | `check-slvt` |
| static IR drop per rail | <= 3% | 1.33% | 1.47% | sign-off `ir` |
| strobe to first egress word | <= 12 clk_quarter cycles | 8 | 8 | bench `workload` |
| symbol egress, first to last word | <= 6,552 clk_quarter cycles | 6,551 | 6,551 | bench `workload` |
| back-to-back workload symbols | >= 3 | 5 | 5 | bench `workload` |
| DRC (kit deck, rules beyond a stock block) | 0 | 0 | 0 | sign-off `drc` |
| LVS, routing | clean | clean | clean | sign-off `lvs`, `routing` |
| synthesized cells | <= 1.5 x 104,000 | 58,173 | 51,136 | sign-off `size` |
| die area of the frozen RTL | <= 67,232 um2 | 67,231 um2 | 67,231 um2 | sign-off `goals` |

The recovery of release 1.1 is given below. Power is that of the workload
run, and the clock tree's share is taken of the power outside the macros.

| Figure | Release 1.0 (run 13) | Release 1.1 (run 16) |
|---|---|---|
| placed instances without taps or fill | 70,955 | 62,008 |
| cell area | 11,196 um2 | 10,453 um2 |
| workload power | 72.9 mW | 68.1 mW |
| of which the macros' | 49.7 mW | 49.7 mW |
| clock tree | 6.26 mW (27.0% of 23.2 mW) | 5.05 mW (27.4% of 18.4 mW) |
| registers | 11.91 mW | 8.60 mW |
| worst setup / hold | +60.0 / +8.1 ps | +69.6 / +5.5 ps |

The SRAM views are typical only, so paths through the macros, their power
and the IR drop are estimates. Review pictures of the release layout at
1,600 px (die, placement density, congestion and the clock trees) are in
`runs/015_*.png`.

## Status

Closed: the specification, interface document and review tables; both
Murphi models (`make model`); the full RTL, frozen at 3e318ad; the testbench
with eleven runs, coverage and the mutant bars, and the same runs from
random start states (`make bench-random`); constraints for both modes; the
flow from synthesis to GDS with an ECO stage, inferred clock gates and scan
chains ordered by clock leaf; the hand-off views with stand-alone SDCs, a
physical netlist and the committed `views/`; the whole sign-off and the
project's own checks, including the clock logic in shift mode, the test
enables of the clock gates and the equivalence of gated netlists.

Open, and listed in the documents:

- The hold margin at FF is small (+5.5 ps). Hold is repaired to a 5 ps
  margin on the routed wires only, and the 20 worst endpoints of each mode
  are SRAM inputs (`make hold-classes`, run 15). 2,791 of the 5,033 hold
  buffers sit before the core word register, whose clock arrives about
  27 ps after the half capture register's at FF (`runs/014`, section 2.5).
- 10,433 inverters after a flip-flop output were not recovered
  (`runs/014`, section 2.5).
- clk_core insertion rose to 331.7 ps with the gates, 18 ps inside its
  limit.
- The equivalence checker proves gated netlists only with each inferred gate
  written as its enable (`tools/README.rst`, section 4).
- The lead of the weight-store SRAM clocks over their registers was not
  measured again in release 1.1. In release 1.0 weight store 0 led by
  8.0 ps, short of the planned 40 ps.
- The DRC deck runs on a sample of the die's windows, 140 of 696 in run 16.
  No further draws were run on the release 1.1 layout.
- Seven mutants of the draws with seeds 2 to 4 survive, none of which
  changes an outcome at the ports that the specification fixes
  (`runs/012`, section 9). Every draw passes the bars.
- The hand-off Liberty views time the divided-clock ports against clk_core
  (integration notes, section 3.3).

No item is pending, so there is no `signoff/pending`.

## Build and test

The test command is `make ci`, which `.ci/run` runs on a clean checkout in
about 17 minutes. It runs the sign-off command on the sources (lock, design,
bench, coverage, mutants), the mutant check of the word-load assertion, the
bench from random start states with its fault test, synthesis, floorplan,
scan and placement, the equivalence of the placed netlist with the RTL, the
early sign-off on the placed design, the floorplan check, the check of the
clock gates' test enables and the fault tests of these checks and of the
equivalence check.

| Command | Result |
|---|---|
| `make ci` | the CI run above |
| `make place` | synthesis to placement, databases in `build/bpm/` |
| `make eco` | the whole flow to the final layout and GDS |
| `make views` | GDS, LEF, Liberty, netlists, SPEF, SDC and pin order in `build/bpm/views/` |
| `make release-views` | copies the LEF, SS and FF Liberty and pin order into `views/` |
| `make pictures` | review pictures of the final layout in `build/bpm/pictures/` |
| `make breakdown` | instances by stage and class, hold chains and power by group in `build/bpm/reports/breakdown.txt` (after a sign-off run) |
| `make signoff` | the final layout, the views, the whole sign-off, `make checks`, `make mutant-phase` and `make bench-random`; `RECORD=1` renews `runs/signoff.csv`, `RELEASE=1` applies the release bars |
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
| `flow/` | floorplan, scan, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks |
| `tests/` | testbenches and inputs of the own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | tool-specific scripts and make rules |
| `doc/` | specification, interface, design review, integration notes, path groups, divider simulations |
| `views/` | committed hand-off views (generated by `make release-views`) |
| `runs/` | table and records of the runs that decided something |
