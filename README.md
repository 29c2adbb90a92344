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

The block is **not signed off**. The figures below come from commit `23ddf7a` (route-2 in
runs/README.rst) unless the row names another run. Open items are listed in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS | >= 0 ps | +55.6 ps (flow's report) | route-2 |
| Hold slack, func, FF | >= 0 ps | +5.2 ps (flow's report) | route-2 |
| Setup uncertainty, hold uncertainty | 30 ps, 10 ps | in the SDC of both modes | |
| Port budgets ingest, drain, mapping engine | 500, 400, 350 ps | in the SDC, through the mean clock arrival | |
| Descriptor latency, every bank | <= 12 cycles | 10 cycles in every bank | bench, `+test=latency` |
| Ingest rate, both ports | >= 1,995 beats per 1,000 cycles | 2,000 | bench, `+test=workload` |
| Invalidations spread over banks | 1 per cycle | 1,000 per 1,000 cycles | bench, `+test=invalidate` |
| Utilization at the start | 53% of the L less macros, halos and notch | 53.0% | place-1 |
| SLVT share | <= 32% of cells | 1.2% in synthesis, 7.0% placed | route-2, place-1 |
| Static IR drop per rail | <= 3% | not measured by sign-off yet | |
| Signal routing | M1 to M7, M8 and M9 power | M2 to M7 signals, mesh on M7 to M9 | route-2 |
| Router DRC markers | 0 | 0 | route-2 |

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
