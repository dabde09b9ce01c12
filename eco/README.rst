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
grant. With the bit set, the collector grants an output only to the
partition at its output pointer, which waits there and then moves on by one.
The pointer is set to ``u_head0`` in the cycle in which the core's copy of the
bit rises, and the ordered grant takes effect one cycle later, so it always
starts at ``u_head0``. With the bit clear, the grant stays round-robin over
the waiting partitions. Store bursts are always granted round-robin. The new
signals are listed below.

================== ====== ====================== ==========================================
Signal             Clock  Module                 Function
================== ====== ====================== ==========================================
``ctrl_ordered``   hclk   ``lre_top_registers``  ``CTRL[1]``, cleared by ``hresetn``, read
                                                 back through ``ctrl_next``
``hold_ordered``   hclk   ``lre_top_crossing``   Held copy, loaded with ``hold_load``
``ordered_copy``   clk    ``lre_top_crossing``   Core copy, loaded with ``refresh_capture``
``ordered_active`` clk    ``lre_top_collector``  ``ordered_copy`` one cycle later, selects
                                                 the grant
``ordered_start``  clk    ``lre_top_collector``  ``ordered_copy`` set and ``ordered_active``
                                                 clear, sets ``out_pointer`` to 0
``out_waiting``    clk    ``lre_top_collector``  The pointer's own request with
                                                 ``ordered_active`` set, any request with
                                                 it clear
================== ====== ====================== ==========================================

The bit rides on the held mirror of ``CTRL``, so it reaches the core within
the 64 ``clk`` cycles of Interface Specification, section 6.2. The held
registers of revision A are clocked by the gated ``hold_clk``. A spare flop
sits on an ungated ``hclk`` leaf, so ``hold_ordered`` takes ``hold_load`` as an
enable instead. ``ordered_copy`` and ``ordered_active`` have no reset, which
saves the gate that a reset costs on a spare scan flop. No output can wait
between a core reset and the refresh that follows it, and the core reset
sets the pointer to ``u_head0`` itself, so their values before that refresh
are never used.

The pointer is cleared by ``ordered_start``, which depends on ``clk``
registers only. Clearing it on ``refresh_capture`` with ``hold_ordered`` set
would be one cycle earlier, but would carry the ``hclk`` value to the pointer
through logic. A grant in the cycle of ``ordered_start`` is still made by
round-robin and keeps its place, and ``ordered_start`` overrides its move of
the pointer.

3.2 Order of the Outputs
------------------------

The grant keeps no record of steps. The outputs of every step leave in
ascending head order from ``u_head0`` when ``ORDERED`` takes effect at a step
boundary, where every head has had the same number of outputs granted, and
software then sends one token to every head in each step. This holds
wherever round-robin, or the round-robin drain that follows a fabric reset,
left the pointer. Software meets the condition by writing ``ORDERED`` when
every head has been sent the same number of tokens since the last core reset
and every output of them has been received.

When ``ORDERED`` takes effect with some heads already granted in the current
step (after round-robin, after such a drain, or between the grants of one
step), the grant still starts at ``u_head0``. The heads already granted then
send their output of the next step in the same pass as the heads still due,
so the two groups stay one step apart for as long as ``ORDERED`` is set, and
every later step leaves out of order. The output of the last step sent to a
head of the later group waits until a further step is sent or ``ORDERED`` is
cleared. For example, with heads 0 to 2 and 4 to 7 granted by round-robin,
``ORDERED`` set, and then head 3's token and one whole step sent, the outputs
leave as 0 1 2 3 4 5 6 7, where 3 is head 3's earlier output, and head 3's
output of the step waits while the grant waits at ``u_head0``.

3.3 Limit of the Spare Cells
----------------------------

Keeping the outputs in order after a change in mid-step needs the collector
to know, when the bit takes effect, which heads have already been granted in
the current step. After round-robin this can be any set of heads that holds
the head granted last. For one pointer value that is 2^7 = 128 sets, for which
the collector's base registers (pointer, requests and burst state) hold the
same values, so at least seven more flops are needed. Each of them must keep
its value over idle cycles and change on a grant, so its D input needs a new
gate of its own, fed from its own ``QN``. The grant must then pass
over the heads already granted. The base arbiter picks a partition from
``out_pointer`` and the request registers alone, so at least three more gates
must drive the pointer's next value or the pick. The end of a step must also
be found over all eight heads, which is not counted here. The lower bound is
listed below.

======================================================== ===========
Part                                                     Spare cells
======================================================== ===========
Change B without the pointer reset, as mapped (4.3)      21
Flops that record the heads granted in the step          7
A gate at the D input of each of those flops             7
Gates that drive the pointer's next value or the pick    3
Total, at least                                          38
======================================================== ===========

The savings known in the 21 cells come to three (the inverter at
``ctrl_ordered``, by storing the bit inverted, and two of the four repeaters,
by placing ``ordered_copy`` beside the crossing). That still leaves at least 35 cells against the limit of 30, so the order after a change
in mid-step cannot be kept within change B. It stays open as a defect of
revision B, and the usage condition of section 3.2 applies.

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
B      +13      +2    0    0    +8  +4   28    +27
====== ======== ===== ==== ==== === ==== ===== ===

Change B adds 7 cells in the register block, 8 in the crossing and 13 in the
collector. Added exceeds the sum of the types by one, because the register
block loses a NOR2 and the collector gains one. Both changes are within the
limit of 30. These are synthesis estimates.

4.3 Netlist Change
------------------

The revision B stage of the top (``flow/lre_top/eco_revb.tcl``) maps change B
by hand onto the placed spares, where a flop's ``QN`` or a net of the base
replaces several of the inverters counted above. The cells by part are listed
below, as the stage mapped them on the routed top of run top-route-12 (27
cells, LRE Run Record: Release 1.1 Top and Revision B, section 6). Two parts
depend on the nets that the stage finds in the base. On that synthesis the
``CTRL`` write strobe exists only inverted, which costs one inverter, and no
single net carries the request at the output pointer, so an AO22 selects it
by ``out_pointer[0]`` from two nets that each equal it for one value of that
bit.

============================== ===== ======== ===== ==== === =====
Part                           Flop  Inverter NAND2 NOR2 Mux Total
============================== ===== ======== ===== ==== === =====
``CTRL`` bit and read data     1     2        0     1    4   8
Held value and core copy       2     4        0     0    2   8
Repeaters up the column        0     4        0     0    0   4
Grant wait at the pointer      0     0        0     0    2   2
Pointer reset                  1     0        1     0    3   5
Change B                       4     10       1     1    11  27
============================== ===== ======== ===== ==== === =====

The pointer reset uses a spare ``clk`` flop for ``ordered_active`` (its D on
the inverted ``QN`` of ``ordered_copy``), a NAND2 of ``ordered_copy`` and the
``QN`` of ``ordered_active`` (low in the cycle of ``ordered_start``), and an
AO22 at the D input of each ``out_pointer`` register that ANDs its base next
value with that NAND2. The grant wait takes the ``QN`` of ``ordered_active`` in
place of that of ``ordered_copy``. The stage checks the next values of both
registers on signatures before it routes.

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
Revision B                      Revision B,        All twelve runs of          11 of 12 pass, workload at
                                ``LRE_REVISION_B`` ``designs/lre_top.json``    1,024.0 cycles a token.
                                                                               ``stalls +seed=3`` fails on
                                                                               ``ORDERED`` set in mid-step
                                                                               (section 3.3), listed in
                                                                               ``signoff/pending``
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

The first row is ``make eco-bench`` (``signoff run`` of the bench check) on
the current patches. Its ordered grant checks cover round-robin traffic
before ``ORDERED`` is set, a fabric reset while ordered outputs wait, and
``ORDERED`` set in mid-step. The other rows were run before the pointer
reset of section 3.1 and have not been repeated. These runs are not part of ``make
eco-count``. The revision B sign-off configuration repeats the first through
its bench check.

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

The item below is open.

- The order of the outputs after ``ORDERED`` takes effect in mid-step
  (section 3.3). It cannot be kept within the spare cells of change B, and
  the bench check that shows it is listed in ``signoff/pending``.
