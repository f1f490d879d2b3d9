Run 003: scan ports in functional mode
======================================

The early sign-off check on the placed layout failed its ``constrained``
item in mode ``func``. After stitching, each ``scan_in[i]`` drove the SI pin
of its chain's first flip-flop and each ``scan_out[i]`` was driven by the
last QN, and with ``scan_en`` held at 0 these ports had no delay in that
mode::

    FAIL  constrained  17 of 19 items passed, 144 s
            fail input_delay/func: 20 inputs have no set_input_delay: scan_in[0], ...
            fail output_delay/func: 20 outputs have no set_output_delay: scan_out[0], ...

1. Fix
------

The stitch now puts an AND2 gate with ``scan_en`` at both ends of every
chain (``scan_in_gate_i`` and ``scan_out_gate_i``, placed beside their
ports). Case analysis ``scan_en = 0`` makes both gate outputs constant, so
in functional mode the input reaches no register and ``scan_out`` stays low,
as the RTL ties it. No constraint was added. The gates stay on the scan
enable port net and off its buffer tree: the first attempt put them at the
chain's flip-flops, and the shift-mode path from ``scan_en`` through the
output gate to ``scan_out[5]`` then missed setup by 19.5 ps in the flow's
timing. The floorplan check traces chains through these gates.

2. Result
---------

The table below compares the early check before and after the change
(``signoff run signoff/bpm.toml --early build/bpm/4_place.def -j 8``).

=========================  ================  ===================
Item                       before            after
=========================  ================  ===================
constrained                17 of 19 (FAIL)   19 of 19 (PASS)
exceptions, sdc, lock      PASS              PASS
placement (taps)           PASS              PASS
verdict                    SIGNOFF FAIL      SIGNOFF PARTIAL
placed cells               62,752            62,796
clk_core WNS (SS, no tree) -4 ps             -4.1 ps
=========================  ================  ===================

3. Not checked
--------------

The early run does not judge slack or clock latencies. No shift simulation
through the gated chain ends was run here.
