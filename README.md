# Hodder-GTL

Hodder-GTL is the trigger-condition processor of a Level-1 global trigger chip in IHP SG13G2. It takes the
24 candidate objects of an event on a 64-bit stream, runs a microcoded menu of up to 32 instructions on two
clusters of eight condition units, and folds the results into a 64-bit algorithm word that leaves with the
event number. It accepts one event every 32 cycles of its 133 MHz core clock. It is one flat block of 45,769
placed cells and 13 SRAMs (run signoff-4) on an L-shaped outline around the chip's link receiver bank, and is
configured over APB while stopped.

![Macros, cell density and pins of the layout of run signoff-4](runs/pictures/overview.png)

The picture shows the SRAMs, the cell density and the pins by interface of the final layout of run signoff-4;
the routed layout is [runs/pictures/final.png](runs/pictures/final.png). The specification is
[doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the notes
for placing the block in the chip are in [doc/integration.rst](doc/integration.rst), and the design review
table is [doc/design_review.rst](doc/design_review.rst). Runs and their records are in
[runs/](runs/README.rst).

## Release 1.0

Release 1.0 is commit 7ae4124, tagged `v1.0`. Its layout is that of run signoff-4, which `make signoff` built
and signed off from a clean checkout of commit 790070c with an empty build folder; the commits from 790070c to
7ae4124 change documents, records and the project's own check scripts only, so `make signoff` at the release
commit builds the same layout (the final DEF's checksum is in [runs/closing_signoff.rst](runs/closing_signoff.rst)).
Run signoff-4r, `signoff run signoff/hodder_gtl.toml --release` on that layout at commit 7ae4124, gave
SIGNOFF PASS with 30 checks passed, its record check included. Later commits add the release run's record and
documents only.

## Status

The design is **signed off**. Run signoff-4, the whole sign-off of the layout of the closing run, ended with
SIGNOFF PASS (29 checks passed, 5 not applicable: frozen, rebuilt, levels, faults and record, which wrote
`runs/signoff.csv`), and the project's own checks of the targets that the command does not measure all pass on
the same layout, as do the checks of the hand-off views. The release run of sign-off on the same layout
(signoff-4r) gave SIGNOFF PASS with 30 checks passed, every release bar and the record check included
([runs/closing_signoff.rst](runs/closing_signoff.rst)). Nothing is pending.

Every figure below comes from run signoff-4, the whole sign-off of the layout built by `make signoff` from a
clean checkout of commit 790070c with an empty build folder, unless the row names another run. Power and IR
figures rest on the SRAMs' typical-corner Liberty, which has one energy per access, so they are estimates.

| Target | Limit | Measured | Run | Checked by | State |
|---|---|---|---|---|---|
| Throughput | 32 cycles per event | 32.0 | signoff-4 | sign-off goals | met |
| Latency inside the contract | at most 52 cycles | 48 worst, 46 in the workload | signoff-4 | sign-off goals | met |
| Outline | die area at most 4,760,000 um2 | 4,603,200 um2 (2,100 x 2,192 um) | signoff-4 | sign-off goals | met |
| Utilization of the L | 50%, within 5 points | 53.6% routed, without fill | signoff-4 | own script | met |
| Setup, slow corner, 5% OCV, both modes | WNS >= 0 | +1.307 (func), +28.17 (shift) ns | signoff-4 | sign-off slack | met |
| Hold, every corner | WNS >= 0 | +0.239 ns at slow, +0.069 ns at fast | signoff-4 | sign-off slack | met |
| Hold target of the ECO stage | 0.05 ns beyond the uncertainty | +0.069 ns at fast (0.043 before the ECO stage, flow's extraction) | signoff-4 | sign-off slack, ECO report | met |
| Transitions | 0.75 ns data and static, 0.30 ns clock, every corner | no violation; `scan_en` worst pin 0.699 ns at slow | signoff-4 | sign-off electrical, own timing record | met |
| Capacitance, fanout, port buffers | Liberty and SDC limits | no violation | signoff-4 | sign-off electrical | met |
| Clock slew and port skew | 150 ps at typical; port registers within 0.5 ns | 69 ps; 0.234 ns | signoff-4 | sign-off clocks | met |
| Clock gating | >= 92% of flops, two levels | 94.8% of 6,772 flops, two levels | signoff-4 | own script, final netlist | met |
| Clock gate enables | open only when the specification says | no assertion fired in 12 runs | signoff-4 (`make sim-gates`) | own checker, four-state simulator | met |
| Memory enables | none selected when idle or in a disabled cluster | no assertion fired in any bench run | signoff-4 | RTL assertions, sign-off bench | met |
| Idle power | <= 15% of full load | 7.9% (4.14 of 52.5 mW of cells) | signoff-4 | own script, final netlist | met |
| Partial-load power | <= 55% of full load | 27.2% (14.2 of 52.5 mW of cells) | signoff-4 | own script, final netlist | met |
| Static IR drop | <= 2% per rail at 1.25 x full load | 0.77% VDD, 0.63% VSS | signoff-4 | own script | met |
| Static IR drop at full load | <= 1.6% per rail | 0.62% VDD, 0.51% VSS at 119.2 mW | signoff-4 | sign-off ir | met |
| Pins, taps, macros, notch, layers | as specified | all pass | signoff-4 | own script, sign-off placement, macros, routing | met |
| Scan chains | 8 core chains within one flop, one APB chain | 828 x 6, 827 x 2, 135, each shifted clean | signoff-4 | own scan-shift simulation | met |
| Reset | no control output unknown after reset | none unknown, RTL and final netlist | signoff-4 | own four-state simulation | met |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | 12 of 12 runs; 100% and 100%; 28 of 30 and 18 of 20 | signoff-4 | sign-off bench, coverage, mutants | met |
| Equivalence | final netlist equal to the RTL | proved; 6,666 of 6,772 registers by sign-off's comparison, the rest on its random runs | signoff-4 | sign-off equiv and rtl, own equivalence job | met |
| Routing, antennas | clean | 0 router markers, 0 antenna violations | signoff-4 | sign-off routing, antenna | met |
| Global routing | usual layer adjustment, no edge short of tracks, at most 4,000 tracks over the kept-back share | 2,593 tracks over the share, all with free tracks | signoff-4 (route stage) | routing stage | met |
| DRC, LVS | clean, no waiver | DRC clean (main and extra rules), LVS clean | signoff-4 | sign-off drc, lvs | met |
| Hand-off views | each built and checked | all six built and checked; Liberty arcs within 46, 26 and 16 ps of sign-off at slow, typical and fast | signoff-4 | `make check-handoff` | met |

## Hand-off views

`make handoff` writes the views into `build/handoff/` from the final database, and `make check-handoff` checks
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
| `make signoff` | the whole sign-off of the final layout, then the project's own checks (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make handoff`, `make check-handoff` | the hand-off views and their checks |
| `make congestion`, `make records` | global routing alone with its congestion map; the figures of a run's record |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files, and a stage is
redone only when the content of its inputs changes.

## Open items and known weaknesses

No target is open. These weaknesses are known and written down:

* The margins that were thin are designed now, but some stay small: hold at the fast corner is 0.069 ns
  against the ECO stage's target of 0.05 ns, and the worst `scan_en` pin reaches 0.699 ns against its limit of
  0.75 ns at the slow corner (run signoff-4).
* The power and IR figures rest on the SRAMs' typical-corner Liberty and are estimates.
* Sign-off's comparison with the RTL proves 6,666 of 6,772 registers' next states; the other 106, the
  pair-mass copies of the unit channels (`mass_copy_c7`), rest on its random runs because its solver does not
  decide them, though the project's equivalence job proves the whole netlist (run signoff-4).
* Four mutants survive in sign-off's count, which still passes its bars (28 of 30 and 18 of 20): the first
  stage of the link synchronizer that is never reset, which no port can show (its reason is in the sign-off
  configuration); a unit clock gate that opens more often, which the clock gate enable checker catches
  (`make sim-gates`) but which sign-off's bench, running on the ports only, cannot; a write enable that the fix
  of the test-mode reset made redundant; and a lookup SRAM's read enable held during its own writes, which
  changes only the SRAM's pins while the block is stopped, and which sign-off set aside as such in run bench-2
  but counted as a survivor in runs signoff-4 and signoff-4r, where its analysis did not finish
  ([runs/rtl_freeze.rst](runs/rtl_freeze.rst), [runs/closing_signoff.rst](runs/closing_signoff.rst)).
* In the closing run, `make signoff` stopped at the project's own power check, whose script could not read
  that layout's activity windows (a simulator code starting with '#'); the script was fixed in commit 76f22a8
  and the power, IR and gate checks then passed on the same build folder with nothing rebuilt.
* After a core reset released with `test_mode` at 1, the gates of the clusters, sequencer, register-file banks
  and reduction stage still open once at the first edge; they load no register that a port shows.
* Each cluster's operand-register gate takes its enable through an AND of two flip-flops (issue valid and
  cluster enable), not straight from one flip-flop as the plan asks. Its enable keeps 4.08 ns of setup slack at
  the slow corner (run signoff-4).
* The clock trees' insertion delay rose from 1.93 to 2.30 ns and the skew sign-off reports from 0.19 to
  0.64 ns at the slow corner since run signoff-3, with the buffers on the longest clock wires and the ECO's
  resized clock driver; the port registers stay within 0.23 ns of the mean, inside sign-off's bar of 0.5 ns.
* Global routing keeps the kit's usual share of each layer back and still reports 2,593 tracks over that share
  at the mouths of the east arm's unit channels, all on gcell edges with free tracks; detailed routing ends
  clean ([runs/route_congestion.rst](runs/route_congestion.rst)).
* The block has 45,769 placed cells against the plan's figure of about 30,000: 6,746 are tie cells, one for
  each tied input, and the breakdown by kind is in [runs/closing_signoff.rst](runs/closing_signoff.rst).
* Sign-off reports utilization over the rectangle of the core (40.1%); the project's own check measures it over
  the L (53.6%), which is the figure in the table.
