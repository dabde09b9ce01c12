======================================
Partition Closure: Placement to Repair
======================================

1. Scope
========

This record covers the partition's third routed run, head-route-3, made from
commit 3a2033a (flow stages through routing) on 10 threads, and the trials
that decided its settings. Each trial ran on a copy of the database in a
scratch folder, from the same scan-swapped netlist, so that only the setting
under test changed. The findings behind it are F2, F3 and F8 of the design
review.

2. Placement Density
====================

At a target density of 0.60 the placer filled the upper three quarters of
the core and left the rows next to the lower macros nearly empty. The cells
fill about 40% of the core left beside the macros, so a trial at 0.45 was
placed and routed globally against the same netlist. The figures are given
below. The global route's usage is the higher one at 0.45, because the cells
spread over the whole height, but both have no overflow. The SRAM nets are
the half-perimeter wire length of every net with a macro pin.

=============================== ============ ============
Figure                          0.60         0.45
=============================== ============ ============
Cells after placement           34,715       34,809
Setup WNS, placement (ps)       +66.2        +86.0
Setup WNS, global route (ps)    +52.3        +75.1
Global route usage              22.17%       24.48%
Overflow                        0            0
SRAM nets (1,025), HPWL (µm)    68,840       68,382
=============================== ============ ============

The flow places at 0.45. A design-wide fanout limit of 16, tried first for
the scan enable tree, buffered the sequencer's address nets into the row
FIFO and took setup at placement to -175.9 ps, so it was dropped for the
targeted split of section 4.

3. Clock Tree Groups
====================

The first pass read the 5,532 hold cells of head-route-2 as the cost of
flops behind clock gates being clocked about 210 ps after the free flops.
Measured on that tree, the groups were already balanced. The table below
gives the mean arrival of the flops behind each of the 60 clock gates and of
the free flops of each leaf net, at SS and FF.

=========================== ========= ========= ========= =========
Tree                        Gated, SS Free, SS  Gated, FF Free, FF
=========================== ========= ========= ========= =========
head-route-2 (after repair) 323.8     330.8     199.7     205.0
head-route-3 (clock tree)   336.6     351.3     194.3     203.6
=========================== ========= ========= ========= =========

The 210 ps is the arrival of the clock gates' own pins ahead of their flops,
which only the gating checks see. Of the 5,532 hold cells, 5,253 drive a
scan input (SI) and 279 another pin. Each scan path runs from a flop's QN
to the next flop's SI on a short wire and needs delay at FF whatever the
tree. Two attempts on the tree changed nothing or made it worse, as given
below. Both ran on the head-route-2 chain database with the hold margins of
that run.

=============================== ============ ========= ======== ==========
Attempt                         Setup (ps)   Hold (ps) Hold     Group span
                                                       cells    at SS (ps)
=============================== ============ ========= ======== ==========
Stock tree (head-route-2 stage) +22.1        +19.7     5,532    289 to 334
``-balance_levels``             +22.1        +19.7     5,532    identical
Delay cells to the latest group -4.6         +19.7     6,411    353 to 385
=============================== ============ ========= ======== ==========

With the hold margin raised to 20 ps on every path and 25 ps between
registers (section 4), head-route-3's tree stage inserted 8,638 hold cells,
8,277 of them on scan inputs and 361 elsewhere. The aim of a few hundred
hold cells is not reachable while every scan path needs one. It would take a
scan order that pairs each flop with a later-clocked successor, which was
not tried.

4. Scan Enable and Hold Margin
==============================

head-route-2's sign-off read eight scan enable pins at 328.3 ps against
320 ps at FF, on one net of 27 loads routed on M2, and three scan paths
5.5 ps short of hold at FF. Two changes followed.

- The placement stage splits every net of the scan enable tree with more
  than 12 loads into groups of at most 12, taken along the rows, each behind
  a BUFx4f at its centre: 970 buffers on 375 nets.
- Hold is repaired with 20 ps of margin on every path and 25 ps between
  registers, at the tree stage and at global route, since hold inside the
  partition reads 4 to 6 ps worse in flat timing than alone. Slew is
  repaired 20% inside the limit at global route.

5. Routing
==========

head-route-3 routed in 3,840 s on 10 threads, with no overflow at global
route (27.54% usage) and no router marker. The cell counts by stage are
given below.

=========================== ========
Stage                       Cells
=========================== ========
Synthesis                   32,415
Placement                   34,809
Clock tree and repair       46,495
Routing                     46,750
=========================== ========

Extracted, the routed layout read -19.0 ps of setup (TNS -35.9 ps) at SS
and +15.4 ps of hold at FF. The two failing paths run from the sequencer's
``stage_word`` to row FIFO registers through two HB4 hold cells that the
routing stage's hold repair put on shared nets. The repair stage on the
routed layout (``make head-eco``) now takes setup first.

6. Repair on the Routed Layout
==============================

The repair stage (``make head-eco``) extracts the routed layout in a session
of its own and repairs on those wires: slew 15% inside the limit, setup with
5 ps of margin, then hold with 8 ps. Its first run stopped at once:

::

  [ERROR RSZ-0089] Could not find a resistance value for any corner.
  Cannot evaluate max wire length for buffer.

The setup repair needs the kit's wire estimate for the buffers it may add,
so the stage now sets it. The second run resized three cells and added one
buffer on an output buffer net over the FF slew limit (39 pins at up to
360 ps against 320 ps before the repair), routed the 8 touched nets again,
and ended with no marker after 3,328 s on 6 threads. Earlier attempts on
head-route-2 had stopped on DRT-1231. This one met none.

======================= ============ ============
Figure                  Routed       Repaired
======================= ============ ============
Setup WNS at SS         -19.0 ps     +6.8 ps
Setup TNS at SS         -35.9 ps     0
Hold at FF              +15.4 ps     +15.8 ps
FF slew faults          39 pins      0
Cells                   46,750       46,751
======================= ============ ============

7. Sign-off
===========

The first sign-off run of the repaired layout stopped in five checks
(rtl, structure, crossings, equiv, power) and lost the parasitics of 959
nets on one fault:

::

  ERROR: Cannot add cell `\scan_enable_split_04180' because a signal with
  the same name was already created

The placement stage's scan enable split gave each buffer and its net the
same name, which a Verilog netlist cannot hold. The final stage now renames
such a cell with a suffix. The run after it ended ``SIGNOFF PASS lre_head:
28 passed``, recorded in ``runs/signoff.csv`` (commit 8f820d0). Its main
figures are given below.

========================== ================
Figure                     Value
========================== ================
Setup slack, SS            +6.8 ps
Hold slack, FF             +15.8 ps
Cells at synthesis         32,415
Cells placed and routed    46,751
Cell area                  7,253.3 µm²
Clock latency, skew, slew  310.3 ps, 58.8 ps, 42.3 ps (SS)
Power, workload            25.30 mW, SRAMs 6.83 mW (estimate)
Static IR drop             0.335% against 1.0% (estimate)
Mutants                    passing, 3 survivors
========================== ================

The three survivors are an SRAM clock inverted at one clock gate's pin and
two stuck bits in the transmit unit's ``result_sent`` logic. The bars
allow them, but each still wants a test that sees it, which was not
written in this run. The layout stages of the top ran against the views
written before the renaming, which differ from the final views by up to
3 ps in two arcs. The top's sign-off reads the final views.
