Run 007: port buffers and the sign-off layout
=============================================

The placement stage now runs ``buffer_ports -inputs -outputs`` after the
chains are stitched (535 input and 591 output buffers), and the flow was
run again from placement to GDS (``make place final``). The extra delay at
the ports also cured the shift-mode hold misses of run 005 at ``ul_rst_n``
and ``scan_in``, which the flow's timer does not see.

1. Results
----------

The table below compares run 005 and this run in the sign-off run
``signoff run signoff/bpm.toml --only slack,electrical,clocks,routing,placement
-j 8 --out build/signoff/layout``, which ended in SIGNOFF PARTIAL with all
five checks passed.

=================================  ================  ================
Figure                             run 005           run 007
=================================  ================  ================
placement, clocks, routing         PASS              PASS
electrical                         FAIL (62 ports)   PASS (13 of 13)
slack                              FAIL (shift hold) PASS (36 of 36)
setup WNS, func SS (ps)            +88.6             +78.0
hold WNS, func FF (ps)             met               +0.4
hold WNS, shift TT (ps)            -8.8              +8.9
clock arrival clk_core, SS (ps)    277               278
clock skew (ps)                    39.0              25.5
port skew (ps)                     27.5              17.9
clock slew at TT (ps)              24.2              23.9
router markers                     0                 0
placed cells                       69,777            69,447
cell area (um2)                    11,253            11,220
=================================  ================  ================

Sign-off's worst hold path is thin::

    slack hold/func/FF | 0.000428 ns (at least 0), weight_store.macro_enable[0]$_SDFF_PP0_/QN
                         to weight_store.g_macro[0].store.memory/ce_in

The flow's own figures on the same layout (7_final, extracted) are setup
+69.1 ps at SS, hold +2.7 ps at FF, clk_core insertion 268 to 280 ps at SS,
related clocks skew 20.2 ps at SS and 18.2 ps at FF, ul_clk skew 10.3 ps,
SLVT 6.0% of 69,447 instances, no global-route overflow and no detailed
route marker.

2. Weak points
--------------

The layout signed off here was the build of 06:25. At 06:52 the
floorplan's power grid was changed outside this stage, and a later
``make eco`` rebuilt 2_floorplan to 6_final (07:01, run 007b: 68,912
cells, setup +57.0 ps and hold +3.7 ps in the flow's own timing, grid
macros L1a and L1b 17 ps behind their registers). That build was not put
through this partial sign-off.

The macro leads of this build came out at 8 to 44 ps: the weight macros
are 8 and 10 ps ahead and the north grid row 12 to 18 ps, so the weight
macro's enable has almost no hold margin at FF. Only five of the sign-off
checks were run; drc, lvs, grid, ir, power and the rest are the
integrator's full run. Sign-off's clock_latency figure (338 ps) is the
scan_clk arrival in shift mode, not a target of the specification.
