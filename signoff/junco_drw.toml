# ----------------------------------------------------------------------------
# junco_drw.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = ["signoff/junco_drw.limits.toml", "signoff/junco_drw.sources.toml"]
design  = "design.json"

# Six slices in a 928 um strip make every tool run longer than at a block.
patience = 4

# The flow's build folder, which a run can move with -D flow=FOLDER
[vars]
flow = "build/flow"

# ============================================================================
# Layout views
# ============================================================================

[files]
synth = "$flow/top/synth/netlist.v"
def   = "$flow/top/final/junco_drw.def"
gds   = "$flow/top/final/junco_drw.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/junco_drw.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/junco_drw.shift.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================
# The test pins in functional mode, and every port in shift mode, where the
# tester runs both clocks at 10 ns and takes 3 ns of the cycle on the scan
# chains. The functional ports keep their functional budgets there.

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "lz*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ============================================================================
# Constant outputs
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["wr_addr[0]", "wr_addr[1]", "wr_addr[2]", "wr_addr[3]", "wr_addr[4]", "wr_addr[5]",
          "md_req_addr[0]", "md_req_addr[1]", "md_req_addr[2]", "apb_pslverr"]
reason = "write addresses are 64 B aligned and metadata word addresses 8 B aligned, so their low bits are zero, and the register file answers every access without an error (Junco-DRW interface, sections 1.3 to 1.5)"

# ============================================================================
# Hardened slice and SRAM macros
# ============================================================================

[[macro]]
name = "junco_slice"
lef  = "$flow/slice/views/junco_slice.lef"
gds  = "$flow/slice/final/junco_slice.gds"
lib  = { slow = "$flow/slice/views/junco_slice_slow.lib", typical = "$flow/slice/views/junco_slice_typical.lib", fast = "$flow/slice/views/junco_slice_fast.lib" }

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
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asynchronous pins, each into its own two-stage reset synchroniser (u_reset.u_core_sync, u_reset.u_apb_sync)"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan data, which the first flop of each chain takes only in shift mode; the SDC cuts its setup paths here"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.job_toggle", "u_apb_regs.bist_toggle", "u_apb_regs.clear_toggle"]
reason = "start, BIST and clear commands as toggles into u_cdc.u_command_sync on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.apb_ready", "u_cdc.snap_ack", "u_reset.u_apb_sync.stage2_q"]
reason = "APB ready flag and snapshot acknowledge into u_cdc.u_link_sync, and the APB side's synchronised reset into u_cdc.u_link_reset_sync, on clk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.surf_base", "u_apb_regs.window", "u_apb_regs.md_base"]
reason = "job registers, locked from the START write to the end of the job and loaded on clk by the synchronised start toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["u_cdc.u_snap_sync.stage1_q"]
reason = "snapshot request toggle from clk into the apb_clk synchroniser u_cdc.u_snap_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.snap_word"]
reason = "status snapshot with the command acknowledges, held on clk from its request toggle until the acknowledge returns, and loaded on apb_clk by the synchronised request (u_cdc.u_snap_sync)"
