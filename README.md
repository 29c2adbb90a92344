# Salvadora-DWB

Salvadora-DWB is the inline deduplicating write buffer of an all-flash array controller, built as one
flat ASAP7 block (`dwb`) at 1.0 GHz at the slow corner. Two AXI4-Stream ingest ports take 4 KB blocks
from the host DMA at one 256-bit beat per cycle each. Every block is staged in a 32 KB buffer while a
CRC-64 fingerprint is folded in, and the fingerprint is looked up in a 4,096-entry, two-way table in
eight banks. A miss inserts the fingerprint and the block drains to the flash back end on one of two
drain ports. A hit frees the block's slot and sends the mapping engine a candidate reference. The
block has 24 SRAM macros and about 68,000 standard cells from synthesis.

![Routed layout](doc/layout.png)

The picture shows the layout of release 1.1, the ECO on release 1.0's layout (run route-4), made by
`make doc/layout.png` from the ECO's routed layout, with the 24 SRAMs and the clock tree's wires.
Signal and supply wires are hidden. The notch at the northeast corner is left to the mapping engine.

The specification is [doc/plan.rst](doc/plan.rst) (units, pipeline, floorplan, clocking, budgets) and
[doc/interface.rst](doc/interface.rst) (ports, registers, order rules). The review of the plan and the
tests that cover each finding are in [doc/design_review.rst](doc/design_review.rst), the hand-off
views that `make handoff` writes for chip integration in [doc/integration.rst](doc/integration.rst),
and the flow's runs in [runs/README.rst](runs/README.rst).

## Status

**Release 1.1.** The release run, release-2 in [runs/README.rst](runs/README.rst), built commit
`228a368` and gave **SIGNOFF PASS** under the sign-off command's release bars (`--release`) for both
configurations: `dwb`, release 1.0, and `dwb-eco1`, release 1.1. Release 1.1 makes the four event
counters writable (addresses 0x02 to 0x05) as a functional ECO on release 1.0's routed database. The
ECO synthesizes the patched RTL, gives the 198 registers whose next state the patch changes their
new cones, adds one scan flop, removes the 396 gates left dead, places the 643 new cells with every
cell of release 1.0 locked, repairs and routes only the changed nets and fills. It moved no cell of
release 1.0 and kept its ports, pins, outline and clock tree, which gained only the new flop as a
sink. Release 1.0 is still rebuilt byte for
byte and signed off by the same `make signoff`, which builds release 1.0, then the ECO, runs the
project's own checks on both layouts and the whole sign-off of both configurations side by side.
The release run ran in a clean clone that built every stage from an empty folder, and every one of
the project's own checks passed on both layouts in it. The ECO's figures were recorded by run
signoff-7 on the same build, and the hand-off views of both releases were written and read back
there (`make handoff`, `make eco-checks`). This commit changes only documents, records and the make
rule of the README's picture against `228a368`, so `make signoff` rebuilds both releases from it.

The signed-off layout is the flat block in the frozen L outline of 354.132 um by 204.120 um with its
northeast notch, with every mode (functional, scan shift) timed at SS, TT and FF on extracted
parasitics. The views for chip integration are the GDS, the scan-inserted routed netlist, its SPEF,
the constraints of both modes, a LEF abstract, timing models of functional mode and of scan shift at
SS, TT and FF, and the pin table in pin order. [doc/integration.rst](doc/integration.rst) gives what
they cover, what changed in release 1.1 and what the top owes the block.

Release 1.1's figures, from sign-off of `dwb-eco1`:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS, extracted | >= 0 ps | +48.7 ps (TT +181, FF +252) | release-2 |
| Hold slack, every mode and corner, extracted | >= 0 ps | +5.1 ps at FF, +28.0 ps at SS, +16.9 ps at TT | release-2 |
| Setup and hold uncertainty | 30 ps, 10 ps | in the SDC of both modes, held by sign-off's sdc check | release-2 |
| Port budgets ingest, drain, mapping engine | 500, 400, 350 ps | in the SDC through the mean clock arrival, held by sign-off's sdc check | release-2 |
| Port register skew | <= 50 ps | 13.0 ps at SS | release-2 |
| Descriptor latency, every bank | <= 12 cycles | 10 cycles in each of the 8 banks | release-2 bench |
| Ingest rate, both ports | >= 1,995 beats per 1,000 cycles | 2,000 | release-2 bench |
| Invalidations spread over banks, to one bank | 1 and 0.5 per cycle | 1,000 and 499 per 1,000 cycles | release-2 bench |
| Read-compare slack of each fingerprint bank, SS | >= 0 ps, reported with bank latency | 145.7 ps (bank 3) to 284.5 ps, 10 cycles each | bank report, release-2 |
| Outline | the frozen L, <= 72,286 um2 | 72,285.4 um2 | release-2 |
| Utilization at the start | 53% of the L less macros, halos and notch | 53% (release 1.0's floorplan), 59.5% routed | release-2 |
| SLVT share | <= 32% of cells | 1.7% of the routed logic cells | release-2 |
| Static IR drop per rail, SRAMs at 3 mW | <= 3% | 0.48% VDD, 0.45% VSS, fed at the block's M9 pins | release-2 |
| Signal routing | M1 to M7, M8 and M9 power | no net above M7, no routing violation | release-2 |
| DRC, LVS | no error beyond a stock block's | pass, SRAMs as black boxes | release-2 |
| Clock tree | sign-off's clocks check | passed, clock slew 33.8 ps at TT | release-2 |
| Line and branch coverage | >= 90% | 100% and 100% | release-2 |
| Mutants over all modules, control | >= 85%, >= 70% | 28 of 30 (93%), 20 of 20 | release-2 |
| Scan shift through every chain, routed netlist | every chain shifts | 16 chains, 24,786 flops, no mismatch | scan-shift, release-2 |
| ECO: cells of release 1.0 moved | 0 (goal of `dwb-eco1`) | 0 | release-2 |
| ECO: cells added | <= 1,200, twice the estimate of 600 | 643 (396 removed, 0 resized, 1,445 nets rerouted) | release-2 |
| Power of the workload, TT | (recorded) | 170.3 mW | release-2 |
| Cells | (recorded) | 68,573 from synthesis of the patched RTL, 85,837 logic cells routed | release-2 |

Release 1.0's figures, from sign-off of `dwb` in the same run, are those of its own release run,
release-1: setup +49.3 ps at SS, hold +5.1 ps at FF, 85,590 logic cells, mutants 27 of 30 and 19 of
20. [runs/README.rst](runs/README.rst) gives both.

### What stays open or rests on an estimate

- Paths through the SRAMs rest on the kit's typical-only SRAM views, which every corner takes with
  twice the derate, so their slack, among them the read-compare paths, is an estimate. Power and IR
  drop take each SRAM at 3 mW for the same reason. The kit has no other SRAM view.
- The kit has no SRAM layout, so DRC and LVS take the SRAMs as black boxes at their LEF pins, and
  sign-off's DRC deck ran on 152 of the die's 756 windows, as the command draws them.
- IR drop is fed at the block's own M9 pins, because the chip's bumps are not known here. The top's
  drop adds to the block's.
- LEF cannot draw an L, so the abstract's SIZE is the bounding box, with the notch left free of
  obstructions for the mapping engine.
- The timing models carry no OCV derate and no power data, and list VDD and VSS as plain pins. The
  shift models leave `scan_en` free, so they do not tell shift paths from capture paths.
- On release 1.1 two mutants that sign-off draws survive its mutants check, both over all modules:
  the staging busy flag on a slot release and a buffer SRAM's select held high. Sign-off set aside a
  third in control logic, a table SRAM's write held high. Its bench may not reach inside the design,
  and the internal bench on the RTL catches each of them in CI (`make bench-cases`), as
  [tb/README.rst](tb/README.rst) says. Of release 1.0's four survivors, the counter's high half is
  now caught through the ports by the errors run, which writes each counter short of its carry.
  Release 1.0's own run keeps its four survivors, each caught by the internal bench.
- Hold at FF has 5.1 ps to spare in both releases. The integration notes say what the top's flat
  timing must allow.
- Setup at SS reads 48.7 ps in release 1.1 against 49.3 ps in release 1.0 on the same path
  (`ing1_tlast` into `u_ingest_1`), which the ECO did not change. The ECO rerouted 1,445 nets, and
  the cause of the 0.6 ps was not analysed.
- Of the 4,759 hold cells, 2,934 pad paths from the input ports, whose minimum delay of 0 the
  specification fixes (run route-4).

Nothing stands in `signoff/pending` or `tb/pending`.

## Building

`make ci` is the test command, and `.ci/run` runs it. It runs the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks, the four-state run of the RTL, the internal bench and the
faulty RTL cases that it must catch, the ECO's bench through sign-off and its internal bench on the
patched copy, synthesis and the layout flow through placement, the equivalence check of the placed
netlist against the RTL, sign-off's early run on the placed layout, the layout checks and the failing
cases of the project's own checks. For the 1.1 GHz grade it runs the same flow through placement with
the constraint and placement checks and their failing cases, the equivalence check of the placed
netlist, sign-off's early run on the placed layout and the grade's bench through sign-off
(`make grade-ci`).

The steps run in three lanes side by side, each on cores of its own, and a lane's steps run one
after another. One lane holds sign-off's checks of the RTL, the four-state run and the internal bench,
one release 1.0's flow and its checks, and one the ECO's bench and then the grade. Each step's output
is printed whole when the step ends. On a clean clone with an empty home folder, CI takes about
15 minutes.

`make signoff` rebuilds every result of release 1.0 from a clean checkout to a routed GDS and runs the
project's own checks on it. The own checks are the equivalence of the routed netlist, the four-state
runs of the RTL and the synthesized netlist, the internal bench, the scan shift simulation through every
chain (`make scan-shift`), the fingerprint banks' report (`make bank-report`), the worst paths by class
at SS and FF (`make path-classes`), the hold cells by cause (`make hold-report`), utilization, SLVT
share and cell classes of the routed layout (`make check-final`) and the hand-off views (`make handoff`,
`make handoff-check`), each with its failing cases. It then builds the ECO of release 1.1 and runs the
same checks on it (`make eco-checks`), and at last the whole sign-off of `signoff/dwb.toml` and
`signoff/dwb_eco1.toml` side by side, on six cores each. It fails if either fails, and
`make signoff-dwb` or `make signoff-dwb-eco1` runs one alone. `make model` runs the protocol models,
outside CI.

The ECO leaves the RTL and scripts of release 1.0 as they are, so `make` still builds its database
byte for byte. Every RTL, model and test change of the ECO is one patch, `eco/counters.patch`, which
`make eco-source` applies to a copy of the project in `build/eco/src` and which must apply exactly.
The copy is synthesized into `build/eco/build/synth/dwb.synth.v`, and `eco/layout.tcl` makes the ECO
layout in `build/eco/layout` from release 1.0's routed database (`make eco-layout`).

The project needs the installed sign-off command `signoff`, OpenROAD, KLayout, Verilator and the ASAP7
platform in `$FLOW_HOME`, besides the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.
