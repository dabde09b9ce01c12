==========================================
Revision B: Metal-Only ECOs and Sign-Off
==========================================

1. Scope
========

This record covers revision B of both levels (LRE State Engine
Specification, section 10) built as metal-only ECOs on the final routed
databases of the base, and the sign-off runs of revision B. The ECO stages
are ``flow/lre_head/eco_revb.tcl`` and ``flow/lre_top/eco_revb.tcl`` with the
shared procedures in ``flow/common/spare_eco.tcl``, ``eco_route.tcl`` and
``eco_finish.tcl``.

2. Partition (head-revb-1)
==========================

Base: the final database of head-route-4 after its repair stage (signed off
as head-route-4 repaired). Stage run at commit 008e8ac on 4 threads
(``make head-revb-signoff THREADS=4``), 2,031 s for the ECO stage, most of
it in the incremental detailed route.

The stage's own report (``revb/eco_revb.rpt``):

::

  gates, saturation        8
  cells added              0
  cells removed            0
  cells resized            0
  cells moved              0
  nets new                 8
  wires removed            13
  routing rounds           1
  nets rerouted            21
  router markers           0
  checker markers          0
  changed nets unrouted    0

Each update lane uses one spare NOR2 and one spare inverter, between 2.6
and 6.0 um from the lane's write-data register. The router's checker,
run over the changed nets' cells and 3 um around them, also lists markers
on unchanged nets of the base (end-of-line keep-outs at pins, which the
sign-off deck does not count); the stage counts only markers on a changed
net.

Sign-off of revision B (``signoff run signoff/lre_head_revb.toml --record``,
8 jobs):

::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS lre_head-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures (``runs/signoff.csv``, rows ``lre_head-revb``): setup +8.0 ps at
SS and hold +14.0 ps at FF, unchanged from the base, since the added gates
lie off the worst paths; synthesis of the revision B RTL 32,750 cells; wire
length 325,706 um (base 325,638 um, +68 um); power 25.18 mW (estimate,
typical-only SRAM view); 1,024 cycles a token in the bench's workload.

The mutant run names one survivor, number 10 (the clock into the clock gate
of one ``v`` buffer beat inverted), the same survivor as the base's. It is
argued equivalent. That register is never fetched in the cycle in which it
is written, so the mutant changes it half a cycle early with no effect that
RTL simulation can see. No test kills it.

Layer comparison of the partition's base and revision B GDS
(``scripts/compare_layers.py``, the partition's pair of ``make
layer-compare``, 3 threads, 155 s): 35 layers compared, 14 base layers
(wells, fins, gate, gate cut, active, implants, LIG, LISD, V0, SDT and the
three threshold layers) identical, and 3.063 um2 of differing area on M1 and
up, on M1 to M4 only, within (43.7, 15.8) to (66.1, 82.8) um. Its bad case
(``make layer-compare-bad``, the base with its lowest NAND2x1 moved by one
site of 0.054 um) failed as it must, naming 11 differing base layers.

3. Top (trial on the routed layout before repair)
==================================================

The top's revision B stage (``flow/lre_top/eco_revb.tcl``) was started by
hand on the routed top of top-route-6 before its repair stage, with 3
threads, in a scratch folder, to try it on the real routing ahead of the
final base. Its logic checks of the ordered grant on the spare netlist
(``ctrl_ordered``, ``hrdata[1]``, ``hold_ordered`` and ``ordered_copy`` next
values, and the arbiter with ``ORDERED`` clear and set, on 1,024 patterns
each) all passed. The stage's report:

::

  gates, ordered_grant     17
  cells added              0
  cells removed            0
  cells resized            0
  cells moved              0
  nets new                 14
  wires removed            21
  routing rounds           1
  nets rerouted            35
  router markers           0
  checker markers          0
  changed nets unrouted    0

Its incremental detailed route went from 140 markers after the first pass
to 3, 2 and 0, and the stage took 4,988 s on 3 threads. It is not a result
of revision B: that needs the final base of the top, which did not pass its
sign-off (``runs/top_signoff.rst``), and no sign-off, layer comparison or
hand-off was run on the trial.

4. Top on the Final Base of top-eco-6 (top-revb-1)
===================================================

The top's revision B stage ran on the final database of top-eco-6 at
commit d14e740 (``make top-revb``, 12 threads, 1,994 s), with the same
result as the trial: 17 spare gates for the ordered grant (three flops, six
inverters, seven muxes and one NOR2, from 3.2 to 22.2 um from their
targets), no cell added, removed, resized or moved, 14 new nets, 21 wires
removed, 35 nets rerouted in one round, 0 router markers and 0 checker
markers on the changed nets; its six functional checks passed on 1,024
patterns each. The incremental detailed route went from 227 markers after
its first pass to 2, 1 and 0. Its GDS merges the partition's revision B
GDS.

The base did not pass its sign-off (``runs/top_signoff.rst``: hold and
slew), so this is not yet the revision B of record, and its sign-off
(``signoff/lre_top_revb.toml``) was not run in this build: the base's DRC
step alone took 5,796 s.

Layer comparison of the top's base (top-eco-6) and revision B GDS, both
holding their partitions (``scripts/compare_layers.py``, the top's pair of
``make layer-compare``, 12 threads, 564 s): 45 layers compared, all 14
base layers identical, and 48.536 um2 of differing area on M1 to M7, over
the whole die, since each partition's revision B wiring is part of it; the
top's own changes lie within x = 403.8 to 442.7 um and y = 2.4 to 166.7 um
on M5 and above.

5. Top on the Signed-Off Base (top-revb-2, top-revb-3)
======================================================

The top's revision B stage ran again on the final database of top-eco-8,
whose sign-off passed (``runs/top_route_slew.rst``, section 11), at commit
225a209 (``make top-revb``, 6 threads, 1,471 s): 17 spare gates for the
ordered grant, no cell added, removed, resized or moved, 14 new nets, 21
wires removed, 35 nets rerouted in one round, 0 router markers and 0
checker markers on the changed nets. The incremental detailed route went
from 189 markers after its first pass to 7, 3 and 0.

Layer comparison (``make layer-compare``, 4 threads): the partition's
pair (head-revb-2) has 35 layers compared, all 14 base layers identical
and 2.905 um2 differing on M1 and up (132 s); the top's pair has 45 layers
compared, all 14 base layers identical and 47.289 um2 differing on M1 to
M6 (303 s). The spare map (``make spare-map``) now marks the 17 cells of
top-revb-2 in its revision B column.

Its sign-off (``signoff run signoff/lre_top_revb.toml -j 8 --record``) was
stopped after 21 of its checks had reported, since one had failed:
``frozen`` (placement, base layers, clock tree, pins and outline kept),
equivalence with the resynthesized revision B RTL, the bench (16 of 16),
slack (30 of 30), clocks and power passed, and ``electrical`` failed on
slew at SS in func and shift on three pins of one net:

::

  spare_clk_54_mux/A1                     0.320000    0.388799   -0.068799 (VIOLATED)
  spare_clk_49_inverter/A                 0.320000    0.388203   -0.068203 (VIOLATED)
  u_crossing/u_copy_gate/u_icg/ENA        0.320000    0.343371   -0.023371 (VIOLATED)

The net is ``u_crossing/refresh_capture``, driven in the crossing by an
AND3x1 that also enables the copy clock gate there. The stage placed the
``ordered_copy`` flop, its mux and the inverter of the capture by the
arbiter's ``out_room`` load in the collector, so the capture ran about
160 um up the column from a gate of the smallest strength. The stage now
repeats it with two spare inverters half way (commit 06d5dc7), so
that each part of the wire is about 80 um; the change uses 19 gates.

The stage with the repeater (top-revb-3, commit 06d5dc7, 12 threads, 939
s) used 19 spare gates: the two repeating inverters are
``spare_clk_4_inverter`` and ``spare_clk_5_inverter`` of the cluster at y =
91 um by the distributor. No cell was added, removed, resized or moved; 16
nets are new, 23 wires were removed and 39 nets rerouted in one round, with
0 router and 0 checker markers on the changed nets (the incremental route
went from 183 markers after its first pass to 8, 4 and 0). Its six
functional checks passed on 1,024 patterns each. Layer comparison: all 14
base layers identical, 47.359 um2 differing on M1 and up. The spare map
marks its 19 cells.

Its sign-off (``signoff run signoff/lre_top_revb.toml -D build=build -j 8
--record``, 60 minutes) ends

::

  SIGNOFF PASS lre_top-revb: 30 passed; not applicable: antenna, rebuilt, faults, record

with ``frozen`` passing on every kept item, the goals of 0 cells added,
removed, resized and moved, equivalence with the resynthesized revision B
RTL (294 outputs, 5,976 register next states), the bench 16 of 16,
gate-level simulation 24 of 24, and DRC on the deck's sample of 576 of
2,880 windows. Setup +23.5 ps at SS, hold +9.6 ps at FF, as in the base.
The worst slew is now 309.0 ps at ``spare_clk_54_mux/A2``, on the held
copy of ORDERED, which a spare inverter in the crossing drives about 160
um up the column: it passes, 11 ps inside the limit, and is the change's
narrowest margin.
