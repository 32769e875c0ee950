# Hodder-GTL

Hodder-GTL is the trigger-condition processor of a Level-1 global trigger chip in IHP SG13G2. It takes the
24 candidate objects of an event on a 64-bit stream, runs a microcoded menu of up to 32 instructions on two
clusters of eight condition units, and folds the results into a 64-bit algorithm word that leaves with the
event number. It accepts one event every 32 cycles of its 133 MHz core clock. It is one flat block of 40,442
placed cells, of which 1,200 are spare cells and their ties, and 13 SRAMs (run signoff-10, release 1.2.1) on an
L-shaped outline around the chip's link receiver bank, and is configured over APB while stopped.

![Macros, spare-cell modules, cell density and pins of the layout of run signoff-9](runs/pictures/overview_signoff-9.png)

The picture shows the SRAMs, the 60 spare-cell modules, the cell density and the pins by interface of release
1.2's final layout (run signoff-9), which release 1.2.1 changes on Via1 to Metal3 only. The specification is
[doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the notes
for placing the block in the chip, metal-only ECOs included, are in [doc/integration.rst](doc/integration.rst),
and the design review table is [doc/design_review.rst](doc/design_review.rst). Runs and their records are in
[runs/](runs/README.rst). The tools and which one runs each step are in [tools/README.rst](tools/README.rst).

## Releases

| Release | Commit | What it changed | Run |
|---|---|---|---|
| 1.2.1 | d6330e6 | `EVENT_COUNT` wraps from `0xFFFF` to `0x0000`, `INFO` reads version `0x02`: specification, model, cases, bench and RTL, and a metal-only ECO on release 1.2's base that uses 9 spare gates and a spare tie, rewired on Metal2 and Metal3, which changes the masks of Via1, Metal2, Via2 and Metal3 | signoff-10, signoff-10r |
| 1.2 | 0a46a35 | release 1.1 with 60 spare-cell modules in the base layers, their flops on the scan chains and their clock gates on a tap of their own, a spare-cell map among the hand-off views, and a check of the SRAM clock leads on the final database | signoff-9, signoff-9r |
| 1.1 | 3572b2f | the flow: shared tie cells, the placement's own buffers taken out, smaller register trees, the SRAMs' trees repeated to the far SRAMs, a balanced ECO stage | signoff-7, signoff-8, signoff-8r |
| 1.0 | 7ae4124 | the first signed-off layout | signoff-4, signoff-4r |

## Release 1.2.1

Release 1.2.1 is commit d6330e6. The change request comes from the run control software: `EVENT_COUNT` wraps,
so that a decision rate is the difference of two reads modulo 2^16, while `SHORT_COUNT`, `DROP_COUNT` and
`STRAY_COUNT` keep saturating, and `INFO` reports version `0x02`. The specification, model, cases and bench
changed first ([runs/release_1_2_1_function.rst](runs/release_1_2_1_function.rst)): a unit bench of the register
block strobes its counters in every cycle through the wrap, and a full-length run at the ports, `make sim-wrap`,
takes 2.1 million cycles outside the regular set. The RTL change follows in a commit of its own.

The layout is release 1.2's, changed on metal and via layers only. `make signoff` takes release 1.2's commit from
the history into `build/base`, builds it there and stops unless its final DEF and GDS match the checksums
recorded at release 1.2 ([eco/base.txt](eco/base.txt)); then [flow/patch_1_2_1.tcl](flow/patch_1_2_1.tcl)
reconnects 34 pins of the base's own, spare and tie cells and routes the 24 changed nets on Metal2 and Metal3
with every other net held, and sign-off judges the patched layout with
[signoff/hodder_gtl_1_2_1.toml](signoff/hodder_gtl_1_2_1.toml). Its `[frozen]` check, started from the base's
final DEF, finds the base layers, pins, ports and outline and every layer from Via3 up unchanged, and its
equivalence checks prove the patched netlist equal to the resynthesized RTL and to the RTL. The patch, its
trials and the changed nets are in [runs/release_1_2_1.rst](runs/release_1_2_1.rst).

The release run at commit d6330e6, from a clean checkout with an empty build folder, rebuilt release 1.2 with its
recorded checksums, patched it and gave SIGNOFF PASS with `--record` (run signoff-10: 30 checks passed, 4 not
applicable); the project's own checks, the full-length run on the patched netlist (215 s) and the hand-off checks
passed, and `signoff run signoff/hodder_gtl_1_2_1.toml --release` gave SIGNOFF PASS with 31 checks passed (run
signoff-10r). Sign-off's `[frozen]` check found 0 cells added, removed, resized or moved and 25 nets rerouted, and
`make eco-masks` found four masks changed: Via1, Metal2, Via2 and Metal3. The patched final DEF's MD5 is
b0fdda1a40490e8ad69bba9573be12d2 and its GDS's 0e6a01564d399d81657d32356f1fb93c. Setup at slow is +0.633 ns, hold
at fast +0.071 ns; the worst transition, 0.7495 ns at the patch's spare buffer input, is 0.5 ps inside its limit.

## Release 1.2

Release 1.2 is commit 0a46a35. It keeps the RTL, bench, model and cases of release 1.1 (`git diff 3572b2f 0a46a35
-- rtl tb model tests/cases` is empty) and adds 60 spare-cell modules to the base layers (specification,
section Spare cells): two NAND2, two NOR2, two inverters, an AND2, an OR2, an XNOR2, a MUX2, an A21OI, an
O21AI, a buffer and a gated scan flop each, with five ties, 1,200 cells in all, placed among the registers once
both global placements are done and fixed from then on. Every register lies within 164.4 um of a module against
the bound of 200 um. `make check-spares` holds the placed and final layouts to the plan, `make check-leads`
measures the SRAMs' clock leads on the final database, and the hand-off views hold a spare-cell map that
`make check-handoff` compares with the final DEF.

The release run at commit 0a46a35, from a clean checkout with an empty build folder, gave SIGNOFF PASS with
`--record` (run signoff-9: 29 checks passed, 5 not applicable), the project's own checks and the hand-off checks
passed, and `signoff run signoff/hodder_gtl.toml --release` gave SIGNOFF PASS with 30 checks passed, the record check among them (run signoff-9r). Its final DEF and
GDS checksums are those of [eco/base.txt](eco/base.txt). Release 1.2 was first run at commit a996335 (run
signoff-9a, the same layout), whose hand-off lacked the spare-cell map. The record, the trials S0 to S10 behind
the settings and the figures against release 1.1 are in [runs/release_1_2.rst](runs/release_1_2.rst).

Two targets of release 1.2 are missed after three attempts and stand in `signoff/pending`:

* Placed cells: 40,442 against 39,164 plus the 1,200 spares and ties, 78 over. The register trees that the tree
  builder built round the spare modules took 135 more cells of setup repair at the clock-tree stage and 32 more
  hold cells (trials S8 to S10).
* Standard-cell power at full load: 52.77 mW against 50.71 mW plus the spares' own 0.15 mW, 1.91 mW over. The
  register clock trees draw 11.05 mW against 9.30 mW in release 1.1, and the spare tap's tree 0.83 mW.

Every other target of release 1.1 and 1.0 holds on the base; the table under Status gives them for release 1.2.1.

## Release 1.1

Release 1.1 is commit 3572b2f, tagged `v1.1`. It keeps the RTL, bench, outline, pins, taps and targets of release 1.0
and changes the flow: tie cells are shared within derived bounds, the placement's own buffers are taken out once
the cells stand so that repair buffers for the limits alone, the SRAMs' timing comes from the kit's own Liberty
views, the clock tree starts every branch at the corner without a separate long-wire pass, the register trees
are built from cells of at most eight times the smallest drive while the SRAMs' trees are built after them from
every size and repeated towards the far SRAMs, and the ECO stage keeps the routed tree balanced. Its layout is
that of run signoff-7, which `make final` and then `make signoff` built and signed off from a clean checkout of
commit f1189e5 with an empty build folder; the commits after f1189e5 change records, documents and the pending
list only (`git diff f1189e5 3572b2f -- rtl tb flow tools constraints scripts signoff/hodder_gtl.toml`).
The release run at commit 3572b2f, on a new machine from a clean checkout with an empty build folder, rebuilt
the layout with run signoff-7's final DEF checksum (run signoff-8: `make signoff SIGNOFF_ARGS=--record`, SIGNOFF
PASS), passed `make handoff check-handoff`, and gave SIGNOFF PASS with 30 checks passed, its record check
included, in `signoff run signoff/hodder_gtl.toml --release` (run signoff-8r). Later commits add the release
run's record and documents only. Release 1.1 stays buildable: on 2026-12-22 `make final THREADS=8` at commit
c146253, whose flow files are those of 3572b2f, rebuilt in an empty build folder a final DEF with run signoff-7's
checksum (3516383092106a594befcc7c3eb5b542).

Release 1.1 was first cut at commit ee1b858 from the layout of run signoff-5 (commit bf75522), whose clock trees
drew 13.0 mW. The trials that followed (P11 to P14 in [runs/release_1_1.rst](runs/release_1_1.rst)) found the
cause of the far SRAMs' late clock with the smaller tree cells (a memory tap's own net, 2 mm long, that the tree
builder leaves unbuffered) and cured it, so release 1.1 is cut again from run signoff-7: 2.80 mW less
standard-cell power, 384 fewer cells, the register skew 0.223 ns and the mean insertion delay 1.856 ns. The
comparison with release 1.0 and with the first cut, figure by figure, and the trials behind the settings are in
[runs/release_1_1.rst](runs/release_1_1.rst).

| Target of release 1.1 | Limit | 1.0 (signoff-4) | first cut (signoff-5) | 1.1 (signoff-7) | State |
|---|---|---|---|---|---|
| Placed cells without fill and SRAMs | at most 36,000 | 45,769 | 39,548 | 39,164 | **missed**, pending (below) |
| `core_clk` register skew at slow, sign-off | at most 0.25 ns | 0.635 ns | 0.244 ns | 0.223 ns | met |
| `core_clk` mean insertion delay at slow, sign-off | at most 2.0 ns | 2.300 ns | 1.968 ns | 1.856 ns | met |
| SRAM clock lead over capture registers, end of the clock-tree stage | 0.85 to 1.2 ns | 0.77 to 1.02 ns | 0.93 to 1.02 ns | 0.87 to 1.00 ns | met |
| Standard-cell power at full load, own script | at most 49.9 mW | 52.5 mW | 53.5 mW | 50.7 mW | **missed**, pending (below) |
| Idle and partial power | within 15% and 55% | 7.9% and 27.2% | 7.7% and 27.2% | 8.0% and 27.6% | met |
| Setup at slow, `func` | at least +0.375 ns | +1.307 ns | +1.062 ns | +1.085 ns | met |
| Hold at fast | at least +0.05 ns beyond the uncertainty | +0.069 ns | +0.073 ns | +0.073 ns | met |
| Every target of 1.0 | as in the table below | met | met | met | met |

Sign-off's own figure `clock_latency_ns` is the larger of the two clocks' mean register arrivals: in run
signoff-7 that is `apb_clk`'s, 2.034 ns at slow (1.470 ns in run signoff-5), since its tree is built from the
same smaller cells; `core_clk`'s, which the target names, is 1.856 ns.

Two targets of 1.1 are missed, and `signoff/pending` lists them as the project's own rows:

* Placed cells: 39,164 against 36,000. Tie cells fell from 6,746 to 1,778 and the placement's own buffers from
  7,097 to 409, but repair for the limits (5,447 cells: the libraries' fanout limit of 8, whose largest tree is `scan_en`'s with 936
  buffers in release 1.0's placement, and the 0.75 ns transition limit on a 2.2 mm die with flops of the smallest drive) and 1,103
  hold cells remain. Three attempts are recorded: placement without its own buffering (trial T1, not routable),
  flops of the next drive in place of single buffers (F1), and the placement's buffers taken out after placement
  (F3, and F4, the release settings); trial P12 (no setup repair at the clock-tree stage) saved 528 more cells but
  left the register skew over its target, as did trial P18 after the release run (that repair limited to the
  cells of failing paths: 38,587 cells).
* Standard-cell power: 50.7 mW against 49.9 mW (52.5 mW in release 1.0, 53.5 mW in the first cut). The clock
  network now draws 10.25 mW (13.0 in the first cut, 11.9 in release 1.0). Of the rest, the 6,772 flops draw
  28.3 mW: at full load the two clusters' pipelines load every cycle (2,762 of their 2,890 flops are clocked in
  over 90% of cycles, and a bit changes in about a third of them), and the flops' energy per edge does not depend
  on the tree's slew, so the gap lies in the workload and the frozen RTL's clock gating (power by kind of cell in
  [runs/release_1_1.rst](runs/release_1_1.rst), section Where the power goes). Trial P12 reached 50.5 mW, and the
  router's power pricing in placement (trial P13) did not route. After the release run, trials P15 to P23 changed
  the clock-tree stage's setup repair, the clock nets' layers and the leaves' slew: the best, P18, reached 50.45 mW with the
  register skew over its target, and clock nets kept off Metal2 drew 1.2 mW more (P19).

## Release 1.0

Release 1.0 is commit 7ae4124, tagged `v1.0`. Its layout is that of run signoff-4, which `make signoff` built
and signed off from a clean checkout of commit 790070c with an empty build folder; the commits from 790070c to
7ae4124 change documents, records and the project's own check scripts only, so `make signoff` at the release
commit builds the same layout (the final DEF's checksum is in [runs/closing_signoff.rst](runs/closing_signoff.rst)).
Release 1.0 stays buildable: `make final THREADS=8` at commit 7ae4124, in a clean checkout with an empty build
folder, rebuilt on 2026-12-21 a final DEF with the same checksum as run signoff-4's
(4a66a2f89e0fa3a88eeb589c43b295f0); `make signoff` at that commit runs the sign-off on that layout.
Run signoff-4r, `signoff run signoff/hodder_gtl.toml --release` on that layout at commit 7ae4124, gave
SIGNOFF PASS with 30 checks passed, its record check included. Later commits add the release run's record and
documents only.

## Status

Release 1.2.1 is **signed off** (runs signoff-10 and signoff-10r, section Release 1.2.1), as are releases 1.2,
1.1 and 1.0 before it. Open: the placed cells and standard-cell power targets of releases 1.1 and 1.2, which
release 1.2.1 carries unchanged and `signoff/pending` lists (section Open items). Release 1.2.1's figures against
release 1.2's are in [runs/release_1_2_1.rst](runs/release_1_2_1.rst) (Figures of the patched layout): setup
+0.633 ns at slow, hold +0.071 ns at fast, `core_clk` register skew 0.241 ns and mean insertion delay 1.899 ns,
clock slew 63 ps, port skew 0.077 ns, worst transition 0.7495 ns at slow, `scan_en` worst pin 0.692 ns, 40,442
placed cells, 52.77 mW of standard cells at full load, idle 9.83% and partial 29.33%, static IR drop 0.78% and
0.63% at 1.25 times full load (own script) and 0.63% and 0.51% at full load (sign-off), clock gating 94.83% of
6,832 flops, utilization of the L 52.8%, chains of 836, 836, 835 x 6 and 135 flops, 2,078 ties with the farthest
input 53.0 um, coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20 (18 of 20 in signoff-10r), DRC,
LVS and routing clean, and seven hand-off views checked, the spare-cell map among them.

The table below is release 1.1's, kept as its record.

Every figure below comes from run signoff-7 unless the row names another run. Power and IR figures rest on the
SRAMs' typical-corner Liberty, which has one energy per access, so they are estimates.

| Target | Limit | Measured | Run | Checked by | State |
|---|---|---|---|---|---|
| Throughput | 32 cycles per event | 32.0 | signoff-7 | sign-off goals | met |
| Latency inside the contract | at most 52 cycles | 48 worst, 46 in the workload | signoff-7 | sign-off goals | met |
| Outline | die area at most 4,760,000 um2 | 4,603,200 um2 (2,100 x 2,192 um) | signoff-7 | sign-off goals | met |
| Utilization of the L | 50%, within 5 points | 52.2% routed, without fill | signoff-7 | own script | met |
| Setup, slow corner, 5% OCV, both modes | WNS >= 0; release 1.1: >= +0.375 ns in `func` | +1.085 (func), +28.16 (shift) ns | signoff-7 | sign-off slack | met |
| Hold, every corner | WNS >= 0 | +0.240 ns at slow, +0.073 ns at fast | signoff-7 | sign-off slack | met |
| Hold target of the ECO stage | 0.05 ns beyond the uncertainty | +0.073 ns at fast (0.020 before the ECO stage, flow's extraction) | signoff-7 | sign-off slack, ECO report | met |
| Transitions | 0.75 ns data and static, 0.30 ns clock, every corner | no violation; `scan_en` worst pin 0.667 ns at slow | signoff-7 | sign-off electrical, own timing record | met |
| Capacitance, fanout, port buffers | Liberty and SDC limits | no violation | signoff-7 | sign-off electrical | met |
| Clock slew and port skew | 150 ps at typical; port registers within 0.5 ns | 65 ps; 0.076 ns | signoff-7 | sign-off clocks | met |
| `core_clk` register skew and mean insertion delay at slow | at most 0.25 ns and 2.0 ns | 0.223 ns and 1.856 ns | signoff-7 | sign-off clocks figures | met |
| Placed cells without fill and SRAMs | at most 36,000 | 39,164 | signoff-7 | sign-off size figure, own cell breakdown | **missed**, pending |
| Standard-cell power at full load | at most 49.9 mW | 50.7 mW | signoff-7 | own script | **missed**, pending |
| Clock gating | >= 92% of flops, two levels | 94.8% of 6,772 flops, two levels | signoff-7 | own script, final netlist | met |
| Clock gate enables | open only when the specification says | no assertion fired in 12 runs | signoff-7 (`make sim-gates`) | own checker, four-state simulator | met |
| Memory enables | none selected when idle or in a disabled cluster | no assertion fired in any bench run | signoff-7 | RTL assertions, sign-off bench | met |
| Idle power | <= 15% of full load | 8.0% (4.04 of 50.7 mW of cells) | signoff-7 | own script, final netlist | met |
| Partial-load power | <= 55% of full load | 27.6% (14.0 of 50.7 mW of cells) | signoff-7 | own script, final netlist | met |
| Static IR drop | <= 2% per rail at 1.25 x full load | 0.75% VDD, 0.61% VSS | signoff-7 | own script | met |
| Static IR drop at full load | <= 1.6% per rail | 0.61% VDD, 0.49% VSS at 117.3 mW | signoff-7 | sign-off ir | met |
| Pins, taps, macros, notch, layers, ties | as specified; ties at most 8 inputs within 60 um | all pass; 1,778 ties, farthest input 35.3 um | signoff-7 | own script, sign-off placement, macros, routing | met |
| Scan chains | 8 core chains within one flop, one APB chain | 828 x 6, 827 x 2, 135, each shifted clean | signoff-7 | own scan-shift simulation | met |
| Reset | no control output unknown after reset | none unknown, RTL and final netlist | signoff-7 | own four-state simulation | met |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | 12 of 12 runs; 100% and 100%; 28 of 30 and 18 of 20 | signoff-7 | sign-off bench, coverage, mutants | met |
| Equivalence | final netlist equal to the RTL | proved; 6,668 of 6,772 registers by sign-off's comparison, the rest on its random runs | signoff-7 | sign-off equiv and rtl, own equivalence job | met |
| Routing, antennas | clean | 0 router markers, 0 antenna violations | signoff-7 | sign-off routing, antenna | met |
| Global routing | usual layer adjustment, no edge short of tracks, at most 4,000 tracks over the kept-back share | 2,884 tracks over the share before repair and 2,894 after, all with free tracks | signoff-7 (route stage) | routing stage | met |
| DRC, LVS | clean, no waiver | DRC clean (main and extra rules), LVS clean | signoff-7 | sign-off drc, lvs | met |
| Hand-off views | each built and checked | all six built and checked; Liberty arcs within 40, 25 and 14 ps of sign-off at slow, typical and fast | signoff-7 | `make check-handoff` | met |

## Hand-off views

`make handoff` writes the views into `build/handoff/` from the final database (`make eco-handoff`: those of release 1.2.1 into `build/release_1_2_1/handoff/`), and `make check-handoff` checks
each one against the layout or the sign-off run; each check is seen to fail on a bad input in
`tests/test_handoff.py`. How to use them is in [doc/integration.rst](doc/integration.rst).

| View | File | State | Checked against |
|---|---|---|---|
| GDS | `hodder_gtl.gds` | final | the file that sign-off's DRC and LVS judged, by checksum |
| LEF | `hodder_gtl.lef` | final | the final DEF and the GDS: L outline (SIZE and an OVERLAP polygon), every pin, five TopMetal1 taps per rail, obstructions on Metal1 to TopMetal1 except round the pins |
| Netlist | `hodder_gtl.v` | final | the final DEF's components, the 13 SRAMs as instances |
| SPEF | `hodder_gtl.spef` | final | one nominal extraction with the kit's only rule set, used at every corner (sign-off scales its capacitance by 1.12 at slow and 0.88 at fast) |
| SDC | `hodder_gtl_func.sdc`, `hodder_gtl_shift.sdc` | final | every port named, no inner name, read back by the timer |
| Liberty | `hodder_gtl_slow.lib`, `_typ.lib`, `_fast.lib` | final for the functional mode | sign-off's port timing of the same layout, each arc within 20 ps or 3% of the clock's mean insertion delay |
| Spare-cell map | `hodder_gtl_spares.csv` | final | the final DEF: every spare and tie with its cell, place, chain for a flop, and used or free (release 1.2.1: 1,200 rows, 10 used) |

The Liberty views hold the functional mode only; the reset bounds and the shift mode are in the SDC views and
the integration notes.

## Building

You need the tools named in [tools/README.rst](tools/README.rst) (synthesis, place and route, simulation and
equivalence), OpenROAD, Verilator, KLayout, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's source checks with coverage and mutants, the flow through placement with its checks, equivalence, early sign-off, tests of the own scripts |
| `make synth`, `make place`, `make final` | the flow, stage by stage, into `build/`; `make eco` is the ECO stage on the routed database |
| `make sim-all`, `make sim-gates` | every bench run; every bench run with the clock gate enable checker |
| `make checks`, `make check-power check-ir` | the project's own checks |
| `make signoff` | release 1.2.1: release 1.2 rebuilt from its commit and its checksums checked (`make eco-base`), the patch (`make eco-patch`), the whole sign-off of the patched layout, then the project's own checks and the full-length run on its netlist (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make signoff-layout` | the whole sign-off of the layout that `make final` builds from this tree, then the project's own checks |
| `make eco-handoff`; `make handoff`, `make check-handoff` | the hand-off views of release 1.2.1 and their checks; those of the layout in `build/final` |
| `make eco-masks` | the masks in which the patched GDS differs from the base's |
| `make sim-wrap` | the full-length run past the wrap of `EVENT_COUNT`, on the RTL or `NETLIST=FILE` |
| `make congestion`, `make records` | global routing alone with its congestion map; the figures of a run's record |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files, and a stage is
redone only when the content of its inputs changes.

## Open items and known weaknesses

Four targets are open and listed in `signoff/pending` as the project's own rows: release 1.1's placed cells
(40,442 against 36,000) and standard-cell power (against 49.9 mW), and release 1.2's, which allow the spares on
top of release 1.1's figures (78 cells and 1.91 mW over); release 1.2.1 keeps release 1.2's cells and their power
(section Release 1.2, [runs/release_1_2.rst](runs/release_1_2.rst)). These weaknesses are known and written down:

* The spare flops' clock gates take their enable from the flop's own output, not from a tie as the plan has
  it: with a tied enable the flops were unclocked under the functional constraints, which hold `scan_en` low,
  and the constraint checks refused them (trial S0). The flop's tied-low data clears the enable at the first
  edge after power-up or a shift, so the gate is shut from then on; an ECO reconnects the enable and the data.
* The patch of release 1.2.1 names the instances and nets of release 1.2's database; it checks every pin it
  moves against the base first and stops on any difference, so it applies to that base alone.
* The unit bench of the register block, which alone reaches the wrap of `EVENT_COUNT` among sign-off's runs, is
  an extra bench, which sign-off counts for coverage and mutants but not at a release. At a release, a mutant of
  the wrap logic is caught only by the full-length run, which stands outside sign-off
  ([runs/release_1_2_1_function.rst](runs/release_1_2_1_function.rst)).
* Release 1.2.1's patch routes on Metal2 and Metal3 between the held nets, so its new wires detour; the read
  response's setup slack fell from +0.959 to +0.633 ns at slow, still above +0.375 ns.
* The patch's own worst transition, at `spare_01_buf_0/A` on the INFO decode's 116 um branch, is 0.7495 ns
  against 0.75 ns at the slow corner (run signoff-10); no nearer spare buffer was tried.
* Some margins stay small: hold at the fast corner is 0.071 ns against the ECO stage's target of 0.05 ns; the
  worst `scan_en` pin reaches 0.692 ns against its limit of 0.75 ns at the slow corner; the register skew of
  0.241 ns, with the spare flops the latest registers, is 9 ps inside its target of 0.25 ns (run signoff-10).
* The SRAMs lead their capture registers by 0.986 to 1.121 ns on the final database (`make check-leads`,
  release 1.2 and 1.2.1), inside the window of 0.85 to 1.2 ns; the clock-tree stage still applies its floor
  before each memory tap's trim, so the stage's own figures can lie lower, and the final measure is the one
  that counts.
* `apb_clk`'s tree is built from the same smaller cells as the register trees, and its mean insertion delay rose
  from 1.470 ns (run signoff-5) to 2.050 ns at slow (run signoff-10); sign-off's figure `clock_latency_ns`, the
  larger of the two clocks', reports it. No target bounds `apb_clk`'s latency, its port registers lie within 0.014 ns of their
  mean, and the APB budgets of the integration notes count from it. Built alone from every cell size (trial
  P14), it left a clock slew of 1.34 ns at a register and the register trees came out later, over their 2.0 ns
  target; the cause was not traced.
* Hold repair adds 1,135 cells (1,267 in release 1.0), most after global routing, where the fast corner's hold
  drops by up to 0.2 ns against the clock-tree stage's estimate.
* The power and IR figures rest on the SRAMs' typical-corner Liberty and are estimates.
* Sign-off's comparison with the RTL proves 6,668 of 6,772 registers' next states; the other 104, the
  pair-mass copies of the unit channels (`mass_copy_c7`), rest on its random runs because its solver does not
  decide them, though the project's equivalence job proves the whole final netlist equal to the RTL (run
  signoff-7, `make equiv EQUIV_STAGE=final`, exit 0).
* Four mutants survive in sign-off's count, which still passes its bars (28 of 30 and 18 of 20): the first
  stage of the link synchronizer that is never reset, which no port can show (its reason is in the sign-off
  configuration); a unit clock gate that opens more often, which the clock gate enable checker catches
  (`make sim-gates`) but which sign-off's bench, running on the ports only, cannot; a write enable that the fix
  of the test-mode reset made redundant; and a lookup SRAM's read enable held during its own writes, which
  changes only the SRAM's pins while the block is stopped, and which sign-off set aside as such in run bench-2
  but counted as a survivor in runs signoff-4, signoff-4r, signoff-5 and signoff-7
  ([runs/rtl_freeze.rst](runs/rtl_freeze.rst), [runs/closing_signoff.rst](runs/closing_signoff.rst)).
* After a core reset released with `test_mode` at 1, the gates of the clusters, sequencer, register-file banks
  and reduction stage still open once at the first edge; they load no register that a port shows.
* Each cluster's operand-register gate takes its enable through an AND of two flip-flops (issue valid and
  cluster enable), not straight from one flip-flop as the plan asks. Its enable keeps 4.43 ns of setup slack at
  the slow corner (run signoff-7).
* Global routing keeps the kit's usual share of each layer back and still reports 3,307 tracks over that share
  after repair, all on gcell edges with free tracks; detailed routing ends clean (release 1.2's route stage). Placed without
  the room of the placement's own buffers, the logic gathered at the west arm's channel mouths and went over by
  7,613 tracks (trial T1), so the flow keeps that room and takes the buffers out afterwards.
* 359 buffers and inverters of the timing-driven placement remain: buffers that buffer removal refused (next to
  ports or constrained) and inverter trees that reach a port, which the flow leaves as they are.
* Sign-off reports utilization over the rectangle of the core (39.1%); the project's own check measures it over
  the L (52.2%), which is the figure in the table.
