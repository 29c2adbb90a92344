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

The block is **not signed off**. The last whole sign-off, run signoff-3 in runs/README.rst on the
layout of commit `b333bb6` (unchanged to `e17037a`), passed 27 checks: slack in both modes at every
corner, clocks, electrical, power, IR drop, routing, DRC, LVS, equivalence, the gate-level runs,
bench and coverage among them. The mutants were then 25 of 30 against a bar of 26, and the record
check lacked the bench's figures. The bench has since caught 27 of 30. The figures below name their
run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS, extracted | >= 0 ps | +52.2 ps (TT +182, FF +253) | signoff-3 |
| Hold slack, every mode and corner, extracted | >= 0 ps | +3.0 ps at FF, +21.4 ps at SS | signoff-3 |
| Setup and hold uncertainty | 30 ps, 10 ps | in the SDC of both modes, held by sign-off's sdc check | signoff-3 |
| Port budgets ingest, drain, mapping engine | 500, 400, 350 ps | in the SDC through the mean clock arrival, held by sign-off's sdc check | signoff-3 |
| Port register skew | <= 50 ps | 14.1 ps at SS | signoff-3 |
| Descriptor latency, every bank | <= 12 cycles | 10 cycles in each of the 8 banks | signoff-3 bench |
| Ingest rate, both ports | >= 1,995 beats per 1,000 cycles | 2,000 | signoff-3 bench |
| Invalidations spread over banks, to one bank | 1 and 0.5 per cycle | 1,000 and 499 per 1,000 cycles | signoff-3 bench |
| Read-compare slack of each fingerprint bank, SS | >= 0 ps, reported with bank latency | 130.0 ps (bank 6) to 265.3 ps, 10 cycles each | bank report on route-3 |
| Utilization at the start | 53% of the L less macros, halos and notch | 53% (check within one point), 60.3% routed | route-3 |
| SLVT share | <= 32% of cells | 1.6% of the routed logic cells | route-3 |
| Static IR drop per rail, SRAMs at 3 mW | <= 3% | 0.48% VDD, 0.45% VSS, fed at the block's M9 pins | signoff-3 |
| Signal routing | M1 to M7, M8 and M9 power | no net above M7, no routing violation | signoff-3 |
| DRC, LVS | no error beyond a stock block's | pass, SRAMs as black boxes | signoff-3 |
| Clock tree | sign-off's clocks check | passed, clock slew 33 ps at TT | signoff-3 |
| Line and branch coverage | >= 90% | 100% and 100% | signoff-3 |
| Mutants over all modules, control | >= 85%, >= 70% | 27 of 30 (90%), 19 of 20 | bench at `f09c5a6` |
| Scan shift through every chain, routed netlist | every chain shifts | 16 chains, 24,785 flops, no mismatch | scan-shift on route-3 |
| Power of the workload, TT | (recorded) | 170.7 mW | signoff-3 |

Timing through the SRAMs rests on their typical-only views, so those paths' slack is an estimate,
and power and IR drop take each SRAM at 3 mW.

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
