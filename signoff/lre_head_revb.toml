# ============================================================================
# lre_head_revb.toml         Sign-off of the head partition, revision B
# ============================================================================

include = "signoff/lre_head.limits.toml"
name    = "lre_head-revb"
design  = "$build/eco/lre_head_revision_b.json"

[vars]
build = "build"

# ---------------------------------------------------------------- views
# The netlist for equivalence is the patched RTL synthesized again (make
# head-revb-synth), the layout the spare-cell change on the routed base.
[files]
synth = "$build/lre_head/revb/synth/lre_head.v"
odb   = "$build/lre_head/revb/lre_head.odb"
gds   = "$build/lre_head/revb/lre_head.gds"

[[macro]]
name = "fakeram_256x64"
lib  = "$build/views/fakeram_256x64.lib"

# ---------------------------------------------------------------- metal-only change
# Revision B may change routing on M1 and above only, so everything that the
# base layers, the clock tree and the abstract depend on must stay as routed.
[frozen]
start  = "$build/lre_head/final/lre_head.odb"
keep   = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision B is metal-only and built from placed spare cells (LRE State Engine Specification, section 10)"

# The spare gates used by each change are counted by the ECO stage itself
# (revb/eco_revb.rpt, at most 30 a change), since sign-off has no figure
# for them. These bound what it can see.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ---------------------------------------------------------------- power
# As in the base configuration: each SRAM at the workload's mean of 0.7 mW.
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
# As in the base configuration (LRE State Engine Specification, section 8).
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
