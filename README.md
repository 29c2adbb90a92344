# Salvadora-DWB

Salvadora-DWB is the inline deduplicating write buffer of an all-flash array controller, built as one
flat ASAP7 block (`dwb`) at 1.0 GHz at the slow corner. Two AXI4-Stream ingest ports take 4 KB blocks
from the host DMA at one 256-bit beat per cycle each. Every block is staged in a 32 KB buffer while a
CRC-64 fingerprint is folded in, and the fingerprint is looked up in a 4,096-entry, two-way table in
eight banks. A miss inserts the fingerprint and the block drains to the flash back end on one of two
drain ports. A hit frees the block's slot and sends the mapping engine a candidate reference. The
block has 24 SRAM macros and about 68,000 standard cells from synthesis.

![Routed layout](doc/layout.png)

The picture shows run route-3, made by `make doc/layout.png` from the routed layout, with the 24 SRAMs
and the clock tree's wires. Signal and supply wires are hidden. The notch at the northeast corner is
left to the mapping engine.

The specification is [doc/plan.rst](doc/plan.rst) (units, pipeline, floorplan, clocking, budgets) and
[doc/interface.rst](doc/interface.rst) (ports, registers, order rules). The review of the plan and the
tests that cover each finding are in [doc/design_review.rst](doc/design_review.rst), the hand-off
views that `make handoff` writes for chip integration in [doc/integration.rst](doc/integration.rst),
and the flow's runs in [runs/README.rst](runs/README.rst).

## Status

The block is signed off. `make signoff` on a clean checkout of commit `2bf2e6f` gave **SIGNOFF
PASS** (run signoff-4 in runs/README.rst), with every one of the project's own checks passing, and
its figures are recorded in `runs/signoff.csv`. On commit `4be4343`, which adds the hand-off views
for chip integration, `make signoff` passed again with the record check holding every figure
(signoff-5). The layout is the same in both. The figures below come from signoff-4.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS, extracted | >= 0 ps | +52.2 ps (TT +182, FF +253) | signoff-4 |
| Hold slack, every mode and corner, extracted | >= 0 ps | +3.0 ps at FF, +21.4 ps at SS | signoff-4 |
| Setup and hold uncertainty | 30 ps, 10 ps | in the SDC of both modes, held by sign-off's sdc check | signoff-4 |
| Port budgets ingest, drain, mapping engine | 500, 400, 350 ps | in the SDC through the mean clock arrival, held by sign-off's sdc check | signoff-4 |
| Port register skew | <= 50 ps | 14.1 ps at SS | signoff-4 |
| Descriptor latency, every bank | <= 12 cycles | 10 cycles in each of the 8 banks | signoff-4 bench |
| Ingest rate, both ports | >= 1,995 beats per 1,000 cycles | 2,000 | signoff-4 bench |
| Invalidations spread over banks, to one bank | 1 and 0.5 per cycle | 1,000 and 499 per 1,000 cycles | signoff-4 bench |
| Read-compare slack of each fingerprint bank, SS | >= 0 ps, reported with bank latency | 130.0 ps (bank 6) to 265.3 ps, 10 cycles each | bank report, signoff-4 |
| Utilization at the start | 53% of the L less macros, halos and notch | 53% (check within one point), 60.3% routed | signoff-4 |
| SLVT share | <= 32% of cells | 1.6% of the routed logic cells | signoff-4 |
| Static IR drop per rail, SRAMs at 3 mW | <= 3% | 0.48% VDD, 0.45% VSS, fed at the block's M9 pins | signoff-4 |
| Signal routing | M1 to M7, M8 and M9 power | no net above M7, no routing violation | signoff-4 |
| DRC, LVS | no error beyond a stock block's | pass, SRAMs as black boxes | signoff-4 |
| Clock tree | sign-off's clocks check | passed, clock slew 33 ps at TT | signoff-4 |
| Line and branch coverage | >= 90% | 100% and 100% | signoff-4 |
| Mutants over all modules, control | >= 85%, >= 70% | 27 of 30 (90%), 19 of 20 | signoff-4 |
| Scan shift through every chain, routed netlist | every chain shifts | 16 chains, 24,785 flops, no mismatch | scan-shift, signoff-4 |
| Power of the workload, TT | (recorded) | 170.7 mW | signoff-4 |

Timing through the SRAMs rests on their typical-only views, so those paths' slack is an estimate,
and power and IR drop take each SRAM at 3 mW. The kit has no SRAM layout, so DRC and LVS take the
macros as black boxes, and sign-off's DRC deck ran on 152 of the die's 756 windows. IR drop is fed at
the block's own M9 pins, since the chip's bumps are not known here. Hold inside the block has 3.0 ps
to spare at FF, which the integration notes point out. Three mutants survive, for the reasons in
[tb/README.rst](tb/README.rst). Nothing stands in `signoff/pending`.

## Building

`make ci` is the test command, and `.ci/run` runs it. It runs the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks, the four-state run of the RTL, synthesis and the layout flow
through placement, the equivalence check of the placed netlist against the RTL, sign-off's early run
on the placed layout, the layout checks and the failing cases of the project's own checks.

`make signoff` rebuilds every result from a clean checkout to a routed GDS, runs the project's own
checks on it and then the whole sign-off. The own checks are the equivalence of the routed netlist,
the four-state runs of the RTL and the synthesized netlist, the scan shift simulation through every
chain (`make scan-shift`), the fingerprint banks' report (`make bank-report`) and utilization, SLVT
share and cell classes of the routed layout (`make check-final`), each with its failing cases.
`make model` runs the protocol models, outside CI.

The project needs the installed sign-off command `signoff`, OpenROAD, KLayout, Verilator and the ASAP7
platform in `$FLOW_HOME`, besides the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.
