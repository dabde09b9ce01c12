======================================================
LRE Run Record: Top Slew Before Routing, top-route-8
======================================================

1. Scope
========

The top rebuilt on head-route-5 (top-route-7, in the run record of the
rebuild from an empty build folder) passed setup and hold on its repair's
own extraction but kept 31 pins over the 320 ps slew limit after one
repair round. This record gives the cause of those faults, read from the
routed databases, the changes to the top's routing and repair stages, and
the runs made with them (top-route-8 and its repair rounds). All runs used
8 threads on a machine with 15 cores. The partition's views are those of
head-route-5; its final database, GDS and views were not rebuilt.

A first ``make top-route`` in this build folder started the partition's
repair stage again, since the hashes of its scripts had changed after it
ran, and deleted the partition's repaired routed database before it was
stopped. The partition's final database, GDS and views were kept, and the
top's stages were then run with ``make -o`` on those files
(``build/lre_head/final/lre_head.odb``, ``build/lre_head/views/lre_head.lef``).

2. Cause of the Slew Faults of top-route-7
==========================================

Read from ``route/lre_top.odb`` of top-route-7 and the extraction of its
repair stage (``eco/routed.spef``):

- The worst pins (``wire9279/A`` at 723.4 ps, ``wire9265/A``, ``wire9271/A``,
  ``wire9223/A``) are loads of scan links between the top's scan ports at
  the bottom edge and the partitions' scan pins, which face the spine. Each
  such net runs from the bottom margin (y = 7.6 um) to the spine channel
  (y = 196 um). Its wire is 189 um of M3 and 10 to 50 um of M2, up one of
  the 12 um channels between two partitions: ``net9279`` carries 50.1 fF
  and 7,575 ohm. The channels hold no rows (the floorplan keeps cells out of
  them), so no repeater can stand on the way, and the routing stage's
  ``repair_design`` (150 um wire length) put its repeaters over a
  partition, from where legalisation moved them to the ends of the run.
- Ten bits of ``hrdata`` are constant. Synthesis drives each from a tie cell
  through a BUFx2 (``u_registers/_1386_`` to ``_1400_``), and placement left
  those pairs beside the register file at x = 399 um, 400 um of M4 from
  their pins at x = 0. A trial on the tree stage's database showed that
  ``repair_design`` leaves these nets as they are (349 ps before and after
  at the placement estimate); a buffer inserted at each pin only moved the
  fault to the buffer's input (1,195 ps).
- The routing stage read no slew after its last legalisation and global
  route, so neither cause showed before detailed routing.

3. Changes
==========

Commit 8ef30af, then the obstruction form of the channel closure:

- ``flow/lre_top/channels.tcl`` closes M2 to M6 in the five channels
  between partitions of one row, reaching 1.2 um into each partition, since
  the partition's abstract leaves 1.08 um at its side edges free of
  obstruction. A run across a row of partitions then goes on M7.
- The routing stage moves each constant output's buffer and tie cell
  beside its port when they stand more than 100 um from it, before its
  first global route (10 ports, each about 400 um).
- After its repair the routing stage routes globally again, reads slew on
  those wires, and repairs slew alone (no wire length) while any pin
  misses, for up to four rounds; the report lists each round.
- The repair stage repairs slew without the 150 um wire length, and routes
  again every net whose pins lie across a closed channel.

4. Global Route Trials
======================

================== ============================== ================ =================================
Try                Channels                       Slew rounds      Result at global route
================== ============================== ================ =================================
top-route-8 (a)    M2, M3 closed by capacity      15, 14, 10, 15   worst 455.6 ps; stopped before
                   adjustment; rounds with the                     detailed routing
                   150 um wire length
top-route-8        M2 to M6 closed by capacity    5, 1, 1, 0       setup +4.4 ps, hold +18.7 ps,
                   adjustment, 1.2 um into the                     usage 12.93%, no overflow
                   partitions; rounds slew alone
================== ============================== ================ =================================

In try (a) the scan links still ran 190 um of M3, in the 1.08 um strip at
a partition's edge that the abstract leaves open, and each round stacked
one more repeater at the end of such a run, since no row lies on its way:
``wire9282``, ``wire9610``, ``wire9659`` and ``wire9692`` all stood within
2 um of (267, 197) um. It was stopped before detailed routing.

5. top-route-8
==============

The routing stage of the second try took 3,630 s. Its first global route
used 12.90% with no overflow (11.18% in try (a), 10.16% in top-route-7;
the closed channels count as used). The first repair inserted 360 slew
buffers in 204 nets, 1 setup buffer and 135 hold buffers; the slew rounds
inserted 39, 18 and 13 more. Detailed routing went from 6,300 markers after
its first pass to 0.

Extracted before repair (``eco/eco_timing.rpt``)::

  worst slack max 6.5
  worst slack min 2.2
  18 pins over the 320 ps slew limit, worst wire9299/A at 544.7 ps

Setup and hold pass, with the scan ports' shift budgets counted. Of the
slew pins, three are again scan links across a channel on M3 (``wire9299``
at 544.7 ps, ``wire9242`` at 413.9 ps, ``wire9252`` at 323.7 ps): their
wires lie at x = 254.5 um, inside the closed area, so the capacity
adjustment did not keep them out; the global router's reason was not
traced. The repair stage from here on closes the channels with routing
obstructions, which both routers honour to the nanometre, only while it
routes. The other fifteen are output buffers of ``out_data`` driven from
the collector's output buffer about 96 um away by INVx1 cells, and a few
distributor and spine pins, all under 380 ps.

6. Repair Rounds
================

Round 1 ran with the channels closed by capacity adjustment, as the
routing stage did: 200 cells new or resized, 670 nets routed again (38
clock nets of neighbouring cells kept their wires). Its first detailed
route stopped with DRT-1231 on
``u_collector/u_store_buffer/g_entry[5].data[36]$_DFF_P_/SI``, the same pin
as in top-eco-6 and top-route-7.
The second attempt, from the database before routing with that net's
wires removed, routed to 0 markers. The stage took 3,064 s in two
attempts.

The second round (``make top-eco2``) ran with the channels closed by
routing obstructions. Its extraction of round 1's layout
(``eco2/eco_timing.rpt``) read setup +7.4 ps, hold +2.3 ps and 9 pins over
the slew limit: the three channel scan links again (``wire9299/A`` now
741.0 ps), and BUFx2 repeaters that round 1 had inserted (``wire9743/Y``
716.3 ps). It changed 46 cells and routed 130 nets again, among them the 19
nets whose pins lie across a closed channel; its detailed route ended with
0 markers in one attempt (1,484 s). Of its 46 cells, 34 were HB1xp67 delay
cells placed as slew repeaters, since the repair freed the delay cells for
every repair, not for hold alone.

7. Sign-Off after the Second Round
==================================

``make top-signoff`` (``signoff run signoff/lre_top.toml -j 8 --record``)
on the finished layout of the second round. Against top-eco-6:

- Hold passes in every mode and corner, shift included (top-eco-6: -5.7 ps
  at FF in func, -85.3 ps at SS in shift).
- The channel scan links and the ``hrdata`` wires no longer appear among
  the slew pins. Slew fails on 8 pins at SS (2 at TT and FF), all on
  HB1xp67 repeaters of the second round, worst ``wire9830/A`` at 827.1 ps,
  and capacitance on one (``wire9831/Y``, 34.2 fF against 23.04).
- Setup fails at SS in func by 15.4 ps on 8 endpoints, from the input port
  ``state_load_valid`` to ``u_context/load_beat``: the port's input delay
  counts from a clock pin 123 ps later than the capture register's, and
  the path holds three hold buffers.

The run ended ``SIGNOFF OPEN lre_top (not signed off): 27 passed; open:
slack, electrical`` in 47 minutes, DRC (2,820 s) included. Its other
figures: hold +12.0 ps (FF, func and shift), setup in shift +187.0 ps at
SS, clock latency 670.0 ps, skew 171.1 ps, clock slew 38.9 ps, port skew
23.9 ps, 26,771 placed top cells, 443,051 um of wire (4,776 um on M7), power
207.07 mW and IR drop 1.312% (estimates, with the partitions' SRAMs at
their stated power). DRC, LVS, equivalence, the bench (16 of 16),
gate-level simulation (24 of 24), crossings, clocks and IR drop passed.

``make top-eco2`` read +7.4 ps of setup on a layout that sign-off read at
-15.4 ps. The repair stage read the SDC before the extracted wires, while
sign-off reads the wires first; the SDC's port budgets count from the clock
pin at the mean arrival, which it chooses when it is read. With the order
changed, the third round's extraction of the same layout read -21.6 ps of
setup and +12.0 ps of hold, near sign-off's figures.

8. Third Repair Round
=====================

``make top-eco3`` (7 threads, since the sign-off above held 8 of the 15
cores) on the second round's layout, with the delay cells kept for hold
repair, a setup margin of 20 ps and the wires read before the SDC: 79
cells new or resized, 372 nets routed again (18 of them across a closed
channel), 0 markers in one attempt, 1,649 s. The finish stage's own
extracted report (``final/final_timing.rpt``, func SDC) read setup +22.4 ps
and hold +1.9 ps (SS) and +5.1 ps (FF). The finished layout and its GDS
were written and signed off in the next section.

9. Sign-Off after the Third Round
=================================

``signoff run signoff/lre_top.toml -j 8 --record`` on the finished layout
of the third round (the flow of commit 12c9644; 58 minutes, beside the
revision B stage). Against the second round's
sign-off:

- Slew and capacitance pass at every corner in both modes: worst slew
  271.8 ps at SS (``u_spine_right/beat_data[118]$_DFF_P_/D``), worst
  capacitance 11.26 fF. The only item of the check that failed is the
  pending row ``lre_top:electrical:*``, under which nothing failed any
  more; the row is removed.
- Hold passes everywhere: +12.0 ps at FF in func and shift.
- Setup fails at SS in func on one endpoint of 12,978 by 2.9 ps, from the
  input port ``state_store_ready`` to the enable of the clock gate
  ``u_collector/u_store_buffer/u_out_gate/u_icg``. The ``state_load_valid``
  path of the second round passes.

The run ended ``SIGNOFF FAIL lre_top (not signed off): 27 passed; failed:
electrical; open: slack``. Its other figures: setup in shift +187.0 ps at
SS, clock latency 670.1 ps, skew 171.1 ps, clock slew 38.9 ps, port skew
23.9 ps, 26,789 placed top cells, 443,124 um of wire (4,761 um on M7),
power 207.07 mW and IR drop 1.312% (estimates, with the partitions' SRAMs
at their stated power). DRC passed on the deck's sample of 576 of the
die's 2,880 windows (3,364 s), as in the second round's sign-off; LVS,
equivalence, the bench (16 of 16), gate-level simulation (24 of 24),
mutants, crossings, clocks and IR drop passed.

Cause of the setup miss, read from the sign-off's path report
(``timing/func/SS/setup.rpt``): the clock gate's clock pin arrives at
525.6 ps, 200 ps before the store buffer's flops behind it (725.5 ps),
since it sits ahead of its own gated tree, while the port's input delay of
550 ps counts from the clock pin at the mean flop arrival. Six gates
(150 ps with the input buffer, all SLVT) leave 153 ps before the gate's
enable setup, which is 67 ps for the RVT ``ICGx1``. ``repair_timing`` does
not resize a cell on the clock network, so three rounds left the gate as
it was; the third round's log reads -5.6 ps on it after repair and warns
that buffering failed on each driver of the path.

10. Clock Gate Stage
====================

``flow/lre_top/eco_gates.tcl`` (``make top-eco4``, after the third round)
gives each clock gate whose enable has under 20 ps of setup slack the SLVT
master of the same gate. The kit's ``ICGx1`` views in LVT, RVT and SLVT
have the same outline, pins and blockages and differ only in the VT
implant, so no wire moves and nothing is routed again. The SLVT gate's
enable setup at SS is 34 to 44 ps at these slews against 55 to 72 ps for
the RVT gate (the kit's Liberty tables). The stage reads the extracted
wires before the SDC, as sign-off does, and fails if the swap leaves a
hold miss that was not there before.

On the third round's layout (4 threads, 46 s after a 21 s extraction), 1
of 42 clock gates was swapped: enable setup -4.8 ps to +25.2 ps, worst
setup +21.4 ps, worst hold from +12.0 ps to +9.6 ps, since the faster gate
clocks the flops behind it earlier. The finish stage now reads this
stage's database.

11. Sign-Off after the Clock Gate Stage
=======================================

``signoff run signoff/lre_top.toml -j 8 --record`` on the finished layout
of the clock gate stage (commit 225a209; 62 minutes, beside the revision B
stage and the hand-off views):

::

  SIGNOFF PASS lre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The pending rows of slack and electrical were removed before the run, and
the ``levels`` check read the partition's recorded PASS on the same GDS.

=============================== ======================= =======================
Figure                          third round             clock gate stage
=============================== ======================= =======================
Setup, SS, func                 -2.9 ps (1 endpoint)    +23.5 ps
Setup, SS, shift                +187.0 ps               +187.0 ps
Hold, FF, func and shift        +12.0 ps                +9.6 ps
Slew, worst at SS               271.8 ps                271.8 ps
Capacitance, worst at SS        11.26 fF                11.26 fF
Clock latency, skew, slew (SS)  670.1 / 171.1 / 38.9 ps 669.9 / 171.1 / 38.9 ps
Port skew, clk, SS              23.9 ps                 23.7 ps
Placed top cells                26,789                  26,789
Wire (M7)                       443,124 um (4,761 um)   443,124 um (4,761 um)
Power (estimate)                207.07 mW               207.07 mW
IR drop (estimate)              1.312%                  1.312%
DRC                             pass, 576 windows       pass, 576 windows
Verdict                         FAIL (27 passed)        PASS (29 passed)
=============================== ======================= =======================

The worst setup path is now the ``state_load_data[106]`` port path into
the load skid buffer (+23.5 ps). The worst hold, +9.6 ps at FF, runs from
``u_collector/u_store_buffer/out_data[94]``, a flop behind the swapped
gate, which now clocks it earlier, to the scan input of
``u_collector/beat_data[71]``; the clock gate stage's own report read the
same +9.6 ps. DRC ran
on the deck's sample of 576 of the die's 2,880 windows of 10 um, the
sign-off's rule for a die of this size; LVS traced the GDS's metal and
vias to the cells' pins, as the kit has no LVS deck.

Flat timing across both levels (``make flat-timing``, 1 thread, on this
run's netlists and extracted wires, 397,133 leaf cells) passes at SS and
FF in both modes: func SS setup +12.0 ps and hold +19.2 ps, func FF hold
+9.6 ps, shift SS setup +187.0 ps, shift FF hold +9.6 ps; across the
partition pins the worst is +254.8 ps of setup (func SS) and +11.1 ps of
hold (FF). Its bad case, the same design with a 700 ps clock, fails
(-288.0 ps). ``make ir-budget``: partition 0.364% plus top 1.312% is
1.676% against 3%.
