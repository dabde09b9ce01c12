==========================================
LRE State Engine: Interface Specification
==========================================

1. Scope
========

The LRE state engine (``lre_top``) is driven by four interfaces: a token
input stream from the projection unit, an output stream to the vector unit,
a state port to the DMA for context switches, and an AHB-Lite register
slave on the fabric clock. This document gives what is seen at those ports
and at the registers, including the outcome wherever two requests meet on
one slot or resource. The arithmetic and the internal organization are in
the LRE State Engine Specification.

All streams are valid/ready: a beat transfers on a rising edge of ``clk``
at which both valid and ready are high. A source holds valid and data
until the beat transfers. Every stream port except the AHB-Lite slave is
on ``clk``.

2. Ports
========

The top-level ports are listed in the table below.

====================== ===== ======= ================================================
Port                   Dir   Width   Description
====================== ===== ======= ================================================
``clk``                in    1       Core clock, 1.0 GHz
``rst_n``              in    1       Core reset, active low, may change at any time
``tok_valid``          in    1       Token input stream
``tok_ready``          out   1
``tok_data``           in    128
``out_valid``          out   1       Output stream
``out_ready``          in    1
``out_data``           out   128
``state_load_valid``   in    1       State load stream (DMA to engine)
``state_load_ready``   out   1
``state_load_data``    in    128
``state_store_valid``  out   1       State store stream (engine to DMA)
``state_store_ready``  in    1
``state_store_data``   out   128
``hclk``               in    1       Fabric clock, 400 MHz, asynchronous to ``clk``
``hresetn``            in    1       Fabric reset, active low, deasserted on ``hclk``
``hsel``               in    1       AHB-Lite slave select
``haddr``              in    12      Byte address within the 4 KB window
``htrans``             in    2
``hwrite``             in    1
``hsize``              in    3
``hwdata``             in    32
``hready``             in    1
``hreadyout``          out   1
``hresp``              out   1
``hrdata``             out   32
``scan_en``            in    1       Scan shift enable
``scan_in``            in    34      Scan chain inputs
``scan_out``           out   34      Scan chain outputs
====================== ===== ======= ================================================

3. Token Input Stream
=====================

3.1 Token format
----------------

A token is 21 beats: one header beat, four v beats and sixteen row beats,
in that order. The header fields are given below. Bits that are not listed
are reserved, ignored by the engine, and should be zero.

========= ========= ================================================
Bits      Field     Meaning
========= ========= ================================================
[2:0]     HEAD      Head, 0 to 7, selects the partition
[3]       SLOT      Head slot (layer), 0 or 1
[4]       START     Treat the slot state S as zero for this token
========= ========= ================================================

V beat b (b = 0 to 3) carries v[16b + n] in bits [8n+7:8n], n = 0 to 15.
Row beat r (r = 0 to 15) carries rows 4r to 4r+3. Row 4r+m occupies bits
[32m+31:32m], with d in the low byte, k in the next byte, q in the third
byte, and a reserved top byte, which the engine ignores. v, k and q are
signed 8-bit values, and d is an unsigned fraction d/256.

3.2 Acceptance
--------------

The engine accepts a token header only when all of the following hold:

- the core is out of reset and the register refresh of section 7.3 is complete,
- ``CTRL.ENABLE`` is 1,
- the addressed partition has a free token buffer.

Each partition buffers two tokens, the one being computed and the next.
Once a header is accepted, the remaining 20 beats of that token are
accepted without a gap on the engine's side. ``tok_ready`` is driven from a
register, so a header is taken at once only while every partition has a
free buffer. Otherwise ``tok_ready`` rises one cycle after the header is
offered, or two while a save or load command is sent to the partitions,
once the addressed partition is found to have one. A command is sent only
after the last beat of an accepted token, so a header that directly follows
that beat waits three cycles. ``ENABLE`` is applied at token boundaries
only, so a token whose header was accepted always completes.

Tokens are expected in token-major order, every head of a layer before any
head's next token. In that order the engine sustains one token per head, of
either slot, every 1,024 ``clk`` cycles, so with both layers in use each
slot of a head advances every 2,048 cycles. A head-major burst is accepted
while the ordered grant is not in effect (section 6.4), and its outputs are
correct, but a third token for a head whose two buffers are full holds
``tok_ready`` low for every head until that head frees a buffer, which
takes one token time (1,024 cycles) after its current token started, plus
at most 16 cycles for the buffer's credit to reach the top. While
``out_ready`` holds that head's finished result, the wait lasts as long as
the stall.

4. Output Stream
================

Each token produces one output of nine beats: a header beat, then eight
beats of results. The header carries HEAD in bits [2:0] and SLOT in bit
[3], and all other bits are zero. Result beat b (b = 0 to 7) carries o[8b+n]
in bits [16n+15:16n], n = 0 to 7, as signed 16-bit values.

The outputs of one head slot leave in token order. The outputs of
different heads are interleaved by the collector's grant, which is
round-robin over the partitions with a waiting output. The nine beats of
one output are never interleaved with another output. A partition with an
output and a store burst waiting sends the output first, but an output that
becomes ready after a store burst has been granted to its partition, up to
seven cycles before that burst leaves, follows the burst.

A stall of ``out_ready`` never loses or reorders a result. The collector
holds one output at a time and grants the next once the last beat of that
one has left. Each partition holds one finished result, and a token that
would overwrite it waits before its last row until that result has left the
partition. The store stream keeps moving while ``out_ready`` is low, and
the output stream keeps moving while ``state_store_ready`` is low.

5. State Port
=============

5.1 Image format
----------------

A slot image is 512 beats in row-major order. Beat m carries row m/8
(integer division), columns 8(m mod 8) to 8(m mod 8)+7, with column
8(m mod 8)+n in bits [16n+15:16n] as a signed 16-bit value. The stream has
no header. The slot is named by the command that starts the transfer.

5.2 Save and load
-----------------

A save is started by writing ``CMD`` with OP = 0. The engine sends the
slot's image on ``state_store_*`` as 512 beats, and the command ends when
the 512th beat transfers. A load is started by writing ``CMD`` with OP = 1.
``state_load_ready`` rises once the slot can be written, and is low from the
edge that accepts the 512th beat. Token beats take the receive bus first,
so ``state_load_ready`` also falls for a few cycles at a time while a token
is being sent, and the load then moves at the rate the bus leaves it. The
command ends when all 512 beats have been accepted and written.
``state_load_ready`` is low whenever no load is in progress.

Store beats leave the partition in bursts of eight, and a waiting output
is sent ahead of the next store burst, so a save at any DMA rate does not
hold back the outputs of other heads.

6. Registers
============

6.1 Register map
----------------

The register block decodes ``haddr[11:0]``. The registers are listed
below. Offsets not listed read as zero and ignore writes, with an OKAY
response.

======== ========= ====== =========== =================================================
Offset   Name      Access Reset       Description
======== ========= ====== =========== =================================================
0x000    ID        RO     0x4C524501  Block identifier
0x004    CTRL      RW     0x00000000  Control
0x008    STATUS    RO     see 6.2     Status
0x00C    CMD       RW     0x00000000  Save and load command
0x010    SHIFT0    RW     0x00000000  Shift fields of head 0
...      ...       ...    ...         ...
0x02C    SHIFT7    RW     0x00000000  Shift fields of head 7 (0x010 + 4h)
======== ========= ====== =========== =================================================

6.2 Fields
----------

The fields of each register are given below. Bits that are not listed are
reserved, read as zero and ignore writes.

========= ======= ============== ==========================================================
Register  Bits    Field          Description
========= ======= ============== ==========================================================
CTRL      [0]     ENABLE         1: token headers may be accepted
CTRL      [1]     reserved       Kept for a collector grant mode; reads zero
STATUS    [0]     BUSY           A save or load is pending or running
STATUS    [1]     CORE_READY     Core out of reset and its register copies refreshed
CMD       [2:0]   HEAD           Head of the slot to save or load
CMD       [3]     SLOT           Slot to save or load
CMD       [4]     OP             0: save, 1: load
SHIFTh    [3:0]   KV_SHIFT0      kv_shift of slot 0
SHIFTh    [7:4]   OUT_SHIFT0     out_shift of slot 0
SHIFTh    [11:8]  KV_SHIFT1      kv_shift of slot 1
SHIFTh    [15:12] OUT_SHIFT1     out_shift of slot 1
========= ======= ============== ==========================================================

A write to ``CMD`` that is accepted starts a command and sets ``BUSY`` in
the same data phase, so a read in the next transfer returns ``BUSY`` = 1.
``BUSY`` clears within 32 ``clk`` cycles after the command ends (section
5.2). A fabric reset neither cancels the command nor clears ``BUSY`` (section
7.2). Reading ``CMD`` returns the last accepted command, or 0 after a
fabric reset.

A written ``CTRL`` or ``SHIFTh`` value reaches the core within 64 ``clk``
cycles after the write's data phase. A token header accepted after that
uses the new value; one accepted earlier uses the old or the new value, and
the choice is free. The shift fields are applied when a header is accepted,
so a token in flight keeps the shifts that it started with.

6.3 Responses
-------------

A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are high at a
rising edge of ``hclk``. An OKAY response has no wait state. Read data is
returned in the data phase. The ERROR response takes two cycles, the first
with ``hreadyout`` low, as AHB-Lite requires. The table below lists the
transfers that end with ERROR. An ERROR transfer changes no register.

========================================= =============================================
Transfer                                  Reason
========================================= =============================================
Any transfer with ``hsize`` other than 2  Only 32-bit accesses are supported
Write to ``CMD`` while ``BUSY`` is 1      One command at a time; the write is ignored
Write to ``CMD`` while ``CORE_READY`` = 0 The command logic is on ``clk`` and in reset
========================================= =============================================

6.4 Ordered grant (revision B)
------------------------------

Revision B assigns ``CTRL`` bit 1, which is reserved in revision A, as
described below. The other fields and the rules of section 6.2 are unchanged.

========= ======= ============== ====== ==================================================
Register  Bits    Field          Reset  Description
========= ======= ============== ====== ==================================================
CTRL      [1]     ORDERED        0      1: outputs granted in strict ascending head order
                                        from the next core reset, 0: round-robin
========= ======= ============== ====== ==================================================

The collector keeps one output pointer, the partition after the one whose
output was granted last, with either grant. The round-robin grant goes to
the first partition at or after the pointer that has an output waiting. The
ordered grant goes to the partition at the pointer only, and waits until
that partition has an output. Store bursts have their own round-robin
pointer with either grant and are granted while an output grant waits.

The core holds a copy of ``ORDERED``, and the ordered grant is in effect
while the copy is 1. The copy takes the register's value at every refresh
of the core's copies (section 7.3), except that it can rise only in the
first refresh after a core reset (section 7.1). The core then holds no
token and no result, and the pointer is at ``u_head0``, so the ordered
grant always starts at a step boundary. It follows that:

- A write that sets ``ORDERED`` takes effect in the first refresh after the
  next core reset, if the bit is still 1 then, and the grant stays
  round-robin until then. Software that uses the ordered grant writes
  ``CTRL`` with ``ORDERED`` set and then pulses ``rst_n``.
- A write that clears ``ORDERED`` reaches the collector together with
  ``ENABLE``, within the time given in section 6.2. Every grant made after
  that is round-robin. A grant made earlier uses either grant, and the
  choice is free.
- ``CTRL`` reads the written value from the transfer after the write, also
  while a written 1 has not yet taken effect.
- A change of grant never splits an output, and the outputs of one head
  slot always leave in token order.

A step is one output of every head. While the ordered grant is in effect,
the outputs of every step leave from ``u_head0`` to ``u_head7``, in
whatever order the tokens of the step were sent. Tokens should come in
token-major order, one token to every head in each step, because a head
without a token holds back the outputs of the heads after it until its
token comes.

Only ``hresetn`` resets the bit. The refresh after a fabric reset (section
7.3) then ends the ordered grant, unless ``ORDERED`` has been written to 1
again before that refresh, and the outputs still waiting leave by
round-robin. ``ORDERED`` written after that refresh takes effect at the
next core reset, as above. A core reset leaves the bit as written.

7. Clocks, Resets and Refresh
=============================

7.1 Core reset
--------------

``rst_n`` is synchronized to ``clk`` by two flip-flops and then stretched,
so the core enters reset two to three cycles after ``rst_n`` falls and
leaves it nine to ten cycles after ``rst_n`` rises. A cycle here is counted
in rising ``clk`` edges: the core's registers are first reset at the third or
fourth edge after ``rst_n`` falls and first run at the tenth or eleventh edge
after it rises. ``rst_n`` must stay low for at least two ``clk`` cycles while
``clk`` runs. While the core is in reset and until the
refresh of section 7.3 is complete, ``tok_ready``, ``state_load_ready``,
``out_valid`` and ``state_store_valid`` are low. A core reset discards
every buffered token, every result not yet sent, and the command in
progress, which ends ``BUSY``. A beat accepted before the core entered
reset is lost. An output or store burst that has started on ``out_*`` or
``state_store_*`` is cut off: ``out_valid`` and ``state_store_valid`` fall
without a transfer, and the rest of that output or image is not sent. The
receiver must drop a partial output and a partial image after a core reset. The slot contents in the SRAMs are not reset: a slot whose
update or load was cut short holds a mix of old and new values, and must be
loaded again or restarted with START. The registers on ``hclk`` keep their
values. ``STATUS.CORE_READY`` reads 0 in every transfer whose address phase
is four ``clk`` cycles and four ``hclk`` cycles or more after ``rst_n``
falls, until the refresh is complete.

7.2 Fabric reset
----------------

``hresetn`` is the synchronous reset of the ``hclk`` domain and is used
without a synchronizer, so a transfer in the first ``hclk`` cycle after
``hresetn`` rises is served normally. While ``hresetn`` is low,
``hreadyout`` is high, ``hresp`` is OKAY and transfers are ignored. A
write whose data phase ends at an edge at which ``hresetn`` is low is
ignored too, so a ``CMD`` write cut by the reset starts no command. A
fabric reset returns every register to its reset value, so ``ENABLE``
becomes 0 and the core, once refreshed, accepts no new token header. From
the sixth ``clk`` edge after ``hresetn`` falls until that refresh
completes, no token header or load beat is accepted, and no store beat is
offered after the one on offer. The remaining beats of a token whose header
was accepted are still taken without a gap. Tokens already accepted and
their results continue and complete. ``CORE_READY`` stays 1 through a
fabric reset.

A ``CMD`` write that ended OKAY before ``hresetn`` fell is never dropped. Its
command runs once to its end, and ``BUSY`` reads 1 from the first transfer
after the reset until the command has completed, so a ``CMD`` write in that
time ends with ERROR.

7.3 Refresh
-----------

The core holds a copy of ``CTRL`` and of every ``SHIFTh``. After either
reset ends, once both domains are out of reset, the core's copies are
refreshed from the registers, and the request for that refresh stays
pending until it completes, whichever reset ended last. The refresh
completes within 64 ``clk`` cycles after both resets have ended. A ``CMD``
write accepted in the last two or three ``hclk`` cycles before
``CORE_READY`` falls at the start of a core reset is discarded with the
rest of the core's work.

8. Requests That Meet
=====================

The outcome where two requests meet on one slot or resource is given in the
table below.

================================================ ============================================================
Case                                             Outcome
================================================ ============================================================
Token for a slot under save or load              Accepted into the partition's buffer if one is free; it is
                                                 computed after the save or load ends
Token accepted before a save or load of its      Included in the saved image, or overwritten by the load.
slot                                             Every token whose header was accepted before the end of the
                                                 ``CMD`` write's data phase is written back first
Token accepted after a save or load command      Computed after the command ends, if its header was accepted
                                                 more than 64 ``clk`` cycles after the ``CMD`` write's data
                                                 phase. Within that window the order is free
Save and load of the same slot, or two commands  The second ``CMD`` write ends with ERROR and is ignored while
back to back                                     the first is ``BUSY``
Write to ``CMD`` while the core is in reset      ERROR, ignored. Reads and other registers respond OKAY
Tokens of one head in head-major order           Correct outputs, with ``tok_ready`` low as in section 3.2
``out_ready`` held low                           Each partition stops before the last row of its next token;
                                                 no result is lost; the store stream keeps moving
``state_store_ready`` held low                   The save waits; outputs keep moving
Two partitions with results waiting              Round-robin over partitions, one whole output at a time
Output and store burst waiting in one partition  The output is sent first
================================================ ============================================================

9. Partition Interface
======================

Each partition ``lre_head`` connects to the top through the ports below.
The receive bus ``rx_data`` is shared by all partitions. A partition drives
zero on ``tx_valid``, ``tx_last`` and ``tx_data`` unless it is sending a
granted burst, so the top merges the transmit buses with OR gates.

====================== ===== ======= ================================================
Port                   Dir   Width   Description
====================== ===== ======= ================================================
``clk``                in    1       Core clock
``rst_n``              in    1       Synchronous reset, active low, through the spine stages
``rx_valid``           in    1       ``rx_data`` holds a beat for this partition
``rx_load``            in    1       The beat is state load data (shared by all partitions)
``rx_data``            in    128     Receive bus (shared by all partitions)
``rx_credit``          out   1       One-cycle pulse: a token buffer has been freed
``rx_load_ready``      out   1       One-cycle pulse: the pending load may send its image
``tx_req``             out   2       [0] an output is waiting, [1] a store burst is waiting
``tx_grant``           in    2       One-cycle pulse: send one burst of that kind
``tx_valid``           out   1       ``tx_data`` holds a beat of the granted burst
``tx_last``            out   1       Last beat of the burst
``tx_data``            out   128     Transmit beat
``scan_en``            in    1       Scan shift enable
``scan_in``            in    4       Scan chain inputs
``scan_out``           out   4       Scan chain outputs
====================== ===== ======= ================================================

The top sends a beat to a partition only where the partition can take it,
so the receive bus has no ready signal. A token header needs one token
credit. Each partition starts with two credits after reset, and returns one
on ``rx_credit`` when a token buffer is freed. A command beat (a header
with OP = LOAD or SAVE) needs no credit, because the top sends one command
at a time. A partition pulses ``rx_load_ready`` for one cycle when a
pending load starts on its idle slot. The pulse admits the whole image, so
the top may then send the 512 load data beats (``rx_load`` = 1) at any rate,
because the partition writes each beat in the cycle it arrives. The top sends
no load beat before the pulse and no more than 512 after it. Load data beats may come between the beats of a
token, but no other header may come between a token header and its 20th
beat. A header with OP = 3 is ignored.

The receive header is the token header of section 3.1 with two fields
added by the top, as given below.

========= ========= ================================================
Bits      Field     Meaning
========= ========= ================================================
[6:5]     OP        0: token, 1: load, 2: save
[11:8]    KV_SHIFT  kv_shift of the slot, 0 to 15
[15:12]   OUT_SHIFT out_shift of the slot, 0 to 15
========= ========= ================================================

A partition raises ``tx_req`` while it has a burst waiting. The top grants
one burst at a time. An output burst is the nine beats of section 4, with
HEAD left zero for the top to fill in, and a store burst is eight beats of
the image. The beats of a burst follow the grant on consecutive cycles,
because the top grants only when it can take the whole burst. The first beat of a
burst is on ``tx_*`` in the third cycle after the cycle in which
``tx_grant`` is high, and the request of that kind is low from the second
cycle after it. A partition
with both kinds waiting sends the output first.

10. Scan
========

In shift mode (``scan_en`` = 1) both clocks run at 200 MHz. The chains are
numbered as below. Each partition's four chains are stitched by location
after placement, and the top's two chains after its clock tree, leaf by
leaf. Where a top chain passes between two leaves of the tree it may pass
through a lockup latch, which is transparent while the clock is low and
adds no shift cycle, so a chain's length in cycles is its number of
flip-flops. A chain output is the inverse of its last flip-flop's state,
because the kit's scan flip-flop has only an inverted output.

============== ==============================================
Chain          Flip-flops
============== ==============================================
4h to 4h+3     Partition ``u_headh``, h = 0 to 7
32             Top, ``clk`` domain
33             Top, ``hclk`` domain
============== ==============================================
