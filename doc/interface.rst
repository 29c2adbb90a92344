=========================
Salvadora-DWB interface
=========================

Salvadora-DWB (level ``dwb``) takes 4 KB blocks from two host DMA streams, stages each block in a
32 KB buffer and looks its CRC-64 fingerprint up in a 4,096-entry table. A block whose fingerprint
misses is inserted into the table and drained to the flash back end. A block that hits is not drained,
and the mapping engine receives a candidate reference instead. This document gives what is seen at
the ports, fully enough to verify the block from it. Cycle numbers count rising edges of ``clk``.

This document describes release 1.5, the 1.1 GHz grade, in which the four event counters are
writable and ``ERROR_COUNT`` counts bad configuration packets only when software asks for them.
`Earlier releases`_ gives how releases 1.0 to 1.4 differ, for integrators who hold their views.

Ports
=====

All ports are synchronous to ``clk``. Every output is driven straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Clock, 1.1 GHz in functional mode (1.0 GHz in releases 1.0 and 1.1), 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous
   * - ``ing0_tvalid``, ``ing0_tready``
     - in, out
     - 1
     - Ingest port 0 handshake (AXI4-Stream)
   * - ``ing0_tdata``
     - in
     - 256
     - Beat data
   * - ``ing0_tlast``
     - in
     - 1
     - Last beat of a packet
   * - ``ing0_tuser``
     - in
     - 64
     - Logical block tag, sampled on the first beat
   * - ``ing0_tdest``
     - in
     - 1
     - 1 marks a configuration packet, sampled on the first beat
   * - ``ing1_tvalid``, ``ing1_tready``, ``ing1_tdata``, ``ing1_tlast``, ``ing1_tuser``
     - 
     - 
     - Ingest port 1, as port 0 but data only (no ``tdest``)
   * - ``drn0_tvalid``, ``drn0_tready``
     - out, in
     - 1
     - Drain port 0 handshake (AXI4-Stream)
   * - ``drn0_tdata``
     - out
     - 256
     - Beat data
   * - ``drn0_tlast``
     - out
     - 1
     - Beat 127 of a block
   * - ``drn0_tuser``
     - out
     - 96
     - ``{tag[63:0], reference[31:0]}`` on every beat
   * - ``drn1_*``
     - 
     - 
     - Drain port 1, as drain port 0
   * - ``inv_valid``, ``inv_ready``
     - in, out
     - 1
     - Invalidation handshake
   * - ``inv_data``
     - in
     - 72
     - ``{fingerprint[63:0], reference[7:0]}``
   * - ``dsc_valid``, ``dsc_ready``
     - out, in
     - 1
     - Descriptor handshake
   * - ``dsc_kind``
     - out
     - 3
     - Descriptor kind
   * - ``dsc_data``
     - out
     - 96
     - Descriptor contents
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Scan chain inputs and outputs, one chain each

A transfer takes place in a cycle in which both ``valid`` and ``ready`` are high. Once an output
``valid`` is high it stays high, with its data unchanged, until the transfer. Ready outputs are
registered, and a ready input is never needed in the same cycle for anything but the transfer itself.

Data blocks
===========

A data block is a packet of exactly 128 beats on an ingest port, with ``tlast`` on beat 127 only.
Beat ``b`` carries bytes ``32b`` to ``32b+31`` of the block, byte ``j`` of the beat in
``tdata[8j+7:8j]``. The tag is ``tuser`` of beat 0. Each ingest port accepts one beat per cycle while
a slot is free.

The fingerprint is the CRC-64 of the 4,096 bytes in stream order, with the polynomial
``0x42F0E1EBA9EA3693``, initial value all ones, no reflection of input or output and a final XOR with
all ones. Each byte enters most significant bit first. The check value of the ASCII string
``123456789`` under these parameters is ``0x62EC59E3F1A4F00A``.

Each block takes one of eight slots at its first beat and keeps it until its outcome is complete. A
port whose next block finds no free slot takes at most two beats of that block into its input buffer
and then holds ``tready`` low until a slot is free. A port that waits for a slot takes the next beat
of its block at most five cycles after the edge at which the slot that it takes is released. When
both ports wait, they take freed slots in turn, and the port served second takes its beat at most
six cycles after the release of its slot. At most eight blocks hold slots, and each port can have
one more block waiting in its input buffer.

Table
=====

The table has ``FP_BANKS`` banks (8) of 256 sets, with two ways in each set. With eight banks the
bank is ``fp[2:0]``, the set ``fp[10:3]`` and the stored tag ``fp[63:11]``. With ``B`` bank bits in
general the set is ``fp[B+7:B]`` and the tag ``fp[63:B+8]``. Each way holds a valid bit, the tag and a
32-bit reference. Each set holds one age bit that names its least recently used way.

A lookup hits when a way is valid and holds the fingerprint's tag. On a hit the age bit is set to the
other way. On a miss the fingerprint is inserted into an invalid way (way 0 when both are), else into
the way that the age bit names, with the reference that the lookup was given. The age bit is then set
to the other way. A tag never appears twice in one set.

References
----------

Every lookup is given a distinct reference when it is issued, four cycles after the block's last
beat. When both ports issue in one cycle, port 0 takes ``NEXT_REF`` and port 1 takes ``NEXT_REF + 1``.
``NEXT_REF`` then advances by the number of lookups issued and wraps at 2\ :sup:`32`. A lookup that
hits leaves its reference unused, so the references of inserted blocks have gaps. A read or write of
``NEXT_REF`` that takes effect at edge ``W`` follows the lookups of every block whose last beat is
accepted at ``W - 4`` or earlier, and comes before the rest.

The mapping engine must invalidate a reference before the counter comes back to it.

Invalidations
-------------

An invalidation ``{fp, r}`` clears the valid bit of the way of set ``fp`` that is valid, holds the tag
of ``fp`` and holds a reference whose low eight bits equal ``r``. The age bit does not change. When no
way matches, nothing changes. An invalidation leaves no descriptor.

``inv_ready`` is high only while every bank has room for every invalidation in flight to it, so an
accepted invalidation never waits behind another bank. With eight banks, invalidations spread evenly
over the banks are accepted at one per cycle. A stream aimed at one bank is accepted at one per two
cycles. Built with four banks, the block keeps both rates, which is above the requirement's one
invalidation every two cycles for that size. ``inv_ready`` never depends on ``dsc_ready``.

Order at the table
------------------

Operations on one bank take effect in a fixed order.

* An invalidation accepted in cycle ``t`` takes effect before the lookup of a block whose last beat
  was accepted in cycle ``L`` when ``t <= L + 3``, and after it otherwise. An invalidation is therefore
  seen by every lookup of a block that ends in the cycle of the invalidation or later.
* Lookups take effect in the order of their last beats. Two blocks that end in the same cycle take
  effect port 0 first.
* Invalidations take effect in the order in which they were accepted.

Two identical blocks that end in the same cycle, one cycle apart or further apart give exactly one
insert and one hit. The second block's descriptor names the reference that the first was given.

Lookups against invalidations meet on one set in these cases.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Invalidation in cycle ``t``, block ends in ``L >= t``
     - The lookup sees the invalidation (misses if the entry was the only match)
   * - Invalidation in ``t``, block ends in ``L = t - 1 .. t - 3``
     - The invalidation takes effect first, as ``t <= L + 3``
   * - Invalidation in ``t``, block ends in ``L <= t - 4``
     - The lookup takes effect first
   * - Invalidation of an entry inserted by a lookup not yet taken effect
     - Nothing is cleared when the invalidation takes effect first

A hit descriptor that is already pending when an invalidation of its reference is accepted still names
that reference. There are at most eight such descriptors, one for each slot.

Descriptors
===========

Each data block and each configuration packet leaves descriptors at ``dsc_``.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Kind
     - Meaning
     - ``dsc_data[95:0]``
   * - 0
     - Miss, first beat
     - ``{tag[63:0], reference[31:0]}``
   * - 1
     - Miss, second beat
     - ``{fingerprint[63:0], reference[31:0]}``
   * - 2
     - Hit
     - ``{tag[63:0], candidate reference[31:0]}``
   * - 3
     - Configuration answer
     - ``{tag[63:0], value[31:0]}``
   * - 4
     - Error
     - ``{tag[63:0], 24'b0, code[7:0]}``
   * - 5 to 7
     - Never sent
     - 

Error codes are 1 for a data block that is not exactly 128 beats, 2 for a data block discarded while
``ENABLE`` is 0, and 3 for a bad configuration packet. A data block discarded while ``ENABLE`` is 0
leaves code 2, whatever its length.

The second beat of a miss always follows its first beat directly. Descriptors leave in the order in
which their results are complete. A lookup result is complete eight cycles after the block's last beat
when the bank is idle, and later when the bank is busy. An error of code 1 is complete at ``T + 1``,
where ``T`` is the edge that finds it, and an answer at ``W + 1``, where ``W`` is the edge at which its
packet takes effect (``T + 4`` after the last beat of a discarded block). When several results are
complete in one cycle they leave in this order: port 0's lookup, port 1's lookup, port 0's error,
port 1's error, then the configuration answer queue.

A hit is a candidate reference update, which the mapping engine confirms by compare. The hit block's
slot is released when its descriptor is accepted, so the block is not kept. When the mapping engine
rejects a hit (the reference was overwritten or the blocks differ), it must first invalidate the entry
that the hit named, and the host must send the block again. The block then misses and is drained.

Drain
=====

Every missed block is drained once, as 128 beats with ``tlast`` on beat 127 and ``{tag, reference}``
on ``tuser`` of every beat. Blocks are handed to the drain ports in the order of their lookup
results. An idle port takes the next block, the lower-numbered one when both are idle, and a port
with at most eight beats of its block still to read from the buffer may take the next block when no
port is idle, so that it carries on without a gap. Which port carries a block is otherwise free, and
each port carries its own blocks in result order. A drain port carries one block at a time, and with
``tready`` high it sends one beat per cycle. A drain port is idle when it has sent the last beat of
every block that it has taken. A block's slot is released when it has drained and both beats of its
descriptor were accepted. A block counts as drained once its last beat has been read from the buffer
into the drain port's output pipeline, which holds at most nine beats (seven read entries and the
two-entry buffer at the pin). Those beats can still wait for ``tready`` after the slot has gone to a
new block.

Whatever its outcome, a slot is released only after the last staged write of its block, so that a new
block never meets beats of the old one still on their way into the buffer.

Errors
======

A data block shorter than 128 beats, or without ``tlast`` on beat 127, is discarded. A long block is
taken and discarded through its ``tlast``, and its error is found when beat 127 arrives without
``tlast``. Its slot is released once its error descriptor (code 1) is
accepted and its staged beats are written. An error descriptor has no fixed place relative to the
descriptors of other blocks beyond the completion order above.

The three-cycle bound on a beat's wait for its buffer bank holds within a block. The block or packet
after a short block can wait up to seven cycles, and the port holds ``tready`` low while its staging
is full.

Configuration
=============

A configuration packet is one beat on ingest port 0 with ``tdest`` = 1 and ``tlast`` = 1. Port 1
carries data only.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``tdata[7:0]``
     - Opcode, ``0x01`` read, ``0x02`` write
   * - ``tdata[15:8]``
     - Register address
   * - ``tdata[63:32]``
     - Write value
   * - ``tuser``
     - Tag, returned in the answer
   * - Other bits
     - Ignored

Every packet is answered by one descriptor. A good one returns kind 3 with the register's value after
the operation. An unknown opcode or address and a packet of more than one beat return kind 4 with
code 3, and the packet has no effect. An answer is outstanding from the edge at which port 0 takes
its packet until its descriptor is accepted. The code-2 descriptor of a block that port 0 discards is
an answer too, outstanding from the edge at which port 0 takes the block's last beat. Port 0 takes no
beat at edge ``t``, that of a data block included, while two answers were taken by edge ``t - 1`` and
not accepted by edge ``t - 3``, so a held beat is taken three edges after an answer is accepted.
Port 0 also holds a packet in the cycle after it has taken the last beat of a configuration packet or
of a discarded block. That hold may be made at the pin or inside the port, and a packet taken in that
cycle takes effect at ``A + 5``. Otherwise a packet that port 0 takes at the pins is not held inside
the port, so its answer is complete before the lookup result of any block whose first beat is taken
after it.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 10 50

   * - Address
     - Register
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``CONTROL``
     - rw
     - 0
     - Bit 0 ``ENABLE``, bit 1 ``COUNT_CONFIG_ERRORS``, other bits read 0
   * - 0x01
     - ``NEXT_REF``
     - rw
     - 0
     - Reference of the next lookup
   * - 0x02
     - ``HIT_COUNT``
     - rw
     - 0
     - Hits, counted when the result is complete
   * - 0x03
     - ``MISS_COUNT``
     - rw
     - 0
     - Misses, counted when the result is complete
   * - 0x04
     - ``ERROR_COUNT``
     - rw
     - 0
     - Error descriptors of codes 1 and 2, and of code 3 while ``COUNT_CONFIG_ERRORS`` is 1,
       counted at the edges of `Counter timing`_
   * - 0x05
     - ``INVALIDATION_COUNT``
     - rw
     - 0
     - Invalidations accepted at ``inv_``

A write of ``CONTROL`` sets ``ENABLE`` from bit 0 and ``COUNT_CONFIG_ERRORS`` from bit 1 of the
write value, and a read or write answer returns both bits. ``COUNT_CONFIG_ERRORS`` has no effect on
the bad packet's own answer, which is kind 4 with code 3 in either case.

Counters are 32 bits wide and wrap at 2^32. A write loads the write value into the counter, and its
answer returns the written value. A read returns the count of events up to a few cycles before its
answer, so a read that closely follows traffic may not yet include the last events. `Counter timing`_
gives the exact cycles.

A packet takes effect in stream order with port 0's blocks. Port 0 holds the first beat of the
next data block for four cycles after a configuration packet of one beat, so that the block sees a
new ``ENABLE``.

While ``ENABLE`` is 0, port 0 takes each data block and discards it through ``tlast``, leaving an
error descriptor with code 2 through the answer queue, and port 1 holds ``tready`` low. ``ENABLE`` is
sampled at a block's first beat. This keeps configuration packets able to reach the registers behind
a block that the host had started before a reset. A port 1 block whose first beat was taken while
``ENABLE`` was 1 is taken to its end. Relative to port 1's blocks, the order is free for a first beat
accepted after ``A`` and up to ``W``, and from ``W + 1`` on port 1 follows the new ``ENABLE``.

Counter timing
--------------

A configuration packet whose last beat is accepted at port 0 at edge ``A`` takes effect at edge
``A + 4`` when port 0 does not hold it (see `Configuration`_). Each cycle of hold moves the edge one
later. Each event has a
counting edge ``E``, at which its counter takes it:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Counter
     - Event
     - Counting edge ``E``
   * - ``HIT_COUNT``, ``MISS_COUNT``
     - A lookup whose result completes at edge ``R``: ``R = T + 8`` for a block whose last beat is
       accepted at edge ``T`` when its bank is idle, later behind other operations on the bank
     - ``R + 1``
   * - ``ERROR_COUNT``
     - A block of the wrong length, found at its short last beat or at beat 127 without ``tlast``,
       accepted at edge ``T``; a data block discarded while ``ENABLE`` is 0, whose last beat is
       accepted at edge ``T``
     - ``T + 2``
   * - ``ERROR_COUNT``
     - A bad configuration packet (unknown opcode or address, or more than one beat) that takes
       effect at edge ``B``, while ``COUNT_CONFIG_ERRORS`` is 1 in the cycle before edge ``B``
     - ``B``
   * - ``INVALIDATION_COUNT``
     - An invalidation accepted at ``inv_`` at edge ``I``
     - ``I + 1``

Edges counted from an accepting edge assume that the port passes the beat on at once. Where the
port holds it (staging full, no slot, a configuration hold or two outstanding answers), they move
later by the hold.

A read that takes effect at edge ``W`` returns every event of its counter with ``E <= W - 2`` and no
other. A write that takes effect at edge ``W`` replaces exactly those events: the counter holds the
write value plus every later event of its counter, those with ``E >= W - 1``, and an event with
``E = W - 1`` is counted on top of the written value although the answer does not show it yet. No
event is lost or counted twice across a write, and a read or a write in the same place see the same
events. For a write accepted at edge ``A`` and not held (``W = A + 4``), an event counts on top of the
written value when:

* an invalidation is accepted at ``I >= A + 2``;
* a lookup's result completes at ``R >= A + 2``, which with an idle bank is a last beat at
  ``T >= A - 6``;
* a length error is found, or a discarded block's last beat is accepted, at ``T >= A + 1``;
* a bad configuration packet stands behind the write in the stream. Packets take effect in stream
  order, and a packet behind the write at ``W + 2`` or later. A bad packet ahead of a read or write
  in port 0's stream is always included in it, so the read counts it and the write replaces it.

``COUNT_CONFIG_ERRORS`` is written at the edge ``W`` at which its ``CONTROL`` write takes effect, as
``ENABLE`` is. A bad configuration packet that takes effect at edge ``B`` is counted when the bit
holds 1 in the cycle before ``B``, that is, after edge ``B - 1``. Because packets take effect in
stream order, every bad packet behind a ``CONTROL`` write in the stream (``B >= W + 2``) is judged by
the value written, and every bad packet ahead of it (``B <= W - 1``) by the value before. Length errors and discarded blocks are counted whatever the bit holds.

Earlier releases
----------------

Releases 1.0 to 1.5 differ from release 1.6 in the slot wait. While neither port waits, the only
free slot is offered to port 0 alone, so a port 1 block that begins with one slot free takes beats 0
and 1 and then holds ``ing1_tready`` low for four cycles, and beat 2 comes at ``R + d + 6`` for a
block offered from ``R + d`` after the release at ``R``. The port served second of two waiting ports
can take its beat eight cycles after the release of its slot.

Releases 1.0 to 1.4 also differ from releases 1.5 and 1.6 in three points. An answer stops counting as outstanding
once its descriptor enters the two-entry register at ``dsc_``, so port 0 can take two more packets
while answers wait for ``dsc_ready``, and a held write takes effect earlier than `Counter timing`_
gives. Port 1 can take a first beat at ``W + 1`` after a write that sets ``ENABLE`` to 0. A drain port
counts as idle once the last beat of its block has been read from the buffer, while up to nine beats
can still wait for ``tready``, so the next block can be handed to it while the other port is idle.

In releases 1.1 and 1.2, ``CONTROL`` has only bit 0 (``ENABLE``). Bit 1 of a write value is ignored
and reads 0, and ``ERROR_COUNT`` counts every bad configuration packet at its edge ``B``.

In release 1.0 the four counters are read-only, and ``CONTROL`` is as in releases 1.1 and 1.2. A
write to addresses 0x02 to 0x05 is a bad configuration packet there. It returns kind 4 with code 3,
has no effect and is counted in ``ERROR_COUNT`` as any other bad packet. The counters count from 0
after reset and wrap at 2^32. Reads, ``CONTROL``, ``NEXT_REF``, the counting edges and every other
answer are the same as above.

Reset and initialization
========================

``rst_n`` is synchronous and must stay low for at least 8 cycles. The block has one clock and one
reset, which resets all of it. The reset reaches the registers through a registered tree of three
stages. From the fourth edge at which ``rst_n`` is sampled low until the table is initialized, every
``ready`` and every ``valid`` output is low. Transfers in the first three cycles of the reset may still
be taken and are then lost with the reset.

After ``rst_n`` rises, each bank writes all 256 rows of its SRAMs to zero, which takes 256 cycles.
``ing0_tready`` and ``inv_ready`` each rise within 300 cycles after ``rst_n`` rises. ``ing1_tready``
stays low until ``ENABLE`` is written 1. Software must write ``NEXT_REF`` before it writes ``ENABLE``
as 1, because the reset value may still name a live block. The SRAM contents are unknown at
power-up and after scan shift, so a reset is needed before functional traffic.

Outside a reset and the table walk, an SRAM is selected only in a cycle in which it is read or written
for a request, because an idle read costs power. The buffer's SRAMs are written for staged beats and
read for drained beats. A table bank's SRAMs are read once for each lookup and invalidation, and
written for each lookup and for each invalidation that clears a way.

Timing
======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Last beat to descriptor accepted, idle bank, ``dsc_ready`` high
     - 10 cycles (12 allowed)
   * - Ingest rate, each port
     - 1 beat per cycle while a slot is free
   * - Drain rate, each port
     - 1 beat per cycle while ``tready`` is high
   * - All-miss traffic on both ports, drains and ``dsc_ready`` high
     - 2,000 beats per 1,000 cycles
   * - Invalidations spread over eight banks
     - 1 per cycle
   * - Invalidations to one bank
     - 1 per 2 cycles
   * - Invalidations spread over four banks (``FP_BANKS`` = 4)
     - 1 per cycle
