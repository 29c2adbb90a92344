# Salvadora-DWB

Salvadora-DWB is the inline deduplicating write buffer of an all-flash array controller, built as one
flat ASAP7 block (`dwb`) at 1.0 GHz at the slow corner, and in a second grade at 1.1 GHz. Two AXI4-Stream ingest ports take 4 KB blocks
from the host DMA at one 256-bit beat per cycle each. Every block is staged in a 32 KB buffer while a
CRC-64 fingerprint is folded in, and the fingerprint is looked up in a 4,096-entry, two-way table in
eight banks. A miss inserts the fingerprint and the block drains to the flash back end on one of two
drain ports. A hit frees the block's slot and sends the mapping engine a candidate reference. The
block has 24 SRAM macros and about 68,000 standard cells from synthesis.

![Routed layout](doc/layout.png)

The picture shows the layout of release 1.2, the 1.1 GHz grade (run grade-2), made by
`make doc/layout.png` from the grade's routed layout, with the 24 SRAMs and the clock tree's wires.
Signal and supply wires are hidden. The notch at the northeast corner is left to the mapping engine.

The specification is [doc/plan.rst](doc/plan.rst) (units, pipeline, floorplan, clocking, budgets) and
[doc/interface.rst](doc/interface.rst) (ports, registers, order rules). The review of the plan and the
tests that cover each finding are in [doc/design_review.rst](doc/design_review.rst), the hand-off
views that `make handoff` writes for chip integration in [doc/integration.rst](doc/integration.rst),
and the flow's runs in [runs/README.rst](runs/README.rst).

## Status

**Release 1.3, in progress.** The spare-cell base of the 1.1 GHz grade (`make spare-layout`,
74 clusters, 1,480 spare cells, 1.2% of the logic cell area) and the metal-only fix of the error
counter on it (`make metal1-layout`, seven spares, no cell added, removed, moved or resized, masks M1
to M7 and V1 to V6) are built, and their configurations `dwb-1100mhz-spare` and `dwb-1100mhz-metal1`
exist. Neither is signed off yet: sign-off of the base (run signoff-10) passed every check but the
record, which had no row for it, and sign-off of the first fix failed its rtl check on
`u_config.answer_data[1]`, which the second fix corrects. The release run of release 1.3 has not run.
Everything below is release 1.2's, whose figures and verdicts stand.

**Release 1.2.** The release run, release-3 in [runs/README.rst](runs/README.rst), ran on the build of
commit `7323ce9` and gave **SIGNOFF PASS** under the sign-off command's release bars (`--release`)
for all three configurations: `dwb` (release 1.0), `dwb-eco1` (release 1.1) and `dwb-1100mhz`
(release 1.2).
Release 1.2 is the 1.1 GHz grade of release 1.1: the same RTL, function and interface, synthesized
and laid out anew by the project's flow for a period of 909 ps at SS, in release 1.1's outline with
its pins and pin order, which sign-off's frozen check holds to release 1.1's final DEF. The two
grades of the design differ only in period and layout:

- Release 1.1, 1.0 GHz: the ECO on release 1.0's routed database that makes the four event counters
  writable (643 cells added, none of release 1.0's moved).
- Release 1.2, 1.1 GHz: a new layout of release 1.1's RTL, with release 1.1's floorplan, macro
  placement, pins, power grid and clock-tree plan. Its cells, clock tree, wiring, scan chains, timing
  models and hold figures at the ports are its own.

Releases 1.0 and 1.1 are still rebuilt byte for byte (DEF sha256 `a901ea09f62930be` and
`ca39eae0db754c53`) and signed off by the same `make signoff`, which builds release 1.0, the ECO and
the grade from a clean checkout, runs the project's own checks on all three layouts and the whole
sign-off of the three configurations, two at a time. Run signoff-9, `make signoff` with `--record`
for the grade, built all three layouts from an empty folder in a clean clone of `5c3794e`, and every
own check passed there on all three layouts, among them the hand-off views of every release written
and read back. It gave SIGNOFF PASS for `dwb` and `dwb-1100mhz` and recorded the grade's figures,
while the kernel stopped the run of `dwb-eco1` when three sign-offs side by side ran out of memory.
The clone was then moved to `7323ce9`, which adds the leakage and clock-slew checks, a shared table
writer and the record. No stage ran again, the own checks were run again there on all three layouts
and passed, and the three sign-offs ran with `--release`, two at a time. This commit changes only
documents and records against `7323ce9`.

The signed-off layouts are flat blocks in the frozen L outline of 354.132 um by 204.120 um with its
northeast notch, with every mode (functional, scan shift) timed at SS, TT and FF on extracted
parasitics. The views for chip integration are the GDS, the scan-inserted routed netlist, its SPEF,
the constraints of both modes, a LEF abstract, timing models of functional mode and of scan shift at
SS, TT and FF, and the pin table in pin order. [doc/integration.rst](doc/integration.rst) gives what
they cover, what each release changes and what the top owes the block.

The figures of both grades, from sign-off of `dwb-1100mhz` and `dwb-eco1`:

| Target | Limit | Release 1.2, 1.1 GHz | Release 1.1, 1.0 GHz | Run |
|---|---|---|---|---|
| Period, func, SS | 1.1 GHz grade: <= 909 ps (goal) | 909 ps | 1,000 ps | release-3 |
| Setup slack, func, extracted | >= 0 ps | +20.6 ps at SS (TT +137, FF +185) | +48.7 ps at SS (TT +181, FF +252) | release-3, release-2 |
| Hold slack, every mode and corner, extracted | >= 0 ps | +8.1 ps at FF, +30.9 ps at SS, +19.9 ps at TT | +5.1 ps at FF, +28.0 ps at SS, +16.9 ps at TT | release-3, release-2 |
| Setup and hold uncertainty | 30 ps, 10 ps | in the SDC of both modes | same | sign-off's sdc check |
| Port budgets ingest, drain, mapping engine | 500, 400, 350 ps | in the SDC through the mean clock arrival | same | sign-off's sdc check |
| Worst path, SS | (recorded) | `ing1_tdata[249]` into `u_ingest_1`, +20.6 ps | `ing1_tlast` into `u_ingest_1`, +48.7 ps | release-3, release-2 |
| Port register skew | <= 50 ps | 19.0 ps at SS | 13.0 ps at SS | release-3, release-2 |
| Descriptor latency, every bank | <= 12 cycles | 10 cycles in each of the 8 banks | same | release-3 bench |
| Ingest rate, both ports | >= 1,995 beats per 1,000 cycles | 2,000 | 2,000 | release-3 bench |
| Read-compare slack of each fingerprint bank, SS | >= 0 ps, with bank latency | 81.0 ps (bank 1) to 183.9 ps at 909 ps | 145.7 ps (bank 3) to 284.5 ps at 1,000 ps | bank report |
| Clock-pin slew, every corner and mode | <= 60 ps | 42.0 ps at SS, 30.5 at TT, 26.5 at FF | 48.8 ps at SS, 34.7 at TT, 30.7 at FF | clock-slew |
| Outline, pins, pin order | release 1.1's (frozen) | equal | the frozen L, 72,285.4 um2 | release-3 |
| SLVT share | <= 32% of cells | 3.0% of the routed logic cells | 1.7% | check-final |
| Utilization | 53% of the L less macros at the start | 53% at the start, 60.3% routed | 53%, 59.5% routed | check-final |
| Static IR drop per rail, SRAMs at 3 mW | <= 3% | 0.50% VDD, 0.47% VSS, fed at the M9 pins | 0.48% VDD, 0.45% VSS, fed at the M9 pins | release-3, release-2 |
| Signal routing | M1 to M7, M8 and M9 power | no net above M7, no routing violation | same | release-3, release-2 |
| DRC, LVS | no error beyond a stock block's | pass, SRAMs as black boxes | same | release-3, release-2 |
| Line and branch coverage | >= 90% | 100% and 100% | same | release-3 |
| Mutants over all modules, control | >= 85%, >= 70% | 28 of 30 (93%), 20 of 20 | 28 of 30 (93%), 20 of 20 | release-3, release-2 |
| Scan shift through every chain, routed netlist | every chain shifts | 16 chains, 24,786 flops, no mismatch | same | scan-shift |
| Power of the workload, TT | (recorded) | 180.3 mW | 170.3 mW | release-3, release-2 |
| Leakage of the standard cells, SS | (recorded) | 0.370 mW | 0.310 mW | leakage-report |
| Hold cells | (recorded) | 7,102 | 4,759 | hold-report |
| Cells | (recorded) | 68,118 from synthesis, 88,163 logic cells routed | 68,573, 85,837 | release-3, release-2 |

Figures whose run column names an own check (bank report, clock-slew, check-final, leakage-report,
hold-report, scan-shift) come from that check on the build of release-3 at `7323ce9`, the grade's
on its layout and release 1.1's on the ECO's.

Release 1.0's figures, from sign-off of `dwb` in the same run, are those of its own release run,
release-1: setup +49.3 ps at SS, hold +5.1 ps at FF, 85,590 logic cells, mutants 27 of 30 and 19 of
20. [runs/README.rst](runs/README.rst) gives all three, and the runs that closed the grade
(grade-0 to grade-2) with the worst paths by class before and after.

### What stays open or rests on an estimate

- Paths through the SRAMs rest on the kit's typical-only SRAM views, which every corner takes with
  twice the derate, so their slack, among them the read-compare paths, is an estimate. Power and IR
  drop take each SRAM at 3 mW for the same reason, and the SRAMs' leakage comes from the typical
  view at every corner. The kit has no other SRAM view.
- The kit has no SRAM layout, so DRC and LVS take the SRAMs as black boxes at their LEF pins, and
  sign-off's DRC deck ran on 152 of the die's 756 windows, as the command draws them.
- IR drop is fed at the block's own M9 pins, because the chip's bumps are not known here. The top's
  drop adds to the block's.
- LEF cannot draw an L, so the abstract's SIZE is the bounding box, with the notch left free of
  obstructions for the mapping engine.
- The timing models carry no OCV derate and no power data, and list VDD and VSS as plain pins. The
  shift models leave `scan_en` free, so they do not tell shift paths from capture paths.
- Two mutants that sign-off draws survive its mutants check on the patched RTL of releases 1.1 and
  1.2, both over all modules: the staging busy flag on a slot release and a buffer SRAM's select held
  high. Sign-off set aside a third in control logic. Its bench may not reach inside the design, and
  the internal bench on the RTL catches each of them in CI (`make bench-cases`), as
  [tb/README.rst](tb/README.rst) says. Release 1.0's own run keeps its four survivors, each caught by
  the internal bench.
- Hold at FF has 8.1 ps to spare in the grade and 5.1 ps in releases 1.0 and 1.1. The integration
  notes say what the top's flat timing must allow.
- The grade pads hold with 7,102 cells against release 1.1's 4,759, more in the input ports, SRAM
  inputs, scan links and short register paths. Why each class grew was not analysed.
- The grade's first layout held a fault of the flow's scan reorder, which gave three functional gates
  the new end of a scan chain where a buffer served both (run signoff-8). The reorder was corrected,
  and releases 1.0 and 1.1 build the same layouts as before, but the project's own equivalence check
  of the routed netlist had found no verdict on the faulty netlist within 9 minutes.
- Setup at SS reads 48.7 ps in release 1.1 against 49.3 ps in release 1.0 on the same path
  (`ing1_tlast` into `u_ingest_1`), which the ECO did not change. The cause of the 0.6 ps was not
  analysed.
- Of release 1.1's 4,759 hold cells, 2,934 pad paths from the input ports, whose minimum delay of 0
  the specification fixes (run route-4). The grade has 3,624 of them.

Nothing stands in `signoff/pending` or `tb/pending`.

## Building

`make ci` is the test command, and `.ci/run` runs it. It runs the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks, the four-state run of the RTL, the internal bench and the
faulty RTL cases that it must catch, the ECO's bench through sign-off and its internal bench on the
patched copy, synthesis and the layout flow through placement, the equivalence check of the placed
netlist against the RTL, sign-off's early run on the placed layout, the layout checks and the failing
cases of the project's own checks. For the 1.1 GHz grade it runs the same flow through placement with
the constraint, floorplan and scan checks and their failing cases, the equivalence check of the placed
netlist, sign-off's early run on the placed layout and the grade's bench through sign-off
(`make grade-ci`). For release 1.3 it runs the spare base's flow through placement with the spare
check and its failing case, the placed checks, the equivalence check of its placed netlist,
sign-off's early run on it and its bench through sign-off (`make spare-ci`), and the fix's bench
through sign-off with the internal bench and the faulty RTL cases of the twice-patched copy, among
them the nine variants of the new bit (`make metal1-ci`).

The steps run in four lanes side by side, each on cores of its own, and a lane's steps run one
after another. One lane holds sign-off's checks of the RTL, the four-state run, the internal bench
and the fix's bench, one release 1.0's flow and its checks, one the ECO's bench and then the grade,
and one the spare base. Each step's output is printed whole when the step ends. On a clean clone
with an empty home folder, CI passed its 12 steps in 18 minutes 38 seconds on `c9876cb`, whose CI
steps are those of this release, beside a sign-off run, an equivalence run and the own checks of the
spare base on the same machine; the spare base's lane took the longest, 18 minutes 18 seconds.

`make signoff` rebuilds every result of release 1.0 from a clean checkout to a routed GDS and runs the
project's own checks on it. The own checks are the equivalence of the routed netlist, the four-state
runs of the RTL and the synthesized netlist, the internal bench, the scan shift simulation through every
chain (`make scan-shift`), the fingerprint banks' report (`make bank-report`), the worst paths by class
at SS and FF (`make path-classes`), the leakage at SS (`make leakage-report`), the clock-pin slew at
every corner and mode (`make clock-slew`), the hold cells by cause (`make hold-report`), utilization,
SLVT share and cell classes of the routed layout (`make check-final`) and the hand-off views
(`make handoff`, `make handoff-check`), each with its failing cases. The same checks run on the ECO
of release 1.1 (`make eco-checks`), on the grade of release 1.2 with the floorplan and scan checks of
its placed layout (`make grade-checks`) and release 1.1's layout timed at the grade's period (`make
grade-before`), on release 1.3's spare base with the spare check (`make spare-checks`), and on the
fix with the spare check and without the equivalence of its routed netlist, which the team's checker
cannot decide (`make metal1-checks`, see below). After release 1.0's layout, two lanes run these
checks side by side: release 1.0's, the base's and the fix's in one, the ECO's, the grade's and
grade-before in the other. Each configuration's sign-off starts as soon as its own checks have
passed, one at a time while the lanes run and two at a time after, on six threads each, since a
sign-off holds 15 to 20 GB at its peak and three at once ran out of the machine's 47 GB. The five
configurations are `signoff/dwb.toml`, `signoff/dwb_eco1.toml`, `signoff/dwb_1100mhz.toml`,
`signoff/dwb_1100mhz_spare.toml` and `signoff/dwb_1100mhz_metal1.toml`, and it fails if any fails.
`make signoff-dwb`, `make signoff-dwb-eco1`, `make signoff-dwb-1100mhz`,
`make signoff-dwb-1100mhz-spare` or `make signoff-dwb-1100mhz-metal1` runs one alone. `make model`
runs the protocol models, outside CI.

The ECO leaves the RTL and scripts of release 1.0 as they are, so `make` still builds its database
byte for byte. Every RTL, model and test change of the ECO is one patch, `eco/counters.patch`, which
`make eco-source` applies to a copy of the project in `build/eco/src` and which must apply exactly.
The copy is synthesized into `build/eco/build/synth/dwb.synth.v`, and `eco/layout.tcl` makes the ECO
layout in `build/eco/layout` from release 1.0's routed database (`make eco-layout`).

The grade runs make in the same patched copy with `PERIOD_PS=909`, which the functional constraints
read as the clock's period (1,000 ps when it is unset), and with its results in `build/grade`:
`make grade-synth`, `make grade-layout` and `make grade-checks`. `build/grade/design.json` gives
sign-off the grade's period, so its bench and gate-level runs clock at 909 ps too.

Release 1.3's spare base has a patched copy of its own in `build/spare/src`, laid out with the
grade's period and `SPARE_SCRIPT=flow/spares.tcl` into `build/spare` (`make spare-layout`). The fix's
RTL, model and test changes are a second patch, `eco/config_errors.patch`, which `make
metal1-source` applies after `eco/counters.patch` to a copy in `build/metal1/src`. The copy is
synthesized at 909 ps, which sign-off's equivalence compares the fix with, and `eco/metal1.tcl` makes
the fixed layout in `build/metal1/layout` from the base's routed database (`make metal1-layout`).
`make metal1-eqcheck` runs the team's equivalence checker on the fix alone. `make hold-origin`
reports the hold check of one port path with both clock paths at FF and SS.

The project needs the installed sign-off command `signoff`, OpenROAD, KLayout, Verilator and the ASAP7
platform in `$FLOW_HOME`, besides the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.
