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

``CTRL`` bit 1 (``ORDERED``), reserved in revision A, selects the output
grant. With the bit set, the collector grants an output only to the
partition at its round-robin pointer, which waits there and then moves on
by one, so the outputs of every token leave in ascending head order. With
the bit clear, the grant stays round-robin over the waiting partitions.
Store bursts are always granted round-robin. The new signals are listed
below.

================ ====== ====================== ==========================================
Signal           Clock  Module                 Function
================ ====== ====================== ==========================================
``ctrl_ordered`` hclk   ``lre_top_registers``  ``CTRL[1]``, cleared by ``hresetn``, read
                                               back through ``ctrl_next``
``hold_ordered`` hclk   ``lre_top_crossing``   Held copy, loaded with ``hold_load``
``ordered_copy`` clk    ``lre_top_crossing``   Core copy, loaded with ``refresh_capture``
``out_waiting``  clk    ``lre_top_collector``  The pointer's own request with the copy set,
                                               any request with it clear
================ ====== ====================== ==========================================

The bit rides on the held mirror of ``CTRL``, so it reaches the core within
the 64 ``clk`` cycles of Interface Specification, section 6.2. The held
registers of revision A are clocked by the gated ``hold_clk``. A spare flop
sits on an ungated ``hclk`` leaf, so ``hold_ordered`` takes ``hold_load`` as an
enable instead. ``ordered_copy`` has no reset, which saves the gate that a
reset costs on a spare scan flop. No output can wait between a core reset
and the refresh that follows it, so its value before that refresh is never
used.

The bench patch adds a check to the ``commands`` run, compiled only with
``LRE_REVISION_B``. It sets ``ORDERED``, holds ``out_ready`` low and sends one
token to head 3 and then to heads 0 to 2 and 4 to 7. Head 3's output fills the
output buffer, and the other seven must then leave in ascending head order.
Round-robin would continue from head 4.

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
B      +11      +1    -1   0    +8  +3   23    +22
====== ======== ===== ==== ==== === ==== ===== ===

Change B adds 7 cells in the register block, 8 in the crossing and 8 in the
collector. Both changes are within the limit of 30. These are synthesis
estimates. The netlist change will be mapped by hand onto the placed spares
in a later stage, where one select inverter for several muxes, or a flop's
QN, can replace several of the inverters counted here.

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

These runs are not part of ``make eco-count``. The revision B sign-off
configuration is meant to repeat them through the bench check.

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

The items below were not done here.

- The netlist change on the routed databases, its equivalence with the
  revision B RTL and its sign-off.
- A check that enough spare clusters lie within reach of the register block
  and the collector. Each cluster holds one cell of each type, and change B
  as counted uses ten inverters, seven muxes and three flops.
- A design description and sign-off configuration for revision B. They need
  the files of ``build/eco/revision_b``, the bench define ``LRE_REVISION_B``,
  and ``u_crossing.hold_ordered`` in the held-value crossing entry.
