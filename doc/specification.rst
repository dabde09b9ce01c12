==============================
LRE State Engine Specification
==============================

1. Design
=========

The linear-recurrence state engine (LRE) runs the recurrent mixer layers of
streaming speech and language models. It keeps one 64 x 64 INT16 state S for
each head slot, and for every token it computes S = diag(d)·S + k·vᵀ and
returns o = Sᵀq. It is built in ASAP7 at 1.0 GHz as two levels. The top
``lre_top`` contains the token distributor, the output collector, the context
save/restore controller and the AHB-Lite register block. Eight identical
hardened partitions ``lre_head`` (instances ``u_head0`` to ``u_head7``) each
hold the two head slots of one head, one slot per layer.

The sizing parameter ``LANES`` is set once in ``lre_pkg`` and is never
overridden. It is 4, and 2 is the accepted alternative. Two lanes would
bring the partition nearer its estimate of 25,000 cells, but a token would
then take 2,048 cycles, twice the throughput limit, so the design uses 4.
The planned size of the partition at 4 lanes is therefore about 32,400
cells at synthesis (32,415 in run head-route-3) and about 35,000 placed, not
the 25,000 of the first estimate. Routed, it reached about 46,300 in
release 1.0, because nearly every one of the 8,600 scan paths took a hold
cell. With the chains stitched along the clock leaves and the hold margins of
section 9.3, the clock tree stage of run head-route-6 adds 693 hold cells in
place of 8,601 and leaves 36,860 cells, and the routed partition has 36,954
cells, 774 of them hold cells. Both stay under the ceiling of 50,000 cells.
A token takes 4,096/``LANES`` core cycles, so with 4 lanes
the eight heads of one layer each advance one token every 1,024 cycles when
tokens arrive in token-major order. With both layers in use, each slot
advances every 2,048 cycles. The testbench's workload run measures this rate.

The ports, beat formats, registers, resets and the outcome where requests meet
are given in LRE State Engine: Interface Specification. Figures marked as
estimates are planning values, and measured figures will replace them, each
with the run that made it.

2. Arithmetic
=============

2.1 Update and output
---------------------

All values are two's complement, except d, which is an unsigned fraction d/256.
Rounding is half up: half an LSB of the result is added and the sum is shifted
right arithmetically. The update of element (i, j) and the output of column j
are::

    S'[i][j] = sat16((d[i]*S[i][j] + ((k[i]*v[j]) << kv_shift) + 128) >>> 8)
    A[j]     = S'[0][j]*q[0] + S'[1][j]*q[1] + ... + S'[63][j]*q[63]
    o[j]     = sat16((A[j] + r) >>> out_shift)

where r = 2^(out_shift-1), or 0 when out_shift is 0. The output uses the
updated state S'.

The header flag START makes the update read S as zero for every element of the
token, so S' = sat16((((k[i]*v[j]) << kv_shift) + 128) >>> 8). A slot is cleared
this way at the start of a sequence, because the SRAMs are not reset.

Each slot has two shift fields, ``kv_shift`` and ``out_shift`` (0 to 15), held
in the SHIFTh register (Interface Specification, section 6.2). The distributor
inserts them into the receive header when it accepts a token header, so a token
keeps the shifts it started with.

2.2 Widths
----------

The widths below cover the full input range. The update sum needs 31 bits and
the output accumulator 30 bits.

========================== ========= ===============================
Quantity                   Bits      Range
========================== ========= ===============================
d                          8         0 to 255, unsigned (units of 1/256)
q, k, v                    8         -128 to 127
S, S', o                   16        -32,768 to 32,767
d·S                        24        -8,355,840 to 8,355,585
k·v                        16        -16,256 to 16,384
(k·v) << kv_shift          31        -532,676,608 to 536,870,912
update sum, with +128      31        -541,032,320 to 545,226,625
S'·q                       24        -4,194,176 to 4,194,304
A[j] + r                   30        at most 2^28 + 2^14 in magnitude
========================== ========= ===============================

2.3 Saturation
--------------

sat16(x) is 32,767 when x is above 32,767, and -32,768 when x is at most
-32,768. The negative clamp is selected on "at most", not only on "below",
which changes no result in revision A. The value -32,768 is reached
without overflow (START, k = -128, v = 64, kv_shift = 10 gives
(-8,388,608 + 128) >>> 8 = -32,768), so the select must include it for
revision B to remove the value (section 10). The select is kept as the named
net ``clamp_low`` in every update lane. The output saturation is the same function and is not
changed by revision B.

3. Memory Organization
======================

3.1 Four lanes
--------------

A slot holds 4,096 elements in four ``fakeram_256x64`` macros (the kit's
single-port 256 x 64 SRAM), four elements to a 64-bit word. A partition has
eight macros. Word w = 16i + c holds row i, columns 4c to 4c+3, with column
4c+l in bits [16l+15:16l] and served by lane l. Even words are in the even bank
and odd words in the odd bank. Each bank is two macros stacked in depth,
macro A for rows 0 to 31 and macro B for rows 32 to 63, so only one macro of a
bank is enabled in a cycle. The address within a macro is
(w mod 512) >> 1 = 8·(i mod 32) + (c >> 1).

A state beat m (Interface Specification, section 5.1) is words 2m and 2m+1,
one in each bank, so the memories move one beat a cycle and a slot in 512
cycles. A save is slower at the top (section 5.3). The ``fakeram`` models are abstract, with one typical Liberty view
(0.7 V, 25 C) and no layout, so every timing and power figure that involves the
macros is an estimate.

3.2 Two lanes
-------------

With ``LANES`` = 2 the same map uses 32-bit words and sixteen
``fakeram7_256x32`` macros, eight per slot. Word w = 32i + c holds columns 2c
and 2c+1. A token takes 2,048 cycles. Each bank is also split by (w >> 1) mod 2,
so a macro is chosen by row half, w mod 2 and (w >> 1) mod 2, and its address is
8·(i mod 32) + (c >> 2). The four words of one state beat (4m to 4m+3) then lie
in four different macros, and a beat still moves in one cycle.

4. Update Loop
==============

4.1 Stages
----------

The lanes process one word a cycle. Word w is read at cycle t and written back
to the same bank at cycle t+5. The stages are listed below.

======= ==========================================================
Cycle   Stage
======= ==========================================================
t       Read issue (address, chip enable of one macro)
t+1     SRAM access, slot and macro read mux, S register
t+2     d·S partial products
t+3     Product complete, aligned k·v added
t+4     Round, saturate, write-data register
t+5     Write issue (address, write enable, data)
======= ==========================================================

Everything that does not depend on S (k·v and its shift, row parameters,
addresses) is computed ahead of the loop. Only the read issue can be held.
The later stages never stall, so a word that has been read is always written
back five cycles later.

4.2 Bank alternation
--------------------

Reads follow the word order, so consecutive reads alternate banks. The word
written at cycle t was read at cycle t-5, and because five is odd it lies in
the bank that is not being read. An even distance would put the read and the
write in one bank. Five is the largest odd distance that the loop is allowed,
so the loop cannot be deepened and the distance is fixed.

4.3 Rule A: even start
----------------------

A phase bit toggles every ``clk`` cycle from reset. Every token's first read is
issued on an even cycle of this phase, and every hold of the reads lasts an
even number of cycles. A read at cycle t then always uses bank t mod 2 and a
write the other bank, also across token boundaries.

Without the rule, a token that starts one or three cycles late on the same slot
meets the previous token's last write-backs. With the previous token started at
cycle 0, a token starting at cycle 1,025 reads word 0 in the even bank while
word 1,020 is written there. A start two or four cycles late is safe, and from
five cycles late the previous token has finished. The rule costs at most one
cycle, when a token's last beat arrives late.

A save or load of a slot uses both banks in every cycle, so it begins only
after that slot's last write-back (cycle 1,028 for a token started at cycle 0
without a hold).

4.4 Rule B: output hold
-----------------------

The output lanes hold 64 accumulators. Each column moves to the output buffer
as its row-63 product is added, whether or not another token follows, and
row 0 of the next token loads the accumulator instead of adding to it. The
output buffer holds one result of 64 INT16 values and is sent as one output
burst.

A token may start while the output buffer is still full. It then holds its
first row-63 read (word 1,008) until the last beat of the buffered result has
left the partition, and the hold lasts an even number of cycles so that rule A
still applies. A stall on ``out_ready`` therefore never loses a result and never
stops the loop inside a row. The previous result is complete a few cycles after
the token starts, and word 1,008 is reached about 1,000 cycles later, so a
collector that drains the buffer within that time keeps 1,024 cycles per token.

4.5 Token start
---------------

Tokens of a partition are computed in the order in which they were accepted.
A token starts at the first even cycle at which all of the following hold:

- all 21 beats of the token are in its buffer,
- the previous token's last read has been issued,
- no save or load of its slot is running or waiting ahead of it (section 6).

5. Units
========

5.1 Partition
-------------

The partition contains the units below. Update lane l and output lane l serve
the columns j with j mod ``LANES`` = l. The flop and cell counts are estimates
for ``LANES`` = 4.

==================== ==================================================== ====== ======
Unit                 Content                                               Flops  Other
==================== ==================================================== ====== ======
Ports and control    ``rx_*`` input and ``tx_*`` output registers, beat      600  1,400
                     decode, credit return, request and grant
v buffer             Two 64 x 8-bit buffers, current and next token        1,024    600
Row-parameter FIFO   d, k and q of 128 rows (two tokens), 24 bits a row    3,072  3,200
Update lanes (4)     d·S multiply, k·v multiply and shift, add, round,       440  4,800
                     saturate
Output lanes (4)     S'·q multiply, 16 accumulators each, round, shift,    2,000  2,800
                     saturate
Output buffer        64 x INT16 result, sent as eight beats                1,024    900
SRAM and state mux   Macro addresses and enables, state beats between        300  1,300
                     ``rx_*``, ``tx_*`` and the idle slot
Total                                                                      8,460 15,000
==================== ==================================================== ====== ======

An accumulator is touched once every 16 cycles, so the output lanes are
pipelined freely. Clock gates, buffers, ties and spares bring a partition to
about 25,000 cells (estimate).

5.2 Top
-------

The top contains the units below. The plan's estimate was about 3,000 flops
and 7,000 other cells. With the two output skid buffers (about 2,200 flops)
and the spine stages (1,932 flops) it has 5,911 flops at synthesis.

==================== =========================================================================
Unit                 Content
==================== =========================================================================
Distributor          Header decode, shift insertion, token credits, ``rx`` bus with one valid
                     a partition
Collector            Round-robin grant of whole bursts, skid buffer for each destination
Context controller   One save or load at a time, ``state_load_*`` and ``state_store_*`` beats
Register block       AHB-Lite slave on ``hclk``, crossings to and from ``clk``
Reset                ``rst_n`` synchronizer, minimum reset length, reset order of the levels
Spine stages         Two register stages each way between the top column and every partition,
                     OR merge of ``tx`` at each stage
==================== =========================================================================

The distributor sends a beat only when the partition has credit, so the
receive bus is pipelined without a ready path. The collector grants a burst (an
output, or eight store beats) only when its skid buffer for that destination
can take the whole burst, so a stall on ``state_store_ready`` never holds
``out_*`` and the reverse. A partition with both kinds waiting sends the output
first.

5.3 Spine stages
----------------

Every signal between the top column and a partition passes two register
stages in the spine channel, in each direction. A branch stage serves one arm
and a partition stage serves the partitions above and below one spine
position, as given below with the median x of its registers in run
top-place-3. Every partition sits behind exactly two stages each way, so the
cycle counts between the top column and each partition are equal, and bursts
reach the collector in the order in which they were granted.

======================= ============ ============================ ==============
Instance                Level        Serves                       Placed x (µm)
======================= ============ ============================ ==============
``u_spine_left``        Branch       ``u_head0-2``, ``u_head5-7`` 400
``u_spine_right``       Branch       ``u_head3``, ``u_head4``     452
``u_spine_head05``      Partition    ``u_head0``, ``u_head5``     120
``u_spine_head16``      Partition    ``u_head1``, ``u_head6``     196
``u_spine_head27``      Partition    ``u_head2``, ``u_head7``     313
``u_spine_head3``       Partition    ``u_head3``                  519
``u_spine_head4``       Partition    ``u_head4``                  610
======================= ============ ============================ ==============

The stages are placed freely along the spine. Held to boxes 38 µm wide at
evenly spaced points (a branch stage at x = 232 and 481, each partition
stage over its partitions), global routing overflowed by 16,298 around the
left branch, whose buses to the column and to ``u_spine_head27`` ran side by
side over the pins of ``u_head2`` and ``u_head7``. Placed freely, the left
branch settles by the column and each partition stage spreads between it
and its partitions' pins, so a single-cycle segment reaches about 350 µm
for the farthest registers of ``u_spine_head05``, against the 200 µm aimed
at. The two stages still leave each segment with several hundred ps of
setup margin at SS (section 9.1).

Toward the partitions a stage registers ``rx_valid`` of the partitions it
serves, ``rx_load``, ``rx_data`` and ``tx_grant``. The ``rx_data`` register is
clock-gated by the valids that it carries. Toward the top column a stage
registers ``rx_credit``, ``rx_load_ready`` and ``tx_req`` of each partition,
and the OR of the transmit buses (``tx_valid``, ``tx_last``, ``tx_data``) of
the partitions or stages below it. The bus of ``u_spine_head05`` joins that of
``u_spine_head16`` by an OR after the latter's registers, and that of
``u_spine_head4`` joins ``u_spine_head3``'s in the same way, so one transmit
bus runs along every part of the spine and each partition still passes two
stages. With two buses side by side, the spine next to ``u_spine_head16``
would carry about 418 wires against 433 tracks. The transmit registers are not gated,
because a partition drives zero outside its burst and a held beat would be
merged into the next one. A stage register holds no beat of its own, so each
partition's token credit count stays at its two token buffers, and the
collector grants one burst at a time and waits for its last beat, so the added
cycles need no count of their own.

A value in a top column register in cycle t is in the partition's port
register in cycle t+3, and a value in a partition's port register reaches the
top column register in the same way. The first beat of a burst is therefore in
the collector's register eight cycles after its ``tx_grant`` register, and the
request of that kind is low there from the seventh cycle. After the last beat
the collector waits two cycles before the next grant, so an output burst holds
the grant for 20 cycles and a store burst for 19. The outputs of eight heads
take 160 cycles of every 1,024, and a save moves at most eight beats every 19
cycles, so a slot takes at least 1,216 cycles to save, against 512 for a load.

A load starts with a one-cycle permit on ``rx_load_ready`` (Interface
Specification, section 9). The top sets its own permit on the pulse of the
command's partition and keeps it until the image's 512th beat is on the
receive bus, which comes before the next command can start. A core reset also
clears it. Scan wiring and ``scan_en`` are not staged. ``scan_en`` is constant
in ``func``, and in ``shift`` it is timed as an input with the 2.0 ns budget of
section 9.1, which leaves 3.0 ns of the 5 ns shift cycle for its buffer tree
to every scan flip-flop, clock gate and partition. A partition's own tree
takes up to 1.7 ns of it at SS (the setup time of its view's ``scan_en``
pin). At the top, a stage after the repair rounds drives the 6,000 loads of
``scan_en`` by a tree of clusters, because slew repair alone buffers such a
net in series along its route. The receive bus carries about
168 beats in 1,024 cycles at the workload, so the three cycles of latency cost
no throughput.

6. Command Ordering
===================

Save and load commands reach a partition as command beats on the receive bus,
in order with its tokens. A save or load of a slot starts after every token of
that slot accepted before the command has been written back (rule A). Tokens of
that slot accepted later wait until the command ends. A save or load uses only
its slot's macros, so the lanes can compute tokens of the other slot meanwhile,
unless a waiting token of the command's slot is ahead of them. The top handles
one command at a time. ``BUSY`` is set in
the ``hclk`` domain at the ``CMD`` write and cleared when the core reports
completion, and a ``CMD`` write while ``BUSY`` is set ends with ERROR
(Interface Specification, sections 6.2 and 8).

7. Clocks, Resets and Modes
===========================

7.1 Clocks and modes
--------------------

The clocks are given below. Setup is timed at SS (0.63 V, 100 C) with 5% OCV,
and hold at SS and FF.

========= ========== =========== ============= ============ ===============
Clock     Func       Shift       Setup uncert. Hold uncert. Relation
========= ========== =========== ============= ============ ===============
``clk``   1.0 ns     5.0 ns      30 ps         10 ps        Both levels
``hclk``  2.5 ns     5.0 ns      75 ps         10 ps        Top only, async
========= ========== =========== ============= ============ ===============

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1).
The ``shift`` constraints leave ``scan_en`` free and time it as an input, so
the functional paths are timed there too, at the shift period. Capture runs in
the ``func`` configuration. Clock gates are the kit's ICG cells
behind ``lre_clock_gate``, with the test enable on ``scan_en``. Each partition
has four scan chains and the top one chain for each clock domain, 34 in all
(LRE State Engine: Interface Specification, section 10). Both levels stitch
their chains after the clock tree is built. A partition's chain takes the
flops of one clock leaf in a row and changes leaf as seldom as four balanced
chains allow (section 9.3). The top's chains follow its tree depth first, so
that a chain leaves a branch of the tree only once and flops on one leaf net
sit together. Where a step between two leaves has less than 12 ps of hold
slack, a lockup latch (DLLx1, transparent while the clock is low) on the
launching flop's leaf net takes the data half a cycle later. No lockup
follows a synchronizer's first stage, which the latch would read in
functional mode.

The top's clock tree drives the partitions' ``clk`` pins and its own registers.
Each spine stage is clocked from the trunk branch of the partitions that it
serves, near the partitions' internal clock latency taken from their timing
views. The short stage segments leave margin for the remaining skew at both
corners. Flat timing across both levels checks this in both modes.

7.2 Resets
----------

Every flip-flop has a synchronous reset, because the kit's scan flip-flops have
no asynchronous reset. ``rst_n`` is synchronized by ``lre_sync`` and stretched
to at least four cycles, three more than the synchronized reset. The stretched
reset travels to the partitions through the two spine stages, one register at
each, and resets each stage's valid, credit, permit, request and grant
registers on its way. The top column enters reset with the stretched reset and
leaves it four cycles after it. The order is given below, counted from the
first cycle in which the synchronized reset is low (cycle 0) and from the
first cycle in which the stretched reset is high again (cycle r, at least 4).

==================== ===================== ==========================
Logic                Registers reset from  Registers free from
==================== ===================== ==========================
Top column           1                     r+5
Branch stages        2                     r+2
Partition stages     3                     r+3
Partitions           3                     r+3
==================== ===================== ==========================

A credit, beat or request that a partition sent before its reset is dropped
by a stage in reset or by the top column, which stays in reset long after the
last of them could arrive (cycle 5). A beat or grant that the top sent before
its reset is dropped by a stage or by the partition's own reset.
The top's first beat after the reset reaches a partition in cycle r+8, after
every partition has left reset. ``hresetn`` is deasserted on an ``hclk`` edge by
the AHB-Lite master, so it is the ``hclk`` domain's synchronous reset directly
and is timed as an input. The effect of each reset alone is given below, and
the port-level detail is in the Interface Specification, section 7.

============ ===============================================================
Reset        Effect
============ ===============================================================
``rst_n``    Clears buffered tokens, unsent results and the command in
             progress (``BUSY`` ends). SRAM contents are kept. The registers
             keep their values. The ports stay idle until the refresh ends.
``hresetn``  Returns every register to its reset value, so ``ENABLE`` and the
             shift fields become 0 after the refresh. Accepted tokens, results
             and a command written before the reset complete.
============ ===============================================================

Control and shift values reach ``clk`` by a handshake with held data, and a
command crosses as a request that is held until the core acknowledges it.
Status flags return through synchronizers. The register handshake is cleared
when either domain is reset, and the command handshake by a core reset only,
so a command written before a fabric reset runs once to its end. After either
reset, once both domains are out of reset, the core refreshes its copies of
``CTRL`` and every ``SHIFTh``. The request stays pending while the other domain
is in reset, so it is not lost when ``rst_n`` ends before ``hresetn``.

8. Floorplan
============

8.1 Partition
-------------

The plan sized the partition at about 106 x 184 µm from estimated cells. The
outline now follows the synthesized cells, and the floorplan stage derives it
as follows (run head-place-1, commit dfc0729):

- Macros: 8 x 16.72 x 42.00 µm = 5,618 µm².
- Cells: 4,900 µm² at synthesis, 617 µm² more once every flip-flop is a scan
  flip-flop, and 2.5% of that for spares, 5,655 µm² in all. The plan
  estimated about 4,600 µm².
- Area at 53% starting utilization: (5,618 + 5,655) / 0.53 = 21,270 µm².
- Height: a slot's four macros form one column of 4 x 42 µm = 168 µm. With
  about 8 µm at each end for keep-out and edge rows, the die is 184.14 µm
  high (a whole number of 0.27 µm rows inside a 1.08 µm core margin).
- Width: 21,270 / 182 µm of core height, plus the margins, rounded up to the
  0.432 µm grid, gives 119.23 µm. The two macro columns take 2 x 16.72 =
  33.4 µm, which leaves about 83 µm for the logic.
- Check: placed utilization is 53.7% after repair buffers and spares, and the
  floorplan check holds it between 51% and 56%.

The slot 0 macros form a column on the left edge, mirrored (MY) so that their
pins face right. The slot 1 macros form a column on the right edge in R0, with
pins facing left. Each lane takes a 16-bit slice of every macro of both
columns, so the update and output lanes lie between the two columns, below
the port logic. With ``LANES`` = 2 the sixteen 8.36 x 42 µm macros would fill
the same two columns, two macros wide, with the same area.

All 277 signal pins (``rx_*``, ``tx_*``, clock, reset and scan) are on the top
edge over the logic, about 0.3 µm a pin on the span between the macro columns. Signals use M1 to
M6. The macros block M1 to M4, so M5 and M6 pass over them. The supply pins are
M6 straps.

8.2 Top
-------

The top outline is an L with a bounding box of 716.15 x 395.28 µm and a notch
of 317.47 x 189.27 µm at the upper right, which is left to the NPU's
scratchpad (run top-floorplan-1). Row 0 at the bottom holds ``u_head0``,
``u_head1``, ``u_head2``, a 50 µm wide top column, ``u_head3`` and
``u_head4``. Row 1 holds ``u_head5``, ``u_head6`` and ``u_head7`` above the
left part, flipped (MX) so that their pins face down. The lower-left corners
of the placed blocks are given below.

============ ===== ================ ============
Block        Row   x, y (µm)        Orientation
============ ===== ================ ============
``u_head0``  0     5.040, 9.990     R0
``u_head1``  0     136.272, 9.990   R0
``u_head2``  0     267.504, 9.990   R0
Top column   0     398.682, 1.080   (50 x 204)
``u_head3``  0     460.704, 9.990   R0
``u_head4``  0     591.936, 9.990   R0
``u_head5``  1     5.040, 206.010   MX
``u_head6``  1     136.272, 206.010 MX
``u_head7``  1     267.504, 206.010 MX
============ ===== ================ ============

The sizes follow from the partition and the channels:

- Width: 2 edges of 5 µm + 5 partitions x 119.23 µm + 50 µm column + 5
  channels of 12 µm = 716.15 µm, after rounding to the placement grid. The
  plan's 650 µm assumed 106 µm partitions.
- Height: 10 µm bottom margin + 184.14 µm row 0 + 11.88 µm spine + 184.14 µm
  row 1 + 5.13 µm edge = 395.28 µm.
- Left arm: 5 µm edge + 3 x 119.23 µm + 2 x 12 µm + 12 µm along the notch
  edge = 398.68 µm, so the notch is 716.15 - 398.68 = 317.47 µm wide.
- Notch height: 395.28 - (9.99 + 184.14 + 11.88) = 189.27 µm. The notch is
  21.2% of the bounding box, close to the quarter that the requirements
  give.

A spine channel 12 µm wide runs between the rows and along the notch edge of
the bottom arm. It carries the receive bus, the OR-merged transmit bus, the
request and grant wires, and the scan and reset wiring. At its busiest point,
left of the top column, it carries about 301 signal wires (129 receive, 130
transmit, 7 for each of six partitions) against 437 tracks of M4 and M6
(estimate). Other channels between partitions are at most 12 µm. The 10 µm
bottom margin carries the 88 AHB-Lite wires from the left edge to the top
column on 364 tracks of M4 and M6 (estimate).

The top column lies right under the notch corner. Its upper end holds the
distributor, the collector and the context controller, next to the spine and
under the state port pins. Its lower end holds the register block. The pin
sides are given below.

====================== ============================================ =======
Interface              Edge                                         Pins
====================== ============================================ =======
Token input, output    Bottom, under the top column                 260
State port             Both notch edges, next to the notch corner   260
AHB-Lite               Outer left, next to the bottom margin        88
Clock, reset, scan     Bottom                                       71
====================== ============================================ =======

The units of the column are placed in three boxes: the register block at
the lower end, the crossing above it, and the distributor, collector and
context controller at the upper end. A first global placement runs without
the boxes, because this placer counts the notch and every blockage against
each region and diverged (GPL-0304) with them. Each unit's cells are then
moved into their box by rank: a cell keeps its order along x and along y
from the first placement, spread evenly over the box, and detailed
placement legalizes them. The first placement already gathers each unit,
so the move keeps its internal order, and the picture of run top-place-3 in
``runs/`` shows the units in their boxes. The spine stages are not boxed
(section 5.3).

The top routes signals on M1 to M7 in its channels, margins and column, and
only on M7 over the partitions. M7 is vertical, so every horizontal top wire
uses the spine or a margin. M8 and M9 carry power only.

9. Budgets
==========

9.1 Ports and spine
-------------------

The top port budgets are given below. A budget applies to the ports of its
interface in both directions, so ``tok_ready`` has a 400 ps output delay.

==================== ============ ============
Interface            Mode         Budget
==================== ============ ============
Token input          func         400 ps
Output stream        func         450 ps
State port           func         550 ps
AHB-Lite             func         1.1 ns
Every port           shift        2.0 ns
==================== ============ ============

A spine path is one cycle between two spine stages, or between a stage and a
partition's port register or the top column. With the stages placed freely
(section 5.3) the longest segment is about 350 µm. A segment of that length
takes about 250 ps of wire and repeaters at SS, so the stages leave several
hundred ps for clock skew between the branches. The first routed top without
stages read -164.3 ps at SS in sign-off, with single nets of about 700 µm to
eight partitions. The partition port budgets follow from the stage
positions and are kept in the partition's own configuration.

9.2 Power and IR drop
---------------------

The static IR drop limit of 3% a rail at the sustained workload is shared out as
1.0% inside a partition (6.3 mV at 0.63 V) and 2.0% in the top grid (12.6 mV),
because the drops of the two levels add. A macro that reads or writes draws
2.5 mW and an idle macro 0.1 mW. At the sustained workload two macros of a
partition are active (one read, one write) and six are idle, which gives 5.6 mW
a partition and 44.8 mW for the engine (estimate). With ``LANES`` = 2 it is
6.4 mW a partition.

9.3 Hold margins
----------------

Hold is signed off at SS and FF with the 10 ps hold uncertainty of section 7.1
and no further margin. The flow repairs hold with a margin beyond that
uncertainty, because until the layout is extracted it judges on an estimate
of the wires. The margins of the partition are given below.

=============================== ===================== ========== ============
Stage                           Wires                 Every path Pin paths
=============================== ===================== ========== ============
Clock tree                      Placement estimate    6 ps       12 ps
Global route                    Global route estimate 6 ps       12 ps
Repair on the routed layout     Extraction            2 ps       8 ps
=============================== ===================== ========== ============

The margin on every path covers the drop of hold slack from the estimate to
the extraction of the routed layout, which was up to 6 ps on the partition of
release 1.0. The repair on the routed layout reads the same extraction as
sign-off, so its 2 ps covers only the nets that its own route changes. A pin
path starts or ends at a partition pin. It gets 6 ps more, the upper end of
the 4 to 6 ps by which flat timing reads hold inside the partition worse than
the partition alone, because the top's clock and wires replace the budgets
there.

A scan path runs from a flop's QN to the next flop's SI on a short wire. At FF
the SDFHx1 takes about 30 ps from clock to QN and asks about 5 ps of hold at
SI, so between two flops of one clock leaf the path keeps about 14 ps after
the uncertainty, and needs no delay cell at the margins above. Between two
leaves the capture clock can arrive much later. The worst such path at the
tree stage ran from a ring flop behind a clock gate, clocked at 154.0 ps at FF,
to a free flop clocked at 201.8 ps, and read -33.4 ps. The chains therefore
follow the clock leaves (section 7.1).

9.4 Cells and spares
--------------------

SLVT cells are at most 35% of the cells at each level. Spares take 2 to 3% of
each level's cell area, about 120 to 180 µm² in a partition at its placed
cell area of about 5,900 µm². A spare
cluster holds an inverter, NAND2, NOR2, XOR2, MUX2 and a scan flop, and one lies
within 15 µm of every update lane, every output lane, the collector and the
register block. Spare flops sit on existing clock leaves and scan chains. The
register block's cluster has flops on ``hclk`` leaves and the ``hclk`` chain,
and ``clk`` flops for the crossing, for revision B.

10. Revision B Readiness
========================

Revision B is metal-only. Each change must fit in 30 spare gates, and
placement, cell masters and the clock tree stay unchanged. Both changes are
written as RTL patches and counted in gates before the base RTL is frozen.

The symmetric saturation changes the negative clamp of the update from -32,768
to -32,767 in every update lane. Because the clamp select already includes
-32,768 (section 2.3) and is kept as a named net, the change is an OR of that
select into bit 0 of the write data, built from a spare NOR2 and inverter in
each lane. The output saturation is unchanged.

The ordered grant adds ``CTRL`` bit 1, which is reserved in revision A. The bit
is a spare ``hclk`` flop in the register block and crosses to ``clk`` with the
held ``CTRL`` value in a spare ``clk`` flop. That core copy can rise only in
the first refresh after a core reset, when the core holds no token or result
and the output pointer is at ``u_head0``, so the ordered grant starts at a
step boundary without a record of steps. Its grant rule, and when a written
value takes effect, are given in the Interface Specification, section 6.4.
It uses the spare clusters of the register block and the collector.
