=========================================================================
LRE Run Record: Command Across a Fabric Reset, Ordered Grant, Scan Enable
=========================================================================

1. Command Across a Short Fabric Reset
======================================

A ``CMD`` write of a load (0x19) ended OKAY at hclk edge E1, ``hresetn`` was
sampled low at E3 only, and a ``STATUS`` read followed at E4. It returned
0x2 (``BUSY`` 0, ``CORE_READY`` 1), and ten cycles later 0x3 with no new
write, while the load ran. A ``CMD`` write at E4 ended OKAY while an earlier
save ran on.

The fabric reset cleared ``command_request`` in ``lre_top_crossing``, so
``BUSY`` rested on the core's busy flag and acknowledge. Both cross to
``hclk`` through two-flop synchronizers, two or three edges after the core
has raised ``command_active``, and a reset of one or two ``hclk`` cycles fell
inside that window. The request is now kept through a fabric reset and
dropped only when the core is seen not ready, and the core side of the
handshake (``command_armed``, ``command_linked``, ``command_ack``) is reset by
a core reset only (commit 60f1f6d). A command written before ``hresetn``
falls therefore runs once to its end and holds ``BUSY`` at 1 until it has
completed (LRE State Engine: Interface Specification, section 7.2).

The fabric reset run of the testbench gained twelve cases: a load and a save,
``hresetn`` low at one edge and at two, and a ``STATUS`` read or a ``CMD``
write in the first cycle after the reset. A case passes when the command
either runs to its 512th beat with ``BUSY`` at 1 and the ``CMD`` write
refused, or is dropped with no beat moved and ``BUSY`` at 0. Each ``STATUS``
case runs twice, one ``hclk`` cycle apart, so the window is met at both
phases. The results of the sign-off bench check are given below.

====================================== ============ ===========================================
RTL                                    Bench items  Result
====================================== ============ ===========================================
Crossing before commit 60f1f6d         15 of 16     fabric reset run fails: "save 4.0 ...
                                                    STATUS first: not BUSY", then BUSY read 1
                                                    with no CMD write, and store beats follow
Commit 9ad457f                         16 of 16     all twelve runs pass
====================================== ============ ===========================================

The top's bench with the mend alone (commit 60f1f6d, before the new cases)
also passed all 16 items.

2. Ordered Grant of Revision B
==============================

With ``ORDERED`` set after round-robin traffic whose last grant was
``u_head4``, two whole steps left as 5 6 7 0 1 2 3 4 5 6 7 0 1 2 3 4. After a
fabric reset in the middle of an ordered step and the recovery of the
Integration Notes, every later step left as 4 5 6 7 0 1 2 3. The collector's
output pointer moved only on a grant, and the ordered wait started wherever
round-robin had left it. The pointer is now set to ``u_head0`` in the cycle
in which the core's copy of ``ORDERED`` rises, and the ordered grant takes
effect one cycle later from a new spare flop (commit f9819d9).

With ``ORDERED`` set when seven heads had been granted in a step and head 3
had not, head 3's late output took the place of its next one, and the last
output of head 3 was held while the grant waited at ``u_head0``. Keeping the
order there needs a record of the heads granted in the step, at least 35
spare cells against the 30 of the change order (LRE State Engine: Revision B
RTL, section 3.3). The defect stays open, the Interface Specification,
section 6.4, gives the step boundary at which software must set the bit, and
the bench check that shows it is listed in ``signoff/pending``.

The revision B bench (``make eco-bench``) gained the three cases. Two older
checks of the ``stalls`` and ``commands`` runs expected the ordered grant to
start at the head after the last output, which is the defect itself, and now
expect ``u_head0``. The results are given below.

=============================== ============ ===============================================
Revision B patch                Bench items  Result
=============================== ============ ===============================================
Before commit f9819d9           13 of 16     round-robin case 5 6 7 0 ..., fabric reset case
                                             4 5 6 7 0 1 2 3 twice, mid-step case with one
                                             output of slot 3.0 missing after 3,072 cycles
Commit e83d510                  15 of 16     only the mid-step case of ``stalls +seed=3``
                                             fails, open under its pending row
=============================== ============ ===============================================

Change B grows from 21 to 26 spare cells in the mapping of
``flow/lre_top/eco_revb.tcl`` (one flop, one NAND2 and three AO22 muxes on
the pointer) and from 23 to 28 in ``make eco-count``. The stage has not run
on a routed top with this change. Its new lines ran on a small netlist made
for the purpose, where a pointer gate fed from the wrong net failed its
signature check.

3. Scan Enable in Shift Mode
============================

Both levels' shift constraints held ``scan_en`` at 1 by case analysis, which
voided its input delay, so no check bounded the enable tree to the SE pins
and the clock gates' test enables. The shift constraints now leave
``scan_en`` free with the 2,000 ps input budget of the port table (commit
dfc5d83). At the top, the ``hclk`` domain's enable pins take one shift
period with the input delay counted in it. The first readings are given
below, at SS in shift mode with placement or no wire estimates.

======================================== ========== ============== ================
Database                                 Endpoints  Worst arrival  Worst slack
======================================== ========== ============== ================
Partition, placed (before the split of   8,681      4,018.5 ps     +907.6 ps
the enable net)
Top, synthesized, with a partition view  50         2,050.3 ps     +987.7 ps (clk),
written from its clock tree stage                                  +2,869.9 ps (hclk)
======================================== ========== ============== ================

The top netlist is read before its scan stage, so only the clock gates and
the partitions' pins are enable endpoints there.

The partition's sign-off on head-route-7 (section 4) then read the figures
below against head-route-6, whose layout it equals.

=========================== ============== ============
Figure                      head-route-6   head-route-7
=========================== ============== ============
Timed endpoints             35,758         44,439
Timing exceptions           2              1
Setup at SS, shift          not recorded   +841.4 ps
Hold at FF, shift           +3.5 ps        +3.5 ps
=========================== ============== ============

The 8,681 new endpoints are the SE pins and the clock gates' test enables.
The worst shift path now runs from ``scan_en`` to
``g_lane[1].u_output/ring[339]`` through a serial chain of 21
``scan_enable_split`` buffers that the routed repair's slew fix built, each
driving 12 pins and the next, 2.04 ns from the port. It meets the budget
with 841.4 ps to spare, and a balanced tree would be far shorter. The
flow's split was not changed, since that would change the signed-off
layout. The top's shift timing has not been read at sign-off.

4. Partition Rebuild and Top Tree Stage
=======================================

The build folder was empty at the start of these runs. The partition was
built by ``make head-route THREADS=8`` and ``make head-views THREADS=8`` on
the flow of commit 60f1f6d, whose stage inputs equal those of head-route-6
(run head-route-7). Its first detailed route pass left 14,402 markers, as
in head-route-6, and every figure of its sign-off equals head-route-6 but
the shift mode's. The stage times at 8 threads are given below.

=============================== ============ =========================================
Stage                           Time         Result
=============================== ============ =========================================
Synthesis                       138.0 s      \-
Global and detailed route       8,063.3 s    0 markers
Repair on the routed layout     1,986 s      2 attempts, DRT-1231 at
                                             ``u_row_fifo/g_buffer[0].g_beat[14]``
                                             ``.group[39]`` SE, then 0 markers
Finish                          121.4 s      \-
Sign-off (4 jobs)               2,343 s      ``SIGNOFF PASS lre_head: 28 passed``
Revision B stage (4 threads)    1,632.8 s    8 gates, 0 markers (head-revb-4)
=============================== ============ =========================================

The first sign-off of head-revb-4 failed its bench and gate-level runs on
the mid-step case of section 2, which the partition's bench meets through
the revision B top. The rows of ``signoff/pending`` were widened to both
levels of revision B, and the sign-off was run again. It then read
``SIGNOFF FAIL lre_head-revb (not signed off): 25 passed; failed: coverage,
mutants; open: bench, gatesim``, because coverage and the mutant runs need
every bench run to pass. Those two checks were listed beside the bench row,
and the third sign-off read::

  SIGNOFF OPEN lre_head-revb (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

Every layout, timing and equivalence check of head-revb-4 passes. It stays
unsigned while the mid-step case is open.

The top was then built on head-route-7's views by ``make top-route
THREADS=8`` (runs top-cts-10 and top-route-10). Its tree stage read the
figures below against top-cts-9, which was made on head-route-6's views by
the flow before the crossing change.

=============================== ============ ============
Figure                          top-cts-9    top-cts-10
=============================== ============ ============
Hold cells                      2,159        1,692
Hold cells on scan data pins    9            9
Lockup latches                  81           84
Cells                           22,448       21,989
Setup at SS                     +10.4 ps     -10.9 ps
Hold at FF                      +19.4 ps     +20.0 ps
=============================== ============ ============

The partition views are the same in both runs, so the difference comes
from the top's own netlist and placement. The routing stage's global route
then had no overflow. Its repair left one setup miss of -12.8 ps at
``u_collector/u_store_buffer/u_out_gate/u_icg/ENA`` and inserted 172 hold
cells. Its detailed route left 9,349 markers after the first pass (1,497 s,
8 threads) and was stopped in its first optimization pass, so that the
machine was free for the revision B sign-off and CI. The top was not routed
or signed off.
