# Hodder-GTL

Hodder-GTL is the trigger-condition processor of a Level-1 global trigger chip in IHP SG13G2. It takes the 24
candidate objects of an event on a 64-bit stream, runs a microcoded menu of up to 32 instructions on two clusters
of eight condition units, and folds the results into a 64-bit algorithm word that leaves with the event number.
It accepts one event every 32 cycles of its 133 MHz core clock and is configured over APB while stopped. It is one
flat block of 40,442 placed cells, 1,200 of them spare cells and their ties, and 13 SRAMs on an L-shaped outline
around the chip's link receiver bank. The current hand-off is release 1.2.1.

![Macros, spare-cell modules, cell density and pins of release 1.2.1, run signoff-11](runs/pictures/overview_signoff-11.png)

The picture shows the SRAMs, the spare-cell modules, the cell density and the pins by interface of release
1.2.1's final layout (run signoff-11). The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the notes for placing the block in the chip, metal-only ECOs
included, are in [doc/integration.rst](doc/integration.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and the releases with their records are in
[doc/releases.rst](doc/releases.rst). Runs are in [runs/](runs/README.rst). The tools and the step each one runs
are in [tools/README.rst](tools/README.rst).

## Targets and results

Every figure is release 1.2.1's, from run signoff-11: `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean
checkout of 79c67d3, whose sign-off of the patched layout and own checks on it give the figures, unless
a row names signoff-11r (`--release`). Power and IR figures rest on the SRAMs' typical-corner Liberty, which has
one energy per access, so they are estimates. The targets come from the statement of work (SOW), the sign-off
limits, and releases 1.0 to 1.2.1.

| Target | From | Limit | Release 1.2.1 | Run, checked by | State |
|---|---|---|---|---|---|
| Setup at slow, 5% OCV, 0.2 ns uncertainty | SOW | WNS at least 0 in both modes | +0.633 ns `func`, +28.24 ns `shift` | signoff-11, sign-off slack | met |
| Setup margin in `func` | 1.1 | at least +0.375 ns | +0.633 ns | signoff-11, sign-off slack | met |
| Hold at slow and fast, 50 ps uncertainty | SOW | WNS at least 0 | +0.239 ns at slow, +0.071 ns at fast | signoff-11, sign-off slack | met |
| Hold margin at fast | 1.0 | 0.05 ns beyond the uncertainty | +0.071 ns | signoff-11, sign-off slack | met |
| I/O budgets | SOW | objects 2.7 ns in, decisions 3.8 ns out, APB 9 ns | met in every mode and corner | signoff-11, sign-off slack and constrained | met |
| Throughput | SOW | 32 cycles per event | 32 | signoff-11, sign-off goals | met |
| Latency after the last object word | SOW | at most 52 cycles | 48 worst | signoff-11, sign-off goals | met |
| Outline | SOW | L round the notch, die at most 4,760,000 um2 | 4,603,200 um2 (2,100 x 2,192 um) | signoff-11, sign-off goals, own floorplan check | met |
| Utilization of the L | SOW | 50%, within 5 points | 52.8% | signoff-11, own floorplan check | met |
| Edges, layers, taps | SOW | pins on their edges, signals on Metal1 to Metal5, five taps per rail | 273 pins on their edges, none above Metal5, five taps per rail | signoff-11, own floorplan check, sign-off routing and grid | met |
| Idle power | SOW | at most 15% of full load | 9.83% (5.19 of 52.77 mW of cells) | signoff-11, own power check | met |
| Partial-load power | SOW | at most 55% of full load | 29.33% (15.48 of 52.77 mW) | signoff-11, own power check | met |
| Clock gating | SOW | at least 92% of flops, two levels | 94.83% of 6,832 flops, two levels | signoff-11, own gating check | met |
| Memory enables | SOW | no SRAM selected when idle or in a disabled cluster | no assertion fired | signoff-11, sign-off bench and gatesim | met |
| Static IR drop at 1.25 times full load | SOW | at most 2% per rail | 0.78% VDD, 0.63% VSS | signoff-11, own IR map | met |
| Static IR drop at full load | limits | at most 1.6% per rail | 0.628% VDD, 0.512% VSS | signoff-11, sign-off ir | met |
| Transitions | limits | 0.75 ns data and static, 0.30 ns clock | worst 0.7495 ns at `spare_01_buf_0/A` at slow | signoff-11, sign-off electrical | met |
| Capacitance and fanout | limits | Liberty limits, fanout 8 | no pin over | signoff-11, sign-off electrical | met |
| Clock slew and port skew | limits | 150 ps at typical; port registers within 0.5 ns | 63 ps; 0.077 ns | signoff-11, sign-off clocks | met |
| `core_clk` register skew and mean insertion delay at slow | 1.1 | at most 0.25 ns and 2.0 ns | 0.241 ns and 1.899 ns | signoff-11, sign-off clocks | met |
| SRAM clock lead over the capture registers | 1.1 | 0.85 to 1.2 ns | 0.986 to 1.121 ns | signoff-11, own lead check | met |
| Placed cells without fill and SRAMs | 1.1 | at most 36,000 | 40,442 | signoff-11, sign-off size figure | **missed**, pending |
| Placed cells, spares allowed | 1.2 | at most 40,364 | 40,442 | signoff-11, sign-off size figure | **missed**, pending |
| Standard-cell power at full load | 1.1 | at most 49.9 mW | 52.77 mW | signoff-11, own power check | **missed**, pending |
| Standard-cell power, spares allowed | 1.2 | at most 50.86 mW | 52.77 mW | signoff-11, own power check | **missed**, pending |
| Spare cells | 1.2 | 60 modules, every register within 200 um | 60 modules, worst 164.4 um, 9 gates and a tie used | signoff-11, own spare check | met |
| Tie cells | 1.1 | at most 8 inputs within 60 um | 2,078 ties, farthest input 53.0 um | signoff-11, own floorplan check | met |
| Scan chains | SOW | eight core chains within one flop, one APB chain | 836 x 2, 835 x 6 and 135, each shifted clean | signoff-11, own scan shift | met |
| Reset | SOW | no control output unknown after reset | none, on the copy's RTL and the patched netlist | signoff-11, own four-state simulation | met |
| Bench, coverage, mutants | limits | every run, 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 12 runs and the unit bench; 100% and 100%; 29 of 30 and 18 of 20 | signoff-11 and signoff-11r, sign-off | met |
| Equivalence | limits | patched netlist equal to the copy's synthesis and RTL | proved, 104 of 6,772 registers on random runs | signoff-11, sign-off equiv and rtl | met |
| DRC, LVS, routing, antennas | limits | clean, no waiver | clean | signoff-11, sign-off | met |
| Metal-only change | 1.2.1 | no cell added, removed, resized or moved; base layers and Via3 up unchanged | 0, 0, 0, 0; 25 nets rerouted; Via1, Metal2, Via2, Metal3 changed | signoff-11, sign-off frozen and goals, `make eco-masks` | met |
| `EVENT_COUNT` wraps, `INFO` reads `0x02` | 1.2.1 | the full-length run passes | passes on the copy's RTL and on the patched netlist | signoff-11, own full-length run | met |
| Hand-off views | SOW | each built and checked | seven views; Liberty arcs within 21.3, 37.7 and 13.7 ps at typical, slow and fast | signoff-11, `make eco-handoff` | met |
| Sign-off | SOW | SIGNOFF PASS | PASS for release 1.2 and 1.2.1, with `--record` and with `--release` | signoff-11, signoff-11r | met |

## Releases

| Release | Commit | What it changed | Runs | Built now by |
|---|---|---|---|---|
| 1.2.1 | 79c67d3 | `EVENT_COUNT` wraps, `INFO` reads version `0x02`, by a metal-only ECO with 9 spare gates and a spare tie; the same layouts were built at d6330e6 in an earlier form, with the RTL change in the tree | signoff-11, signoff-11r (signoff-10, signoff-10r at d6330e6) | `make eco-signoff`: the patches of [eco/release_1_2_1](eco/README.rst) on a copy of the tree |
| 1.2 | 0a46a35 | 60 spare-cell modules in the base layers, a spare-cell map, a check of the SRAM clock leads | signoff-9, signoff-9r; base of signoff-11 | `make final`, then `make base-check` against [eco/base.txt](eco/base.txt) |
| 1.1 | 3572b2f | the flow: shared ties, fewer buffers, smaller register trees, repeated SRAM trees | signoff-7, signoff-8, signoff-8r | `make final THREADS=8` at 3572b2f |
| 1.0 | 7ae4124 | the first signed-off layout | signoff-4, signoff-4r | `make final THREADS=8` at 7ae4124 |

The tree holds release 1.2, the frozen base: its RTL, bench, model and cases, which `make final` builds into the
same final DEF and GDS as at release 1.2. Release 1.2.1 stands in `eco/release_1_2_1` as patches of the RTL, model,
cases, bench and unit bench, which make applies to a copy of the tree, and as a patch script that rewires the
base's final database on Metal2 and Metal3. Releases 1.0 and 1.1 rebuild their recorded final DEF checksums from
their commits. The commits after 79c67d3 change documents and records only (`git diff 79c67d3 -- rtl tb model tests eco flow constraints scripts signoff Makefile '*.mk'` is empty). The narratives, the tables of releases 1.0 and 1.1, and the missed targets' attempts are in
[doc/releases.rst](doc/releases.rst).

## Building

You need the tools named in [tools/README.rst](tools/README.rst) (synthesis, place and route, simulation and
equivalence), OpenROAD, Verilator, KLayout, Python 3 with pytest, rsync, patch, the IHP SG13G2 kit in `$PDK_ROOT`,
and the `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run`): sign-off's lock, design, bench, coverage and mutants on release 1.2, and its design, bench, coverage and mutants on release 1.2.1's copy, the generated cases of both against their generator, the flow through placement with its checks, equivalence of the placed netlist, early sign-off, tests of the own scripts |
| `make final`, `make base-check` | the flow into `build/`, stage by stage, and the base's checksums |
| `make signoff` | both layouts from a clean checkout: the base to GDS with its checksum check, its whole sign-off with `signoff/hodder_gtl.toml` and the own checks, then release 1.2.1's copy, patch and GDS, its whole sign-off with `signoff/hodder_gtl_1_2_1.toml`, the own checks on the patched layout, the copy's bench, unit bench and full-length run, and the full-length run on the patched netlist; `SIGNOFF_ARGS=--record` records both configurations' rows |
| `make eco-handoff` | release 1.2.1's hand-off views (GDS, LEF, netlist, SPEF, Liberty by corner, SDC by mode, spare-cell map) into `build/release_1_2_1/handoff`, each checked against the layout or the sign-off run (`make handoff check-handoff` for the base) |
| `make eco-masks` | the masks in which the patched GDS differs from the base's |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files, and a stage is
redone only when the content of its inputs changes. The base's checksums hold for `THREADS=8`.

## Closed and open

Release 1.2.1 is **signed off**: on a clean checkout of 79c67d3 with an empty build folder, `make signoff THREADS=8 SIGNOFF_ARGS=--record` rebuilt release 1.2 with its recorded checksums and gave SIGNOFF PASS for it (29 passed), patched it into release 1.2.1 with run signoff-10's checksums and gave SIGNOFF PASS for that (30 passed); the own checks, the full-length runs and both hand-offs' checks passed, and `--release` gave SIGNOFF PASS for both (runs signoff-11 and signoff-11r, [runs/release_1_2_1_eco_form.rst](runs/release_1_2_1_eco_form.rst)). Every target of the statement of work and of release 1.2.1 is met; releases 1.2, 1.1 and 1.0 were signed off before.

Open, in `signoff/pending` as the project's own rows, with their attempts in [doc/releases.rst](doc/releases.rst):

* `release-1.1:placed_cells` and `release-1.2:placed_cells`: 40,442 cells against 36,000 and 40,364.
* `release-1.1:cell_power_mw` and `release-1.2:cell_power_mw`: 52.77 mW against 49.9 and 50.86 mW.

Known weaknesses, each described in [doc/releases.rst](doc/releases.rst), section Known weaknesses:

* The spare flops' clock gates take their enable from the flop's own output, not a tie, since a tied enable left them unclocked under the functional constraints (trial S0).
* The patch of release 1.2.1 names release 1.2's instances and nets and checks each moved pin first, so it applies to that base alone.
* The base's checksums hold with `THREADS=8`; another thread count gives another routing, which `make base-check` refuses.
* The register block's unit bench is an extra bench, which does not bind at a release; there the wrap mutant is caught only by the full-length run, outside sign-off.
* The patch's new wires detour round the held nets: the read response's setup slack fell from +0.959 to +0.633 ns.
* The patch's worst transition is 0.7495 ns against 0.75 ns at `spare_01_buf_0/A`, at the slow corner.
* Small margins: hold at fast 0.071 ns against the ECO stage's 0.05 ns target, `scan_en` 0.692 ns against 0.75 ns, register skew 0.241 ns against 0.25 ns.
* The clock-tree stage applies the SRAM lead floor before each memory tap's trim; only `make check-leads` on the final database measures the leads.
* `apb_clk`'s mean insertion delay is 2.050 ns at slow (sign-off's `clock_latency_ns`), which no target bounds.
* Hold repair adds 1,135 cells, most after global routing.
* Power and IR figures rest on the SRAMs' typical-corner Liberty and are estimates.
* Sign-off's comparison with the RTL leaves 104 of 6,772 registers, the pair-mass copies, to its random runs; its comparison with the copy's synthesis proves every point.
* Three mutants survive, within the bars: the never-reset first stage of the link synchronizer, which no port shows, a write enable that the test-mode reset fix made redundant, and a lookup SRAM read enable during writes, which sign-off set aside in some runs and not in others.
* After a core reset released with `test_mode` at 1, some clock gates open once at the first edge, loading no register that a port shows.
* Each cluster's operand-register gate takes its enable through an AND of two flops, not straight from one flop as the plan asks.
* Global routing reports 3,307 tracks over the kept-back share after repair, all on edges with free tracks; detailed routing is clean.
* 359 buffers and inverters of the timing-driven placement remain, which buffer removal refused or which reach a port.
* Sign-off reports utilization over the core's rectangle (39.5%); the project's own check measures it over the L.
