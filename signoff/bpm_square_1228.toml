# ============================================================================
# bpm_square_1228.toml  Sign-off configuration of the square derivative at 1228.8 MHz
# ============================================================================
# The same layout as signoff/bpm_square.toml, at the faster grade: only the
# functional SDC and the design description differ, as between
# signoff/bpm.toml and signoff/bpm_1228.toml. The design description
# is design.json with the grade's clock periods, written by
# scripts/grade_design.py (make grade-design), so that the workload run and
# the power analysis take the grade's clock.

name    = "bpm_square_1228"
include = "signoff/bpm_square_1228.limits.toml"
design  = "build/grades/bpm_square_1228/design.json"

# ============================================================================
# Views
# ============================================================================

# The stage folder is a variable so that a run of the flow in another folder
# can be judged with -D stages=FOLDER.
[vars]
stages = "build/bpm_square"

[files]
synth = "$stages/1_synth.v"
def   = "$stages/8_eco.def"
gds   = "$stages/8_eco.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/bpm_func_1228.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bpm_shift.sdc"]

# ============================================================================
# Ports
# ============================================================================
# Port budgets are all in the included limits.

# ============================================================================
# Macros
# ============================================================================
# The platform ships no usable model of either SRAM.

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["ul_rst_n"]
reason = "asynchronous pass-through reset from outside the block, taken by a two-stage synchronizer on ul_clk"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"

# ============================================================================
# Committed views
# ============================================================================
# The derivative's committed views, made by make release-views OUTLINE=square,
# equal the ones just built from this layout. The abstract and the pin order
# serve both grades.

[[rebuilt]]
committed = "views/square/bpm.lef"
built     = "$stages/views/bpm.lef"

[[rebuilt]]
committed = "views/square/bpm_1228_ss.lib"
built     = "$stages/views/bpm_1228_ss.lib"

[[rebuilt]]
committed = "views/square/bpm_1228_ff.lib"
built     = "$stages/views/bpm_1228_ff.lib"

[[rebuilt]]
committed = "views/square/bpm_pins.csv"
built     = "$stages/views/bpm_pins.csv"
