==========================================
Run 025: release run of release 1.3
==========================================

``make signoff RELEASE=1`` on a clean clone of 36c9267 with ``build/``
empty (a link to an empty folder), default threads (8 flow threads, 8
sign-off cores). The run took 2 hours 1 minute; CI (``.ci/run`` on a clean
clone of 36c9267, empty HOME) ran beside its own checks for the last 23
minutes. ``make`` exited 0.

1 Sign-off
==========

::

    PASS  rebuilt      4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS bpm: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... period_ns=0.90422 setup_slack_ns=0.17384 hold_slack_ns=0.004028

    PASS  rebuilt      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS bpm_1228: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... power_mw=75.665 period_ns=0.8138 setup_slack_ns=0.083419
      hold_slack_ns=0.004028

Both configurations were judged under the release bars (``--release``), so
nothing stood open. The layout (``8_eco.def``) is byte-equal to run 24's, and
every figure equals run 24's (``runs/024``).

2 Own checks
============

Every own check passed at both grades: ``make checks``, ``make grade-checks
GRADE=_1228``, ``make mutant-phase`` (guard, tie and invert caught) and
``make bench-random``; no line of the run starts with FAIL. The path tables
that the run wrote differ from the committed ones (run 24) only in their
provenance lines: the commit, the sign-off verdict (PASS, a release run),
and the checksums of the sign-off's report and SPEF files. Their figures are
equal, so the committed tables stand.
