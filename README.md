# Hodder-GTL

Hodder-GTL is the trigger-condition processor of a Level-1 global trigger chip in IHP SG13G2. It takes the 24
candidate objects of an event on a 64-bit stream, runs a microcoded menu of up to 32 instructions on two clusters
of condition units, and folds the results into a 64-bit algorithm word that leaves with the event number. It
accepts one event every 32 cycles of its 6.25 ns (160 MHz) core clock, is configured over APB while stopped, and is
one flat block on an L-shaped outline round the chip's link receiver bank. One tree builds two parts with the same
ports and budgets. **Release 1.3.1** (`PART=u16`, sign-off level `hodder_gtl_160`: 16 units, 13 SRAMs, 40,939 placed
cells) **is the hand-off for the 16-unit chip; release 2.0.1** (`PART=u20`, level `hodder_gtl_u20`: 20 units, 15
SRAMs, 46,308 placed cells, a larger L round the same 1,040 x 1,040 um notch) **is the hand-off for the 20-unit
chip.** Each is the layout of release 1.3 or 2.0 with a metal-only patch that mends the APB slave, which gave the
answer of an access that the master dropped at an APB reset to the next access. The 133 MHz grade (releases 1.0 to
1.2.1) is built from its own commits.

<img src="runs/pictures/overview_signoff-16_u20.png" width="500" alt="Macros, spare-cell modules, cell density and pins of release 2.0.1, run signoff-16">

Release 2.0.1's final layout, run signoff-16: SRAMs, spare modules, cell density, pins by interface. The wires of
the patch in both parts are in the [run record](runs/release_1_3_1.rst); release 1.3's overview is in
[releases](doc/releases.rst).

Documents: [specification](doc/spec.rst), [ports and registers](doc/interface.rst),
[integration notes](doc/integration.rst) (metal-only ECOs included), [design review](doc/design_review.rst),
[releases and known weaknesses](doc/releases.rst), [runs](runs/README.rst) with the records of
[release 1.3](runs/release_1_3.rst), [release 2.0](runs/release_2_0.rst) and
[releases 1.3.1 and 2.0.1](runs/release_1_3_1.rst).

## Targets and results

Each part's figures come from the release run signoff-16 at de6bb73, `make signoff THREADS=8 SIGNOFF_ARGS=--record`
for each part on a clean checkout with an empty build folder, by its sign-off and own checks; signoff-16r is
`--release` on the same layouts. Both layouts are their bases' with the metal-only patch, so every figure of a layout
equals its base's (release 1.3's run signoff-13, release 2.0's signoff-15) unless a cell says otherwise. A row names
any other run. "From": statement of work (SOW), sign-off limits, the interface, or the release whose own target it is
(specification, Targets of release 1.3, Releases 1.3.1 and 2.0.1, Release 2.0); "none": no such target. Power and
IR figures are estimates.

| Target | From | Limit | Release 1.3.1 | Release 2.0.1 | Checked by | State |
|---|---|---|---|---|---|---|
| Setup at slow, 5% OCV, 0.2 ns uncertainty; its margin in `func` | SOW; 1.3, 2.0 | WNS at least 0 in both modes; at least +0.31 ns in `func` | +0.527 ns `func`, +27.93 ns `shift` | +0.640 ns `func`, +28.27 ns `shift` | sign-off slack and goal | met |
| Hold at slow and fast, 50 ps uncertainty; its margin at fast | SOW; 1.3, 2.0 | WNS at least 0; 0.05 ns beyond the uncertainty at fast | +0.248 ns at slow, +0.073 ns at fast | +0.240 ns at slow, +0.073 ns at fast | sign-off slack and goal | met |
| I/O budgets | SOW | objects 2.7 ns in, decisions 3.8 ns out, APB 9 ns | met in every mode and corner | met in every mode and corner | sign-off slack and constrained | met |
| Throughput and latency after the last object word | SOW | 32 cycles per event; at most 52 cycles | 32; 48 worst, no stage added | 32; 49 worst inside the contract | sign-off bench and goals | met |
| APB answer of an access dropped at an APB reset | interface | no answer in a later access phase; the next access ends as *Requests that meet* gives | the APB reset bench passes on the RTL and the final netlist (60 cases); it failed on release 1.3's slave | the same, 60 cases | `make sim-apb-reset`, sign-off bench (extra bench) | met |
| Metal-only patch | 1.3.1, 2.0.1 | no cell added, removed, resized or moved; Via3 and above as the base | 0, 0, 0, 0; 10 nets routed again; Metal2, Via1, Via2, Metal3 changed | the same | sign-off frozen and goals, `make patch-masks` | met |
| Outline of release 1.3 | SOW | L round the notch, die at most 4,760,000 um2 | 4,603,200 um2 (2,100 x 2,192 um) | none | sign-off goals, own floorplan check | met |
| Outline of release 2.0 | 2.0 | L round the 1,040 um notch, die at most 5,370,000 um2 | none | 5,361,740 um2 (2,270 x 2,362 um) | sign-off goal, own floorplan check | met |
| Utilization of the L | SOW | 50%, within 5 points | 52.5% | 49.8% of 3,978,689 um2 | own floorplan check | met |
| Edges, layers, taps | SOW, 2.0 | pins on their edges, Metal1 to Metal5, five taps per rail; release 2.0: fifth SRAMs in the corner square's west side | 273 pins on their edges, none above Metal5, five taps per rail | all as required | own floorplan check, sign-off routing and grid | met |
| Standard-cell power at full load, 160 MHz | 1.3 | at most 63.47 mW (63.3 mW + 6 uW x 28 added registers) | 59.40 mW | none | own power check | met |
| Standard-cell power at full load, 160 MHz | 2.0 | at most 67.82 mW | none | 69.22 mW | own power check | **missed**, pending |
| Standard-cell power, release 1.2's target at 160 MHz | 1.2 | at most 61.0 mW (50.86 mW at 133 MHz) | 59.40 mW | none | own power check | met |
| Idle and partial-load power | SOW | at most 15% and 55% of full load | 10.32% (6.13 of 59.40 mW), 30.07% (17.86 of 59.40 mW) | 11.0%, 29.8% (partial: one cluster of ten units, eight instructions) | own power check | met |
| Static IR drop at 1.25 times full load | SOW | at most 2% per rail | 0.88% VDD, 0.73% VSS | 0.99% VDD, 0.81% VSS | own IR map | met |
| Static IR drop at full load | limits | at most 1.6% per rail | 0.712% | 0.797% | sign-off ir | met |
| Clock gating | SOW | at least 92% of flops, two levels | 94.48% of 6,396 flops | 95.05% of 7,165 flops | own gating check | met |
| Memory enables | SOW | no SRAM selected when idle or in a disabled cluster | no assertion fired | sign-off bench and gatesim passed | sign-off bench and gatesim | met |
| Transitions | spec | 0.625 ns data and static, 0.30 ns clock | worst 0.565 ns at a reduce word gate's `SCE` (`scan_en`) at slow | sign-off electrical passed | sign-off electrical | met |
| Capacitance, fanout, clock slew, port skew | limits | Liberty limits, fanout 8; 150 ps at typical; port registers within 0.5 ns | no pin over; 64 ps; 0.086 ns | sign-off electrical and clocks passed | sign-off electrical and clocks | met |
| `core_clk` register skew and mean insertion delay at slow | 1.3, 2.0 | at most 0.25 ns and 2.0 ns | 0.215 ns and 1.886 ns | 0.198 ns and 1.985 ns | sign-off goals | met |
| SRAM clock lead over the capture registers at slow | 1.3, 2.0 | 0.85 to 1.2 ns | 1.026 to 1.159 ns | 0.922 to 1.058 ns | own lead check on the final database | met |
| Placed cells without fill and SRAMs | 1.3 | at most 42,470 (40,442 + 28 added registers + 2,000) | 40,939 | none | sign-off goal | met |
| Placed cells without fill and SRAMs | 2.0 | at most 48,358 (48,118 + 20 x 12 spare modules beyond 60) | none | 46,308 | sign-off goal | met |
| Placed cells, release 1.2's target | 1.2 | at most 40,364 | 40,939 | none | sign-off size figure | **missed**, pending |
| Placed cells, release 1.1's target | 1.1 | at most 36,000 | 40,939 | none | sign-off size figure | **missed**, pending |
| Spare cells | 1.2, 2.0 | every register within 200 um of a module, none used in the base (release 1.2: 60 modules) | 60 modules, worst 181.7 um; the patch uses 3 gates of module 29 | 72 modules, worst 173.0 um; the patch uses 3 gates of module 37 | own spare check, used spares allowed | met |
| Tie cells | 1.1 | at most 8 inputs within 60 um | 2,070 ties, farthest input 59.0 um | own floorplan check passed | own floorplan check | met |
| Scan chains | SOW | eight core chains within one flop, one APB chain | 781 x 6, 780 x 2 and 135, each shifted clean | 877 x 7, 876 and 135, each shifted clean | own scan shift | met |
| Reset | SOW | no control output unknown after reset | none, on the RTL and the final netlist | none, on the RTL and the final netlist, 20 units read | own four-state simulation | met |
| Bench, coverage, mutants | limits | every run, 90% of lines and branches, the mutant bars | 12 runs, two unit benches and the APB reset bench; 100% and 100%; 86.7% and 90.0% (26 of 30, 18 of 20) | 12 runs and five extra benches; 100% and 100%; 93.3% (28 of 30) with the extra benches, 86.7% (26 of 30) by the design's own bench; 90.0% (18 of 20) | sign-off | met |
| Equivalence, DRC, LVS, routing, antennas | limits | final netlist equal to the synthesis and the RTL; clean, no waiver | proved against the mended RTL; clean | proved against the mended RTL; clean | sign-off | met |
| `EVENT_COUNT` wraps, `INFO` reads `0x02` | 1.2.1 | the full-length run passes | passes on the RTL and on the final netlist (359 s) | passes on the RTL and on the final netlist (431 s) | `make sim-wrap` | met |
| Clock gate checker follows the pipeline table | 1.3 | fails on a shifted window and on the unit gate mutant; passes every bench run | both caught; 12 of 12 runs pass | both caught; 12 of 12 runs pass | `make sim-gates-proof`, `make sim-gates` | met |
| Hand-off views | SOW | each built and checked, the core reset bound in the SDC | seven views and the spare map, each passed its check | seven views and the spare map, each passed its check | `make handoff check-handoff` | met |
| Base record | 2.0 | the base layout's checksums, checked, and the check seen to fail | `eco/base.txt` matched; stops on a wrong checksum | `eco/base_u20.txt` matched; stops on a wrong checksum | `make base-check`, `make base-check-proof` | met |
| Sign-off | SOW | SIGNOFF PASS | PASS with `--record` (29 passed) and `--release` (30 passed; signoff-16r) | PASS with `--record` (29 passed) and `--release` (30 passed; signoff-16r) | sign-off | met |

## Releases

| Release | Commit | What it changed | Runs | Built now by |
|---|---|---|---|---|
| 2.0.1 | de6bb73 | the APB slave answers the held access only while its pin register shows an access phase, by a metal-only patch of release 2.0 with 3 spare gates | signoff-16, signoff-16r | `make signoff PART=u20 THREADS=8` in this tree, which builds release 2.0, checks it against [eco/base_u20.txt](eco/base_u20.txt) and patches it ([eco](eco/README.rst)) |
| 1.3.1 | de6bb73 | the same mend by a metal-only patch of release 1.3 | signoff-16, signoff-16r | `make signoff PART=u16 THREADS=8` in this tree, the same way against [eco/base.txt](eco/base.txt) |
| 2.0 | f96e7a9 | the 20-unit derivative for the 20-unit chip: its design description, floorplan, clock tree and flow settings beside release 1.3's in one tree | signoff-15, signoff-15r (first pass u20-signoff-1) | `make base PART=u20 THREADS=8` in this tree, the base of release 2.0.1; signed off at f96e7a9 |
| 1.3 | 4ec1a21 | `core_clk` at 160 MHz, release 1.2.1's function in the RTL and bench, shallower pair-mass, compare and register read paths with no stage added, a new layout on every layer | signoff-13, signoff-13r | `make base THREADS=8` in this tree, the base of release 1.3.1; signed off at 4ec1a21 |
| 1.2.1 | 79c67d3 | `EVENT_COUNT` wraps, `INFO` reads version `0x02`, by a metal-only ECO with 9 spare gates and a spare tie (the same layouts were built at d6330e6 in an earlier form) | signoff-11, signoff-11r | `make signoff THREADS=8` at 79c67d3, which patches release 1.2 with [eco/release_1_2_1](eco/README.rst) |
| 1.2 | 0a46a35 | 60 spare-cell modules in the base layers, a spare-cell map, a check of the SRAM clock leads | signoff-9, signoff-9r | `make signoff THREADS=8` (or `make final`) at 79c67d3 |
| 1.1 | 3572b2f | the flow: shared ties, fewer buffers, smaller register trees, repeated SRAM trees | signoff-7, signoff-8, signoff-8r | `make final THREADS=8` at 3572b2f |
| 1.0 | 7ae4124 | the first signed-off layout | signoff-4, signoff-4r | `make final THREADS=8` at 7ae4124 |

## Building

You need the tools named in [tools/README.rst](tools/README.rst) (synthesis, place and route, simulation and
equivalence), OpenROAD, Verilator, KLayout, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run`): the generated cases against their generators, then for each part sign-off's lock, design, bench, coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist and early sign-off, then the tests of the own scripts |
| `make final`, `make final PART=u20` | release 1.3.1's layout into `build/final`, or release 2.0.1's into `build/u20/final`: the part's base built in a copy of the tree with the APB mend taken back (`make base`, into `build/base`), checked against its record, then patched; `LAYOUT=flow` runs this tree's own flow from its RTL through every stage instead |
| `make signoff` | both parts' layouts, each one's whole sign-off (`signoff/hodder_gtl_160.toml`, `signoff/hodder_gtl_u20.toml`) and its own checks (floorplan, gating, scan, reset, spares, SRAM leads, power, IR, the gate checker on every bench run); `PART=u20` takes one part; `SIGNOFF_ARGS=--record` records the configuration's rows |
| `make base-check`, `make base-check-proof PART=u20` | each part's base, its final DEF and GDS, against its base record (`eco/base.txt`, `eco/base_u20.txt`); the check run against a wrong checksum, which must stop it |
| `make patch-masks` | the masks in which the release layout's GDS differs from its base's |
| `make handoff check-handoff` | the hand-off views (GDS, LEF, netlist, SPEF, Liberty by corner, SDC by mode, spare-cell map) into `build/handoff` (`build/u20/handoff` with `PART=u20`), each checked against the layout or the sign-off run |
| `make sim-gates-proof`, `make sim-unit`, `make sim-pair-mass-proof`, `make sim-wrap`, `make sim-apb-reset` | the gate checker seen to fail, the unit benches, the full-length wrap run, and the APB reset bench of the top (`NETLIST=FILE` for a netlist) |
| `make sim-regs-u20 PART=u20`, `make sim-units-proof PART=u20` | the 20-unit register decode's unit bench, and a run of the other part's design that must fail for its unit count |
| `make sim-loads PART=u20` | the clusters' register loads in the full-load workload against the loads that a later stage reads |
| `make tree-report TREE_STAGE=cts`, `make records` | a stage's clock tree by branch in both modes; the overview picture, timing, cells by kind and port slacks of a finished run |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files, and a stage is
redone only when the content of its inputs changes.

## Closed and open

**Release 1.3.1 is signed off** (runs signoff-16 and signoff-16r at de6bb73): SIGNOFF PASS with `--record` and with `--release`, and every own check, unit bench, full-length run, proof and hand-off check passed on the release checkout; the base matched `eco/base.txt`. Every target
of the statement of work, of release 1.3 and of the patch is met. Open in `signoff/pending`, as the project's own
rows, as in release 1.3:

* `release-1.2:placed_cells`: 40,939 cells against 40,364, since the 6.25 ns transition limit took more repair buffers (release 1.3's own cap of 42,470 is met).
* `release-1.1:placed_cells`: 40,939 cells against 36,000, missed since release 1.1 and by release 1.2's 1,200 spare cells and ties.

Release 1.2's and 1.1's power targets, scaled to 160 MHz (61.0 and 59.9 mW), are met with 59.40 mW, so their rows
are closed.

**Release 2.0.1 is signed off** (runs signoff-16 and signoff-16r at de6bb73): SIGNOFF PASS with `--record` and with `--release`, every own check, unit bench, proof, the load report and the hand-off checks passed, and the base matched `eco/base_u20.txt`. Every target of release 2.0 and of the patch is met but one. Open in
`signoff/pending`, as the project's own row, with its four attempts in [runs/release_2_0.rst](runs/release_2_0.rst):

* `release-2.0:cell_power`: 69.22 mW of cells at full load against 67.82 mW (release 2.0's first pass 69.77 mW), since the clusters' busy flops grew 1.153 times where the cap scales by 1.119, and the larger die's repair buffers add the rest (the clock network's 16.14 mW is within its share).

Releases 1.3 and 2.0 were signed off before (runs signoff-13 and signoff-15) and keep the APB fault that 1.3.1 and
2.0.1 mend; so do releases 1.2.1, 1.2, 1.1 and 1.0. The fault, its bench, the new layouts tried and the patch are
in [runs/release_1_3_1.rst](runs/release_1_3_1.rst).

## Known weaknesses

Both parts' known weaknesses are listed in [doc/releases.rst](doc/releases.rst), section Known weaknesses. Those
that an integrator acts on:

* Releases 1.3, 2.0 and every earlier release give the answer of an APB access that the master drops at an APB
  reset to the next access, which can end with no wait state, OKAY and the dropped access's data.
* The mend in 1.3.1 and 2.0.1 needs the master to show `apb_psel` = 0 at one `apb_clk` edge before its next setup
  phase after an access that it drops (interface, section Protocol); `apb_pready` can still be 1 for one cycle
  after the drop, with `apb_penable` at 0. The bench that shows the mend is an extra bench, which binds no release.
* Hold at the fast corner is +0.073 ns in both parts against the 0.05 ns target; release 2.0.1's object inputs keep
  0.085 ns.
* Release 2.0.1's mean insertion delay is 1.985 ns against 2.0 ns, and a new layout of the mended RTL missed it
  with 2.299 ns (run apb-layout-2): any change to its layout is judged on its sign-off figure again.
* Power and IR figures rest on the SRAMs' typical-corner Liberty (one energy per access): they are estimates.
* Each base record's checksums (`eco/base.txt`, `eco/base_u20.txt`) hold for a build with `THREADS=8`; another
  thread count routes differently, and `make base-check` refuses it, so the release layouts need it too.
