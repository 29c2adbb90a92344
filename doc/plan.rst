====================
Salvadora-DWB plan
====================

Salvadora-DWB is the inline deduplicating write buffer of an all-flash array controller. It is one
flat level, ``dwb``, in ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with about 52,000
standard cells and 24 SRAM macros. Two ingest ports take 4 KB blocks from the host DMA at one 256-bit
beat per cycle each. Every block is staged in a 32 KB buffer while its CRC-64 fingerprint is folded
in. The fingerprint is looked up in a 4,096-entry table spread over eight banks. A miss inserts the
fingerprint and the block drains to the flash back end. A hit frees the block's slot and sends the
mapping engine a candidate reference. Port behaviour is in the Salvadora-DWB interface document.
This document is the specification of the implementation.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Count
     - Function
   * - ``dwb_ingest``
     - 2
     - AXI4-Stream slave, skid buffer, beat count, length check, slot take, staging writes. Port 0
       also splits off configuration packets and discards data while ``ENABLE`` is 0.
   * - ``dwb_fp_engine``
     - 2
     - CRC-64 fold of 256 bits per cycle in two registered stages (data term, then state update)
   * - ``dwb_slot_table``
     - 1
     - Eight 4 KB slots, allocation at the first beat, tag and reference per slot, release rules
   * - ``dwb_buf_xbar``
     - 1
     - 4x4 time-division crossbar between two writers, two readers and four buffer banks, with
       write staging
   * - ``dwb_buf_bank``
     - 4
     - 256-bit bank of two 256x128 SRAMs
   * - ``dwb_drain``
     - 2
     - Drain share, read pipeline, output buffer, AXI4-Stream master
   * - ``dwb_fp_xbar``
     - 1
     - Request station with reference assignment, invalidation input, per-bank request routing,
       return station
   * - ``dwb_fp_bank``
     - 8
     - Tag SRAM 256x128 and reference SRAM 256x64, request queue, read-compare-write pipeline with
       the same-set forward, replacement, table initialization
   * - ``dwb_descriptor``
     - 1
     - One descriptor entry per slot, answer queue, completion-order assembly, output buffer
   * - ``dwb_config``
     - 1
     - Configuration registers and counters, ``NEXT_REF``, answers
   * - ``dwb_sram_256x128``, ``dwb_sram_256x64``, ``dwb_clock_gate``
     - 
     - Wrappers of ``fakeram_256x128``, ``fakeram_256x64`` and ``ICGx1_ASAP7_75t_R``

Pipeline
========

Cycle ``L`` is the edge at which a block's last beat is accepted. Without contention every bank has
the same latency, so the descriptor leaves ten cycles after the last beat.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Stage
     - Place
   * - L+1
     - Ingest register
     - West strip
   * - L+2
     - CRC data term
     - West strip
   * - L+3
     - CRC state, fingerprint final
     - West strip
   * - L+4
     - Request station, reference assigned
     - Spine
   * - L+5
     - Hub register, bank queue
     - Notch inner corner
   * - L+6
     - SRAM read (the macro's address register)
     - Bank channel
   * - L+7
     - Compare, way and reference registered
     - Bank channel
   * - L+8
     - Return station
     - Notch inner corner
   * - L+9
     - Descriptor output register, ``dsc_valid`` high
     - Notch west edge

The descriptor is accepted at ``L+10`` when ``dsc_ready`` is high, two cycles inside the bound of 12.
Contention adds cycles. Contention means another operation ahead in the same bank, two results
complete in one cycle, a descriptor already waiting, or ``dsc_ready`` low.

Invalidations enter at the notch's south edge. An invalidation accepted at edge ``t`` is in the input
register after ``t``, in the hub register after ``t+1`` and in its bank queue after ``t+2``. A lookup
reaches its bank queue after ``L+5``, and arrivals in one cycle are queued invalidation first. That
gives the order rule ``t <= L + 3`` of the interface document. The invalidation path never stalls,
because ``inv_ready`` is high only while every bank queue has room for every invalidation in flight.

Fingerprint bank
================

A bank serves its queue in order. The head's set is read from both SRAMs at edge ``c``. In the next
cycle both ways are compared (valid and tag), the way and its reference are selected, and the result,
the way decisions and the read rows are registered at ``c+1``. The new rows are formed from these
registers and written at ``c+2``, as a read-modify-write of whole rows, since neither SRAM has a write
mask.

A read at edge ``c`` is allowed only when no read took place at ``c-2``, whose write owns that edge.
Reads therefore come singly or in pairs, and a bank starts at most one operation every two cycles on
average. When the operation that read at ``c-1`` has the same set, its new rows (formed from its registers
after ``c``) replace the SRAM data in the compare at ``c``. This is the only forward. Any earlier operation on the
set has written its rows before ``c``.

Each queue has four entries and keeps room for two lookups, because a port ends at most one 128-beat
block every 128 cycles and so has at most one lookup in flight. The other two entries are credits for
invalidations. ``inv_ready`` is computed from each bank's count after the edge, including the
invalidation accepted and the operation read at that edge, and counts every invalidation in flight
against the credits. An invalidation that matches nothing writes nothing, but its write edge stays
reserved.

The table's order rules were model-checked before this unit's RTL was written. Two small models
(``model/murphi``, run by ``make model``) cover the message protocol with one bank, one set, three tags
and two reference values, and the bank pipeline cycle by cycle with one bank, two sets, two tags and
two reference values. Both allow at most five operations, and their README gives what they leave
out. The cases they found are bench cases of the ``ordering`` and ``invalidate`` runs.

Tag row layout (128 bits, ``TAG_BITS`` = 56 minus the bank bits, 53 with eight banks).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - ``[TAG_BITS-1:0]``
     - Way 0 tag
   * - ``[TAG_BITS]``
     - Way 0 valid
   * - ``[2*TAG_BITS:TAG_BITS+1]``
     - Way 1 tag
   * - ``[2*TAG_BITS+1]``
     - Way 1 valid
   * - ``[2*TAG_BITS+2]``
     - Age, the least recently used way
   * - Others
     - 0

The reference row holds way 0's reference in ``[31:0]`` and way 1's in ``[63:32]``.

After reset every bank writes all 256 rows of both SRAMs to zero and then raises its part of
``init_done``.

Buffer
======

The buffer holds eight slots of 4 KB in four banks of two 256x128 SRAMs each. Beat ``b`` of slot ``s``
lies in bank ``b mod 4`` at row ``s*32 + b/4``. At cycle ``t`` the crossbar gives bank
``(t + k) mod 4`` to requester ``k`` (ingest 0, ingest 1, drain 0, drain 1), so all four run at one
beat per cycle without conflict. Within a block a beat waits at most three cycles for its bank. Write
staging is kept per bank and port. When a short block is followed at once by a full block, the full
block can wait up to seven cycles, and the port stalls while its staging for the beat's bank is full.
The fingerprint engine takes a beat only when the staging does.

A slot is released when its outcome is complete, and never before its last staged write.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Outcome
     - Release
   * - Miss
     - Drained and both descriptor beats accepted
   * - Hit
     - Descriptor accepted and staged writes done
   * - Error
     - Error descriptor accepted and staged writes done

A miss counts as drained once its last buffer read is issued, since a new owner's first write reaches
the bank only after that read. Since every slot reserves one descriptor entry from its first beat to its release, at most eight
slot descriptors are ever pending and the descriptor queue cannot overflow. Banks never wait for
``dsc_ready``, so invalidations keep flowing while descriptors are held.

Internal interfaces
===================

The units are grouped into the fingerprint path (``dwb_fp_xbar``, ``dwb_fp_bank``), the front
(``dwb_ingest``, ``dwb_slot_table``, ``dwb_buf_xbar``, ``dwb_buf_bank``, ``dwb_drain``) and the
control (``dwb_fp_engine``, ``dwb_descriptor``, ``dwb_config``). Between the groups these registered
signals pass. Arrays are indexed by port or result lane.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Signal
     - From, to
     - Meaning
   * - ``fe_valid``, ``fe_data``, ``fe_last``, ``fe_slot``, ``block_abort``
     - Ingest, engine
     - Beats taken into a slot at ``L+1``. ``fe_last`` marks beat 127 of a good block.
   * - ``end_valid``, ``end_slot``, ``end_error``
     - Ingest, descriptor
     - A block ended, and whether it had a length error
   * - ``slot_tag``
     - Slot table, descriptor
     - Tag of each slot
   * - ``cfg_valid``, ``cfg_bad``, ``cfg_word``, ``cfg_tag``
     - Ingest 0, config
     - A configuration packet at ``L+1``
   * - ``disabled_valid``, ``disabled_tag``
     - Ingest 0, descriptor
     - A data block discarded while ``ENABLE`` is 0
   * - ``enable``, ``answer_room``
     - Control, front
     - ``ENABLE``, and room for an answer, counting answers in flight, queued and in the output
       buffer until accepted
   * - ``enable_ahead``
     - Config, ingest 1
     - ``ENABLE`` as it stands after the next edge
   * - ``answer_accepted``
     - Descriptor, ingest 0
     - An answer was accepted at ``dsc_``, a cycle late
   * - ``dsc_done_valid``, ``dsc_done_slot``
     - Descriptor, slot table
     - The last descriptor beat of a slot was accepted
   * - ``lk_valid``, ``lk_fp``, ``lk_slot``
     - Engine, request station
     - A lookup at ``L+3``
   * - ``next_reference``, ``next_reference_plus_one``
     - Config, request station
     - ``NEXT_REF`` and ``NEXT_REF + 1``, both registered, advanced by the lookups issued
   * - ``res_valid``, ``res_hit``, ``res_slot``, ``res_reference``, ``res_fp``
     - Return station, descriptor and front
     - A lookup result at ``L+8``, one lane for each port
   * - ``inv_accepted``
     - Fingerprint path, config
     - One invalidation accepted
   * - ``init_done``
     - Fingerprint path, all
     - Every bank has finished its table walk

Clocking, reset and scan
========================

The block has one clock, ``clk``, and no asynchronous domain, so it has no synchronizer. Functional
mode runs at 1.0 GHz with ``scan_en`` = 0, and scan shift at 100 MHz with ``scan_en`` = 1. The shift
constraints leave ``scan_en`` free rather than hold it at 1, because the timer passes no clock through
a clock gate whose test enable is held at 1. The shift mode therefore times every scan link, every
clock gate and the ``scan_en`` network at 100 MHz, beside the capture paths. One tree
from ``clk`` reaches every register and the SRAM clock pins. Each SRAM's clock is taken from an
earlier net of the tree than its registers', because every SRAM input needs 50 ps of hold. The SRAM
then clocks ahead by what its inputs lack in hold at FF, within their setup slack at SS, and its read
paths gain the same time.

``rst_n`` is synchronous, because ASAP7's scan flops have no asynchronous reset. It is registered at
the west edge next to the clock pin and fanned out through two more register stages, one leaf for
each unit, so the reset net never crosses the die in one cycle. The minimum reset of 8 cycles covers
the three tree stages and leaves every reset register asserted for at least five edges, which clears
every pipeline stage and handshake. Data registers that only carry payload have no reset.

Register groups with a common enable (256-bit beat registers, staging entries, queue entries, output
buffers) are clocked through ``dwb_clock_gate``. Every gate is open while its unit's reset is high, so
a group whose enable is held low (an output buffer whose ``ready`` is low) is still reset. The test
enable of every gate is ``scan_en``.

Every flop is replaced by a scan flop after the floorplan, and 16 chains are stitched by placement,
from ``scan_in[i]`` to ``scan_out[i]``. ASAP7's scan flop has only an inverted output, so chains
invert at each flop.

Floorplan
=========

The outline is an L with a notch of a third of the width and half the height at the northeast corner,
which the mapping engine fills. Nothing is placed or routed in the notch. Ingest pins sit on the west
edge, drain pins on the south edge under the buffer, descriptor pins on the notch's west edge where
the spine meets it, and invalidation pins on the notch's south edge over the channel that opens at its
inner corner.

Macros stand upright, 84 um tall, with their pin edges facing vertical logic channels and their other
edges abutted. Two macro rows fill the L. The bottom row spans the full width and the top row the
western two thirds. A horizontal spine of about 16 um runs between them. A west strip holds the
ingest registers and CRC engines, and a south strip holds the drain registers.

* Buffer. Three banks at the west of the bottom row and one above them in the top row, around
  ``dwb_buf_xbar`` in the spine near the ingest edge. Each bank is two macros facing one channel.
* Fingerprint banks. Four units of two banks each (tag SRAM, channel, the two reference SRAMs
  stacked, channel, tag SRAM). Two units lie in the bottom row, packed from the east edge so that the
  western one straddles the notch's inner corner. Two lie in the top row against the notch. All four
  face ``dwb_fp_xbar`` at the inner corner. Channels that open only under the notch reach the hub
  over the macros on M5 to M7.

Outline
-------

The outline follows from the measured cell area, the halos and the utilization target of 53% of the
area left by macros, halos and the notch. The height is fixed by the two macro rows and the spine,
H = 2 x (84 um + 18.06 um) = 204.12 um. With the logic area A after scan replacement, the target
U = 0.53, the macros and their halos K = 32,780 um2 (measured by the floorplan stage) and the row
margin m = 1.08 um, the width is

.. math::

   W = \frac{A / U + K + 2m(H - 2m)}{5H/6 - 2m}

rounded up to 0.324 um, so that the notch's edge falls between two sites. The notch is W/3 wide and
H/2 tall.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Area (um2)
     - Source
   * - 16 ``fakeram_256x128`` (16.72 um x 84 um)
     - 22,471
     - LEF
   * - 8 ``fakeram_256x64`` (16.72 um x 42 um)
     - 5,618
     - LEF
   * - Halos, 2 um on pin edges and 1 um on other exposed edges, and the row cuts beside them
     - 4,691
     - Floorplan stage
   * - Logic cells after scan replacement (A)
     - 13,897
     - Synthesis of the RTL as frozen
   * - Rows left for logic, A / U
     - 26,221
     - Floorplan stage
   * - L-shaped outline, 354.132 um x 204.120 um less a notch of 118.044 um x 102.060 um
     - 60,240
     - Floorplan stage

The first estimate of 9,300 um2 of cells gave a box near 300 um by 204 um. The first synthesis gave
13,424 um2 and a width of 348.6 um, and the RTL as frozen 13,897 um2 and a width of 354.1 um. Two
thirds of the growth went to the west strip and one third to the gap between the buffer and the
fingerprint banks. The outline is fixed at RTL freeze and
does not grow after it.

Power grid
==========

Standard-cell rails on M1 and M2 are strapped to an M8 and M9 mesh, with the block's supply pins on
M9. Each SRAM's M4 supply pins are strapped upward through M5 to M7. Static IR drop is at most 3% per
rail, with each SRAM taken at 3 mW. Signals route on M1 to M7.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget
     - Figure
     - Source
   * - Period at SS
     - 1,000 ps, 30 ps setup and 10 ps hold uncertainty, 5% OCV
     - Limits
   * - Fingerprint read-compare
     - about 550 ps of 970 ps
     - Estimate below
   * - Ingest port, outside the block
     - 500 ps
     - Limits
   * - Drain port, outside the block
     - 400 ps
     - Limits
   * - Mapping-engine ports, outside the block
     - 350 ps
     - Limits
   * - SLVT cells
     - at most 32%
     - Limits
   * - Utilization
     - 53% of the L less macros and halos
     - Limits
   * - Latency
     - 10 cycles planned, 12 allowed
     - Limits

The read-compare cycle starts at the SRAM clock pin. The macro's clock-to-output is 218 ps in its
typical-only Liberty view, 240 ps with the 10% derate that sign-off applies to it. The forward mux
adds about 25 ps, the 53-bit equality and the AND tree of both ways about 130 ps, the way select of
the reference about 40 ps, the wire from the macro's pins to the registers in its channel about
30 ps and the register's setup about 30 ps. That is about 500 ps, 550 ps with OCV on the cells,
against 970 ps after uncertainty. The routed layout of run route-4 leaves 146 ps to 285 ps of slack on
this path (``make bank-report``), less than the estimate, because in the worst bank the logic and
wire from the macro's pins to the registers take about 545 ps and its SRAM clock arrives 41 ps after
the capturing register's, with the derates. Each port budget leaves between 470 ps and 620 ps inside the block,
so every port path ends at a register next to its pin.

Size
====

The bank count moves size most. Eight banks are planned, and four to eight are accepted after trial
synthesis. The first full synthesis at the slow corner gave 66,028 standard cells with eight banks,
24,051 of them flops, and 76,602 logic cells after scan replacement and placement, apart from 10,863
taps and end caps. One bank with its queue and pipeline is about 4,100 cells, so four banks would
come to about 60,000 cells but only 16 macros. Eight banks are kept, because they alone give the 24
macros of the plan and the eight-bank invalidation rate. Most of the excess over the estimate of 52,000 is
the write staging and the read buffers of the 256-bit buffer paths.

The layout of run route-4, signed off in run release-1, has 85,590 logic cells besides the taps,
end caps and fill, 1.65 times the estimate. By origin:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Origin
     - Cells
     - Share
   * - Synthesis
     - 67,065
     - 78.4%
   * - Scan enable tree
     - 1,676
     - 2.0%
   * - Port buffers
     - 1,565
     - 1.8%
   * - Clock tree
     - 1,464
     - 1.7%
   * - Hold repair
     - 4,759
     - 5.6%
   * - Other repair
     - 9,061
     - 10.6%

Synthesis gave 67,842 cells, under the limits' ceiling of 104,000 on the synthesized size, and
repair removed or rebuilt 777 of them. Scan replacement swaps each flop
in place and adds only the scan enable tree. Other repair is mostly rebuffering of long nets (8,268
cells). Of the hold cells, 2,934 pad the paths from the input ports, whose minimum delay is 0 against
a clock latency of about 210 ps at FF, and the rest pad scan links, SRAM inputs and short paths
(``make hold-report``).

1.1 GHz grade
=============

Release 1.2 is a second grade of release 1.1 with the same RTL and function, laid out anew for a
period of 909 ps at SS (1.1 GHz). It keeps release 1.1's outline, pins and pin order, so it takes the
same place in the chip. Setup and hold uncertainty stay at 30 ps and 10 ps, with 5% OCV, and scan
shift stays at 100 MHz. Latency and the ingest rate are counted in cycles and do not change: at most
12 cycles from a block's last beat to its descriptor (10 planned), and one beat per cycle on each
ingest port. Every other limit stands: SLVT cells at most 32%, static IR drop at most 3% per rail
with each SRAM at 3 mW, signal routing on M1 to M7, and the outline.

The port budgets are outside delays, which do not shorten with the period, so they stay in absolute
time and the whole cut of 91 ps falls on the paths inside the block.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Budget at SS, after the 30 ps of setup uncertainty
     - 1,000 ps
     - 909 ps
     - Outside the block
   * - Register to register
     - 970 ps
     - 879 ps
     - 
   * - Ingest port, inside the block
     - 470 ps
     - 379 ps
     - 500 ps
   * - Drain port, inside the block
     - 570 ps
     - 479 ps
     - 400 ps
   * - Mapping-engine ports, inside the block
     - 620 ps
     - 529 ps
     - 350 ps
   * - Reset and scan ports in functional mode, inside the block
     - 470 ps
     - 379 ps
     - 500 ps
   * - Fingerprint read-compare, worst bank, slack
     - 145.7 ps (bank 3)
     - 54.7 ps on release 1.1's layout
     - 

The figures inside the block are before the capturing register's setup (about 18 ps for
``SDFHx1_ASAP7_75t_R`` at SS) and the OCV on the clock's latency, which the constraints take from the
mean clock arrival at the registers.

The read-compare cycle of every fingerprint bank must still complete in one cycle and be registered
at once, since latency may not grow. On release 1.1's layout the worst bank (bank 3) takes 824.3 ps
of the 970 ps, with its SRAM clock 40.8 ps after the capturing register's, so the same path leaves
54.7 ps at 909 ps. No new stage is needed, and the grade's layout must keep every bank's slack at 0
or more. The bank report of the grade's layout gives each bank's slack at 909 ps beside its latency.

Release 1.1's layout timed at 909 ps (run grade-0, ``make grade-before``) misses by 48.9 ps on the
ingest port paths and by 38.3 ps on 108 register-to-register paths, in the fingerprint banks (48
endpoints), the fingerprint engines (26), the descriptor unit (25) and the drain units (6). The port paths are mostly hold padding. The minimum input delay of 0 ps against the mean
clock arrival, with the OCV on the clock's latency of about 210 ps at FF, the registers' hold and the
10 ps of uncertainty, needs buffers on every input, and they take about 2.5 times as long at SS as at
FF. The goals of the grade's sign-off configuration follow from this section: a period of at most
0.909 ns, and setup and hold slack of 0 or more at every corner.

The grade is synthesized and laid out by the same flow with the period as the only setting that
changes. The flow's scan reorder was corrected for a fault that the grade's placement exposed, and
release 1.0's layout is unchanged by it (Runs, grade-1). The grade's floorplan, macro placement,
pins, power grid and clock-tree plan are release 1.1's. The routed layout of run grade-2 meets every
class at 909 ps (``make path-classes``): the worst register path keeps 18.1 ps, the ingest inputs
19.2 ps, the fingerprint crossbar 76.9 ps and the SRAM inputs 44.5 ps at SS in one-corner sessions,
and hold keeps 10.2 ps at FF in the flow's report. The worst read-compare slack is 81.0 ps (bank 1),
with 10 cycles of latency in every bank. Hold padding grows from 4,759 to 7,102 cells (``make
hold-report``): the input ports from 2,934 to 3,624, the SRAM inputs from 573 to 1,635, the scan
links from 802 to 1,103 and short register paths from 304 to 691, while other paths fall from 146 to
49. Why each class moved was not analysed.

Spare cells
===========

Release 1.3 gives the 1.1 GHz grade a base whose layers under the wires can stay in place while a
later fix changes only metal. The base is release 1.1's RTL laid out anew at 909 ps by the grade's
flow, floorplan, pins, grid and clock plan, with clusters of spare cells placed after global
placement (``flow/spares.tcl``, ``make spare-layout``). Release 1.2's layout is unchanged by it.

Mix
---

A fix of control logic needs a state bit or two, the usual two-input gates and the complex gates
that fold a select or an enable into one stage, an inverter for polarity, a buffer for a net that
crosses a unit, and a constant. Each cluster holds 20 cells.

.. list-table::
   :header-rows: 1
   :widths: 30 40 10 20

   * - Kind
     - Cell
     - Count
     - Area (um2)
   * - Flop
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 0.729
   * - Two-input gates
     - ``NAND2x1``, ``NOR2x1`` (two each), ``AND2x2``, ``OR2x2``
     - 6
     - 0.525
   * - Complex gates
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 4
     - 0.525
   * - Multiplexer
     - ``AO22x1`` with a spare inverter on the select
     - 1
     - 0.131
   * - Exclusive gates
     - ``XOR2x1``, ``XNOR2x1``
     - 2
     - 0.350
   * - Inverters
     - ``INVx2``
     - 2
     - 0.117
   * - Buffer for a long net
     - ``BUFx6f``
     - 1
     - 0.146
   * - Ties
     - ``TIEHIx1``, ``TIELOx1``
     - 2
     - 0.087
   * - Cluster
     - Two rows of at most 4.86 um
     - 20
     - 2.610

The kit has no 2:1 multiplexer cell, so the AO22 takes that role. All cells are of the RVT flavour,
the flavour of the logic that fixes are likeliest to touch.

Place and count
---------------

A fix taps existing nets and drives existing pins, so the wire that it adds runs from the taps to
the nearest cluster and back. At 909 ps a control unit's register paths keep between 30 and 500 ps
at SS (``make path-classes``, 31.8 ps in the descriptor unit of release 1.3), and a fix must not take much of a path with little to spare. With the
flow's wire figures (32 ohm and 0.173 fF per um) a 65 um detour is about 2.1 kohm and 11 fF, whose
own delay is about 12 ps, and an inverter of the mix at SS drives it in about 35 ps, wire included.
The stacked gates of the mix drive more weakly, and a tap that has to cross more than a pitch takes
the cluster's ``BUFx6f``. The clusters therefore stand on a grid of 32.4 um (120 rows),
so that no cell lies more than one pitch, and most lie less than 23 um, from a cluster. A grid point
takes the nearest place within half a pitch where both rows of a cluster fit, and is dropped when
there is none, as over the notch. Distances here are Manhattan for placing and Euclidean, between
cell centres, for the check below.

Fixes are likeliest in the control logic, so each of these units gets one more cluster at the centre
of its cells after global placement: the configuration unit, the descriptor unit, the slot table,
both ingest units, both drain units, and each of the eight fingerprint banks and four buffer banks.
Such a cluster takes the nearest place within one pitch of the centre. The spine between the macro
rows carries both crossbars and the descriptor and answer buses, and holds no spare (51.25 um to
235.01 um by 100.94 um to 118.85 um on the base). Its rows are left out of every search, so a unit
whose centre lies in the spine gets its cluster at the spine's edge.

On the base this gives 74 clusters, 1,480 cells and 193 um2, 1.2% of the logic cell area of
16,041 um2 and 1.7% of the 89,211 logic cells, spares included. Every cell lies within 30.0 um of a
spare of each kind.

Connections and protection
--------------------------

Every input of a spare gate and every flop's D is tied to the cluster's ``TIELO`` output, and every
gate's output is left open. Every spare is named ``spare_NN_KIND_INDEX`` after its cluster, and its
tie net ``spare_NN_tie_lo``. The spares are placed ``FIXED`` before the legalizer runs, and gates,
ties and tie nets are ``dont_touch``, so no step of the flow can remove, resize or move them. The
flops stay free of ``dont_touch``, since the tree builder stops at such a sink, but keep their
place. The scan reorder's removal of loadless buffers passes over ``dont_touch`` cells.

A spare flop takes its clock from ``clk`` before the tree is built, so the tree in the base serves it
and a fix changes neither the tree nor its balance. The flops are scan flops and are stitched into
the chains like every other flop, with ``SE`` on the scan enable tree. A flop that a fix uses is
therefore already in a chain, the chains and their lengths do not change, and the block keeps full
scan. Their outputs drive only the next link of their chain until a fix uses them.

``make check-spares`` holds the routed base to this section: every spare of the placed design in
the same place with the same cell, 70 clusters or more with all 20 cells, an area share between 1%
and 2%, a largest distance from any cell to a spare of each kind of at most 32.4 um, none in the
spine, and none in use.

The base's sign-off configuration (``dwb-1100mhz-spare``) has the grade's goals, a period of at most
0.909 ns and setup and hold slack of 0 or more, and a cell area of at most 16,200 um2: release 1.2's
15,845 um2, the spares' 193 um2 and about 1% for the repair around them.

Metal-only fix
==============

In release 1.3, ``CONTROL`` bit 1 is ``COUNT_CONFIG_ERRORS`` (reset 0), and ``ERROR_COUNT`` counts bad
configuration packets only while it is 1. The change is made on the spare base's routed database as
a metal-only fix (``eco/metal1.tcl``, ``make metal1-layout``): no cell is added, removed, moved or
resized, fill included. The RTL, model and test changes form a second patch
(``eco/config_errors.patch``), applied after release 1.1's to a copy of its own.

Logic
-----

In the RTL the bit is a register beside ``enable``, written from bit 1 of the write value when
``enable`` is written from bit 0, and reset with it. A bad packet's increment is gated by the bit, and
a read of ``CONTROL`` returns it in bit 1. On the base's netlist every flop has only ``QN``, so each
register's complement is its output net. The fix builds the same function from seven spares:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Spare
     - Function
     - Taps
   * - Flop
     - ``count_config_errors``, its ``QN`` the complement
     - Clock and scan links of the base
   * - ``OAI22``
     - Next state before reset, ``write ? value[1] : state``
     - The write select and its complement, ``second_value[1]``
   * - ``AND2``
     - Next state, gated by the reset's complement
     - The reset's complement at the ``enable`` register
   * - ``OR2``
     - The bad packet's term is taken only while the bit is 1
     - ``second_bad``, and the NOR2 that adds it to the count
   * - ``OR2``
     - The bit's complement or ``third_error``, so that an error answer keeps its code
     - ``third_error``, through the inverter already on its output
   * - ``INV``, ``OAI21``
     - Answer bit 1, the old bit or ``third_select[0]`` and the bit and not the error
     - The old next state of ``answer_data[1]``, ``third_select[0]``

The answer path carries only codes 2 and 3 (a discarded block and a bad packet), since length errors
leave through the descriptor unit, and bit 1 is 1 in both codes. The read-back term is gated by
``third_error`` all the same, so that the fix's next state of ``answer_data[1]`` is the RTL's from
every state, also from states that no input reaches, which sign-off's rtl check compares. The script finds each tap by the registers' names and the structure around them,
and stops when the structure differs. Each cell comes from the nearest cluster that has one free,
measured from the pins it joins. The flop joins no chain of its own: it is already a link of one,
so shift through every chain is unchanged.

Masks
-----

The spares' pins are on M1, and the fix joins them to nets that run on M1 to M7. The router
keeps the wiring of the nets that only gain a pin and joins the new pin to it, and routes anew the
nets that lose one, since their old wire still reaches the moved pin. The router takes the layers
that its guides give over the whole signal stack, so the new wires and vias lie on M1 to M7 and V1
to V6, and those masks change. Every layer under M1 is held by ``base_layers``, and the grid's
layers V7, M8, V8 and M9, with V9 and the pad layer, by the ``[frozen]`` table's ``layers``.
Holding M5 and the layers above would need every other net's wiring held as special wiring in a
session of its own and the new wires spliced back, which was not done.

``make metal1-checks`` runs the own checks on the fixed layout, the spare check among them with at
most seven spares in use and every spare in its place. Its equivalence check compares the fixed
netlist with the twice-patched RTL, and the copy of the netlist that it reads gives the spare flop
the synthesized name of ``count_config_errors``, since the checker pairs registers by name.
The fix's sign-off configuration (``dwb-1100mhz-metal1``) includes every limit of the block and compares the fixed
layout with the base's final DEF, keeping the base layers, ports, pins, pin order and outline, and its goals are no cell
added, removed, moved or resized, a period of at most 0.909 ns, and setup and hold slack of 0 or
more.

Power and area recovery
=======================

Release 1.4 is the product's second base: the twice-patched RTL of release 1.3, laid out anew at
909 ps with the grade's floorplan, pins, pin order, grid and clock plan, and with the spare clusters
of the section on spare cells, so that a later fix can again be made in metal (``make
rev2-layout``). Release 1.3's fix needs no spares here, since its logic is synthesized. The function
is release 1.3's, and every limit stands as the grade has it. The flow takes its recovery settings
from ``flow/recovery.tcl``, which only this base reads, so releases 1.0 to 1.3 build as before.

Where the power and area go
---------------------------

Sign-off gives release 1.3's fix 180.7 mW at TT with the workload's activity, and 16,041 um2 of
logic cells. ``make power-breakdown`` divides both by the groups below, from sign-off's power of each
instance (release-4) and the cells of the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Power (mW)
     - Share
     - Area (um2)
     - Share
   * - SRAM macros, 3 mW each and their Liberty power
     - 147.5
     - 81.6%
     - 
     - 
   * - Clock network: tree buffers, SRAM clock buffers, clock gates
     - 4.50
     - 2.5%
     - 404.3
     - 2.5%
   * - Clock network: register clock pins (derived)
     - 6.48
     - 3.6%
     - 
     - 
   * - Registers, less their clock pins
     - 6.69
     - 3.7%
     - 9,034.6
     - 56.3%
   * - Combinational logic
     - 13.53
     - 7.5%
     - 5,759.8
     - 35.9%
   * - Hold cells
     - 1.16
     - 0.6%
     - 534.8
     - 3.3%
   * - Port buffers
     - 0.63
     - 0.3%
     - 114.5
     - 0.7%
   * - Spare cells, 148 flops among them
     - 0.20
     - 0.1%
     - 193.1
     - 1.2%

The register clock pins' power is derived from the Liberty's clock-pin energy at each register's
own clock rate in the workload and from their share of the leaf nets' capacitance (``make
power-breakdown``, run power-1). The combinational logic includes the scan enable tree (1,825
buffers, 300.3 um2, no power in the workload) and the repair buffers. Leakage at SS is 3.46 mW, of
which the SRAMs' typical view gives 3.09 mW and the standard cells 0.37 mW.

The SRAMs' power is fixed by the function: each macro's clock pin takes the same energy in every
cycle, whether it is enabled or not, and the specification adds 3 mW for each. The registers' power
is mostly their clock pins' internal energy, which follows the register count and the RTL's clock
gates, and both are locked. What the layout can recover lies in the cells that the flow adds and
sizes: hold cells, clock tree buffers, the scan enable tree and port buffers (1,314 um2 and 6.2 mW
together, clock gates left out), and the sizes of the combinational logic and its repair buffers.

Hold cells
----------

Release 1.3's layout has 6,521 hold cells (``make hold-report`` on the spare base, which the fix
leaves unchanged). Slack is timed with every hold cell removed (before) and with them, on the
router's parasitics read for each corner, with the repair's margin of 10 ps (run power-1).

.. list-table::
   :header-rows: 1
   :widths: 36 12 13 13 13 13

   * - Class
     - Cells
     - Before, FF (ps)
     - Before, SS (ps)
     - With, FF (ps)
     - With, SS (ps)
   * - Input ports, minimum delay 0
     - 3,211
     - -61.0
     - -80.6
     - 18.2
     - 62.1
   * - SRAM inputs, 50 ps of hold in the macro's view
     - 1,604
     - -9.8
     - 57.5
     - 18.0
     - 106.0
   * - Scan links
     - 1,093
     - -24.1
     - -7.3
     - 10.3
     - 39.8
   * - Short register paths in one unit
     - 431
     - -10.6
     - -4.2
     - 10.2
     - 36.2
   * - Other
     - 182
     - 1.8
     - 19.1
     - 17.9
     - 43.6

The input ports carry half the cells. Their minimum delay of 0 counts from the reference register
nearest the mean clock arrival, taken early, while the capturing register's clock is taken late, and
the two clock paths share no credit for their common part. On the worst port path of the fix
(``inv_data[16]`` into ``u_fp_xbar.input_data[16]``, ``make hold-causes``) the capturing register
gets its clock at 242.8 ps at FF, 41 ps behind its clock gate ``u_fp_xbar.u_input_gate``, against
185.7 ps at the reference register, 57.1 ps in all with the OCV. The uncertainty (10 ps) and the
register's library hold (8.0 ps) bring the need to 75.1 ps, against 13.3 ps of path without hold
cells, so the path misses by 61.9 ps before repair, and its five hold cells add 110.7 ps. The SRAM
inputs need the macro's 50 ps of library hold with a skew of 31.4 ps. Scan links and short paths
need 55 to 58 ps against 34 to 45 ps of their own path.

The repairs pad hold before routing, on placement estimates and global routes, one buffer of 12 to
17 ps at FF at a time. On release 1.3's routed layout 3,352 of the 3,891 endpoints with hold cells
keep more than 20 ps at FF, and 1,219 cells serve only endpoints that keep more than 40 ps. A
cell can only go where its path keeps the margin and the trim's
reserve at both corners without it, and 1,325 cells passed that test there (recovery-1). The flow's extraction reads hold 2.7 ps better than sign-off at FF (release-4: 10.1 against
7.4 ps), and a top's flat timing reads a block's hold 4 to 6 ps worse than the block alone, so the
margin of 10 ps stands.

Levers
------

Each lever was tried on release 1.3's base netlist before the second base was laid out (runs
recovery-1 to recovery-9), and the table gives what it recovered there against the spare base.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Lever
     - Recovered on release 1.3's netlist
     - Why every limit holds
   * - Hold trim on the routed layout (``flow/hold_trim.tcl``)
     - 1,325 of 6,521 hold cells on the spare base's own routed layout (recovery-1), and 733 to
       1,106 of about 5,000 after the other levers (recovery-4 to recovery-9). Hold cells took
       0.39 mW less with all levers in recovery-4
     - A cell leaves only where the worst path through it keeps the 10 ps margin and 2 ps more at FF
       and at SS without the cell's delay, and where the paths through its driver keep 30 ps of
       setup at SS, which covers the wire and pins that the driver takes on. The flow times both
       modes at once, since it leaves ``scan_en`` free, so the scan links keep the margin too. The
       joined nets are routed again, and repair on the extracted wires pads any end that falls under
       the margin.
   * - Placement and setup repair give spare slack to area and power, with the registers' clock
       pins priced
     - Clock buffers 1,764 to 1,491 (51 um2), clock network 5.59 to 5.22 mW and combinational logic
       13.52 to 13.27 mW (recovery-6), setup at SS in the flow +6.0 to between +12 and +30 ps
     - The repairs keep their setup target of 0 ps and the hold margin, and the clock tree keeps its
       skew bound and slew.
   * - Scan enable leaf fanout 24 to 48
     - Scan enable buffers 1,825 to 1,167, 113 um2
     - Sign-off holds ``scan_en`` at 0 in functional mode and leaves it free in the shift mode, so
       its path is timed in the shift mode alone, at 100 MHz, to every scan flop and clock gate. Each leaf buffer (``BUFx6f``) drives at most 48 scan enable pins, about
       49 fF and 130 ps at SS, within the Liberty limits of slew and capacitance, which sign-off's
       electrical check holds.
   * - Port clock: branches of port registers move back to within 20 ps of the mean
       (``flow/port_clock.tcl``)
     - Port register skew 39.1 to 18.0 ps at SS
     - A branch only moves ahead, to a tap that is earlier at both corners, and before hold repair,
       which pads whatever the move takes from the branch's outputs. Each move keeps the branch's
       inputs 60 ps of setup at SS and its port registers within 20 ps of the mean at both
       corners. A move for the inputs' hold alone is taken only as far as the branch's own outputs
       keep the hold margin. The port register skew is the largest distance of a port register from
       the mean at one corner, as sign-off measures it, and ``make clock-slew`` measures the clock
       pins' slew after the moves.
   * - Control units keep 30 ps of setup
     - The register paths of the descriptor and drain units kept 17.5, 16.1 and 13.3 ps at SS without
       it (rev2-2), and 30 ps or more with it (rev2-3)
     - The stages add 30 ps to the setup uncertainty at the clock pins of the control units'
       registers, so every repair aims 30 ps past sign-off's target there. Sign-off's constraints
       are unchanged.
   * - Setup repair at the tree without clock changes
     - One port register that repair had moved 33 ps ahead of the mean stays in the tree's place
     - Routing's repairs still close setup, and the clock tree keeps its skew bound.

Levers that the breakdown does not support are left out. Moving the input ports' clock gates ahead
for hold beyond what their outputs allow would only give the padding to those outputs, whose hold
before repair was 1.6 to 13 ps at FF on the ingest and crossbar gates. Downsizing by power recovery after the tree's repair was tried and taken back by the
repair itself, which found no area to save at the tree's slack. The registers and the SRAMs are set
by the locked RTL.

Goals
-----

The goals of the second base (``dwb-1100mhz-rev2``) keep about half of what the poorer trial
recovered in hand for the differences between layouts. Power in the trials was 180.09 and
180.10 mW, against 180.7 mW, so the goal is at most 180.4 mW. The groups differ between trials
(hold cells 0.39 mW less in recovery-4, the clock network 0.37 mW and combinational logic 0.26 mW
less in recovery-6), and each trial's total came to 0.6 mW less. Logic cell area in the trials was
15,741 to 15,848 um2, against 16,041 um2, so the goal is at most 15,940 um2. The period is at most
0.909 ns, and setup and hold slack 0 or more.

``make check-recovery`` holds the routed layout to the plan's own figures: at most 5,600 hold cells
(6,521 in release 1.3, 3,829 to 4,740 in the trials), a port register skew of at most 25 ps at each
corner (38.2 ps at SS in release 1.3's sign-off and 39.1 ps in the flow's report, 17.9 ps in
recovery-9, against the limit of 5% of the period, 45 ps), and at least 30 ps of setup slack at SS on
the register paths of each control unit that has a spare cluster of its own, the room that a later
metal-only fix needs (31.8 ps in release 1.3's descriptor unit). The SLVT share is held to its limit
by ``make check-final``.

The second base's layout (rev2-3) meets every goal and figure: 180.05 mW, 15,747 um2, 4,604 hold
cells, a port register skew of 21.8 ps at SS in the flow's report and 22.0 ps in sign-off's, and
51.5 ps or more on the control units' register paths (runs rev2-3 and signoff-14).

Interface repair
================

Release 1.5 is the second base's RTL with three faults of its interface behaviour repaired, laid out
anew by the second base's flow, floorplan, pins, grid, clock plan, spares and recovery settings at
909 ps. The repair is ``eco/interface_repair.patch``, applied to the copy after the two locked
patches. Release 1.5 keeps release 1.4's ports, pins, pin order and outline.

Answers
-------

Each entry of the descriptor unit's two-entry output buffer carries a flag that marks an answer, and
``answer_room`` counts the flagged entries until ``dsc_ready`` takes them, beside the answer queue and
the answers in flight. A discarded block's code-2 descriptor is an answer on the same path.

Port 0 also makes the hold at its pins. It keeps a count of the answers that may stand ahead of the
next beat. A last beat taken at the pins adds one, unless the head of the input buffer has already
taken its packet as a data block, because ``ENABLE`` is sampled at the head. A counted last beat that
leaves no answer takes its one back at the head, and ``answer_accepted``, the descriptor unit's
registered accept of an answer, takes one off. Port 0 loads ``tready`` low when the count after the
edge reaches two. A packet held in the input buffer counts as taken at the pins, and it would answer
after the results of port 1 blocks that began later, which the bench's config run refuses. The hold at the
head stays as a backstop and never acts in the bench. A held packet is taken three edges after the
first answer is accepted, and while two answers are outstanding a data block's first beat waits at
the pins too, since a registered ``tready`` cannot see what comes next. ``dsc_ready`` reaches only
the accept register, and the pins reach ``tready`` through the same gates as before.

``ENABLE`` at port 1
--------------------

The configuration unit registers ``enable_ahead``, the value that ``ENABLE`` takes at the next edge,
from its first stage, and port 1 loads ``tready`` from it. Port 1 then takes no first beat at
``W + 1`` after ``ENABLE`` falls, and opens at ``W + 1`` when it rises. A register drives the wire to
the west edge, so the multiplexer of the write's value stays in the configuration unit.

Drain ports
-----------

``drain_idle`` is low while any beat of the port's block is in the read pipeline, the read buffer or
the spare register, counted by the read credits, and it is held while a beat waits at the pins for
``tready``. It rises in the cycle after the last beat's transfer. ``drain_want`` is unchanged, so a
port whose reads are done can still be given the next block while no port is idle.

Goals
-----

Release 1.5 keeps every limit, the second base's goals (period at most 0.909 ns, setup and hold slack
0 or more, power at most 180.4 mW, logic cell area at most 15,940 um2) and the plan's figures that
``make check-recovery`` holds. Its layout (rev3-2, signed off in signoff-15) meets them with setup at
SS +31.6 ps, hold at FF +4.6 ps, 180.15 mW, 15,736.8 um2, 4,479 hold cells, a port register skew of
22.3 ps at SS in the flow's report and 22.2 ps in sign-off's, and 66.5 ps or more on the control
units' register paths.

Slot offers
===========

Release 1.6 is release 1.5's RTL with the slot table's offers repaired, laid out anew with the same
flow, floorplan, pins, grid, spares and recovery settings at 909 ps, and with a slew aim of its own
for the clock tree's leaves. The repair is
``eco/slot_offer_repair.patch``, applied after the interface repair. Release 1.6 keeps release 1.4's
ports, pins, pin order and outline.

The slot table offers free slots a cycle ahead, from the slots that are neither busy nor taken at the
last edge. With two or more free, port 0 is offered the lowest and port 1 the highest. A single free
slot is offered to both ports and marked shared, and port 1 takes a shared slot only while port 0 has
no data block at the head of its input buffer, so both ports never take it at one edge. The single
slot goes to port 1 alone when port 1 waits and has the turn (``priority_1``, cleared once port 1 has
taken), so two waiting ports still alternate. A port sees the take of the other port one edge before
the slot table's busy flags do, so each port masks an offer of the slot that either port took at the
last edge. Port 0's head signal is decoded from its registers and crosses to port 1's take within
the cycle.

A block that begins with a slot free is then taken at one beat per cycle on either port, unless a
block at the other port's head needs the same single slot at the same edge. A port that waits takes its beat 2 five cycles after the release of its slot, and
the port served second of two waiting ports at most six.

Clock tree
----------

Where the rows have room, the tree builder aims its leaves at the libraries' slew of 37.5 ps at the
registers. Release 1.6's first layouts kept to that aim with 1,814 clock buffers in the routed
layout against release 1.5's 1,489, whose leaves reached 45 ps where rows were short, and the tree
drew 0.68 mW more. Release 1.6 gives the leaves an aim of 45 ps, which leaves 15 ps of the 60 ps
limit to routing, and the routed layout has 1,555 clock buffers and a largest clock-pin slew of
46.4 ps at SS.

Goals
-----

Release 1.6 keeps every limit, the second base's goals and the plan's figures that ``make
check-recovery`` holds. Its layout (rev4-3, signed off in signoff-17) meets them with setup at SS
+37.1 ps, hold at FF +8.3 ps, 179.92 mW, 15,713.2 um2, 4,522 hold cells, a port register skew of
19.5 ps at SS in the flow's report and 22.5 ps in sign-off's, and 56.6 ps or more on the control
units' register paths.
