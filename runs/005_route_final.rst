Run 005: first routed layout
============================

The routing stage (``make route``) routes globally on M2 to M7 with the
clock nets on M4 to M7, repairs on the global routes, and routes in detail.
Global routing ended without overflow and detailed routing without a
marker, and no antenna rule was broken::

    [INFO GRT-9011] Tightest area (57.0, 39.9) (59.3, 42.2) um: 118% of what detailed routing can fill
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The final stage (``make final``) added fill, extracted the wires with the
kit's rules (one SPEF read for each corner) and streamed the GDS with the
cell layouts; the SRAMs stay black boxes.

1. Results
----------

The table below compares the flow's own timing on extracted wires with the
sign-off run ``signoff run signoff/bpm.toml --only
slack,electrical,clocks,routing,placement -j 8``.

===============================  =================  =================
Figure                           flow (extracted)   sign-off
===============================  =================  =================
setup WNS, SS (ps)               +79.4 (clk_core)   +88.6
hold WNS, FF, func (ps)          +2.9               met
hold WNS, shift (ps)             not seen           -24.5 at FF, -8.8 at TT
clk_core insertion, SS (ps)      266 to 283         mean 277 (port registers)
related clocks skew, SS (ps)     33.1               clock_skew 39
clock slew at TT (ps)            not measured       24.2 (limit 60)
DRC markers, overflow            0, 0               routing 6 of 6 PASS
cells, cell area (um2)           69,777, 11,253.0   11,253
SLVT share                       2.7%               not judged here
===============================  =================  =================

Sign-off passed placement, clocks and routing, and failed two items::

    fail port_buffers: 62 ports meet logic with no buffer or pad between: cp_drop_count[0], ...
    fail hold/shift/FF: -0.024536 ns (at least 0), ul_rst_n to resets.ul_reset_sync.first_stage/D

2. Causes
---------

No stage put buffers on the ports, and 62 of them met logic directly. The
flow constraints declare ``ul_rst_n`` false for hold, as it is asynchronous
in functional mode, while the shift constraints time it against scan_clk.
The flow's timer also found no path at all from ``scan_in[i]`` through the
chain's input gate to the first SI pin (``report_checks -through
scan_in_gate_14/A`` reports none), although it times the same path under
the shift constraints at -6.1 ps. Both kinds of path were left unrepaired;
the 5 other shift misses were ``scan_in`` paths of -11 ps and less.

3. Fixes
--------

The placement stage now runs ``buffer_ports`` after stitching, and the
change order stage repairs hold against the shift constraints (run 007).
The flow constraints are not this stage's, and their behaviour on these
two kinds of path is listed for their owner.
