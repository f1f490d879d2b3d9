==============================================
Run 010: whole sign-off of a clean rebuild
==============================================

``make signoff`` was run on a fresh clone of commit 29775af, so that the
whole flow, the views, the sign-off and the own checks were rebuilt from
committed files alone. Up to routing the layout equalled that of run 009
(66,665 cells, clk_core slack +88.7 ps in the flow). The ECO stage, whose
script had been edited after run 009's build, changed 1,653 cells instead of
1,046 and ended with 68,088 cells. The sign-off then failed one item::

    FAIL  slack        35 of 36 items passed, 998 s
            fail hold/shift/FF: -0.003336 ns (at least 0), scan_in[6] to
            status.drop_count[6]$_SDFF_PP0_/SI; 2 of 33899 endpoints miss

The five worst shift-mode hold paths at FF all start at a ``scan_in`` port
and end at the SI pin of a chain's first flip-flop (-3.3, -2.3, +3.6, +5.8
and +7.0 ps). The flow's constraints time ``scan_in`` against scan_clk, but
scan_clk reaches a register of clk_half or clk_quarter only through the
divider gates, whose generated clocks stop it, so hold repair never saw
these paths and their margin was left to chance. Run 009 passed with the
same weakness.

The fix (commit 7f76b6b) puts a hold cell (HB2xp67) after each chain's input
gate, placed beside the port and kept out of repair. In functional mode the
gate holds the path constant, so the cell costs nothing there. The run was
stopped after the failing item was known, and the rebuild was judged again
in run 011.
