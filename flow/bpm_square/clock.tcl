# ============================================================================
# clock.tcl  Clock tree settings and macro clocks of the square derivative
# ============================================================================
# The base's script serves the derivative unchanged: it finds its cells,
# pins and tiles from the design and the floorplan, not from the outline.
source [file join [file dirname [file normalize [info script]]] .. bpm clock.tcl]

# The capture registers may come at most 15 ps later at SS: the clk_half skew
# of release 1.4 (62.1 ps, run 30) leaves 17.9 ps under 80 (the base's 53.7
# leaves 26.3, of which flow/bpm/clock.tcl takes 22).
set capture_delay_limit 15.0

# The derivative's crossing keeps more of the word side: its capture side
# takes 13.3 ps at SS within that limit, and its routed crossing still had
# 246 ends under the ECO's 10 ps margin with 10 ps (run 32).
set word_lead_shift 15.0

# No net takes more than two of the derivative's moved word leaves: with no
# bound, 27 of its 29 leaves moved and some came out later once routed, and
# the crossing took 2,138 buffers (run 32, T10).
set net_take_limit 2
