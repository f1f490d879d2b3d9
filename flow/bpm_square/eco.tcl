# ============================================================================
# eco.tcl  Timing change orders on the routed square derivative
# ============================================================================
# The base's script serves the derivative unchanged: it finds its cells,
# pins and tiles from the design and the floorplan, not from the outline.
source [file join [file dirname [file normalize [info script]]] .. bpm eco.tcl]
