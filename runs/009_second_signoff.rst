==========================================
Run 009: second whole sign-off, PASS
==========================================

The failures of run 006 were mended and the layout was built again from a
fresh synthesis in a folder of its own (``make eco BPM_BUILD=build/run4``,
three minutes on 8 threads), then judged by one whole run,
``signoff run signoff/bpm.toml -j 8 -D stages=build/run4 --record``. It took
33 minutes and gave SIGNOFF PASS.

The changes since run 006 and what each cured are listed below.

=========================================  ====================================
Change                                     Item of run 006 it cured
=========================================  ====================================
fresh synthesis of the RTL at 3e318ad      ``rtl`` (netlist older than the RTL)
M7 straps carry the M8/M9 mesh, with M6    ``drc`` (M6.W.2, V7.M7.EN.1)
joined to M7 and M7 to M8
buffers on every port after stitching      ``electrical`` (port buffers) and
(run 007)                                  the shift-mode hold at ``ul_rst_n``
ECO stage, hold round on the routed        hold margin at FF
database (run 008)
``--record``                               ``record``
=========================================  ====================================

The verdict line and the figures of the run follow::

    PASS  slack        36 of 36 items passed, 1022 s
    PASS  drc          3 of 3 items passed, 1795 s
            note: the deck ran on 140 of the die's 696 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1516 s
    figures: ... setup_slack_ns=0.094793 hold_slack_ns=0.007675 ...
    SIGNOFF PASS bpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the two runs.

=====================  =================  =================
Figure                 run 006            run 009
=====================  =================  =================
verdict                FAIL (5 checks)    PASS
setup slack            +88.6 ps           +94.8 ps
hold slack             -24.5 ps           +7.7 ps
DRC markers judged     169                0
IR drop                passed             1.46 %
synthesized cells      58,917             57,424
placed cells           69,777             67,645
power                  72.9 mW            72.5 mW
=====================  =================  =================

What this run did not cover: the DRC deck judged 140 of 696 windows, as the
sign-off command samples a die of this size; the SRAM views are typical only,
so their paths, power and the IR drop are estimates. The own checks of
``make checks`` were run on the same layout and passed (skew, insertion, SLVT
share, scan shift, dividers, four-state, path table).
