# ============================================================================
# lre_top_revb.toml          Sign-off of the top level, revision B
# ============================================================================

include  = "signoff/lre_top.limits.toml"
name     = "lre_top-revb"
design   = "$build/eco/lre_top_revision_b.json"
patience = 4

[vars]
build = "build"

# ---------------------------------------------------------------- views
# The netlist for equivalence is the patched RTL synthesized again (make
# top-revb-synth), the layout the spare-cell change on the routed base. The
# partitions are revision B in the GDS. Their abstract and timing views are
# the base's, since change A leaves every partition pin as it was.
[files]
synth = "$build/lre_top/revb/synth/lre_top.v"
odb   = "$build/lre_top/revb/lre_top.odb"
gds   = "$build/lre_top/revb/lre_top.gds"

[[macro]]
name = "fakeram_256x64"
lib  = "$build/views/fakeram_256x64.lib"

[[macro]]
name = "lre_head"
lef  = "$build/lre_head/views/lre_head.lef"
gds  = "$build/lre_head/revb/lre_head.gds"
lib  = { slow = "$build/lre_head/views/lre_head_slow.lib", fast = "$build/lre_head/views/lre_head_fast.lib", typical = "$build/lre_head/views/lre_head_typical.lib" }

# ---------------------------------------------------------------- metal-only change
# Revision B may change routing on M1 and above only, so everything that the
# base layers, the clock tree and the pins depend on must stay as routed.
[frozen]
start  = "$build/lre_top/final/lre_top.odb"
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
reason = "scan flip-flops are swapped in after placement, and stitched by the flow after the clock tree"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and enters a two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_core_sync.stage1"]
modes  = ["shift"]
reason = "with scan_en low in shift mode, the core reset pin enters the same two-stage reset synchronizer as in the functional mode"

[[crossing]]
scheme = "synchroniser"
from   = ["hresetn"]
to     = ["u_crossing.u_fabric_reset_sync*"]
reason = "hresetn reaches the clk domain only through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.u_core_sync*"]
reason = "the clk domain's reset reaches the hclk domain through a two-stage synchronizer"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_head*.scan_in"]
reason = "the partitions take scan_in only while scan_en is high, which the functional mode holds low"

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing.refresh_request", "u_crossing.refresh_ack", "u_crossing.command_request",
          "u_crossing.command_ack", "u_crossing.core_refreshed", "u_context.command_active"]
reason = "four-phase handshake and status levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_crossing.hold_enable", "u_crossing.hold_shift", "u_crossing.command_hold"]
reason = "held register values, captured in the clk domain only after the synchronized request shows them stable"

# hold_ordered is a spare hclk flop, which keeps its spare name in the
# layout. Only the one in use drives a clk register.
[[crossing]]
scheme = "qualified"
from   = ["spare_hclk_*_flop"]
reason = "the held CTRL.ORDERED value, captured in the clk domain on refresh_capture like the other held values"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]",
          "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
          "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave treats SEQ as NONSEQ, so htrans[0] is not read, and no writable field lies above bit 15 (LRE State Engine: Interface Specification, section 6)"

[[allow]]
what   = "constant_output"
names  = ["hrdata[16]", "hrdata[18]", "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[24]",
          "hrdata[25]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "bits 31:16 of every register read zero, but for the ones of the ID value 0x4C524501 (LRE State Engine: Interface Specification, section 6)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the top's scan chains, each transparent while the clock is low between two leaves of the clock tree; only shift mode passes data through them (LRE State Engine Specification, section 7.1)"
