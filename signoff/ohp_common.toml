# ============================================================================
# ohp_common.toml          Sign-off settings of ohp and its ECOs
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]                          # row buffer
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]                          # correction queue
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ohp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ohp_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ohp_capture.sdc"]

# ----------------------------------------------------------------------------
# Ports beyond the locked budgets
# ----------------------------------------------------------------------------

[timing]                           # data slew and fanout of the SDC (Specification, section 10.5)
max_slew_ns = 0.160
max_fanout  = 32

[[timing.port]]                    # every port: driver and load of the neighbours
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]                    # shift mode: every port at a fifth of scan_clk
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]                    # capture mode: the tester's budget of shift
name      = ["*"]
modes     = ["capture"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]                    # scan ports carry no function in func mode
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.clock]]                   # scan_clk, shift mode
name           = ["scan_clk"]
modes          = ["shift"]
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]                   # scan_clk, capture mode: the shift rate
name           = ["scan_clk"]
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.120]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the eight chains are inserted after global placement by the flow's own scripts"

# ----------------------------------------------------------------------------
# Clock-domain crossings (Dietikon-OHP Specification, section 9)
# ----------------------------------------------------------------------------

[[crossing]]                       # core reset through its synchronizer
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage"]
modes  = ["func"]
reason = "core_rst_n is asynchronous to core_clk and enters only through the two flops of ohp_reset_sync, which synchronize both its assertion and its release (Specification, section 8.1)"

[[crossing]]                       # core reset in capture mode
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage"]
modes  = ["capture"]
reason = "in capture mode scan_clk clocks ohp_reset_sync through the core clock mux, and core_rst_n still enters only through its flop chain, which has no scan bypass (Specification, sections 7.1 and 8.1)"

[[crossing]]                       # toggles and levels through two-flop synchronizers
scheme = "synchroniser"
from   = ["cfg_req", "cfg_ack", "snap_req", "snap_ack",
          "d_ais", "d_bdi", "d_biae", "d_iae", "d_tim", "lof", "lom", "oof",
          "rst"]
reason = "commit and snapshot request and acknowledge toggles, the defect levels of STATUS and the core reset seen from hclk, each bit through its own ohp_sync pair (Specification, sections 9.1 to 9.3)"

[[crossing]]                       # the fabric reset seen from the core
scheme = "synchroniser"
from   = ["hresetn"]
to     = ["u_core_regs.u_host_reset_sync.first_stage"]
modes  = ["func"]
reason = "hresetn is synchronous to hclk and resets the hclk domain directly; the core sees it only through its ohp_sync pair (Specification, sections 9.1 and 9.3)"

[[crossing]]                       # shadow registers into the committed configuration
scheme = "qualified"
from   = ["cfg_bus"]
reason = "held data: the shadow registers do not change during a commit, and the core loads them only at the edge that follows the synchronized commit request (Specification, section 9.2)"

[[crossing]]                       # TIM_MODE shadow into the committed mode
scheme = "qualified"
from   = ["cfg_bus_tim_mode"]
reason = "held data beside the shadow bus: the TIM_MODE shadow does not change during a commit, and the core loads it with the rest of the configuration at the edge that follows the synchronized commit request (Specification, section 9.2)"

[[crossing]]                       # held snapshot into COUNT0 to COUNT5 and TTI_ACCEPTED
scheme = "qualified"
from   = ["snap_counters", "snap_tti"]
reason = "held data: the snapshot registers load only at a snapshot, before the acknowledge toggles, and the hclk side copies them at the edge that follows the synchronized acknowledge (Specification, section 9.2)"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "every AHB-Lite access is a word access, so hsize and haddr[1:0] are ignored, and htrans[1] alone tells a transfer from IDLE or BUSY (Interface, section 6.1)"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
