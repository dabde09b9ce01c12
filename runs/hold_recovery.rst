=========================================
LRE Run Record: Hold Cell Recovery
=========================================

1. Scope
========

About a fifth of every routed netlist of release 1.0 was hold cells: 8,664
of the partition's 46,285 cells (head-route-5) and 5,960 of the top's 26,733
(release-top-vt). This record gives their cause and the fix at each level,
judged at the clock tree stage, and the routed runs that followed. The RTL
is unchanged.

2. Partition Scan Paths
=======================

2.1 Cause
---------

In release 1.0 the chains were stitched by location before the clock tree,
and every path was repaired to 20 ps beyond the 10 ps hold uncertainty (25
ps between registers). The profile below gives the hold slack of the 8,621
scan inputs (SI) at the tree stage before any hold repair, for the chain
order of release 1.0 and for the chains stitched along the clock leaves
(section 2.2). It was read on the tree of run head-route-6 (commit ee82675),
with ``report_hold_profile`` of ``flow/common/hold_profile.tcl``. Slack is
the worst of SS and FF.

================== ================== ==================
SI hold slack      Location order     Leaf order
================== ================== ==================
below 0 ps         2,774              235
0 to 6 ps          2,042              276
6 to 12 ps         1,161              189
12 to 20 ps        2,361              7,004
20 to 30 ps        272                875
30 ps and more     11                 42
worst              -38.5 ps           -35.3 ps
================== ================== ==================

With either order nearly every scan path lies under 20 ps, so the margin of
release 1.0 gave almost every one a hold cell. A path between two flops of
one leaf keeps about 14 ps. The worst path at the tree stage, below, runs
between two leaves: its launch flop sits behind the ring's clock gate and is
clocked 47.8 ps before the capture flop, a free flop of the register tree.

::

   29.5  183.5 v g_lane[3].u_output/ring[158]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.1  183.6 v g_lane[3].u_output/product[21]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
         183.6   data arrival time
   ...
    0.8  201.8 ^ g_lane[3].u_output/product[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   10.0  211.8   clock uncertainty
    0.0  211.8   clock reconvergence pessimism
    5.2  217.0   library hold time
        -33.4   slack (VIOLATED)

In the location order 2,774 scan paths started below zero, because
neighbouring flops often hang on different leaves. In the leaf order 235
do, at the 811 places where a chain changes leaf.

2.2 Fix
-------

The clock tree is built first (``flow/lre_head/tree.tcl``), and the chains
are stitched after it (``flow/lre_head/chains.tcl``). The 814 leaves are
cut into four columns of equal flop count, and each chain takes the flops
of one leaf in a row, down the left half of its column and up the right.
Timing is then repaired (``flow/lre_head/cts.tcl``) with the margins of the
LRE State Engine Specification, section 9.3: 6 ps on every path and 12 ps
on the paths from and to the partition's pins, in place of 20 and 25 ps.
The chain wire grows from 12,952 to 35,506 µm, because a leaf's flops spread
wider than the four-row bands of the location order.

2.3 Clock tree stage
--------------------

The tree stage of head-route-6 is compared below with that of release 1.0
(head-route-4, LRE Run Record: Partition Rebuild, head-route-4, section 2,
whose flow head-route-5 repeated).

=============================== ============ ============
Figure                          head-route-4 head-route-6
=============================== ============ ============
Hold cells inserted             8,601        693
Cells after the stage           46,113       36,860
Setup at SS (ps)                +1.1         +61.6
Hold at FF, every path (ps)     +24.9        +6.0
Hold at FF, pin paths (ps)      \-           +12.2
Stage time                      259 s        193 s
=============================== ============ ============

Hold cells are counted as every cell named ``hold`` and a number, at any
level of the hierarchy. The stage's own figure (678) counts only those at
the top level. The hold figures are those each stage repaired to: 20 ps beyond the
uncertainty in head-route-4, and 6 ps (12 ps on pin paths) in head-route-6.
The stage time of head-route-6 is the sum of its tree, chain and repair
sessions (71.4, 31.7 and 89.6 s at 8 threads).

2.4 Routing and extraction
--------------------------

The routing stage of head-route-6 repaired hold at global route with the
same margins and added 93 cells (36,953). Global route used 26.74% of the
tracks with no overflow, and setup read +50.7 ps after its repair. The
detailed route ended with 0 markers after 8,164.8 s at 8 threads, against
5,236 s for release 1.0 on a machine on which synthesis took 93 s against
154 s here. Its first pass left 14,402 markers. The routed wire is 341,453
µm against 325,706 µm in release 1.0, while the chains' own estimated
length grew by about 22,500 µm.

The extraction of the routed layout, in the repair stage's own session,
read +53.2 ps of setup and +3.6 ps of hold at FF. No path was under the
repair stage's 2 ps margin, so that stage resized one SRAM data buffer for
slew and inserted no hold cell. The change of each endpoint's FF hold slack
from the tree stage's estimate to this extraction is given below
(``scripts/hold_compare.tcl``; negative is worse). It includes the routing
stage's own repairs.

======== ======= ======== ======== ======== ======== ========
Pins     Count   Min      0.1%     1%       Median   Max
======== ======= ======== ======== ======== ======== ========
SI       8,621   -20.7    -11.2    -5.3     -0.1     +49.0
D        8,468   -27.6    -22.4    -15.0    -0.1     +48.7
Outputs  138     -12.5    -12.5    -4.9     -0.3     +6.1
======== ======= ======== ======== ======== ======== ========

The internal margin of 6 ps covers 99% of the scan inputs. The larger drops
fall on paths with slack to spare, since the worst extracted endpoint keeps
3.6 ps. The routing stage's second repair at the global route estimate
caught the rest.

2.5 Repair on the routed layout
-------------------------------

The repair stage took the clock tree's non-default rule off 129 nets before
its route, as the top's does. Its route still stopped on a pin without an
access point, this time on an untouched scan enable net::

  [ERROR DRT-1231] Pin u_row_fifo/g_buffer\[0\].g_beat\[14\].group\[39\]$_DFF_P_/SE does not have access point

The stage listed that net and routed again from its database with the net's
wires removed, and the second attempt ended with 0 markers. The stage took
1,797 s in the two attempts, against 7,661 s in three for release 1.0. The
rule was therefore not the cause at the partition, and the retry stays.

2.6 Final figures
-----------------

The finish stage of head-route-6 read the figures below, against those of
head-route-5 repaired (release 1.0).

=============================== ============ ============
Figure                          head-route-5 head-route-6
=============================== ============ ============
Cells in the layout             46,285       36,954
Hold cells                      8,664        774
Setup at SS, extracted (ps)     +12.0        +53.2
Hold at FF, extracted (ps)      +12.5        +3.5
Detailed route (s)              5,236        8,165
Repair on the routed layout (s) 7,661        1,797
=============================== ============ ============

3. Top Scan Paths
=================

The top's chains are stitched after its clock tree, depth first along it,
with a lockup latch where a step between leaves has less than 12 ps of hold
slack. The cause, the trials and the paths that still need delay are given
in the record Top Scan Chains along the Clock Tree, which was judged on
trial partition views written from the partition's clock tree database. The
same flow was then run to its tree stage on the views of the routed
head-route-6 (run top-cts-9, commit 0524baa). The figures are compared below.

=============================== ================= ================= ============
Figure                          top-scan-order-0  top-scan-order-3  top-cts-9
=============================== ================= ================= ============
Partition views                 trial             trial             head-route-6
Hold cells                      6,154             2,049             2,159
Hold cells on scan data pins    3,689             9                 9
Lockup latches                  0                 79                81
Cells                           26,347            22,342            22,448
Setup at SS (ps)                -6.6              -17.0             +10.4
Hold at FF (ps)                 +16.3             +19.2             +19.4
=============================== ================= ================= ============

The aim of about 1,000 hold cells is not reached. The cells left lie on the
input ports (``state_load_data`` and ``tok_data``, whose minimum input delay
of 0 ps counts from the mean clock arrival) and on register paths between
the column's tree and the spine stages' trees, which share only the ``clk``
port and so earn no common-path credit. The chain order cannot change
either.

The routing stage of the same build (top-route-9) then read the figures
below at global route, with no overflow. It tied the ten constant ``hrdata``
bits beside their pins (section 4.1). Its detailed route was stopped in its
first pass, so that the machine was free for the partition's revision B and
CI, and the top was not routed or signed off.

=============================== ============== ==============
Global route                    Before repair  After repair
=============================== ============== ==============
Usage                           13.39%         13.38%
Setup at SS (ps)                +8.6           -1.1
Hold at FF (ps)                 -6.0           +18.3
=============================== ============== ==============

The hold figure after repair leaves out the scan inputs and the input
ports, whose exceptions the stage's session keeps.

4. Other Findings of Release 1.0
================================

4.1 Top spare map
-----------------

The spare map of release 1.0 missed at ``u_registers`` because the routing
stage moved the buffer and tie cell of each of the ten constant ``hrdata``
bits 400 µm to their pins at the left edge. The stage now drives such a port
from a new tie cell of the same value beside its pin and removes the
register block's buffer and tie, which then drive nothing. A scratch
session ran that part of the stage on the placed top of a trial build: it
tied the ten ports, and every ``u_registers`` cell left of x = 300 µm was a
placement repeater (``u_registers/wire3130`` and the like), which the spare
map leaves out. The map has not yet been read on a routed top, so its row
stays in ``signoff/pending``.

4.2 Port budgets in the repair sessions
---------------------------------------

The flow's repair sessions load both corners, and ``at_mean_arrival`` then
takes one reference register for both, where sign-off takes the register
nearest each corner's own mean. The top's SDCs now move each budget by the
chosen register's distance from the mean at the corner that judges it (the
``-max`` budgets at slow, the ``-min`` budgets at fast), and every offset is
zero with one corner loaded. The offsets read -0.7 ps at SS and +1.1 ps at
FF on ``clk``, and -2.5 and +2.3 ps on ``hclk``, on a trial tree of the top.
On the partition's tree (head-route-6) they read 0.0 and -0.1 ps, so the
partition's SDC is unchanged. No repair round of the top has run with it yet.

5. Build Time
=============

The partition's stage times of head-route-6 at 8 threads are given below.
The build began from an empty folder. The repair stage after the tree ran
three times while it was brought up (a command that this OpenROAD lacks,
then a session stopped when ``unset_path_exceptions`` took 43 GB), and only
the last run is given.

============================== =========
Stage                          Time
============================== =========
Synthesis                      154.5 s
Floorplan, scan, grid          112.7 s
Placement                      373.1 s
Tree, chains, repair           192.7 s
Global and detailed route      8,164.8 s
Extraction                     36.5 s
Repair on the routed layout    1,797 s
Finish, GDS and views          305 s
Sign-off (6 jobs)              1,469 s
============================== =========

The partition reached its views in about 3.1 hours. On the release 1.0
machine the same route took 5,236 s. A global route trial on the tree
stage's database with layer adjustments of 0.5 on M2, 0.4 on M3 and 0.2 on
M4 to M6 (0.25 on all in the flow) left 11,425 markers after the first
pass of the detailed route against 14,402, with 131 mm of M3 against 162
mm and 81 mm of M5 against 51 mm, and its global route read 29.64% usage
with no overflow. It was stopped in its second pass and has not been
carried into the flow.

6. Revision B of the Partition
==============================

The partition's revision B stage ran on the routed base of head-route-6
(run head-revb-3). It found its spares by query as before and used 8 gates
for the saturation change, with 8 new nets and 21 nets rerouted, 0 router
and 0 checker markers, in 1,571 s at 4 threads. The layer comparison with
the base found all 14 base layers identical and 2.667 µm² of difference on
M1 and up, and the spare map passed on the base (1,064 spare cells). Its
sign-off read the same timing as the base (setup +53.2 ps, hold +3.5 ps at
FF in both modes)::

  SIGNOFF PASS lre_head-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
