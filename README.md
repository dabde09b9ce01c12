# LRE State Engine

The linear-recurrence state engine runs the recurrent mixer layers of
streaming speech and language models on the NPU. For each head and token it
updates a 64 x 64 INT16 state, S = diag(d)·S + k·vᵀ, and returns o = Sᵀq. It
is built in ASAP7 at 1.0 GHz as eight identical hardened head partitions
(`lre_head`, eight 256x64 SRAMs each) under a top (`lre_top`) with an
L-shaped outline, and is planned for one metal-only respin (revision B).

<img src="runs/lre_top_placed.png" width="480" alt="lre_top placed: eight partitions in an L, top column under the notch corner">
<img src="runs/lre_head_routed.png" width="150" alt="lre_head routed, M3 to M6">

The design is **not signed off**. The partition is routed to GDS and its
full `signoff run` ends with two open items (hold 5.5 ps short at FF on
three scan paths, and eight scan enable pins 3% over the slew limit at FF),
listed in `signoff/pending`. The top is routed
to GDS with no router markers, and its first full `signoff run` ends FAIL:
DRC, LVS, IR drop (1.29%), power and 18 other checks pass, and timing
(setup -164 ps, hold -85 ps at FF), clock slew, electrical limits and the
gate-level simulation from the all-ones start fail, each listed with its
cause in `signoff/pending` and `runs/top_clock_tree_route.rst`.

The figures below come from runs head-route-2 (commit cd3a46f) and
top-route-2 (commit 565e603), and the lists from commit 71b1580 and after.

## RTL freeze

The RTL is frozen at commit cd3a46f, the last change to `rtl/` (the output
lanes' accumulator ring as a packed array, so that synthesis keeps its
register names). After it, an RTL change needs a reason from a report, a
review case or a failing test. The outlines that the frozen RTL gives at the
planned 53% starting utilization of the partition are given below.

| Level | Outline | Die area |
|---|---|---|
| `lre_head` | 119.23 x 184.14 µm rectangle | 21,955.4 µm² |
| `lre_top` | L in a 716.15 x 395.28 µm box, notch 317.47 x 189.27 µm | 222,992.2 µm² |

## Targets and measured results

Each figure names its run, and `runs/runs.rst` gives the commit of each run.
Figures through the SRAMs rest on the kit's typical-only SRAM view, and
power and IR drop take the SRAMs at the stated 0.7 mW each, so those are
estimates. "Sign-off" means the machine's `signoff run`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 1,024 core cycles per token per head | 1,024.0 | sign-off bench, head-route-2 |
| Bench runs | all pass | 12 of 12, both levels | sign-off bench, head-route-2 |
| Line and branch coverage | 90% each | 100% and 100% | sign-off coverage, lre_top, commit 92bba8d |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off mutants, commit 33a292d |
| Core clock, setup at SS | 1,000 ps, 30 ps uncertainty, 5% OCV | partition +4.9 ps; top -164.3 ps (both sign-off) | head-route-2, top-route-2 |
| Hold at FF | 10 ps uncertainty | partition -5.5 ps, three scan paths; top -85.2 ps (both sign-off, open) | head-route-2, top-route-2 |
| Partition cells | about 25,000 (ceiling 50,000) | 32,418 at synthesis, 42,016 routed | head-route-2 |
| Top cells | about 12,000 (ceiling 24,000) | 10,278 at synthesis, 18,075 routed | top-route-2 |
| Partition utilization | 53% at the start | 53.8% placed, 58.3% routed | head-route-2 |
| Channels between partitions | at most 12 µm | 12.0 µm, spine 11.88 µm | floorplan target check, top-place-2 |
| SLVT share | at most 35% per level | partition 16.9% routed, top 16.8% placed | head-route-2, top-place-2 |
| Spares | 2 to 3% of cell area, within 15 µm of every lane and unit | partition 2.46%, lanes within 8.5 µm; top 2.33%, collector within 9.9 µm, register block 8.4 µm | floorplan target check |
| Clock slew at TT | at most 60 ps (ASAP7) | partition 56.3 ps; top 156 ps on one reset copy flop (open) | head-route-2, top-route-2 |
| Power, workload | not bounded | partition 24.76 mW (SRAMs 6.83 mW), whole block 201.7 mW (estimates) | head-route-2, top-route-2 |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.397% (estimate); top not yet measured | head-route-2, top-route-2 |
| DRC, LVS | clean | partition clean; top 0 router markers, sign-off DRC and LVS not yet run | head-route-2, top-route-2 |
| Spine registers against partition registers | clocked together (review case R12) | flat timing: spine registers 122 ps ahead of the partitions' registers at SS, against -5.1 ps in the tree stage's estimate | top-route-2 |
| Flat timing across the levels | no negative slack | fails: setup -444.4 ps at SS and -110.5 ps at FF across the partition pins, partition registers clocked 122 ps after the spine registers; inside the partitions +4.9 ps setup, -5.5 ps hold at FF | `make flat-timing`, head-route-2 with top-route-2 |
| Revision B gates | at most 30 per change | 8 (saturation, per partition), 21 (ordered grant) | `make eco-count` (synthesis estimate) |

## Status

Closed:
- Specification, interface specification, integration notes and the design
  review table (R1 to R12, C1 to C5, A1) in `doc/`.
- RTL of both levels, frozen at commit cd3a46f, the reference model and the
  self-checking testbench, which passes all twelve runs and catches every
  drawn mutant.
- Constraints for both modes at both levels, and the flow of both levels
  from RTL to GDS: synthesis, floorplan, scan swap and stitching, power
  grid, placement with spare clusters, clock trees, routing, fill and GDS.
  The partition writes its LEF and a Liberty view for each corner, each in
  a session of its own.
- The partition's full sign-off: every check passes but the two open items
  below (hold and slew at FF).
- Revision B drafted as RTL patches in `eco/`, counted within 30 spare gates
  each, and passing the bench in revision B mode.
- Own checks, each seen to fail on a bad input: the floorplan target check
  at both levels (utilization, channels, spare map, SLVT, pins and layers),
  the four-state reset simulation, the scan shift simulation through the
  partition's four chains and the top's two, and the SRAM power view.

Open:
- Partition: hold at FF 5.5 ps short on three scan paths and eight scan
  enable pins at 328.3 ps against 320 ps at FF (`signoff/pending`). The
  repair stage on the routed layout (`make head-eco`) has not finished: its
  router stopped on a pin without access point (DRT-1231).
- Partition: the clock gates' flops are clocked about 210 ps after the free
  flops, which cost over 5,000 hold buffers. The top's group balancing
  (`flow/lre_top/cts.tcl`) is not yet applied to the partition.
- Top (top-route-2): setup -164.3 ps from the partitions' `tx_data` to the
  collector and on the receive bus, hold -85.2 ps at FF on `state_load_data`
  and -101.8 ps on `scan_in[32]` in shift, one clock pin at 156 ps of slew,
  86 pins over the slew limit behind one distant tie cell, 71 unbuffered
  ports, and no recorded run. The tree stage balances the spine clocks on
  estimated wires, and the extracted trunk came out 270 ps faster than the
  estimate. The place stage now buffers ports, places ties beside their
  loads and cuts wires every 150 µm. A top routed with the last of these
  alone (top-route-3) gave setup -94.3 ps and hold -127.1 ps at FF (flow's
  extracted figures); none with all three was routed or signed off.
- Gate-level simulation at the top fails from the all-ones start: the
  partitions' RTL assertion in `lre_head_transmit.sv` fires before the
  registered reset reaches them. The assertion needs a seen-reset
  qualifier, an RTL change after freeze that this failing check gives the
  reason for.
- Flat timing across the levels (`make flat-timing`) fails at SS and FF on
  the spine (review case R12 not met). Its bad-input case tightens the
  clock, which fails as the real design does, so it has not yet shown a
  failure on a design that otherwise passes.
- The top's placement regions are not kept after global placement (the
  placer diverges with them), so its units are moved into their boxes by
  rank.
- The revision B ECO on the routed databases, its equivalence and the layer
  comparison.
- The last full CI run, in a fresh clone of commit 640557d with an empty
  HOME, passed 19 of 19 checks in 20 minutes.

## Using the repository

The tools are those of the machine image: the `signoff` command (the
project's sign-off, which the repository does not contain), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.11.

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs, ending in a line `N passed, N failed` |
| `make head-place` | Partition from RTL to a placed database in `build/lre_head/` |
| `make top-place` | Top from RTL to a placed database in `build/lre_top/` |
| `make head-signoff`, `make top-signoff` | Each level to GDS and its full sign-off, recorded in `runs/signoff.csv` |
| `make flat-timing` | Flat timing of both levels from their sign-off outputs, SS and FF |
| `make floorplan-check`, `make floorplan-check-top` | Own layout target checks |
| `make pictures` | Layout pictures and the top's congestion map in `runs/` |
| `make eco-count` | Revision B spare-gate count |
| `make four-state`, `make scan-shift` | Own simulations of reset and scan shift |
| `signoff run signoff/lre_head.toml` | Sign-off of the partition (likewise `lre_top`) |

`build/` is a plain folder in a fresh checkout. Each stage is redone when the
content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | Testbench, reference model, directed cases |
| `constraints/` | SDC by level and mode |
| `flow/` | Synthesis settings and the flow stages of each level |
| `signoff/` | Sign-off configurations and the locked limits |
| `eco/` | Revision B patches and gate count |
| `scripts/` | Own checks and CI steps |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table, run records and layout pictures |
