# ============================================================================
# clock.tcl  Clock tree settings and macro clocks of the square derivative
# ============================================================================
# The base's script serves the derivative unchanged: it finds its cells,
# pins and tiles from the design and the floorplan, not from the outline.
source [file join [file dirname [file normalize [info script]]] .. bpm clock.tcl]
