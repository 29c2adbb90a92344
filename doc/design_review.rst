==============================
Salvadora-DWB design review
==============================

The plan was reviewed before design work by working concrete cases through it. Each fault below was
shown with a failing case. The plan was then fixed as stated, and the last column names the bench run
or flow step that shows the fix. A second reading of the plan and the requirements gave cases R1 to
R5.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - No port gives a block's fingerprint out, so the mapping engine cannot form the invalidation of
       an overwritten block and the stale entry keeps hitting a freed reference.
     - Serious
     - A miss leaves a second descriptor beat with the fingerprint and reference (``dsc_kind`` is
       3 bits).
     - Bench ``ordering``: every second beat is checked, and an invalidation built from it removes
       the entry
   * - 2
     - A hit frees its slot at once while its descriptor waits, so an all-hit stream with
       ``dsc_ready`` low grows the pending descriptors without bound.
     - Serious
     - A hit's or an error's slot is released only when its descriptor is accepted. The descriptor
       queue has one entry per slot plus the answer queue.
     - Bench ``backpressure``: all-hit stream with ``dsc_ready`` low for 1,000 cycles
   * - 3
     - The mapping engine holds ``dsc_ready`` low until its invalidations are taken. A bank waiting
       for a descriptor entry blocks the invalidations, and both sides wait.
     - Serious
     - Descriptor entries are reserved at slot allocation, and banks never wait for ``dsc_ready``.
     - Bench ``backpressure``: ``dsc_ready`` low with a full invalidation stream
   * - 4
     - Invalidations share one in-order path that stalls on a full bank queue, so a younger lookup to
       another bank overtakes an older invalidation of the same fingerprint and hits.
     - Serious
     - An invalidation is accepted only when its bank queue has room for all invalidations in flight,
       so no invalidation waits behind another bank.
     - Bench ``invalidate``: one bank's queue full while a same-fingerprint block ends
   * - 5
     - Registers behind a closed clock gate see no edge during a synchronous reset, so
       ``drn0_tvalid`` stays high through reset when ``drn0_tready`` is low.
     - Serious
     - Every clock gate is open while its part of the reset tree is asserted.
     - Bench ``reset``: each reset in mid-traffic with every ready input low
   * - 6
     - The kit's SRAM views OR each write into the row, so the table walk leaves unknown rows unknown,
       a cleared valid bit stays set and a reused slot drains the OR of two blocks.
     - Serious
     - The project's own plain-write models of both macros are used in every simulation and named to
       sign-off.
     - Bench ``ordering`` and ``table`` (invalidation then lookup misses), ``workload`` (slot reuse),
       the four-state run after reset (``make xcheck``)
   * - 7
     - With the kit's 2 um halos on every edge the L at 53% does not hold the macros.
     - Serious
     - Halos are 2 um on pin edges and 1 um elsewhere, and the L is sized from them and the measured
       cell area.
     - Floorplan stage's utilization report, held in CI
   * - 8
     - A ready input held in a plain register lets the output show a taken beat for one more cycle,
       which is then taken twice.
     - Moderate
     - Ready inputs drive only the enables of a two-entry output buffer at the pin.
     - Bench ``backpressure``: ``dsc_ready`` and ``drn*_tready`` toggled every cycle
   * - 9
     - A bound on late hit descriptors given in cycles fails while ``dsc_ready`` is low.
     - Moderate
     - The bound is a count, the pending descriptors (at most eight).
     - Bench ``invalidate``: invalidation while a hit naming its reference waits
   * - 10
     - Reset returns the reference counter to its reset value, and the first miss after reset reuses a
       live reference.
     - Moderate
     - No data block is accepted until configuration has set ``NEXT_REF`` and ``ENABLE``.
     - Bench ``reset``: access in the first cycle after reset is held until the enable write
   * - 11
     - A short block's slot is freed at ``tlast`` while a beat still waits in staging, and the next
       owner's first beat is overwritten.
     - Moderate
     - A slot is released only after its last staged write.
     - Bench ``errors``: one-beat block followed at once by a full block
   * - 12
     - Two fingerprint units need 100.3 um of macros under a notch 96 um wide, and three channels open
       only into the notch.
     - Moderate
     - Units are packed from the east edge, the western one straddling the inner corner. Buried
       channels reach the hub over the macros, and the ``inv_`` pins sit over the corner channel.
     - Floorplan picture and global route without overflow
   * - 13
     - Thousands of taps and end caps in the short channel rows are missing from the cell estimate.
     - Moderate
     - Logic cells are compared with the planned 52,000, and taps and end caps are counted apart.
     - Cell count by class at placement
   * - R1
     - With ``dsc_ready`` low and only misses, a miss frees its slot once drained while its descriptor
       waits. A ninth block then reserves a ninth descriptor entry, which is lost.
     - Serious
     - A miss's slot is released only when the block has drained and both descriptor beats were
       accepted.
     - Bench ``backpressure``: misses with ``dsc_ready`` low, ingest stalls with eight blocks in slots
       and at most one waiting on each port
   * - R2
     - One reference counter cannot serve two banks that insert in the same cycle, since the hit or
       miss is known only at the bank.
     - Serious
     - Every lookup gets a distinct reference at the request station, port 0 first. Hits leave gaps.
     - Bench ``ordering``: two blocks ending together in different banks, one hit and one miss
   * - R3
     - A hit that the mapping engine rejects has already lost its only staged copy.
     - Serious
     - The interface document makes the mapping engine invalidate the named entry and the host send
       the block again, which then misses and drains.
     - Specification, and bench ``config``, where every hit is checked to name the stored reference
   * - R4
     - A reset in the middle of a port 0 block leaves the host presenting data ahead of the
       configuration packets that would enable the block, and port 0 hangs.
     - Serious
     - While ``ENABLE`` is 0, port 0 takes and discards data blocks with an error descriptor, so
       configuration always gets through.
     - Bench ``reset``: reset mid-block, host finishes the block before configuring
   * - R5
     - A short block shifts the next block's bank phase, so its beats wait six cycles and a staging
       sized for three overflows.
     - Moderate
     - Staging is kept per bank and port, and a full staging stalls the port. The three-cycle bound
       is stated for beats within a block.
     - Bench ``errors``: a one-beat block at each bank phase then a full block, whose first beats wait
       at most seven cycles, drain data exact

Release 1.3
===========

The interface's sections on ``CONTROL`` and counter timing as changed for release 1.3, and the plan's
sections on spare cells and the metal-only fix, were read against concrete cases with nothing else
of the project at hand. The reading came after the first layout runs of the base and the fix
(spare-1 and metal1-1), not before them. It found no fault in the edge rule of the new bit, the
logic of the fix, the cluster arithmetic or the masks named. The findings and what was done
with each:

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The port table gave ``clk`` as 1.0 GHz and 1.1 GHz only in release 1.2, so release 1.3, built on
       the 1.1 GHz grade, read as a 1.0 GHz part.
     - Moderate
     - The interface states that release 1.3 is the 1.1 GHz grade with a metal-only fix.
     - Sign-off of ``dwb-1100mhz-spare`` and ``dwb-1100mhz-metal1`` at 0.909 ns, and their hand-off
       views
   * - S2
     - With two answers outstanding, a ``CONTROL`` write of 2 is followed at once by a data block. If
       a hold after acceptance delays the write, the block's first beat may pass before ``ENABLE``
       falls, although it stands behind the write in the stream.
     - Moderate
     - The block stays behind the write and is discarded with code 2 after the answers. An answer
       counts as outstanding until ``dsc_ready`` takes it, in the descriptor unit's output buffer
       too, and a discarded block's code-2 descriptor counts as an answer. Port 0 holds the next
       beat at the pins while two answers may be outstanding (release 1.5).
     - ``make interface-cases``: cases ``s2_*``, ``order_answer_before_result`` and
       ``data_not_held*``, all passing on release 1.5, and ``make interface-cases-case``, in which
       release 1.4's RTL misses ``s2_two_answers``, ``s2_counter_two_answers``,
       ``s2_counter_answers_in_flight``, ``s2_six_reads`` and ``s2_discard_answers``
   * - S3
     - Port 1 holds ``tready`` low while ``ENABLE`` is 0, and ``ENABLE`` is sampled at a block's first
       beat, so a port 1 block in flight when ``ENABLE`` falls is not clearly specified.
     - Moderate
     - The interface states that a block whose first beat was taken while ``ENABLE`` was 1 runs to
       its end, and that from ``W + 1`` port 1 follows the new ``ENABLE``. Port 1 loads ``tready``
       from ``ENABLE`` as it stands after the edge, so it takes no first beat at ``W + 1`` (release
       1.5).
     - ``make interface-cases``: cases ``s3_*``, all passing on release 1.5, and ``make
       interface-cases-case``, in which release 1.4's RTL misses ``s3_fall_at_last_beat`` and
       ``s3_port1_idle``
   * - S4
     - With ``ENABLE`` at 0, a short block could leave code 1 or code 2. If a code 1 answer passed
       through the answer path while ``third_select[0]`` held 1, the fix's read-back term would force
       bit 1.
     - Moderate
     - The plan states that the answer path carries only codes 2 and 3, both with bit 1 set. Sign-off's
       rtl check of the first fix (run signoff-10) then failed on ``answer_data[1]`` from a state that
       no input reaches, and the fix now gates the term by ``third_error`` with a seventh spare.
     - Sign-off's rtl and equiv checks of ``dwb-1100mhz-metal1``
   * - S5
     - The 35 ps reach estimate fits an inverter's drive, not the stacked x1 gates of the mix, and
       gave no drive figure.
     - Moderate
     - The plan names the wire's own delay, says that stacked gates drive more weakly and that a long
       tap takes the cluster's ``BUFx6f``, and gives the fix's measured slack.
     - The fix's slack before and after at SS and FF (``metal1_slack.rpt``), and sign-off's timing
   * - S6
     - The distance metric was not named, and the 1.7% share of cells did not give the cell count.
     - Minor
     - The plan names Manhattan distance for placing and Euclidean for the check, and gives the
       89,211 logic cells.
     - ``make check-spares``
   * - S7
     - A control unit's centre can lie in the spine, where no spare may stand.
     - Minor
     - The plan states that the spine's rows are left out of every search, so such a cluster lands at
       the spine's edge.
     - ``make check-spares``: no spare in the spine
   * - S8
     - ``ERROR_COUNT`` was described as counted when the error is found, while bad packets count at
       their edge ``B``. Whether release 1.0 counts a counter write was not said.
     - Minor
     - The register table points to the counting edges, and the section on earlier releases says
       that release 1.0 counts a counter write as a bad packet.
     - Bench ``config`` and ``counters`` of each release
   * - S9
     - The spare check required no spare in use, so it could not run on the fixed layout, and the fix's
       configuration did not say that every limit applies.
     - Minor
     - The spare check on the fix allows seven spares in use and still holds every spare in place. The
       plan states that the fix's configuration includes every limit.
     - ``make metal1-checks``, sign-off of ``dwb-1100mhz-metal1``
   * - S10
     - A bad packet of two beats, followed at once by a write, takes effect at ``W - 1``, while the
       text said that packets take effect at least two edges apart. For a counter write, the edge rule
       then counted it on top of the written value, against stream order. This case came from the
       bench of the second patch, not from the reading.
     - Minor
     - The interface says that such a packet takes effect at ``W - 1`` and that the write replaces it,
       and that a bad packet ahead of a ``CONTROL`` write is judged by the bit's old value.
     - Bench ``config``: bad packets of one and two beats right ahead of the writes that set and
       clear the bit, and a two-beat bad packet right ahead of an ``ERROR_COUNT`` write was tried once
       by hand

Release 1.4
===========

The plan's section on power and area recovery, with the interface, was read against concrete cases
with nothing else of the project at hand, after the levers' trials on release 1.3's netlist and
before the second base's first layout run. Its tables add up to 180.7 mW and 16,041 um2. The
findings and what was done with each:

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slack given to area and power can leave a control path too little for a later metal-only fix:
       a path at 50 ps cut to 10 ps fails by 25 ps once a spare inverter's 35 ps detour is added, and
       no goal or check held that slack. The spare section's 50 ps was not true of release 1.3
       either (31.8 ps in the descriptor unit).
     - Major
     - The plan states the measured 30 to 500 ps, and the recovery check holds each control unit with
       a cluster of its own to at least 30 ps at SS on its register paths. The check failed on the
       second layout (13.3 ps in a drain unit), and the flow now adds 30 ps to the setup uncertainty
       at those units' registers.
     - ``make check-recovery`` on the second base (rev2-2 failed, rev2-3), and ``make check-spares``
   * - R2
     - A removed hold cell hands its wire and load to the driver, which slows the driver's other
       paths, by about 22 ps at SS for 20 um on an ``INVx1``, so removal does not only shorten setup
       paths.
     - Moderate
     - The trim keeps any cell whose driver's paths have under 30 ps of setup at SS, and repair on the
       extracted wires follows.
     - The trim stage's timing report, and sign-off's setup at SS
   * - R3
     - A move of a port branch for skew was not checked against its outputs' hold, moves later were
       not excluded, clock slew was not named, and the skew was not defined.
     - Moderate
     - Branches move only ahead, to taps earlier at both corners, before hold repair, which pads the
       outputs. The skew is defined as sign-off's, and ``make clock-slew`` measures the slew.
     - ``4_cts_port_clock.rpt``, ``make clock-slew``, ``make check-recovery``
   * - R4
     - The scan enable lever did not say how ``scan_en`` is timed with 48 loads (about 49 fF, 130 ps at
       SS on ``BUFx6f``).
     - Moderate
     - The plan states that sign-off holds ``scan_en`` at 0 in functional mode and times it in the
       shift mode at 100 MHz, and gives the load and delay. The shift constraints held ``scan_en`` at
       1 up to release 1.4, which left it and every flop behind a clock gate untimed in that mode;
       from release 1.5 they leave it free.
     - Sign-off's electrical and timing checks in the shift mode with ``scan_en`` free (signoff-15:
       setup +5,160 ps at SS and hold +4.6 ps at FF in that mode)
   * - R5
     - The 2,361 endpoints with over 20 ps overstated what the trim can remove, which needs the
       margin, the reserve and the cell's delay at both corners.
     - Minor
     - The plan gives the trim's own count on release 1.3's layout (1,325 cells).
     - recovery-1
   * - R6
     - The 1,350 um2 and 7.4 mW named repair buffers but were the port buffers, and counted the clock
       gates, which the RTL sets.
     - Minor
     - The plan names the groups and leaves the clock gates out (1,314 um2, 7.3 mW).
     - ``make power-breakdown``
   * - R7
     - The worst port path's parts (25, 20, 10 and 7 ps against a 13 ps buffer) did not add up to its
       -66.5 ps.
     - Minor
     - The plan gives the path's parts from its timing report.
     - ``make hold-causes``
   * - R8
     - The goals were taken from different trials: the area goal from the best, the hold count from
       the poorest, and the power figures of the levers summed to 1.0 mW against 0.6 mW recovered.
     - Minor
     - Each goal keeps about half of what the poorer trial recovered (area 15,940 um2), and the
       plan says which trial each group's figure comes from.
     - Runs recovery-4 to recovery-9
   * - R9
     - The SLVT share, the skew at FF and the trim's hold in scan shift had no figure.
     - Minor
     - The recovery check holds the skew at both corners, ``make check-final`` the SLVT share, and the
       plan states that the flow times both modes at once, so the trim keeps the margin on scan links.
     - ``make check-recovery``, ``make check-final``, and sign-off's hold in the shift mode, which
       times the scan links behind the clock gates from release 1.5 (signoff-15, +4.6 ps at FF, the
       same path as the functional mode's)
