=====================================
LRE Run Record: Release Runs
=====================================

1. Scope
========

Release 1.0 was to be made by ``make signoff`` from an empty build folder on
the release commit, then ``signoff run --release`` on each configuration.
It was made in three passes instead, and section 8 gives the build that
resulted. Sections 2 to 7 record the runs towards it in order, the failed
ones too. The release runs of section 2 came first and read the build
folder of the signed-off runs (head-route-5, head-revb-2, top-eco-8,
top-revb-3), each with an output folder of its own under
``build/signoff/release/``, since no rebuild had finished then. Section 9
gives the targets against the release figures, and section 10 the items
that stay open.

2. Release Runs on the Signed-Off Build
=======================================

``signoff run signoff/NAME.toml --release --out build/signoff/release/NAME``
(the revision B configurations with ``-D build=build``), not recorded into
``runs/signoff.csv``. The release's ``record`` check compares each figure
with the recorded one.

================ ===== ============================================================================ ==========
Configuration    Jobs  Last line                                                                    Time
================ ===== ============================================================================ ==========
lre_head         3     ``SIGNOFF PASS lre_head: 29 passed; not applicable: frozen, antenna,         about 34 min
                       rebuilt, levels, faults``
lre_head-revb    3     ``SIGNOFF PASS lre_head-revb: 30 passed; not applicable: antenna, rebuilt,   about 31 min
                       levels, faults``
lre_top          5     ``SIGNOFF PASS lre_top: 30 passed; not applicable: frozen, antenna, rebuilt, about 83 min
                       faults``
lre_top-revb     5     ``SIGNOFF PASS lre_top-revb: 31 passed; not applicable: antenna, rebuilt,    about 83 min
                       faults``
================ ===== ============================================================================ ==========

Every ``record`` check passed: 20 of 20 figures of each partition run and
21 of 21 of each top run equal the recorded ones. DRC ran on the deck's
sample of 46 of the partition's 228 windows and 576 of the top's 2,880
windows, as in the sign-off runs; at 5 jobs the top's DRC took 4,959 and
4,996 s. The top's runs overlapped each other and the rebuild below.

3. Rebuild from an Empty Build Folder
=====================================

``make signoff THREADS=4`` on a fresh clone of commit 82bcb90, with
``build/`` linked to an empty folder, started beside the release runs
above and the top's revision B sign-off. The partition's stages ran to
its clock tree (synthesis 93 s, placement 205 s, clock tree 189 s); in the
third pass of its detailed route, once the release runs of the top had
started beside it (about 8 GB each), the kernel stopped the router (17.8
GB) for want of memory, and the step failed. The make was then stopped and the top's
stages that it had begun, without the partition's views, were deleted. The
rebuild needs the machine to itself: about eight hours on 15 cores.

4. Rebuild from an Empty Build Folder, Second Start
===================================================

``make signoff THREADS=8`` on a fresh clone of commit 373f36d, with
nothing else heavy beside it but two CI runs (4 threads), one router
probe (4 threads) and one ``--release`` run of the partition (4 jobs). Its build folder is the one that the first start filled from
empty: the partition's stages up to its clock tree, made by commit 82bcb90,
whose flow files are those of 373f36d, so that their input hashes matched
and they were not run again. The top's synthesis (24.6 s) ran beside the
partition's route with ``make top-synth``. Times are at 8 threads:

=============================== ============ ===============================================
Stage                           Time         Result
=============================== ============ ===============================================
Partition detailed route        5,236 s      0 markers
Partition repair on the route   7,661 s      3 attempts, the same DRT-1231 stops as
                                             head-route-5 (``net6015``, then
                                             ``spare_38_low``), then 0 markers
Partition finish and views      about 4 min  finish 90.5 s, then GDS, LEF, Liberty at
                                             SS, TT and FF
Partition sign-off (-j 8)       about 13 min ``SIGNOFF PASS lre_head: 27 passed; not
                                             applicable: lock, frozen, antenna, rebuilt,
                                             levels, faults, record``
Top floorplan, place, chains    131 s        \-
Top clock tree                  258.5 s      \-
Top route                       4,106 s      0 markers
Partition revision B stage      583.5 s      0 markers
Partition revision B sign-off   about 14 min ``SIGNOFF PASS lre_head-revb: 29 passed; not
                                             applicable: antenna, rebuilt, levels,
                                             faults, record``
=============================== ============ ===============================================

The partition's sign-off judged ``lock`` not applicable, since no locked
copy stood beside the clone; one was then placed there for the later runs.
Its ``record`` wrote the figures into the clone's own run table. Once that
sign-off had started, the loop's make was stopped (the sign-off ran on), and
the top's chain was started with ``make top-final THREADS=8`` beside it,
because the loop would have run the two one after the other; the partition's
revision B followed with ``make head-revb-signoff THREADS=8``. A last
``make signoff THREADS=8`` on the same folder is to run every step, find
the built stages current and run the rest.

The partition rebuilt from RTL equals the signed-off one in every figure
below (``scripts/report_figures.py``; the left column is the sign-off of
head-route-5 repaired on the project's build folder):

====================== ============ =======
Figure                 head-route-5 release
====================== ============ =======
Verdict                PASS         PASS
Setup, func SS (ps)    12.0         12.0
Setup, shift SS (ps)   2,591.4      2,591.4
Hold, func FF (ps)     12.5         12.5
Hold, shift FF (ps)    12.5         12.5
Cells at synthesis     32,417       32,417
Cells in the layout    46,285       46,285
Utilization (%)        60.1         60.1
Wire length (um)       325,706      325,706
Router markers         0            0
DRC markers            0            0
Clock latency, SS (ps) 301.4        301.4
Clock skew (ps)        45.6         45.6
Clock slew (ps)        34.4         34.4
Power, workload (mW)   25.18        25.18
Static IR drop (%)     0.364        0.364
====================== ============ =======

Revision B of the rebuilt partition equals head-revb-2 in the same way:

====================== =========== =======
Figure                 head-revb-2 release
====================== =========== =======
Verdict                PASS        PASS
Setup, func SS (ps)    12.0        12.0
Setup, shift SS (ps)   2,591.3     2,591.3
Hold, func FF (ps)     12.5        12.5
Hold, shift FF (ps)    12.5        12.5
Cells at synthesis     32,750      32,750
Cells in the layout    46,285      46,285
Utilization (%)        60.1        60.1
Wire length (um)       325,773     325,773
Router markers         0           0
DRC markers            0           0
Clock latency, SS (ps) 301.4       301.4
Clock skew (ps)        45.6        45.6
Clock slew (ps)        34.4        34.4
Power, workload (mW)   25.18       25.18
Static IR drop (%)     0.364       0.364
====================== =========== =======

The top's route (4,106 s, 0 markers) differs from top-route-8, as it
should: top-route-8 and its first two repair rounds were made by the flow
of commits 8ef30af to 4306ccf, before the channels were closed by routing
obstructions in place of capacity adjustments (commit e01beeb), and the
signed-off top (top-eco-8) was repaired on from that layout. The rebuild is
the first top made in one pass by the committed flow. Its routing stage's
report after repair on the last global route reads setup -4.1 ps (TNS -7.6
ps) and hold +15.3 ps, usage 13.05%, against +4.4 ps, 0 and +18.7 ps, 12.93%
in top-route-8; the four repair rounds that follow are where the top's
setup is closed. Whether this top reaches SIGNOFF PASS is not yet known.

The make was then started again alone, as ``make signoff THREADS=8`` on the
same folder, after a stop had ended the first repair round in its second
attempt. Its stages and sign-offs, at 8 threads:

=============================== ============ ===============================================
Stage                           Time         Result
=============================== ============ ===============================================
Top repair, first round         4,805 s      250 cells new or resized, 895 nets routed
                                             again; 3 attempts (DRT-1231 at
                                             ``u_collector/u_out_buffer/g_entry[7].data[7]``
                                             ``$_DFF_P_/D``, then at ``u_collector/``
                                             ``u_store_buffer/g_entry[5].data[36]$_DFF_P_/SI``),
                                             then 0 markers
Top repair, second and third    38 s, 37 s   setup +0.8 ps, hold +11.4 ps on the extracted
rounds                                       layout: nothing repaired or routed again
Top clock gate stage            34.6 s       \-
Top finish and GDS              66.7 s       \-
Top sign-off (-j 8)             about 52 min ``SIGNOFF FAIL lre_top (not signed off): 28
                                             passed; failed: clocks``
Top revision B stage            1,698 s      19 spare gates, 0 cells added, moved or
(6 threads, beside the          (6 threads)  resized, 39 nets rerouted, 0 markers
sign-off)
Top revision B sign-off         \-           fails ``electrical`` and ``clocks``
=============================== ============ ===============================================

The top's sign-off fails one item of ``clocks``:

    fail slew/func/TT: 62.178 ps (at most 60), u_spine_left/rx_credit_out[5]$_SDFF_PN0_/CLK; 1 of 5977 pins over

The flop lies 73 um below the other 19 sinks of its leaf buffer
``spine_clock_u_spine_left_6``, a BUFx12 at the spine. The tree stage
grouped a stage's sinks by x alone (within 25 um), and this flop, placed
near its data pins, has the x of the group. In top-eco-8, whose sign-off
read at most 38.9 ps of clock slew, the same flop hangs on the same leaf
buffer at the same places; there the leaf net's extracted capacitance is
12.1 fF, here 16.2 fF, with the same wire resistance (4.1 kOhm summed),
which points to more coupling to neighbouring wires in the rebuild's route. A
stronger driver alone does not mend it: at TT, an SLVT BUFx12 reads 61.0 ps
at the pin and a BUFx16f 59.6 ps (a probe on this layout). The tree stage
now splits a stage's sinks into bands along y before grouping them along x
(commit 51ce9f4).

The revision B sign-off fails the same ``clocks`` item and three pins of
``electrical``:

    fail slew/func/SS: 3 pins over; worst spare_clk_54_mux/A2 0.442 ns (at most 0.32), spare_clk_1_mux/B2 0.3709 ns (at most 0.32)

Both pins are loads of ``revb_hold_ordered``, which one spare INVx1 beside
the hold flop in the crossing drives 161 um up the column to the copy's
mux. In top-revb-3 the same net read 309.0 ps there, the narrowest margin
of that build. The revision B stage now repeats it with two spare inverters
half way, as it already repeated ``refresh_capture``. Tried on this
rebuild's top (the changed stage run by hand on its final database, into a
folder of its own, at 6 threads), it used 21 spare gates (19 before),
added, moved or resized no cell, rerouted 43 nets with 0 markers, and the
extracted layout read at SS, in a probe with the flow's own extraction
that gives 442.0 ps and 370.9 ps on the unchanged stage's result:

========================================= ========== =======
Pin                                       Before     After
========================================= ========== =======
``spare_clk_54_mux/A2`` (copy's mux)      442.0 ps   169.8 ps
``spare_clk_1_mux/B2`` (hold mux)         370.9 ps   200.5 ps
worst pin of the repeated net             \-         213.5 ps
Pins over 320 ps                          3          0
========================================= ========== =======

Every other check of both sign-offs passes. The figures of the top against
top-eco-8 (``scripts/report_figures.py``):

====================== ========= =======
Figure                 top-eco-8 release
====================== ========= =======
Verdict                PASS      FAIL
Setup, func SS (ps)    23.5      21.2
Setup, shift SS (ps)   187.0     188.3
Hold, func FF (ps)     9.6       9.1
Hold, shift FF (ps)    9.6       9.1
Cells at synthesis     15,013    15,013
Cells in the layout    26,789    26,705
Utilization (%)        64.2      64.2
Wire length (um)       443,124   444,312
Router markers         0         0
DRC markers            0         0
Clock latency, SS (ps) 669.9     674.7
Clock skew (ps)        171.1     178.8
Clock slew (ps)        38.9      62.2
Power, workload (mW)   207.07    207.07
Static IR drop (%)     1.312     1.312
====================== ========= =======

The own checks of ``make signoff`` on this rebuild, each with its bad case:

=================================== ===================================================== ==============
Check                               Result                                                Bad case
=================================== ===================================================== ==============
Four-state reset                    PASS, 400 clk and 160 hclk cycles, 0 unknown samples  fails
Scan shift, partition               PASS, 4 chains, 0 mismatches                          fails
Scan shift, top                     PASS                                                  fails
Flat timing, func SS                PASS, setup +12.0 ps, hold +18.0 ps                   fails
Flat timing, func FF                PASS, hold +9.1 ps                                    \-
Flat timing, shift SS and FF        PASS, setup +188.3 ps, hold +9.1 ps                   \-
Floorplan targets, both levels      PASS, 0 targets missed                                fails
Layer comparison, both levels       PASS, all 14 base layers identical                    fails
Spare map                           partition PASS (1,064 spares); top 6 misses, the      \-
                                    same as top-eco-8 (farthest 402.8 um, listed in
                                    ``signoff/pending``)
IR drop of both levels              PASS, 1.676% (0.364% + 1.312%) against 3.0%           fails
=================================== ===================================================== ==============

The make ended ``signoff: failed: top-signoff top-revb-signoff
spare-map``.

So the clean rebuild of the release commit signs off the partition in both
revisions and does not sign off the top in either. ``signoff run
--release`` was not run on the top's two configurations of this rebuild,
since each fails a check.

5. Repair Route without the Clock Tree's Rule
=============================================

The repair stages' detailed route stops on pins without an access point
(DRT-1231) and is started again with the pins' nets listed (section 4:
three attempts at the partition and three in the top's first round). The
router's first pass over a routed layout reads the clock tree's wires,
shaped under its non-default rule of double spacing, as spacing markers
against neighbours at the process's own spacing (``runs/rebuild_empty.rst``,
section 3). One idea is to take that rule off the nets for the repair
route, with the wires kept as they are.

``scripts/route_rule_trial.tcl`` reads the database that the top's first
repair round of this rebuild wrote before its detailed route
(``lre_top/eco/pre_route.odb``, the same MD5 sum as the file that the
stage used), and runs the stage's detailed route at 4 threads, once with
the rule taken off and once with it kept. It changes no stage.

=================================== ============== ======================= ===================
Run                                 Nets, rule on  Markers by pass         End
=================================== ============== ======================= ===================
Rule kept (4 threads)               81             3,202; 590              DRT-1231 at
                                                                           ``u_collector/u_out_buffer/``
                                                                           ``g_entry[7].data[7]$_DFF_P_/D``
                                                                           in the third pass,
                                                                           after 20 min
Rule kept (the stage, 8 threads)    81             3,202; 590              the same pin, the same
                                                                           pass
Rule taken off (4 threads)          0              2,897; 226; 178; 31;    routed, 0 markers, in
                                                   1; 1; 0                 27 min 16 s
=================================== ============== ======================= ===================

With the rule kept, the 4-thread run repeats the stage's 8-thread route
marker for marker and stops on the same pin. With the rule taken off, the
first pass reads 305 fewer markers, the second 364 fewer, and the route
ends with no stop, where the stage needed two more attempts (4,805 s for
the round at 8 threads). The route with the rule taken off was not carried
on to extraction, timing or sign-off, and was tried on this one database
only. The flow of the release is unchanged by it: taking the rule off in
the repair stages changes the partition's repair and everything built on
it, so it waits for the next rebuild.

6. Top Rebuilt on the Mended Flow
=================================

``make signoff THREADS=8`` on a fresh clone of commit 51ce9f4, later pulled
to bbfaa32 (the revision B stage's change and records only, before that
stage ran), with a copy of the clean rebuild's build folder without the
top's sign-off outputs. The partition's stages and the top's stages up to
its chains matched their input hashes and were not run again; the top ran
again from its clock tree stage. The partition's sign-offs ran again as
well, since the SRAM power view was written again from a newer file date:
``SIGNOFF PASS lre_head: 28 passed`` and ``SIGNOFF PASS lre_head-revb: 29
passed``, then ``signoff run --release`` on each (-j 3, beside the top's
route): ``SIGNOFF PASS lre_head: 29 passed`` and ``SIGNOFF PASS
lre_head-revb: 30 passed``. Once the top's sign-off had started, the
loop's make was stopped and the top's revision B was built and signed off
beside it with ``make top-revb-synth top-revb THREADS=6`` and ``make
top-revb-signoff THREADS=8``.

=============================== ============ ===============================================
Stage                           Time         Result
=============================== ============ ===============================================
Top clock tree                  280.9 s      ``u_spine_left``: 20 leaf buffers (19 before);
                                             no leaf net of a spine stage has a sink more
                                             than 20 um from its driver along y; the
                                             ``free_clock_*`` nets, which this change does
                                             not touch, keep spreads up to 48.9 um
Top route                       3,983.7 s    0 markers; after repair at global route setup
                                             +1.2 ps, hold -11.1 ps, one slew pin over
                                             (``wire3239/A``, 429.5 ps)
Top repair, first round         1,025 s      258 cells new or resized, 894 nets routed
                                             again, rule taken off 81 nets; one attempt,
                                             markers by pass 3,244; 315; 187; 67; 0
Top repair, second round        918 s        extracted before it: setup -95.5 ps,
                                             ``wire9580/A`` at 565.9 ps; 38 cells, 165
                                             nets, one attempt, 0 markers
Top repair, third round         895 s        extracted before it: setup -37.4 ps, hold
                                             +12.0 ps; 8 cells, 48 nets, one attempt, 0
                                             markers
Top clock gate stage            32.5 s       two ICGx1 given the SLVT master; worst setup
                                             -40.2 ps before, -27.2 ps after, hold +8.5 ps
Top finish and GDS              58.5 s       \-
Top sign-off (-j 8)             \-           ``slack`` fails (below); ``clocks`` 16 of 16
                                             and ``electrical`` 13 of 13 pass
Top revision B stage            about 18 min 21 spare gates, 0 cells added, moved or
(6 threads)                                  resized, 43 nets rerouted, 0 markers
=============================== ============ ===============================================

Both mended causes hold: every clock pin is within 60 ps of slew at TT
and every pin within its slew limit. All three repair routes ended in one
attempt, against three attempts for the first round of the clean rebuild.
The top's sign-off fails one item:

    fail setup/func/SS: -0.034307 ns (at least 0), out_ready to u_collector/u_out_buffer/read_select[4]$_SDFFE_PN0P_/D; 3 of 12978 endpoints miss, by 0.08256 ns in all

The path runs from the ``out_ready`` port through a hold cell,
``u_collector/u_out_buffer/hold9792`` (HB4xp67, 120.9 ps at SS), that the
first repair round inserted to meet the port's hold budget; the later
rounds' setup repair does not take a hold cell out again. The other two
endpoints miss by 31.8 ps and 16.4 ps. The revision B sign-off on this
top passes ``frozen``, ``electrical`` (13 of 13: the repeated held copy
is within its slew limit) and ``clocks`` (16 of 16), and fails the same
``slack`` item:

    fail setup/func/SS: -0.036436 ns (at least 0), out_ready to u_collector/u_out_buffer/read_select[4]$_SDFFE_PN0P_/D; 3 of 12981 endpoints miss, by 0.08895 ns in all

At the time of this record both sign-offs were still in their DRC check;
their verdict lines are not recorded here. Neither can end in SIGNOFF
PASS, since each has a failed check.

7. Setup Miss behind a Hold Cell, and the Vt Stage
==================================================

7.1 Cause
---------

The failing path of section 6 runs from the ``out_ready`` port through
its port buffer ``input35`` (BUFx2, LVT, at the bottom edge of the top),
a 127 um wire to ``u_collector/u_out_buffer/_1934_`` (AO21x2), three more
cells, the hold cell ``u_collector/u_out_buffer/hold9792`` (HB4xp67, RVT)
and ``_2847_`` to ``read_select[4]``. Sign-off's report gives the hold
cell 118.3 ps at SS and the wire with ``_1934_`` 145.8 ps. The sessions
below read the build of section 6 (scratch sessions, not committed).

- The repair round's own session (both corners, the round's SDC and its
  extraction) on the routing stage's database, before any repair: the
  endpoint has +82.4 ps of setup at SS and +62.4 ps of hold at FF; the
  ``out_ready`` path reads +78.2 ps of hold.
- The same session carried up to the round's hold repair: slew and setup
  repair give ``_1934_`` the AO21x2 master (AO21x1 before). The path's
  fast-corner delay falls by 62 ps and its hold slack in the round's view
  to +14.1 ps. The hold repair (12 ps margin) starts from 55 endpoints
  below the margin and ends at +8.3 ps on ``read_select[5]``, with hold
  cells on the ``read_select`` endpoints. After it the session reads the
  path through ``hold9792`` at +77.0 ps of setup: the estimate for the
  resized cell's input wire gives the wire with ``_1934_`` 51.4 ps, and
  the extraction after the round's route gives 145.8 ps.
- The second and third rounds read the extracted layout and find the miss
  (worst setup -95.5 ps and -37.4 ps before their repairs), but their setup
  repair runs with the HB delay cells barred, as their slew repair must
  (in the second round of top-route-8, HB1xp67 cells used as repeaters
  read up to 827 ps of slew in sign-off). It therefore neither resizes nor
  swaps a hold cell.
- In a timing session at one corner on sign-off's own extraction of the
  result, the endpoint's hold at FF is +61.0 ps, and its worst hold path
  does not pass through the hold cell.

A weakness stays: the repair rounds load both corners in one session. The
SDC's port budgets then count from one reference register for both
(``u_distributor/u_load_skid/out_data[109]``), where sign-off, one corner
at a time, takes ``spare_clk_65_flop`` at SS and
``u_spine_head05/beat_data[31]`` at FF. The rounds' view of port-path
hold at FF is therefore not sign-off's, and here it was the stricter one.

7.2 Fix
-------

The Vt stage that follows the repair rounds (``flow/lre_top/eco_gates.tcl``,
until now for clock gates alone) also gives the SLVT variant to the
combinational cells, hold cells included, on the worst path of each
endpoint with under 20 ps of setup slack, one cell at a time. A swap that
would take the worst hold slack below both its value before and the
rounds' 12 ps margin is taken back. VT variants share outline, pins and
blockages, so nothing is routed again.

Trials on the third round's layout of section 6, before commit b94f7ca:

- The stage itself (8 threads, 43 s): worst setup -40.2 ps before; the two
  clock gates as before; then 7 cells swapped (``input35``, four HB4xp67
  hold cells and two AOI211x1) and none taken back; worst setup +31.7 ps,
  worst hold +8.5 ps, as after the clock gates.
- The same 7 swaps in the one-corner timing sessions on sign-off's
  extraction of section 6's result: worst setup at SS from -34.3 ps to
  +24.5 ps; worst hold at FF 9.1 ps before and after.

A limit of the stage as committed: it looks a candidate up again by name
with ``get_cells`` before its swap, and a name that holds a bracket (a
generate scope such as ``g_shift[4]``) reads as a pattern there. Such a
candidate is expected to stop the stage with an error (not tried). No
candidate of the release build had one; a name lookup through the
database is not yet written, since any change to the stage runs the top's
sign-off again.

After the release the limit was tried in scratch sessions of the stage's
own code on a small netlist of kit cells whose cells have bracketed,
escaped and flattened names such as ``g_lane[2].u_lane/_1934_`` and
``u_registers/g_bank[3].u_word``. ``get_cells`` read such a name as the one
cell, not as a pattern. The stage stopped all the same, with ``invalid
command name "NULL"`` at the first candidate, because the database keeps the
name escaped (``g_lane\[2\].u_lane/_1934_``) and its lookup by the timing
graph's name found nothing. The stage now keeps the cells and pins of the
timing paths as objects through its swaps (``flow/lre_top/vt_swap.tcl``) and
looks no name up again. Its clock gate lines now print a name as the timing
graph does, as its path lines did before. The trials are given below. The
netlist was written for the trial and is not kept, since the project does
not test its build scripts, and the changed stage has not yet run on the
top.

============================ ================================ ==============================
Netlist                      Stage as released                Stage with object lookups
============================ ================================ ==============================
Bracketed names              stops after the clock gate swap  1 clock gate and 3 path cells
                                                              swapped, 1 taken back for hold
Same, brackets renamed       1 clock gate and 3 path cells    the same swaps and report text
                             swapped, 1 taken back for hold
============================ ================================ ==============================

7.3 Top Rebuilt from the Vt Stage
---------------------------------

The clone of section 6 was pulled to commit b94f7ca. Only the Vt stage's
script changed among the stage inputs, so ``make top-final THREADS=8`` ran
the top again from its Vt stage (the three repair rounds matched their
input hashes and were kept). The top's sign-off (``make top-signoff``,
-j 8) then ran beside the top's revision B stage (``make top-revb
THREADS=6``) and, after it, revision B's sign-off (``make
top-revb-signoff``, -j 8).

=============================== ============ ===============================================
Stage                           Time         Result
=============================== ============ ===============================================
Top Vt stage                    41.9 s       as the trial of section 7.2, to the figure: two
                                             clock gates and 7 path cells given the SLVT
                                             variant; worst setup -40.2 ps before, +31.7 ps
                                             after; worst hold +8.5 ps
Top finish and GDS              83.9 s       \-
Top sign-off (-j 8)             about 59 min ``SIGNOFF PASS lre_top: 29 passed; not
                                             applicable: frozen, antenna, rebuilt, faults,
                                             record``
Top revision B stage            1,455.3 s    21 spare gates, 0 cells added, removed, moved
(6 threads)                                  or resized, 43 nets rerouted; 2 markers on
                                             changed nets after its first route, 0 after the
                                             second
=============================== ============ ===============================================

The top's sign-off reads setup +24.5 ps at SS (the ``out_ready`` path to
``read_select[4]``, as the trial of section 7.2 gave), hold +8.5 ps at SS
and +9.1 ps at FF, in func and shift alike, with ``clocks`` 16 of 16
(every clock pin within 60 ps of slew at TT), ``electrical`` 13 of 13 (no
slew or capacitance pin over its limit), gate-level simulation 24 of 24,
DRC (the deck's sample of 576 of 2,880 windows) and LVS passing. Beside
top-eco-8, the top signed off before:

====================== ======= =========
Figure                 release top-eco-8
====================== ======= =========
Verdict                PASS    PASS
Setup, func SS (ps)    24.5    23.5
Setup, shift SS (ps)   185.0   187.0
Hold, func FF (ps)     9.1     9.6
Hold, shift FF (ps)    9.1     9.6
Cells at synthesis     15,013  15,013
Cells in the layout    26,733  26,789
Utilization (%)        64.2    64.2
Wire length (um)       443,292 443,124
Router markers         0       0
DRC markers            0       0
Clock latency, SS (ps) 670.7   669.9
Clock skew (ps)        166.5   171.1
Clock slew (ps)        33.7    38.9
Power, workload (mW)   207.09  207.07
Static IR drop (%)     1.312   1.312
====================== ======= =========

(``scripts/report_figures.py`` on the two sign-off reports; the power
figures are estimates, since the SRAMs have only a typical view.)

Revision B's sign-off on this top (-j 8, about 66 min, beside the top's
release run from its 34th minute) ends

    SIGNOFF PASS lre_top-revb: 30 passed; not applicable: antenna, rebuilt, faults, record

with ``frozen`` 6 of 6 (placement, base layers, clock tree, pins, pin
order and outline of the base routed database), ``electrical`` 13 of 13
and ``clocks`` 16 of 16, setup +22.4 ps at SS (+184.7 ps in shift), hold
+8.4 ps at SS and +9.1 ps at FF, 14,895 cells at synthesis of the
revision B RTL. Its worst slew pin at SS reads 271.1 ps against 320 ps.

8. Release 1.0
==============

The release build is the build folder of section 7.3: the partition of the
empty-folder pass of section 4 (clone of 0f49c11, flow of 373f36d), the top
built again from its clock tree stage on commit 51ce9f4 (section 6), and
from its Vt stage on commit b94f7ca (section 7.3). At each step make kept a
stage whose inputs' content hashes matched and ran it again otherwise, so
each stage is the one that the flow of b94f7ca makes from its inputs; the
later commits change records and documents only. With the clone pulled
to commit 199eaab, ``make head-final top-final head-revb top-revb
head-views THREADS=8`` ran no stage: every stage's input hashes matched.
A single ``make signoff`` from an empty folder on the release commit was
not run. The partition's routing and repair and the top's routing and
three repair rounds alone take several hours on this machine (sections 4
and 6).

8.1 Sign-off and Release Runs
-----------------------------

=============== =================================================================== ================================================================
Configuration   Sign-off run (``--record``)                                         ``signoff run --release``
=============== =================================================================== ================================================================
lre_head        ``SIGNOFF PASS lre_head: 28 passed`` (section 6)                    ``SIGNOFF PASS lre_head: 29 passed`` (-j 3, section 6)
lre_head-revb   ``SIGNOFF PASS lre_head-revb: 29 passed`` (section 6)               ``SIGNOFF PASS lre_head-revb: 30 passed`` (-j 3, section 6)
lre_top         ``SIGNOFF PASS lre_top: 29 passed`` (-j 8, about 59 min)            ``SIGNOFF PASS lre_top: 30 passed`` (-j 6, 73 min 32 s)
lre_top-revb    ``SIGNOFF PASS lre_top-revb: 30 passed`` (-j 8, about 66 min)       ``SIGNOFF PASS lre_top-revb: 31 passed`` (-j 6, 73 min 1 s)
=============== =================================================================== ================================================================

The release runs were ``signoff run signoff/NAME.toml --release --out
build/signoff/release/NAME`` (the revision B configurations with ``-D
build=build``), under ``nice -n 5``, the top's beside the revision B
sign-off, the own checks and the hand-off. Each ``record`` check compares
every figure with the one recorded by the sign-off run before it: 21 of
21 at the top in both revisions. The top's DRC took 4,410 s of its run (4,378 s in revision B), on the deck's sample
of 576 of 2,880 windows.

8.2 Own Checks
--------------

``make signoff THREADS=3`` on the release build, once the four sign-off
runs had ended (they were up to date and not run again), ran every own
check with its bad case. It ended ``signoff: failed: spare-map``; every
other step passed, and every bad case failed as it should.

======================== ============================================================================
Check                    Result on the release build
======================== ============================================================================
four-state               pass; bad case fails
scan-shift               partition 4 chains, top 2 chains: pass; each bad case fails (a cut chain)
flat-timing              pass at SS and FF in func and shift: func SS setup +12.0 ps, hold +8.5 ps;
                         func FF hold +9.1 ps; shift SS setup +185.0 ps; shift FF hold +9.1 ps;
                         across the partition pins at worst +351.9 ps of setup (func SS) and
                         +11.7 ps of hold (FF); the bad case (700 ps clock) fails at -288.0 ps
floorplan-check          partition 0 targets missed, top 0; each bad case misses (12 targets at the
                         floorplan database, a 17 um channel, a moved outline)
spare-map                partition pass (1,064 spares); top 6 misses at ``u_registers``, farthest
                         402.8 um, as listed in ``signoff/pending``; bad case fails
layer-compare            partition: 14 base layers identical, 2.905 um2 differing on M1 to M4; top:
                         14 identical, 48.613 um2 differing on M1 and up; the bad case (one
                         NAND2x1 moved by 0.054 um) fails on 11 base layers
ir-budget                1.676% = partition 0.364% + top 1.312% (limit 3.0%); bad case fails
======================== ============================================================================

8.3 Hand-off
------------

``make handoff THREADS=2`` wrote all four parts (``lre_head/A``,
``lre_top/A``, ``lre_head/B``, ``lre_top/B``) from the release build, each
with its manifest, one session a corner or mode: the partition's corners
in 52 to 64 s, the top's in 49 to 58 s, each mode in 23 to 31 s. The
manifests' commit line reads ``b94f7ca-dirty``, since the clone held the
figures that its sign-off runs had recorded. The top's views give the
clock latencies of the integration notes, section 3.

The top's routed picture and congestion map in ``runs/`` were drawn again
from the release build (``make runs/lre_top_routed.png
runs/lre_top_congestion.png``): 238,369 route segments, worst 10 um tile
at 40.9% of its tracks, none above 50%. The spare map
``runs/spare_map_lre_top.rst`` was written again by ``make spare-map`` on
it and marks the 21 spares that revision B uses.

8.4 Landing Checks
------------------

CI (``.ci/run``, which calls ``make test THREADS=4``) last ran in a fresh
clone of commit bc2ef04 with an empty HOME and ended with 20 passed and 0
failed in 13 min 49 s. The simulations and the layout stages ran side by
side, and a 6-job release run of the sign-off ran beside CI on the same
machine. Commit bc2ef04 carries the release flow, and the later commits
change records, documents and pictures only, so CI was not run again on the
release commit.

9. Targets and Measured Results
===============================

The targets are given below against the release figures and, where the
release build was not measured again, against the run that made the
figure. The run table (LRE Run Record, section 1) gives each run's commit.
Figures through the SRAMs rest on the kit's typical-only SRAM view, and
power and IR drop take every SRAM at the stated 0.7 mW, so those are
estimates.

======================== ============================== ========================================================== ==================================
Target                   Specification                  Measured                                                   Run
======================== ============================== ========================================================== ==================================
Throughput               at most 1,024 core cycles per  1,024.0                                                    sign-off bench, head-route-5
                         token per head, at the                                                                    repaired and head-revb-2
                         sustained workload
Bench runs               all pass                       12 of 12 at both levels, and in revision B mode            sign-off bench, commit 3af3fef
Line, branch coverage    90% each                       partition 100% and 100%; top 661 of 661 lines, 265 of 265  sign-off coverage, head-route-5
                                                        branches                                                   repaired; commit 3b969e9 (top)
Mutants caught           26 of 30 and 14 of 20          top 30 of 30 and 20 of 20; partition 29 of 30 and 20 of 20 sign-off mutants, commit 3af3fef
Setup at SS              1,000 ps, 30 ps uncertainty,   partition +12.0 ps in both revisions; top +24.5 ps,        head-route-5 repaired,
                         5% OCV                         revision B +22.4 ps                                        head-revb-2, release-top-vt,
                                                                                                                   release-revb-vt sign-offs
Hold at FF               10 ps uncertainty              partition +12.5 ps in both revisions; top +9.1 ps in func  head-route-5 repaired,
                                                        and in shift in both revisions, scan ports' shift budgets  head-revb-2, release-top-vt,
                                                        included                                                   release-revb-vt sign-offs
Partition cells          ceiling 50,000                 32,417 at synthesis (32,750 in revision B), 34,459 placed, head-route-5 (the same as
                                                        46,285 routed, 8,664 of them hold cells                    head-route-4)
Top cells                ceiling 24,000 (synthesized    15,013 at synthesis (14,475 logic cells), 5,897 flops;     release-top-vt sign-off; hold
                         logic)                         26,733 in the routed layout, 5,960 of them named as hold   cells counted by name in its
                                                        cells                                                      netlist
Partition utilization    53% at the start               53.8% placed, 60.1% routed (sign-off)                      head-route-5
Channels                 at most 12 um between          12.0 um, spine 11.88 um                                    floorplan target check,
                         partitions                                                                                top-place-3
SLVT share               at most 35% per level          partition 11.9% of cell area routed; top 6.1%              head-route-5, top-eco-8 (from its
                                                                                                                   netlist and the kit's cell sizes)
Spares                   2 to 3% of cell area, within   partition 2.57%, every lane within 15 um; top 2.11%, every head-route-5, top-place-5 place
                         15 um of every lane and unit   unit within 8.4 um as placed (top-place-5), but in the     reports, ``make spare-map`` on
                                                        routed layout ``u_registers`` misses by up to 402.8 um     release-top-vt
                                                        (section 10)
Clock slew               at most 60 ps at TT            partition 34.4 ps, skew 45.6 ps, latency 301.4 ps at SS;   head-route-5 repaired and
                                                        top 33.7 ps, skew 166.5 ps, latency 670.7 ps               release-top-vt sign-offs
Power, workload          not bounded                    partition 25.18 mW, SRAMs 6.83 mW; top 207.09 mW with      head-route-5 repaired and
                                                        eight partitions (estimates)                               release-top-vt sign-offs
Static IR drop           1.0% partition, 2.0% top, 3%   partition 0.364%, top 1.312%, together 1.676% (estimates,  release-head and release-top-vt
                         together                       ``make ir-budget``)                                        sign-offs
DRC, LVS                 clean                          partition clean in both revisions; top passes both in both release-head, release-head-revb,
                                                        revisions (DRC on the deck's sample of 576 of 2,880        release-top-vt and release-revb-vt
                                                        windows)                                                   sign-offs
Spine stage clocks       clocked together with the      within 22 ps at SS in the tree stage, 30 to 56 ps ahead at top-cts-6, release-top-vt flat
                         partition registers (review    FF; on the routed, extracted layout flat timing across the timing
                         case R12)                      partition pins passes at SS and FF in both modes (worst
                                                        hold +11.7 ps at FF)
Spine segments           about 200 um (Specification,   about 350 um as placed; three attempts recorded (section   top-place-3 (Top with Spine
                         section 5.3)                   10)                                                        Stages: Placement and Tree,
                                                                                                                   section 2)
Flat timing              no negative slack across the   pass in func and shift at SS and FF (section 8.2); the bad release-top-vt sign-off outputs
                         levels (``make flat-timing``)  case (700 ps clock) fails at -288.0 ps
Scan shift               every chain                    partition 4 chains, top 2 chains, 0 mismatches; a cut      ``make scan-shift``
                                                        chain fails                                                (head-route-3), ``make
                                                                                                                   scan-shift-top`` (top-place-5),
                                                                                                                   release build
Revision B gates         at most 30 per change, all     8 (saturation, per partition); 21 (ordered grant, with the head-revb-2, release-revb-vt stage
                         spares                         held copy repeated by two spare inverters half way)        reports
Layers below M1          identical to the base          partition: 14 base layers identical, 2.905 um2 differing   ``make layer-compare`` on
                                                        on M1 to M4; top: 14 identical, 48.613 um2 differing on M1 release-head-revb and
                                                        and up                                                     release-revb-vt
======================== ============================== ========================================================== ==================================

10. Open Items
==============

The top's spare map (``make spare-map``) fails on the routed layout with 6
misses. Every spare type is too far from some cell of ``u_registers``, at
most 402.8 um. The far cells of that unit are ten tie cells and ten BUFx2
that drive constant ``hrdata`` bits, which the routing stage moves beside
their output pins at the left edge to end their slew faults (LRE Run Record:
Top Slew Before Routing, top-route-8, section 3), and 107 BUFx12f and
BUFx16f repeaters on the bus wires between the register block and the pins.
No spare cluster lies along that path. An ECO that turns a constant bit into
a register bit would rewire a buffer's input from the register block and
would need no gate at the pin. The check counts every cell of the unit,
though, so it stays failed, and spare clusters at the left edge would need a
new placement.

The spine's single-cycle segments reach about 350 um as placed, against the
200 um aimed at. The three placements tried and the floorplan change that
remains are recorded in Top with Spine Stages: Placement and Tree, section
2.

The repair stages restart their detailed route after DRT-1231 from the
database before routing. At the partition this gives 628 markers in the
first pass, against 14,313 for the earlier retry in the same OpenROAD run,
but each attempt can stop on another untouched pin. head-route-5 needed
three attempts, and its stage took about 1.5 hours. The router's first pass
visits the whole die, and an unchanged routed database read back by a new
OpenROAD process already gives 317 markers there, all between a clock net
with the tree's double spacing and a neighbour at the process's own spacing,
with no marker of a judged rule in the kit's deck (LRE Run Record: Rebuild
from an Empty Build Folder, head-route-5, section 3). Taking that rule off
the nets ended the top's first repair route in one attempt (section 5), and
the top's repair stage has done so since commit 51ce9f4 (section 6). The
partition's repair stage does not yet, because that changes the partition
and everything built on it.

The top's repair rounds load both corners in one OpenROAD process, so the
port budgets of the SDC count from one reference register for both corners,
where sign-off takes each corner's own (section 7.1). Their view of port
path hold at FF is therefore not sign-off's, and in the release build it was
the stricter one. The Vt stage gave back the setup that it cost. A
per-corner reference in the repair rounds is not yet written.

The partition's one surviving mutant (the clock into the clock gate of one
``v`` buffer beat inverted) is argued equivalent in Revision B: Metal-Only
ECOs and Sign-Off, section 2. No test kills it.

The partition holds 8,664 hold cells, nearly all on scan paths, which need
the delay whatever the tree (Partition Closure: Placement to Repair, section
3). The top holds 5,960 cells named as hold cells in release-top-vt. The
count of 5,297 given earlier for top-eco-8 took only the names at the
netlist's top level, of 6,006 in all. Most lie on scan inputs where the
chains pass between spine stages and column registers of different clock
arrival.
