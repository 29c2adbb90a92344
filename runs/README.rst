====
Runs
====

Each row is one run of the flow that decided something. Setup and hold are the worst slack at the
slow (SS) and fast (FF) corners with 5% OCV, the SRAMs' 10% derate and the specification's
uncertainty, from the flow's own reports unless the row names sign-off. Cells are the placed standard
cells without fill, taps, end caps and macros, and area is their area where it was reported. The records below the table give the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 10 11 10 10 8 17

   * - Run
     - Commit
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells, area (um2)
   * - place-1
     - 14911ab
     - Placement
     - -382
     - -2,809,000
     - not run
     - 0 (trial)
     - not run
     - 76,602 logic, 14,171
   * - place-2
     - f2a9a3a
     - Placement
     - -28.3
     - -52
     - not run
     - not run
     - not run
     - 77,978 logic
   * - route-1
     - 7a99eea
     - Routed, GDS
     - +42.3 SS
     - 0
     - +2.2 FF
     - 0
     - 0
     - 86,536 logic
   * - route-2
     - 23ddf7a
     - Routed, GDS
     - +55.6 SS
     - 0
     - +5.2 FF
     - 0
     - 0
     - 90,193 logic, 16,009
   * - signoff-1
     - 23ddf7a
     - Whole sign-off
     - +57.0 SS
     - 0
     - +0.8
     - 0
     - 3 markers
     - 16,009
   * - signoff-2
     - 704837c
     - Sign-off, six checks
     - +60.6 SS
     - 0
     - +2.2
     - 0
     - 0
     - 
   * - route-3
     - b333bb6
     - Routed, GDS
     - +46.6 SS
     - 0
     - +5.1 FF
     - 0
     - 0
     - 
   * - signoff-3
     - e17037a
     - Whole sign-off
     - +52.2 SS
     - 0
     - +3.0 FF
     - 0
     - 0
     - 87,985 logic, 15,850
   * - signoff-4
     - 2bf2e6f
     - make signoff, clean checkout
     - +52.2 SS
     - 0
     - +3.0 FF
     - 0
     - 0
     - 87,985 logic, 15,850
   * - signoff-5
     - 4be4343
     - make signoff, hand-off views
     - +52.2 SS
     - 0
     - +3.0 FF
     - 0
     - 0
     - 87,985 logic, 15,850
   * - route-4a
     - 0e4e70c, SRAM step only, hold margin 5 ps
     - Routed, GDS
     - +52.9 SS
     - 0
     - +5.2 FF
     - 0
     - 0
     - 3,985 repair cells in the flow's count
   * - route-4b
     - 0e4e70c, hold margin 5 ps
     - Routed, GDS
     - +48.4 SS (sign-off)
     - 0
     - +2.6 FF (sign-off)
     - 0
     - 0
     - 3,798 repair cells in the flow's count
   * - route-4c
     - route-4b, taps above the leaves only
     - Routed, GDS
     - +57.5 SS
     - 0
     - +5.1 FF
     - 0
     - 0
     - 4,217 repair cells in the flow's count
   * - route-4
     - 0e4e70c
     - Routed, GDS
     - +49.3 SS (sign-off)
     - 0
     - +5.1 FF (sign-off)
     - 0
     - 0
     - 85,590 logic
   * - signoff-6
     - fad7e3a
     - make signoff --record, clean checkout
     - +49.3 SS
     - 0
     - +5.1 FF
     - 0
     - 0
     - 85,590 logic, 15,604
   * - release-1
     - c382965
     - make signoff --release, clean checkout
     - +49.3 SS
     - 0
     - +5.1 FF
     - 0
     - 0
     - 85,590 logic, 15,604
   * - eco-1
     - before 86c0d80, written value muxed ahead of the adder
     - ECO routed on release 1.0
     - -16.0 SS
     - -60.7
     - +10.1 FF
     - 0
     - 0
     - 577 added, 404 removed
   * - eco-2
     - before 86c0d80, mean placement
     - ECO routed on release 1.0
     - -35.9 SS
     - -71.3
     - +10.1 FF
     - 0
     - 0
     - 652 added, 396 removed
   * - eco-3
     - 86c0d80
     - ECO routed on release 1.0
     - +49.5 SS
     - 0
     - +10.1 FF
     - 0
     - 0
     - 643 added, 396 removed
   * - signoff-7
     - cf88b0e
     - make signoff, --record for dwb-eco1, clean clone
     - +48.7 SS (dwb-eco1), +49.3 (dwb)
     - 0
     - +5.1 FF, both
     - 0
     - 0
     - 85,837 logic, 15,631 (dwb-eco1)
   * - release-2
     - 228a368
     - make signoff --release, both configurations
     - +48.7 SS (dwb-eco1), +49.3 (dwb)
     - 0
     - +5.1 FF, both
     - 0
     - 0
     - 85,837 logic, 15,631 (dwb-eco1)
   * - grade-0
     - 5c3794e
     - Release 1.1's routed layout timed at 909 ps, ``make grade-before``
     - -48.9 SS
     - 113 ends failing
     - +10.1 FF
     - 0
     - 0
     - 85,837 logic, 15,631
   * - grade-1
     - d3995e8
     - Grade at 909 ps, routed, GDS
     - +11.6 SS
     - 0
     - +10.1 FF
     - 0
     - 0
     - 88,163 logic
   * - signoff-8
     - d3995e8
     - Sign-off of dwb-1100mhz on grade-1
     - +21.3 SS
     - 0
     - +7.7 FF
     - 0
     - 0
     - 88,899 placed, 15,907
   * - grade-2
     - cfdfde0
     - Grade at 909 ps, routed, GDS
     - +11.9 SS
     - 0
     - +10.2 FF
     - 0
     - 0
     - 88,163 logic, 15,845

   * - signoff-9
     - 5c3794e
     - make signoff, --record for dwb-1100mhz, clean clone
     - +20.6 SS (dwb-1100mhz), +49.3 (dwb)
     - 0
     - +8.1 FF (dwb-1100mhz), +5.1 (dwb)
     - 0
     - 0
     - 88,163 logic, 15,845 (dwb-1100mhz)

   * - release-3
     - 7323ce9
     - signoff run --release, all three configurations, build of signoff-9
     - +20.6 SS (dwb-1100mhz), +48.7 (dwb-eco1), +49.3 (dwb)
     - 0
     - +8.1 FF (dwb-1100mhz), +5.1 (dwb-eco1, dwb)
     - 0
     - 0
     - 88,163 logic, 15,845 (dwb-1100mhz)

   * - spare-1
     - 677275f
     - Spare base at 909 ps, routed, GDS
     - +6.0 SS
     - 0
     - +10.1 FF
     - 0
     - 0
     - 89,211 logic with 1,480 spares, 16,041
   * - metal1-1
     - 2d44726
     - Metal fix on spare-1, six spares, rerouted
     - +6.0 SS
     - 0
     - +10.1 FF
     - 0
     - 0
     - 89,211 logic, none added
   * - signoff-10
     - 2d44726
     - Sign-off of spare-1 and metal1-1, not recorded
     - +4.2 SS (spare)
     - 0
     - +7.4 FF (spare)
     - 0
     - 0
     - 16,041 (spare)
   * - metal1-2
     - 5baf7ed
     - Metal fix with the seventh spare
     - +6.0 SS
     - 0
     - +10.1 FF
     - 0
     - 0
     - 89,211 logic, none added

place-1
=======

The first full netlist (66,028 cells from synthesis) was placed on an L of 348.6 um by 204.1 um,
sized from its 13,424 um2 of logic after scan replacement to 53.0% of the rows at the start. Setup
failed by 382 ps, with a total of 2.8 us.

.. code-block:: text

   unit                                       worst_ps    failing
   u_descriptor                                 -314.6        151
   u_config                                      -68.1          7
   u_fp_engine_0                                 -43.0          2
   g_fp_bank[1]                                  -41.9         21

Two causes were found. The flow's form of the functional constraints leaves ``scan_en`` free, so
that repair also sees the shift paths, and the timer then held ``scan_en`` to 24,000 scan flops and
150 clock gates within 470 ps (its own group showed -243 ps). Placement spent its effort there and
on the descriptor unit, whose age matrix took about 23 logic stages from ``older`` and ``pending``
to the output data. The counters, ``NEXT_REF`` and port 1's station reference were 32-bit carry
chains.

The flow's form now releases the setup of ``scan_en`` from the 1 GHz period, with its reason written
beside it. Sign-off's two modes hold ``scan_en`` by case analysis and never read that line. In the
RTL the descriptor decodes each result's slot a cycle early, the counters are split in halves with a
registered carry, and the station takes ``NEXT_REF + 1`` from a register.

place-2
=======

With those changes placement missed by 28.3 ps on two paths of one fingerprint engine
(``state[20]`` to ``lk_fp[0]`` and to ``state[0]``), inside the 5% of the period that the trial
allows. The placed netlist was proved equal to the RTL, and sign-off's early run passed on the
placed DEF in both modes.

route-1
=======

The first run through clock tree, routing and fill. Global routing ended with no overflow, and the
router's checker found no marker after detailed routing on M2 to M7. At first the router marked each
of the 175 ``dsc_`` and ``inv_`` pins on the notch's edges as a short and an end-of-line fault,
because it takes the area outside the L for an obstruction. During routing the die is now its
bounding box with the notch covered by obstructions flush with its edges and a window at each pin,
and the final database has the L again.

.. code-block:: text

   corner      setup_wns      setup_tns    failing     hold_wns       hold_tns    failing
   slow             42.3            0.0          0         22.3            0.0          0
   fast            273.8            0.0          0          2.2            0.0          0

Hold repair added 7,297 cells. Of them, 3,614 serve logic, 2,087 flop data pins, 980 SRAM data
inputs, 576 scan inputs and 40 SRAM addresses. The largest share, 1,625, sits in ``u_ingest_0``. Its
cause was not analysed in this run.

route-2
=======

The RTL with every timing fix (68,399 cells from synthesis, 24,782 flops) and a buffer on every port.
The flow from a clean checkout to GDS took 2.5 minutes on 8 threads.

.. code-block:: text

   corner      setup_wns      setup_tns    failing     hold_wns       hold_tns    failing
   slow             55.6            0.0          0         25.3            0.0          0
   fast            275.0            0.0          0          5.2            0.0          0

   corner slow
     insertion delay at 24782 flops: min 346.7 mean 362.7 max 384.3, skew 37.7
     gated flops: 23790 behind 150 gates, mean 362.5, min 347.0, max 384.3
     largest slew at a flop clock pin, either corner: 42.0
     flops on port paths: 2208, farthest from the mean 9.5

signoff-1
=========

The whole sign-off ran once on route-2, in 62 minutes on 4 cores. Twenty checks passed, among them
slack in both modes at every corner, clocks, electrical, sdc, constrained, exceptions, equiv, rtl,
structure, crossings, grid, placement, macros, drc and lvs.

.. code-block:: text

   SIGNOFF FAIL dwb (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, routing,
   power, ir, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fail rules/Metal_Spacing/M4: 1 ... at 232.385 102.252 um
   fail rules/Metal_Spacing/M5: 2 ... inv_data[61] and obstruction ... at 258.348 102.028 um

The bench, coverage, mutants and gate-level runs failed on the bench's first count of slots, which
did not yet allow the block waiting in each port's input buffer, and on the design's assertions in
the run from a random start. Power and IR drop did not run, because the configuration named the
workload run without its seed. Three wires ended 0.03 um from the notch's edge inside the windows that
the routing stage opens for the notch pins. The record check needs ``runs/signoff.csv``.

signoff-2
=========

The routing stage now fences each notch pin's window on its layer. On that layout power, IR drop,
routing, slack, electrical and clocks were run again and passed, and their figures were recorded in
``runs/signoff.csv``. The workload draws 171.3 mW at the typical corner, with each SRAM at 3 mW.

.. code-block:: text

   PASS  power        3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 32 pin shapes on M9; VSS over its 32 pin shapes on M9
   VDD  Worstcase IR drop: 3.38e-03 V  Percentage drop  : 0.48 %
   VSS  Worstcase IR drop: 3.19e-03 V  Percentage drop  : 0.46 %

The drop is fed at the block's own M9 pins. The chip's bumps are not known here, so the figure leaves
out the chip's share of the 3%.

route-3
=======

The last RTL fix (an ingest port took a second one-beat packet into its input buffer while the first
still waited for a slot) raised the logic area after scan replacement to 13,897 um2, which held 54.9%
at the start on the old outline. The outline was resized from that area to 354.132 um by 204.120 um
with a notch of 118.044 um by 102.060 um, which holds 53% again. Timing after routing:

.. code-block:: text

   corner      setup_wns      setup_tns    failing     hold_wns       hold_tns    failing
   slow             46.6            0.0          0         22.3            0.0          0
   fast            250.7            0.0          0          5.1            0.0          0

Sign-off's slack, electrical, clocks and routing checks were run on this layout and passed. Its
extracted figures were setup +52.2 ps at SS, +182 ps at TT and +253 ps at FF, and hold +21.4, +11.8
and +3.0 ps. Clock latency was 353, 264 and 214 ps, skew 36.7 ps, port skew 14 ps and clock slew 33 ps
at TT. The router and sign-off's routing check found no marker. The other checks were not run on this
layout.

signoff-3
=========

The whole sign-off ran on route-3's layout, unchanged from commit ``b333bb6`` to ``e17037a``, in 55
minutes on 4 cores. Every check passed but two. The mutants stay at 25 of 30 (listed in
``signoff/pending``), and the record check failed only because ``runs/signoff.csv`` held none of the
bench's figures, which ``--record`` writes. The main figures lay within its 2%.

.. code-block:: text

   SIGNOFF FAIL dwb (not signed off): 27 passed; failed: record; open: mutants
   setup/func/SS   pass 0.05222 ns, ing1_tlast to u_ingest_1.tready$_SDFF_PP0_/D
   hold/func/FF    pass 0.003014 ns, u_config.next_reference_plus_one[8]$_SDFFE_PP0P_/QN to u_descriptor.skid_data[24]$_DFF_P_/SI
   drop/VDD        pass 0.48 %, 3.36 mV at g_fp_bank[1].u_bank.u_ref_sram.u_macro
   drop/VSS        pass 0.45229 %, 3.17 mV at g_fp_bank[1].u_bank.u_ref_sram.u_macro
   total power     pass 170.7 mW on the run test=workload,seed=1, mode func, corner TT
   rules           pass 0 violations
   lines           pass 100 %, 838 of 838 covered
   branches        pass 100 %, 310 of 310 covered

DRC ran the deck on 152 of the die's 756 windows, and its 156,258 markers lie in 14 rules that stock
blocks break too. LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS
deck, and took the SRAMs as black boxes. The gate-level runs passed on the synthesized and on the
routed netlist from four start states each. Paths through the SRAMs rest on their typical-only timing
views, so their slack is an estimate.

The project's own checks ran on the same layout. The routed netlist was proved equal to the RTL with
``scan_en`` held low. Every scan chain shifted a random stream and a flush of zeros and ones at its
traced length (``make scan-shift``, 157 s). The routed layout holds 60.3% of the free area with logic
and 1.6% SLVT cells. The read-compare slack of the fingerprint banks lay between 130.0 ps (bank 6, 75
ps of SRAM clock skew) and 265.3 ps, with a lookup latency of 10 cycles in every bank
(``make bank-report``).

signoff-4
=========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit ``2bf2e6f`` in 78 minutes.
Synthesis and the flow gave the same netlist and the same routed DEF as route-3, byte for byte. The
project's own checks passed, each with its failing cases: equivalence of the placed and the routed
netlist, the four-state runs of the RTL and of the synthesized netlist, utilization, SLVT share and
cell classes of the routed layout, the scan shift through all 16 chains, and the bank report. The
whole sign-off then passed, and its figures were written to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS dwb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   all      pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   lines    pass 100 % (at least 90), 838 of 838 covered
   branches pass 100 % (at least 90), 310 of 310 covered

The bench's new checks (answers held ahead of port 1's results, and the staging run with port 1
three cycles behind port 0) caught the two mutants that signoff-3 had left, a descriptor age bit and
port 1's local bank phase. Three survivors remain, and the testbench notes give the reason for each.
The bank report of the same run, at SS in functional mode with the extracted parasitics:

.. code-block:: text

   bank  slack_ps  sram_clock_skew_ps  start                    latency_cycles
   0        243.8                54.2  tag rd_out[106]          10
   1        200.6                67.4  tag rd_out[97]           10
   2        265.3                59.6  tag rd_out[82]           10
   3        166.4                50.3  tag rd_out[38]           10
   4        195.7                44.1  reference rd_out[0]      10
   5        235.1                53.3  tag rd_out[93]           10
   6        130.0                74.9  reference rd_out[0]      10
   7        225.3                57.3  tag rd_out[37]           10

Record was not compared in this run, because the run wrote the file. Every other figure equals
signoff-3's, since the layout is the same.

signoff-5
=========

``make signoff`` ran again in signoff-4's checkout, moved to commit ``4be4343``, which adds the
hand-off views and the recorded figures. No synthesis or layout stage ran again, since none of their
inputs had changed in content. The hand-off views were written and read back (``make handoff``,
``make handoff-check`` and its failing case), the other own checks passed again, and the whole
sign-off passed in 68 minutes with the record check comparing every figure with ``runs/signoff.csv``.

.. code-block:: text

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS dwb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

route-4
=======

Hold repair had added 7,254 cells to the layout of signoff-4, 8.2% of its 87,985 logic cells, and
left 3.0 ps of hold slack at FF. ``make hold-report`` sorts the hold cells of a final layout by the
cause of the paths that they pad, and times the layout with them removed to give each class's slack
before repair. On signoff-4's layout (commit ``d129ebb``, rebuilt byte for byte):

.. code-block:: text

   class                                   cells  endpoints  before FF  before SS  with FF  with SS
   port minimum delay, inputs               2979       1394      -37.6      -46.0      8.3     49.6
   SRAM clock lateness                      3680       1702      -35.5       22.3      8.7     97.8
   scan links                                506        462      -11.3       -5.3      6.7     37.5
   short register-to-register in one unit     35         35        2.8       38.0     14.2     62.6
   other                                      54         54        3.5       35.4     16.1     60.2

The SRAM class was the largest. Each SRAM input needs 50 ps of hold in the macro's Liberty, against
about 5 ps for a flop, and the SRAM clocks came 6 ps early to 17 ps late at FF against the registers
that feed them. The tree builder had also given each SRAM's own clock buffer a root buffer of its
own, one more stage between the tree and the SRAM. The bank report's clock skew of 44 to 75 ps is
the SRAM's late arrival against its capturing register's early one, with both derates in it.

Three changes went into the flow. After the tree is built, ``flow/sram_clock.tcl`` takes out the
extra root buffer under each SRAM buffer and hangs the buffer on the tree net within 50 um that moves
the SRAM's clock ahead by what its inputs lack in hold at FF, or by half the difference between its
input and read setup slack where that is more, while the inputs keep 80 ps of setup slack at SS.
Fifteen of the 24 SRAMs moved (``4_cts_sram_clock.rpt``). The scan reorder now goes on from each clock
leaf to the nearest leaf that the clock reaches no later at FF, unless that costs a detour of more
than 30 um, so that fewer links between leaves need hold cells. The hold margin of the repair went
from 5 to 10 ps, because sign-off's extraction reads hold about 5 ps worse at FF than the flow's, and
a top's flat timing reads hold inside a block 4 to 6 ps worse than the block alone (``signoff help
closing``).

The changes were judged one at a time on routed layouts, by the flow's count of the cells that hold
repair added (which leaves out those that the setup repair pads) and its timing:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Run
     - Repair cells
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - signoff-4's layout
     - 6,964
     - +46.6
     - +5.1
     - flow's figures
   * - route-4a, SRAM step
     - 3,985
     - +52.9
     - +5.2
     - SRAM inputs 1,793 to 203 cells, skew at SS 35 to 61 ps
   * - route-4b, and scan order
     - 3,798
     - +50.7
     - +5.0
     - scan links 524 to 378 cells, wire 1.111 to 1.097 m
   * - route-4c, taps above the leaves
     - 4,217
     - +57.5
     - +5.1
     - skew at SS 53 ps, but fewer SRAMs could move
   * - route-4, hold margin 10 ps
     - 4,734
     - +49.5
     - +10.1
     - kept

Route-4c left the leaf nets out of the taps, since an SRAM buffer on a leaf delays that leaf's flops
(the skew at SS rose from 35 to 61 ps). It gained setup, but four more SRAMs found no tap and hold needed
419 more cells, so taps on leaves stayed. Route-4b gave 2.6 ps of hold at FF in sign-off's timing,
less than before, which led to the wider margin of route-4. The classes on route-4:

.. code-block:: text

   class                                   cells  endpoints  before FF  before SS  with FF  with SS
   port minimum delay, inputs               2934       1395      -33.3      -46.2     16.6     52.1
   SRAM clock lateness                       573        418       -4.3       71.2     11.9    101.1
   scan links                                802        773       -9.6        4.0      8.1     39.0
   short register-to-register in one unit    304        312       -0.1       23.2     11.3     48.6
   other                                     146        189        2.4       37.6     15.5     62.6

Every SRAM clock now arrives 3 to 33 ps ahead of its feeding registers at FF. The 573 SRAM cells
are on fingerprint banks 2, 3 and 5, which found no tap early enough within reach, and on buffer
bank 3 and bank 6's tag SRAM, whose taps gave less than their inputs needed. Scan links, one-unit paths and the rest grew with the wider margin,
which pads every end within 10 ps. The port class is the specification's minimum input delay of 0
against a clock latency of about 210 ps at FF, with 5% derate on each side, and is left as it is.
Placing port registers at their ports would shorten those paths and add hold. The kit's delay cells
(HB1xp67 to HB4xp67) would pad the same paths with fewer cells, but the flow bars every thin cell.

Sign-off's timing and power (``signoff run --only slack,power`` on each layout) and the bank report,
before and after:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-4's layout
     - route-4
   * - Setup, func, SS and FF (ps)
     - +52.2, +253.0
     - +49.3, +252.7
   * - Setup, shift, SS and FF (ps)
     - +5,465.7, +5,711.3
     - +5,461.6, +5,713.6
   * - Hold, func and shift, SS and FF (ps)
     - +21.4, +3.0
     - +28.0, +5.1
   * - Hold cells
     - 7,254
     - 4,759
   * - Logic cells
     - 87,985
     - 85,590
   * - Power of the workload, TT (mW)
     - 170.7
     - 170.2
   * - Read-compare slack, worst bank (ps)
     - 130.0, bank 6
     - 145.7, bank 3
   * - Bank report's SRAM clock skew (ps)
     - 44.1 to 74.9
     - -8.4 to 46.5

Setup at SS lost 2.9 ps on a port path (``ing1_tlast`` into ``u_ingest_1``), which no change touched.
The read-compare slack rose in the banks whose SRAMs moved (bank 6 from 130.0 to 216.3 ps) and fell
in banks 2 and 3, whose SRAMs kept their taps. Route-4 is kept, since it has the fewer cells, the
wider hold slack and the better worst bank.

signoff-6
=========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit ``fad7e3a``, which has the
flow of route-4, the internal bench, the hold cell report and the new hand-off views. Synthesis and
the flow gave the netlist and the routed DEF of route-4 byte for byte. A first attempt that asked for
``--record`` and ``--release`` together stopped before any check with ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``, after the project's own checks had
passed, so the record was written in this run of its own, on the same build, in 36 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dwb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures moved with the layout: setup at SS from +52.2 to +49.3 ps, hold at FF from +3.0 to +5.1 ps,
cell area from 15,850 to 15,604 um2, wire from 1.104 to 1.096 m and power from 170.7 to 170.2 mW. The
outline goal holds at 72,285 um2.

release-1
=========

The release run of release 1.0. A clean clone of ``fad7e3a`` built every stage from synthesis to the
routed GDS and ran every one of the project's own checks, each with its failing cases. It was then
moved to ``c382965``, which renews only ``runs/signoff.csv`` from signoff-6 and the integration notes,
and ``make signoff SIGNOFF_FLAGS=--release`` ran there, with no stage run again since no input had
changed in content. The layout is route-4's, byte for byte. The whole sign-off under the release
bars took 38 minutes, and ``make handoff`` and ``make handoff-check`` then passed on the same build.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       29 of 29 items passed
   SIGNOFF PASS dwb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=67842 die_area_um2=72285 cell_area_um2=15604 power_mw=170.25
            setup_slack_ns=0.049258 hold_slack_ns=0.005065
   handoff-check: passed

Setup is +49.3 ps at SS, +181 ps at TT and +253 ps at FF, and hold is +5.1 ps at FF, +16.9 ps at TT
and +28.0 ps at SS, the same in both modes. IR drop is 0.48% on VDD and 0.45% on VSS, and the port
registers lie within 13.0 ps of the mean clock arrival. The bank report gives 145.7 ps (bank 3) to
284.5 ps of read-compare slack with a latency of 10 cycles in every bank.

Release 1.1 ECO
===============

Release 1.1 makes the four event counters writable as a functional ECO on release 1.0's routed
database. The patch changes the next state of 198 registers: the 196 registers of the four counters,
the decode register ``first_bad`` and one new register, ``second_counter_write``. The ECO script
synthesizes the patched RTL, gives those registers the cones of the patched netlist, removes the gates
that are left dead, places the new cells with every cell of the release locked, repairs the changed
nets only, routes them and fills.

The estimate of the cells added was made from the netlists before the first ECO layout run. The
changed registers' cones in the patched netlist held 575 gates beyond the signals that the routed
database already has, with one new register. Repair on those nets was taken at 5% of that, for an
estimate of 600 cells and a goal of at most 1,200 cells added. The estimate was made before the first
run, but written into this record only after the runs below.

eco-1
-----

The first patch put the written value through a multiplexer ahead of each counter's low adder. The
layout met hold but missed setup at SS by 16.0 ps on 7 endpoints, all low count registers:

.. code-block:: text

   u_config.second_valid$_SDFF_PP0_/QN   528.1
   eco1__074134_/Y (INVx2, fanout 17)    742.9
   eco1__106143_/CON (FAx1)              876.8
   ... 11 AND2 of the incrementer ...
   u_config.count_low[30]$_SDFF_PP0_/D  1327.1   slack -16.0

The select of the written value came from ``second_valid`` through a decode of fanout 17 into the
adder's operand, so the whole carry chain waited for it. The RTL now adds the increment to the written
value in an adder of its own and selects after both adders, so the select stays off the carry chain.

eco-2
-----

With the second adder the cones grew to 638 gates, and setup at SS missed by 35.9 ps on 6 low count
registers, now from ``hit_increment`` through the carry chain. Each new cell had been put at the mean
of the cells of the release that it connects to, so a chain of new gates sat in one spot, and
legalization spread 137 of them up to 8 um. The script now spreads each new cell by rounds of
averaging over all its neighbours, new ones included (nets of more than 16 pins left out), before
legalization, and repairs at high effort, which places the new logic again.

eco-3
-----

Setup at SS is +49.5 ps, on the same ``ing1_tlast`` port path as release 1.0, and no new path is below
it. Hold at FF is +10.1 ps in the flow's report. Release 1.0's final report reads +49.5 ps and +10.1 ps
on the same corners.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.0
     - eco-3
   * - Cells added, removed, resized, moved
     - (start)
     - 643, 396, 0, 0
   * - Setup WNS at SS, flow's report (ps)
     - +49.5
     - +49.5
   * - Hold WNS at FF, flow's report (ps)
     - +10.1
     - +10.1
   * - Nets rerouted, sign-off's frozen check
     - (start)
     - 1,445

The 643 cells are the 638 gates of the patched cones, the new register and 4 buffers of the repair.
The equivalence check proved the ECO netlist equal to the patched RTL. The frozen check found no cell
of the release moved, the added register as the only change of the clock tree, and the 396 removed
gates as the only change of the placement.

signoff-7
---------

``make signoff`` with ``--record`` for ``dwb-eco1`` alone ran in a clean clone, beside a plain run of
``dwb`` whose figures stand in the record from signoff-6. The clone built every stage of release 1.0
from an empty folder at ``f8214a0`` (synthesis and the flow to GDS in 2 minutes 47 seconds, the same
routed DEF as release 1.0, sha256 ``a901ea09f62930be``), and was moved to ``cf88b0e`` for the run. A
first attempt on ``16bf85f`` stopped in the ECO's hold report on a cell of release 1.0
(``no origin for cell '_070555_'``), because the patched netlist numbers its gates anew. The report
now takes the cells' origin from both synthesized netlists. The second attempt built the ECO (the
same DEF as eco-3, sha256 ``ca39eae0db754c53``), ran the own checks on both layouts and the two
sign-offs side by side on six cores each, in 52 minutes. Memory stayed above 7 GB free of 47.

.. code-block:: text

   dwb: SIGNOFF PASS dwb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   dwb_eco1: PASS  frozen       7 of 7 items passed
   dwb_eco1: PASS  slack        36 of 36 items passed
   dwb_eco1: PASS  mutants      2 of 2 items passed
   dwb_eco1: PASS  goals        5 of 5 items passed
   dwb_eco1: N/A   record       27 figures were written to runs/signoff.csv, not compared
   dwb_eco1: SIGNOFF PASS dwb-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change of ports, pins, pin order or outline, and only the changes that its
except list names in the clock tree (the added register) and the placement (the 396 removed gates).
Its figures are 643 cells added, 396 removed, 0 resized, 0 moved and 1,445 nets rerouted.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure, sign-off
     - dwb (release 1.0)
     - dwb-eco1 (release 1.1)
   * - Setup at SS, TT, FF (ps)
     - +49.3, +181.0, +252.7
     - +48.7, +181.0, +251.6
   * - Hold at FF, TT, SS (ps)
     - +5.1, +16.9, +28.0
     - +5.1, +16.9, +28.0
   * - Worst setup path at SS
     - ``ing1_tlast`` to ``u_ingest_1.tready``
     - the same
   * - Port register skew at SS (ps)
     - 13.0
     - 13.0
   * - Logic cells routed, cell area (um2)
     - 85,590, 15,604
     - 85,837, 15,631
   * - Power at TT (mW)
     - 170.2
     - 170.3
   * - Mutants over all modules, control
     - 27 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - Registers
     - 24,785
     - 24,786

Setup at SS lost 0.6 ps on a port path that the ECO did not change, and the cause was not analysed.
Of release 1.0's surviving mutants, the counter's high half is now caught by the errors run, which
writes a counter short of its carry through the ports. The staging busy flag and a buffer SRAM's
select still survive, and the internal bench catches both. Sign-off set aside the third, a table
SRAM's write held high, in the ECO's draw.

The ECO's own checks all passed: the equivalence of its routed netlist with the patched RTL, the
four-state runs of the patched RTL and its synthesized netlist, the internal bench and its seven
faulty RTL cases, the scan shift through 16 chains of 24,786 flops (chain 7 now holds 1,551 and
inverts), the bank report (145.7 ps in bank 3 to 284.5 ps, 10 cycles in each bank), the hold report
(4,759 hold cells, none added by the ECO), utilization 59.5% and SLVT 1.7%, and the hand-off views
with their read-back check.

release-2
---------

The release run of release 1.1. The clone of signoff-7 was moved to ``228a368``, which adds only the
record of ``dwb-eco1`` to ``runs/signoff.csv``, and ``make signoff SIGNOFF_FLAGS=--release`` ran
there. No stage of either layout ran again, since no input had changed in content, and the own
checks of both layouts, among them ``make handoff-check`` on the views of both releases, passed
again. The two sign-offs ran side by side under the release bars, and the whole run took 45 minutes.

.. code-block:: text

   dwb: PASS  record       29 of 29 items passed
   dwb: SIGNOFF PASS dwb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   dwb_eco1: PASS  frozen       7 of 7 items passed
   dwb_eco1: PASS  goals        5 of 5 items passed
   dwb_eco1: PASS  record       29 of 29 items passed
   dwb_eco1: SIGNOFF PASS dwb-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: signoff/dwb.toml exit 0, signoff/dwb_eco1.toml exit 0

Every figure equals signoff-7's: for release 1.1, setup +48.7 ps at SS and +251.6 ps at FF, hold
+28.0 ps at SS and +5.1 ps at FF, 643 cells added, 396 removed, none resized or moved, and 1,445 nets
rerouted.

grade-0
-------

The starting point of the 1.1 GHz grade: release 1.1's routed layout, with its own parasitics, timed
at 909 ps by class (``make grade-before``, which runs ``make path-classes`` on the ECO's layout with
``PERIOD_PS=909``). Setup is timed at SS and hold at FF, one corner in each session.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Class
     - Setup SS (ps)
     - Failing ends
     - Worst path
   * - Ingest inputs
     - -48.9
     - 5
     - ``ing1_tlast`` to ``u_ingest_1.tready``
   * - Drain inputs, mapping-engine inputs
     - +10.6, +22.9
     - 0
     - ``drn0_tready`` and ``dsc_ready`` to clock gates
   * - Outputs, worst group (drain)
     - +49.6
     - 0
     - ``u_drain_1.tdata[77]`` to ``drn1_tdata[77]``
   * - Read-compare, any endpoint
     - +54.7
     - 0
     - bank 3's tag SRAM to ``stage2_result_reference[7]``
   * - SRAM inputs
     - +27.1
     - 0
     - bank 7's ``head[0]`` to its reference SRAM's address
   * - Buffer crossbar, fingerprint crossbar
     - +22.8, +11.9
     - 0
     - ``u_buf_xbar.phase[1]``, bank 7's ``head[1]`` to ``inv_ready``
   * - Register to register
     - -38.3
     - 108
     - ``u_ingest_1.fe_data[29]`` to ``u_fp_engine_1.term[17]``

The 108 failing register ends lie in the fingerprint banks (48), the fingerprint engines (26), the
descriptor unit (25) and the drain units (6). Hold at FF keeps 10.1 ps, since the period does not
enter it. The ports' paths are mostly hold padding, which at SS takes about 2.5 times its delay at FF,
so no layout that keeps release 1.1's padding can close them.

grade-1
-------

The first layout of the grade: release 1.1's patched RTL synthesized for 909 ps (68,142 cells, the
synthesis estimate meeting the period with 2 ps to spare) and laid out by the flow with
``PERIOD_PS=909`` in ``build/grade``, with release 1.1's floorplan, pins, grid and clock-tree
settings. The whole flow took 2 minutes 40 seconds on 8 threads.

Placement closed at -31.4 ps (TNS -35.9 ps). After the clock tree three paths missed, all from a
fingerprint bank's register to a scan output (-52.8 ps to ``scan_out[4]``), because a chain's last
flop lay in bank 3, far from the west edge where the scan outputs are. Repair after routing closed
them (+31.3 ps), and the routed layout met setup by +11.6 ps at SS on an ingest port path
(``ing1_tdata[249]``, eight hold buffers and the port buffer) and hold by +10.1 ps at FF. 6,164 hold
cells were added at the clock tree stage against release 1.0's 4,115.

signoff-8
---------

The whole sign-off of ``dwb-1100mhz`` on grade-1, 51 minutes on six cores beside other runs. Slack,
clocks, electrical, sdc, constrained, exceptions, routing, drc, lvs, grid, frozen (ports, pins, pin
order and outline equal release 1.1's), goals, mutants and coverage passed. Setup was +21.3 ps at SS
and hold +7.7 ps at FF. Equivalence failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 663 s
           fail registers: 3 of 24786 registers' next states differ from the synthesised netlist:
           u_ingest_0.fe_data[190], u_ingest_1.fe_data[143], u_ingest_1.fe_data[82]

The gate-level runs, power and IR drop failed on the same fault, and the record had no row yet. In the
placed netlist, the buffer ``load_slew9575`` drove both ``scan_out[15]`` and a gate of
``u_ingest_0.fe_data[190]``'s next state, from the last flop of chain 15, which is also a functional
register. After the clock tree, the scan reorder reconnected the input of that buffer to the chain's
new last flop, ``u_config.first_bad``, so the functional gate took the wrong signal. The project's
own equivalence check of the routed netlist had not decided after 9 minutes and was stopped. The
reorder now keeps a buffer that also drives logic with that logic and moves only the port to the new
end of the chain. Release 1.0 and the ECO have no such buffer, so both build the same DEF as before
(sha256 ``a901ea09f62930be`` and ``ca39eae0db754c53``).

grade-2
-------

The grade with the corrected scan reorder, which moved the three scan outputs off their shared
buffers. Placement is grade-1's. The routed netlist was proved equal to the RTL in 29 seconds, and
the routed layout meets setup by +11.9 ps at SS and hold by +10.2 ps at FF in the flow's report. By
class (``make path-classes``, one corner a session):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - grade-0 (ps)
     - grade-2 (ps)
     - grade-2 hold FF (ps)
   * - Ingest inputs
     - -48.9
     - +19.2
     - +12.4
   * - Drain inputs
     - +10.6
     - +74.4
     - +18.1
   * - Mapping-engine inputs
     - +22.9
     - +52.4
     - +15.8
   * - Outputs, worst group
     - +49.6
     - +76.5 (scan)
     - +66.5
   * - Read-compare, any endpoint
     - +54.7
     - +81.0 (bank 1)
     - 
   * - SRAM inputs
     - +27.1
     - +44.5
     - +10.2
   * - Buffer crossbar
     - +22.8
     - +62.6
     - +10.2
   * - Fingerprint crossbar
     - +11.9
     - +76.9
     - +11.3
   * - Register to register
     - -38.3
     - +18.1
     - +10.2

Each class closed by the flow's own repair at the new period. The worst register path is now
``u_descriptor.pending[3]`` to ``u_descriptor.main_data[70]``. The ingest inputs still hold the
worst port path, whose eight hold buffers take 256 ps at SS. No floorplan, macro, pin, grid or clock
plan change was needed, and none was made.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - grade-2
   * - Logic cells, area (um2)
     - 85,837, 15,631
     - 88,163, 15,845
   * - Utilization of the free rows
     - 59.5%
     - 60.3%
   * - SLVT share of the logic cells
     - 1.7%
     - 3.0%
   * - Hold cells
     - 4,759
     - 7,102
   * - Mean clock insertion at SS
     - 366.5 ps
     - 335.6 ps
   * - Leakage at SS, standard cells (``make leakage-report``)
     - 0.310 mW
     - 0.370 mW
   * - Read-compare slack, worst bank
     - +54.7 ps at 909 ps
     - +81.0 ps

signoff-9
---------

``make signoff`` in a clean clone of ``5c3794e`` with ``--record`` for the grade. It built release 1.0 (DEF sha256 ``a901ea09f62930be``),
the ECO (``ca39eae0db754c53``) and the grade (``dd567be2598930b2``, the same as grade-2's) from an
empty folder, and every own check passed on all three layouts. The three sign-offs then started side
by side on four threads each. About seven minutes in, the machine's 47 GB ran out and the kernel
stopped the run of ``dwb-eco1`` (exit 137), while each run held 8 to 10 GB of its own. The other two
went on to the end, in 59 minutes:

.. code-block:: text

   dwb_1100mhz: SIGNOFF PASS dwb-1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   dwb: SIGNOFF PASS dwb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff/dwb.toml exit 0
   signoff: signoff/dwb_eco1.toml exit 137
   signoff: signoff/dwb_1100mhz.toml exit 0

The grade's figures went into ``runs/signoff.csv``: setup +20.6 ps at SS (+137.1 at TT, +185.3 at
FF) on ``ing1_tdata[249]`` into ``u_ingest_1``, hold +8.1 ps at FF (+30.9 at SS, +19.9 at TT), port
register skew 19.0 ps, clock slew 30.7 ps at TT, IR drop 0.50% on VDD and 0.47% on VSS, 180.3 mW of
the workload at TT, 68,118 cells from synthesis and 88,163 placed, mutants 28 of 30 and 20 of 20. The
frozen check found the ports, pins, pin order and outline equal to release 1.1's. ``make signoff`` now
runs two sign-offs at a time on six threads each, as release-2 ran two, and the ECO's sign-off was
run again in the release run.

release-3
---------

The release run of release 1.2. The clone of signoff-9 was moved to ``7323ce9``, which adds the
record of ``dwb-1100mhz``, the leakage and clock-slew checks, a shared table writer and two-at-a-time
sign-off to ``5c3794e``. No stage of the three layouts ran again, since no input had changed in
content. The own checks of all three layouts were run there again (``make`` of release 1.0's checks
with the new ones, ``make eco-checks``, ``make grade-checks grade-before``) and passed, the hand-off
views of releases 1.1 and 1.2 among them with their read-back check. A ``make signoff
SIGNOFF_FLAGS=--release`` that followed began to run every own check a third time, and was stopped
before its sign-offs, because it would not have ended within the session. The three sign-offs were
then run by hand with ``--release`` on six threads each, ``dwb-1100mhz`` and ``dwb-eco1`` side by
side and ``dwb`` when the first had ended:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 385 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS dwb-1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 425 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS dwb-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS dwb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run of ``dwb`` took 49 minutes, the two before it 45 and 51.

Every figure of the grade equals signoff-9's, and those of releases 1.0 and 1.1 equal release-2's:
for release 1.0 setup +49.3 ps at SS and hold +5.1 ps at FF, for release 1.1 +48.7 ps and +5.1 ps.


spare-1
-------

The spare-cell base: release 1.1's patched RTL laid out anew at 909 ps by the grade's flow, with
``flow/spares.tcl`` after global placement. Of the 66 grid points on a pitch of 32.4 um, 55 found
rows within half a pitch; the 11 others lie over the notch. With one more cluster at the centre of
each of the 19 control units, the base has 74 clusters, 1,480 spare cells and 193 um2. The first
try stopped in the clock tree stage, where the scan reorder removes buffers left without a load and
met a spare ``BUFx6f`` (ODB-0362). The reorder now passes over ``dont_touch`` cells, and releases
1.0 and 1.2 build the same layouts with it (DEF sha256 ``a901ea09f62930be`` and ``dd567be2598930b2``).

The flow's report of the routed base gives setup +6.0 ps at SS and hold +10.1 ps at FF, as in
release 1.2. ``make check-spares`` found every spare of the placed design in place with its cell, no
spare in use and none in the spine, and the largest distance from a cell to a spare of each kind
between 27.7 um and 30.0 um, at the northwest corner. The utilization check of the placed layout
failed at first at 62.3% against the placer's density of 62%, because it counted the spares with the
placer's cells. It now counts them apart: the other cells and the taps take 61.5% of the rows, as in
release 1.2, and the spares 0.7% more.

metal1-1 and metal1-2
---------------------

The fix on the base's routed database (``eco/metal1.tcl``) found its taps by structure, took six
spares from clusters 26 and 27 and rerouted 15 nets in 20 seconds with no router violation. Seven
tries went to the masks. The router joins a new pin to a net's kept wire, but also on M5 to M7 where
its guides reach, and it does so when the global router's layers are narrowed before or within the
incremental route, and when the guides of the changed nets are rewritten to M2 to M4 and read back.
With the detailed router's top layer at M4 it flagged every wire above M4 and did not converge
(329,138 violations). No other net's wiring changed in any try, and the fix changes the masks M1 to
M7 and V1 to V6.

Sign-off of metal1-1 (signoff-10 below) failed its rtl check on one register:
``u_config.answer_data[1]``. The fix took bit 1 of an error answer's code to be 1, as it is for
every code that reaches the answer path, while the RTL gives the code's bit 1, and the check compares
next states from every start, also from states that no input reaches. The equivalence with the
resynthesized netlist passed, since synthesis had found that bit constant. metal1-2 adds a seventh
spare, an ``OR2`` of the state's complement and ``third_error``, so that the read-back term is gated
by the error as in the RTL.

.. code-block:: text

   fix                                               setup_SS_ps   hold_FF_ps
     spare_26_flop_0/D                                     532.9         50.0
     u_config.answer_data[1]$_DFF_P_/D                     272.3         53.6
     through spare_26_or2_0/Y                              442.5         62.9
     through spare_27_oai21_0/Y                            272.3         53.6

Before the fix, ``answer_data[1]`` kept 379.1 ps at SS and 29.5 ps at FF, and the path through the
count gate's input 516.1 ps and 54.0 ps.

signoff-10
----------

The whole sign-off of the base of spare-1 and of the fix of metal1-1, side by side on six and five
threads, before either had a row in ``runs/signoff.csv``. The base's passed every check but the
record:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 376 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dwb-1100mhz-spare: run once with --record, and commit it
   SIGNOFF FAIL dwb-1100mhz-spare (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its figures: setup +4.2 ps at SS (+127.8 at TT, +192.5 at FF), hold +7.4 ps at FF (+30.0 at SS),
port register skew 38.2 ps, clock slew 33.8 ps at TT, IR drop 0.50%, 180.7 mW at TT, cell area
16,041 um2 with 89,211 cells placed, mutants 28 of 30 and 20 of 20. Against release 1.2 the spares
cost 16.2 ps of setup at SS, 0.7 ps of hold at FF, 196 um2 of cell area and 0.4 mW at TT.

The fix's frozen check passed (11 of 11 items: no cell added, removed, moved or resized, base layers,
ports, pins, pin order, outline and the layers above M7 unchanged), as did equiv, bench, coverage,
timing and the layout checks, while the rtl check failed on ``u_config.answer_data[1]`` (see
metal1-2), and the run was stopped before its end.
