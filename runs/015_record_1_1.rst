=====================================
Run 015: release 1.1 record sign-off
=====================================

``make signoff RECORD=1`` was run on a fresh clone of commit 4ee7115, with
``build/`` linked to an empty folder. The clone rebuilt every stage from
synthesis to the ECO'd GDS and the hand-off views, ran the whole sign-off
with ``--record``, and then ``make checks``, ``make mutant-phase`` and
``make bench-random``. The sign-off passed and wrote ``runs/signoff.csv``,
which commit e04dbc7 holds. The layout (``8_eco.def``, sha256
981383d968427665) is byte-equal to that of the working build of trial E with
the pins of release 1.0 (run 14), from which the committed views and the
review pictures ``runs/015_*.png`` were made.

1 Verdict
=========

The sign-off's verdict lines were::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 295 s
    PASS  bench        16 of 16 items passed, 542 s
    PASS  slack        36 of 36 items passed, 1146 s
    PASS  ir           2 of 2 items passed, 1448 s
    PASS  drc          3 of 3 items passed, 1741 s
    PASS  mutants      2 of 2 items passed, 1800 s
    PASS  clocks       19 of 19 items passed, 1942 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=51136 cell_area_um2=10453 power_mw=68.12
             setup_slack_ns=0.069594 hold_slack_ns=0.0055 ...
    SIGNOFF PASS bpm: 29 passed; not applicable: frozen, antenna, levels, faults, record

The other 19 checks passed as well. The own checks gave these lines, of
which some are left out where a check gives one line per netlist or run::

    PASS gates 285 clock gates in build/bpm/4_place.v: 282 on scan_en, 3 on scan_mode
    PASS gates 285 clock gates in build/bpm/8_eco.v: 282 on scan_en, 3 on scan_mode
    PASS dividers 8_eco
    PASS fourstate 8_eco
    PASS scan 20 chains, 64 bits checked at each scan_out
    PASS shift_clocks scan 20 chains, 20378 bits, 799 shifts with the core enable register cleared
    PASS slvt share 5.68% within 35%
    PASS clocks skew and insertion within the targets at slow
    PASS clocks skew and insertion within the targets at fast
    PASS path_table 11 groups written to doc/path_groups.rst
    PASS hold_classes 2 modes written to build/bpm/checks/hold_classes.rst
    PASS compare func_ss within 0.01 ps
    PASS compare shift_ff within 0.01 ps
    mutant-phase: fault guard caught, 1063 failures of bpm_sweep.sv:366
    mutant-phase: fault tie caught, 1230 failures of bpm_sweep.sv:366
    PASS  reset_min      start 3

The last line closes the 33 runs of ``make bench-random``, all passed, and
make exited with status 0.

2 Figures
=========

The table gives the figures of this run beside those of release 1.0.

=================================  ==================  ==================
Figure                             Release 1.0         Run 15
                                   (run 13)
=================================  ==================  ==================
worst setup, both modes, SS        +60.0 ps            +69.6 ps
worst hold, both modes, FF         +8.1 ps             +5.5 ps
placed instances                   70,955              62,008
cell area                          11,196 um2          10,453 um2
power on the workload              72.9 mW             68.1 mW
clock tree, sign-off's group       6.26 mW             5.05 mW
registers, sign-off's group        11.91 mW            8.60 mW
static IR drop                     1.33 %              1.47 %
insertion at SS, clk_core          319.8 ps            331.7 ps
skew within clk_half, SS           49.2 ps             52.5 ps
crossing skew, clk_core to         12.6 ps             23.9 ps
clk_half, SS
crossing skew, clk_core to         24.5 ps             22.4 ps
clk_quarter, SS
SLVT share                         5.2 %               5.7 %
mutants caught, all and control    30 of 30, 19 of 20  30 of 30, 19 of 20
=================================  ==================  ==================

The hold margin fell by 2.6 ps, because the routing stage no longer repairs
hold and the ECO stage repairs to its 5 ps margin on the routed wires. The
20 worst hold endpoints of each mode are now SRAM inputs at +5.5 ps, and
the worst scan SI pin holds +8.6 ps (``make hold-classes``). The
setup margin fell from the +100.2 ps of trial E to +69.6 ps when the pins
went back to their release 1.0 places. The breakdown of this layout by
stage, class, hold chain and power group is ``runs/015_breakdown.txt``,
written by ``make breakdown``.

3 Not covered
=============

The SRAM views are typical only, so paths through the macros, their power
and the IR drop are estimates. The DRC deck judged 140 of the die's 696
windows, and no further draws were run on this layout. The cause of the
higher IR drop was not analysed. The lead of the weight-store SRAM clocks
over their registers was not measured again. The sign-off's equivalence
check rests 789 of 50,285 compare points on 20,000 random cycles rather
than a proof (783 in release 1.0), as its note says.
