==========================================
Run 029: release run of release 1.4
==========================================

``make signoff OUTLINE=square RELEASE=1`` on a clean clone of fb725c2 with
``build/`` empty (a link to an empty folder), default threads (8 flow
threads, 8 sign-off cores), nothing else running beside it but a 3-thread
clock report (run 30) for its first half hour. The run took 1 hour
51 minutes (largest single process 9.3 GB); ``make`` exited 0 and no
line of its log starts with FAIL.

The clone synthesized the RTL, laid out the derivative, made its views, ran
the whole sign-off of ``bpm_square`` and of ``bpm_square_1228`` with
``--release``, then the own checks of both grades, ``make mutant-phase``,
``make bench-random`` and ``make check-base-layout``.

1 Sign-off
==========

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bpm_square: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... cell_area_um2=10565 wire_length_um=8.2896e+05 power_mw=68.69
      period_ns=0.90422 setup_slack_ns=0.133 hold_slack_ns=0.004364

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bpm_square_1228: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... cell_area_um2=10565 wire_length_um=8.2896e+05 power_mw=75.915
      period_ns=0.8138 setup_slack_ns=0.042578 hold_slack_ns=0.004364

Both configurations were judged under the release bars, so nothing stood
open, and both passed ``rebuilt`` against the committed views of
``views/square/`` (49329d4). ``bpm_square`` took 37 minutes and
``bpm_square_1228`` about 34. The derivative's final DEF is byte-equal to
run 28's (sha256 aed7bbc4...), and every figure equals run 28's
(``runs/028``).

Each sign-off gave the same notes as run 28: the DRC deck ran on 120 of the
die's 600 windows (the sign-off's sample); equivalence rests 786 of 50,324
compare points on 20,000 random cycles; mutant 90 survives (listed in the
README's open items).

2 Own checks and the base
=========================

Every own check passed at both grades (``make checks OUTLINE=square`` and
``make grade-checks OUTLINE=square GRADE=_1228``), ``make mutant-phase``
caught its three faults, and ``make bench-random`` passed every test from
three start states. ``make check-base-layout`` built release 1.3's layout
in the same clone::

    PASS base layout: build/bpm/8_eco.def equals release 1.3's final DEF
      (sha256 8839a4ca19ec8d9e67615f2df7537020b790e5e0c9a9a96bbc05ac0f0737941e)
    fault: the moved cell was caught

The path tables that the run wrote differ from run 28's only in their
provenance lines (commit fb725c2, verdict PASS of a release run, and the
checksums of the sign-off's report and parasitics); their figures are
equal. They are committed as the derivative's path tables after the
release commit.
