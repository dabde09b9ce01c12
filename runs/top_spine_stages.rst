=========================================
Top with Spine Stages: Placement and Tree
=========================================

1. Scope
========

This record covers the first placement and clock tree of the top with the
pipelined spine (commit 3a2033a and the working changes of its flow that
followed), before the routed run top-route-4. The trials ran in a scratch
build with the partition views of head-route-2, and the run of record with
those of head-route-3. The findings behind it are F1, F4 and F7 of the
design review.

2. Stage Placement
==================

Each stage was first held by the rank method to a box 38 µm wide in the
spine at its nominal point (branch stages at x = 232 and 481 µm, partition
stages over their partitions). The trial global route overflowed by 16,298,
nearly all of it between x = 200 and 350 µm and y = 175 and 225 µm. The
report's lines there name ``left_rx_data``, ``left_tx_data`` and
``u_spine_left/merged_data``:

::

  violation type: Horizontal congestion
    srcs: net:left_rx_data\[0\] net:left_rx_data\[40\] ... net:u_spine_left/merged_data\[123\] ...
    comment: capacity:23 usage:25 overflow:2

With the left branch at x = 232 µm, its buses to the column and its buses
to ``u_spine_head27`` at x = 327 µm ran side by side over the pins of
``u_head2`` and ``u_head7``, and 914 cells in a box of 46 µm crowded the
channel's pin access. Placed freely, with no box, the same netlist routed
globally with no overflow and +38.2 ps of setup at SS with ideal clocks.
The placer puts the left branch by the column and spreads each partition
stage between it and its partitions' pins, as given below (median x of
each stage's registers, top-place-3).

================= ======= ========== ========== ==========
Stage             Flops   Min x (µm) Median x   Max x
================= ======= ========== ========== ==========
u_spine_head05    274     38.9       120.3      255.0
u_spine_head16    274     156.8      195.7      252.6
u_spine_head27    274     285.2      312.7      362.1
u_spine_left      302     110.1      400.2      454.0
u_spine_right     274     401.6      451.9      496.9
u_spine_head3     267     448.0      519.3      549.9
u_spine_head4     267     552.7      609.8      660.7
================= ======= ========== ========== ==========

The longest single-cycle segment is therefore about 350 µm, from the left
branch to the farthest registers of ``u_spine_head05``, against the 200 µm
that the plan aimed at. The placement estimate gave the partition paths
573 ps or more of setup slack at SS, so the stages stand as placed. The
specification (section 5.3) says so.

A third attempt (``scripts/spine_boxes_trial.tcl`` in a scratch build, on the placed top of the current flow at
commit 008e8ac, with the partitions' final views) moved each stage's cells
by the rank method into a wider box in the channel (y = 196.3 to 203.6 µm),
chosen so that no segment would exceed about 210 µm: left branch x = 220
to 290 µm (1,341 cells), ``u_spine_head05`` 80 to 130, ``u_spine_head16``
165 to 215, ``u_spine_head27`` 300 to 350, right branch 470 to 520,
``u_spine_head3`` 520 to 570, ``u_spine_head4`` 590 to 640. Legalization
moved no cell more than 2.6 µm and raised the HPWL from 405,046 to
448,719 µm. Its global route (4 threads, layer adjustment 0.25, congestion
allowed) had not finished after 70 minutes and was stopped, where the route
stage's two global routes and its repair between them took about 21
minutes in all on the free placement (top-route-6). With no overflow
figure the attempt is judged by that alone: the channel is 12 µm wide and
the stage cells, the receive repeaters and the transmit merge all lie in
it, so a box short enough to keep segments near 200 µm crowds it, as the
38 µm boxes did. The 200 µm aim stays missed after three attempts; the
remedy left is a floorplan one (a wider spine channel or a third stage in
the left arm), which changes the frozen outline or the RTL.

3. Stage Clocks
===============

Each stage's flops and clock gate are held apart from the tree builder and
hung on a root buffer fed from the nearest buffer of its partitions' trunk,
with one leaf buffer for each 20 sinks. Delay cells ahead of the root bring
each stage to its partitions' internal latency (the view's
``max_clock_tree_path``) at SS. The tree stage of the run of record gave
the gaps below, where a gap is how far a stage's registers come before its
partitions' registers.

================= ============ ============
Stage             Gap, SS (ps) Gap, FF (ps)
================= ============ ============
u_spine_head05    +3.7         +51.3
u_spine_head16    -4.4         +46.3
u_spine_head27    -3.7         +46.6
u_spine_head3     +1.5         +46.7
u_spine_head4     -4.1         +51.4
u_spine_left      -19.9        +53.6
u_spine_right     -14.8        +57.5
================= ============ ============

The partitions' view gives a shorter internal latency at FF (202.8 ps)
relative to the trunk than at SS (312.2 ps), so a balance at SS leaves the
stages about 50 ps early at FF. Each segment's margin absorbs it.

4. Input Port Hold
==================

Input ports have a minimum delay of zero from the registers' mean clock
arrival, and OCV spreads that arrival by about 10% between the early and
late clock at a latency of about 760 ps. The first tree stage's hold repair
put two HB4 cells on each ``state_load_data`` bit, and setup at SS failed
by 26.9 ps:

::

  757.6 1307.6 v input external delay
  121.7 1432.7 v hold3746/Y (HB4xp67_ASAP7_75t_R)
  123.9 1592.5 v hold3747/Y (HB4xp67_ASAP7_75t_R)
  ...
        -35.8   slack (VIOLATED)

The kit's hold cells are about 2.7 times slower at SS than at FF, so the
delay that FF needs does not fit in the setup window at SS. The attempts are
given below, all in the scratch build.

========================================================= ========= ==========
Attempt                                                   Setup     Result
========================================================= ========= ==========
Hold margin 12 ps on every path, hold cells freed         -26.9 ps  two HB4 a bit
Margin 0 ps on inputs, hold cells freed                   -35.8 ps  unchanged
Plain buffers for every path                              \-        RSZ-0060 after 4,658 buffers
Plain buffers for input paths, input groups 80 ps early   -35.3 ps  store buffer paths fail
Plain buffers for input paths                             -9.1 ps   one endpoint
========================================================= ========= ==========

The flow keeps the last: input paths are repaired first with plain buffers
and no margin, then the other paths with the hold cells at 12 ps, and the
paths between registers at 20 ps. Moving the input port groups 80 ps earlier
took 80 ps from the setup of the store buffer's ``state_store_ready`` paths,
so it was dropped. With the partition views of head-route-3 the tree stage
read -12.7 ps of setup at SS on one endpoint and +20.0 ps of hold.

5. Routed Runs
==============

top-route-4 (commit 3a2033a) routed in 3,038 s on 6 threads, with 10.0%
global route usage, no overflow and no router marker. Extracted, it read
-158.9 ps of setup at SS (TNS -7,832.4 ps) and -14.8 ps of hold at FF. All
264 failing setup endpoints capture from input ports, and the port budgets
counted from a spine stage flop:

::

  145.7  815.3 ^ u_spine_head16/u_data_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
   68.2  883.6 ^ u_spine_head16_u_data_gate_u_icg_clock_6/Y (BUFx12_ASAP7_75t_L)
    0.9  884.5 ^ u_spine_head16/rx_data_out[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  550.0 1434.5 ^ input external delay

The registers' mean arrival was 678.5 ps at SS, but the register nearest it
at both corners was this flop, whose clock gate drove the stage's spread
leaf buffers on its own output and rose in 145.7 ps. A diagnostic sign-off
of the same layout (structure, crossings, equiv, electrical, clocks,
gatesim) passed structure, crossings and equivalence, and failed
electrical (49 pins over the slew limit at SS, worst 607 ps on a wire
repeater and 549 ps on the port buffer of a constant ``hrdata`` bit),
clocks (22 stage clock pins over 60 ps at TT, worst 264.6 ps) and
gate-level simulation (the partition's transmit assertion at 4 ns from a
random start).

The fixes that followed:

- a buffer behind each stage's clock gate, which took top-route-5's global
  route to -3.8 ps of setup before repair (-126.6 ps in top-route-4);
- a repair stage on the routed layout, as at the partition (slew with wires
  cut every 150 µm, setup, hold);
- stage leaves within 25 µm and repeaters on the stage root nets, for the
  clock slew, in the tree stage after top-route-5 was built.

top-route-5 (tree stage of commit 2227aa6) routed in 4,189 s on 5 threads.
Its repair stage added 213 buffers on 134 nets for slew and long wires,
found no setup violation left, and could not repair every hold check
within its 8 ps margin (424 endpoints).
