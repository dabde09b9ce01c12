=============
Design Review
=============

1. Findings
===========

The plan of the LRE state engine was checked before design work by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Cases R1 to R12 come from that review. Cases C1 to C5 were
found afterwards by reading the plan against the requirements, and case A1
by the first placement of the partition, which changed the floorplan. Every fix is now
part of the LRE State Engine Specification and, where it shows at the ports, of
LRE State Engine: Interface Specification.

A case is serious when it loses or corrupts data, deadlocks, fails timing or
routing, or blocks revision B. It is minor when it costs some rate or area but
every result stays correct.
The findings are listed below.

==== ============================================ ======== ============================================ ======================
No.  Failing case                                 Severity Fix, or reason for none                      Covered by
==== ============================================ ======== ============================================ ======================
R1   Finished accumulators moved to the output    serious  Each column moves to the buffer as its       single_tokens, stalls
     buffer only when the next token's row 0               row-63 product is added, and row 0 loads the
     arrived. A single decode token per head was           accumulator. C1 covers a full buffer.
     never returned, and the next layer, which
     waits for it, deadlocked.
R2   START with k = -128, v = 64 and kv_shift =   serious  The clamp select is "at most -32,768" in     saturation, revision B
     10 gives -32,768 without overflow, so                 revision A and is kept as a named net.       gate count
     changing only the overflow value in revision          Revision B ORs it into bit 0.
     B still stores -32,768. Catching it after
     saturation costs about 16 gates a lane.
R3   With ``hresetn`` resynchronized, the         serious  ``hresetn`` is the ``hclk`` domain's         resets
     registers leave reset two ``hclk`` edges              synchronous reset, timed as an input.
     late, so a write in the first cycle after
     reset ends OKAY and is dropped.
R4   After ``rst_n`` alone the core's shift       serious  The core refreshes its copies after its      resets
     copies are zero while the registers hold the          reset and keeps its ports idle until done.
     written values, so the next token uses                Commands cross as pulses, both handshake
     kv_shift = 0. A toggle handshake with one             ends clear on either reset, and a ``CMD``
     end reset repeats the last save, and a write          write during core reset ends with ERROR.
     during core reset has no defined outcome.
R5   Spares lay only by the lanes and the         serious  A spare cluster within 15 µm of the register spare map, revision B
     collector on ``clk`` leaves, about 150 µm             block, with flops on ``hclk`` leaves and the gate count
     from the register block, so the new ``hclk``          ``hclk`` chain, and ``clk`` flops for the
     register bit of revision B could not be               crossing.
     built.
R6   With the top column between ``u_head1`` and  serious  Row 0 is ``u_head0`` to ``u_head2``, the top top global route
     ``u_head2``, about 556 wires had to pass the          column, ``u_head3`` and ``u_head4``, so the
     12 µm spine next to the notch corner,                 column lies under the notch corner and the
     against about 528 usable tracks.                      busiest spine point carries about 300 wires
                                                           (estimate).
R7   A 385 µm box with 372 µm of rows left 3 µm   serious  A 10 µm bottom margin (box about 395 µm      top global route
     under row 0 for 108 AHB-Lite wires, which             high), and ``haddr[11:0]`` only for the 4 KB
     filled M4 and M6.                                     window.
R8   A 106 x 180 µm partition was at 53% with the minor    The partition is sized from cells, spares    floorplan check
     listed cells and about 54% with spares and            and clock gates to 106 x 184 µm, and the
     clock gates. The plan's text and table                counts agree.
     disagreed on the cell counts.
R9   A save with ``state_store_ready`` high every minor    Store grants of eight beats, outputs first,  save_restore, workload
     other cycle held the only grant for about             and a skid buffer for each destination that
     1,024 cycles, so a waiting output missed its          holds a whole burst.
     turn and the rate fell below one token per
     1,024 cycles.
R10  Three tokens for head 0 back to back fill    minor    None in the design. The Interface            head_major
     its two buffers, and the third header holds           Specification states token-major order, two
     ``tok_ready`` low for about 1,024 cycles              buffered tokens a head and the cost of a
     while the other heads starve.                         head-major burst.
R11  With ``LANES`` = 2 the two even words of a   minor    With ``LANES`` = 2 the banks are also split  save_restore at
     state beat fall in one macro, so a save               by (w >> 1) mod 2.                           ``LANES`` = 2, only if
     takes 1,024 cycles instead of 512.                                                                 that value is chosen
R12  A spine path of 365 µm takes about 700 to    serious  The top's spine registers are clocked at the flat timing
     760 ps at SS. With the top registers clocked          partitions' internal clock latency.
     about 300 ps ahead of the partitions'
     internal registers it needs about 1,060 ps.
C1   With one output buffer, a token that waits   serious  The token starts, and holds its first row-63 stalls, workload
     for the buffer to drain before it starts              read (word 1,008) until the buffer is empty,
     breaks the 1,024-cycle rate, and a token              for an even number of cycles.
     that starts anyway overwrites an unsent
     result under long back-pressure.
C2   A token that starts one or three cycles late serious  Every token starts on an even cycle of a     late_tokens
     reads word 0 in the even bank at cycle 1,025          free-running phase, and a save or load
     while the previous token writes word 1,020            starts after the slot's last write-back.
     there.
C3   The held values were refreshed only when     serious  Refresh after either reset once both domains resets
     ``rst_n`` ended, so a fabric reset alone              are out of reset, with the request kept
     left stale shifts in the core, and a refresh          pending.
     requested while ``hresetn`` was low was
     lost.
C4   A save could omit a token of its slot that   serious  A save or load starts after every earlier    save_restore
     had been accepted before the command.                 token of its slot has been written back, and
                                                           later tokens of the slot wait.
C5   A ``STATUS`` read right after a ``CMD``      serious  ``BUSY`` is set in the ``hclk`` domain at    commands
     write still showed idle, and a second                 the ``CMD`` write and cleared on completion.
     command in that time had no defined outcome.          A ``CMD`` write while ``BUSY`` ends with
                                                           ERROR.
A1   The synthesized partition cells take         serious  The partition outline follows the cells:     floorplan check, top
     5,517 µm² after the scan swap against                 119.23 x 184.14 µm at 53%. The top box       floorplan report
     about 4,600 planned, so a 106 µm                      grows to 716.15 x 395.28 µm with the same
     partition would start near 60% and the                rows, channels and margins, and the notch
     top's rows would not hold the planned                 stays at 21% of the box.
     outline.
==== ============================================ ======== ============================================ ======================

2. Spine Pipeline Change
========================

After the first full pass the spine was pipelined (LRE State Engine
Specification, section 5.3), an RTL change after freeze whose reason is the
top's setup miss of -164.3 ps and the flat timing miss of -444.4 ps at SS
across the partition pins. Cases S1 to S5 come from a review of the plan's
change. Cases V1 to V11 come from a review of the changed specification and
interface specification, made from the requirements and those two documents
alone, with nothing else of the design. Every case has its fix in the
documents, and the RTL follows them. The cases are listed below.

==== ============================================ ======== ============================================ ======================
No.  Failing case                                 Severity Fix, or reason for none                      Covered by
==== ============================================ ======== ============================================ ======================
S1   A short core reset with credits and a        serious  The partitions' reset passes the stages at   resets (core),
     granted burst in the stages left a stale              the same depth and clears their valid,       four-state
     credit, so a later head-major burst lost a            credit, permit, request and grant registers.
     beat, and a cut burst reached ``out_*``.              The reset is stretched to four cycles and
                                                           the top column leaves it four cycles later.
S2   Partitions behind different numbers of       serious  Every partition is behind two stages each    stalls, revision B
     stages broke grant order once every output            way.                                         bench
     was pending after a long stall.
S3   Two or three beats launched before a         serious  ``rx_load_ready`` is a one-cycle permit for  save_restore
     falling ``rx_load_ready`` reached the                 the whole image, and the partition writes
     partition anyway.                                     every beat of an active load as it arrives.
S4   A stage register on ``scan_in`` or           minor    Scan wiring and ``scan_en`` are not staged.  scan shift (both
     ``scan_en`` shifted a top chain's bit into a                                                       levels)
     partition chain.
S5   A credit count grown by the stage depth let  minor    Each count equals the partition's two token  head_major
     a head-major burst deliver one beat more              buffers, because a stage holds no beat.
     than the partition holds.
V1   With the ordered grant of revision B, the    serious  Revision B grants strictly in head order     revision B bench
     lowest waiting head goes first, so after a            from a pointer that waits at the next head,
     stall a head's next output overtakes the              which needs one token to every head in each
     higher heads of the current token.                    layer step (Interface Specification,
                                                           section 6.4).
V2   Load and token beats share the receive bus,  serious  Token beats go first, and                    save_restore
     and a load during back-to-back tokens had no          ``state_load_ready`` may fall for a few
     stated outcome.                                       cycles during a load.
V3   The documents gave different cycles for the  minor    Entry and exit are given once, from the      resets (core)
     end of the core reset.                                ``rst_n`` pin, in the Interface
                                                           Specification, section 7.1.
V4   The top's flop estimate left out the stages  minor    The specification gives the synthesized      top synthesis
     and the skid buffers.                                 5,911 flops.
V5   With the left branch ORing three buses, the  minor    The bus of ``u_spine_head05`` joins that of  top global route
     spine next to ``u_spine_head16`` carried              ``u_spine_head16`` after its registers, and
     about 418 wires against 433 tracks.                   ``u_spine_head4``'s joins
                                                           ``u_spine_head3``'s.
V6   A save cannot take 512 cycles with a grant   minor    The specification gives at least 1,216       none, a stated rate
     of 19 cycles for eight beats.                         cycles a save.
V7   The head-major stall bound of 1,024 cycles   minor    The bound adds the credit's way back and     head_major
     left out the credit's way back and an                 names an ``out_ready`` stall.
     ``out_ready`` stall.
V8   An output that becomes ready just after a    minor    The window of seven cycles is stated.        none, a stated order
     store grant has left goes after that burst.
V9   A core reset during a burst cuts it off on   minor    The outcome is stated: valid falls without   resets (core)
     ``out_*`` with no stated outcome.                     a transfer and the receiver drops the
                                                           partial output.
V10  The partition's spare area used the old      minor    The range is given from the placed cell      spare map
     cell area.                                            area.
V11  "One token per head and slot every 1,024     minor    The rate is given per head, of either slot.  workload
     cycles" over-claimed with both layers in
     use.
==== ============================================ ======== ============================================ ======================

3. Findings of the First Full Pass
==================================

The first full pass (routing and sign-off of both levels) was read as a
whole. Its findings are listed below with the runs that show their fixes in
``runs/``.

==== ============================================ ======== ============================================ ======================
No.  Failing case                                 Severity Fix, or reason for none                      Covered by
==== ============================================ ======== ============================================ ======================
F1   Each ``rx_data`` bit was one net of about    serious  The spine is pipelined (section 2 above).    top sign-off, flat
     700 µm to eight partitions, 515 ps                                                                 timing
     extracted.
F2   Flops behind clock gates were thought to be  serious  Measured, the gated and free flop groups     head-route-3 tree
     clocked 210 ps after the free flops, at a             are within 9 ps at SS. The 5,532 hold        report
     cost of 5,000 hold buffers.                           cells were 5,253 on scan paths (QN to SI),
                                                           which need delay whatever the tree. The 210
                                                           ps is the clock gates' own pins, seen only
                                                           by the gating checks.
F3   Hold -5.5 ps on three scan paths and eight   serious  Scan enable split into groups of at most 12  head sign-off
     ``scan_en`` pins at 328.3 ps against 320              loads at placement, slew repaired 20%
     ps at FF in the partition.                            inside the limit, hold margins of 20 ps
                                                           (25 ps between registers).
F4   Spine registers balanced on estimated wires  serious  Each stage is clocked from the trunk of      flat timing
     came out 122 ps ahead of the partitions'              its partitions and balanced to their
     registers once extracted.                             latency.
F5   The partition's transmit assertion fired     serious  The assertions wait for a seen reset.        top sign-off
     from the all-ones start of gate-level                                                              (gatesim)
     simulation at the top.
F6   Port buffers, ties beside their loads and    minor    The three are routed and signed off          top sign-off
     wire repeaters were never routed together.            together.
F7   The top's units are moved into their boxes   minor    The rank method stands, and the spine        top placement
     by rank after global placement.                       stages are left free (Specification,
                                                           section 8.2).
F8   At a density of 0.60 the partition's cells   minor    Global placement at 0.45: the same SRAM      head-place trials
     crowded the upper three quarters of the               wire length and 20 ps more setup slack.
     core.
F9   The routed partition picture could not be    minor    A larger picture with the macros, lanes      README pictures
     read at its size.                                     and spine stages marked.
F10  The partition synthesizes to 32,418 cells    minor    The specification states the corrected       head synthesis
     against an estimate of 25,000.                        planned size. The design is neither padded
                                                           nor cut.
==== ============================================ ======== ============================================ ======================

4. Findings of Release 1.0
==========================

Release 1.0 was read as a whole once it was signed off, and its interfaces
and checks again later (H8 to H14). Its findings are listed below with the
runs that show their fixes in ``runs/``.

==== ============================================ ======== ============================================ ======================
No.  Failing case                                 Severity Fix, or reason for none                      Covered by
==== ============================================ ======== ============================================ ======================
H1   The partition's tree stage put 8,601 hold    serious  The chains are stitched after the tree,      head-route-6 tree
     cells on scan paths between flops of one              leaf by leaf, and the hold margins are       stage, head sign-off,
     clock, at a margin of 20 ps on every path.            derived per stage (Specification, section    flat timing
                                                           9.3): 693 hold cells at the tree stage
                                                           and 774 routed.
H2   The top had 5,960 hold cells, most on scan   serious  The top's chains are ordered by clock        top tree stage
     paths between spine stages and column                 group, with a lockup latch where a chain
     registers of different clock arrival.                 passes between groups of different arrival.
H3   One ``make signoff`` from an empty folder    serious  The partition's repair route takes the tree  build stage times
     took about nine and a half hours in                   rule off the nets, and ``make signoff`` runs
     sequence.                                             independent steps side by side.
H4   The top's spare map missed at                minor    Each constant ``hrdata`` bit is tied beside  spare map
     ``u_registers``: the constant outputs'                its pin, and the register block's buffer and
     buffers and ties were moved 400 µm to their           tie are removed.
     pins.
H5   The top's repair rounds counted the port     minor    The top's SDCs move each budget by the       top repair rounds
     budgets from one reference register for               reference register's distance from the mean
     both corners.                                         at the judging corner when both corners are
                                                           loaded. On the partition's tree the offset
                                                           reads 0.0 and -0.1 ps, so its SDC is kept.
H6   The top's Vt stage stopped on a bracketed    minor    The stage carries the timing paths' cells    release record,
     instance name.                                        and pins as objects.                         section 7.2
H7   The README had grown to 20 kB, and the       minor    The README is short, the narrative is in     README
     partition picture showed no units.                    the release record, and the placement map
                                                           colours the lanes and outlines the SRAMs.
H8   A ``CMD`` write, then ``hresetn`` low at     serious  A fabric reset keeps the command request,    resets (fabric),
     one ``hclk`` edge: ``STATUS`` in the first            and the core's handshake is reset by a core  both revisions
     cycle after reads ``BUSY`` 0, then 1 with no          reset only, so the command runs once and
     write, while the load runs.                           ``BUSY`` reads 1 until it completes.
H9   Revision B, ``ORDERED`` set after            serious  The core's copy of ``ORDERED`` rises only    revision B bench,
     round-robin whose last grant was                      in the refresh after a core reset, which     stalls, commands and
     ``u_head4``: every step leaves as 5 6 7 0             leaves the pointer at ``u_head0``; a bit     resets (fabric)
     1 2 3 4.                                              set earlier leaves the grant round-robin.
H10  Revision B, ``ORDERED`` set when seven       serious  As for H9: the ordered grant starts only     revision B bench,
     heads have been granted in a step: head 3's           where the core holds no token or result, so  stalls
     late output takes its next one's place, and           it needs no record of steps (23 spare cells
     its last output is held.                              for change B as mapped).
H11  A chain broken, reordered or inverted after  serious  The shift simulation runs on the final       scan shift, final
     the chains stage passes every check, which            database of each level and revision, held    and revision B
     shifted the chains-stage databases only.              to the chains stage's order and polarity.
H12  ``scan_en`` is held at 1 by case analysis    minor    Shift mode leaves ``scan_en`` free with its  sign-off, shift mode
     in shift mode, so its tree to the SE pins is          2.0 ns budget: 8,681 more endpoints at the
     bounded by nothing.                                   partition, +841.4 ps at SS.
H13  A ``CMD`` write whose data phase ends at     serious  Every register write is gated by             resets (fabric),
     the first edge with ``hresetn`` low: the              ``hresetn`` at the edge that ends its data   both revisions
     command runs, ``BUSY`` stays 1, and the               phase, so the cut write starts no command.
     engine waits for 512 beats that nobody
     sends.
H14  The revision B top stage found no net of     minor    The request is selected by one pointer bit   revision B stage,
     the request at the output pointer on a new            from two nets that each equal it for one     top
     synthesis of the base.                                value of the bit (one spare AO22).
==== ============================================ ======== ============================================ ======================

5. Runs and Checks
==================

The last column of the findings names runs of the ``lre_top`` testbench and
checks of the flow, which are listed below. Their results are recorded in
``runs/``.

====================== ========== =====================================================
Name                   Kind       Content
====================== ========== =====================================================
workload               testbench  Sustained token-major traffic, cycles per token
single_tokens          testbench  One token per head and then nothing
stalls                 testbench  ``out_ready`` low across tokens and for 2,000 cycles,
                                  held results beside a save and a second stall
saturation             testbench  Overflow cases and the R2 input, revisions A and B
resets                 testbench  Each reset alone in traffic, in both orders, with an
                                  access in the first cycle after each
save_restore           testbench  Save and load with tokens in flight, slow DMA
head_major             testbench  Head-major burst, outputs and ``tok_ready`` stall
late_tokens            testbench  Last beats one to four cycles late on one slot
commands               testbench  ``STATUS`` after ``CMD``, ``CMD`` while ``BUSY``
floorplan check        flow       Utilization, keep-outs, pin sides, orientation
spare map              flow       Nearest spares to lanes, collector, register block
top global route       flow       Overflow in the spine and the bottom margin
flat timing            flow       Both levels flat at SS and FF, extracted
revision B gate count  flow       Spare gates used by each change, at most 30
====================== ========== =====================================================
