# Salvadora-DWB

Salvadora-DWB is the inline deduplicating write buffer of an all-flash array controller, built as one
flat ASAP7 block (`dwb`) at 1.0 GHz at the slow corner. Two AXI4-Stream ingest ports take 4 KB blocks
from the host DMA at one 256-bit beat per cycle each. Every block is staged in a 32 KB buffer while a
CRC-64 fingerprint is folded in, and the fingerprint is looked up in a 4,096-entry, two-way table in
eight banks. A miss inserts the fingerprint and the block drains to the flash back end on one of two
drain ports. A hit frees the block's slot and sends the mapping engine a candidate reference. The
block has 24 SRAM macros and about 68,000 standard cells from synthesis.

![Routed layout](doc/layout.png)

The picture shows run route-2 and is made by `make doc/layout.png` from the routed layout. The notch
at the northeast corner is left to the mapping engine.

The specification is [doc/plan.rst](doc/plan.rst) (units, pipeline, floorplan, clocking, budgets) and
[doc/interface.rst](doc/interface.rst) (ports, registers, order rules). The review of the plan and the
tests that cover each finding are in [doc/design_review.rst](doc/design_review.rst), and the flow's
runs in [runs/README.rst](runs/README.rst).

## Status

The block is **not signed off**. The whole sign-off ran once, on commit `23ddf7a` (run signoff-1 in
runs/README.rst), and passed 20 checks, among them slack in both modes at every corner, DRC and LVS.
The checks that failed there were mended and run again: power, IR drop, routing, slack, electrical and
clocks on commit `704837c` (signoff-2), and the bench, coverage and mutants on commit `b333bb6`. The
gate-level runs and the record check have not been run again since. On the last layout (route-3,
commit `b333bb6`, a resized outline) sign-off's slack, electrical, clocks and routing checks passed
(setup +52.2 ps at SS, hold +3.0 ps at FF); the other checks were not run on it. Items still open stand in
`signoff/pending`. The figures below name their run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS, extracted | >= 0 ps | +60.6 ps | signoff-2 |
| Hold slack, every mode and corner, extracted | >= 0 ps | +2.2 ps | signoff-2 |
| Setup and hold uncertainty | 30 ps, 10 ps | in the SDC of both modes, held by sign-off's sdc check | signoff-1 |
| Port budgets ingest, drain, mapping engine | 500, 400, 350 ps | in the SDC through the mean clock arrival, held by sign-off's sdc check | signoff-1 |
| Descriptor latency, every bank | <= 12 cycles | 10 cycles in each of the 8 banks | bench `latency`, b333bb6 |
| Ingest rate, both ports | >= 1,995 beats per 1,000 cycles | 2,000 | bench `workload`, b333bb6 |
| Invalidations spread over banks, to one bank | 1 and 0.5 per cycle | 1,000 and 499 per 1,000 cycles | bench `invalidate`, b333bb6 |
| Utilization at the start | 53% of the L less macros, halos and notch | 53% (check within one point) | route-3 |
| SLVT share | <= 32% of cells | 1.2% in synthesis, 7.0% placed | route-2, place-1 |
| Static IR drop per rail, SRAMs at 3 mW | <= 3% | 0.48% VDD, 0.46% VSS, fed at the block's M9 pins | signoff-2 |
| Signal routing | M1 to M7, M8 and M9 power | signals on M2 to M7, no routing violation | signoff-2 |
| DRC, LVS | no error beyond a stock block's | pass, SRAMs as black boxes | signoff-1 |
| Clock tree | sign-off's clocks check | passed; at SS 37.7 ps of skew and 363 ps of mean insertion delay (route-2) | signoff-2 |
| Power of the workload, TT | (recorded) | 171.3 mW | signoff-2 |

The read-compare slack of each fingerprint bank (requirement 8) is not yet reported by a script of the
project's own. The bench prints each bank's lookup latency (`FIGURE bank<k>_latency_cycles`).
The scan shift simulation through every chain has not been written.

## Building

`make ci` is the test command, and `.ci/run` runs it. It runs the sign-off command's `lock`, `design`,
`bench` and `mutants` checks, synthesis and the layout flow through placement, the equivalence check
of the placed netlist against the RTL, sign-off's early run on the placed layout, the layout checks
and the failing cases of the project's own checks. `make signoff` rebuilds every result from a clean
checkout to a routed GDS and runs the whole sign-off. `make model` runs the protocol models, outside
CI.

The project needs the installed sign-off command `signoff`, OpenROAD, KLayout, Verilator and the ASAP7
platform in `$FLOW_HOME`, besides the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.
