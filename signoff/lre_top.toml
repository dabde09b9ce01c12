# ============================================================================
# lre_top.toml               Sign-off configuration of the top level
# ============================================================================

include  = "signoff/lre_top.limits.toml"
design   = "designs/lre_top.json"
patience = 4

# ---------------------------------------------------------------- views
[files]
synth = "build/lre_top/synth/lre_top.v"
odb   = "build/lre_top/final/lre_top.odb"
gds   = "build/lre_top/final/lre_top.gds"

[[macro]]
name = "fakeram_256x64"
lib  = "build/views/fakeram_256x64.lib"

[[macro]]
name = "lre_head"
lef  = "build/lre_head/views/lre_head.lef"
gds  = "build/lre_head/final/lre_head.gds"
lib  = { slow = "build/lre_head/views/lre_head_slow.lib", fast = "build/lre_head/views/lre_head_fast.lib", typical = "build/lre_head/views/lre_head_typical.lib" }

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/lre_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lre_top_shift.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after placement"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and enters a two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["hresetn", "u_reset.u_core_sync*"]
reason = "each domain sees the other's reset through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing.refresh_request", "u_crossing.refresh_ack", "u_crossing.command_request",
          "u_crossing.command_ack", "u_crossing.core_refreshed", "u_context.command_active"]
reason = "four-phase handshake and status levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_crossing.hold_enable", "u_crossing.hold_shift", "u_crossing.command_hold"]
reason = "held register values, captured in the clk domain only after the synchronized request shows them stable"
