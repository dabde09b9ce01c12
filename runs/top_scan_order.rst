======================================
Top Scan Chains along the Clock Tree
======================================

1. Runs
=======

The top was built to its clock tree stage five times in a build folder of
its own, once with the flow of commit 6b45143 (top-scan-order-0), three
times with the working changes that became commit 04d6b60
(top-scan-order-1 to top-scan-order-3), and once with one more change to
the tree stage (top-scan-order-4, section 5). Each run read the same partition
views, written from the partition's clock tree database with the placement
estimate in place of extracted wires, one session a corner. Those views
give the partition an internal latency of 294.0 ps at SS and 184.0 ps at FF.
They serve to compare the runs with each other and not for sign-off, so
every figure below is a tree stage figure on trial views. Nothing was
routed.

2. Cause
========

The baseline's repair inserted 6,154 hold cells (1,549 BUFx2 and 4,605
HB4xp67). Of these, 3,262 drive only scan inputs, 2,465 only other pins
and 427 both. The repair log reads::

    [INFO RSZ-0046] Found 3839 endpoints with hold violations.
        0 |  0 |    0 |  0 | +0.0% | -167.673 | -58525.289 | u_spine_head16/rx_data_out[68]$_DFF_P_/SI
    final |  1 | 4186 |  0 | +0.2% |   12.003 |      0.000 | u_spine_head27/rx_data_out[93]$_DFF_P_/SI

The chains were stitched by location before the tree was built, in bands
of four rows. A band runs across the spine stages, the column's clock gate
groups and the free flops of many leaves, so most steps of a chain go from
one clock group to another. Before repair, 3,289 of the 5,977 scan inputs
had less than 12 ps of hold slack. The table below sorts them by where the
step lies in the tree.

================================= ======== ========= ===========
Step                              Under 12 Under 0   Worst (ps)
================================= ======== ========= ===========
Between clock groups              3,135    1,772     -167.7
Between leaves of one group       151      0         +0.2
Within one leaf                   1        0         +11.4
================================= ======== ========= ===========

The worst step at FF runs from a flop of ``u_spine_right`` to one of
``u_spine_left`` behind that stage's clock gate, two trees that share only
the trunk down to ``head_clock_hub``::

    322.5 ^ u_spine_right/beat_last$_SDFF_PN0_/CLK
    359.8 v u_spine_left/rx_data_out[44]$_DFF_P_/SI
    459.8 ^ u_spine_left/rx_data_out[44]$_DFF_P_/CLK
     10.0   clock uncertainty
    -12.9   clock reconvergence pessimism
      5.6   library hold time
   -102.6   slack (VIOLATED)

Within one leaf a step has about 37 ps of clock to QN against 5.6 ps of
hold and 10 ps of uncertainty, so it needs no delay. The hold cells on
scan inputs were therefore the cost of the order, not of the tree.

3. Fix
======

The tree part of the tree stage is now a stage of its own
(``flow/lre_top/tree.tcl``), and the chains are stitched on the built tree
(``flow/lre_top/chains.tcl``) before the repair (``flow/lre_top/cts.tcl``).
Each chain visits the clock tree depth first, so that it leaves a branch
only once every flop below it is stitched. At each node the branches come
in order of falling clock arrival at FF, so that a step between two of them
is captured no later than it is launched, and the node's own flops follow,
nearest first. A step between two leaves with less than 12 ps of hold slack,
the repair margin of scan paths, gets a lockup latch. It is a DLLx1
(transparent while the clock is low) on the leaf net of the launching flop,
placed beside it, so the next flop takes the data half a cycle later. A
lockup adds no shift cycle. No lockup follows a synchronizer's first
stage, which the latch would read in functional mode, so a leaf's run of
flops does not end on one. The chains keep their ports, their count and
the rule that no chain ends on a synchronizer's first stage.

The repair's register pass (20 ps) had left only the scan inputs to the scan
pass, so it repaired the lockups' data inputs (about 16 ps, on the same
leaf as their flop) to 20 ps with 65 hold cells. That pass, here and at
global route, now leaves every scan data pin (SI and lockup D) to the scan
pass.

The tree stage had also counted scan neighbours as spine registers, since
its walk from the branch stages follows SI. With the chains stitched after
the tree it finds the 319 true spine registers, where it found 429 before,
and the spine balance moved by 1.7 ps.

4. Results
==========

The trials are given below, with hold cells counted in each database.

===================== ========= ======== ========= ========== ========== =========
Run                   Lockups   Hold     On scan   Setup (ps) Hold (ps)  Chain
                                cells    pins                            wire (um)
===================== ========= ======== ========= ========== ========== =========
top-scan-order-0      0         6,154    3,689     -6.6       +16.3      12,071
top-scan-order-1      212       2,738    206       -33.8      +19.2      20,153
top-scan-order-2      79        2,114    78        -17.0      +18.3      26,882
top-scan-order-3      79        2,049    9         -17.0      +19.2      26,882
===================== ========= ======== ========= ========== ========== =========

top-scan-order-1 took the nearest flop or branch at each node, and 126 of
its 212 lockups lay between sibling leaves at 5 to 12 ps.
top-scan-order-2 ordered the branches by arrival, and top-scan-order-3 is
commit 04d6b60. Commit 25b947a then moved the one lockup that followed a
first stage (``u_crossing/u_core_reset_sync/stage1``), and its rerun gave
the same figures with 26,899 um of chain wire. Before its repair no scan data pin is short of hold, and 8
of 6,056 lie under 12 ps, 7 of them within one leaf (worst +11.2 ps). Its
figures against the baseline are given below.

============================= ================== ==================
Figure                        top-scan-order-0   top-scan-order-3
============================= ================== ==================
Top cells after repair        26,347             22,342
Cell area (um2)               4,383.4            4,006.1
Hold cells                    6,154              2,049
Hold cells on scan data pins  3,689              9
Lockup latches                0                  79
Setup at SS after repair      -6.6 ps, 3 paths   -17.0 ps, 1 path
Hold at FF after repair       +16.3 ps           +19.2 ps
============================= ================== ==================

The setup misses of both runs are port paths, whose budgets count from the
register nearest the mean clock arrival at both corners. The old tree stage
read the SDC before its balance loops, so it took that register on the
unbalanced tree and kept it through the repair. Read again on the
baseline's finished database, as every later stage and sign-off read it,
the same layout gives the figures below. The split stage reads the SDC
on the finished tree, so its setup figure is also that of a new session.

============================= ================== ==================
New session on the database   top-scan-order-0   top-scan-order-3
============================= ================== ==================
Port reference register       ``u_out_buffer/``  ``u_out_buffer/``
                              ``read_select[1]`` ``g_entry[7].data[61]``
Setup at SS                   -81.3 ps           -17.0 ps
Setup TNS                     -3,415.4 ps        -17.0 ps
Hold at FF                    +8.8 ps            +0.1 ps
============================= ================== ==================

The reference register is chosen afresh in each session, among registers
within about 1 ps of the mean at both corners whose late arrivals at SS
differ by tens of ps, so a port path's figures move between sessions on
one database (top-scan-order-3 reads +19.2 ps of hold in its own session
and +0.1 ps in a new one). Sign-off takes the register at each corner
apart (LRE Run Record: Release Runs, section 7.1). The lockups move the
mean by about 1.6 ps, since their active edge is the fall.

5. Paths that still need delay
==============================

The 2,040 hold cells left serve paths that the chain order does not touch.
Before repair, 1,104 register data pins had less than 20 ps of hold slack.
They are given below by launch and capture.

==================================================== =========
Launch and capture                                   Endpoints
==================================================== =========
``state_load_data`` into ``u_distributor``           256
``tok_data`` into ``u_distributor``                  128
Other input ports                                    6
``u_distributor/u_bus_gate`` to ``u_spine_left``     128
``u_distributor/u_bus_gate`` to ``u_spine_right``    128
``u_spine_right/u_data_gate`` to ``u_spine_head3``   125
Spine stages to ``u_collector``                      146
Other paths between clock groups                     187
==================================================== =========

The 390 input endpoints had a median slack of -57.6 ps and the 714 register
endpoints -29.5 ps. The input ports have a minimum delay of zero from the
mean arrival, so their registers need the delay that the specification's
budget implies. The register paths run between the column's tree and the
stage trees on the partitions' trunk, which share only the ``clk`` port,
so no common path earns credit and the 5% derates act on both whole
branches::

    361.9 ^ u_distributor/rx_data[122]$_DFF_P_/CLK      (column tree, early)
    406.7 v u_spine_left/rx_data_out[122]$_DFF_P_/D
    461.7 ^ u_spine_left/rx_data_out[122]$_DFF_P_/CLK   (stage tree, late)
     10.0   clock uncertainty
      0.0   clock reconvergence pessimism
      4.3   library hold time
    -69.2   slack (VIOLATED)

A trial (top-scan-order-4, not committed) fed the root of the column's tree
from ``head_clock_hub`` in place of the ``clk`` port, so that the column and
the trunk share about 117 ps at FF. The spine balance then needed fewer
delay cells ahead of the column's tree. The figures are given below.

============================= ================== ==================
Figure                        top-scan-order-3   top-scan-order-4
============================= ================== ==================
Hold cells                    2,049              1,993
Lockup latches                79                 83
Setup at SS after repair      -17.0 ps           -9.2 ps
Hold at FF after repair       +19.2 ps           +18.7 ps
Spine minus partitions, FF    -47.0 ps           -21.5 ps
Stage gaps at SS              -9.4 to +9.9 ps    -17.1 to +16.3 ps
============================= ================== ==================

It saves 56 hold cells, and three stages end about 16 ps later than their
partitions at SS. That is too little to change the flow on a trial that
was not routed.

6. Hold Margins
===============

A global route of top-scan-order-3 (placement estimate against
``estimate_parasitics -global_routing``, the route stage's layers and
adjustment) moved each endpoint's hold slack at FF as given below. A
negative figure is a path that is worse at global route.

==================== ========= ======== ======== ======== ========
Endpoints            Count     1st      5th      Median   95th
                               (ps)     (ps)     (ps)     (ps)
==================== ========= ======== ======== ======== ========
Scan data pins       5,970     -1.5     -0.5     +0.3     +1.2
Inputs               342       -2.7     -1.3     +0.7     +3.5
Outputs              109       -3.5     -2.9     -1.8     -0.6
Register paths       4,010     -12.0    -4.9     +1.7     +11.5
Into partitions      508       +1.7     +2.0     +4.2     +7.1
Out of partitions    32        -7.4     -6.7     -4.7     -4.3
==================== ========= ======== ======== ======== ========

The clocks move by -12 to +17 ps at FF between units (``u_registers``
earlier, ``u_spine_head05`` and ``u_spine_head16`` later), which is what
the register paths between trees see. A scan step moves by under 2 ps,
because launch and capture share the tree down to one leaf or to the
lockup's own leaf. The paths across the partition pins, the only ones
that flat timing times apart from the top's view, move by under 8 ps.

The margins follow from these figures.

- Inputs, 0 ps with plain buffers at the tree stage. An input path moves by
  under 3 ps, and a hold cell on an input costs setup at SS that no later
  stage takes back. The route stage's first pass and the repair rounds
  still give inputs 12 ps with the hold cells free, and a hold cell that
  the first repair round put on the ``out_ready`` path is what missed
  setup in the release (LRE Run Record: Release Runs, section 7.1). Plain
  buffers on inputs at every stage are proposed, with 0 ps at global route
  and 12 ps kept for the rounds on extracted wires, where only sign-off's
  own extraction and its reference register differ.
- Scan data pins, 12 ps. A scan step moves by under 2 ps, so 5 ps would
  cover global route and extraction. With the chains along the tree only 8
  scan pins lie under 12 ps before repair, so the count hardly depends on
  it, and the lockup threshold is tied to it. It stays at 12 ps.
- Register paths, 20 ps. The first percentile moves by -12 ps at global
  route, and the route stage repairs them to 20 ps again on its own
  wires. A smaller margin here would only move the same cells to the route
  stage, which routes again after its repair anyway. It stays at 20 ps.

None of these proposals was built or routed in this record.

7. Checks
=========

``make scan-shift-top`` traces both chains through the lockups and shifts
them without a mismatch (chain 32 5,666 flops and 73 lockups, chain 33 311
flops and 6 lockups). ``make scan-shift-top-bad`` (a flop's SI tied low in
chain 33) and the new ``make scan-shift-top-lockup-bad`` (the middle lockup
of chain 32 with its D tied low) fail as they should. The lockups are listed
as allowed latches in both top sign-off configurations.

8. Not covered
==============

The runs stop at the tree stage. The routed top, its repair rounds and its
sign-off were not run with this flow, so the structure check with the new
latch entry, the clock checks at the lockups and the port budgets on
extracted wires are unchecked. The chains carry 26,882 um of wire against
12,071 um before, since the order follows the tree rather than the rows. The
1,000 hold cells aimed at were not reached, because 2,040 of those left
serve the input budgets and the paths between the column's tree and the
partitions' trunk, which the chain order cannot change.
