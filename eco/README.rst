================================
LRE State Engine: Revision B RTL
================================

1. Design
=========

Revision B is the metal-only respin of the engine (LRE State Engine
Specification, section 10). It changes the negative clamp of the state update
and adds an ordered grant mode to the collector. The revision A RTL in
``rtl/`` stays frozen, so that make rebuilds its database, and revision B is
kept as patches for ``patch -p1`` against the repository root. Make applies
them to a copy under ``build/eco/revision_b``. The patches are listed below.

=================================== ====== ===================================================
Patch                               Change Files
=================================== ====== ===================================================
``revision_b_saturation.patch``     A      ``rtl/lre_head_update_lane.sv``
``revision_b_ordered_grant.patch``  B      ``rtl/lre_top_registers.sv``,
                                           ``rtl/lre_top_crossing.sv``,
                                           ``rtl/lre_top_collector.sv``, ``rtl/lre_top.sv``,
                                           ``doc/interface.rst``
``revision_b_bench.patch``          B      ``tb/lre_tb.sv``
=================================== ====== ===================================================

2. Change A: Symmetric Saturation
=================================

In every update lane a negative overflow stores -32,767 in place of -32,768.
The clamp select ``clamp_low`` (shifted sum at most -32,768) is a kept net in
revision A, so the patch sets bit 0 in the clamp branch only. This is the same
function as an OR of ``clamp_low`` into bit 0 of the ``write_element``
register's input, which the netlist change builds from one NOR2 and one
inverter in each lane. The output saturation is unchanged.

3. Change B: Ordered Grant
==========================

3.1 Design
----------

``CTRL`` bit 1 (``ORDERED``), reserved in revision A, selects the output
grant. While the core's copy of the bit is set, the collector grants an
output only to the partition at its output pointer, which waits there and
then moves on by one. While it is clear, the grant stays round-robin over
the waiting partitions. Store bursts are always granted round-robin. The
core's copy takes the held value at every refresh, but can rise only in the
first refresh after a core reset, while ``core_refreshed`` is still clear.
The new signals are listed below.

================== ====== ====================== ==========================================
Signal             Clock  Module                 Function
================== ====== ====================== ==========================================
``ctrl_ordered``   hclk   ``lre_top_registers``  ``CTRL[1]``, cleared by ``hresetn``, read
                                                 back through ``ctrl_next``
``hold_ordered``   hclk   ``lre_top_crossing``   Held copy, loaded with ``hold_load``
``ordered_copy``   clk    ``lre_top_crossing``   Core copy, loaded on ``refresh_capture``
                                                 with ``hold_ordered && (ordered_copy ||
                                                 !core_refreshed)``
``out_waiting``    clk    ``lre_top_collector``  The pointer's own request with
                                                 ``ordered_copy`` set, any request with it
                                                 clear
================== ====== ====================== ==========================================

The bit rides on the held mirror of ``CTRL``, so a cleared bit reaches the
core within the 64 ``clk`` cycles of Interface Specification, section 6.2.
The held registers of revision A are clocked by the gated ``hold_clk``. A
spare flop sits on an ungated ``hclk`` leaf, so ``hold_ordered`` takes
``hold_load`` as an enable instead. ``ordered_copy`` has no reset, which
saves the gate that a reset costs on a spare scan flop. Its value before
the first refresh after a core reset is never used, because no output can
wait then, and that refresh loads ``hold_ordered`` whatever the copy held,
since ``core_refreshed`` is clear.

3.2 Order of the Outputs
------------------------

The grant keeps no record of steps. The ordered grant starts only at a
point that the design knows to be a step boundary: the first refresh after
a core reset. The core reset discards every token and result and sets the
output pointer to ``u_head0``, and no token header is accepted before that
refresh, which also loads the core's copy of ``ENABLE``. From there, with
one token to every head in each step, the outputs of every step leave in
ascending head order from ``u_head0``, in whatever order the tokens of the
step arrive, because the grant waits at the pointer. A cleared bit returns
the grant to round-robin at the next refresh, at any point.

A bit set anywhere else (in mid-step, between the grants of one step, after
round-robin, or after the round-robin drain that follows a fabric reset)
takes effect only in the refresh after the next core reset, so the grant
stays round-robin until then and no output is held. ``CTRL`` reads the
written value at once. A fabric reset clears ``ctrl_ordered``, and the
refresh after it clears the copy, unless the bit has been written again
before that refresh; the ordered grant then goes on unbroken from the step
boundary at which it started. The rule, as software sees it, is given in
the Interface Specification, section 6.4.

3.3 Limit of the Spare Cells
----------------------------

An ordered grant that could start at any point would need the collector to
know, when the bit takes effect, which heads have already been granted in
the current step. After round-robin this can be any set of heads that holds
the head granted last. For one pointer value that is 2^7 = 128 sets, for
which the collector's base registers (pointer, requests and burst state)
hold the same values, so at least seven more flops are needed, each with a
gate of its own at its D input, and at least three more gates must drive the
pointer's next value or the pick. With the change's other cells this comes
to at least 35 spare cells, against the limit of 30. A rule that only
avoided the hang would cost as much, because the held state of the mid-step
case is the same as that of a legal step whose token for head 3 came before
the token for head 0, where the ordered grant must wait.

Starting the ordered grant only after a core reset needs no such record.
It costs one term at the input of ``ordered_copy``, and change B stays
within 30 spare cells (section 4).

4. Spare Cell Count
===================

4.1 Method
----------

``make eco-count`` copies ``rtl/``, ``tb/`` and ``doc/`` to ``build/eco/base``
and ``build/eco/revision_b``, applies ``ECO_PATCHES`` (all three patches by
default) to the second copy with no fuzz, and runs ``eco/spare_count.tcl`` in
yosys. The script synthesizes the changed modules of both copies with
``read_slang`` and ``synth -flatten -noabc``. Flops are mapped by
``dfflibmap`` to ``DFFHQNx1``, which stands for the scan flop ``SDFHx1``
because both have only QN. The generic gates are then mapped one by one onto
``INVx1``, ``NAND2x1``, ``NOR2x1``, ``XOR2x1`` and ``AO22x1`` (the spare mux)
by ``eco/spare_map.v``. The Liberty views of these cells are cut at run time
from the kit's RVT SS files into ``build/eco/lib``.

ABC was tried first, on a Liberty file of the spare cells and a buffer,
which its default script needs. It restructures a whole module, and between
the two copies of the update lane it moved one cell type by 25 to 35,
although the change is a single OR. The gate-by-gate mapping leaves
unchanged logic identical in both copies. Every gate gets inverters of its
own, so the counts lean high.

The target fails when a change adds more than 30 spare cells, when a change
alters the count of a cell that is not a spare type, when a patch does not
apply exactly, or when a step cannot run.

4.2 Results
-----------

The counts below are from ``make eco-count`` on the current tree
(``build/eco/count/spare_count.txt``). Added is the sum of the increases over
the cell types. Change A is counted over the four lanes of one partition and
change B over the register block, the crossing and the collector.

====== ======== ===== ==== ==== === ==== ===== ===
Change Inverter NAND2 NOR2 XOR2 Mux Flop Added Net
====== ======== ===== ==== ==== === ==== ===== ===
A      +4       0     +4   0    -4  0    8     +4
B      +13      +2    0    0    +8  +3   27    +26
====== ======== ===== ==== ==== === ==== ===== ===

Change B adds 7 cells in the register block, 12 in the crossing and 8 in the
collector. Added exceeds the sum of the types by one, because the register
block loses a NOR2. Both changes are within the limit of 30. These are
synthesis estimates.

4.3 Netlist Change
------------------

The revision B stage of the top (``flow/lre_top/eco_revb.tcl``) maps change B
by hand onto the placed spares, where a flop's ``QN`` or a net of the base
replaces several of the inverters counted above. The cells by part are listed
below. Two parts depend on the nets that the stage finds in the base: if the
``CTRL`` write strobe exists in one polarity only, the other costs one
inverter, and if no single net carries the request at the output pointer, an
AO22 selects it by one pointer bit from two nets that each equal it for one
value of that bit. The counts below are as the stage mapped change B on the
routed top of run top-route-13, which repeats top-route-12 (run top-revb-7,
23 cells, LRE Run Record: Release 1.1 Top and Revision B, section 7), where
each of these parts cost one cell. Run without routing on the clock tree
stage's database of the same build (``scripts/eco_revb_dry_run.sh``), the
stage took the same 23 cells.

============================== ===== ======== ===== ==== === =====
Part                           Flop  Inverter NAND2 NOR2 Mux Total
============================== ===== ======== ===== ==== === =====
``CTRL`` bit and read data     1     2        0     1    4   8
Held value and core copy       2     3        2     0    3   10
Repeaters up the column        0     3        0     0    0   3
Grant wait at the pointer      0     0        0     0    2   2
Change B                       3     8        2     1    9   23
============================== ===== ======== ===== ==== === =====

The core copy's next value is formed as ``ordered_copy ? keep : rise``, in
the AO22 at its D input, from two terms that the crossing forms from its own
nets: ``keep = hold_ordered | !refresh_capture``, a NAND2 of
``refresh_capture`` and the hold flop's ``QN``, and ``rise = refresh_capture
& hold_ordered & !core_refreshed``, a NAND2 of ``refresh_capture`` and an
AO22 used as an AND2 of ``hold_ordered`` and the ``QN`` of
``core_refreshed``. Both terms run about 160 µm up the column to the copy,
which sits by the arbiter's ``out_room`` load, and spare inverters half way
repeat them: two on ``keep`` and one on the inverted ``rise``. The grant
wait takes the ``QN`` of ``ordered_copy``. The stage checks the next values
of ``ctrl_ordered``, ``hrdata[1]``, ``hold_ordered`` and ``ordered_copy``,
and the arbiter's ``out_room`` in both modes, on signatures before it routes.
``refresh_capture`` and ``hold_load`` get random patterns of their own there,
because the base registers make them rare (``refresh_capture`` was 1 in 11
of 1,024 patterns). Without them, the check of ``ordered_copy`` passed a
copy built without the ``core_refreshed`` term; with them, that wrong
mapping fails the check and stops the stage.

The target was seen to fail on bad input. A patch that moves the clamp to
-32,000 (written under ``build/eco/bad`` and not committed) gave 36 for
change A and ended with an error. A patch with changed context stopped at
``patch``, and an unset kit path stopped at the Liberty read.

5. Simulation
=============

The testbench was built by Verilator 5.046 (``--binary --timing``, with the
X-initialization options of the sign-off bench check) on the copies made by
``make eco-copy`` and run from the repository root. The SRAM was the kit's
``fakeram_256x64`` model with its write corrected to overwrite, and the clock
gate a behavioural latch model, both written under ``build/eco`` for these
runs only. The results are listed below.

=============================== ================== =========================== ==============================
RTL                             Bench              Runs                        Result
=============================== ================== =========================== ==============================
Revision B                      Revision B,        All twelve runs of          All BENCH PASS, workload at
                                ``LRE_REVISION_B`` ``designs/lre_top.json``    1,024.0 cycles a token
Revision B, with the ordered    Revision B,        All twelve runs             9 of 12 pass. The stalls
grant patch of commit 8ebf868,  ``LRE_REVISION_B``                             run holds head 3's output of
whose grant starts at any                                                      the mid-step case (1 output of
refresh by a pointer reset                                                     slot 3.0 missing after 3,072
                                                                               cycles). The stalls, commands
                                                                               and fabric reset runs see the
                                                                               outputs leave 0 to 7 where
                                                                               ``ORDERED`` was written
                                                                               without a core reset, in place
                                                                               of 3 to 7, 0 to 2
Revision A                      Revision A         All twelve runs             All BENCH PASS
Revision B                      Revision A         ``saturation +seed=4``      BENCH FAIL at the R2 token
                                                                               (head 1, slot 0): o[0] is
                                                                               -32,767, expected -32,768
Revision B                      Revision A         ``commands +seed=5``        BENCH FAIL: ``CTRL`` reads
                                                                               0x2 where bit 1 was reserved
Revision B                      Revision A         ``workload``                BENCH PASS
Revision A                      Revision B,        ``saturation +seed=4``,     BENCH FAIL on -32,768 and on
                                ``LRE_REVISION_B`` ``commands +seed=5``        ``CTRL`` bit 1 and grant order
Revision B, collector hunk out  Revision B,        ``commands +seed=5``        BENCH FAIL: heads left in the
                                ``LRE_REVISION_B``                             order 3, 4, 5, 6, 7, 0, 1, 2
=============================== ================== =========================== ==============================

The first two rows are ``make eco-bench`` (``signoff run`` of the bench
check): on the current patches (104 s), and with ``ECO_PATCHES`` naming the
ordered grant patch of commit 8ebf868 in place of the current one, under
another ``BUILD`` folder (94 s). The second is ``make eco-bench
BUILD=OTHER ECO_PATCHES="eco/revision_b_saturation.patch
eco/superseded/revision_b_ordered_grant_8ebf868.patch
eco/revision_b_bench.patch"``. The ordered grant checks of the revision B
bench cover:

- ``ORDERED`` written without a core reset, which leaves the grant
  round-robin: after a stall and after round-robin (stalls), after the bit
  was cleared (commands), and after the round-robin drain that follows a
  fabric reset (resets, fabric);
- ``ORDERED`` written in mid-step, with head 3's token of the step after it
  and a whole step behind that: all sixteen outputs leave, by round-robin
  (stalls);
- the ordered grant after a core reset: eight outputs that finish from head
  3 onwards leave from head 0 (stalls, commands, resets), and two steps
  whose tokens go in the head order 3, 0, 1, 2, 4, 5, 6, 7 leave as 0 to 7
  twice (stalls);
- a fabric reset while ordered outputs wait, after which they leave by
  round-robin (resets, fabric), and ``CTRL`` read back after each write and
  reset.

The other rows were run on an earlier revision B patch, with the clock gate
and SRAM models described above, and have not been repeated. These runs
are not part of ``make eco-count``. The revision B sign-off configuration
repeats the first row through its bench check.

6. Document Changes
===================

The ordered grant patch updates the ``CTRL`` row, section 4 and section 8 of
the Interface Specification. The specification text below changes with
revision B and is not patched, because it describes both revisions.

========================================= ===============================================
Place                                     Revision B text
========================================= ===============================================
Specification, section 2.2, row S'        S' ranges from -32,767 to 32,767
Specification, section 2.3                The update clamps a sum at or below -32,768 to
                                          -32,767. The output saturation keeps -32,768
Specification, section 5.2, Collector     Round-robin or ascending head grant of whole
                                          bursts, skid buffer for each destination
========================================= ===============================================

7. Open Items
=============

No item of change B is open. The revision B sign-off of both levels passes
on the mapping of section 4.3 (LRE Run Record: Release 1.1 Top and
Revision B, section 7).
