# ============================================================================
# run.tcl  Runs one flow stage and exits with its status
# ============================================================================

# Any error ends the session with status 1, so that make stops there; the
# session would otherwise stay open at its prompt with status 0.
set stage_script [file join [file dirname [file normalize [info script]]] .. stages $::env(FLOW_STAGE).tcl]
if {[catch {uplevel #0 [list source $stage_script]} message]} {
  puts "Error: $::env(FLOW_STAGE): $message"
  puts $::errorInfo
  exit 1
}
exit 0
