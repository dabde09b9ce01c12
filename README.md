# LRE State Engine

The linear-recurrence state engine runs the recurrent mixer layers of
streaming speech and language models on the NPU. For each head and token it
updates a 64 x 64 INT16 state, S = diag(d)·S + k·vᵀ, and returns o = Sᵀq. It
is built in ASAP7 at 1.0 GHz as eight identical hardened head partitions
(`lre_head`, eight 256x64 SRAMs each) under a top (`lre_top`) with an
L-shaped outline, and is planned for one metal-only respin (revision B).

<img src="runs/lre_top_placed.png" width="640" alt="lre_top placed: eight partitions in an L, the top column under the notch corner, the spine stages along the channel">

More pictures: [partition placed](runs/lre_head_placed.png),
[partition routed](runs/lre_head_routed.png),
[top routed](runs/lre_top_routed.png),
[top congestion](runs/lre_top_congestion.png).

## Status

The design is **not signed off**. The partition is: its full `signoff run`
ends `SIGNOFF PASS lre_head: 28 passed` on head-route-3 after its repair
stage on the routed layout (commit 8f820d0, recorded in `runs/signoff.csv`).
The top, with its spine now pipelined, is routed (top-route-4) and has no
passing sign-off: its extracted timing misses setup on the input port paths,
and its gate-level simulation fails on an assertion of the partition's RTL
from a random start. Revision B works at the partition (8 spare gates, 20
nets routed again, logic checks passing) and not yet at the top. Every open
item is listed below and in `signoff/pending`.

The partition's figures come from head-route-3 (commits 3a2033a and
8f820d0), the top's from top-route-4 (commit 3a2033a), and the lists from
commit 3b969e9 and after.

Since those runs, the partition's assertions wait for a reset seen eight
cycles after the start (the cause of the top's failing gate-level
simulation), and the repair stages reroute the nets of cells beside each
changed cell. A rebuild from an empty build folder at commit 2a7da39
(`runs/head_rebuild.rst`) routed the partition with 0 markers and +11.4 ps
of setup and +12.3 ps of hold extracted (head-route-4). Its repair stage
restarted its whole detailed route after DRT-1231 and took 9,480 s, and the
full sign-off then ended `SIGNOFF PASS lre_head: 28 passed` (setup +8.0 ps
at SS, hold +14.0 ps at FF, gate-level simulation 24 of 24, testbench of
commit 3af3fef, recorded in `runs/signoff.csv`). The top has no sign-off on
the current RTL.

## RTL freeze and the change after it

The RTL was frozen at commit cd3a46f with the outlines below, which the
floorplan scripts now hold as fixed numbers and the floorplan check holds to
the nanometre.

| Level | Outline | Die area |
|---|---|---|
| `lre_head` | 119.232 x 184.14 µm rectangle | 21,955.4 µm² |
| `lre_top` | L in a 716.148 x 395.28 µm box, notch 317.47 x 189.27 µm | 283,079 µm² box, 222,992.2 µm² of L |

After the first full pass the spine was pipelined in two register stages
each way (LRE State Engine Specification, section 5.3), because the top's
sign-off read -164.3 ps of setup at SS and flat timing -444.4 ps across the
partition pins, with each `rx_data` bit one net of about 700 µm to eight
partitions. With it came a one-cycle load permit on the partition's
`rx_load_ready`, a stretched core reset that passes the stages at the same
depth, and a seen-reset qualifier on the partition's assertions. The change
was reviewed from the requirements and the changed documents alone; its
cases (S1 to S5, V1 to V11) are in `doc/design_review.rst` with the bench
runs that cover them.

The partition's planned size is about 32,400 cells at synthesis and 35,000
placed, not the 25,000 of the first estimate (section 1 of the
specification). Routed it reaches 46,751 cells, under the ceiling of 50,000,
because every one of the 8,600 scan paths takes a hold cell.

## Targets and measured results

Each figure names its run, and `runs/runs.rst` gives the commit of each run.
Figures through the SRAMs rest on the kit's typical-only SRAM view, and
power and IR drop take the SRAMs at the stated 0.7 mW each, so those are
estimates. "Sign-off" means the machine's `signoff run`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 1,024 core cycles per token per head | 1,024.0 | sign-off bench, head-route-3 |
| Bench runs | all pass | 12 of 12 at both levels, and in revision B mode | sign-off bench, commit 3b969e9 |
| Line and branch coverage | 90% each | 661 of 661 lines, 265 of 265 branches (top) | sign-off coverage, commit 3b969e9 |
| Mutants caught | 26 of 30 and 14 of 20 | top 30 of 30 and 20 of 20; partition 29 of 30 and 20 of 20 | sign-off mutants, commit 3af3fef |
| Core clock, setup at SS | 1,000 ps, 30 ps uncertainty, 5% OCV | partition +6.8 ps (sign-off); top -158.9 ps, TNS -7,832 ps, every failing endpoint an input port path (flow's extracted figure) | head-route-3, top-route-4 |
| Hold at FF | 10 ps uncertainty | partition +15.8 ps (sign-off); top -14.8 ps (flow) | head-route-3, top-route-4 |
| Partition cells | ceiling 50,000 | 32,415 at synthesis, 34,809 placed, 46,751 routed | head-route-3 |
| Top cells | ceiling 24,000 (synthesized logic) | 15,080 at synthesis, 5,897 flops, 1,932 of them in the spine stages | top synthesis, commit 3a2033a |
| Partition utilization | 53% at the start | 52.9% at floorplan, 54.4% placed, 60.7% routed | head-route-3 |
| Channels between partitions | at most 12 µm | 12.0 µm, spine 11.88 µm | floorplan target check, top-place-3 |
| SLVT share | at most 35% per level | partition 15.1% routed | head-route-3 |
| Spares | 2 to 3% of cell area, within 15 µm of every lane and unit | partition 2.52%, every lane within 8 µm; top 2.12% placed | place reports, spare map |
| Clock slew | at most 60 ps (ASAP7) | partition 42.3 ps, skew 58.8 ps, latency 310.3 ps at SS | head-route-3 sign-off |
| Power, workload | not bounded | partition 25.30 mW, SRAMs 6.83 mW (estimate) | head-route-3 sign-off |
| Static IR drop | 1.0% partition, 2.0% top, 3% together | partition 0.335% (estimate); top not yet signed off | head-route-3 sign-off |
| DRC, LVS | clean | partition clean; top 0 router markers | head-route-3 sign-off, top-route-4 |
| Spine stages against partition registers | clocked together (review case R12) | within 20 ps at SS in the tree stage; about 50 ps ahead at FF | top-route-4 tree stage |
| Flat timing across the levels | no negative slack | not yet run on the pipelined spine | |
| Scan shift | every chain | partition's 4 chains and the top's 2 chains, 0 mismatches; a cut chain fails | `make scan-shift`, `make scan-shift-top`, head-route-3 and top-route-4 |
| Revision B gates | at most 30 per change | 8 (saturation, per partition), 23 (ordered grant) | `make eco-count`; partition ECO uses 8 |

## Closed and open

Closed:
- Specification, interface specification, integration notes and the design
  review (R1 to R12, C1 to C5, A1, the spine change's S1 to S5 and V1 to
  V11, and the first pass's findings F1 to F10) in `doc/`.
- RTL of both levels with the pipelined spine, the reference model and the
  self-checking testbench: 12 of 12 runs, every drawn mutant of the top
  caught, full line and branch coverage.
- The partition, from RTL to a signed-off GDS and its views: SIGNOFF PASS.
- The flow of both levels from RTL to GDS, with repair stages on the routed
  layouts, the sign-off target for every level (`make signoff`), the
  hand-off views (`make handoff`), and revision B stages for both levels.
- Own checks, each seen to fail on a bad input: floorplan targets at both
  levels (with a moved outline), four-state reset, scan shift through every
  chain at both levels, the SRAM power view, the layer comparison, the spare
  map and the sum of both levels' IR drop.
- CI (`.ci/run`, `make test`): 20 of 20 checks passed in a fresh clone of
  commit 3b969e9 with an empty HOME, in 24 minutes on 4 threads.

Open:
- Top timing (top-route-4, the flow's extracted figures): setup -158.9 ps
  at SS on 264 endpoints, all input port paths (`state_load_data`,
  `state_store_ready`, `out_ready`), because the port budgets counted from a
  spine stage flop behind a slow clock gate. The tree stage now buffers
  behind each stage's clock gate, and a repair stage on the routed layout
  follows routing (top-route-5, running).
- Top slew: 49 pins at SS over the limit in top-route-4, a few long wire
  repeaters and the port buffers of the constant `hrdata` bits far from
  their ports. The new repair stage takes them.
- Gate-level simulation of the top fails from a random start: the
  partition's transmit assertion fires at 4 ns, because the partitions'
  reset arrives through stage registers that start at random values. A
  qualifier that waits for a reset still applied eight cycles after the
  start passed all 24 runs in a diagnostic run and is now in the RTL
  (commit ad9c60d); the top's gate-level simulation has not run on it.
- The spine's single-cycle segments reach about 350 µm as placed, against
  the 200 µm aimed at (specification, section 5.3).
- Flat timing across the levels on the pipelined spine, and its bad case on
  an otherwise passing design.
- Revision B at the top on its final base database. The stage passed its
  logic, equivalence, frozen and routing checks only on a routed stand-in
  (the placed top routed without tree or repair), 17 spare gates and 0
  markers. The revision B sign-offs, the layer comparison on real revision B
  layouts, and release 1.0 are open.
- The partition's one surviving mutant (the clock into the clock gate of one
  `v` buffer beat inverted) is argued equivalent: that register is never
  fetched in the cycle it is written, so it changes half a cycle early with
  no effect that RTL simulation can see. No test kills it.
- The partition's repair stage restarts its whole detailed route after
  DRT-1231 on a pin of an untouched net (`runs/head_rebuild.rst`).
- The partition's 8,638 hold cells: 8,277 are on scan paths, which need
  delay whatever the tree (`runs/head_closure.rst`).

## Using the repository

The tools are those of the machine image: the `signoff` command (the
project's sign-off, which the repository does not contain), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.11.

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs, ending in a line `N passed, N failed` |
| `make signoff` | Both levels and both revisions to GDS, sign-off of each with `--record`, then every own check |
| `make head-signoff`, `make top-signoff` | One level to GDS and its full sign-off, recorded in `runs/signoff.csv` |
| `make head-eco`, `make top-eco` | The repair stage on a level's routed layout |
| `make head-revb`, `make top-revb` | Revision B on the routed base database of a level |
| `make handoff` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC of each level and revision, with a manifest |
| `make flat-timing` | Flat timing of both levels from their sign-off outputs, SS and FF, both modes |
| `make scan-shift`, `make scan-shift-top`, `make four-state` | Own simulations of scan shift and reset |
| `make floorplan-check`, `make floorplan-check-top`, `make spare-map`, `make layer-compare`, `make ir-budget` | Own layout checks |
| `make pictures` | Layout pictures, placement maps and the congestion map in `runs/` |
| `make eco-count`, `make eco-bench` | Revision B gate count and the bench in revision B mode |

`build/` is a plain folder in a fresh checkout. Each stage is redone when the
content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | Testbench, reference model, directed cases and bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | Synthesis settings and the flow stages of each level |
| `signoff/` | Sign-off configurations, the locked limits and the pending items |
| `eco/` | Revision B patches, gate count and bench patch |
| `scripts/` | Own checks and CI steps |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table, run records, pictures and the sign-off figures |
