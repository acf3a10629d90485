# ----------------------------------------------------------------------------
# junco_slice.toml  Sign-off configuration of the slice partition
# ----------------------------------------------------------------------------

include = "signoff/junco_slice.limits.toml"
design  = "designs/junco_slice.json"

# The clocks check audits every port of the routed slice and ran past its
# time-out (60 minutes) at the default
patience = 3

# The flow's build folder, which a run can move with -D flow=FOLDER
[vars]
flow = "build/flow"

# ============================================================================
# Layout views
# ============================================================================

[files]
synth = "$flow/slice/synth/netlist.v"
def   = "$flow/slice/final/junco_slice.def"
gds   = "$flow/slice/final/junco_slice.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/junco_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/junco_slice.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Every port is registered next to its pin, and a hop between neighbouring
# slices leaves each side 400 ps of the cycle. In shift mode the scan pins
# keep half of the 10 ns cycle for the top's wires and the tester.

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

# The inputs of the hops between neighbours change no earlier than 8 ps
# after the mean clock: the 50 ps that every neighbour keeps its outputs,
# less the neighbour skew and the derates on the unshared clock path
# (specification, section 9).
[[timing.port]]
name      = "lane0_in_*"
modes     = ["func", "shift"]
input_ns  = [0.008, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "lane1_in_*"
modes     = ["func", "shift"]
input_ns  = [0.008, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "chain_in_*"
modes     = ["func", "shift"]
input_ns  = [0.008, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "chain_out_stall"
modes     = ["func", "shift"]
input_ns  = [0.008, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "mdreq_in_*"
modes     = ["func", "shift"]
input_ns  = [0.008, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "mdrsp_in_*"
modes     = ["func", "shift"]
input_ns  = [0.008, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ============================================================================
# SRAM macros
# ============================================================================
# The kit's own models OR a write into the word, so the testbench models stand
# in for them.

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ============================================================================
# Inserted test logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
