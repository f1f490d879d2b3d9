=====================================
Run 020: release 1.2 record sign-off
=====================================

``make signoff RECORD=1`` was run on a fresh clone of commit 72fb8bd, with
``build/`` linked to an empty folder, 8 flow threads and 12 sign-off cores.
The clone built the base from synthesis to its final GDS and views, made the
strobe fault change order on it, synthesized the patched RTL, built the
changed layout's views, ran the whole sign-off of the base
(``signoff/bpm.toml``) and of the change order (``signoff/bpm_eco.toml``),
each with ``--record``, and then the own checks of both layouts. Both
sign-offs passed and wrote ``runs/signoff.csv``, which commit d3fc3a8 holds.
The layouts are byte-equal to those of the working builds of runs 18 and 19
(``8_eco.def`` sha256 98d6892e3d09a976, ``10_strobe_fault.def``
91f0747c722099d6), from which the committed views and the pictures
``runs/020_*.png`` and ``doc/images/bpm_layout.png`` were drawn.

1 Verdicts
==========

The sign-off's verdict lines of the base were::

    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: synth_cells=51136 cell_area_um2=10711 power_mw=68.506
             setup_slack_ns=0.10542 hold_slack_ns=0.007887
    SIGNOFF PASS bpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base no longer names the committed views, which are the changed
layout's, so ``rebuilt`` has nothing to judge there. The change order's
run gave::

    PASS  rebuilt      4 of 4 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  goals        4 of 4 items passed
    figures: synth_cells=51176 cell_area_um2=10711 power_mw=68.506
             setup_slack_ns=0.10542 hold_slack_ns=0.007887
    SIGNOFF PASS bpm_eco: 30 passed; not applicable: antenna, levels, faults, record

The own checks of the base passed. Some lines are left out where a check
gives one line per netlist or run::

    PASS gates 285 clock gates in build/bpm/8_eco.v: 282 on scan_en, 3 on scan_mode
    PASS dividers 8_eco
    PASS fourstate 8_eco
    PASS scan 20 chains, 64 bits checked at each scan_out
    PASS shift_clocks scan 20 chains, 20434 bits, 857 shifts with the core enable register cleared
    PASS slvt share 6.50% within 35%
    PASS spares 52 modules of 1196 cells in build/bpm/8_eco.def, 0 used, worst register 31.00 um away
    PASS clocks skew and insertion within the targets at slow
    PASS path_table 11 groups written to doc/path_groups.rst
    PASS hold_classes 2 modes written to build/bpm/checks/hold_classes.rst
    PASS compare shift_ff within 0.01 ps
    mutant-phase: fault guard caught, 1063 failures of bpm_sweep.sv:366

``make bench-random`` passed its 33 runs. The own checks of the change order
failed at their first step, ``make eco-paths``, and the rest of them did not
run, so make exited with status 2::

    FAIL build/eco/bpm/reports/eco_paths_func_slow.log (exit status 9390?)
    make[1]: *** [eco/layout.mk:74: eco-paths] Error 1

The rule passed the shell's process number in place of the script's exit
status, and the script crashed the timer when it read a path after printing
the report (signal 11 at FF). Both were mended in ec09d8a, after which
``make eco-checks`` passed on the working build of the same changed layout
(byte-equal, judged by the sign-off run of run 19): the spare cells with the
nine taken cells listed, the dividers, the four-state check and the
shift-mode clocks on the patched RTL, the synthesized and the changed
netlist, scan through all 20 chains of the changed netlist, the clocks, the
path table, the hold classes, the stand-alone SDCs, the LEF against release
1.1 and its fault run, and the paths of section 3 of run 19. ``make
eco-equiv`` proved the changed netlist equal to the patched RTL
("Verdict: EQUIVALENT", with each inferred gate written as its enable). Run
21 runs them all from a clean clone.

2 Figures
=========

The table gives the figures of the base beside those of release 1.1 (run 16).
The change order moves none of them but the synthesized cells, because it
touches no clock net and no path within 300 ps of the worst.

=================================  ==================  ==================
Figure                             Release 1.1         Release 1.2 base
=================================  ==================  ==================
placed instances, no taps or fill  62,008              64,345
of which spare cells               0                   1,196
cell area                          10,453 um2          10,711 um2
of which spare cells               0                   162 um2
leakage, all cells                 1.452 mW            1.460 mW
leakage, standard cells            0.163 mW            0.171 mW
power on the workload              68.1 mW             68.5 mW
clock tree, sign-off's group       5.05 mW             5.24 mW
registers, sign-off's group        8.60 mW             8.72 mW
spare cells, breakdown's group     0                   0.08 mW
static IR drop                     1.47 %              1.51 %
worst setup, both modes, SS        +69.6 ps            +105.4 ps
worst hold, both modes, FF         +5.5 ps             +7.9 ps
insertion at SS, clk_core          331.7 ps            339.9 ps
insertion at SS, ul_clk            238.3 ps            279.8 ps
insertion at SS, clk_half          335.6 ps            339.2 ps
insertion at SS, clk_quarter       326.7 ps            343.1 ps
skew at SS, clk_core               not recorded        26.6 ps
skew at SS, clk_half               52.5 ps             57.9 ps
skew at SS, clk_quarter            not recorded        54.5 ps
skew at SS, ul_clk                 not recorded        44.2 ps
crossing skew, clk_core to         23.9 ps             15.7 ps
clk_half, SS
crossing skew, clk_core to         22.4 ps             26.6 ps
clk_quarter, SS
SLVT share                         5.7 %               6.5 %
hold buffers                       5,033               6,157
=================================  ==================  ==================

The spare cells add 1,196 instances, and the layout took about 1,100 more
hold and repair cells than release 1.1's (``runs/020_breakdown.txt``,
written by ``make breakdown``). Of the 6,157 hold buffers, 3,293 stand
before the core word register (2,791 in release 1.1). The rise was not
analysed. The ul_clk tree now reaches 16 spare flip-flops in the
pass-through strip, and its insertion rose by 41.5 ps, within its 350 ps.
The worst IR drop, 10.6 mV on VDD, lies at a clk_core leaf buffer at the
clock root (141.59, 118.53 um), the second spot found in run 17.

3 SRAM clocks
=============

``make macro-clocks`` measured the clock arrival at each SRAM against the
registers that drive its inputs, on this layout and the sign-off's
parasitics, in the functional mode. The weight stores, planned to lead by
about 40 ps and led by 8.0 ps (weight store 0) in release 1.0, gave the
figures below.

================  ======  ==========  =============  =======  ===================
Macro             Corner  Clock pin   Registers      Lead     Worst input hold
================  ======  ==========  =============  =======  ===================
weight store 0    SS      272.7 ps    307.1 ps       34.4 ps  +80.4 ps (addr_in)
weight store 1    SS      283.7 ps    307.2 ps       23.5 ps  +81.7 ps (ce_in)
weight store 0    FF      174.3 ps    194.2 ps       19.9 ps  +17.5 ps
weight store 1    FF      182.2 ps    194.2 ps       12.0 ps  +12.2 ps
================  ======  ==========  =============  =======  ===================

Both weight stores lead, short of the planned 40 ps by 5.6 and 16.5 ps at SS.
Among the grid banks, bank b of layer 1 trails its registers by 5.3 ps at SS,
and the others lead by 2.8 to 40.1 ps. Every SRAM input holds, the worst by
12.2 ps at FF.

4 Not covered
=============

The SRAM views are typical only, so paths through the macros, their power
and the IR drop are estimates. Each sign-off judged 140 of the die's 696 DRC
windows; the windows of the change order's wires are listed in run 21. The
sign-off's RTL comparison rests 789 (base) and 791 (change order) of 50,326
compare points on 20,000 random cycles rather than a proof, as its note
says.
