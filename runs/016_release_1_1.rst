==============================
Run 016: release 1.1 sign-off
==============================

``make signoff RELEASE=1`` was run on a fresh clone of commit e04dbc7, the
release content of Broomedge-BPM 1.1, with ``build/`` linked to an empty
folder, 10 flow threads and 10 sign-off cores. The clone rebuilt every stage
from synthesis to the ECO'd GDS and the hand-off views, ran the whole
sign-off under the release bars, and then ``make checks``,
``make mutant-phase`` and ``make bench-random``. The sign-off compared its
figures with the record of run 15 and found all 19 within 2 percent. The
layout (``8_eco.def``, sha256 981383d968427665) is byte-equal to that of
run 15.

1 Verdict
=========

The sign-off's verdict lines were::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  bench        16 of 16 items passed, 215 s
    PASS  slack        36 of 36 items passed, 836 s
    PASS  power        5 of 5 items passed, 1018 s
    PASS  drc          3 of 3 items passed, 1336 s
    PASS  ir           2 of 2 items passed, 1356 s
    PASS  mutants      2 of 2 items passed, 1396 s
    PASS  clocks       19 of 19 items passed, 1718 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=51136 cell_area_um2=10453 power_mw=68.12
             setup_slack_ns=0.069594 hold_slack_ns=0.0055 ...
    SIGNOFF PASS bpm: 30 passed; not applicable: frozen, antenna, levels, faults

The other 18 checks passed as well. The own checks that followed gave the
lines below, of which some are left out where a check gives one line per
netlist or run::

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
make exited with status 0 after 61 minutes.

2 Figures
=========

The figures equal those of run 15, whose record gives them beside release
1.0. ``doc/path_groups.rst`` is the path table of this run and names commit
e04dbc7.

3 Not covered
=============

The limits of run 15, section 3, hold for this run: the SRAM views are
typical only, the DRC deck judged 140 of 696 windows, the cause of the
higher IR drop was not analysed, and the sign-off's equivalence check rests
some compare points on random cycles. The hand-off Liberty views time the
divided-clock ports against clk_core, and chip timing needs the multicycles
of the integration notes, section 3.3.
