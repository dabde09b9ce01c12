================================================================
LRE Run Record: Rebuild from an Empty Build Folder, head-route-5
================================================================

1. Scope
========

The build folder was empty at the start of this run, so both levels were
built again from committed files, the partition at commit 9d4a78b and its
repair stage at commits b315cbe and 6926222. Every partition stage ran with
``make`` on 10 threads, as in head-route-4, on a 15-core machine. The top's
stages followed on 8 threads beside the partition's sign-off on 8 jobs.

2. Partition Stages
===================

The stage figures (``build/lre_head/figures``) are identical, figure for
figure, to those of head-route-4: the stages up to detailed routing repeat
exactly at a fixed thread count on unchanged inputs.

=================== ========= =========== ========= ========= =========
Stage               Cells     Util.       Setup     Hold      Time
=================== ========= =========== ========= ========= =========
synthesis           32,417    \-          \-        \-        70 s
placement           34,459    53.8%       +98.0 ps  \-        \-
clock tree          46,113    60.0%       +1.1 ps   +24.9 ps  117 s
global route        46,282    60.1%       +22.7 ps  +23.7 ps  \-
detailed route      46,282    60.1%       \-        \-        3,986 s
=================== ========= =========== ========= ========= =========

Detailed routing went from 13,922 markers after its first pass to 0, as
before, in 3,986 s against 10,407 s for head-route-4 on another machine.

3. Repair on the Routed Layout
==============================

The extraction read the same figures as head-route-4 (setup +11.4 ps,
hold +12.3 ps, 19 row FIFO pins over the 320 ps slew limit by at most
27.2 ps), and the repair again changed 3 cells and rerouted 17 nets.

The repair stage now writes its database before its detailed route, and
where the router stops on a pin without an access point (DRT-1231) it
lists that pin's net and ends; ``eco_droute.tcl`` then routes again in a
new session from that database (commit b315cbe). The attempts were:

=========== ============================== ============ ==========================================
Attempt     Nets routed again              First pass   End
=========== ============================== ============ ==========================================
1           the 17 touched nets            628 markers  DRT-1231 in the third pass on
                                                        ``u_v_buffer/...group[41]$_DFF_P_/SI``
                                                        (net ``net6015``)
2           and ``net6015``                628 markers  DRT-1231 in the third pass on
                                                        ``spare_38_flop/D`` (net ``spare_38_low``)
3           and ``spare_38_low``           628 markers  0 markers (see below)
=========== ============================== ============ ==========================================

Each attempt from the database before routing started from the same 628
markers as the first, where the retry of head-route-4 in the same session
had started from 14,313. The second pin lies about 85 um from the nearest
changed cell. To find where the 628 markers come from, the unchanged routed
database of the route stage was read in a new session and routed again
with no change at all: its first pass read 317 markers. About half of the
markers at the start of a repair route therefore come from reading the
routed layout back, not from the repair, and the passes that clear them
reach pins far from it. That probe was stopped after its first pass.

A second look at that probe's log, against the route stage's own log,
narrows the cause. The probe's first pass (4 threads) took 20 minutes and
1 h 18 min of CPU and grew to 15.6 GB, about the work of the route stage's
own first pass on the unrouted layout (9.4 minutes at 10 threads, 17.5
GB): the router's first pass visits every window of the die, and the
options that ``help detailed_route`` lists for the OpenROAD build of this
machine include none that limits it to some nets or starts from an
existing layout's markers. Yet the layout after the probe's first pass
held 325,679 um of wire and 439,342 vias, the route stage's closing
figures to the micron and the via, so the pass most likely changed no
wire. The 317
markers (metal spacing, 119 on M1 and 198 on M2, where no signal wire
runs on M1) are therefore what the router's checker finds on the layout as
read back, where the route stage's last pass, in the session that drew
the wires, found none. They are there before any repair. The sign-off's DRC, which
runs the flow's KLayout deck on a sample of windows, passed on the
repaired partition.

A later probe with ``scripts/readback_markers.py`` found
which shapes the router's checker marks. The unchanged route-stage database
of head-route-5 was read in a new session and routed with
``-droute_end_iter 1 -drc_report_iter_step 1`` at 4 threads. Its first two
passes each ended with the same 317 markers, 325,679 um of wire and 439,342
vias, and wrote the markers' report: the router changes no wire and clears
no marker. Every one of the 317 markers names one of the 129 nets that
carry the clock tree's non-default rule (``CTS_NDR_*``: double spacing, 36 nm
on M1 to M3 against the kit's 18 nm), 207 of them a gated group's root net
``clknet_0_*``, and 264 a VDD or VSS rail beside it. The gaps are 18 nm on
M1 and 27 nm on M2: legal for the process, short of the rule's double
spacing. The script then clipped the final GDS of head-route-5 to each
marker's box grown by 1 um and ran the flow's KLayout deck on the clips (16
minutes): none of the 317 places holds a marker of a metal or via rule that
the sign-off judges; 3 hold a ``V2.M3.AUX.2`` marker, one of the 14 rules
that the sign-off leaves unjudged because stock blocks break them too (its
own sample holds 2,895). The script exits 1 on that, as written; on a copy
of the GDS with one M2 rectangle added inside a marked gap
(``tests/cases/add_metal_shape.py``) it finds ``M2.A.1`` and ``M2.W.1``
there.

The read-back markers are therefore the clock nets' non-default spacing,
which the router's checker holds against the rails and neighbours once the
layout is read back, and not faults of the process rules. Why the route
stage's own last pass, in the session that drew the wires, did not mark the
same gaps is not found. A repair route starts from these markers, and the
passes that work on them reach pins far from the change; whether the two
DRT-1231 stops above lay at such places was not checked. Taking the rule off the clock nets for the repair
route only (``$net setNonDefaultRule NULL``) would be the next step; it is
not made, because the release rebuild runs on the current stages. The
repair stages keep their retry from the database before routing.

The first run of attempt 3 routed to the end, but its session then stopped
with a Tcl error before writing its database: its script had been edited
while the session ran, and OpenROAD reads a script as it goes. The attempt
was run again unchanged (same database, same two listed nets, 10 threads).
The stage's retry policy was then changed (commit 6926222) to two attempts
with listed nets, and then one with every signal net's wires removed and
routed again from its guides; on this partition it takes the same path as
the run above.

The stage ended with 0 markers (3 cells changed, 46,285 cells), and the
finish stage read +12.0 ps of setup at SS and +12.5 ps of hold at FF on
its own extraction. Attempt 3 took 3,636 s on its second run.

4. Partition Sign-Off
=====================

``make head-signoff`` (8 jobs, 740 s) on the final layout:

::

  SIGNOFF PASS lre_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ================== ==================
Figure                          head-route-4       head-route-5
                                repaired           repaired
=============================== ================== ==================
Setup slack, func SS            +8.0 ps            +12.0 ps
Hold slack, func FF             +14.0 ps           +12.5 ps
Hold slack, shift SS / FF       \-                 +39.4 / +12.5 ps
Cells at synthesis              32,417             32,417
Cells placed and routed         46,285             46,285
Utilization                     60.1%              60.1%
Wire length                     325,638 um         325,706 um
Clock latency, skew, slew (SS)  299.8, 46.7,       301.4, 45.6,
                                32.95 ps           34.4 ps
Power, workload                 25.17 mW           25.18 mW (estimate)
Static IR drop                  0.364%             0.364% (estimate)
Gate-level simulation           24 of 24           24 of 24
=============================== ================== ==================

The two layouts differ only in the wires that the repair's route placed:
the base route, the repair's three cells and every figure before the
repair are the same. ``runs/signoff.csv`` holds the figures of this
sign-off in place of those of head-route-4.

5. Partition Revision B (head-revb-2)
=====================================

``make head-revb-signoff`` (6 threads for the stage, 8 jobs for the
sign-off) on the final layout of head-route-5. The stage took 674 s:

::

  gates, saturation        8
  cells added              0      cells removed   0
  cells resized            0      cells moved     0
  nets rerouted            21     router markers  0

  SIGNOFF PASS lre_head-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +12.0 ps and hold +12.5 ps, the base's figures; 32,750 cells at
synthesis of the revision B RTL. The layer comparison (``make
layer-compare`` on the partition's pair, 146 s on 4 threads) found all 14
base layers identical and 2.905 um2 differing on M1 to M4.

6. Top Stages (top-route-7)
===========================

The top's stages ran on the partition's views of head-route-5, 8 threads,
with the scan port budgets of commit b315cbe in the tree, routing and
repair stages.

=================== =========== ========= ========= =========
Stage               Top cells   Setup     Hold      Time
=================== =========== ========= ========= =========
placement           17,971      +32.2 ps  \-        129 s
clock tree          \-          +19.2 ps  +15.2 ps  250 s
global route        \-          +0.3 ps   +17.0 ps  \-
detailed route      \-          \-        \-        3,235 s
=================== =========== ========= ========= =========

Placement and the scan chains repeat top-place-5 (17,971 top cells, 80
spare clusters, 2.11%). On this build, ``make floorplan-check-top``
missed 0 targets, and ``make scan-shift-top`` shifted both chains (5,666
and 311 flops) with 0 mismatches. The tree stage's hold repair now also sees the
scan ports: its input pass (393 endpoints, worst -142.3 ps) inserted 2
buffers and left one input path, ``u_context/store_beat`` at -7.7 ps,
which the routing stage's repair takes up; the other passes inserted 4,026
and 418 buffers. The tree stage's final hold figure leaves out the input
ports and scan inputs, as before. Spine stage gaps were within 17 ps at SS
and 33 to 65 ps at FF. Global route used 10.16% with no overflow.
Detailed routing went from 9,115 markers after its first pass to 0.

Extracted before repair (``eco_timing.rpt``): setup +0.4 ps at SS and
hold -3.5 ps, now with the scan ports' shift budgets counted (the previous
build's sign-off read -85.3 ps on ``scan_in[32]``), and 38 pins over the
320 ps slew limit, worst ``wire9279/A`` at 723.4 ps, mostly long wire
repeaters. The repair changed 254 cells; with the 129 cells beside them they
touch 755 nets, of which 37 clock nets of neighbouring cells now keep
their wires, so 718 nets were routed again.

The repair's first detailed route started from 3,450 markers, fell to 457
after its second pass, and stopped in its third with DRT-1231 on
``u_collector/u_store_buffer/g_entry[5].data[36]$_DFF_P_/SI`` (net
``net5631``), the same pin as the first of three in top-eco-6. The second
attempt, from the database before routing with that net's wires removed,
stopped on two pins of the collector's output buffer (``out_data[75]`` D
and ``out_data[80]`` SI). The third routed to 0 markers. The stage took
5,232 s on 8 threads in three attempts.

7. Second Repair Round
======================

The second round extracted the repaired layout again (``eco2/eco_timing.rpt``):

::

  worst slack max 5.5
  worst slack min 9.3
  31 pins over the 320 ps slew limit, worst wire9702/A at 816.8 ps

Setup and hold now pass on the repair's own extraction, with the scan
ports' shift budgets counted. Slew does not: the round-1 repair left the
worst pins as bad as before, on other cells. Two causes were read from the
repaired database:

- ``wire9702`` is a repeater that round 1 inserted on the net from
  ``wire2738`` (BUFx12f). The two cells stand 214 um apart in Manhattan
  distance, at y = 196.6 um and y = 7.6 um, a partition's height apart
  (184.14 um), and their net is routed over 260 um (190 um on M3, 48 um on
  M2, 23 um on M4). ``wire9713`` is the same case. The split every 150 um
  did not leave a repeater between them; the likely cause, not yet
  checked cell by cell, is that the repeater wanted a place beside a
  partition where the placement found none near, so the net keeps its
  full length on the low, resistive layers.
- ``u_registers/_1393_/Y`` (BUFx2) drives the output port ``hrdata[24]``
  over 400 um of M4: the port stands at x = 0 and its driver at x = 399.5
  um. The repair script leaves nets that run to a port alone to
  ``repair_design``'s resizing, which did not repair it (553.3 ps before
  and 551.5 ps after round 1).

The second round repairs 70 cells and routes 204 nets again; it was
running when this record was last written, and would meet the same two
causes. What they need is a change before routing, not another round:
repeaters placed at both ends of such a run with the run itself on M5 to
M7, or a net-by-net layer range for these nets, and a
chain of port buffers from the register file to the ``hrdata`` ports.
Neither is in the flow yet, and the top was not signed off in this run.
