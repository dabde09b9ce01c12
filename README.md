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

**Release 1.0** is the commit that carries this statement. Both levels are
signed off in both revisions on the release build, which the committed
flow makes (`runs/release.rst`, sections 4 to 8):

    SIGNOFF PASS lre_head: 28 passed
    SIGNOFF PASS lre_head-revb: 29 passed
    SIGNOFF PASS lre_top: 29 passed
    SIGNOFF PASS lre_top-revb: 30 passed

each recorded in `runs/signoff.csv`. `signoff run --release` on the same
build passes for all four, each `record` check equal to the recorded
figures: `SIGNOFF PASS lre_head: 29 passed`, `lre_head-revb: 30 passed`,
`lre_top: 30 passed`, `lre_top-revb: 31 passed`. The project's own checks on it
(`make signoff THREADS=3`, after the four sign-offs) all pass, each bad
case failing as it should, except the top's spare map, a listed miss:
`signoff: failed: spare-map`.

How the release build was made. `make signoff THREADS=8` ran on a fresh
clone of commit 0f49c11 (flow of 373f36d) from an empty build folder. It
built and signed off the partition in both revisions, but its top failed
`clocks` (one flop's clock pin at 62.2 ps of slew at TT, against 60 ps)
and its revision B also `electrical` (442.0 ps on the held ORDERED copy).
The flow was mended (commits 51ce9f4 and 137a4d6), and the top was built
again from its clock tree stage. That top passed both items, but missed
setup at SS by 34.3 ps behind a hold cell on the `out_ready` port path.
The top's Vt stage now gives the cells on paths short of setup their
SLVT variant, hold cells included (commit b94f7ca), and the top was built
again from that stage. Every stage of the build is the one that the
release commit's flow makes: make kept each stage whose inputs' content
hashes matched and ran the others again. A single `make signoff` from an
empty folder on the release commit has not been run; the partition's
routing and repair and the top's routing and three repair rounds alone
take several hours on this machine (`runs/release.rst`, sections 4 and 6).

Release figures, revision A and B (sign-off, runs release-head and
release-head-revb for the partition, equal in every reported figure to
head-route-5 and head-revb-2; release-top-vt and release-revb-vt for the
top):

| Target | Specification | `lre_head` A / B | `lre_top` A / B |
|---|---|---|---|
| Setup at SS, func | 1,000 ps clock, no negative slack | +12.0 / +12.0 ps | +24.5 / +22.4 ps |
| Hold at FF, func and shift | no negative slack | +12.5 / +12.5 ps | +9.1 / +9.1 ps |
| Clock slew at TT | at most 60 ps | 34.4 ps | 33.7 ps (A) |
| Throughput | at most 1,024 cycles per token per head | 1,024.0 | 1,024.0 |
| DRC, LVS | clean | pass / pass | pass / pass (DRC on the deck's sample of 576 of 2,880 windows) |
| Revision B gates | at most 30 per change, all spares | 8 | 21 |
| Power, workload | not bounded | 25.18 mW | 207.09 mW with eight partitions (estimates) |

Hand-off: `make handoff` writes GDS, LEF, Liberty for SS, TT and FF,
netlist, SPEF and SDC of each level and revision, with a manifest, from
the build folder (`doc/integration.rst`).

Open with the release: the top's spare map (a listed miss in
`signoff/pending`), the spine's single-cycle segments of about 350 µm
against about 200 µm (listed there too), the partition's repair stage,
which still retries its detailed route after DRT-1231, and the repair
rounds' port budgets, which count from one reference register for both
corners (see "Closed and open").

Figures name their runs. The release figures come from the build above
(clones of commits 0f49c11, 51ce9f4 and b94f7ca); the partition's other
figures from head-route-5 and head-revb-2 (commits 9d4a78b to 6926222);
the top's earlier figures from top-route-8 to top-eco-8 and top-revb-3
(commits 8ef30af to 06d5dc7) where such a run is named; the lists from
commit 06d5dc7 and after.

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
specification). Routed it reaches 46,285 cells (head-route-4 and head-route-5), under the ceiling of 50,000,
because every one of the 8,600 scan paths takes a hold cell.

## Targets and measured results

Each figure names its run, and `runs/runs.rst` gives the commit of each run.
Figures through the SRAMs rest on the kit's typical-only SRAM view, and
power and IR drop take the SRAMs at the stated 0.7 mW each, so those are
estimates. "Sign-off" means the machine's `signoff run`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 1,024 core cycles per token per head | 1,024.0 | sign-off bench, head-route-5 repaired and head-revb-2 |
| Bench runs | all pass | 12 of 12 at both levels, and in revision B mode | sign-off bench, commit 3af3fef |
| Line and branch coverage | 90% each | partition 100% and 100%; top 661 of 661 lines, 265 of 265 branches | sign-off coverage, head-route-5 repaired; commit 3b969e9 (top) |
| Mutants caught | 26 of 30 and 14 of 20 | top 30 of 30 and 20 of 20; partition 29 of 30 and 20 of 20 | sign-off mutants, commit 3af3fef |
| Core clock, setup at SS | 1,000 ps, 30 ps uncertainty, 5% OCV | partition +12.0 ps (sign-off, both revisions); top +24.5 ps, revision B +22.4 ps (sign-off) | head-route-5 repaired, head-revb-2, release-top-vt, release-revb-vt |
| Hold at FF | 10 ps uncertainty | partition +12.5 ps (sign-off, both revisions); top +9.1 ps in func and in shift in both revisions, scan ports' shift budgets included (sign-off) | head-route-5 repaired, head-revb-2, release-top-vt, release-revb-vt |
| Partition cells | ceiling 50,000 | 32,417 at synthesis (32,750 in revision B), 34,459 placed, 46,285 routed, 8,664 of them hold cells | head-route-5 (the same as head-route-4) |
| Top cells | ceiling 24,000 (synthesized logic) | 15,013 at synthesis (14,475 logic cells), 5,897 flops; 26,733 in the routed layout, 5,960 of them named as hold cells | release-top-vt sign-off; hold cells counted by name in its netlist |
| Partition utilization | 53% at the start | 53.8% placed, 60.1% routed (sign-off) | head-route-5 |
| Channels between partitions | at most 12 µm | 12.0 µm, spine 11.88 µm | floorplan target check, top-place-3 |
| SLVT share | at most 35% per level | partition 11.9% of cell area routed; top 6.1% | head-route-5, top-eco-8 (from its netlist and the kit's cell sizes) |
| Spares | 2 to 3% of cell area, within 15 µm of every lane and unit | partition 2.57%, every lane within 15 µm; top 2.11%, every unit within 8.4 µm as placed (top-place-5), but in the routed layout `u_registers` misses by up to 402.8 µm: its constant read-data drivers now sit beside their pins at the left edge | head-route-5, top-place-5 place reports, `make spare-map` on release-top-vt |
| Clock slew | at most 60 ps (ASAP7) | partition 34.4 ps, skew 45.6 ps, latency 301.4 ps at SS; top 33.7 ps, skew 166.5 ps, latency 670.7 ps | head-route-5 repaired and release-top-vt sign-offs |
| Power, workload | not bounded | partition 25.18 mW, SRAMs 6.83 mW; top 207.09 mW with eight partitions (estimates) | head-route-5 repaired and release-top-vt sign-offs |
| Static IR drop | 1.0% partition, 2.0% top, 3% together | partition 0.364%, top 1.312%, together 1.676% (estimates, `make ir-budget`) | release-head and release-top-vt sign-offs |
| DRC, LVS | clean | partition clean in both revisions; top passes both in both revisions (DRC on the deck's sample of 576 of 2,880 windows) | sign-off, release-top-vt and release-revb-vt |
| Spine stages against partition registers | clocked together (review case R12) | within 22 ps at SS in the tree stage; 30 to 56 ps ahead at FF (top-cts-6); on the routed, extracted layout flat timing across the partition pins passes at SS and FF in both modes (worst hold +11.7 ps at FF) | top-cts-6, release-top-vt flat timing |
| Spine single-cycle segments | about 200 µm (specification, section 5.3) | about 350 µm as placed; three attempts recorded | `runs/top_spine_stages.rst` |
| Flat timing across the levels | no negative slack (`make flat-timing`) | pass in func and shift at SS and FF: func SS setup +12.0 ps, hold +8.5 ps; func FF hold +9.1 ps; shift SS setup +185.0 ps; shift FF hold +9.1 ps; across the partition pins at worst +351.9 ps setup and +11.7 ps hold; the bad case (700 ps clock) fails at -288.0 ps | release-top-vt sign-off outputs |
| Scan shift | every chain | partition's 4 chains and the top's 2 chains, 0 mismatches; a cut chain fails | `make scan-shift` (head-route-3), `make scan-shift-top` (top-place-5) |
| Revision B gates | at most 30 per change | 8 (saturation, per partition, used by head-revb-2), 21 (ordered grant, with the held copy repeated by two spare inverters half way; release-revb-vt) | head-revb-2, release-revb-vt stage reports |
| Revision B layers below M1 | identical to the base | partition (release-head-revb): 14 base layers identical, 2.905 µm² differing on M1 to M4; top (release-revb-vt on release-top-vt): 14 identical, 48.613 µm² differing on M1 and up | `make layer-compare` on the release build |

## Closed and open

Closed:
- Specification, interface specification, integration notes and the design
  review (R1 to R12, C1 to C5, A1, the spine change's S1 to S5 and V1 to
  V11, and the first pass's findings F1 to F10) in `doc/`.
- RTL of both levels with the pipelined spine, the reference model and the
  self-checking testbench: 12 of 12 runs, every drawn mutant of the top
  caught, full line and branch coverage.
- Release 1.0: both levels in both revisions signed off on the release
  build (Status above; `runs/release.rst`, sections 7 and 8).
- The partition, from RTL to a signed-off GDS and its views, in revision A
  and revision B: SIGNOFF PASS for both, recorded.
- The top in revision A, from RTL to a signed-off GDS on the partition's
  signed-off views: SIGNOFF PASS, recorded (release-top-vt), with hold met
  in func and shift, no slew or capacitance pin over its limit, every
  clock pin within 60 ps of slew at TT, gate-level simulation 24 of 24.
- The top in revision B, a metal-only change of 21 spare gates on that
  base, with the held ORDERED copy repeated by two spare inverters half
  way: SIGNOFF PASS, recorded (release-revb-vt); its worst slew pin at SS
  reads 271.1 ps against 320 ps.
- The hand-off views of all four parts (`make handoff`: `lre_head/A`,
  `lre_top/A`, `lre_head/B`, `lre_top/B`), each with its manifest.
- The flow of both levels from RTL to GDS, with repair stages on the routed
  layouts, the sign-off target for every level (`make signoff`), the
  hand-off views (`make handoff`), and revision B stages for both levels.
  The top's repair stage takes the clock tree's non-default rule off the
  nets before its detailed route (each of its three rounds then routed in
  one attempt), its tree stage groups leaf sinks along y as well as x, and
  its Vt stage gives the SLVT variant to clock gates and to the cells of
  paths short of setup.
- Own checks, each seen to fail on a bad input: floorplan targets at both
  levels (with a moved outline), four-state reset, scan shift through every
  chain at both levels, the SRAM power view, the layer comparison, the spare
  map and the sum of both levels' IR drop.
- CI (`.ci/run`, `make test`): 20 passed, 0 failed in a fresh clone of
  commit bc2ef04 with an empty HOME, in 13 min 49 s at 4 threads (the
  simulations and the layout stages run side by side; a 6-job release
  run of the sign-off ran beside it on the same machine).

Open:
- The top's spare map (`make spare-map`) fails on the routed layout: 6
  misses, every spare type too far from some cell of `u_registers`
  (farthest 402.8 µm). The far cells of that unit in the routed layout
  are ten tie cells and ten BUFx2 that drive constant `hrdata` bits, which
  the routing stage moves beside their output pins at the left edge
  (`runs/top_route_slew.rst`, section 3) to end their slew faults, and 107
  BUFx12f and BUFx16f repeaters on the bus wires between the register block
  and the pins; no spare cluster lies along that path. An ECO that turns
  a constant bit into a register bit would rewire a buffer's input from the
  register block and needs no gate at the pin, but the check as written
  counts every cell of the unit, and it stays failed. Spare clusters at
  the left edge would need a new placement.
- The spine's single-cycle segments reach about 350 µm as placed, against
  the 200 µm aimed at (specification, section 5.3). Three placements were
  tried (`runs/top_spine_stages.rst`): boxes of 38 µm overflowed global
  routing, free placement gives 350 µm, and boxes of 50 to 70 µm did not
  finish global routing in 70 minutes. What remains is a floorplan change
  (a wider spine channel or a third stage in the left arm).
- The repair stages' detailed route after DRT-1231 now starts again from
  the database before routing (628 markers in its first pass at the
  partition, against 14,313 for the earlier retry in the same session), but
  each attempt can stop on another untouched pin: head-route-5 needed three
  attempts, and the stage took about 1.5 hours. The router's first pass
  visits the whole die, and an unchanged routed database read back in a
  new session already gives 317 markers (metal spacing on M1 and M2) in
  that pass while its wire length and via count stay those of the route
  stage to the micron. All 317 lie between a clock net that carries the
  tree's non-default double spacing and a rail or neighbour at the
  process's own spacing, and the kit's deck, run on clips of the final GDS
  at those places (`scripts/readback_markers.py`), finds no marker of a
  judged rule there (`runs/rebuild_empty.rst`, section 3). Taking that rule
  off the nets for the repair route was tried on the database before the
  route of the release rebuild's first top repair round
  (`scripts/route_rule_trial.tcl`, `runs/release.rst`, section 5): with
  the rule kept the route stopped on DRT-1231 at the stage's pin, at 4
  threads as at 8; with it taken off it ended with 0 markers in one
  attempt (27 min at 4 threads). The top's repair stage now takes the
  rule off (commit 51ce9f4); in the top's rebuild on that commit all
  three repair rounds routed in one attempt each (the first in 1,025 s,
  against 4,805 s in three attempts in the clean rebuild). The
  partition's repair stage does not yet do so, since that changes the
  partition and everything built on it.
- The top's repair rounds load both corners in one session, and the SDC's
  port budgets then count from one reference register for both
  (`u_distributor/u_load_skid/out_data[109]` in the release build), where
  sign-off takes the register at each corner's own mean arrival. Their
  view of port-path hold at FF is therefore not sign-off's. In the release
  build it was the stricter one: the first round put hold cells on the
  `out_ready` paths to `read_select`, and at one corner on sign-off's
  extraction the worst hold path of `read_select[4]` (+61.0 ps at FF)
  does not pass through its hold cell (`runs/release.rst`, section 7.1).
  The Vt stage gave back their setup cost. A per-corner reference in the
  repair sessions is not yet written.
- The partition's one surviving mutant (the clock into the clock gate of one
  `v` buffer beat inverted) is argued equivalent: that register is never
  fetched in the cycle it is written, so it changes half a cycle early with
  no effect that RTL simulation can see. No test kills it.
- The partition's 8,664 hold cells: nearly all are on scan paths, which need
  delay whatever the tree (`runs/head_closure.rst`). The top holds 5,960
  cells named as hold cells (release-top-vt; the count of 5,297 given for
  top-eco-8 took only names at the netlist's top level, of 6,006 in all),
  most on scan inputs where the chains pass between spine stages and
  column registers of different clock arrival.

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
| `make head-eco`, `make top-eco` | The repair stage on a level's routed layout (the top's further rounds: `make top-eco2`, `make top-eco3`, and the Vt stage `make top-eco4`) |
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
