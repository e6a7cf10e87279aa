# -----------------------------------------------------------------------------
# sapodilla_aqm.toml
# Sign-off configuration of the sapodilla_aqm block
# -----------------------------------------------------------------------------
include = "signoff/sapodilla_aqm.limits.toml"
design  = "design.json"

# The layout databases come from make final. A run on another database
# names it with -D results=FOLDER (make signoff: the ECO's folder). The
# synthesized netlist is always the flow's own, which the ECO doesn't write.
[vars]
results = "build/flow/orfs/results/asap7/sapodilla_aqm/base"
synthesis = "build/flow/orfs/results/asap7/sapodilla_aqm/base"

[files]
synth = "$synthesis/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# =============================================================================
# Corners
# =============================================================================
# Aged SS libraries, derived by the flow from the kit's SS views
[[corner]]
name = "SS_aged"
lib  = ["build/flow/lib/asap7sc7p5t_*_SS_aged_*.lib"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# =============================================================================
# Ports
# =============================================================================
# hresetn is released on an hclk edge and timed like the AHB-Lite inputs.
[[timing.port]]
name     = ["hresetn"]
modes    = ["func", "shift", "capture"]
input_ns = [0.0, 1.250]

# =============================================================================
# Structure
# =============================================================================
[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hburst", "hprot", "hmastlock"]
reason = "a register slave treats SEQ like NONSEQ and has no use for burst type, protection or lock"

[[allow]]
what   = "constant_output"
names  = ["cm_req_data[127]", "cm_req_data[126]", "cm_req_data[125]", "cm_req_data[124]",
          "cm_req_data[123]", "cm_req_data[122]", "cm_req_data[121]", "cm_req_data[120]",
          "cm_req_data[119]", "cm_req_data[118]", "cm_req_data[117]", "cm_req_data[116]",
          "cm_req_data[115]", "cm_req_data[114]"]
reason = "bits 127 to 114 of a context line are reserved and written as zero"

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

# The RTL ties the scan outputs low until the flow stitches the chains, so
# this bench runs on the RTL alone and not on the netlists.
[[extra_bench]]
top      = "aqm_scan_tie_tb"
files    = ["tests/scan/scan_tie_tb.sv"]
plusargs = ["+seed=1"]

# =============================================================================
# Crossings
# =============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, released through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test mode takes the reset port directly past its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request_level", "u_regs_core.acknowledge_level", "u_init.core_ready"]
reason = "request and acknowledge levels of the register crossing and the core's ready status"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.request_write", "u_ahb.request_address", "u_ahb.request_wdata"]
reason = "request word held stable from before the request level rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_regs_core.response_error", "u_regs_core.response_rdata"]
reason = "response word held stable from before the acknowledge level rises until the request falls"
