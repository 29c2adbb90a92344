===============================
Salvadora-DWB integration notes
===============================

Salvadora-DWB is handed to chip integration as one flat hard block, ``dwb``, with one clock, one
synchronous reset and no supply domain of its own. Its function, floorplan and clocking are given in
the Salvadora-DWB plan, and what is seen at its ports in the Salvadora-DWB interface.

The views are taken from the routed layout that passed sign-off in run signoff-4, which
``make signoff`` rebuilds byte for byte from a clean checkout, and the figures below are from it.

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
   * - ``dwb_SS.lib``, ``dwb_TT.lib``, ``dwb_FF.lib``
     - Timing models of functional mode by ``write_timing_model``, one corner per session, from the
       functional constraints without their driving cells

A model is written with one corner loaded, because with several the fast model takes the slow
clock-to-output and hides hold misses at the top. The driving cells are left out because the model
would count the clock port's driver into every arc, and the top drives the ports with its own cells.

Outline and pins
================

The outline is an L of 354.132 um by 204.120 um with a notch of 118.044 um by 102.060 um at the
northeast corner (Salvadora-DWB plan, Floorplan). The notch's inner corner lies at (236.088 um,
102.060 um). The abstract's ``SIZE`` is the bounding box, since LEF has no shape for an L and the
kit's technology file has no overlap layer. The notch carries no obstruction on any layer, so the
mapping engine can be placed and routed there once the top allows it inside the block's box.

Signal pins are 0.084 um deep on the outer edges and 0.3 um deep on the notch edges. The order of the
ports along each edge is kept in ``flow/pin_order.txt``.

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
taken at 3 mW, the block drops 0.48% on VDD and 0.45% on VSS while it draws 170.7 mW in the workload
at TT. The chip's grid may therefore drop at most 2.5% of the supply on each rail up to the block's
M9 pins.

Clock and reset
===============

``clk`` enters on the west edge on M4 and drives one tree inside the block, with no clock output and
no other clock domain. The models give its insertion delay as clock tree paths, and sign-off
measured a clock latency of 353 ps at SS, 264 ps at TT and 214 ps at FF. Every port budget counts
from the mean clock arrival at the block's registers, so the top's tree should reach ``clk`` earlier
than its own registers by about that latency.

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
   * - 0 to 14
     - 1,550
     - As shifted in
   * - 15
     - 1,535
     - Inverted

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

The minimum input and output delays are 0 ps in both modes, so hold at the ports is judged against
the same mean clock arrival. The period is 1,000 ps in functional mode and 10,000 ps in shift, with
30 ps of setup and 10 ps of hold uncertainty in both.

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
     - 315 to 382
     - 507 to 805
     - -189 to 108
     - 157 to 239
   * - TT
     - 235 to 287
     - 366 to 571
     - -154 to 55
     - 133 to 188
   * - FF
     - 188 to 237
     - 285 to 447
     - -133 to 22
     - 122 to 161

What the views leave out
========================

* The kit's SRAMs have a typical view only, which all three corners use. Every path through an SRAM,
  among them the fingerprint read-compare and the buffer reads, is therefore an estimate at SS and
  FF. Sign-off gives the SRAMs twice the OCV derate for that reason. No port arc passes through an
  SRAM, because every port path starts or ends at a register next to its pin.
* The models carry no OCV derate. A model at FF written with every derate at 1.0 came out
  identical, so the top applies its own derate to the block's arcs.
* The models are of functional mode. ``scan_en`` is held at 0 there and has no arc, so scan shift at
  the top is timed with the netlist, the SPEF and ``dwb_shift.sdc``.
* The models have no power data, and list VDD and VSS as plain pins without arcs.
* The SPEF is from the flow's single-corner extraction, not from sign-off's. All three models use it.
* The abstract gives no antenna figures for the block's pins.
* The block's own hold margin at FF is 3.0 ps at sign-off. Flat timing at the top that sees the
  block's tree differently can show hold misses inside the block that the models cannot.
