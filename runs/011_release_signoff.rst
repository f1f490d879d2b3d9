==============================================
Run 011: release sign-off of a clean rebuild
==============================================

``make signoff`` was run on a fresh clone of commit 7f76b6b, which adds the
hold cell at each chain input (run 010). The clone rebuilt synthesis, the
floorplan, scan, placement, clock tree, routing, fill, the ECO stage, the GDS
and the hand-off views from committed files, ran the whole sign-off and then
``make checks`` and ``make mutant-phase``. Everything passed, and make exited
with status 0. The sign-off took 27 minutes of the run.

The verdict line, the figures and the summary of the own checks follow::

    PASS  slack        36 of 36 items passed, 766 s
    PASS  drc          3 of 3 items passed, 1542 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=11078 power_mw=72.75 setup_slack_ns=0.1068 hold_slack_ns=0.007484 ...
    SIGNOFF PASS bpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS slvt share 3.63% within 35%
    PASS clocks skew and insertion within the targets at slow
    PASS clocks skew and insertion within the targets at fast
    mutant-phase: fault guard caught, 1063 failures of bpm_sweep.sv:365

The table compares it with the two runs before it.

=====================  =================  =================  =================
Figure                 run 009            run 010            run 011
=====================  =================  =================  =================
verdict                PASS               FAIL (slack)       PASS
setup slack            +94.8 ps           not read           +106.8 ps
hold slack             +7.7 ps            -3.3 ps            +7.5 ps
placed cells           67,645             68,088             69,840
SLVT share             3.3 %              not run            3.6 %
IR drop                1.46 %             passed             1.41 %
power                  72.5 mW            not read           72.7 mW
=====================  =================  =================  =================

The own checks on this layout gave insertion of 301.1 ps (clk_core),
303.2 ps (clk_half), 309.0 ps (clk_quarter) and 236.7 ps (ul_clk) at SS,
skew of 15.1 ps from clk_core to clk_half and 13.9 ps to clk_quarter at the
crossing registers, and 53.5 ps within clk_half with the macros' clock pins
counted. The record check compared the figures with those of run 009 and
found all 19 within 2 percent.

Not covered: the DRC deck judged a sample of the die's windows, and the SRAM
views are typical only, so their paths, power and the IR drop are estimates.
The hold margin at FF stays small (+7.5 ps).
