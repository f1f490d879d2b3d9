# ============================================================================
# bpm_eco.toml  Sign-off of the strobe fault change order
# ============================================================================

include = "signoff/bpm.limits.toml"
name    = "bpm_eco"
design  = "build/eco/design.json"

# ============================================================================
# Views
# ============================================================================
# The layout is the routed base with the change order made in metal. The
# synthesized netlist is that of the patched RTL, which is never laid out.
[vars]
base  = "build/bpm"
stage = "build/eco/bpm"

[files]
synth = "$stage/1_synth.v"
def   = "$stage/10_strobe_fault.def"
gds   = "$stage/10_strobe_fault.gds"

# ============================================================================
# Base layers
# ============================================================================
[frozen]
start  = "$base/8_eco.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change order on the routed base of release 1.2: spare cells are connected, no cell is added, moved or resized, and fill stays"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Twelve nets gain or change a pin (eight symbol bits, the valid bit, the
# inverted strobe event, the start net and the module's tie net) and nine
# are new.
[[goal]]
figure = "nets_rerouted"
max    = 21

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/bpm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bpm_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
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
# The committed views are those of the changed layout, made by
# make eco-release-views. Its LEF equals release 1.1's but for the first
# line, which names the source database (make eco-lef).
[[rebuilt]]
committed = "views/bpm.lef"
built     = "$stage/views/bpm.lef"

[[rebuilt]]
committed = "views/bpm_ss.lib"
built     = "$stage/views/bpm_ss.lib"

[[rebuilt]]
committed = "views/bpm_ff.lib"
built     = "$stage/views/bpm_ff.lib"

[[rebuilt]]
committed = "views/bpm_pins.csv"
built     = "$stage/views/bpm_pins.csv"
