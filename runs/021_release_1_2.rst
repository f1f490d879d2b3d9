======================================
Run 021: release 1.2 release sign-off
======================================

``make signoff RELEASE=1`` was run on a fresh clone of commit d3fc3a8, the
release commit, with ``build/`` linked to an empty folder, 8 flow threads
and 12 sign-off cores. The clone built the base and the strobe fault change
order from synthesis to GDS and views, ran the whole sign-off of both under
the release bars, and then the own checks of both layouts. The layouts are
byte-equal to those of run 20 (``8_eco.def`` sha256 98d6892e3d09a976,
``10_strobe_fault.def`` 91f0747c722099d6).

1 Verdicts
==========

The sign-off's last lines were::

    SIGNOFF PASS bpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bpm_eco: 31 passed; not applicable: antenna, levels, faults

Both ran under the release bars and checked their figures against the
record of run 20 (``record`` passed in both). The change order's frozen
check gave 0 cells added, removed, moved or resized and 21 rerouted nets,
its goals.

The own checks of both layouts passed, with ``make bench-random`` (33 runs)
and ``make mutant-phase``, and make exited with status 0. No line of the
log begins with FAIL. Some lines are left out where a check gives one line
per netlist or run::

    PASS spares 52 modules of 1196 cells in build/bpm/8_eco.def, 0 used, worst register 31.00 um away
    PASS scan 20 chains, 64 bits checked at each scan_out
    PASS clocks skew and insertion within the targets at slow
    PASS path_table 11 groups written to doc/path_groups.rst
    mutant-phase: fault tie caught, 1230 failures of bpm_sweep.sv:366
    FIGURE eco_setup_func_slow_ps 449.9 egress.strobe_toggle$_SDFFE_PP0P_/QN to sweep.overrun_count[1]$_SDFFE_PP0P_/D
    FIGURE eco_hold_func_fast_ps 60.6 sweep.expected_valid$_SDFFE_PP0P_/QN to sweep.overrun_count[2]$_SDFFE_PP0P_/D
    PASS eco paths shift fast
    eco-lef: the LEF equals that of e04dbc7 but for its first line
    fault: the moved pin shape was caught
    PASS gates 285 clock gates in build/eco/bpm/10_strobe_fault.v: 282 on scan_en, 3 on scan_mode
    PASS dividers 10_strobe_fault
    PASS fourstate 10_strobe_fault
    PASS scan 20 chains, 64 bits checked at each scan_out
    PASS shift_clocks scan 20 chains, 20434 bits, 857 shifts with the core enable register cleared
    PASS spares 52 modules of 1196 cells in build/eco/bpm/10_strobe_fault.def, 9 used, worst register 31.00 um away
    PASS compare shift_ff within 0.01 ps

The base's path table was written to ``doc/path_groups.rst`` in the clone
and is committed from there.

2 DRC windows of the change order
=================================

The change order's wires lie in six of the die's 696 DRC windows. Every
sign-off run judges 140 windows. Runs 19, 20 and 21 used the sign-off's
default draw on the same changed layout, and judged the same windows; a
draw of the DRC alone with ``--seed 2`` on that layout (``signoff run
signoff/bpm_eco.toml --only drc --seed 2``, run 19) passed and judged
others. ``make eco-windows`` with all four run folders gives the table
below. No window with a changed wire was left unjudged.

======  ======  ===  ====================  ====  ==========================
Window  Column  Row  Lower left (um)       Nets  Judged by
======  ======  ===  ====================  ====  ==========================
371     23      12   (224.42, 118.80)      11    default draw, seed 2
372     24      12   (234.17, 118.80)      10    seed 2
373     25      12   (243.93, 118.80)      1     default draw, seed 2
374     26      12   (253.69, 118.80)      1     seed 2
400     23      13   (224.42, 128.70)      12    seed 2
401     24      13   (234.17, 128.70)      16    default draw
======  ======  ===  ====================  ====  ==========================

Both draws passed the deck. Two windows of the seed 2 draw, far from the
change, lie between two grid places and count as judging neither.

3 Figures
=========

The figures of both sign-offs equal those of run 20, within the record's
2 percent, and are given there and in the README.

4 Not covered
=============

The SRAM views are typical only, so paths through the macros, their power
and the IR drop are estimates. The sign-off's RTL comparison rests about 790
of 50,326 compare points on 20,000 random cycles in each configuration, as
its note says.
