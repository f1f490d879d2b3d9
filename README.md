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

`make signoff` on a clean clone of commit 7f76b6b (RTL frozen at 3e318ad)
rebuilt every stage to GDS and gave **SIGNOFF PASS**, 29 checks passed and
five not applicable, and all the project's own checks passed
(`runs/011_release_signoff.rst`). The figures below come from that run.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| setup, both modes, SS 0.63 V 100 C, 5% OCV | >= 0 | +106.8 ps | sign-off `slack` |
| hold, both modes, SS and FF | >= 0 | +7.5 ps | sign-off `slack` |
| clock skew in each domain (SS) | <= 80 ps | 53.5 ps (clk_half, macros included) | `check-clocks` |
| skew clk_core to divided clocks at crossing registers (SS) | <= 80 ps | 15.1 ps | `check-clocks` |
| insertion clk_core / ul_clk (SS) | <= 350 ps | 301.1 / 236.7 ps | `check-clocks` |
| insertion clk_half / clk_quarter from the clk_core pin (SS) | <= 420 ps | 303.2 / 309.0 ps | `check-clocks` |
| SLVT share of instances | <= 35% | 3.6% | `check-slvt` |
| static IR drop per rail | <= 3% | 1.41% (estimate, see below) | sign-off `ir` |
| strobe to first egress word | <= 12 clk_quarter cycles | 8 | bench `workload` |
| symbol egress, first to last word | <= 6,552 clk_quarter cycles | 6,551 | bench `workload` |
| back-to-back workload symbols | >= 3 | 5 | bench `workload` |
| DRC (kit deck, rules beyond a stock block) | 0 | 0 | sign-off `drc` |
| LVS, routing | clean | clean | sign-off `lvs`, `routing` |
| synthesized cells | <= 1.5 x 104,000 | 57,424 | sign-off `size` |
| die area of the frozen RTL | <= 67,232 um2 | 67,231 um2 | sign-off `goals` |

Power on the workload is 72.7 mW, of which 49.7 mW is the macros' stated
power. The SRAM views are typical only, so paths through the macros, their
power and the IR drop are estimates.

## Status

Closed: the specification, interface document and review table; both Murphi
models (`make model`); the full RTL, frozen at 3e318ad; the testbench with
eleven runs, 90% coverage and the mutant bars (the one surviving mutant is
caught by `make mutant-phase`); constraints for both modes; the flow from
synthesis to GDS with an ECO stage; the hand-off views (`make views`); the
whole sign-off and the project's own checks.

Open, and listed in the documents:

- The placed count, 62,715 instances, is 21% over the estimate of 52,000
  (specification, section 13). `LANES` stays at 4, and the final layout
  holds 69,840 instances without taps or fill.
- The hold margin at FF is small (+7.5 ps).
- The DRC deck runs on a sample of the die's windows, as the sign-off command
  does for a die of this size.
- The hand-off Liberty views time the divided-clock ports against clk_core
  (integration notes, section 4).

No item is pending, so there is no `signoff/pending`.

## Build and test

The test command is `make ci`, which `.ci/run` runs on a clean checkout in
about ten minutes. It runs the sign-off command on the sources (lock, design,
bench, coverage, mutants), the mutant check of the word-load assertion,
synthesis, floorplan, scan and placement, the equivalence of the placed
netlist with the RTL, the early sign-off on the placed design and the
floorplan check with its fault test.

| Command | Result |
|---|---|
| `make ci` | the CI run above |
| `make place` | synthesis to placement, databases in `build/bpm/` |
| `make eco` | the whole flow to the final layout and GDS |
| `make views` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin order in `build/bpm/views/` |
| `make signoff` | the final layout, the views, the whole sign-off and `make checks` |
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
| `doc/` | specification, interface, design review, integration notes, path groups |
| `runs/` | table and records of the runs that decided something |
