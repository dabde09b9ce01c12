# LRE State Engine

The linear-recurrence state engine runs the recurrent mixer layers of
streaming speech and language models on the NPU. For each head and token it
updates a 64 x 64 INT16 state, S = diag(d)·S + k·vᵀ, and returns o = Sᵀq.
It is built in ASAP7 at 1.0 GHz as eight identical hardened partitions
(`lre_head`, eight 256x64 SRAMs each) under a top (`lre_top`) with an
L-shaped outline. Revision B is a metal-only respin of the same layout.

<img src="runs/lre_top_placed.png" width="560" alt="lre_top placed: eight partitions in an L, the top column under the notch corner, the spine stages along the channel">

The other layout pictures and maps are in `runs/`.

## Status

Release 1.0 is commit 199eaab. Its release build was made by the flow of
commit b94f7ca, and the figures below come from that build unless another
run is named. Each level gives SIGNOFF PASS in both revisions, and only
that verdict counts as signed off:

    SIGNOFF PASS lre_head: 28 passed
    SIGNOFF PASS lre_head-revb: 29 passed
    SIGNOFF PASS lre_top: 29 passed
    SIGNOFF PASS lre_top-revb: 30 passed

`signoff run --release` passes on all four as well. The design as a whole
is not signed off. Release 1.0 also carries four defects found since.
`BUSY` can read 0 in the first transfer after a fabric reset of one or two
`hclk` cycles while a command runs, and a `CMD` write cut by a fabric
reset runs its command (both revisions). Revision B's ordered grant starts
from wherever round-robin left its pointer, and it loses the order when
`ORDERED` is set in mid-step. All four are mended in release 1.1
(below). In release 1.0 the project's own spare-map check fails at the
top, the spine segment target is missed, and the release build was made
in three passes, not by one `make signoff` from an empty folder. How it was built,
with its deviations and stage times, is in LRE Run Record: Release Runs,
section 8.

## Targets and measured results

The table gives the main targets. The full list, with every figure and
its run, is in LRE Run Record: Release Runs, section 9, and the run table
(LRE Run Record, section 1) gives the commit of each run. Power and IR drop
rest on the kit's typical-only SRAM view and are estimates.

| Target | Specification | `lre_head` (A / B) | `lre_top` (A / B) |
|---|---|---|---|
| Setup at SS, func | 1,000 ps, 30 ps uncertainty, 5% OCV | +12.0 / +12.0 ps | +24.5 / +22.4 ps |
| Hold at FF, func and shift | no negative slack | +12.5 / +12.5 ps | +9.1 / +9.1 ps |
| Clock slew at TT | at most 60 ps | 34.4 ps | 33.7 ps (A) |
| Throughput, workload | at most 1,024 cycles a token a head | 1,024.0 | 1,024.0 |
| Static IR drop | 1.0% + 2.0%, at most 3% together | 0.364% | 1.312% (1.676% together) |
| SLVT share | at most 35% | 11.9% | 6.1% |
| Spares | 2 to 3% of area, within 15 µm | 2.57%, pass | 2.11%, misses (open) |
| Revision B gates | at most 30 a change | 8 | 21 |
| Layers below M1 | identical to the base | identical | identical |
| Scan shift, 200 MHz | every chain | not shown (chains stage only) | not shown (own 2 of 34 chains, chains stage) |
| DRC, LVS | clean | pass | pass (DRC on 576 of 2,880 windows) |
| Power, workload | not bounded | 25.18 mW | 207.09 mW |

The partition's figures come from runs release-head and release-head-revb,
equal in every reported figure to head-route-5 and head-revb-2, and the
top's from release-top-vt and release-revb-vt. The SLVT shares come from
head-route-5 and top-eco-8, and the top's spare share from top-place-5.

## Towards release 1.1

Release 1.1 carries every mend since release 1.0 and is built by the flow
of this commit. Its figures come from the runs named below, and LRE Run
Record: Release 1.1 Top and Revision B gives their stages and results.

The partition was rebuilt from an empty folder (run head-route-7, RTL and
stage inputs of commit 60f1f6d) and signed off again with the testbench of
commit f8316c3 (head-route-7 sign-off 2), and again at commit 6068988 with
the same figures. It equals head-route-6 in every
layout figure. The build folder was empty again for the mend of the
ordered grant, and the partition was rebuilt at commit 8ebf868 (run
head-route-8), with every figure equal to head-route-7's, and signed off
again (head-route-8 sign-off, commit 3633f86). Its revision B
(head-revb-5, 8 spare cells for change A) is signed off with the mended
revision B bench, which runs through the revision B top (head-revb-5
sign-off, commit ca8fdf7):

    SIGNOFF PASS lre_head: 28 passed
    SIGNOFF PASS lre_head-revb: 29 passed

The table compares the partition with release 1.0. The power and IR
figures are estimates.

| Figure | Release 1.0 (head-route-5) | head-route-7 |
|---|---|---|
| Hold cells | 8,664 | 774 |
| Cells in the layout | 46,285 | 36,954 |
| Cell area | 7,120.3 µm² | 6,169.6 µm² |
| Setup at SS, func | +12.0 ps | +53.2 ps |
| Setup at SS, shift | +2,591.4 ps (`scan_en` not timed) | +841.4 ps (`scan_en` timed) |
| Hold at FF, func and shift | +12.5 / +12.5 ps | +3.5 / +3.5 ps |
| Timed endpoints | \- | 44,439 (35,758 without the enable pins) |
| Scan shift on the final database | not run | 4 chains, 0 mismatches |
| Power, workload | 25.18 mW | 24.43 mW |
| Static IR drop | 0.364% | 0.314% |

The top was built on the partition's views with the RTL of commit 0cc190e
and the flow of commit f39b182 (run top-route-12, from its tree stage). It
routed with 0 markers; the three repair rounds, the clock gate stage and
the scan enable stage each ended with 0 markers, the first round in its
second attempt. The tree stage gives each cluster of free flops its own
clock buffer at the cluster's centre, and on the tree stage's database no
register of a free leaf stands more than 30.6 µm from its buffer. Its
sign-off (top-route-12 sign-off, commit 6068988) passes, DRC included
(6,930 s). The build folder was empty again for the mend of the ordered
grant, and the top was rebuilt at commit 8ebf868 (run top-route-13), with
every stage's figures equal to top-route-12's. Its sign-off on the rebuilt
layout (top-route-13 sign-off 2, commit 946f448) passes with the same
figures; a first run failed only its level check, because it started
before the rebuilt partition's report existed:

    SIGNOFF PASS lre_top: 29 passed

Sign-off reads setup +13.3 ps at SS (func) and +158.8 ps in shift mode,
hold +10.0 ps at FF, the worst register clock slew 27.5 ps at TT (limit
60 ps), 32,799 timed endpoints, 4,074.3 µm² of top cells, 201.24 mW at
the workload and 1.273% of static IR drop (both estimates, on the SRAMs'
typical-only view).

Revision B of the top (top-revb-7, commit c7caf0f) maps change B to 23
spare cells on top-route-13, against 30, with 0 markers, and all 14 of
its layers below M1 compare as identical to the base's at both levels.
Its full sign-off (top-revb-7 sign-off, 8 jobs, DRC in 2,568 s) reads:

    SIGNOFF PASS lre_top-revb: 30 passed

The previous mapping, top-revb-6 (commit 6068988, change B before the
mend, kept in `eco/superseded/`), used 27 spare cells and its sign-off was
open only on the mid-step case of the ordered grant.

The table gives the top's main figures, from the flow's own extraction
where so marked.

| Figure | top-route-12 (and top-route-13) |
|---|---|
| Setup at SS, func (flow extraction) | +33.5 ps |
| Hold at FF, func (flow extraction) | +2.6 ps (-9.2 ps at SS, both corners in one session; sign-off's slack check passes all 30 items) |
| Hold cells at the tree stage | 1,737 |
| Detailed route | 6,808 s (3,180 s for top-route-13, on a faster machine), 0 markers |
| Scan shift, final database and revision B | 34 chains, 0 mismatches each |
| Spare map | pass at both levels |
| Revision B, change B (top-revb-7) | 23 spare cells, 0 markers |

The changes since release 1.0 are listed below.

- A command written before `hresetn` falls is kept through the fabric reset
  and runs once, with `BUSY` at 1 until it completes.
- A write whose data phase ends at an edge that samples `hresetn` low is
  ignored, so a `CMD` write cut by the reset starts no command (four cases
  of the fabric reset run fail before the mend and pass after it).
- Revision B's core copy of `ORDERED` rises only in the first refresh
  after a core reset, where the core holds no token or result and the
  output pointer is at `u_head0`, so the ordered grant starts at a step
  boundary. A bit set anywhere else leaves the grant round-robin until the
  next core reset, and no output is held (Interface Specification, section
  6.4). Change B counts 27 spare cells in `make eco-count`, and 23 as the
  top's revision B stage maps it (top-revb-7). The revision B bench
  passes all twelve runs, and on the patch before the mend its stalls run
  holds head 3's output (LRE Run Record: Release 1.1 Top and Revision B,
  section 7).
- Shift mode times `scan_en` against its 2.0 ns port budget at both levels,
  and the top drives it by a tree.
- The scan shift runs on the final database of each level and revision,
  with all 34 chains at the top.

## Open items

- Flat timing on top-route-12 passes in func mode (setup +13.3 ps at SS,
  hold +3.5 ps at FF). Its shift-mode runs had not ended when that build
  folder was lost, and flat timing has not been run on top-route-13. The
  IR budget check passes on top-route-12 (1.587% of 3%, an estimate).
- One `make signoff` from an empty folder (`scripts/signoff_all.sh`). The
  partition and the top were rebuilt from an empty folder by their own
  targets (head-route-8 took 1.5 h to its views and top-route-13 2.2 h to
  GDS), but the whole build with every sign-off has not run as one
  command.
- The partition's scan enable net is split into a serial chain of 21
  buffers by the routed repair's slew fix, 2.04 ns from the port to the
  farthest SE pin. It meets the shift budget with 841.4 ps to spare, and
  the top's window for its own tree is about 0.9 ns because of it.
- The top's hold cells at its clock tree stage (1,737 in top-cts-12) miss
  the aim of about 1,000.
- The spine's single-cycle segments reach about 350 µm against about
  200 µm, after three placements (listed in `signoff/pending`).
- The repair stages retry their detailed route after DRT-1231 on a pin
  of an untouched net, with that net's wires removed (two attempts in the
  partition's repair of head-route-7 and in the top's first repair round
  of top-route-12).
- Mutant runs leave survivors that no test kills. One, in the partition,
  is argued equivalent (the clock into one `v` buffer beat's clock gate
  inverted). The revision B bench-only run of commit c54528a left
  another: a partition clock gate's scan enable stuck at 0, which the
  bench, run with `scan_en` low, cannot see. The top's revision B
  sign-off set that mutant aside as a scan-mode change.

Each item of release 1.0, with its cause, is in LRE Run Record: Release
Runs, section 10. Two limits of the top's timing view (its clock latency at
FF and the lack of scan arcs) are given in LRE State Engine: Integration
Notes, section 10.

## Tools

The machine's `signoff` command is the project's sign-off and must be
installed. The repository does not contain it. The flow also needs
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.11.

## Commands

CI runs `.ci/run`, which checks the tools and then runs the landing checks
with `make test THREADS=4`. The same command runs them by hand and ends in
a line `N passed, N failed`. The last CI run, on a fresh clone of commit
34f64ea with an empty HOME, passed all 20 checks in 11 min 27 s.

The main make targets are listed below.

| Command | What it does |
|---|---|
| `make test THREADS=4` | Landing checks: lock, model, benches, partition and top placement, early sign-off, floorplan checks |
| `make signoff THREADS=8` | Both levels and revisions to GDS, `signoff run --record` on each, then every own check |
| `make head-signoff`, `make top-signoff` | One level to GDS and its sign-off |
| `make head-eco`, `make top-eco` | Repair stage on a level's routed layout (the top's further rounds `make top-eco2`, `make top-eco3`, the Vt stage `make top-eco4` and the scan enable tree `make top-eco5`) |
| `make head-revb`, `make top-revb` | Revision B on a level's routed base database |
| `make eco-count`, `make eco-bench` | Revision B gate count and the bench in revision B mode |
| `make flat-timing`, `make four-state` | Own timing and reset simulation checks |
| `make scan-shift-final`, `make scan-shift-revb`, `make scan-shift-top-final`, `make scan-shift-top-revb` | Scan shift of every chain on the final database of each level and revision |
| `make scan-shift`, `make scan-shift-top` | Early scan shift on the chains-stage databases, outside `make signoff` |
| `make floorplan-check`, `make floorplan-check-top`, `make spare-map`, `make layer-compare`, `make ir-budget` | Own layout checks |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each level and revision, with a manifest |
| `make pictures` | Layout pictures and maps in `runs/` |

`make signoff` takes several hours and needs the machine to itself. Every
stage writes into `build/`, which starts empty in a fresh clone, and runs
again only when the content of its inputs changes. The hand-off views are
described in LRE State Engine: Integration Notes.

## Repository

The folders are listed below.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | Testbench, reference model, directed cases and bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | Synthesis settings and flow stages of each level |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `eco/` | Revision B patches, gate count and bench patch; `eco/superseded/` holds change B before the mend of the ordered grant |
| `scripts/` | Own checks and CI steps |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table, run records, pictures and sign-off figures |

Some scripts in `scripts/` read or try out a database for a run record
and are outside the build and CI, and so are the superseded revision B
patches and stage in `eco/superseded/`, which built change B before the
mend of the ordered grant. Each runs at the commit given below, and its
run record says what it read.

| Script | Runs at | Run record |
|---|---|---|
| `spine_boxes_trial.tcl` | 5fc9e88 | Top with Spine Stages: Placement and Tree |
| `readback_markers.py` | 065efc3 | LRE Run Record: Rebuild from an Empty Build Folder, head-route-5 |
| `hold_compare.tcl` | c83dc92 | LRE Run Record: Hold Cell Recovery |
| `route_rule_trial.tcl` | b81f965 | LRE Run Record: Release Runs, section 5 |
| `report_figures.py` | e76e090 | LRE Run Record: Release Runs |
| `clock_leaf_reach.tcl` | 521a992 | LRE Run Record: Release 1.1 Top and Revision B, section 6 |
| `eco/superseded/revision_b_ordered_grant_8ebf868.patch`, `revision_b_bench_8ebf868.patch` | 8ebf868, as `eco/revision_b_ordered_grant.patch` and `eco/revision_b_bench.patch` | LRE Run Record: Release 1.1 Top and Revision B, sections 6 and 7 |
| `eco_revb_dry_run.sh` | this commit and later | LRE Run Record: Release 1.1 Top and Revision B, section 7 |
| `eco/superseded/eco_revb_8ebf868.tcl` | 8ebf868, as `flow/lre_top/eco_revb.tcl` (run top-revb-6) | LRE Run Record: Release 1.1 Top and Revision B, section 6 |
