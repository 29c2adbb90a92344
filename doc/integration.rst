===============================
Salvadora-DWB integration notes
===============================

Salvadora-DWB is handed to chip integration as one flat hard block, ``dwb``, with one clock, one
synchronous reset and no supply domain of its own. Its function, floorplan and clocking are given in
the Salvadora-DWB plan, and what is seen at its ports in the Salvadora-DWB interface.

The views of release 1.1 are taken from the routed layout of its ECO, which passed sign-off in run
release-2, and the figures below are from it. ``make eco-checks`` rebuilds that layout from a clean
checkout by the ECO on release 1.0's routed database, which it rebuilds byte for byte first, and
``make signoff`` did so up to commit ``abb45b6``. The
figures that depend on the layout beyond the views themselves (the mean clock arrival and the hold at
each port group) are written by ``make handoff`` to ``dwb_ports.rpt`` beside the views, which names
the DEF and SPEF that it timed by their sha256. Those given here come from the ECO's DEF, whose
sha256 begins ``ca39eae0db754c53``. Release 1.0's differ from them by 0.3 ps at most, and its own
report gives them. Release 1.2, the 1.1 GHz grade of release 1.1, has views of its own, whose
figures differ where the section on it says.

Release 1.1
===========

Release 1.1 changes the block's function in one place: the four event counters (``HIT_COUNT``,
``MISS_COUNT``, ``ERROR_COUNT`` and ``INVALIDATION_COUNT``, addresses 0x02 to 0x05) are writable
(Salvadora-DWB interface, Configuration and Counter timing). A write to them, which release 1.0
answered with kind 4 and code 3, now loads the counter and answers with kind 3. Software that relied
on the error must change. Nothing else in the register map changes.

The ports, the pins and their order, the outline, the abstract, the power grid and the clock tree
are those of release 1.0, and the ECO moved no cell of it. It added 643 cells and removed 396 in the
configuration unit, and one scan flop joins chain 7 (Scan). Release 1.0's views are built by
``make handoff`` into ``build/handoff/``, which ``make signoff`` runs, and release 1.1's by
``make eco-checks`` into ``build/eco/build/handoff/``. An integrator who holds release 1.0's views
keeps its behaviour, which the interface's section on earlier releases describes.

Release 1.2, the 1.1 GHz grade
==============================

Release 1.2 is a second grade of release 1.1 for a period of 909 ps (1.1 GHz) in functional mode.
Its RTL, function, registers and port behaviour are release 1.1's, and scan shift stays at 100 MHz.
It is a new layout of that RTL by the same flow, so its cells, clock tree and wiring differ from
release 1.1's, while its outline, pins, pin layers and pin order are release 1.1's. Sign-off's
frozen check holds its ports, pins, pin order and outline to release 1.1's final DEF (from release
1.5, to release 1.0's, which release 1.1 kept), and
``make handoff-check`` holds its pin table to the same pin order. The grade therefore takes release
1.1's place in the chip, and the top may hold either.

``make grade-checks``, which ``make signoff`` runs, writes the grade's views into
``build/grade/handoff/`` with the same files and read-back check as the other releases (Views), and
its ``dwb_ports.rpt`` names the grade's DEF, whose sha256 begins ``dd567be2598930b2``. The port budgets
of both grades are the same absolute times (Port budgets). The figures that differ are below,
release 1.1's from run release-2 and the grade's from run release-3.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1, 1.0 GHz
     - Release 1.2, 1.1 GHz
   * - Period in functional mode
     - 1,000 ps
     - 909 ps
   * - Setup slack at SS, hold slack at FF, sign-off
     - +48.7 ps, +5.1 ps
     - +20.6 ps, +8.1 ps
   * - Mean clock arrival at SS, TT, FF
     - 343.6, 257.3, 209.2 ps
     - 326.1, 246.0, 201.1 ps
   * - Clock insertion in the models at SS
     - 270 to 388 ps
     - 254 to 369 ps
   * - Clock to output at 4 fF in the models at SS
     - 512 to 805 ps
     - 492 to 749 ps
   * - Scan chains
     - 14 of 1,550 flops as shifted in, chain 7 of 1,551 and chain 15 of 1,535 inverted
     - 15 of 1,550 flops and chain 15 of 1,536, all as shifted in
   * - Logic cells, of them hold cells
     - 85,837, 4,759
     - 88,163, 7,102
   * - Power of the workload at TT
     - 170.3 mW
     - 180.3 mW
   * - Leakage of the standard cells at SS
     - 0.310 mW
     - 0.370 mW
   * - Static IR drop, VDD and VSS
     - 0.48%, 0.45%
     - 0.50%, 0.47%

The top's clock must reach ``clk`` earlier by the mean clock arrival (Clock and reset), which is
17.5 ps shorter at SS and 8.1 ps shorter at FF in the grade, so a top balanced for release 1.1 must be
balanced again for the grade. The hold at the ports moves too. In ps after the clock edge at ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 34 24 14 14 14

   * - Ports of the grade
     - Figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``ing0_*``, ``ing1_*`` inputs
     - Held until
     - 261.5
     - 204.9
     - 178.8
   * - ``ing0_tready``, ``ing1_tready``
     - Changes from
     - 434.2
     - 317.8
     - 251.7
   * - ``drn0_tready``, ``drn1_tready``
     - Held until
     - 249.6
     - 199.3
     - 172.6
   * - ``drn0_*``, ``drn1_*`` outputs
     - Changes from
     - 431.0
     - 313.1
     - 247.2
   * - ``inv_valid``, ``inv_data``, ``dsc_ready``
     - Held until
     - 251.9
     - 204.8
     - 175.3
   * - ``inv_ready``, ``dsc_*`` outputs
     - Changes from
     - 514.0
     - 366.6
     - 281.8
   * - ``rst_n``
     - Held until
     - 243.6
     - 198.2
     - 169.6
   * - ``scan_in``
     - Held until
     - 254.3
     - 203.6
     - 177.3
   * - ``scan_out``
     - Changes from
     - 459.2
     - 338.8
     - 266.5

Against release 1.1, the drain and mapping-engine inputs must be held up to 27.0 ps longer at SS and
4.6 ps longer at FF, and the ingest, drain and scan outputs change up to 33.5 ps earlier at FF, which
tightens the top's hold on them. Every figure stays within what the constraints promise, a hold of
0 ps against the mean clock arrival at every port.

Release 1.3, the metal-only fix
===============================

Release 1.3 changes one register bit at 1.1 GHz. ``CONTROL`` bit 1 is ``COUNT_CONFIG_ERRORS`` (rw,
reset 0), and ``ERROR_COUNT`` counts bad configuration packets (code 3) only while it is 1
(Salvadora-DWB interface, Configuration and Counter timing). After reset, bad packets are therefore
no longer counted. Software that relies on their count must write ``CONTROL`` with bit 1 set, and a
write of ``CONTROL`` sets both bits, so it must keep ``ENABLE`` in bit 0. Every other register, the
error descriptors and their codes, and every port's behaviour are release 1.2's.

Release 1.3 is made in two steps. The spare base is release 1.1's RTL laid out anew at 909 ps, as
release 1.2 is, with 74 clusters of spare cells (Salvadora-DWB plan, Spare cells). The fix then
changes only wires and vias on that base (Salvadora-DWB plan, Metal-only fix): seven spares are joined
to the configuration unit, and no cell is added, removed, moved or resized. The base's layers under
M1, every cell and fill cell, and the grid's layers from V7 up are those of the base, which
sign-off's frozen check proves. The masks that differ from the base are M1 to M7 and V1 to V6.

The base's ports, pins, pin layers, pin order and outline are release 1.1's, which sign-off's frozen
check proves against release 1.1's final DEF (release 1.0's, which release 1.1 kept, from release
1.5), so the base's LEF abstract equals release 1.1's and release 1.2's in its pins and outline, and
release 1.3 takes the same place in the chip. The spare flops are scan flops on the chains, so every
chain is 148 flops longer in total than in release 1.2, and the fix's flop is already on its chain.
The clock tree is the base's, and the fix adds no sink.

``make spare-checks`` writes the base's views into ``build/spare/handoff/`` and ``make
metal1-checks`` the fix's into ``build/metal1/build/handoff/``, both with the read-back check
(Views). The fix's ``dwb_ports.rpt`` gives its mean clock arrival and the hold at each port group.

Release 1.4, the second base
============================

Release 1.4 has release 1.3's function: the same RTL with both patches, every register and every
port's behaviour. It is a new layout of that RTL at 909 ps (1.1 GHz), with the spare clusters of
release 1.3, laid out for less power and area (Salvadora-DWB plan, Power and area recovery), so it
replaces release 1.3's layout and not its function. Release 1.3's fix is synthesized logic here,
and every spare is free for a later metal-only fix.

Its ports, pins, pin layers, pin order and outline are release 1.1's, which sign-off's frozen check
proves against release 1.1's final DEF (release 1.0's, which release 1.1 kept, from release 1.5), so
its LEF abstract equals release 1.1's, 1.2's and 1.3's in its pins and outline, and it takes the
same place in the chip. The spare flops are scan flops on the chains, as in release 1.3.

What changes for the top is timing, hold and power (sign-off, runs signoff-14 and release-5, against release-4):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.3
   * - Setup slack at SS, TT, FF
     - +17.1, +124.3, +179.9 ps
     - +8.7, +127.8, +191.5 ps
   * - Hold slack at FF, TT, SS
     - +7.2, +17.3, +29.5 ps
     - +7.4, +17.6, +30.0 ps
   * - Port register skew against the mean clock arrival
     - 22.0 ps
     - 38.2 ps
   * - Power of the workload at TT, SRAMs at 3 mW each
     - 180.05 mW
     - 180.72 mW
   * - Leakage of the standard cells at SS
     - 0.363 mW
     - 0.370 mW

Hold at FF has 7.2 ps to spare, against 7.4 ps in release 1.3. The hold trim takes out the padding
that the block's own extracted timing does not need while keeping the flow's 10 ps margin, so a top
whose flat timing reads the block's hold 4 to 6 ps worse than the block alone keeps at least 1.2 ps,
as with release 1.3. The timing views are written one corner a
session from the second base's DEF and SPEF (``make rev2-checks`` writes them into
``build/rev2/handoff/``, with the read-back check), and its ``dwb_ports.rpt`` gives the mean clock
arrival and the hold at each port group.

Release 1.5
===========

Release 1.5 repairs three points of the port behaviour of releases 1.0 to 1.4 (Salvadora-DWB
interface, Earlier releases). Port 0 holds packets while two answers wait at ``dsc_``, port 1 takes no
first beat at ``W + 1`` after ``ENABLE`` falls, and a drain port that still has beats to send is no
longer given the next block while the other port is idle. The register map and every other
behaviour are release 1.4's. It is a new layout of the repaired RTL at 909 ps by the second base's
flow, with the spare clusters, so it replaces release 1.4's layout. Its ports, pins, pin layers, pin
order and outline are release 1.4's, which sign-off's frozen check proves against release 1.4's final
DEF, so its abstract equals the earlier releases' in pins and outline.

Its shift constraints leave ``scan_en`` free, so its ``dwb_shift.sdc`` times the flops behind the
clock gates, the scan links into and out of them, and ``scan_en`` to every scan flop and gate at
100 MHz. The ``dwb_shift.sdc`` of releases 1.0 to 1.4 held ``scan_en`` at 1, and a top that times the
block from it leaves those paths untimed, since the timer passes no clock through a gate whose test
enable is held at 1.

Timing, hold and power against release 1.4 (sign-off, run signoff-15 against release-5):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5
     - Release 1.4
   * - Setup slack at SS, TT, FF
     - +31.6, +152.0, +192.2 ps
     - +17.1, +124.3, +179.9 ps
   * - Hold slack at FF, TT, SS, both modes
     - +4.6, +13.0, +27.6 ps
     - +7.2, +17.3, +29.5 ps
   * - Port register skew against the mean clock arrival
     - 22.2 ps
     - 22.0 ps
   * - Power of the workload at TT, SRAMs at 3 mW each
     - 180.15 mW
     - 180.05 mW
   * - Leakage of the standard cells at SS
     - 0.344 mW
     - 0.363 mW

Hold at FF has 4.6 ps to spare, at an input path of ingest port 1 (``ing1_tdata[46]``), against
7.2 ps in release 1.4. A top whose flat timing reads the block's hold 4 to 6 ps worse than the block
alone can therefore miss hold inside the block by up to 1.4 ps, and must check it. ``make
rev3-checks`` writes the views into ``build/rev3/handoff/``, with the read-back check, and its
``dwb_ports.rpt`` gives the mean clock arrival and the hold at each port group.

Release 1.6
===========

Release 1.6 changes how the slot table offers free slots (Salvadora-DWB interface, Data blocks): a
block that begins with a slot free is taken at one beat per cycle on either ingest port, where
release 1.5's port 1 held ``ing1_tready`` low for four cycles after beat 1 when only one slot was
free. The register map and every other behaviour are release 1.5's. It is a new layout at 909 ps by
the second base's flow, whose clock tree's leaves aim at 45 ps, so it replaces release 1.5's layout.
Its ports, pins, pin layers, pin order and outline are release 1.4's, which sign-off's frozen check
proves against release 1.4's final DEF.

Timing, hold and power against release 1.5 (sign-off, run signoff-17 against signoff-15):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6
     - Release 1.5
   * - Setup slack at SS, TT, FF
     - +37.1, +140.1, +197.7 ps
     - +31.6, +152.0, +192.2 ps
   * - Hold slack at FF, TT, SS, both modes
     - +8.3, +19.5, +33.7 ps
     - +4.6, +13.0, +27.6 ps
   * - Port register skew against the mean clock arrival
     - 22.5 ps
     - 22.2 ps
   * - Power of the workload at TT, SRAMs at 3 mW each
     - 179.92 mW
     - 180.15 mW

Hold at FF has 8.3 ps to spare, at a scan link inside the buffer crossbar, and the worst input path
has more. A top whose flat timing reads the block's hold 4 to 6 ps worse keeps 2.3 ps or more.
``make rev4-checks`` writes the views into ``build/rev4/handoff/``, with the read-back check.

Views
=====

``make handoff`` writes the views into ``build/handoff/`` from the final layout, and
``make handoff-check`` reads them back and holds them to the layout's DEF. Each timing view is written
by OpenROAD in a session of its own, from the DEF and the SPEF of the final stage.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Content
   * - ``dwb.gds``
     - The merged layout, with the kit's cell layouts as instances
   * - ``dwb.lef``
     - Abstract written by ``write_abstract_lef``, with every signal pin, VDD and VSS pins on each M8
       and M9 strap, and obstructions on M1 to M7 over the L
   * - ``dwb.v``
     - The routed, scan-inserted netlist without fill, taps or supply connections, as proved equal
       to the RTL
   * - ``dwb.spef``
     - Parasitics of the routed nets from the flow's extraction, which has one corner
   * - ``dwb_func.sdc``, ``dwb_shift.sdc``
     - The constraints of both modes as sign-off reads them, written back by the timer, so that
       case analysis, derates and the reference pin of every port delay are resolved
   * - ``dwb_pins.csv``
     - Every signal port with its edge, layer and the centre of its pin in um, edge by edge in the
       order of ``flow/pin_order.txt``
   * - ``dwb_SS.lib``, ``dwb_TT.lib``, ``dwb_FF.lib``
     - Timing models of functional mode by ``write_timing_model``, one corner per session, from the
       functional constraints without their driving cells
   * - ``dwb_shift_SS.lib``, ``dwb_shift_TT.lib``, ``dwb_shift_FF.lib``
     - Timing models of scan shift, written in the same way from the shift constraints with
       ``scan_en`` left free

A model is written with one corner loaded, because with several the fast model takes the slow
clock-to-output and hides hold misses at the top. The driving cells are left out because the model
would count the clock port's driver into every arc, and the top drives the ports with its own cells.

``make handoff-check`` reads every view back. It holds the abstract's outline, pins, supplies and
obstructions to the DEF, and every model's pins and arcs to the layout, with each fast model's
clock-to-output shorter than the slow one's. The shift models must have setup and hold at every
``scan_in`` and at ``scan_en``, and an arc to every ``scan_out``. Each row of the pin table must
follow ``flow/pin_order.txt`` and match the pin's layer and centre in the DEF and in the abstract,
and the pins must advance along each edge in the table's order.

Outline and pins
================

The outline is an L of 354.132 um by 204.120 um with a notch of 118.044 um by 102.060 um at the
northeast corner (Salvadora-DWB plan, Floorplan). The notch's inner corner lies at (236.088 um,
102.060 um). The abstract's ``SIZE`` is the bounding box, since LEF has no shape for an L and the
kit's technology file has no overlap layer. The notch carries no obstruction on any layer, so the
mapping engine can be placed and routed there once the top allows it inside the block's box.

Signal pins are 0.084 um deep on the outer edges and 0.3 um deep on the notch edges. The order of the
ports along each edge is kept in ``flow/pin_order.txt``, from south to north and from west to east,
and ``dwb_pins.csv`` gives each pin's place in that order.

.. list-table::
   :header-rows: 1
   :widths: 34 26 10 30

   * - Ports
     - Edge
     - Layer
     - Span (um)
   * - ``ing1_*``
     - West
     - M4
     - y 1.2 to 100.8
   * - ``scan_in``, ``scan_en``, ``clk``, ``rst_n``, ``scan_out``
     - West
     - M4
     - y 101.2 to 118.8
   * - ``ing0_*``
     - West
     - M4
     - y 119.1 to 202.9
   * - ``drn0_*``
     - South
     - M5
     - x 51.3 to 116.3
   * - ``drn1_*``
     - South
     - M5
     - x 116.5 to 181.5
   * - ``dsc_*``
     - Notch west edge, x 236.088
     - M4
     - y 102.2 to 119.0
   * - ``inv_*``
     - Notch south edge, y 102.060
     - M5
     - x 256.2 to 266.1

Power
=====

VDD and VSS come in on the block's M9 straps, which run north to south, 1.6 um wide, in pairs
repeated every 10.8 um. Horizontal M8 straps of the same size lie under them (Salvadora-DWB plan,
Power grid). Both layers are pins in the abstract, so the top sees every strap and can join the
block on either. The M9 straps under the notch end 1 um short of its edge. The abstract obstructs M1
to M7 over the L, so the top routes nothing there.

The static IR-drop limit of 3% per rail covers the whole path from the chip's bumps to the cells,
because the drops of the chip's grid and of the block add. Fed at all its own M9 pins, with each SRAM
taken at 3 mW, the block drops 0.48% on VDD and 0.45% on VSS while it draws 170.3 mW in the workload
at TT. The chip's grid may therefore drop at most 2.5% of the supply on each rail up to the block's
M9 pins.

Clock and reset
===============

``clk`` enters on the west edge on M4 and drives one tree inside the block, with no clock output and
no other clock domain. The models give its insertion delay as clock tree paths. Every port budget
counts from the mean clock arrival at the block's registers, so the top's tree should reach ``clk``
earlier than its own registers by that latency, which is the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Corner
     - Mean clock arrival from the ``clk`` pin (ps)
   * - SS
     - 343.6
   * - TT
     - 257.3
   * - FF
     - 209.2

The arrival is taken midway between the early and late arrival of every register, with 5% OCV, and
with ``clk`` driven by an ideal edge as in the models. The block's own constraints drive ``clk``
through ``BUFx4_ASAP7_75t_R``, which made the arrival 11 ps later at SS on the layout of run
signoff-4, so the latency that sign-off reports is larger by about that much.

``rst_n`` is active low and synchronous, and must stay low for at least 8 cycles. The block registers
it next to its pin and fans it out through two more register stages, so it is timed like a data
input (Salvadora-DWB interface, Reset and initialization).

Scan
====

Every flop of the block is a scan flop on one of 16 chains from ``scan_in[i]`` to ``scan_out[i]``.
Shift runs at 100 MHz with ``scan_en`` at 1, which also opens every clock gate, and ``scan_en`` must
be 0 in functional mode. Every scan flop inverts, and the table counts the inverters of each chain
as traced in the routed netlist (``make scan-shift``). The SRAMs are not on any chain, and their
contents are unknown after shift, so functional traffic needs a reset first.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Flops per chain
     - Value at ``scan_out`` after the chain's length
   * - 0 to 6, 8 to 14
     - 1,550
     - As shifted in
   * - 7
     - 1,551
     - Inverted
   * - 15
     - 1,535
     - Inverted

In release 1.0 chain 7 held 1,550 flops and gave its data as shifted in. Release 1.1 puts its new
register, ``u_config.second_counter_write``, on chain 7 just ahead of ``u_config.second_bad``.

In scan shift the top must give the block the following:

* ``clk`` at 100 MHz, the 10,000 ps period of the shift constraints.
* ``scan_in`` within 4,000 ps of the clock edge, and a capture of ``scan_out`` that allows 4,000 ps,
  both counted from the mean clock arrival as in functional mode. Every other port has the same
  budget in shift.
* ``scan_en`` settled at 1 at every scan flop and clock gate before the first shift edge. The shift
  models give its setup at the pin (Timing models).
* A reset of at least 8 cycles with ``scan_en`` at 0 before functional traffic, since the SRAMs and
  the functional state of the registers are unknown after shift.

Port budgets
============

The constraints give each port group a share of the cycle outside the block, counted from the mean
clock arrival at the block's registers. The top must deliver an input within its input budget after
the clock edge and take an output within its output budget, so each path outside the block gets that
time including its wire. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
4 fF in the block's own timing (Salvadora-DWB plan, Budgets).

.. list-table::
   :header-rows: 1
   :widths: 36 32 16 16

   * - Ports
     - Counterpart
     - Functional (ps)
     - Shift (ps)
   * - ``ing0_*``, ``ing1_*``
     - Host DMA, across the die
     - 500
     - 4,000
   * - ``drn0_*``, ``drn1_*``
     - Flash back end
     - 400
     - 4,000
   * - ``inv_*``, ``dsc_*``
     - Mapping engine in the notch
     - 350
     - 4,000
   * - ``rst_n``, ``scan_*``
     - Reset and test controllers
     - 500
     - 4,000

The period is 1,000 ps in functional mode and 10,000 ps in shift, with 30 ps of setup and 10 ps of
hold uncertainty in both.

Hold at the ports
-----------------

The minimum input and output delays are 0 ps against the mean clock arrival at every port, in both
modes. The top therefore owes the block a hold of 0 ps against that arrival at every port group. An
input must not change before the block's mean clock arrival, and no register of the top may need an
output of the block held past it. At the ``clk`` pin that is the latency under Clock and reset.

The layout needs less. The table gives, in ps after the clock edge at the ``clk`` pin, how long the
worst input of each group must be held and how soon the first output of each group can change. Both
include the block's OCV and its 10 ps of hold uncertainty. Shift mode gives the same figures for
every group, because its models are written with ``scan_en`` free and so time the capture paths as
well. It adds ``scan_en``, which must be held 64.3 ps at SS, 39.2 ps at TT and 35.7 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 24 14 14 14

   * - Ports
     - Figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``ing0_*``, ``ing1_*`` inputs
     - Held until
     - 268.3
     - 212.8
     - 180.4
   * - ``ing0_tready``, ``ing1_tready``
     - Changes from
     - 468.6
     - 339.9
     - 266.4
   * - ``drn0_tready``, ``drn1_tready``
     - Held until
     - 222.6
     - 187.2
     - 168.0
   * - ``drn0_*``, ``drn1_*`` outputs
     - Changes from
     - 448.7
     - 325.3
     - 256.1
   * - ``inv_valid``, ``inv_data``, ``dsc_ready``
     - Held until
     - 244.9
     - 200.8
     - 173.7
   * - ``inv_ready``, ``dsc_*`` outputs
     - Changes from
     - 507.4
     - 362.3
     - 280.0
   * - ``rst_n``
     - Held until
     - 249.7
     - 203.1
     - 175.9
   * - ``scan_in``
     - Held until
     - 269.8
     - 213.3
     - 182.2
   * - ``scan_out``
     - Changes from
     - 510.4
     - 377.0
     - 300.0

Timing models
=============

The models time every port against ``clk`` at the block's pin, with the block's clock tree inside the
arcs. Clock-to-output is taken at the constraints' load of 4 fF. The negative setup figures are
inputs that may arrive after the clock edge at the pin, because the tree delays the clock inside.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Clock insertion (ps)
     - Clock to output (ps)
     - Setup (ps)
     - Hold (ps)
   * - SS
     - 270 to 388
     - 512 to 805
     - -188 to 98
     - 121 to 236
   * - TT
     - 206 to 289
     - 368 to 589
     - -153 to 38
     - 115 to 186
   * - FF
     - 171 to 237
     - 288 to 462
     - -131 to 8
     - 114 to 159

The shift models are written from the shift constraints with ``scan_en`` free, because the timer
passes no clock through a clock gate whose test enable is held at 1. A model written with
``scan_en`` held at 1 had arcs at only 22 of its 1,569 pins. From release 1.5 the shift constraints
themselves leave it free, and up to release 1.4 only the models did. Each shift model therefore holds every
arc of the functional model at its corner, equal to within 0.01 ps, and adds the setup and hold of
``scan_en`` at every scan flop and clock gate. Its figures at the scan ports follow.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Corner
     - ``scan_in`` setup (ps)
     - ``scan_in`` hold (ps)
     - ``scan_en`` setup (ps)
     - ``scan_en`` hold (ps)
     - ``scan_out`` clock to output (ps)
   * - SS
     - -188 to -78
     - 121 to 236
     - 360 to 407
     - -8 to 18
     - 560 to 663
   * - TT
     - -153 to -85
     - 115 to 186
     - 295 to 304
     - -3 to 2
     - 411 to 484
   * - FF
     - -131 to -91
     - 114 to 159
     - 241 to 249
     - 3 to 3
     - 327 to 394

At the top, ``scan_en`` must be left free where the shift model times it, since the arcs of a pin
held constant are not timed.

What the views leave out
========================

* The kit's SRAMs have a typical view only, which all three corners use. Every path through an SRAM,
  among them the fingerprint read-compare and the buffer reads, is therefore an estimate at SS and
  FF. Sign-off gives the SRAMs twice the OCV derate for that reason. No port arc passes through an
  SRAM, because every port path starts or ends at a register next to its pin.
* The models carry no OCV derate. A model at FF written with every derate at 1.0 came out
  identical, so the top applies its own derate to the block's arcs.
* The functional models hold ``scan_en`` at 0 and have no arc at it. The shift models do not tell
  shift paths from capture paths, because ``scan_en`` is free in them.
* The port hold figures and the mean clock arrival are timed without a driving cell, as the models
  are, and a driver at the top adds its own delay on the way to each pin.
* The models have no power data, and list VDD and VSS as plain pins without arcs.
* The SPEF is from the flow's single-corner extraction, not from sign-off's. All three models use it.
* The abstract gives no antenna figures for the block's pins.
* The block's own hold margin at FF is 5.1 ps at sign-off (run release-2). Flat timing at the top,
  which sees the block's tree with the top's own wiring, can read hold inside the block a few ps
  worse than the block alone, and the models cannot show that.
