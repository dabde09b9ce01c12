=================================================
LRE Run Record: Scan Shift on the Final Databases
=================================================

1. Cause
========

The scan shift simulation of release 1.0 read the chains-stage database of
each level and nothing later. The stages after it change the scan paths and
the scan enable network: the hold repairs of the clock tree, global route
and routed repair stages put cells on QN-to-SI paths, the routed repair
splits scan enable nets that exceed the slew limit, and revision B wires
spare scan flops, which sit in the chains, into logic. Equivalence and the
gate-level runs of sign-off hold ``scan_en`` at 0, so a chain broken,
reordered or inverted by those stages passed every check that ran. The
release record nevertheless gave the target as met.

Three gaps were found in the check itself:

- The bench took each chain's length and polarity from a trace of the same
  netlist, so an inverter added on a chain changed the expected polarity
  with it and the chain still passed.
- A chain in another order than the order file stopped the trace with an
  error, which the check reports as not run (status 2), not as failed.
- The top shifted only its own two chains (32 and 33). Chains 0 to 31, which
  run from the top's scan ports through the partitions, were not shifted.

A fourth came to light on a filled copy of a routed database. The netlist
writer kept the fill and tap cells, and a final partition database holds
314,209 fill cells that have no model, so the simulation of any final
database would have stopped at compilation.

2. Change
=========

The trace (``scripts/scan_shift/netlist.tcl``) now holds every chain to the
order file of its chains stage and reports a miss, which fails the check
(status 1), where a chain passes another cell than a buffer, delay cell,
inverter or lockup latch, meets a net with no driver, holds its flops in
another order, runs through another partition chain, or has another number
of inversions modulo 2 than it has flops. The bench takes each chain's
length and polarity from the order files, so a change of either fails in
simulation. At the top every partition is a shell whose four chains are
shift registers of the lengths in the partition's order file, moving only
while the partition's ``scan_en`` is high, so the top's wiring of all 34
chains and of ``scan_en`` is shifted. The partition's own netlist is
shifted at its own level. Fill and tap cells are left out of the netlist,
as in the hand-off netlist.

The targets are listed below. The final-database targets replace the
chains-stage ones in ``make signoff`` (32 steps), each after the stage that
makes its database. The chains-stage targets remain as early checks for
work on the chains stages.

======================== =================================== =============================================
Target                   Database                            Bad case (must fail on that chain)
======================== =================================== =============================================
scan-shift-final         ``lre_head/final/lre_head.odb``     inverter before the middle flop of chain 1
scan-shift-revb          ``lre_head/revb/lre_head.odb``      middle flop of chain 2 swapped with the next
scan-shift-top-final     ``lre_top/final/lre_top.odb``       input of ``u_head1`` chain 1 (top chain 5)
                                                             on a net with no driver
scan-shift-top-revb      ``lre_top/revb/lre_top.odb``        inverter before the middle flop of chain 33
scan-shift (early)       ``lre_head/chains.odb``             SI of the middle flop of chain 1 tied low
scan-shift-top (early)   ``lre_top/chains/lre_top.odb``      SI tied low in chain 33, or the middle lockup
                                                             of chain 32 with D tied low
======================== =================================== =============================================

The check before and after the change compares as follows.

============================== ================================ ================================
Property                       Before                           After
============================== ================================ ================================
Databases shifted              chains stage of each level       final database of each level and
                                                                revision
Top chains shifted             2 of 34                          34 of 34
Polarity expected              from the trace of the same       from the order file
                               netlist
Chain in another order         not run (status 2)               failed (status 1)
Fill cells in the netlist      kept, no model                   left out
============================== ================================ ================================

3. Runs
=======

3.1 Partition
-------------

The stage databases of the partition build made from the flow of commit
60f1f6d, whose stage input hashes match that commit, were copied into a
build folder of their own as they appeared and shifted there at 2 threads
(the final database at 1).
Each run traced and shifted all four chains (2,155, 2,155, 2,155 and 2,156
flops, 4,328 shift cycles). The buffers and delay cells on the chains show
where the hold repairs put cells on the scan paths.

======================== ========================== ====================== =============== ======
Database                 Stage                      Buffers on chains      Result          Time
                                                    0 / 1 / 2 / 3
======================== ========================== ====================== =============== ======
``chains.odb``           chains stitched            2 / 2 / 2 / 2          pass, 0 misses  261 s
``cts.odb``              clock tree hold repair     156 / 141 / 130 / 92   pass, 0 misses  198 s
``global_route.odb``     global route hold repair   164 / 151 / 134 / 98   pass, 0 misses  208 s
``routed.odb``           detailed route             164 / 151 / 134 / 98   pass, 0 misses  189 s
``final/lre_head.odb``   repair, finish and fill    164 / 151 / 134 / 98   pass, 0 misses  290 s
======================== ========================== ====================== =============== ======

A filled copy of ``global_route.odb`` (314,209 fill cells placed in a
session of its own) also passed, in 218 s, once the fill cells were left
out of the netlist.

The three defect kinds were each run on ``cts.odb``, and each failed as
it should (status 1):

============ ===== ======================================================= ===============================
Defect       Chain Lines of the check                                      Shift
============ ===== ======================================================= ===============================
invert       1     ``MISS chain 1: 2156 inversions against 2155 flops in   2,173 of 2,173 bits mismatch
                   the order, so the chain is inverted``
swap         2     ``MISS chain 2: order differs from the chains stage's,  0 mismatches
                   position 1077 holds g_lane\[0\].u_update/state\[15\]
                   ...``
cut          3     ``MISS chain 3: net scan_shift_cut has no driver,       1,065 of 2,172 bits mismatch
                   traced 1078 flops back from scan_out``
============ ===== ======================================================= ===============================

The swap shows why the trace must judge the order: a chain of the same
length and polarity in another order shifts without a mismatch.

The final database is the one that is signed off and handed off. On it
(``make scan-shift-final``, 1 thread) every chain
shifted with 0 mismatches. Its bad case (``make scan-shift-final-bad``)
failed as it should, in 276 s:

    scan_shift: MISS chain 1: 2156 inversions against 2155 flops in the order, so the chain is inverted

    scan_shift: chain 1, length 2155, 2155 inversions, 2173 bits compared, 2173 mismatches

The early check on ``chains.odb`` (``make scan-shift``) passed in 261 s,
and its bad case (``make scan-shift-bad``) still fails on the changed
scripts. No stage of this build broke, reordered or inverted a chain, so no
stage was changed. The repair on the routed layout added one cell and no scan
path cell (the buffer counts equal those of ``routed.odb``).

3.2 Top
-------

No top database of the main build existed during these runs (it had
reached synthesis). The top's code path was therefore run on a trial top
in the own build folder: its synthesis, floorplan, placement, tree, chains
and clock tree stages were made by the flow of commit 60f1f6d at 2 threads
on trial partition views, written from the partition's ``global_route.odb``
with placement parasitics (the tree stage took 444 s). The trial chains
stage stitched 5,977 flops (5,666 on ``clk``, 311 on ``hclk``) with 85
lockup latches.

================================ ========================================================= ======
Database                         Result                                                    Time
================================ ========================================================= ======
trial ``chains/lre_top.odb``     pass, all 34 chains, 0 misses: chains 0 to 31 through the 243 s
                                 partitions with 7 to 12 buffers each, chain 32 with 77
                                 lockups, chain 33 with 8
trial ``cts/lre_top.odb``        pass, all 34 chains, 0 misses: 8 to 14 buffers on each    245 s
                                 chain through a partition, 36 on chain 32 and 6 on 33
trial ``cts/lre_top.odb``,       fails, the trace counts 312 inversions against 311 flops  238 s
inverter in chain 33             and 11,037 of 11,037 bits mismatch
first trial placement, input     fails, the trace meets a net with no driver and 1,097 of  178 s
of top chain 5 cut               2,173 bits mismatch
================================ ========================================================= ======

The first trial placement was made on the partition abstract from
``grid.odb``, before the trial views, and its own chains were not yet
stitched, so only the chains through the partitions were judged there. On
it, the first trial of the 34-chain bench failed on every chain through a
partition although the shells shifted correctly. Verilator 5.046 mixes up
the queues of an unpacked array of more than 32 queues (33 gives wrong
contents in a small test, 32 does not), and the bench kept one queue a
chain. It now keeps one word a cycle.

4. Main Build
=============

The main build's partition (run head-route-7, the flow of commit 60f1f6d)
and its revision B (head-revb-4) were then shifted on their final databases
at 2 threads. Both passed, and both bad cases failed as they should.

=============================== ===================================================== ======
Target                          Result                                                Time
=============================== ===================================================== ======
``make scan-shift-final``       pass, 4 chains, 0 mismatches                          232 s
``make scan-shift-final-bad``   fails: chain 1 has 2,156 inversions against 2,155     \-
                                flops, so the chain is inverted
``make scan-shift-revb``        pass, 4 chains, 0 mismatches (8 spare gates wired)    197 s
``make scan-shift-revb-bad``    fails: chain 2's order differs from the chains        \-
                                stage's at position 1077
=============================== ===================================================== ======

5. Not Run
==========

The top's route, repair rounds, final database and revision B did not
exist, so ``make scan-shift-top-final``, ``make scan-shift-top-revb`` and
their bad cases did not run on them, and the top's figures above rest on a
trial top with trial partition views up to its clock tree stage. ``make
signoff`` was not run, so its 32 steps were not seen together. The
partition's ``routed_eco.odb`` was not shifted apart from the final
database, which is that database with fill cells added.
