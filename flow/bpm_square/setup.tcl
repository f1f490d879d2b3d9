# ============================================================================
# setup.tcl  Libraries, layers and wire models of the square derivative
# ============================================================================
# The derivative is the base's design with the base's libraries, layers,
# wire models, cell lists, scan settings and repair margins (specification,
# section 17), so it reads the base's setup. Only what differs is set here.
source [file join [file dirname [file normalize [info script]]] .. bpm setup.tcl]
