# Hodder-GTL

Hodder-GTL is the trigger-condition processor of a Level-1 global trigger chip in IHP SG13G2. It takes the 24
candidate objects of an event on a 64-bit stream, runs a microcoded menu of up to 32 instructions on two clusters
of eight condition units, and folds the results into a 64-bit algorithm word that leaves with the event number.
Release 1.3 is the 160 MHz grade: it accepts one event every 32 cycles of its 6.25 ns core clock (200 ns) and is
configured over APB while stopped. It is one flat block of 40,939 placed cells, 1,200 of them spare cells and
their ties, and 13 SRAMs on an L-shaped outline around the chip's link receiver bank. The current hand-off is
release 1.3; the 133 MHz grade (releases 1.0 to 1.2.1) is built from its own commits.

Release 2.0 is a derivative for a chip whose menus need more conditions per event: 20 condition units in two
clusters of ten, five parameter SRAMs per cluster, 15 SRAMs in all, at the same 160 MHz grade, on a larger L round
the same 1,040 x 1,040 um notch, with the same ports and budgets. The same tree builds it with `PART=u20` (its
design description `designs/hodder_gtl_u20.json` defines the unit count that the top's parameter default takes;
sign-off level `hodder_gtl_u20`). **Release 1.3 is the hand-off for the 16-unit chip and release 2.0 for the
20-unit chip.** Release 2.0 is signed off with one own target missed and listed: its standard-cell power at full
load (section Closed and open).

![Macros, spare-cell modules, cell density and pins of release 1.3, run signoff-13](runs/pictures/overview_signoff-13.png)

![Macros, spare-cell modules, cell density and pins of release 2.0, run signoff-15](runs/pictures/overview_signoff-15_u20.png)

The pictures show the SRAMs, the spare-cell modules, the cell density and the pins by interface of release 1.3's
final layout (run signoff-13) and of release 2.0's (run signoff-15). The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the notes for placing the block in the chip, metal-only ECOs included, are
in [doc/integration.rst](doc/integration.rst), the review table is [doc/design_review.rst](doc/design_review.rst),
and the releases with their records are in [doc/releases.rst](doc/releases.rst). Runs are in
[runs/](runs/README.rst); release 1.3's trial, fixes and release run are in
[runs/release_1_3.rst](runs/release_1_3.rst). The tools and the step each one runs are in
[tools/README.rst](tools/README.rst).

## Targets and results

Every figure is release 1.3's, from run signoff-13: `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean
checkout of 4ec1a21 with an empty build folder, whose sign-off (`signoff/hodder_gtl_160.toml`) and own checks give
the figures, unless a row names signoff-13r (`--release` on the same layout). Power and IR figures rest on the
SRAMs' typical-corner Liberty, which has one energy per access, so they are estimates. The targets come from the
statement of work (SOW), the sign-off limits of the 160 MHz grade, release 1.3's own targets (specification,
Targets of release 1.3) and the missed targets of earlier releases.

| Target | From | Limit | Release 1.3 | Run, checked by | State |
|---|---|---|---|---|---|
| Setup at slow, 5% OCV, 0.2 ns uncertainty | SOW | WNS at least 0 in both modes | +0.527 ns `func`, +27.93 ns `shift` | signoff-13, sign-off slack | met |
| Setup margin in `func` at slow | 1.3 | at least +0.31 ns | +0.527 ns | signoff-13, sign-off goal | met |
| Hold at slow and fast, 50 ps uncertainty | SOW | WNS at least 0 | +0.248 ns at slow, +0.073 ns at fast | signoff-13, sign-off slack | met |
| Hold margin at fast | 1.3 | 0.05 ns beyond the uncertainty | +0.073 ns | signoff-13, sign-off goal | met |
| I/O budgets | SOW | objects 2.7 ns in, decisions 3.8 ns out, APB 9 ns | met in every mode and corner | signoff-13, sign-off slack and constrained | met |
| Throughput | SOW | 32 cycles per event | 32 | signoff-13, sign-off goals | met |
| Latency after the last object word | SOW | at most 52 cycles | 48 worst, no stage added | signoff-13, sign-off goals | met |
| Outline | SOW | L round the notch, die at most 4,760,000 um2 | 4,603,200 um2 (2,100 x 2,192 um) | signoff-13, sign-off goals, own floorplan check | met |
| Utilization of the L | SOW | 50%, within 5 points | 52.5% | signoff-13, own floorplan check | met |
| Edges, layers, taps | SOW | pins on their edges, signals on Metal1 to Metal5, five taps per rail | 273 pins on their edges, none above Metal5, five taps per rail | signoff-13, own floorplan check, sign-off routing and grid | met |
| Standard-cell power at full load, 160 MHz | 1.3 | at most 63.47 mW (63.3 mW + 6 uW x 28 added registers) | 59.40 mW | signoff-13, own power check | met |
| Idle power | SOW | at most 15% of full load | 10.32% (6.13 of 59.40 mW of cells) | signoff-13, own power check | met |
| Partial-load power | SOW | at most 55% of full load | 30.07% (17.86 of 59.40 mW) | signoff-13, own power check | met |
| Clock gating | SOW | at least 92% of flops, two levels | 94.48% of 6,396 flops, two levels | signoff-13, own gating check | met |
| Memory enables | SOW | no SRAM selected when idle or in a disabled cluster | no assertion fired | signoff-13, sign-off bench and gatesim | met |
| Static IR drop at 1.25 times full load (160 MHz) | SOW | at most 2% per rail | 0.88% VDD, 0.73% VSS | signoff-13, own IR map | met |
| Static IR drop at full load | limits | at most 1.6% per rail | 0.712% | signoff-13, sign-off ir | met |
| Transitions | spec | 0.625 ns data and static (a tenth of the period), 0.30 ns clock | worst 0.565 ns at a reduce word gate's `SCE` (`scan_en`) at slow | signoff-13, sign-off electrical | met |
| Capacitance and fanout | limits | Liberty limits, fanout 8 | no pin over | signoff-13, sign-off electrical | met |
| Clock slew and port skew | limits | 150 ps at typical; port registers within 0.5 ns | 64 ps; 0.086 ns | signoff-13, sign-off clocks | met |
| `core_clk` register skew and mean insertion delay at slow | 1.3 | at most 0.25 ns and 2.0 ns | 0.215 ns and 1.886 ns | signoff-13, sign-off goals | met |
| SRAM clock lead over the capture registers at slow | 1.3 | 0.85 to 1.2 ns | 1.026 to 1.159 ns | signoff-13, own lead check on the final database | met |
| Placed cells without fill and SRAMs | 1.3 | at most 42,470 (40,442 + 28 added registers + 2,000) | 40,939 | signoff-13, sign-off goal | met |
| Placed cells, release 1.2's target | 1.2 | at most 40,364 | 40,939 | signoff-13, sign-off size figure | **missed**, pending |
| Placed cells, release 1.1's target | 1.1 | at most 36,000 | 40,939 | signoff-13, sign-off size figure | **missed**, pending |
| Standard-cell power, release 1.2's target at 160 MHz | 1.2 | at most 61.0 mW (50.86 mW at 133 MHz) | 59.40 mW | signoff-13, own power check | met |
| Spare cells | 1.2 | 60 modules, every register within 200 um | 60 modules, worst 181.7 um, none used | signoff-13, own spare check | met |
| Tie cells | 1.1 | at most 8 inputs within 60 um | 2,070 ties, farthest input 59.0 um | signoff-13, own floorplan check | met |
| Scan chains | SOW | eight core chains within one flop, one APB chain | 781 x 6, 780 x 2 and 135, each shifted clean | signoff-13, own scan shift | met |
| Reset | SOW | no control output unknown after reset | none, on the RTL and the final netlist | signoff-13, own four-state simulation | met |
| Bench, coverage, mutants | limits | every run, 90% of lines and branches, the mutant bars | 12 runs and two unit benches; 100% and 100%; 86.7% and 90.0% (26 of 30, 18 of 20) | signoff-13, sign-off | met |
| Equivalence | limits | final netlist equal to the synthesis and the RTL | proved, 6,336 of 6,336 registers | signoff-13, sign-off equiv and rtl | met |
| DRC, LVS, routing, antennas | limits | clean, no waiver | clean | signoff-13, sign-off | met |
| `EVENT_COUNT` wraps, `INFO` reads `0x02` | 1.2.1 | the full-length run passes | passes on the RTL and on the final netlist (215 s) | signoff-13, `make sim-wrap` | met |
| Clock gate checker follows the pipeline table | 1.3 | fails on a shifted window and on the unit gate mutant; passes every bench run | both caught; 12 of 12 runs pass | signoff-13, `make sim-gates-proof`, `make sim-gates` | met |
| Hand-off views | SOW | each built and checked, the core reset bound in the SDC | seven views; Liberty arcs within 41.3, 24.7 and 15.4 ps at slow, typical and fast; both reset bounds in the SDC | signoff-13, `make handoff check-handoff` | met |
| Sign-off | SOW | SIGNOFF PASS | PASS with `--record` (29 passed) and with `--release` (30 passed) | signoff-13, signoff-13r | met |

### Release 2.0, the 20-unit derivative

Every figure is the derivative's part of run signoff-15 unless a row says otherwise: `make signoff THREADS=8
SIGNOFF_ARGS=--record` on a clean checkout of f96e7a9 with an empty build folder, whose sign-off
(`signoff/hodder_gtl_u20.toml`) and own checks give the figures; signoff-15r is `--release` on the same layout.
Its final DEF and GDS are those of `eco/base_u20.txt`, first built by run u20-signoff-3. The caps come from the
first 20-unit synthesis (run u20-synth-1; specification, Targets of release 2.0), and the first pass's figures
(run u20-signoff-1) stand beside them. Records: [runs/release_2_0.rst](runs/release_2_0.rst).

| Target | From | Limit | Release 2.0 | First pass | Run, checked by | State |
|---|---|---|---|---|---|---|
| Setup at slow, 5% OCV, 0.2 ns uncertainty | SOW | WNS at least 0 in both modes | +0.640 ns `func` | +0.539 ns | signoff-15, sign-off slack | met |
| Setup margin in `func` at slow | 2.0 | at least +0.31 ns | +0.640 ns | +0.539 ns | signoff-15, sign-off goal | met |
| Hold margin at fast | 2.0 | 0.05 ns beyond the uncertainty | +0.073 ns | +0.073 ns | signoff-15, sign-off goal | met |
| `core_clk` register skew at slow | 2.0 | at most 0.25 ns | 0.198 ns | 0.2548 ns | signoff-15, sign-off goal | met |
| `core_clk` mean insertion delay at slow | 2.0 | at most 2.0 ns | 1.985 ns | 2.114 ns | signoff-15, sign-off goal | met |
| SRAM clock leads at slow | 2.0 | 0.85 to 1.2 ns | 0.922 to 1.058 ns | 0.967 to 1.060 ns | signoff-15, own lead check | met |
| I/O budgets | SOW | objects 2.7 ns in, decisions 3.8 ns out, APB 9 ns | met in every mode and corner; worst +1.214 ns at `dec_word[25]` | met | signoff-15, sign-off slack and constrained | met |
| Throughput and latency | SOW | 32 cycles per event, at most 52 cycles | 32; 49 worst inside the contract | the same | signoff-15, sign-off bench and goals | met |
| Placed cells without fill and SRAMs | 2.0 | at most 48,358 (48,118 + 20 x 12 spare modules beyond 60) | 46,308 | 48,338 | signoff-15, sign-off goal | met |
| Outline | 2.0 | die at most 5,370,000 um2, L round the 1,040 um notch | 5,361,740 um2 (2,270 x 2,362 um) | the same | signoff-15, sign-off goal, own floorplan check | met |
| Utilization of the L | SOW | 50%, within 5 points | 49.8% of 3,978,689 um2 | 50.1% | signoff-15, own floorplan check | met |
| Edges, layers, taps, fifth SRAMs | SOW, 2.0 | pins on their edges, Metal1 to Metal5, five taps per rail, fifth SRAMs in the corner square's west side | all as required | the same | signoff-15, own floorplan check, sign-off routing and grid | met |
| Standard-cell power at full load, 160 MHz | 2.0 | at most 67.82 mW | 69.22 mW | 69.77 mW | signoff-15, own power check | **missed**, pending |
| Idle and partial-load power | SOW | at most 15% and 55% (partial: one cluster of ten units, eight instructions) | 11.0% and 29.8% | 10.2% and 28.9% | signoff-15, own power check | met |
| Static IR drop at 1.25 times full load | SOW | at most 2% per rail | 0.99% VDD, 0.81% VSS | 0.99%, 0.82% | signoff-15, own IR map | met |
| Static IR drop at full load | limits | at most 1.6% | 0.797% | 0.798% | signoff-15, sign-off ir | met |
| Clock gating | SOW | at least 92% in two levels | 95.05% of 7,165 flops | 95.05% | signoff-15, own gating check | met |
| Scan chains | SOW | eight core chains within one flop, one APB chain | 877 x 7, 876 and 135, each shifted clean | the same | signoff-15, own scan shift | met |
| Reset | SOW | no control output unknown after reset | none, on the RTL and the final netlist, 20 units read | the same | signoff-15, own four-state simulation | met |
| Spare cells | 2.0 | every register within 200 um of a module, none used | 72 modules, worst 173.0 um, none used | one spare flop in use | signoff-15, own spare check | met |
| Clock gate checker | 1.3 | passes every bench run, fails on its proof | 12 of 12; proof caught both | the same | signoff-15, `make sim-gates`, `make sim-gates-proof PART=u20` | met |
| Bench, coverage, mutants | limits | every run, 90% of lines and branches, the mutant bars | 12 runs and four extra benches; 100% and 100%; 86.7% and 90.0% | the same | signoff-15, sign-off | met |
| Equivalence, DRC, LVS, antennas, electrical, crossings | limits | clean | clean | clean | signoff-15, sign-off | met |
| Hand-off views | SOW | each built and checked | seven views and the spare map | none | signoff-15, `make handoff check-handoff PART=u20` | met |
| Base record | 2.0 | the release layout's checksums, checked, and the check seen to fail | `eco/base_u20.txt` matched; stops on a wrong checksum | none | signoff-15, `make base-check`, `make base-check-proof PART=u20` | met |
| Sign-off | SOW | SIGNOFF PASS | PASS with `--record` and with `--release` | FAIL, then OPEN | signoff-15, signoff-15r | met |

## Releases

| Release | Commit | What it changed | Runs | Built now by |
|---|---|---|---|---|
| 2.0 | f96e7a9 | the 20-unit derivative for the 20-unit chip: its design description, floorplan, clock tree and flow settings beside release 1.3's in one tree | signoff-15, signoff-15r (first pass u20-signoff-1) | `make signoff THREADS=8` in this tree; `make base-check` against [eco/base_u20.txt](eco/base_u20.txt) |
| 1.3 | 4ec1a21 | `core_clk` at 160 MHz, release 1.2.1's function in the RTL and bench, shallower pair-mass, compare and register read paths with no stage added, a new layout on every layer | signoff-13, signoff-13r | `make signoff THREADS=8` in this tree; `make base-check` against [eco/base.txt](eco/base.txt) |
| 1.2.1 | 79c67d3 | `EVENT_COUNT` wraps, `INFO` reads version `0x02`, by a metal-only ECO with 9 spare gates and a spare tie (the same layouts were built at d6330e6 in an earlier form) | signoff-11, signoff-11r | `make signoff THREADS=8` at 79c67d3, which patches release 1.2 with [eco/release_1_2_1](eco/README.rst) |
| 1.2 | 0a46a35 | 60 spare-cell modules in the base layers, a spare-cell map, a check of the SRAM clock leads | signoff-9, signoff-9r | `make signoff THREADS=8` (or `make final`) at 79c67d3 |
| 1.1 | 3572b2f | the flow: shared ties, fewer buffers, smaller register trees, repeated SRAM trees | signoff-7, signoff-8, signoff-8r | `make final THREADS=8` at 3572b2f |
| 1.0 | 7ae4124 | the first signed-off layout | signoff-4, signoff-4r | `make final THREADS=8` at 7ae4124 |

The tree holds release 1.3 and the 20-unit derivative. `make ci`, `make signoff` and `make base-check` build and
check both parts, release 1.3 first (`PART=u16`, the default, in `build/`) and then the derivative (`PART=u20`, in
`build/u20/`); `PART=...` on the command line takes one. Every change that the derivative needed is a setting of its
part (`flow/u20/settings.tcl`, the part's lines of `tools/tools.mk`) or is switched by the unit count, and release
1.3's layout built from this tree keeps the checksums of `eco/base.txt`: in the release run signoff-15 release 1.3's
part gave SIGNOFF PASS with its release figures (those of signoff-13) and matched `eco/base.txt`. Each part's base
record (`eco/base.txt`, `eco/base_u20.txt`) holds the final DEF and GDS checksums that its next metal-only ECO patches.
The patches of release 1.2.1 stay in `eco/release_1_2_1` as its record; they apply to the tree of 79c67d3, and no
target of this tree reads them. A metal-only ECO of the 133 MHz parts is made on a branch from 79c67d3. The
narratives, the tables of releases 1.0 and 1.1, and the missed targets' attempts are in
[doc/releases.rst](doc/releases.rst).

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
redone only when the content of its inputs changes. The base's checksums hold for `THREADS=8`.

## Closed and open

Release 1.3 is **signed off**: on a clean checkout of 4ec1a21 with an empty build folder, `make signoff THREADS=8
SIGNOFF_ARGS=--record` built the layout and gave SIGNOFF PASS (29 passed) with `signoff/hodder_gtl_160.toml`, the
own checks, unit benches, full-length runs, the gate checker's proof and the hand-off checks passed, and `--release`
gave SIGNOFF PASS (30 passed, record included) (runs signoff-13 and signoff-13r,
[runs/release_1_3.rst](runs/release_1_3.rst)). Every target of the statement of work and every own target of
release 1.3 is met. The first release run, signoff-12 at abc0862, built the same final DEF and GDS and passed
everything but the hand-off Liberty check, whose tolerance was then corrected (commit 4ec1a21). Releases 1.2.1,
1.2, 1.1 and 1.0 were signed off before.

Open, in `signoff/pending` as the project's own rows, with their attempts in
[runs/release_1_3.rst](runs/release_1_3.rst) and [doc/releases.rst](doc/releases.rst):

* `release-1.2:placed_cells`: 40,939 cells against 40,364 (release 1.3's own cap of 42,470 is met).
* `release-1.1:placed_cells`: 40,939 cells against 36,000.

Release 1.2's and release 1.1's power targets, scaled to 160 MHz (61.0 and 59.9 mW), are met with 59.40 mW, so
their rows are closed.

Release 2.0, the 20-unit derivative, is **signed off**: on a clean checkout of f96e7a9 with an empty build folder,
`make signoff THREADS=8 SIGNOFF_ARGS=--record` built both parts and gave SIGNOFF PASS for each, the derivative's own
checks, unit benches, load report, gate checker and its proof and its hand-off checks passed, `--release` gave SIGNOFF
PASS for both parts, and `make base-check THREADS=8` matched both base records (runs signoff-15 and signoff-15r,
[runs/release_2_0.rst](runs/release_2_0.rst)). Closure met the register skew and mean insertion delay (0.198 and
1.985 ns against 0.25 and 2.0 ns) with far register groups on taps of their own, freed the spare flop (every spare
is free), cut the placed cells from 48,338 to 46,308 and the hold cells from 2,440 to 1,135, and kept the outline.
Open, in `signoff/pending` as the project's own row, with its four attempts in
[runs/release_2_0.rst](runs/release_2_0.rst):

* `release-2.0:cell_power`: 69.22 mW of cells at full load against the cap of 67.82 mW (first pass 69.77 mW). The
  clock network's 16.14 mW is within its share; the clusters' busy flops, 1.153 times release 1.3's where the cap
  scales by 1.119, and the larger die's repair buffers make the rest.

Known weaknesses, each described in [doc/releases.rst](doc/releases.rst), section Known weaknesses:

* By the design review, the locked STATUS probe cases cover 15 of the 16 phases of the 6.25 ns to 20 ns clock ratio; no further case was added, and the count was not repeated here.
* By the design review, the bench's argument for a core reset during a write keeps only about 0.25 ns at 6.25 ns; the bench is locked and was not changed.
* Sign-off's mutants: over all modules 2, 13, 21 and 23 survive (26 of 30, 86.7% against a bar of 85%, so one more survivor would fail it), in the control logic 90 and 94 (18 of 20, against 70%). Mutants 2 and 21 are carry faults of the pair-mass adder, which the pair-mass unit bench catches but which sign-off applies to the whole design only; 13 is a never-reset synchronizer stage that no port shows; 23, a unit gate's fold input stuck at 1, is caught by the gate checker (`make sim-gates`); 90 is a write enable that the test-mode reset fix made redundant; 94 holds a lookup SRAM's read enable during its own writes.
* The register block's unit bench is an extra bench, which binds no release: a mutant of the wrap logic is caught at a release only by the full-length run, outside sign-off.
* The count saturation at 15 in a unit is never reached by the bench (seen when the count update was split during the RTL work, which showed the branch uncovered).
* The C6 subtract of the pair-mass block, which synthesis builds as a ripple chain, misses the setup target at placement by up to 0.17 ns and is met only by the clock-tree stage's repair.
* The register block's new decode gate takes its enable from logic (the request being executed), not from a flop beside the gate.
* Small margins: the farthest tied input is 59.0 um from its tie against 60 um; hold at fast is 0.073 ns against the 0.05 ns target; the mutant score over all modules is one mutant above its bar (26 of 30 against 85%).
* Placement at 6.25 ns is sensitive: at densities 0.80 and 0.85 global routing went over its bound, and the ECO stage's register skew moved between 0.251 and 0.281 ns with small changes of the flow.
* The routing stage's bound on tracks over the kept-back share was raised from 4,000 to 6,000 on the evidence of one clean route at 4,655 (trial B6); the release layout had 2,705.
* The hand-off Liberty check's tolerance was corrected after the first release run: it takes 3% of each arc's clock insertion and path to the port, at least 20 ps, where it took 3% of the insertion alone.
* The spare flops' clock gates take their enable from the flop's own output, not a tie (trial S0 of release 1.2).
* The base's checksums hold with `THREADS=8`; another thread count gives another routing, which `make base-check` refuses.
* After a core reset released with `test_mode` at 1, some clock gates open once at the first edge, loading no register that a port shows.
* Each cluster's operand-register gate takes its enable through an AND of two flops, not straight from one flop as the plan asks.
* Hold repair adds 1,291 cells, 796 of them in the ECO stage after the early-leaf and SRAM-lead trims of the clock tree.
* Power and IR figures rest on the SRAMs' typical-corner Liberty and are estimates.
* Sign-off reports utilization over the core's rectangle (39.3%); the project's own check measures it over the L.
* The own floorplan check now counts rows a full site high; on release 1.3's final layout it reads 52.4% where run signoff-13's check read 52.5%.

Known weaknesses of the derivative (run record of release 2.0):

* The mean insertion delay is 1.985 ns against 2.0 ns, 0.015 ns of margin; in the tree trials the same settings moved
  by up to 0.1 ns with small changes of the flow or the netlist, so any change to the derivative's layout must be
  judged on its sign-off figure again.
* The far groups are named by instance patterns in `flow/u20/settings.tcl`, so a renamed module leaves its registers
  on the corner tap; the clock-tree stage stops on a group that matches nothing.
* The units' threshold and compare registers load unread values in 75% and 82% of their loads at full load (the load
  report); gates of their own cut that in the RTL (attempt P3) but their layout missed the skew, and were not taken.
* The clock-tree stage's floor on the SRAM leads delays the capture branch of an SRAM that leads by less than 0.87 ns;
  in the trials of P3 that delayed cluster 0 by 0.3 to 0.4 ns.
* Sign-off applies mutants to the whole design only, so extra benches whose top is a block (the register and pair-mass unit benches, the 20-unit register decode bench) can never catch one; only a bench of the top counts.
* Over all modules 26 of 30 mutants are caught by the design's own bench (86.7%, one above the 85% bar); the carry case that catches mutants 2 and 23 is an extra bench, which binds no release. Survivors 13, 25, 90 and 94 change no port.
* The carry case exists at 20 units only, and `make cases` writes it with its own generator, not the model's case generator.
* The four-state reset bench runs the core clock at 7.5 ns, not 6.25 ns.
* The power check's `--reuse-activity` mode judges earlier runs and does not check their unit count again.
* The fifth SRAMs stand about 1 mm from the units they feed; their read data crosses the corner square, with no register stage in reserve beyond the one the plan allows.
* Only synthetic cases exercise a non-square outline in the floorplan check; the derivative's box is square.
* The object inputs keep 0.085 ns of hold at fast, against release 1.3's 0.132 ns.
