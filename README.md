# Salvadora-DWB

Salvadora-DWB is the inline deduplicating write buffer of an all-flash array controller, built as one
flat ASAP7 block (`dwb`) at 1.0 GHz at the slow corner, and in a second grade at 1.1 GHz, which
release 1.3 builds on a base with spare cells, release 1.4 lays out anew with its power and area
recovered, release 1.5 lays out again with three faults of its port behaviour repaired, and release
1.6 lays out again with the slot table's offers repaired. Two
AXI4-Stream ingest ports take 4 KB blocks from the host DMA at one 256-bit beat per cycle each. Every block is staged in a 32 KB buffer while a
CRC-64 fingerprint is folded in, and the fingerprint is looked up in a 4,096-entry, two-way table in
eight banks. A miss inserts the fingerprint and the block drains to the flash back end on one of two
drain ports. A hit frees the block's slot and sends the mapping engine a candidate reference. The
block has 24 SRAM macros and about 68,100 standard cells from synthesis.

![Routed layout](doc/layout.png)

The picture shows the layout of release 1.6 (run rev4-3, signed off in signoff-17), made by
`make doc/layout.png` from its routed layout, with the 24 SRAMs and the clock tree's wires. The spare clusters are too small to show at this scale.
Signal and supply wires are hidden. The notch at the northeast corner is left to the mapping engine.

The specification is [doc/plan.rst](doc/plan.rst) (units, pipeline, floorplan, clocking, budgets) and
[doc/interface.rst](doc/interface.rst) (ports, registers, order rules). The review of the plan and the
tests that cover each finding are in [doc/design_review.rst](doc/design_review.rst), the hand-off
views that `make handoff` writes for chip integration in [doc/integration.rst](doc/integration.rst),
and the flow's runs in [runs/README.rst](runs/README.rst).

## Status

**Release 1.6.** Release 1.6 is release 1.5's RTL with the slot table's offers repaired, laid out
anew by the second base's flow at 909 ps. Release 1.5 offered the only free slot to port 0 while
neither port waited, so a port 1 block that began with one slot free stalled four cycles. Release
1.6 offers a single free slot to both ports, and port 1 takes it only while port 0 has no block at
its head. A block that begins with a slot free is now taken at one beat per cycle on either port,
and the port served second of two waiting ports takes its beat at most six cycles after the release
of its slot (Salvadora-DWB interface, Data blocks). The repair is `eco/slot_offer_repair.patch`,
applied after release 1.5's patches, and `make rev4-checks` builds and checks it in `build/rev4`.
The clock tree's leaves aim at a slew of 45 ps, which brought the power back under the second base's
goal.

Sign-off of `dwb-1100mhz-rev4` (run signoff-17, `--record`, on the layout of rev4-3 built at commit
`fd77baa`) gave **SIGNOFF PASS** with 29 checks passed and every goal met, and the own checks
(`make rev4-checks`, the interface cases and their comparison) passed on the same layout (DEF sha256
`ce5e880ebb427b88`). The commits after `fd77baa` change the hold trim script, which rebuilds the same
DEF byte for byte, documents and records, and none changes the layout. No release run of all
configurations was made for release 1.6 (see below).

| Target | Limit or goal | Release 1.6 | Release 1.5 | Run |
|---|---|---|---|---|
| Period, func, SS | <= 909 ps (goal) | 909 ps | 909 ps | signoff-17 |
| Setup slack, func, extracted | >= 0 ps | +37.1 ps at SS (TT +140.1, FF +197.7) | +31.6 ps at SS (TT +152.0, FF +192.2) | signoff-17 |
| Hold slack, func and shift, every corner | >= 0 ps | +8.3 ps at FF, +33.7 at SS, +19.5 at TT, both modes | +4.6 ps at FF, +27.6 at SS, +13.0 at TT | signoff-17 |
| Setup slack, shift, SS | >= 0 ps | +5,145 ps | +5,160 ps | signoff-17 |
| Power of the workload, TT | <= 180.4 mW (goal) | 179.92 mW | 180.15 mW | signoff-17 |
| Logic cell area | <= 15,940 um2 (goal) | 15,713.2 um2, 86,389 logic cells | 15,736.8 um2, 86,749 cells | signoff-17 |
| Ingest rate, a block that begins with a slot free | 1 beat per cycle, either port | beat 2 at `R + d + 2` on both ports | port 1 at `R + d + 6` | interface-3 |
| Slot wait, port served second | <= 6 cycles (interface) | 6 cycles at most | 8 cycles | interface-3 |
| Hold cells | <= 5,600 (plan) | 4,522 (ports 2,467, SRAM inputs 854, scan links 920, short paths 236, other 45) | 4,479 | rev4-3 |
| Port register skew | <= 25 ps (plan), 45 ps (limit) | 22.5 ps; 19.5 ps at SS and 15.7 at FF in the flow's report | 22.2 ps | signoff-17, rev4-3 |
| Setup of the control units' register paths, SS | >= 30 ps (plan) | 56.6 ps (drain unit 1) to 108.4 ps | 66.5 ps to 103.6 ps | rev4-3 |
| Read-compare slack, worst bank, SS | >= 0 ps | 91.9 ps (bank 7) | 82.9 ps | rev4-3 |
| Static IR drop, SRAMs at 3 mW | <= 3% per rail | 0.50% VDD, 0.47% VSS | 0.50% | signoff-17 |
| Clock-pin slew, both modes | <= 60 ps | 46.4 ps at SS, 33.7 at TT, 28.1 at FF | 47.6, 35.8, 30.8 ps | rev4-3 |
| SLVT share | <= 32% | 2.6% of the routed cells | 2.4% | rev4-3 |
| Leakage of the standard cells, SS | (recorded) | 0.344 mW | 0.344 mW | rev4-3 |
| Mutants, coverage | >= 85% and 70%, 90% | 26 of 30, 18 of 20; 100% lines, 99.7% branches | same | signoff-17 |
| Interface cases | every case passes | 25 of 25 | 22 of 22 before the slot cases; misses 2 of the 3 | interface-3 |
| Outline, pins, pin order | release 1.4's (frozen) | equal | equal | signoff-17 |
| Equivalence, scan shift | proved, every chain | the team's equivalence checker on the placed and routed netlists, 16 chains of 24,945 flops | same, 24,944 flops | rev4-3 |

The own-check figures (run rev4-3) come from `make rev4-checks` on the layout that signoff-17
signed off. Release 1.5's column comes from signoff-15 and rev3-2. The worst hold at FF is now a scan
link in the buffer crossbar, at 8.3 ps against the 4.6 ps of release 1.5's port 1 input path.

**Release 1.5.** Release 1.5 is release 1.4's RTL with three faults of its port behaviour repaired,
laid out anew by the second base's flow at 909 ps. Port 0 now holds packets while two answers wait
at the descriptor port, port 1 takes no first beat after a write that sets `ENABLE` to 0 has taken
effect, and a drain port that still has beats to send is no longer given the next block while the
other port is idle (Salvadora-DWB interface, Configuration and Drain). The repair is
`eco/interface_repair.patch`, applied after the two locked patches, and `make rev3-checks` builds
and checks it in `build/rev3`. Sign-off's shift mode now leaves `scan_en` free, so it times every
flop behind a clock gate, every scan link and the `scan_en` network, which it had held constant.

Sign-off of `dwb-1100mhz-rev3` (run signoff-15, `--record`, on the layout of rev3-2 at commit
`c8b87b2`) gave **SIGNOFF PASS** with 29 checks passed and every goal met, and the own checks
(`make rev3-checks`, the interface cases and their comparison) passed on the same layout (DEF sha256
`a881b0dba6690866`). The commits after `c8b87b2` change the interface bench's cases, the hand-off
check, the make rules of `make signoff` and CI, documents and records, and none changes the layout.
No release run of all configurations was made for release 1.5.

The hold at FF falls by 2.6 ps, at an input path of ingest port 1, where the flow's extraction gave
10.1 ps and sign-off's gives 4.6 ps. The repair adds a two-bit count and its hold logic to port 0,
a flag to each entry of the descriptor unit's output buffer and a register for port 1's enable; the
layout's cell area and power stay within the second base's goals.

The shift mode with `scan_en` free was also timed on the layouts of the other configurations that
`make signoff` keeps, release 1.0, release 1.2, release 1.3's spare base and release 1.4 (sign-off's
timing group with `--record`, and the frozen check where its start moved, run retime-1). Every check
passed with the same setup and hold as in release-5, and the own checks of these layouts passed
again with this release's scripts. Release 1.1's ECO and release 1.3's metal fix are outside
`make signoff` from this release, since release 1.5 needs neither. Their scripts stay in the tree,
and at commit `abb45b6` `make signoff` builds and signs them off (release-5), with the shift mode
that held `scan_en` at 1.

**Release 1.4.** Release 1.4 is the product's second base: the twice-patched RTL of release 1.3
laid out anew at 909 ps with spares, with its power and area recovered at their causes (the plan's
section on power and area recovery). The release run, release-5 in [runs/README.rst](runs/README.rst),
was one uninterrupted `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit `6eb9aa9`.
It built all six layouts from an empty folder, ran the project's own checks on each, and gave
**SIGNOFF PASS** under the sign-off command's release bars for all six configurations: `dwb`
(release 1.0), `dwb-eco1` (release 1.1), `dwb-1100mhz` (release 1.2), `dwb-1100mhz-spare` and
`dwb-1100mhz-metal1` (release 1.3), and `dwb-1100mhz-rev2` (release 1.4). Its shift mode held
`scan_en` at 1. Against release 1.3, the power fell by 0.67 mW and the cell area by 293.8 um2
(runs signoff-14 and release-5; runs/README.rst, rev2-3, gives each lever's share).

**Release 1.3.** The release run, release-4 in [runs/README.rst](runs/README.rst), was one
uninterrupted `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit `6e1c819`. It built
all five layouts from an empty folder, ran the project's own checks on each, and gave **SIGNOFF PASS**
under the sign-off command's release bars for all five configurations: `dwb` (release 1.0),
`dwb-eco1` (release 1.1), `dwb-1100mhz` (release 1.2), `dwb-1100mhz-spare` (release 1.3's spare-cell
base) and `dwb-1100mhz-metal1` (release 1.3). It took 3 hours 58 minutes. The commits after `6e1c819` change
documents, records, the tools' README, the README's picture with its make rule, and the hold-origin
script, which `make signoff` does not run.

Release 1.3 is the 1.1 GHz grade with a metal-only fix. `CONTROL` bit 1 is `COUNT_CONFIG_ERRORS`
(reset 0), and `ERROR_COUNT` counts bad configuration packets only while it is 1
([doc/interface.rst](doc/interface.rst)). It is made in two steps:

- The spare-cell base: release 1.1's RTL laid out anew at 909 ps by the grade's flow, floorplan,
  pins, grid and clock plan, with 74 clusters of 20 spare cells placed after global placement on a
  32.4 um grid and at the control units (1,480 cells, 193 um2, 1.2% of the logic cell area), none in
  the spine. Its ports, pins, pin order and outline are release 1.1's (sign-off's frozen check).
- The fix: a script on the base's routed database that builds the new register bit and its logic
  from seven spares of clusters 26 and 27 and reroutes 15 nets. No cell is added, removed, moved or
  resized, fill included; the masks M1 to M7 and V1 to V6 change, and every layer under M1 and the
  grid's layers above M7 are the base's (sign-off's frozen check with `base_layers` and `layers`).

Releases 1.0, 1.1 and 1.2 are unchanged and still rebuilt byte for byte in the release run (DEF
sha256 `a901ea09f62930be`, `ca39eae0db754c53`, `dd567be2598930b2`).

Sign-off runs of releases 1.0 to 1.2 in the same run keep their figures, which the record check held
within 2% of `runs/signoff.csv`.

The figures of release 1.3's fix beside release 1.2's, from sign-off of `dwb-1100mhz-metal1` and
`dwb-1100mhz` in release-4 and from the project's own checks on the build of release-4:

| Target | Limit | Release 1.3, fix on the spare base | Release 1.2, 1.1 GHz | Run |
|---|---|---|---|---|
| Period, func, SS | <= 909 ps (goal) | 909 ps | 909 ps | release-4 |
| Setup slack, func, extracted | >= 0 ps | +8.7 ps at SS (TT +127.8, FF +191.5); base +4.2 ps | +20.6 ps at SS (TT +137, FF +185) | release-4 |
| Hold slack, every mode and corner, extracted | >= 0 ps | +7.4 ps at FF, +30.0 ps at SS, +17.6 ps at TT | +8.1 ps at FF, +30.9 ps at SS, +19.9 ps at TT | release-4 |
| Cells added, removed, moved, resized by the fix | 0 each (goals) | 0, 0, 0, 0 (frozen check against the base) | | release-4 |
| Masks changed by the fix | named in the plan | M1 to M7, V1 to V6; base layers, V7, M8, V8, M9, V9 and the pad layer unchanged (frozen check), 100 nets rerouted by sign-off's count | | release-4 |
| Spares used by the fix | | 7: flop, OAI22, AND2, OR2 (cluster 26), INV, OR2, OAI21 (cluster 27) | | metal1-2 |
| Fix's paths, before and after | >= 0 ps | `answer_data[1]` +379.1 to +272.3 ps at SS, +29.5 to +53.6 ps at FF; new bit's D +532.9 and +50.0 | | metal1-2 |
| Spares of the base | plan: 1% to 2% of the logic area, reach <= 32.4 um | 1,480 cells in 74 clusters, 1.2% of the area, 1.7% of the cells, reach 30.0 um | none | check-spares |
| Setup and hold uncertainty | 30 ps, 10 ps | in the SDC of both modes | same | sign-off's sdc check |
| Port budgets ingest, drain, mapping engine | 500, 400, 350 ps | in the SDC through the mean clock arrival | same | sign-off's sdc check |
| Port register skew | <= 45 ps (5% of 909 ps) | 38.2 ps at SS | 19.0 ps at SS | release-4 |
| Descriptor latency, every bank | <= 12 cycles | 10 cycles in each of the 8 banks | same | release-4 bench |
| Ingest rate, both ports | >= 1,995 beats per 1,000 cycles | 2,000 | 2,000 | release-4 bench |
| Read-compare slack of each fingerprint bank, SS | >= 0 ps, with bank latency | 64.0 ps (bank 3) to 210.7 ps | 81.0 ps (bank 1) to 183.9 ps | bank report |
| Clock-pin slew, every corner and mode | <= 60 ps | 44.6 ps at SS, 34.2 at TT, 29.4 at FF | 42.0 ps at SS, 30.5 at TT, 26.5 at FF | clock-slew |
| Outline, pins, pin order | release 1.1's (frozen) | equal (base against release 1.1, fix against the base) | equal | release-4 |
| SLVT share | <= 32% of cells | 3.2% of the routed logic cells | 3.0% | check-final |
| Utilization | 53% of the L less macros at the start | 53% at the start, 60.3% routed and 0.7% of spares | 53%, 60.3% routed | check-final |
| Static IR drop per rail, SRAMs at 3 mW | <= 3% | 0.50% VDD, 0.47% VSS, fed at the M9 pins | 0.50% VDD, 0.47% VSS | release-4 |
| Signal routing | M1 to M7, M8 and M9 power | no net above M7, no routing violation | same | release-4 |
| DRC, LVS | no error beyond a stock block's | pass, SRAMs as black boxes | same | release-4 |
| Line and branch coverage | >= 90% | 100% and 100% | same | release-4 |
| Mutants over all modules, control | >= 85%, >= 70% | 28 of 30 (93%), 20 of 20; both survivors outside the changed module | 28 of 30 (93%), 20 of 20 | release-4 |
| Equivalence of the routed netlist with the RTL | proved | proved by sign-off's equiv and rtl and by the team's checker | proved by both | release-4, metal1-eq |
| Scan shift through every chain, routed netlist | every chain shifts | 16 chains, 24,934 flops with the spare flops, no mismatch | 16 chains, 24,786 flops | scan-shift |
| Power of the workload, TT | (recorded) | 180.7 mW | 180.3 mW | release-4 |
| Leakage of the standard cells, SS | (recorded) | 0.370 mW | 0.370 mW | leakage-report |
| Hold cells | (recorded) | 6,521 | 7,102 | hold-report |
| Cells | (recorded) | 68,118 from synthesis of the base, 89,211 logic cells routed with 1,480 spares | 68,118, 88,163 | release-4 |

Figures whose run column names an own check come from that check on the build of release-4, the
fix's on its layout. Release 1.2's own-check figures are from release-3's build.

### What stays open or rests on an estimate

- No release run of all configurations (`make signoff SIGNOFF_FLAGS=--release` on a clean clone) was
  made for releases 1.5 and 1.6. Release 1.6 was signed off alone (signoff-17), and the last sign-offs
  of the other configurations under the release bars are those of release-5, with the shift mode
  that held `scan_en` at 1; retime-1 timed them again with it free.
- The release run's memory reached 44 GB of the machine's 47, once with two sign-offs and no own
  checks running (release-5). `make signoff` opens its second slot at 24 GB free, and that margin
  was not changed after this run.
- No port branch moved for hold in the second base's final layout beyond one tap, so the port
  register skew (22.0 ps) comes mostly from placement with the power weight and from the tree's
  repair without clock changes. The port clock step's estimate of a tap's wire was 17 ps short at
  SS once in rev2-1, and moves now need 5 ps of gain.
- Hold at FF has 8.3 ps to spare in release 1.6, at a scan link of the buffer crossbar, and had
  4.6 ps in release 1.5, at an input path of port 1. A top whose flat timing reads the block's hold
  4 to 6 ps worse keeps 2.3 ps or more in release 1.6. The hold trim keeps the flow's 10 ps margin,
  and sign-off's extraction reads the worst path 1.8 ps under it.
- The hold at the head of port 0's input buffer is a backstop behind the hold for answers at the
  pins and never acted in any bench run, so no case exercises it.
- Sign-off's mutants check on releases 1.5 and 1.6 left the same four survivors of its own bench over
  all modules and two in control logic. The bench of `design.json` is locked, so they stay survivors there, and each
  is caught by the project's own cases: the answer queue's age (`order_answer_before_result`), the
  two faults of port 0's pin hold (`order_block_after_bad_packet`, `order_block_after_short_block`),
  the staging busy flag and a buffer SRAM's select (the internal bench), and a fingerprint bank's
  SRAM select (the internal bench's latency run, checked by hand on bank 4).
- The bench's `backpressure` run fails with seeds 3, 4, 5 and 7 on release 1.6's RTL ("beat 2 of a
  block after a short block waited 8 to 33 cycles with a slot free"). In each failure every slot was
  held from the block's first beat until the release of the slot that it took, beat 2 came four
  cycles after that release, and a second slot released within the next four cycles counts as free
  where the bench samples it, at beat 2 (run backpressure-1). The bench is locked, so these seeds
  stay failing, and only seeds 1 and 2 are in its list.
- The slot cases sweep `d` from 1 to 16 and pairs of releases 1 to 4 edges apart, with one seed, and
  no drain runs while a new block waits. The two-ports case matches releases to blocks by the order
  of their beat 2, since the slot that a port takes is not seen at the pins, and one of its set-up
  checks (a beat 2 taken before the release of its slot) was never seen to fail.
- `predict_takes` in the interface bench counts an answer from its take at t - 2 to its accept at
  t - 1, which is looser than the interface's rule (taken by t - 1, not accepted by t - 3), so the
  hold cases built on it are weaker than the rule. Its comment says so, and its code was not changed.
- The leaf slew aim of 45 ps applies to release 1.6 alone. Releases 1.0, 1.2, 1.4 and 1.5 and
  release 1.3's spare base were laid out again with the new tree and trim stages and gave their DEFs
  byte for byte (rev4-3's record). Release 1.1's ECO and release 1.3's fix start from those routed
  databases and were not rebuilt.
- The hold trim reroutes the nets of routing's DRC markers once. A marker that survives it is left
  to sign-off's DRC check, and only the one marker of rev4-1 has gone through this step.
- The hold report read the router's parasitics for the slow corner alone until run power-1, so its
  FF figures in records before power-1 are a few picoseconds low; those records were not rerun.
- The team's equivalence check of release 1.3's fix proves it only with the spare flop named as the
  RTL's register in the checker's copy of the netlist (run metal1-eq), and its faulty case ends
  without a verdict rather than as unequal.
- Power of the trials recovery-5, -7, -8 and -9 was not measured; the goals rest on recovery-4 and
  recovery-6.

- The fix changes the masks M1 to M7 and V1 to V6. The router joins the new pins on whatever layers
  its guides give, and narrowing its layers or its guides to M4 did not hold it there (run metal1-1).
  Holding M5 and up would need every other net's wiring held as special wiring in a session of its
  own and the new wires spliced back, which was not done.
- The reading of release 1.3's changed interface and new plan sections came after the first layout
  runs of its base and fix, not before them. Its findings S2 and S3 have cases, which release 1.5
  passes ([doc/design_review.rst](doc/design_review.rst)).
- The spare flops are scan flops on the chains, so their outputs drive the next link of a chain and
  are not left open as the gates' are. The fix's flop is therefore already on a chain.
- The spares cost release 1.2's layout 16.2 ps of setup at SS (+4.2 ps left on the base) and double
  the port register skew to 38.2 ps of the 45 ps allowed at 909 ps. The registers farthest from the mean
  sit behind the crossbar's input gate, whose branch the tree placed 32.7 ps after the mean at SS on
  the base (the flow's clock report of spare-1).
- The records of the base and the fix come from sign-off runs of the checks that give the record's
  figures (run signoff-11), not from whole runs. The whole runs are those of release-4.
- Release 1.2's worst port path carries five hold buffers more than its routed layout needs at FF
  (run spare-1, hold origin). Releases 1.0 to 1.3 keep such cells; the second base takes them out
  with its hold trim.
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
  shift constraints and models leave `scan_en` free, so they do not tell shift paths from capture
  paths. The shift constraints of releases 1.0 to 1.4 held it at 1, and left the gated flops
  untimed there.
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
faulty RTL cases that it must catch, synthesis and the layout flow through placement, the
equivalence check of the placed netlist against the RTL, sign-off's early run on the placed layout,
the layout checks and the failing cases of the project's own checks. For the 1.1 GHz grade it runs
the same flow through placement with the constraint, floorplan and scan checks and their failing
cases, the equivalence check of the placed netlist, sign-off's early run on the placed layout and the
grade's bench through sign-off (`make grade-ci`). For release 1.6 it runs the flow through placement
with the spare check and its failing case, the placed checks, the equivalence check of its placed
netlist, sign-off's early run on it, its bench through sign-off, and the internal bench and faulty
RTL cases of its copy (`make rev4-ci`). It also runs the second base's bench through sign-off with the
internal bench and faulty RTL cases of its copy (`make rev2-bench-ci`), and the interface cases of
release 1.6 with their comparison on the RTL of releases 1.4 and 1.5 (`make interface-cases`,
`make interface-cases-case`).

The steps run in four lanes side by side, each on cores of its own, and a lane's steps run one
after another. One lane holds sign-off's checks of the RTL, the four-state run, the internal bench,
the second base's bench and the interface cases, one release 1.0's flow and its checks, one the
grade, and one release 1.6. Each step's output is printed whole when the step ends. CI's figures
are in [tools/README.rst](tools/README.rst).

`make signoff` rebuilds every result of release 1.0 from a clean checkout to a routed GDS and runs the
project's own checks on it. The own checks are the equivalence of the routed netlist, the four-state
runs of the RTL and the synthesized netlist, the internal bench, the scan shift simulation through every
chain (`make scan-shift`), the fingerprint banks' report (`make bank-report`), the worst paths by class
at SS and FF (`make path-classes`), the leakage at SS (`make leakage-report`), the clock-pin slew at
every corner and mode (`make clock-slew`), the hold cells by cause (`make hold-report`), utilization,
SLVT share and cell classes of the routed layout (`make check-final`) and the hand-off views
(`make handoff`, `make handoff-check`), each with its failing cases. The same checks run on the grade
of release 1.2 with the floorplan and scan checks of its placed layout (`make grade-checks`), on
release 1.3's spare base with the spare check (`make spare-checks`), on release 1.4's second base with
the spare check and the recovery check (`make rev2-checks`), and on release 1.6 with the same checks
(`make rev4-checks`) and the interface cases. After release 1.0's layout, three lanes run these
checks side by side: release 1.0's and the spare base's in one, the grade's in another, and the second
base's and release 1.6's in the third. Each configuration's sign-off starts as soon as its own checks
have passed, on six threads, one at a time until the first lane ends and two at a time after that
while 24 GB of memory are free, since a sign-off holds 15 to 20 GB at its peak and three at once ran
out of the machine's 47 GB. The five configurations are `signoff/dwb.toml`,
`signoff/dwb_1100mhz.toml`, `signoff/dwb_1100mhz_spare.toml`, `signoff/dwb_1100mhz_rev2.toml` and
`signoff/dwb_1100mhz_rev4.toml`, and it fails if any fails. `make signoff-dwb`, `make
signoff-dwb-1100mhz`, `make signoff-dwb-1100mhz-spare`, `make signoff-dwb-1100mhz-rev2` or `make
signoff-dwb-1100mhz-rev4` runs one alone. Release 1.1's ECO, release 1.3's metal fix and release
1.5's layout are not built by `make signoff`, since release 1.6 needs none of them: `make
signoff-dwb-eco1`, `make signoff-dwb-1100mhz-metal1` and `make signoff-dwb-1100mhz-rev3` still build,
check and sign them off by hand. At commit `abb45b6` `make signoff` runs the ECO and the metal fix
with the rest, and at commit `4ecf587` it runs release 1.5 with its interface cases. `make model` runs the protocol models, outside CI.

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
`make metal1-eqcheck` runs the team's equivalence checker on the fix alone, and `make metal1-checks`
runs it with the other own checks. `make hold-origin` reports the hold check of one port path with
both clock paths at FF and SS.

Release 1.4's second base runs make in a copy of its own with both patches, in `build/rev2`, with
`PERIOD_PS=909`, the spare script and `RECOVERY=flow/recovery.tcl` on make's command line (`make
rev2-layout`). The recovery settings add the port clock step after the tree, a setup margin of
5 ps, slack given to area and power in placement and repair, scan enable leaves of 48 pins, and the
hold trim stage between routing and the final stage (`flow/hold_trim.tcl`, `5_trim.odb`). `make
check-recovery` holds its hold cells, port register skew and the control units' setup slack to the
plan's figures, with a failing case. Releases 1.0 to 1.3 read none of these settings.

Release 1.5 runs make in a copy of its own in `build/rev3`, with both locked patches and then
`eco/interface_repair.patch`, which holds the RTL repair and the faulty RTL case of the answer
queue's age run on the interface bench. It is laid out with the second base's settings (`make
rev3-layout`) and checked by `make rev3-checks`.

Release 1.6 runs make in a copy of its own in `build/rev4`, with release 1.5's patches and then
`eco/slot_offer_repair.patch`. It is laid out with the second base's settings and a slew aim of
45 ps for the clock tree's leaves (`CLOCK_LEAF_SLEW_PS`, set in `rev4.mk`; `make rev4-layout`) and
checked by `make rev4-checks`. The hold trim stage of the recovery builds also reroutes, once, the
nets of any DRC marker that routing leaves. `make interface-cases` runs the interface bench's cases
on release 1.6's RTL. `make interface-cases-case` runs them on release 1.4's RTL, which must miss
exactly the cases that `tests/cases/interface_misses_release14.txt` lists, and the three slot cases
on release 1.5's, which must miss as `tests/cases/interface_misses_release15.txt` lists, besides
faulty RTL cases that must fail.

`make power-breakdown` splits a signed-off layout's power at TT and its cell area by group (clock
network, registers, logic, hold cells by cause, port buffers, spares and SRAMs), with the leakage at
SS by the same groups, and holds the totals to sign-off's. `make hold-causes` gives the hold budget
of the worst endpoint of each hold class at FF and SS, with and without the hold cells. Both read the
layout that `HOLD_FLOW`, `HOLD_DEF`, `HOLD_SPEF` and `HOLD_NETLIST` name, its hold timing tables in
`HOLD_TIMING`, and sign-off's run folder in `POWER_SIGNOFF`, and write to `POWER_DIR`. They run after
sign-off, so `make signoff` does not run them.

The project needs the installed sign-off command `signoff`, OpenROAD, KLayout, Verilator and the ASAP7
platform in `$FLOW_HOME`, besides the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.
