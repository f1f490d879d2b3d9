# ============================================================================
# router_hooks.tcl  Options of the router that OpenROAD does not have
# ============================================================================
# Sourced by every flow stage after flow/bpm/setup.tcl, through FLOW_HOOKS
# (tools/tools.mk). The layout scripts keep to OpenROAD's commands; the
# variables set here add the router's own options where a script names them.

# ----------------------------------------------------------------------------
# Hold repair on the routed database (flow/stages/8_eco.tcl)
# ----------------------------------------------------------------------------
# Unless told otherwise, the router's hold repair also pads ends that already
# meet the hold margin, to keep slack in hand. On the routed layout of run 22
# it found 24 ends under the 5 ps margin and added 2,776 buffers, 1,017 of
# them before word registers that met the margin. With -hold_missed_only it
# pads only the ends under the margin: 27 buffers on the same database, with
# the same hold slack left at the two ends that no buffer can mend (run 23).
set routed_hold_options {-hold_missed_only}

# ----------------------------------------------------------------------------
# Hold repair after the clock tree (flow/stages/5_hold.tcl)
# ----------------------------------------------------------------------------
# The same at the tree stage: with the core word register's hold timed at one
# corner, the crossing met the 5 ps margin at all but 3 of its 1,024 ends,
# and the default still padded 516 of them (run 32). Ends that miss the
# margin at the routed ECO stage are padded there.
set tree_hold_options {-hold_missed_only}
