=================
Integration Notes
=================

1. Block
========

The LRE state engine is delivered as one hard block, ``lre_top``, built in
ASAP7 for a 1.0 GHz core clock. It contains eight hardened ``lre_head``
partitions and the top logic inside an L-shaped outline, and is routed on M1
to M7 with its supply on M8 and M9. Its ports and registers are specified in
LRE State Engine: Interface Specification, and its organization, floorplan
and budgets in the LRE State Engine Specification.

Two revisions are handed over. Revision A is the base layout. Revision B is
the metal-only respin, which changes the negative clamp of the state update
and adds the ordered grant bit of section 8. Both have the same outline, pins
and views.

Both levels are signed off in both revisions (SIGNOFF PASS for
``lre_head``, ``lre_head-revb``, ``lre_top`` and ``lre_top-revb``, recorded)
on the release build of release 1.0: the partition of runs release-head and
release-head-revb, equal in every reported figure to head-route-5 and
head-revb-2, and the top of runs release-top-vt and release-revb-vt. Every figure below names the run that made it, and
the items that are still open are listed in section 10. The SRAMs are the
kit's abstract ``fakeram_256x64`` macros, with one typical Liberty view and no
layout, so they are empty cells in the GDS, and every timing and power figure
that involves them is an estimate.

2. Outline and Pins
===================

The outline is an L in a bounding box of 716.148 x 395.28 µm. The notch, of
317.466 x 189.27 µm at the upper right corner (x from 398.682 µm, y from
206.01 µm), is left to the NPU's scratchpad. The block has no shape in the
notch on any layer, and its abstract blocks every layer over the L only. The
kit's technology LEF defines no overlap layer, so a placer that checks the
macro's SIZE alone sees the whole box, and the scratchpad must be allowed to
overlap it there. The L covers 222,992.2 µm² of its 283,079 µm² box.

The pins are grouped as below. Positions are from the abstract of run
top-route-2 and are measured along the edge from the lower left corner.

====================== ===== =============================== ===== =====================
Interface              Pins  Edge                            Layer Position (µm)
====================== ===== =============================== ===== =====================
Token input            130   Bottom                          M5    x 406.8 to 419.2
Clock, reset, scan     71    Bottom                          M5    x 420.3 to 427.0
Output stream          130   Bottom                          M5    x 428.1 to 440.5
State load             130   Notch, vertical (x = 398.682)   M4    y 207.0 to 225.6
State store            130   Notch, horizontal (y = 206.01)  M5    x 399.7 to 418.3
AHB-Lite               88    Outer left                      M4    y 0.1 to 8.9
VDD, VSS               2     Feed points over the L          M9    section 6
====================== ===== =============================== ===== =====================

The chip routes nothing over the block, because the block uses every layer
from M1 to M9 over the whole L. The pins on the bottom edge lie under the top
column, which sits below the notch corner.

The partition ``lre_head`` is 119.232 x 184.14 µm (21,955.4 µm²). Its 277
signal pins are on M5 along its top edge (x from 33.7 to 75.5 µm), and its
supply pins are M6 straps. It is placed eight times inside ``lre_top`` and is
not placed by the chip. Its views are handed over so that the top's netlist
and GDS can be read with their hierarchy.

Both outlines were fixed at RTL freeze (commit cd3a46f). The floorplan
scripts hold them as fixed numbers, and the floorplan check holds them to
the nanometre.

3. Clocks
=========

The clocks are given below. The two clocks are asynchronous, and every path
between them passes a synchronizer inside the block, so the chip's
constraints must put them in separate asynchronous groups. Capture runs in
the ``func`` configuration.

========= ========== ========== =========================================
Clock     ``func``   ``shift``  Drives
========= ========== ========== =========================================
``clk``   1.0 GHz    200 MHz    Every stream port, the top logic and the
                                partitions
``hclk``  400 MHz    200 MHz    The AHB-Lite slave and the register block
========= ========== ========== =========================================

``hclk`` may stop while ``hresetn`` is high. Register writes, commands,
status and the refresh after a core reset then wait for it.

The top's clock tree drives the partitions' ``clk`` pins and its own
registers. The partition's internal latency, from its ``clk`` pin to its
registers, is given below for a rising edge. It is the clock tree path of the
partition's hand-off timing view (part ``lre_head/A``), written from the
final database of run head-route-5 repaired, the one signed off.

====== ============== ============== ===================
Corner Earliest (ps)  Latest (ps)    Conditions
====== ============== ============== ===================
SS     239.5          300.2          0.63 V, 100 C
TT     182.4          233.9          0.70 V, 25 C
FF     150.1          195.5          0.77 V, 0 C
====== ============== ============== ===================

The latency of the block itself is given below for a rising edge, from its
``clk`` and ``hclk`` pins to its registers, the partitions' included. The
range is the clock tree path of the top's hand-off timing view (part
``lre_top/A``, written from the final database of release-top-vt, the one
signed off); the mean is the mean register clock arrival that the sign-off
of release-top-vt reports, against which its port budgets count.

====== ================================ ================================
Corner ``clk`` (ps): range, mean        ``hclk`` (ps): range, mean
====== ================================ ================================
SS     570.8 to 768.2, mean 670.7       297.1 to 338.0, mean 333.7
TT     404.1 to 565.3, mean 472.8       225.9 to 252.9, mean 250.4
FF     see below, mean 364.0            185.8 to 206.7, mean 204.7
====== ================================ ================================

At FF the view's earliest ``clk`` path (311.8 ps) reads above its latest
(267.5 ps), both below the sign-off's mean of 364.0 ps; that corner's
``clk`` range is not to be used (section 10).

4. Resets
=========

Both resets are active low and may be applied alone. Every flip-flop has a
synchronous reset, so each clock must run while its reset is low. The effect
of each reset alone is given below, and the port detail is in LRE State
Engine: Interface Specification, section 7.

============ ================================================================
Reset        Effect of this reset alone
============ ================================================================
``rst_n``    May be asserted and released at any time, and must stay low for
             at least two ``clk`` cycles. It is synchronized inside the block
             and reaches the partitions through the spine stages. Buffered
             tokens, unsent results and the command in progress are lost, and
             ``BUSY`` ends. SRAM contents and every register keep their
             values. ``tok_ready``, ``state_load_ready``, ``out_valid`` and
             ``state_store_valid`` stay low, and ``STATUS.CORE_READY`` reads
             0, until the core has refreshed its copies of the registers,
             within 64 ``clk`` cycles after the reset ends.
``hresetn``  Must be released on a rising edge of ``hclk`` within the
             AHB-Lite budget, because it is used without a synchronizer. A
             transfer in the first ``hclk`` cycle after the reset is served.
             While it is low, ``hreadyout`` is high and transfers are
             ignored. Every register returns to its reset value, so
             ``ENABLE`` becomes 0. Accepted tokens and their results
             complete, and ``CORE_READY`` stays 1. A save or load whose
             ``CMD`` write ended OKAY before the reset runs once to its end,
             with ``BUSY`` at 1 until it has completed.
============ ================================================================

The resets need no order. The refresh request after either reset stays
pending until both domains are out of reset, so the projection unit, the
vector unit and the DMA need no reset sequencing.

5. Modes and Scan
=================

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1). The
block has 34 scan chains on ``scan_in[33:0]`` and ``scan_out[33:0]`` with one
``scan_en``, and no chain crosses a clock domain. A chain output is the
inverse of its last flip-flop's state, because the kit's scan flip-flop has
only an inverted output. ``scan_en`` must settle within 2.0 ns of the ``clk``
edge that precedes its use, the shift mode's port budget, because the block's
own tree to every scan flip-flop is timed with that input delay. The top's two
chains also pass through lockup latches, transparent while the clock is low,
which add no shift cycle. The
chains are listed below.

=========== ====================== ========== ======================== ===================
Chain       Logic                  Clock      Flip-flops               Run
=========== ====================== ========== ======================== ===================
4h to 4h+3  Partition ``u_headh``  ``clk``    2,155, 2,155, 2,155,     head-route-4
                                              2,156
32          Top                    ``clk``    5,666                    top-place-5
33          Top                    ``hclk``   311                      top-place-5
=========== ====================== ========== ======================== ===================

Scan wiring and ``scan_en`` are not staged in the spine, so the pipelining of
the spine changes no chain.

6. Power Grid
=============

VDD and VSS are straps on M7, M8 and M9 at a pitch of 10.8 µm over the whole
L. The chip feeds each supply on M9 under bumps of 16 µm on a 50 µm grid,
VDD centred at (25 + 50i, 25 + 50j) µm and VSS at (50 + 50i, 50 + 50j) µm.
Bumps over the notch are left out, which gives 88 VDD and 70 VSS feed points
(run top-route-2). The M9 straps under each bump are the supply pins of the
abstract.

The static IR drop limit of 3% a rail at the sustained workload is shared out
between the levels, because their drops add. It is measured from the feed
points above, so the chip's own drop to the bumps comes on top. The shares
and the figures measured so far are given below.

=============== ====== ============================ =================================
Level           Limit  Measured                     Run
=============== ====== ============================ =================================
Partition       1.0%   0.364% (estimate)            head-route-5 repaired, sign-off
Top grid        2.0%   1.312% (estimate)            release-top-vt, sign-off
Whole block     3.0%   1.676%, the sum of the two   ``make ir-budget``
=============== ====== ============================ =================================

The block drew 207.09 mW at the sustained workload in the same top run, with
each SRAM at the stated mean of 0.7 mW (estimate).

7. Port Budgets
===============

The budgets below apply to the ports of each interface in both directions,
as input and output delay, so ``tok_ready`` has a 400 ps output delay. They
assume a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load on every port, and
count from the mean clock latency of the block's registers, which the
hand-off SDC gives as a reference pin.

==================== =================================== ========= =========
Interface            Ports                               ``func``  ``shift``
==================== =================================== ========= =========
Token input          ``tok_*``                           400 ps    2.0 ns
Output stream        ``out_*``                           450 ps    2.0 ns
State port           ``state_load_*``, ``state_store_*`` 550 ps    2.0 ns
AHB-Lite             ``h*``                              1.1 ns    2.0 ns
Scan                 ``scan_*``                          none      2.0 ns
==================== =================================== ========= =========

``rst_n`` is asynchronous and bounded to one ``clk`` period of wire. The
pipelined spine adds cycles between the top column and the partitions, but
no port, pin, budget or beat format changes.

8. Revision B
=============

Revision B adds ``CTRL`` bit 1, ``ORDERED``, which is reserved in revision A.
The ordered grant, and when a written value of the bit takes effect, are
given in the Interface Specification, section 6.4. With the bit clear, the
grant stays round-robin. The ``ID`` register is the same in both revisions,
so software tells them apart by writing ``ORDERED`` and reading it back (0
in revision A).

Revision B also stores -32,767 where a negative overflow of the state update
stored -32,768. The output saturation is unchanged. Neither change touches a
pin, so the abstract is the same for both revisions.

The steps that software must take after each reset are given below.

============== ================================================================
Reset          Steps
============== ================================================================
``hresetn``    Rewrite every ``SHIFTh``, then ``CTRL``, and send no token until
               64 ``clk`` cycles after the last write. In revision B
               ``ORDERED`` reads 0 after the reset, and the Interface
               Specification, section 6.4, gives when a rewritten
               ``ORDERED`` takes effect. ``BUSY`` reads 1, and a ``CMD``
               write ends with ERROR, until a command written before the
               reset has completed.
``rst_n``      Wait for ``STATUS.CORE_READY``. Discard a partial save image and
               repeat the command. Reload each slot or restart it with START,
               because an update or load cut short leaves the slot partly
               written. In revision B, with ``ORDERED`` set, the ordered
               grant is in effect from the refresh after the reset: send one
               token to every head in each step.
============== ================================================================

9. Hand-off Views
=================

``make handoff`` writes the views of both levels and both revisions from the
final databases into ``build/handoff/LEVEL/REVISION/``, with ``A`` and ``B``
as the revisions. It never starts a flow stage. Revision A is read from
``build/LEVEL/final/``, and revision B from ``LEVEL.odb`` and ``LEVEL.gds``
in ``build/LEVEL/revb/``. A revision whose database is missing is skipped
with a line naming the missing files, and the target then fails, so an
incomplete hand-off cannot pass. ``HANDOFF_PARTS="lre_head/A lre_top/A"``
writes revision A alone. Every corner is written by an OpenROAD session of
its own, because with several corners loaded the fast view takes the slow
clock-to-output. The files of one level and revision are listed below.

=============================================== ======== =============================================
File                                            View     Content
=============================================== ======== =============================================
``LEVEL.gds``                                   GDS      Copy of the final GDS (the top's holds the
                                                         partitions)
``LEVEL.lef``                                   LEF      Abstract, obstructions cut back to the L
``LEVEL_ss.lib``, ``LEVEL_tt.lib``,             Liberty  Timing view of one corner
``LEVEL_ff.lib``
``LEVEL.v``                                     Verilog  Netlist without fill and tap cells
``LEVEL_physical.v``                            Verilog  Netlist with every cell and the supply pins,
                                                         for LVS
``LEVEL_ss.spef``, ``LEVEL_tt.spef``,           SPEF     Parasitics of one corner, extracted with the
``LEVEL_ff.spef``                                        kit's RC rules
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``         SDC      Constraints of one mode, read on the final
                                                         database and written back by ``write_sdc``
``manifest.txt``                                         Each file with its level, revision, corner or
                                                         mode, size and sha256, the source databases
                                                         and the commit
=============================================== ======== =============================================

The views have the following properties, which integration should know.

- The timing views are written with ``write_timing_model`` from the ``func``
  SDC without its driving cell, which would otherwise be counted into every
  arc, and with ``scan_en`` free, so that the shift arcs stay in the view.
- The top's view has no arcs on ``scan_in``, because ``func`` cuts the scan
  paths, and none on its unread and constant AHB-Lite bits.
- The kit's RC rules hold one corner, so the three SPEF files of a level hold
  the same parasitics.
- The SDC files need only the netlist and the kit's Liberty views. The
  delays of each port count from a register clock pin near the mean latency
  (``-reference_pin``).
- ``lre_top.v`` instantiates ``lre_head``, which ``lre_head.v`` defines.

The views of release 1.0 were written by ``make handoff THREADS=2`` from
the release build, one session at a time, beside that build's release
runs: the partition's from its final database (revision A) and its
revision B database, a corner in 52 to 64 s and a mode in 28 to 31 s; the
top's of revision A from the final database of release-top-vt, a corner
in 49 to 57 s and a mode in 26 to 27 s, and those of revision B from the
database of release-revb-vt, a corner in 49 to 58 s and a mode in 23 to
24 s. It found all four parts written. Each manifest names its source
databases by their SHA-256; its commit line reads ``b94f7ca-dirty``, since
the build's clone then held the figures that its sign-off runs had just
recorded.

10. Open Items
==============

The items below are open. The first two are listed with their figures and
causes in LRE Run Record: Release Runs, section 10. The views above come
from the release build of release 1.0.

==================================== ========================================================
Item                                 Effect on integration
==================================== ========================================================
Spine segments of about 350 µm       Internal only. Flat timing across the partition pins
against 200 µm                       passes with 351.9 ps of setup at SS (release-top-vt)
Top spare map: no spare within 15    A later metal-only change at the ``hrdata`` pins has no
µm of the register block's constant  spare gate nearby; rewiring a constant bit to a register
read-data drivers at the left edge   needs none
Top timing view: clock tree path at  At FF the earliest ``clk`` latency reads above the latest.
FF                                   ``write_timing_model`` appears to take a partition's pin
                                     arrival without its own tree. Take the block's FF latency
                                     from the sign-off's mean (section 3)
Shift timing of the top's scan       The top's view has no scan arcs, and shift is timed from
ports                                ``lre_top_shift.sdc`` alone
==================================== ========================================================
