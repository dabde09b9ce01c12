==================================================
LRE Run Record: Release 1.1 Top and Revision B
==================================================

1. Command Write Cut by a Fabric Reset
======================================

A ``CMD`` write of a load (0x1C) had its address phase at ``hclk`` edge E0,
and ``hresetn`` fell with the write data, so E1, the edge that ends the data
phase, was the first to sample it low. ``STATUS`` in the first transfer after
the reset read 0x3 (``BUSY`` 1) and ``CMD`` read 0. About 30 ``clk`` cycles
later ``state_load_ready`` rose and waited for 512 load beats that no DMA
would send, and every later ``CMD`` write ended with ERROR. With a save in
the write, the engine offered 512 store beats.

``command_write`` in ``lre_top_registers`` is ``write_pending`` decoded for
``CMD``. ``write_pending`` is cleared by the edge that first samples
``hresetn`` low, so the strobe is still high in the cycle before that edge.
The register block's own flops give ``hresetn`` priority, but the crossing's
command request and ``command_hold`` are kept through a fabric reset and took
the write at that edge. Every register write is now gated by ``hresetn``
(``write_taken``, commit 0cc190e), so the write is ignored like every
transfer in reset (LRE State Engine: Interface Specification, section 7.2).
The other paths from the register block to the core were read: ``CTRL`` and
the ``SHIFTh`` registers are reset at that edge, and the hold register's
load is already gated by ``hresetn``.

The fabric reset run of the testbench gained four cases: a load and a save,
``hresetn`` low at one edge and at three, each with a ``STATUS`` and a
``CMD`` read after the reset, 1,500 cycles with ``BUSY`` watched, and the
command written again and run to its end. The results of the sign-off bench
check (``--only design,bench``, 4 jobs) are given below.

====================== ============ ===================================================
RTL                    Bench items  Result
====================== ============ ===================================================
Before commit 0cc190e  15 of 16     fabric reset run fails: "load 4.1 cut by hresetn
                                    low at 1 edges: STATUS in the first cycle: read
                                    00000003, expected 00000002", then
                                    ``state_load_ready`` high with no load
Commit f8316c3         16 of 16     all twelve runs pass
Revision B, f8316c3    15 of 16     only the listed mid-step case of
                                    ``stalls +seed=3`` fails
====================== ============ ===================================================

The run stops at its first failing case, so the other three cases were
shown to fail on the old RTL each in a copy of the testbench that runs it
first. The fabric reset run grew from 38,204 to 50,514 cycles.

2. Revision B Signals on the New Synthesis
==========================================

The revision B stage finds the base signals that it wires to by their
function, simulated on 1,024 patterns. On the placed database of this build
it found no net of the request at the output pointer, which the strict
grant needs. Synthesis had formed the arbiter's priority logic without that
term. The nearest net differed on 244 of the 1,024 patterns, but two nets of
the collector (``_0310_`` and ``_0418_``) each equal it for one value of
``out_pointer[0]``. The stage now selects it from two such nets by one
pointer bit, with one spare AO22, where no single net carries it. It also
matches the ``CTRL`` write strobe with or without the new ``hresetn`` gate,
since the reset of ``ctrl_enable`` makes the gate redundant (commit
714beb7).

On the clock tree database every functional check of the stage passed with
27 spare cells for change B (23 gates and 4 flops), against the limit of
30, and the stage mapped the same 27 cells on the routed top of
top-route-11 (``spares_used.txt`` of the stage).

3. Top Layout
=============

The top was built on the partition views of head-route-7 with the RTL of
commit 0cc190e and the flow of commit 714beb7 (run top-route-11, 8
threads). Synthesis, placement and the tree stages ran from their inputs'
new content. The partition itself did not change, and its stages were
taken from the build folder. The stages are given below.

============================== ============ ===============================================
Stage                          Time         Result
============================== ============ ===============================================
Synthesis to placement         242 s        17,772 top cells, 3,482.8 um2; spares 80
                                            clusters, 2.12% of the top cells' area
Tree, chains and clock tree    548 s        86 lockup latches; 1,878 hold cells; setup
                                            -105.3 ps before repair, +0.1 ps after, hold
                                            +18.4 ps
Route                          6,326.9 s    global route 12.99% usage, no overflow; at
                                            global route after repair setup -22.7 ps, hold
                                            +8.8 ps; markers by pass 8,337; 1,199; 685; 31;
                                            8; 8; 0
Repair, first round            2,133 s      extracted: setup -37.0 ps, hold +6.5 ps, 27
                                            slew pins over; 275 cells, 873 nets, markers
                                            by pass 2,781; 139; 81; 0
Repair, second round           1,931 s      setup -16.4 ps, hold +12.0 ps, one slew pin
                                            over (``wire5781/A``, 404.8 ps); 23 cells, 77
                                            nets, 283; 7; 2; 0
Repair, third round            1,832 s      setup -5.5 ps, hold +12.0 ps, two slew pins
                                            over (``wire6026/A``, 513.8 ps); 3 cells, 28
                                            nets, 23; 3; 1; 0
Clock gate stage               57.5 s       one ICGx1 given the SLVT master, setup -5.5 to
                                            +23.4 ps, hold +12.0 ps
Finish and GDS                 about 160 s  setup +38.7 ps, hold +0.2 ps at SS and +7.6 ps
                                            at FF (the flow's own extraction)
============================== ============ ===============================================

Every repair round ended in one attempt of its detailed route. Against
top-cts-10, the tree stage has 186 more hold cells (1,878 against 1,692).
The aim of about 1,000 is still missed.

The first sign-off of this layout was stopped once its timing and crossing
checks had failed. Every other check that had ended passed, among them
``bench`` (16 of 16), ``equiv``, ``electrical``, ``lvs``, ``ir`` and
``mutants``::

    FAIL  slack        27 of 30 items passed
          fail setup/shift/SS: -2.5923 ns (at least 0), scan_en to u_head0/scan_en; 417 of 19125 endpoints miss
    FAIL  crossings    9 of 10 items passed
          fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset.u_core_sync.stage1 (clk)

The repairs of the earlier stages had buffered ``scan_en`` along its Steiner
tree through its 6,027 loads, which gave a serial chain of 112 buffers,
3.5 ns at SS from the port to the partitions' pins against a window of
about 0.9 ns. With ``scan_en`` free in shift mode, the crossing check
reaches the core reset synchronizer's first stage, whose scan data had
stood in its place under the former case analysis. That crossing is the
same reset synchronizer as in the functional mode, and it is listed for
shift mode with its reason.

A fifth stage (``make top-eco5``, commit 0c31b2b) takes the chain apart on
the repaired database and drives the loads by a tree of clusters: 147
leaves of at most 48 loads within 80 um, 32 buffers of at most 8 leaves
within 250 um, then 4 and 1. On the placement estimate, shift setup read
+215.3 ps at SS at ``u_head0/scan_en`` and hold +103.8 ps at FF. Only the
tree's buffers move, and the nets on and beside them are routed again.

The sign-off of the first tree (8 jobs) was stopped once its timing,
crossing, electrical and clock checks had ended. Shift-mode setup now
passed with every other timing item (``slack`` 30 of 30), ``crossings``
passed 11 of 11 with the new entry, and ``bench`` (16 of 16), ``equiv`` and
``gatesim`` (24 of 24) passed. Two checks failed::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 6 pins over; worst scan_enable_tree_1516197/A 0.5309 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 71.33 ps (at most 60), spare_clk_10_flop/CLK; 2 of 6063 pins over

The pins over the slew limit were inputs of the tree's second level, which
the third level drove with eight buffers to a net across the die. The
stage had also routed again the clock nets of the cells beside its
buffers, which the repair rounds leave alone, and one spare flop's leaf
came out slower. Above the second level each buffer now drives two
neighbours (BUFx24), and clock nets keep their wires unless they reach a
tree buffer (commit 191ea69). On the placement estimate, shift setup read
+181.8 ps at SS, hold +152.8 ps at FF, and no pin of the tree was over the
slew limit. On the first tree, the scan shift of the final database passed
all 34 chains in 226 s (its bad case failed on chain 5), and flat timing
passed.

4. Sign-off of the Top
======================

The stage with the two-neighbour tree (run top-enable-11, commit 191ea69)
took 2,227 s in one attempt: 210 buffers in seven levels, 665 nets routed
again, markers by pass 5,414 to 0. The finish stage read setup +38.3 ps
and hold +7.7 ps at FF. The sign-off of that layout (8 jobs, run
top-route-11 sign-off 3) failed one check::

    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 71.327 ps (at most 60), spare_clk_10_flop/CLK; 2 of 6063 pins over
          fail slew/shift/TT: 71.327 ps (at most 60), spare_clk_10_flop/CLK; 2 of 6063 pins over

The run ended ``SIGNOFF FAIL lre_top (not signed off): 28 passed; failed:
clocks``. Every other check passed, among them ``slack`` (30 of 30),
``electrical`` (13 of 13), ``crossings`` (11 of 11), ``bench`` (16 of 16),
``equiv``, ``gatesim`` (24 of 24), ``lvs``, ``ir``, ``mutants`` and ``drc``
(5,865 s). Its figures: setup +19.6 ps, hold +12.0 ps, 32,791 timed
endpoints, 4,084.1 um2 of top cells, 201.22 mW at the workload (an
estimate, on the SRAMs' typical-only view). They are recorded in
``runs/signoff.csv``. ``scan_en`` now
meets shift setup with +222.3 ps at SS at ``u_head2/scan_en``.

The clock slew miss is the same value as on the first tree, so it does not
come from the tree's stage. The tree stage places the clock buffer of each
group of free flops on the first flop of the group. ``free_clock_49``
stands beside a lockup latch at y = 13.2 um and clocks two spare flops up
to y = 99.4 um, 86 um away. The buffer is now placed at the centre of its
flops (commit e5bc16a), which needs the top to be built again from its
tree stage. That change is not yet laid out.

5. Revision B and Own Checks
============================

The revision B stage (run top-revb-5, 6 threads, 3,414 s) read the final
database of top-route-11 with its scan enable tree. It found every base
signal by function, passed every functional check on 1,024 patterns, and
wired 27 spare cells for change B (23 gates and 4 flops), against 30. It
added, removed, moved or resized no cell, made 23 nets, and routed 60 nets
again in three rounds with 0 markers.

A full sign-off of revision B could not end within the session, because
the top's own sign-off still held most of the cores. A partial run
(``--only`` of ``design``, ``structure``, ``crossings``, ``equiv``,
``placement``, ``electrical``, ``slack``, ``clocks`` and ``routing``, 6
jobs) ended ``SIGNOFF FAIL lre_top-revb: 8 passed; failed: clocks`` with the
lines below, and equivalence to the revision B RTL passed::

    PASS  equiv        6 of 6 items passed
    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    PASS  crossings    12 of 12 items passed
    FAIL  clocks       14 of 16 items passed
          fail slew/shift/TT: 71.327 ps (at most 60), spare_clk_10_flop/CLK; 2 of 6063 pins over

The clock miss is the base's (section 4). Revision B's bench, coverage,
mutants and gate-level runs were not run on this layout. They hold the
open mid-step case of the ordered grant, listed in ``signoff/pending``.

The project's own checks on these databases gave the results below. Each
bad case failed as it should.

====================== =========================================================
Check                  Result
====================== =========================================================
Scan shift, top final  34 chains, 0 mismatches (300 s); bad case fails on chain 5
Scan shift, top rev. B 34 chains, 0 mismatches (238 s); bad case fails on chain 33
Flat timing            pass, func and shift; func setup +19.6 ps at SS, hold
                       +3.5 ps at FF (inside a partition), crossing hold +9.5 ps
Floorplan, top         0 targets missed; bad case fails on a channel
Spare map              pass at both levels (see below); bad case fails
Layer comparison       all 14 base layers identical at both levels; bad case fails
IR budget              pass: 1.587% = partition 0.314% + top 1.273% (limit 3.0%,
                       estimates); bad case fails at 3.014%
====================== =========================================================

The spare map first failed at the top with 80 misses, "spare flop is on
no scan chain". Its trace of a chain stopped at the lockup latches that
the chains stage puts between clock leaves, so every spare flop behind one
read as off the chains, while the scan shift passed every chain. The trace
now passes a lockup latch from its D input, and the map passes: every unit
with a rule has each spare type within 15 um. The miss of release 1.0 at
``u_registers`` is gone, and its row is taken out of ``signoff/pending``.

6. Top Rebuilt from the Tree Stage
==================================

6.1 Free Clock Leaves
---------------------

The tree stage gives every leaf of the tree builder that clocks free flops
(flops behind no clock gate and in no spine stage) a buffer of its own,
which its balance then delays. The database of top-route-11 was read with
``scripts/clock_leaf_reach.tcl``, which lists for every net that drives
register clock pins the register farthest from its driver. Of its 656 such
nets, only free-flop leaves stood more than 43 um from a register: 86.1 um
(``free_clock_49``, the failing leaf), 52.7, 39.4 and 38.7 um. The stage
trees' leaves, which the stage groups within 25 um and drives from each
group's centre, reached at most 18.6 um, and the tree builder's own leaves
20.5 um, apart from one leaf of a single clock gate at 42.8 um.

The placement at the centre of the flops (commit e5bc16a) alone would have
left ``free_clock_49`` 44.8 um from its farthest flop, since its four flops
stand in one column 85.6 um high. The stage now splits the free flops of
each leaf into clusters in the way it groups the stage trees' sinks (bands
25 um apart along y, then spans of 25 um along x) and places each cluster's
buffer at the centre of its flops (commit f39b182). On the new tree stage's
database, the same read gives 657 nets; the farthest register of any free
leaf is 30.6 um from its buffer (``free_clock_24``), and the longest leaf is
the single clock gate's at 42.8 um.

6.2 Layout
----------

The top was built again from its tree stage by the flow of commit f39b182
(run top-route-12, 8 threads), on the partition views of head-route-7 and
the RTL of commit 0cc190e. The placement stage ran again (131.4 s)
because a comment in its script changed; it gave 17,772 top cells of
3,482.8 um2 and 80 spare clusters, the figures of top-route-11. The stages
are given below. Each repair round
reads the extraction of the layout before it.

============================== ============ ===============================================
Stage                          Time         Result
============================== ============ ===============================================
Tree, chains and clock tree    472 s        90 lockup latches; 1,737 hold cells (6 on a
                                            scan data pin); setup -116.9 ps before
                                            repair, -12.4 ps after, hold +16.4 ps
Route                          6,807.7 s    global route 12.93% usage, no overflow; at
                                            global route after repair setup -17.7 ps, hold
                                            -9.5 ps; markers by pass 5,536; 743; 477; 15;
                                            8; 8; 0
Repair, first round            3,965 s      extracted: setup -33.1 ps, hold -12.9 ps, 19
                                            slew pins over; 284 cells, 869 nets; the
                                            first route stopped on DRT-1231 at
                                            ``u_registers/g_shift[7].value[4]`` (SI) and
                                            the second, with that net's wires removed,
                                            ended with markers by pass 2,432; 60; 43; 2;
                                            2; 0
Repair, second round           1,817 s      setup -93.9 ps, hold +9.1 ps; 26 cells, 118
                                            nets, markers 396; 16; 2; 0
Repair, third round            1,820 s      setup -16.7 ps, hold +9.1 ps; 1 cell, 29
                                            nets, markers 7; 0
Clock gate stage               63.3 s       one ICGx1 (``u_store_buffer/u_out_gate``)
                                            given the SLVT master, setup -16.7 to +12.7
                                            ps, hold +9.1 ps
Scan enable stage              2,166 s      112 serial buffers removed, 210 tree buffers
                                            in 7 levels, 668 nets routed again, markers
                                            2,743; 141; 84; 3; 2; 2; 0
Finish and GDS                 about 150 s  setup +33.5 ps; hold +2.6 ps at FF and -9.2
                                            ps at SS (the flow's own extraction, both
                                            corners in one session)
============================== ============ ===============================================

The second round's setup of -93.9 ps was at
``u_collector/u_out_buffer/read_select[2]``, after the first round's
changes; that round's repair brought the design to -16.8 ps, where one
path to the store buffer's output clock gate stayed, which the clock gate
stage then mended. The tree stage's hold cells fell from 1,878
(top-cts-11) to 1,737; the aim of about 1,000 is still missed.

6.3 Sign-off of the Top
-----------------------

A ``make top-signoff`` at commit 6068988 (6 jobs) first ran the partition's
sign-off again, since the SRAM power view that both sign-offs read was
written anew in the fresh checkout. It ended ``SIGNOFF PASS lre_head: 28
passed``, with every figure in ``runs/signoff.csv`` equal to that of
head-route-7 sign-off 2. The top's sign-off (run top-route-12 sign-off)
then ended ``SIGNOFF PASS lre_top: 29 passed``, with ``drc`` passing in
6,930 s. Among its checks::

    PASS  crossings    11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed

Its figures, recorded in ``runs/signoff.csv``: setup +13.3 ps at SS in
func mode and +158.8 ps in shift mode, hold +14.9 ps at SS, +16.1 ps at TT
and +10.0 ps at FF, the worst register clock slew 27.5 ps at TT (limit 60
ps), clock skew 252.6 ps, 32,799 timed endpoints, 22,881 placed cells with
4,074.3 um2 of top cells, 201.24 mW at the workload and 1.273% of static
IR drop (both estimates, on the SRAMs' typical-only view), 0 DRC
violations.

6.4 Revision B
--------------

The revision B stage (run top-revb-6, 8 threads, 2,336 s) read the final
database of top-route-12. It found every base signal by function, passed
every functional check on 1,024 patterns, and wired the 27 spare cells of
LRE State Engine: Revision B RTL, section 4.3 (4 flops, 10 inverters, 1 NAND2, 1
NOR2 and 11 AO22 muxes), against 30. It added, removed, moved or resized
no cell, made 23 nets, and routed 60 nets again in two rounds with 0
markers. All 14 layers below M1 of its GDS compare as identical to the
base's, at both levels.

The partition's revision B sign-off of commit f8316c3 (head-revb-4 sign-off
3) was kept: none of its inputs has changed in content since, and its
netlist and report were given the checkout's dates so that make would not
run it again. The full sign-off of the top's revision B (6 jobs) ended::

    OPEN  coverage     1 of 2 items passed
    OPEN  gatesim      22 of 24 items passed
    OPEN  bench        15 of 16 items passed
    OPEN  mutants      0 of 1 items passed
    PASS  drc          3 of 3 items passed, 6778 s
    OPEN  levels       0 of 1 items passed
    SIGNOFF OPEN lre_top-revb (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels

Every open item is the listed mid-step case of the ordered grant, and the
level check is open because the partition's revision B is open on the same
listed rows. ``slack`` (30 of 30), ``clocks`` (16 of 16), ``electrical``,
``crossings`` (12 of 12), ``equiv``, ``frozen`` and ``lvs`` passed.

6.5 Own Checks
--------------

The project's own checks on these databases gave the results below. Each
bad case failed as it should.

====================== =========================================================
Check                  Result
====================== =========================================================
Scan shift, top final  34 chains, 0 mismatches (325 s); bad case fails on chain 5
Scan shift, top rev. B 34 chains, 0 mismatches (307 s); bad case fails on chain 33
Flat timing            func passes (setup +13.3 ps at SS, hold +3.5 ps at FF);
                       shift mode had not ended when this record was written (a
                       first run had started before the top's sign-off wrote the
                       outputs that it reads)
Floorplan, top         0 targets missed; bad case fails on a channel (17 um)
Spare map              pass at both levels (560 spare cells at the top); bad case
                       fails
Layer comparison       all 14 base layers identical at both levels; bad case fails
IR budget              pass: 1.587% = partition 0.314% + top 1.273% (limit 3.0%,
                       estimates); bad case fails at 3.014%
====================== =========================================================

7. Ordered Grant Started After a Core Reset
===========================================

7.1 Case and Cause
------------------

On revision B as mapped in top-revb-6, with tokens of 21 beats back to back
and every ready high, ``CTRL`` was written 0x1 and heads 0, 1, 2, 4, 5, 6
and 7 were sent a START token of slot 0. Their outputs left by round-robin,
which left the pointer at ``u_head0`` with nothing waiting. ``CTRL`` was
then written 0x3, and after more than 64 ``clk`` cycles head 3's token of
that step was sent, and then one token for each of heads 0 to 7. The
outputs left as 0 1 2 4 5 6 7, then 0 1 2 3 4 5 6 7, where this 3 was head
3's earlier result, and then nothing left: head 3's last result stayed in
its partition while the collector waited at ``u_head0``, which had no
token. This is the stalls run of the revision B bench, which the earlier
records list under ``signoff/pending``.

With the ordered grant in effect, the pointer is the only record of the
step. The core's copy of ``ORDERED`` could rise at any refresh, so the
ordered grant could start where some heads had had one more output
granted than the others. The collector's state there is the same as at a
step boundary, so those heads stayed one step ahead for as long as the
bit was set. The pointer reset of that patch did not help here, because
the pointer was already at ``u_head0``.

7.2 Mend
--------

The core's copy of ``ORDERED`` is now loaded with ``hold_ordered &&
(ordered_copy || !core_refreshed)`` on ``refresh_capture``, so it rises
only in the first refresh after a core reset, where the core holds no token
or result and the pointer is at ``u_head0``, and falls at any refresh. The
collector takes its ordered grant from that copy, and the pointer reset
(``ordered_active``, ``ordered_start``) is gone. A bit set anywhere else
leaves the grant round-robin until the next core reset. The rule is given
once, in LRE State Engine: Interface Specification, section 6.4, and the
design in LRE State Engine: Revision B RTL, section 3. The patch and the
top's revision B stage as they were before the mend are kept in
``eco/superseded/``.

The revision B bench gained the case of section 7.1, now with the outputs
expected by round-robin (0 1 2 4 5 6 7 3 0 1 2 4 5 6 7 3), followed by a
core reset with ``ORDERED`` set and two steps whose tokens go in the head
order 3, 0, 1, 2, 4, 5, 6, 7, which must leave as 0 to 7 twice. Every other
ordered grant case now writes ``ORDERED`` and pulses a core reset before it
checks the ordered grant, and where the bit is written without a core
reset (after a stall, after round-robin, after the bit was cleared, and
after the round-robin drain of a fabric reset) the bench checks that the
outputs leave by round-robin. Every check of order and every wait of the
earlier cases stays.

7.3 Results
-----------

============================================= =========================================================
Run                                           Result
============================================= =========================================================
``make eco-count``                            change A 8, change B 27 spare cells (3 flops, 13
                                              inverters, 2 NAND2, 8 AO22 muxes), limit 30
``make eco-bench``, current patches           12 of 12 bench runs pass (104 s), workload at 1,024.0
                                              cycles a token
``make eco-bench``, ordered grant patch of    9 of 12 pass (94 s): the stalls run holds head 3's
commit 8ebf868 with the new bench             output (1 output of slot 3.0 missing after 3,072 cycles)
                                              and sees the outputs out of order; the stalls, commands
                                              and fabric reset runs see 0 to 7 where ``ORDERED`` was
                                              written without a core reset, in place of 3 to 7, 0 to 2
``signoff run`` of the revision B bench,      design, bench (16 of 16, the pending rows of the
coverage and mutants (bench-only              mid-step case removed), coverage (3 of 3) and
configuration of ``make eco-bench``, 6 jobs,  mutants (2 of 2, 489 s) pass; the one surviving mutant
491 s)                                        is a partition clock gate's scan enable stuck at 0
                                              (``u_row_fifo``), which the bench, run with ``scan_en``
                                              low, cannot see; no test kills it
============================================= =========================================================

The top's revision B stage was run without routing, by
``scripts/eco_revb_dry_run.sh``, on the clock tree stage's database of the
rebuilt top (section 7.4). It found every base signal, passed its six
functional checks and took 23 spare cells (3 flops, 8 inverters, 2 NAND2,
1 NOR2 and 9 AO22 muxes), each within 16.7 µm of its place. The check of
the core copy's next value first passed a copy built without the
``core_refreshed`` term as well, because ``refresh_capture`` was 1 in only
11 of its 1,024 patterns. ``refresh_capture`` and ``hold_load`` now get
random patterns of their own in the checks, and that wrong mapping, given
to the same script as a sed expression, fails the check and stops the
stage.

Sections 7.4 to 7.6 give the rebuild of both levels, which the empty
build folder of the machine made necessary, and the mapping and sign-off
of both levels with this patch.

7.4 Rebuild
-----------

The build folder was empty at the start, and the partition and the top
were rebuilt from committed files by ``make head-views THREADS=8`` and
``make top-final THREADS=8`` (runs head-route-8, top-cts-13 and
top-route-13, flow and RTL of commit 8ebf868). Their layout stage inputs
equal those of head-route-7 and top-route-12 in content; only the
partition's shift constraints, which its views copy and sign-off reads,
differ from commit 60f1f6d. The top's synthesis, which needs no view of
the partition, was run ahead of it by ``make top-synth THREADS=4`` (26.8
s). The runs repeat the earlier ones at the same thread count on a faster
machine:

=============================== ================== ==================
Figure                          head-route-7       head-route-8
=============================== ================== ==================
Markers after the first pass    14,402             14,402
Markers after detailed route    0                  0
Repair on the routed layout     2 attempts         2 attempts (909 s)
                                (DRT-1231)         (DRT-1231, same net)
Cells                           36,954             36,954
Setup at SS, finish             +53.2 ps           +53.2 ps
Hold at FF, finish              +3.5 ps            +3.5 ps
Global and detailed route       8,063.3 s          3,873.6 s
=============================== ================== ==================

=============================== ================== ==================
Figure                          top-route-12       top-route-13
=============================== ================== ==================
Lockup latches                  90                 90
Hold cells, clock tree stage    1,737              1,737
Setup at SS, clock tree stage   -12.4 ps           -12.4 ps
Hold at FF, clock tree stage    +16.4 ps           +16.4 ps
Tree, chains and clock tree     472 s              280 s
Global route usage, overflow    12.93%, 0          12.93%, 0
Markers by pass, route          5,536; 743; 477;   5,536; 743; 477;
                                15; 8; 8; 0        15; 8; 8; 0
Setup, hold at global route     -17.7, -9.5 ps     -17.7, -9.5 ps
Route                           6,807.7 s          3,180.2 s
Repair, first round             setup -33.1, hold  the same; 2 attempts
                                -12.9 ps; 284      (DRT-1231 at the same
                                cells, 869 nets;   SI pin), 1,690 s
                                2 attempts
Repair, second and third        setup -93.9 and    the same (782 s and
rounds                          -16.7 ps; 26 and   747 s)
                                1 cells
Clock gate stage                one SLVT swap      the same (33.4 s)
Scan enable stage               210 buffers in 7   the same (927 s)
                                levels, 668 nets
Finish, flow extraction         setup +33.5 ps,    setup +33.5 ps,
                                hold +2.6 ps (FF)  hold +2.6 ps (FF)
=============================== ================== ==================

Every stage of both levels gave the figures of the earlier runs, so the
base sign-off of top-route-12 (SIGNOFF PASS lre_top: 29 passed, commit
6068988) and of head-route-7 are taken to stand for these layouts; the
databases themselves were not compared with the earlier ones, which no
longer exist.

The base sign-offs were then run on the rebuilt layouts as well, at commit
3633f86. The partition's (head-route-8 sign-off, 6 jobs, 782 s) ended
``SIGNOFF PASS lre_head: 28 passed``, and its ``--record`` left every
figure of ``runs/signoff.csv`` as it was. The top's first run
(top-route-13 sign-off 1, 8 jobs, 2,533 s) was started beside the
partition's, before that had written its report, and ended ``SIGNOFF FAIL
lre_top (not signed off): 28 passed; failed: levels``: the level check
found no run of the partition that had judged its GDS (``lre_head: no run
of its own has judged this GDS``), and the power check, for the same
reason, counted the partitions at their Liberty power alone (5.77 mW in
place of 201.24 mW). Every other check passed, with setup +13.3 ps at SS,
hold +10.0 ps at FF and 32,799 timed endpoints, the figures of
top-route-12. Its changed power figure was not kept in
``runs/signoff.csv``, and the top's sign-off was started again once the
partition's report existed (top-route-13 sign-off 2, commit 946f448, 12
jobs, 1,790 s). It ended ``SIGNOFF PASS lre_top: 29 passed``, DRC on 576
of 2,880 windows included, and its ``--record`` left every figure of
``runs/signoff.csv`` as top-route-12 had written it (setup +13.3 ps, hold
+10.0 ps, 32,799 timed endpoints, 201.24 mW).

7.5 Partition Revision B
------------------------

The partition's revision B stage (run head-revb-5, commit c54528a, 4
threads, 692.8 s) wired change A into the rebuilt final database with 8
spare cells, added, moved or resized no cell, and routed 21 nets again in
one round with 0 markers. Its sign-off (commit ca8fdf7, 4 jobs, 1,408 s),
whose bench and gate-level runs go through the revision B top with the
mended ordered grant, ended::

    PASS  bench        15 of 15 items passed, 826 s
    PASS  gatesim      24 of 24 items passed, 1234 s
    PASS  coverage     3 of 3 items passed, 681 s
    PASS  mutants      2 of 2 items passed, 1342 s
    PASS  drc          3 of 3 items passed, 1290 s
    SIGNOFF PASS lre_head-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup reads +53.2 ps at SS and hold +3.5 ps at FF, with 44,439 timed
endpoints, 24.44 mW at the workload and the other figures of
``runs/signoff.csv`` unchanged by its ``--record``. The one surviving
mutant is the argued-equivalent one of the partition (the clock into one
``v`` buffer beat's clock gate inverted).

7.6 Top Revision B
------------------

The top's revision B stage (run top-revb-7, commit c7caf0f, 8 threads,
516.6 s) read the final database of top-route-13. It found every base
signal by function, passed its six functional checks on 1,024 patterns,
and wired 23 spare cells for change B (3 flops, 8 inverters, 2 NAND2, 1
NOR2 and 9 AO22 muxes), against 30, each within 16.7 µm of its place. It
added, removed, moved or resized no cell, made 20 nets, and routed 49 nets
again in one round with 0 markers. The project's own checks on it:

====================== =========================================================
Check                  Result
====================== =========================================================
Layer comparison       all 14 base layers identical at both levels (top: 53.8
                       um2 of change on M1 and up, 272 s for both levels)
Spare map              pass at both levels (560 spare cells at the top; the map
                       in ``runs/spare_map_lre_top.rst`` marks the 23 in use)
Scan shift, top rev. B 34 chains, 0 mismatches (91 s)
====================== =========================================================

The full sign-off of the top's revision B (top-revb-7 sign-off, commit
c7caf0f, 8 jobs, 2,575 s) ended::

    PASS  bench        16 of 16 items passed, 459 s
    PASS  gatesim      24 of 24 items passed, 586 s
    PASS  coverage     3 of 3 items passed, 484 s
    PASS  mutants      2 of 2 items passed, 1225 s
    PASS  drc          3 of 3 items passed, 2568 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS lre_top-revb: 30 passed; not applicable: antenna, rebuilt, faults, record

``slack`` (30 of 30), ``clocks`` (16 of 16), ``electrical``, ``crossings``
(12 of 12), ``equiv``, ``rtl``, ``frozen`` and ``lvs`` passed. Setup reads
+13.3 ps at SS and hold +10.0 ps at FF, with 32,805 timed endpoints,
14,932 synthesized cells, 4,074.3 µm² of top cells and 201.26 mW at the
workload (an estimate, on the SRAMs' typical-only view); the figures are
in ``runs/signoff.csv``. The goals count 50 nets rerouted, where the stage
reports 49. The level check reads the partition's revision B verdict of
section 7.5. The DRC deck ran on 576 of the die's 2,880 windows, as in the
earlier top sign-offs.
