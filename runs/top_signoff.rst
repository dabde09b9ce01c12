===============================================
Top on the Partition's Final Views: top-route-6
===============================================

1. Scope
========

This record covers the top's build from placement to sign-off on the
partition's final views (head-route-4 repaired), in one build folder at
commits 008e8ac to 24797a1. Earlier top runs used views of earlier
partition builds or an abstract from the partition's grid database. Each
stage ran with ``make`` on 10 threads (the repair stage and what follows on
12), and the figures are the stages' own reports unless sign-off is named.

2. Placement and Scan Chains (top-place-5)
===========================================

With the final views in place of the grid abstract, the floorplan, scan
and placement stages ran again (31 s, 2 s and 274 s). The placement report
gives 17,971 top cells (3,498.2 um2), setup +32.2 ps at SS with ideal
clocks and placement parasitics, and 80 spare clusters of 560 cells, 2.11%
of the top's cell area, every unit within 8.4 um of a cluster.

The chains stage stopped at first: its order by location ended the clk
chain on a synchronizer's first stage, which its own check refuses. The
stage now moves the nearest flop before the end that is not a first stage
to the end of the chain (commit 008e8ac); the clk chain ends on
``u_crossing/guard[1]``. The two chains hold 5,666 (clk) and 311 (hclk)
flops with about 12,071 um of chain wire. The scan shift simulation of the
chains database (``make scan-shift-top``) passed, 0 mismatches in both
chains over 11,348 shift cycles, and its bad case (chain 33 cut at position
155) failed as it must.

3. Clock Tree (top-cts-6)
=========================

The tree stage took 656 s. Spine stage gaps (how far a stage's registers
come before its partitions' registers):

================= ====== ============ ============
Stage             Flops  Gap, SS (ps) Gap, FF (ps)
================= ====== ============ ============
u_spine_head05    274    +16.9        +46.1
u_spine_head16    274    -16.4        +33.4
u_spine_head27    274    +3.1         +44.4
u_spine_head3     267    -21.8        +29.6
u_spine_head4     267    -6.4         +44.0
u_spine_left      302    -11.6        +50.8
u_spine_right     274    -3.8         +56.2
================= ====== ============ ============

The column's registers come 11.0 ps before the partitions' at SS and 70.5
ps before at FF (mean arrivals 743.2 and 754.2 ps at SS, 395.1 and 465.6 ps
at FF). Before repair the stage read -92.4 ps of setup at SS and -181.5 ps
of hold at FF; hold was worst on scan inputs of spine stage flops, where
the chains pass between stages and column registers of different clock
arrival. After repair: setup +24.2 ps, hold +16.9 ps, with 4,593 hold
buffers inserted in three passes (129 on input paths, 4,060 on the other
paths, nearly all scan inputs, and 404 between registers). The database
holds 25,764 cells (4,336.2 um2, SLVT 6.1% of cell area) against 18,732
placed.

4. Routing (top-route-6)
========================

The routing stage took 5,381 s on 10 threads, of which 4,137 s were
detailed routing. Global route: 10.16% usage and no overflow, setup -3.5 ps
and hold +0.9 ps before its repair, +2.9 ps and -8.4 ps after it (hold
repair there leaves out the scan inputs and ports). Detailed route: 9,159
markers after the first pass, 1,491, 1,199, then 27 and 0; the stage ended
with 0 markers. The routed database holds 26,369 cells (4,402.3 um2, SLVT
6.0%), 5,135 of them hold buffers.

5. Repair on the Routed Layout (top-eco-6)
==========================================

Extracted (``eco_extract.tcl``, 52 s): setup +13.4 ps at SS, hold +0.5 ps at
FF, and slew over the 320 ps limit on long wire repeaters, worst
``wire9128/A`` at 664.8 ps. The repair stage inserted 215 buffers on 129
nets and resized 9 cells for slew and long wires, and 8 hold buffers; with
their neighbours in the same row, 232 changed cells touched 630 nets, whose
wires were removed.

Its first detailed route stopped in the third pass with DRT-1231 on three
pins of nets that were neither changed nor beside a changed cell:

::

  [ERROR DRT-1231] Pin u_collector/u_store_buffer/g_entry\[5\].data\[36\]$_DFF_P_/SI does not have access point
  [ERROR DRT-1231] Pin u_collector/u_out_buffer/g_entry\[0\].data\[67\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_collector/u_out_buffer/g_entry\[6\].data\[114\]$_DFF_P_/SI does not have access point

The retry loop of the stage took only the first pin's net, so each further
pin would have cost another full detailed route of about 45 minutes. The
run was stopped, and both repair stages now remove the wires of every net
that the router names before they route again (commit 24797a1). The stage
was then run again from the extraction (12 threads).

The second run repeated the same repair (232 changed cells, 630 nets) and
stopped on the same three pins after its third pass. Its retry removed the
wires of all three nets (``net5504``, ``net3041``, which is a ``scan_en``
branch, and ``u_collector/u_out_buffer/_0165_``) and routed again from
9,922 markers in its first pass, more than the 2,926 of the first attempt,
so the failed route had left far more than the touched nets to reroute.
It fell to 1,983, 1,710, 717 and 513 markers, then held between 420 and
381 from about its twelfth pass on, and was still at 381 after its
thirtieth. The stage was still running when this record was written; with
markers left it writes its database and report, and the sign-off that
follows it cannot pass DRC. No sign-off of the top was run on the current
RTL in this build.

The causes left to find are where the 381 markers lie (the stage's
``eco_drc.rpt``) and why a failed detailed route leaves the design to be
rerouted broadly. The next attempt is to write the database before the
first detailed route and, on DRT-1231, to restart from it with those nets'
wires removed, as well as from a wider neighbourhood of the changed cells
(adjacent rows), so that the retry starts from the routed base.

6. Sign-Off of top-eco-6
========================

The repair stage ended after 6,725 s with 381 markers (327 metal spacing,
13 shorts, 18 rechecks and end-of-line and cut rules), nearly all on M1
and M2 between the VDD and VSS rails and gated clock root nets
(``clknet_0_*`` of the collector's entries and the distributor's bus
clock), which carry the tree's double-spacing rule. Of the about 15 root
nets named in the markers, only 3 were among the 630 nets that the stage
removed (a count of the stage's net selection on the repaired database,
which also showed 27 clock nets taken only as neighbours' nets). The others
were rerouted by the retry after DRT-1231, which began from 9,922 markers:
the failed first route had left far more of the layout to route than the
touched nets. The next attempt is to write the database before the first
detailed route and restart from it on DRT-1231, so that the retry routes
only the touched nets and those the router names. The finish stage (98 s)
and the GDS followed, and the recorded sign-off ran on 8 jobs (``make
top-signoff``) with the pending list of commit 8d1d1e2.

The sign-off ended:

::

  SIGNOFF FAIL lre_top (not signed off): 25 passed; failed: gatesim, clocks,
  record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

  PASS  structure, crossings, design, equiv, placement, parasitics, corners,
        grid, bench (16 of 16), constrained, exceptions, sdc, coverage,
        macros, rtl, power, routing, mutants, ir, lvs, drc, levels, goals
  OPEN  electrical   7 of 13: slew at SS on 25 pins, worst wire9669/A 790.7 ps
  OPEN  slack        26 of 30: hold only
  FAIL  clocks       16 of 17: the one fail is the pending row for clock slew,
        which no longer fails
  FAIL  gatesim      24 of 25: the one fail is the pending row for gate-level
        simulation, which no longer fails
  FAIL  record       0 of 1: the one fail is the pending row for the record

The three fails are pending rows under which nothing fails any more; they
are removed from ``signoff/pending``. The DRC check (5,796 s) ran its deck
on 576 of the die's 2,880 windows and passed; the router's 381 markers of
the repair stage are its own checker's and do not count there, and the
sign-off reads 0 router violations from the database. Figures
(``runs/signoff.csv``, rows ``lre_top``): 15,013 cells at synthesis by the
sign-off's count, 26,592 placed, cell area 4,415.7 um2, utilization 64.2%,
wire 446,437 um; clock latency 676.1 ps, skew 172.4 ps, slew 37.9 ps at SS;
power 207.05 mW, of which 201.38 mW are the eight partitions at their own
run's figure (estimate); static IR drop 1.311% (estimate), and with the
partition's 0.364% 1.675% against 3% (``make ir-budget``, whose bad case
fails).

Timing at sign-off (worst slack of the paths in each report, ps):

====== ====== ====== ======
Mode   Corner Setup  Hold
====== ====== ====== ======
func   SS     +2.0   +13.7
func   TT     +112.8 +11.1
func   FF     +181.7 -5.7
shift  SS     +181.5 -85.3
shift  TT     +357.8 -65.6
shift  FF     +459.1 -47.2
====== ====== ====== ======

Setup passes at every corner in both modes. The func hold miss is one
spine path, ``u_distributor/rx_data[30]`` to ``u_spine_left/rx_data_out[30]``.
The shift misses are the path from ``scan_in[32]`` through its input buffer
to ``u_reset/u_core_sync/stage1``, the first flop of chain 32: the port's
input delay counts from the reference pin of the shift SDC, a spine stage
register clocked at 629 ps, while that flop is clocked at 726 ps at SS. The
repair stages repair hold with the func SDC and ``scan_en`` free, so they
never see that budget. The fix is a hold repair of the scan input ports
against the shift SDC, or delay cells behind each scan input buffer in the
chains stage.

The gate-level simulation of the top passed all 24 runs on the qualified
partition assertions, which closes the failing case of finding 5. The clock
slew of the spine stages passes at every corner.

7. Flat Timing
==============

``make flat-timing`` (4 threads) read both levels' sign-off netlists and
SPEF, 396,936 leaf cells:

====== ====== ========= ======== =============== ==============
Mode   Corner Setup     Hold     Across levels,  Across levels,
                                 setup           hold
====== ====== ========= ======== =============== ==============
func   SS     +2.0      +13.7    +212.8          +33.1
func   FF     +181.7    -5.7     +566.8          +18.0
shift  SS     +181.5    -85.3    +1,673.0        +33.1
shift  FF     +459.1    -47.2    +2,157.1        +18.0
====== ====== ========= ======== =============== ==============

Across the partition pins, the pipelined spine and the stage clocks leave
212.8 ps of setup at SS and 18.0 ps of hold at FF, against -444.4 ps of
setup before the spine was pipelined (finding F1). The flat hold miss is
the top's own spine path above, and in shift the ``scan_in[32]`` path of
section 6. The bad case (``make flat-timing-bad``: the func SDC with a 700
ps clock) failed at SS as it must.
