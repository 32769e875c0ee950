# Hodder-GTL

Hodder-GTL is the trigger-condition processor of a Level-1 global trigger chip in IHP SG13G2. It takes the 24
candidate objects of an event on a 64-bit stream, runs a microcoded menu of up to 32 instructions on two clusters
of condition units, and folds the results into a 64-bit algorithm word that leaves with the event number. It
accepts one event every 32 cycles of its 6.25 ns (160 MHz) core clock, is configured over APB while stopped, and is
one flat block on an L-shaped outline round the chip's link receiver bank. One tree builds two parts with the same
ports and budgets. **Release 1.3** (`PART=u16`, sign-off level `hodder_gtl_160`: 16 units, 13 SRAMs, 40,939 placed
cells) **is the hand-off for the 16-unit chip; release 2.0** (`PART=u20`, level `hodder_gtl_u20`: 20 units, 15
SRAMs, 46,308 placed cells, a larger L round the same 1,040 x 1,040 um notch) **is the hand-off for the 20-unit
chip.** The 133 MHz grade (releases 1.0 to 1.2.1) is built from its own commits.

<img src="runs/pictures/overview_signoff-15_u20.png" width="500" alt="Macros, spare-cell modules, cell density and pins of release 2.0, run signoff-15">

Release 2.0's final layout, run signoff-15: SRAMs, spare modules, cell density, pins by interface. Release 1.3's
is in [releases](doc/releases.rst).

Documents: [specification](doc/spec.rst), [ports and registers](doc/interface.rst),
[integration notes](doc/integration.rst) (metal-only ECOs included), [design review](doc/design_review.rst),
[releases and known weaknesses](doc/releases.rst), [runs](runs/README.rst) with the records of
[release 1.3](runs/release_1_3.rst) and [release 2.0](runs/release_2_0.rst).

## Targets and results

Each part's figures come from its release run, `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean checkout
with an empty build folder, by its sign-off and own checks: release 1.3 from run signoff-13 at 4ec1a21, release 2.0
from run signoff-15 at f96e7a9; signoff-13r and signoff-15r are `--release` on the same layouts. A row names any
other run. "From": statement of work (SOW), sign-off limits, or the release whose own target it is (specification,
Targets of release 1.3 and 2.0); "none": no such target. Power and IR figures are estimates.

| Target | From | Limit | Release 1.3 | Release 2.0 | Checked by | State |
|---|---|---|---|---|---|---|
| Setup at slow, 5% OCV, 0.2 ns uncertainty; its margin in `func` | SOW; 1.3, 2.0 | WNS at least 0 in both modes; at least +0.31 ns in `func` | +0.527 ns `func`, +27.93 ns `shift` | +0.640 ns `func`; `shift` met | sign-off slack and goal | met |
| Hold at slow and fast, 50 ps uncertainty; its margin at fast | SOW; 1.3, 2.0 | WNS at least 0; 0.05 ns beyond the uncertainty at fast | +0.248 ns at slow, +0.073 ns at fast | +0.073 ns at fast; slow met | sign-off slack and goal | met |
| I/O budgets | SOW | objects 2.7 ns in, decisions 3.8 ns out, APB 9 ns | met in every mode and corner | met in every mode and corner; worst +1.214 ns at `dec_word[25]` | sign-off slack and constrained | met |
| Throughput and latency after the last object word | SOW | 32 cycles per event; at most 52 cycles | 32; 48 worst, no stage added | 32; 49 worst inside the contract | sign-off bench and goals | met |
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
| Spare cells | 1.2, 2.0 | every register within 200 um of a module, none used (release 1.2: 60 modules) | 60 modules, worst 181.7 um, none used | 72 modules, worst 173.0 um, none used | own spare check | met |
| Tie cells | 1.1 | at most 8 inputs within 60 um | 2,070 ties, farthest input 59.0 um | own floorplan check passed | own floorplan check | met |
| Scan chains | SOW | eight core chains within one flop, one APB chain | 781 x 6, 780 x 2 and 135, each shifted clean | 877 x 7, 876 and 135, each shifted clean | own scan shift | met |
| Reset | SOW | no control output unknown after reset | none, on the RTL and the final netlist | none, on the RTL and the final netlist, 20 units read | own four-state simulation | met |
| Bench, coverage, mutants | limits | every run, 90% of lines and branches, the mutant bars | 12 runs and two unit benches; 100% and 100%; 86.7% and 90.0% (26 of 30, 18 of 20) | 12 runs and four extra benches; 100% and 100%; 86.7% (26 of 30) by the design's own bench, 28 of 30 with the extra benches, and 90.0% (18 of 20) | sign-off | met |
| Equivalence, DRC, LVS, routing, antennas | limits | final netlist equal to the synthesis and the RTL; clean, no waiver | proved, 6,336 of 6,336 registers; clean | clean | sign-off | met |
| `EVENT_COUNT` wraps, `INFO` reads `0x02` | 1.2.1 | the full-length run passes | passes on the RTL and on the final netlist (215 s) | passes on the RTL and on signoff-15's final netlist (229 s; run u20-wrap-1, after the release) | `make sim-wrap` | met |
| Clock gate checker follows the pipeline table | 1.3 | fails on a shifted window and on the unit gate mutant; passes every bench run | both caught; 12 of 12 runs pass | both caught; 12 of 12 runs pass | `make sim-gates-proof`, `make sim-gates` | met |
| Hand-off views | SOW | each built and checked, the core reset bound in the SDC | seven views; Liberty arcs within 41.3, 24.7 and 15.4 ps at slow, typical and fast; both reset bounds in the SDC | seven views and the spare map; Liberty arcs within 65.2, 42.6 and 23.3 ps | `make handoff check-handoff` | met |
| Base record | 2.0 | the release layout's checksums, checked, and the check seen to fail | none (`eco/base.txt` matched in run signoff-15) | `eco/base_u20.txt` matched; stops on a wrong checksum | `make base-check`, `make base-check-proof PART=u20` | met |
| Sign-off | SOW | SIGNOFF PASS | PASS with `--record` (29 passed) and `--release` (30 passed; signoff-13r) | PASS with `--record` (29 passed) and `--release` (30 passed; signoff-15r) | sign-off | met |

## Releases

| Release | Commit | What it changed | Runs | Built now by |
|---|---|---|---|---|
| 2.0 | f96e7a9 | the 20-unit derivative for the 20-unit chip: its design description, floorplan, clock tree and flow settings beside release 1.3's in one tree | signoff-15, signoff-15r (first pass u20-signoff-1) | `make signoff THREADS=8` in this tree; `make base-check` against [eco/base_u20.txt](eco/base_u20.txt) |
| 1.3 | 4ec1a21 | `core_clk` at 160 MHz, release 1.2.1's function in the RTL and bench, shallower pair-mass, compare and register read paths with no stage added, a new layout on every layer | signoff-13, signoff-13r | `make signoff THREADS=8` in this tree; `make base-check` against [eco/base.txt](eco/base.txt) |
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
| `make final`, `make final PART=u20` | release 1.3's flow into `build/`, or the derivative's into `build/u20/`, stage by stage |
| `make signoff` | both parts' layouts, each one's whole sign-off (`signoff/hodder_gtl_160.toml`, `signoff/hodder_gtl_u20.toml`) and its own checks (floorplan, gating, scan, reset, spares, SRAM leads, power, IR, the gate checker on every bench run); `PART=u20` takes one part; `SIGNOFF_ARGS=--record` records the configuration's rows |
| `make base-check`, `make base-check-proof PART=u20` | each part's final DEF and GDS against its base record (`eco/base.txt`, `eco/base_u20.txt`); the check run against a wrong checksum, which must stop it |
| `make handoff check-handoff` | the hand-off views (GDS, LEF, netlist, SPEF, Liberty by corner, SDC by mode, spare-cell map) into `build/handoff` (`build/u20/handoff` with `PART=u20`), each checked against the layout or the sign-off run |
| `make sim-gates-proof`, `make sim-unit`, `make sim-pair-mass-proof`, `make sim-wrap` | the gate checker seen to fail, the unit benches, and the full-length wrap run |
| `make sim-regs-u20 PART=u20`, `make sim-units-proof PART=u20` | the 20-unit register decode's unit bench, and a run of the other part's design that must fail for its unit count |
| `make sim-loads PART=u20` | the clusters' register loads in the full-load workload against the loads that a later stage reads |
| `make tree-report TREE_STAGE=cts`, `make records` | a stage's clock tree by branch in both modes; the overview picture, timing, cells by kind and port slacks of a finished run |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files, and a stage is
redone only when the content of its inputs changes.

## Closed and open

**Release 1.3 is signed off** (runs signoff-13 and signoff-13r at 4ec1a21): SIGNOFF PASS with `--record` and with
`--release`, and every own check, unit bench, full-length run, proof and hand-off check passed. Every target of the
statement of work and every own target of release 1.3 is met. Open in `signoff/pending`, as the project's own rows:

* `release-1.2:placed_cells`: 40,939 cells against 40,364, since the 6.25 ns transition limit took more repair buffers (release 1.3's own cap of 42,470 is met).
* `release-1.1:placed_cells`: 40,939 cells against 36,000, missed since release 1.1 and by release 1.2's 1,200 spare cells and ties.

Release 1.2's and 1.1's power targets, scaled to 160 MHz (61.0 and 59.9 mW), are met with 59.40 mW, so their rows
are closed. Releases 1.2.1, 1.2, 1.1 and 1.0 were signed off before.

**Release 2.0 is signed off** (runs signoff-15 and signoff-15r at f96e7a9): SIGNOFF PASS for both parts with
`--record` and with `--release`, every own check, unit bench, proof, the load report and the hand-off checks passed,
and `make base-check THREADS=8` matched both base records. Open in `signoff/pending`, as the project's own row, with
its four attempts in [runs/release_2_0.rst](runs/release_2_0.rst):

* `release-2.0:cell_power`: 69.22 mW of cells at full load against 67.82 mW (first pass 69.77 mW), since the clusters' busy flops grew 1.153 times where the cap scales by 1.119, and the larger die's repair buffers add the rest (the clock network's 16.14 mW is within its share).

## Known weaknesses

Both parts' known weaknesses are listed in [doc/releases.rst](doc/releases.rst), section Known weaknesses. Those
that an integrator acts on:

* Hold at the fast corner is +0.073 ns in both parts against the 0.05 ns target; release 2.0's object inputs keep
  0.085 ns.
* Release 2.0's mean insertion delay is 1.985 ns against 2.0 ns, 0.015 ns of margin, and moved by up to 0.1 ns with
  small changes in the tree trials: any change to its layout is judged on its sign-off figure again.
* Power and IR figures rest on the SRAMs' typical-corner Liberty (one energy per access): they are estimates.
* Each base record's checksums (`eco/base.txt`, `eco/base_u20.txt`) hold for a build with `THREADS=8`; another
  thread count routes differently, and `make base-check` refuses it.
