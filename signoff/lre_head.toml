# ============================================================================
# lre_head.toml              Sign-off configuration of the head partition
# ============================================================================

include = "signoff/lre_head.limits.toml"
design  = "designs/lre_head.json"

# ---------------------------------------------------------------- views
[files]
synth = "build/lre_head/synth/lre_head.v"
odb   = "build/lre_head/final/lre_head.odb"
gds   = "build/lre_head/final/lre_head.gds"

[[macro]]
name = "fakeram_256x64"
lib  = "build/views/fakeram_256x64.lib"

# ---------------------------------------------------------------- power
# The SRAM view's own internal power charges every clock edge at 2.7 mW,
# read or not. The run-time copy above has none, and each macro takes the
# workload's mean instead: two of eight macros read or write at 2.5 mW and
# six idle at 0.1 mW, 0.7 mW each.
[power]
macro_mw.fakeram_256x64 = 0.7

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/lre_head_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lre_head_shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The partition's ports face registers in the top column over at most
# 350 um of spine, so each side gets a share of the cycle (LRE State Engine
# Specification, section 8). The scan ports, stitched to the top's chains,
# get the same share in functional mode, as the SDC gives them.
[[timing.port]]
name      = ["rx_*", "tx_grant*", "rst_n", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.550]

[[timing.port]]
name      = ["rx_credit", "rx_load_ready", "tx_req*", "tx_valid", "tx_last", "tx_data*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.000]
output_ns = [0.0, 2.000]

[[timing.port]]
name     = ["*"]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10.0

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after placement"
