=========================================
Interface cases S2 and S3 on release 1.3
=========================================

Cases S2 and S3 of the design review (table Release 1.3) were run on the twice-patched RTL, which is
release 1.3's function, with the interface bench ``tests/bench/dwb_interface_tb.sv``. Each case is
one run in the simulator, from reset, with ``NEXT_REF`` and ``ENABLE`` written first. The bench
checks what Salvadora-DWB interface states at the ports. Cycle numbers below are rising edges
counted from the start of the run, and ``A`` is the edge at which port 0 accepts a configuration
packet. ``make interface-cases`` ran the twelve cases in 4 s (6 s with the refresh of the copy), and
``make interface-cases-case`` took 15 s.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 26 44 10 20

   * - Case
     - Run
     - Verdict
     - Failing check
   * - ``s2_no_answer``
     - ``CONTROL`` write of 2, a data block at once behind it, ``dsc_ready`` low
     - pass
     -
   * - ``s2_one_answer``
     - As above, one read answer waiting at the descriptor port
     - pass
     -
   * - ``s2_two_answers``
     - As above, two read answers waiting at the descriptor port
     - miss
     - ``hold_two_answers``
   * - ``s2_two_answers_in_flight``
     - Two reads, the write and the block back to back, ``dsc_ready`` high
     - pass
     -
   * - ``s2_counter_no_answer``
     - ``INVALIDATION_COUNT`` write with an invalidation in every cycle, which shows its edge ``W``
     - pass
     -
   * - ``s2_counter_two_answers``
     - As above, two read answers waiting at the descriptor port
     - miss
     - ``hold_edge``
   * - ``s2_counter_answers_in_flight``
     - As above, two reads right ahead of the write, ``dsc_ready`` high
     - miss
     - ``hold_edge``
   * - ``s3_fall_at_beat_1``
     - ``ENABLE`` falls at the edge of beat 1 of a port 1 block, the next block offered behind it
     - pass
     -
   * - ``s3_fall_at_beat_64``
     - As above, at beat 64
     - pass
     -
   * - ``s3_fall_at_beat_126``
     - As above, at beat 126
     - pass
     -
   * - ``s3_fall_at_last_beat``
     - As above, at beat 127
     - miss
     - ``port1_held``
   * - ``s3_port1_idle``
     - Port 1 idle, a block offered from the cycle after ``ENABLE`` falls
     - miss
     - ``port1_held``

``tests/cases/interface_misses.txt`` lists the five misses, and the target passes with exactly these.
``make interface-cases-case`` requires the comparison to fail with an empty list (five unlisted
misses), with a list that names ``s2_no_answer`` although it passes, and on two faulty copies of the
RTL. With the configuration hold of port 0 cut from four cycles to one, ``s2_no_answer`` fails
because the block behind the write is looked up (kind 0) instead of discarded. With port 1 closed
mid-block when ``ENABLE`` falls, ``s3_fall_at_beat_64`` fails because the block in flight never ends.

S2: a CONTROL write behind outstanding answers
==============================================

In every S2 case the block right behind the write is discarded with code 2. Its error descriptor
leaves after the answers ahead of it, in stream order. It is neither looked up nor drained, and
``ERROR_COUNT`` then reads 2 (the block and a bad packet counted under ``COUNT_CONFIG_ERRORS``). The
hazard in the review row does not occur. Port 0 loads ``config_hold`` when it takes the write from
its input buffer, after any hold, and the block's first beat waits behind the write in the same
two-entry buffer. In ``s2_two_answers_in_flight``, ``answer_room`` is low at edges 327 to 329. The
write accepted at 326 is taken at 330, and ``ENABLE`` is 0 from edge 333. The block's first beat
enters the buffer at 331 and is taken at 335, so it is discarded.

The misses are in the hold itself. The interface holds a packet while two answers are outstanding,
as seen one cycle earlier, and an answer is outstanding until its descriptor is accepted. The RTL
holds on ``answer_room``, which ``dwb_descriptor`` registers from the answer queue entries
(``pending[9:8]``), ``answer_valid`` and ``answer_flight``. An answer in the two-entry output buffer
at the pin (``main_valid``, ``skid_valid``) is not counted, although it has not been accepted.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 15 15

   * - Case
     - ``A``
     - First answer accepted
     - ``W`` by the interface
     - ``W`` in the RTL
   * - ``s2_counter_no_answer``
     - 362
     - none outstanding
     - 366
     - 366 to 368
   * - ``s2_counter_two_answers``
     - 362
     - 392
     - 397
     - 366
   * - ``s2_counter_answers_in_flight``
     - 346
     - 349
     - 354
     - 353
   * - ``s2_two_answers`` (``CONTROL``)
     - 342
     - 373
     - 378
     - 346

The RTL's ``W`` comes from the counter read after the run. It holds the written value plus every
invalidation accepted at ``W - 2`` or later. The baseline's range of three edges comes from edges 364 and 365,
at which ``inv_ready`` was low. The other two gave one edge each.

With both answers waiting for ``dsc_ready``, ``answer_room`` stays 1 because ``pending[9:8]`` is 00
and ``answer_flight`` is 0. The write is taken at ``A + 1`` and takes effect at ``A + 4``. In the
``CONTROL`` case port 0 then takes the whole block (beat 1 at 345, the last at 474), where the write
should still hold it with one beat in the buffer. With the answers in flight, the first answer is in
the output register in the cycle before edge 349 and is accepted at 349. ``answer_room`` is computed
from that cycle, when the total is 1 (``answer_flight`` 1, nothing pending), so the write is taken at
350 rather than 351.

::

  ERROR cycle 508: hold_edge: S2 counter: the INVALIDATION_COUNT write taken at the pins at 362 took
  effect at W = 366..366, where the hold rule with 2 answers outstanding gives W = 397
  ERROR cycle 488: hold_edge: S2 counter: the INVALIDATION_COUNT write taken at the pins at 346 took
  effect at W = 353..353, where the hold rule with 2 answers outstanding gives W = 354

The RTL is not changed. Counting an answer until ``dsc_valid`` and ``dsc_ready`` take it would meet
the text. Otherwise the text should describe the hold as the RTL does, which is the older release's
wording applied to a hold after acceptance.

S3: a port 1 block in flight when ENABLE falls
==============================================

The interface says that port 1 holds ``tready`` low while ``ENABLE`` is 0, and that ``ENABLE`` is
sampled at a block's first beat. For a block in flight the two sentences disagree. The bench takes
the second, as the public bench does: a block whose first beat saw ``ENABLE`` at 1 runs to its end at
one beat per cycle. No first beat is taken after ``A + 4`` until ``ENABLE`` is written 1 again. The
four cycles in which the order with port 1 is free are counted from ``A``.

At beats 1, 64 and 126 the block in flight (edges 462 to 589) is taken without a gap. It misses with
reference 0x3000 and is drained once. The next block waits until the write of 1 accepted at 650,
starts at 656 and gets 0x3001. ``ERROR_COUNT`` reads 0 and ``MISS_COUNT`` 2.

The misses come from the one-cycle lag of ``ing1_tready``. ``dwb_ingest`` loads ``tready`` at each
edge from ``enable | pin_in_packet_next``, with ``enable`` as it was before that edge. In
``s3_fall_at_last_beat`` the write is accepted at 585, ``enable`` falls at edge 589, and the block's
last beat is accepted at the same edge, so ``pin_in_packet_next`` is 0. ``ing1_tready`` is still
loaded 1 from the old ``enable``, and port 1 takes the next block's first beat at 590 (``A + 5``).
``pin_in_packet`` then keeps ``tready`` high for the whole block, which is looked up and drained as
an enabled block while ``ENABLE`` is 0. An idle port 1 does the same (write at 458, ``enable`` 0 from
462, first beat at 463). A block that ends at ``W + 1`` or later is safe, because ``tready`` is then
loaded from the new value.

::

  ERROR cycle 902: port1_held: S3: port 1 took the first beat of the next block at 590, while ENABLE
  is 0 from edge 589 (write taken at 585) until the write at 650
  ERROR cycle 775: port1_held: S3: port 1 took the first beat of the next block at 463, while ENABLE
  is 0 from edge 462 (write taken at 458) until the write at 519

Loading ``tready`` from the next value of ``enable`` would close the gap. ``dwb_config`` forms that
value as ``control_next`` but does not give it out. The other option is a window in the text that
reaches ``A + 5``.

Not run
=======

Only the RTL was run, in the simulator, with seed 1 and one placement of each case. The fixed
layout's netlist and Verilator were not run. The S2 cases use only reads as the outstanding answers,
not discarded blocks or bad packets. The cycle of each miss was read from a trace of the named
signals, which the committed bench does not print. In the S3 cases ``W`` comes from the interface's
``A + 4`` and the trace, because ``ENABLE`` has no port of its own.
