=================================
Top Level: Clock Trees and Route
=================================

1. Runs
=======

Run top-cts-1 to top-cts-4 took the placed top (RTL of commit cd3a46f,
partition views of the routed partition) through scan stitching and the
clock tree stage, each rerun from the chains database after a change to
``flow/lre_top/cts.tcl``. Run top-route-1 then routed the result of
top-cts-4 with the stage scripts of commit 6b9ff93. Its partition views
were written before the partition's hold ECO, so the top was built again
for sign-off (section 4).

2. Clock trees
==============

The first tree (top-cts-1) was the stock one. Given the partitions' clock
pins, which carry their internal latency in the timing view, the tree
builder put those pins and every clock gate on a macro tree and delayed a
separate register tree to match. The flops' clock arrivals at SS then
spread over 670 ps, and hold repair stopped on its buffer limit::

    [INFO RSZ-0046] Found 5750 endpoints with hold violations.
        0 |  0 |    0 | ... | -228.923 | -350475.188 | u_distributor/token_data[24]$_DFF_P_/SI
    final | 60 | 3273 | ... | -152.974 |  -22137.064 | u_collector/u_out_buffer/...
    [ERROR RSZ-0060] Max buffer count reached.

The stage was rebuilt in four steps, each measured at SS with placement
parasitics.

- One tree for the flops and clock gates of each clock (``-no_insertion_delay``),
  with the partitions' pins held apart.
- A trunk of its own for the partitions: a buffer beside the clock pin, one
  up the top column, a hub at the spine, and five buffers to each pair of
  partitions across the spine (three pairs) and to ``u_head3`` and ``u_head4``.
  Delay cells even out the branches, from 381 to 464 ps before to 458 to
  476 ps after.
- The tree clocked the flops behind a clock gate 112 ps (``clk``) and 100 ps
  (``hclk``) after the free flops, as in the partition. Each leaf's free flops
  were moved behind a buffer and delay cells of their own until the two
  groups were within 10 ps.
- Delay cells between the clock pin and the flops' tree until the spine
  registers (323 flops that launch into or capture from a partition pin)
  were clocked with the partitions' registers.

The table below gives the clock arrivals of top-cts-4, from the stage's
``spine_balance.rpt`` and a probe of its database.

====================================== ============ ============
Clock arrival (ps)                     SS           FF
====================================== ============ ============
Partition clock pins, mean             463.0        272.4
Partition internal latency (view)      293.9        193.6
Partition registers, mean              756.8        466.0
Spine registers, mean                  752.2        414.4
Spine minus partition registers        -4.7         -51.6
``clk`` free flops (391), mean         757.4        \-
``clk`` gated flops (3,328), mean      762.0        \-
``hclk`` free flops (54), mean         392.6        \-
``hclk`` gated flops (257), mean       386.6        \-
====================================== ============ ============

The spine registers are balanced at SS, where setup binds. At FF they are
clocked 52 ps ahead of the partitions' registers, because the delay cells
speed up more than the partitions' trees, so paths from the top into a
partition need hold repair at FF.

3. Timing and routing
=====================

The stage figures of top-cts-4 and top-route-1 are given below (setup at
SS, hold at FF, func constraints with ``scan_en`` left free).

====================== ================ ================ ================
Figure                 top-cts-1        top-cts-4        top-route-1
====================== ================ ================ ================
Hold before repair     -228.9 ps        -111.9 ps        \-
Hold buffers           3,273, stopped   42               \-
Setup after repair     \-               -2.5 ps          -13.8 ps (GR)
Hold after repair      \-               +20.1 ps         +15.6 ps (GR)
Global route usage     \-               \-               9.45%, overflow 0
Router markers         \-               \-               0
====================== ================ ================ ================

The worst setup path after the tree runs from the ``state_store_ready``
input to the enable of a clock gate in the collector's store buffer: the
gate is clocked about 210 ps ahead of the mean flop arrival from which the
port budget counts. Detailed routing on 4 threads took 64 minutes.

4. Second placement
===================

With the partition views of head-route-2 the top was placed again, and the
same tree stage (top-cts-5) left the gated groups far apart: the 79 groups
of ``clk`` (one for each clock gate, one for the free flops of each leaf)
had mean arrivals from 567 to 911 ps. The stage now brings every group to
the latest group's mean of its clock, and balances the spine registers
and the partitions' trunk in either direction. Delay cells that aimed at a
rising target pushed the whole tree to about 1 ns, so the target is the
latest mean before the first cell. The result is given below.

========================================== ==================
Figure (top-cts-5, commit d36fe66)         Value
========================================== ==================
``clk`` group means at SS                  898 to 929 ps
``hclk`` group means at SS                 398 to 417 ps
Spine minus partition registers, SS        -5.1 ps
Spine minus partition registers, FF        +87.1 ps
Setup after repair                         -12.8 ps, TNS -77.0 ps
Hold after repair                          +19.0 ps
========================================== ==================

The worst setup paths run from the ``state_load_data`` inputs to the load
skid buffer, whose flops are clocked about 105 ps ahead of the mean arrival
from which the port budget counts. At global route, with the clock nets
allowed down to M2, the trunk and the delay cells came out far later than
their M5 estimate (setup -406.5 ps and hold -315.1 ps before repair), so the
route stage now keeps clocks on M5 to M7.

5. Second route
===============

Run top-route-2 routed top-cts-5 (commit 565e603, clocks on M5 to M7) in
43 minutes on 6 threads, with no router markers, and wrote the GDS with
the partitions' GDS merged. Global route used 9.6% of the tracks, without
overflow. Its figures are the flow's own, on extracted wires.

========================== ===================
Figure (top-route-2)       Value
========================== ===================
Top cells, routed          18,075 (3,140 um2)
Setup at SS                -108.3 ps, TNS -981.7 ps
Hold at SS                 -49.9 ps
Hold at FF                 -60.7 ps
Router markers             0
========================== ===================

The worst setup paths run from the distributor's receive registers to the
partitions' ``rx_data`` pins::

    52.4  916.2 v max_cap283/Y (BUFx24_ASAP7_75t_R)
   515.4 1431.6 v u_head5/rx_data[101] (lre_head)
   353.8 1353.8   clock network delay (propagated)
  -108.3   slack (VIOLATED)

Each receive bit is one net to all eight partitions, and that net took
515 ps once extracted, where neither estimate had seen a slew or load
fault. The clocks are also off: the partitions' pins arrive at 354 ps once
extracted, against 629 ps in the trial global route on which the tree stage
balanced, so the spine registers (739 ps) are 86 ps late. The place, tree
and route stages now cut wires every 150 um. The spine balance on
extracted wires is still open.

6. Sign-off
===========

The first full ``signoff run signoff/lre_top.toml`` ran on top-route-2, with
the nets that shared a name with their driving buffer or delay cell renamed
in the final database (323 of them, to ``NAME_out``): the first try stopped
in the netlist reader on such a name. The tree stage now names those nets
so itself. The run was not recorded, and ended SIGNOFF FAIL with 22 checks
passing, seven failing and ``levels`` open (the partition's run is OPEN).

====================== =====================================================
Figure                 top-route-2 sign-off
====================== =====================================================
Power (workload)       201.7 mW, each partition at its own 24.76 mW
Static IR drop         1.29% (9.0 mV), limit 2.0%, fed at the M9 bumps
Clock latency          706 ps
Clock skew             123 ps
DRC                    clean in the 576 windows drawn of 2,880
LVS                    clean (metal and vias traced to the cells' pins)
Setup at SS            -164.3 ps, 99 endpoints
Hold                   -85.2 ps at FF, 239 endpoints
====================== =====================================================

The failures are listed below with their causes.

=========== ============================================== ====================================================
Check       Figure                                         Cause
=========== ============================================== ====================================================
gatesim     0 of 24 runs, from the all-ones start          the partitions' RTL assertion in the transmit unit
                                                           fires before the registered reset reaches them
structure   10 constant outputs, 17 unread inputs          reserved register bits and AHB-Lite inputs; now
                                                           listed with their reason (passes with --only)
crossings   scan_in into the partitions; hresetn into      now listed as static and narrowed to the clk
            the hclk domain's clock gates                  domain's synchronizer (passes with --only)
slack       setup -164.3 ps, hold -85.2 ps at FF,          spine clocks balanced on estimated wires; receive
            hold -101.8 ps on scan_in[32] in shift          bus nets of 700 um; input paths to the load skid
clocks      156 ps clock slew at TT on one reset copy      a free-flop buffer placed at its first flop, far
                                                           from the others on its leaf
electrical  86 pins at up to 0.72 ns of slew, one pin      ten hrdata bits on one tie cell 394 um away; 71
            94.3 fF against 92.2 fF, 71 unbuffered ports   ports without a buffer
record      no row in runs/signoff.csv                     diagnostic run, not recorded
=========== ============================================== ====================================================

The place stage now buffers every port, puts a tie beside each load and
cuts wires every 150 um, and a top placed with them (one thread, trial)
inserted 328 input and 316 output buffers and 31 tie cells. The routed top
with those changes was not signed off.

7. Flat timing
==============

``make flat-timing`` linked both levels' sign-off netlists (354,267 leaf
cells) with the top's SPEF and each partition copy's SPEF, every driver
annotated, and failed. Its figures are given below (ps).

========================== ========== ==========
Figure (func)              SS         FF
========================== ========== ==========
Setup, worst               -444.4     -110.5
Hold, worst                -71.5      -85.2
Setup across the pins      -444.4     -110.5
Hold across the pins       -42.9      +39.9
Setup inside partitions    +4.9       +384.1
Hold inside partitions     +20.6      -5.5
Partition registers        821.8      481.4
Spine launch registers     693.1      478.2
Spine capture registers    700.2      471.8
========================== ========== ==========

In shift mode (200 MHz) setup passes (+257.4 ps at SS, +502.6 ps at FF),
and hold fails by the same paths as in the top's sign-off (-101.8 ps at SS
on ``scan_in[32]``, -85.2 ps at FF).

Inside the partitions flat timing agrees with the partition's own sign-off
(+4.9 ps setup, -5.5 ps hold at FF). Across the pins it is 280 ps worse at
SS than the top's sign-off on the partition's timing view, because the
partitions' registers are clocked 122 ps after the spine registers, where
review case R12 asks for them to be clocked together. The spine balance on
extracted wires is therefore the first fix for the top.

8. Third route
==============

Run top-route-3 (the tree stage of commit 60a37f9 with the place stage of
commit 71b1580, that is without the port buffers and ties, in a build
folder of its own) cut wires every 150 um and balanced
the spine on the placement estimate only. Its flow figures on extracted
wires were setup -94.3 ps, now from the partitions' ``tx_data`` to the
collector, and hold -127.1 ps at FF, with no router markers. It was not
signed off.

9. Not covered
==============

No top run with the fixes of this record has been signed off, and the
spine balance on extracted wires is open. The partition's ECO and its own
tree balance are open too (LRE Run Record, head partition second route).
