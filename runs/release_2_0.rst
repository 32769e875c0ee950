========================================================
Release 2.0: the 20-unit derivative, first pass (record)
========================================================

Release 2.0 is the 20-unit derivative of release 1.3 at the 160 MHz grade:
two clusters of ten units, five parameter SRAMs per cluster, 15 SRAMs, 640
condition evaluations per event, sign-off level ``hodder_gtl_u20``. The tree
builds it beside release 1.3 with ``PART=u20`` (specification, section
*Release 2.0: the 20-unit derivative*). This record gives the verification at
20 units, the first 20-unit synthesis, the floorplan's derivation, the trial
placement with its path classes and IR map, and the first full pass to GDS
and sign-off. Closure and the hand-off views follow it. Setup figures are at
the slow corner (1.08 V, 125 C) with 5% OCV and 0.2 ns uncertainty, against
the target of +0.31 ns; every layout run used ``THREADS=8``.

Release 1.3 is unchanged: its layout, rebuilt from synthesis with the RTL's
define and the flow's scripts that read the derivative's settings (run
u16-base-1, the scripts of commit 3cc25ff), gave the final DEF
0c4ac588e712b22079822866d887a145 and GDS 49e97de0043cd14de4168fdc47f32c5f of
its base, and again at commit 32c099b (run u16-base-2, ``make base-check
THREADS=8``, where the floorplan stage was redone and wrote the same
database). Its sign-off on this tree, ``signoff run
signoff/hodder_gtl_160.toml`` on run u16-base-2's layout (run signoff-14),
gave SIGNOFF PASS, 30 passed with the record check, with signoff-13's figures
(setup +0.527 ns, hold at fast +0.073 ns, 40,939 placed cells), and its own
checks (``make final-checks`` on that layout, with the checks as they now take
the part's unit count) passed with signoff-13's figures: 52.4% of the L,
94.48% gated, every chain shifted, 16 units read after reset, 60 spare modules
none used, leads 1.026 to 1.159 ns, 59.40 mW at full load, idle 10.3%, partial
30.1%, IR 0.88% and 0.73%, and 12 runs with the gate checker.

Verification at 20 units
========================

Release 1.3's RTL, whose text changed only where the top's parameter default
takes the define, with the derivative's design description, which defines
``GTL_NUM_UNITS=20``. Every own check
of the derivative takes its file list and defines from that description and
fails unless the bench or the design reports the part's own unit count, which
``parts.mk`` gives and the command line's description can't change. Each was
seen to fail on the 16-unit design (``make sim PART=u20
DESIGN_JSON=design.json``: "the design reports NUM_UNITS 16, expected 20";
the four-state reset run on the RTL and on release 1.3's placed netlist, and
the power runs on release 1.3's final layout, each "16 units, expected 20"),
and ``make sim-units-proof`` repeats that in either part.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Run, at ``PART=u20``
     - Result
   * - ``make sim-all``, the twelve bench runs
     - 12 passed, each reporting 20 units
   * - ``make sim-gates`` and ``make sim-gates-proof``
     - 12 passed with the clock gate enable checker, whose windows follow
       the design unchanged at 20 units; the proof sees the shifted window and
       the unit gate mutant fail (10-bit unit enables)
   * - ``make sim-pair-mass`` and its proof
     - pass; the proof fails on the wrong reference
   * - ``make sim-regs-u20`` and its proof
     - pass: INFO gives 20 units, the parameter words of units 16 to 19 by
       cluster, SRAM and half, every address of units 20 to 31 refused, the
       cluster split at unit 10 and the 20-bit REDUCE masks; the proof fails
       on one flipped expectation
   * - ``make check-reset``, the four-state reset run
     - the RTL passes and reads 20 units in INFO; the netlist half passes on
       the final netlist of run u20-signoff-1 (section *Own checks of the
       first pass*)
   * - Latency after the event's last object word, worst over all runs
     - 49 cycles inside the contract (limit 52), 68 for events outside it;
       release 1.3 gives 48 at 16 units, and the 20-unit reduction tree's
       third level adds the one cycle
   * - Cycles per event in the sustained workload
     - 32.00
   * - Sign-off's design, bench, coverage and mutants (``signoff run
       signoff/hodder_gtl_u20.toml --only design,bench,coverage,mutants``)
     - all pass; lines 100% (645 of 645), branches 100% (197 of 197); mutants
       28 of 30 with the extra benches, 26 of 30 (86.7%) by the design's own
       bench, which is what binds at a release, and 18 of 20 in control logic

The draw at 20 units left six survivors on the twelve runs. Two of them (2 and
23) were lost carries in each cluster's pair-mass final adder, into bit 12 and
into bit 40: the regular runs compare masses of powers of two and seldom put a
threshold within one step of a mass that needs such a carry. The new case
``mass_carry`` (``tests/cases/make_mass_carry.py`` writes it with the reference
model, and CI checks it against its generator), run by the fixed bench as an
extra bench of the derivative, catches both. The other four change no port and
stay listed with their reasons in ``signoff/hodder_gtl_u20.toml``: 13 (the
link synchronizer's first stage never reset), 25 (one unit's clock gate held
open, which costs power and which the gate checker catches), 90 (the register
block's ``write_ok`` without ``execute_state``) and 94 (cluster 1's COS lookup
SRAM also reading during a table write). Sign-off's score by the design's own
bench, 86.7%, is one mutant above the 85% bar.

First 20-unit synthesis
=======================

Commit 31f0060, ``make synth PART=u20`` (run u20-synth-1):

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - Release 1.3
     - Release 2.0
   * - Standard cells
     - 27,331
     - 31,494
   * - Registers
     - 6,336
     - 7,093
   * - Clock gates
     - 153
     - 162
   * - Standard-cell area
     - 513,035 um2
     - 580,225 um2
   * - SRAMs
     - 13, 951,133 um2
     - 15, 1,137,494 um2
   * - Flops behind clock gates in two levels
     - 94.8% (release 1.0)
     - 95.00% (12.3% in one level, 82.7% in two; target 92%)

The caps went into the specification (commit 70a3b05) before any layout of
the derivative was judged: placed cells without fill and SRAMs at most
40,939 x 31,494 / 27,331 x 1.02 = 48,118, plus 20 cells for each spare module
beyond 60 (48,358 with the plan's 72 modules), and standard-cell power at full
load at most 59.40 mW x 7,093 / 6,336 x 1.02 = 67.82 mW.

The floorplan's derivation
==========================

The notch stays 1,040 x 1,040 um in the core. Each arm's stack of release 1.3
fills 1,040 um from the inner corner: a logic band of 106 um, the two lookup
SRAMs (118.78 um), a facing pair of parameter SRAMs round a 148 um channel, a
12 um back gap, the second pair, and 20 um to the edge. The north arm can't be
taller than the notch, so a fifth SRAM can't join its stack; the east arm
would need a box about 2,320 um high, and the clusters would differ. So both
arms keep release 1.3's stack of four parameter SRAMs, laid out from the
corner exactly as in release 1.3, and both fifth SRAMs form a facing pair in
the corner square's west side (784.5 x 385.6 um with their channel).

The corner zone stays release 1.3's: the band of 300 um between the notch's
corner and the instruction SRAM's pin face over the instruction SRAM's 824 um,
with the instruction SRAM 40 um west of the corner.

The box is square, so that both clusters see the same distances from the
corner. Its side: SRAMs 1,137,494 um2 and cells after the scan swap 683,423
um2 at the floorplan, which grew 1.24 times to the placed cells in release 1.3
(605,220 to 748,139 um2), so about 845,000 um2 placed; at 50% the L needs
3.96 mm2, a side of 2,246 um round the notch, and the core is a 2,250 um
square. The die adds release 1.3's margins: 2,270 x 2,362 um, 5.362 mm2.

.. list-table::
   :header-rows: 1

   * - Measured, run u20-signoff-1
     - Figure
   * - SRAMs
     - 1,137,494 um2 (11 of 784.48 x 118.78 um, 4 of 236.80 x 118.78 um)
   * - Placed cells without fill
     - 855,390 um2, 48,338 cells
   * - Rows of the L
     - 3,978,689 um2
   * - Utilization of the L (own floorplan check)
     - 50.1% (48.3% at placement)
   * - Die, core box
     - 2,270 x 2,362 um (5,361,740 um2), 2,250 x 2,250 um

Trial placement
===============

``make place PART=u20``: scan flops swapped and stitched, clock gates in,
spare modules, clocks ideal, parasitics estimated from placement, at 6.25 ns.
The classes come from ``scripts/path_classes.tcl``, which now also gives each
cluster's channels apart (channel 2 is the corner pair's) and both resets.
Columns: worst setup slack, endpoints below +0.31 ns, endpoints below 1 ns.

Trial T0 put the corner pair back to back with the instruction SRAM (commit
3cc25ff); trial A put it in the corner square's south-west, 20 um above the
core's south edge, with the west pins centred on the corner square's west edge
(commit b075256).

.. list-table::
   :header-rows: 1

   * - Class
     - T0
     - A
   * - pair-mass product to mass copy
     - +0.393, 0, 117
     - +0.389, 0, 117
   * - pair-mass stages C3 to C6
     - +0.594, 0, 12
     - +0.573, 0, 15
   * - mass compare and count (C9)
     - +2.064
     - +2.323
   * - unit compare (C8)
     - +1.147
     - +1.184
   * - register block read response
     - **-1.312, 2, 11**
     - +1.073, 0, 0
   * - table read-back
     - +2.273
     - +2.258
   * - operand select (C2)
     - +1.077
     - +1.050
   * - clock gate enables
     - +2.705
     - +3.346
   * - SRAM read to capture register (no clock lead yet)
     - +0.286, 704, 768
     - +0.290, 704, 768
   * - register to SRAM input
     - +1.201
     - +1.596
   * - object input ports
     - +2.302
     - +2.281
   * - decision output ports
     - +1.563
     - +1.486
   * - core reset (bound 6.25 ns)
     - +5.408
     - +5.617
   * - APB reset
     - +19.477
     - +19.479
   * - cluster 0, channels 0, 1, 2: mass copy
     - +0.510, +0.510, +0.509
     - +0.469, +0.469, +0.467
   * - cluster 1, channels 0, 1, 2: mass copy
     - +0.393, +0.393, +0.393
     - +0.389, +0.391, +0.391
   * - cluster 0 and 1, every channel: operand copy
     - +4.90 or more
     - +4.90 or more

In T0 the pair and the instruction SRAM made one wall across the corner
square from its west edge to 40 um short of the corner, and the register block
(centroid at (783, 316) on the die), which sits south of it, answered reads of
registers north of it: its read response went out through the pair's channel
and round the wall on a chain of the smallest buffers, 1.31 ns short. That
misses by more than 5% of the period, so it was fixed at its cause, the
floorplan: in A the logic between the pair and the instruction SRAM is one
band over the square's width, the register block moved to (516, 655), and the
response met +1.07 ns. No class of A is below the target but the SRAM reads,
which gain the SRAM clock lead of about 1 ns from the tree (as in release 1.3),
so no register stage was added. The mass copies of the far channels are as
good as the near ones: the placer draws the units and their copies towards
the corner (cluster 0's units 8 and 9 sit at about (350, 1090) on the die), so
the channels carry the SRAMs' read data out to them, which the unit compare
class (+1.18 ns) and the SRAM read class hold.

At A's placement, with estimated parasitics, the full-load workload drew
54.07 mW of cells and 93.42 mW of SRAMs, idle 4.2% and partial load (cluster 0,
ten units, eight instructions) 23.3% of the cells' full load, and the IR map
at 1.25 times that power dropped 10.60 mV (0.88%) on VDD and 8.86 mV (0.74%)
on VSS against 2%, with its worst points in the corner square's logic north of
the instruction SRAM (``runs/pictures/ir_map_u20-trial-a.png``).

First full pass
===============

Run u20-signoff-1: ``make final PART=u20`` at commit b075256, then ``signoff
run signoff/hodder_gtl_u20.toml`` on that layout. The flow reached GDS in one
pass:

* placement: 72 spare modules, farthest register 171.4 um (bound 200 um);
  scan chains of 877 flops (eight core chains, one of 876) and 135 (APB);
* clock tree: one tap for each branch at the inner corner; the corner
  branch's registers end at 1.60 to 1.72 ns, cluster 0's at 1.71 to 1.76 ns,
  cluster 1's at 1.50 to 1.52 ns, by the tree builder's estimate;
* routing: 2,334 tracks over the kept-back share on 2,027 gcell edges, all
  with free tracks (bound 6,000), detailed routing with no violation;
* ECO stage: setup +0.456 ns, hold at fast 0.039 to 0.073 ns, register skew
  0.323 to 0.268 ns in three rounds, no pin over its limit, no routing or
  antenna violation;
* SRAM clock leads 0.967 to 1.060 ns, inside 0.85 to 1.2 ns.

Sign-off (report excerpt, ``build/u20/signoff/full``)::

    PASS  lock, design, size, structure, placement, antenna, bench, crossings,
          grid, coverage, equiv, parasitics, electrical, slack, corners,
          macros, lvs, gatesim, ir, mutants, drc, ...
    FAIL  goals        4 of 6 items passed, 0 s
            fail clock_skew_ns: 0.25475 (at most 0.25)
            fail clock_arrival_core_clk_func_slow_1p08V_125C_ns: 2.1139 (at most 2)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hodder_gtl_u20
    SIGNOFF FAIL hodder_gtl_u20 (not signed off): 28 passed; failed: goals, record

.. list-table::
   :header-rows: 1

   * - Figure, run u20-signoff-1
     - Derivative
     - Target
     - Release 1.3 (signoff-13)
   * - Setup in ``func`` at slow
     - +0.539 ns
     - +0.31 ns
     - +0.527 ns
   * - Hold at fast
     - +0.073 ns
     - 0.05 ns
     - +0.073 ns
   * - ``core_clk`` register skew at slow
     - **0.255 ns**
     - 0.25 ns
     - 0.215 ns
   * - ``core_clk`` mean insertion delay at slow
     - **2.114 ns**
     - 2.0 ns
     - 1.886 ns
   * - Placed cells without fill and SRAMs
     - 48,338
     - 48,358
     - 40,939
   * - Static drop at sign-off (limit 1.6%)
     - 0.798%
     - 1.6%
     - 0.712%
   * - Power at sign-off's workload, all (SRAMs)
     - 164.95 mW (93.59 mW)
     -
     -
   * - Wire
     - 4.37 m
     -
     -

Run u20-signoff-2 signed the same layout off again with the configuration's
final goals and extra benches (commit 6346c41) and the open rows of
``signoff/pending``::

    PASS  bench        16 of 16 items passed, 116 s
    PASS  mutants      2 of 2 items passed, 816 s
    OPEN  goals        5 of 7 items passed, 0 s
            fail clock_skew_ns: 0.25475 (at most 0.25) [open: ...]
            fail clock_arrival_core_clk_func_slow_1p08V_125C_ns: 2.1139 (at most 2) [open: ...]
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN hodder_gtl_u20 (not signed off): 28 passed; open: goals, record

The placed-cell goal passed there (48,338 against 48,358).

The worst setup paths are cluster 0's channel 2 mass copies (the corner
pair's), from the pair-mass product at C6, at +0.539 to +0.576 ns; the worst
hold paths are the synchronizers' second stages at +0.073 to +0.076 ns. The
scan enable's worst pin has 0.591 ns against 0.625 ns at slow.

Own checks of the first pass
============================

``make final-checks PART=u20`` on run u20-signoff-1's final layout. The
spare check's failure first stopped the target, and the lead, power, IR and
gate checks were run by hand (``make -k check-leads check-power check-ir
sim-gates PART=u20``); the target now runs every check and fails at the end
(commit 0400820), and run again that way it gave the same figures and failed
on the spare check alone (``make: own checks failed: spares``):

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Check
     - Figure
     - Verdict
   * - Floorplan and scan targets
     - outline an L with a 1,040.2 x 1,039.5 um notch, 50.1% of the L,
       273 pins on their edges, five taps per rail at their places, the fifth
       SRAMs in the corner square outside the band, nothing above Metal5,
       2,320 ties (farthest input 46.1 um), chains 877 x 7, 876 and 135
     - pass
   * - Clock gating, final netlist
     - 95.05% of 7,165 flops (spare flops included) in two levels
     - pass
   * - Scan shift
     - every chain shifted 941 bits with none wrong
     - pass
   * - Four-state reset, RTL and final netlist
     - no control output unknown, INFO reports 20 units
     - pass
   * - Spare cells
     - 72 modules, every register within 173.0 um; one spare flop
       (``spare_69_sdfrbpq_0``) counts as used: the clock-tree stage's repair
       put a buffer on its output, which feeds its own clock gate and the next
       flop of its scan chain
     - **fail**
   * - SRAM clock leads
     - 0.967 to 1.060 ns
     - pass
   * - Power at full load, 160 MHz
     - cells 69.77 mW (SRAMs 93.42 mW) against the cap of 67.82 mW
     - **missed**
   * - Idle and partial load
     - 10.2% and 28.9% of full load (7.14 and 20.15 mW of cells)
     - pass
   * - Static IR at 1.25 times full load
     - 11.88 mV (0.99%) on VDD, 9.89 mV (0.82%) on VSS, against 2%
     - pass
   * - Clock gate enable checker
     - 12 of 12 bench runs
     - pass

Full-load power by kind (``make power-breakdown``) against release 1.3's on its
own workload (run signoff-13's layout and activity):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Derivative
     - Ratio
   * - Cells at full load
     - 59.40 mW
     - 69.77 mW
     - 1.175
   * - Of which the clock network
     - 14.57 mW
     - 16.48 mW
     - 1.131
   * - Switching of all cells
     - 23.85 mW
     - 29.51 mW
     - 1.237
   * - Flops
     - 6,396
     - 7,165
     - 1.120
   * - Flops clocked in 90% of cycles
     - 2,722
     - 3,139
     - 1.153
   * - The clusters' flops
     - 2 x 1,221
     - 2 x 1,428
     - 1.170

The cap scales release 1.3's power by the RTL's registers (1.119), but the
registers that the derivative adds are mostly the clusters', which are clocked
in 94% of cycles, and the register block's, which are clocked in 1%. The busy
flops grew by 1.153 and the clusters by 1.170, and the larger die's wires and
repair buffers raised the cells' switching power by 1.237.

Failures of the first pass, by class
====================================

* Clock tree: register skew 0.255 ns (target 0.25) and mean insertion delay
  2.114 ns (target 2.0) of ``core_clk`` at slow, listed in
  ``signoff/pending`` under ``hodder_gtl_u20``. The corner branch now spreads
  over a corner square of 1,210 um, whose register block and reduction lie
  up to 1.2 mm from the tap at the inner corner, and it ends 0.23 ns later
  than release 1.3's; the ECO stage's early-leaf trim then delays the early
  leaves towards that later median.
* Record: no row of ``hodder_gtl_u20`` yet; the release run writes them.
* Power: 69.77 mW of cells at full load against the cap of 67.82 mW (own power
  check), listed as ``release-2.0:cell_power``; the cause is above.
* Spare cells: one spare flop left in use by the clock-tree stage's repair,
  listed as ``release-2.0:spare_cells``.
* Everything else that sign-off judges passed (28 checks), and every other own
  check passed.

Continuous integration
======================

``.ci/run`` (``make ci``) from a clean clone of commit 8428570 with an empty
HOME passed in 497 s on this machine, and at commit 6e5e7ce in 500 s: for each part sign-off's design, bench,
coverage and mutants, synthesis, floorplan and placement with their checks,
equivalence of the placed netlist and early sign-off, then the generated
cases against their generators and 140 script tests. Both parts' placements
fit well within the 20 minutes that CI aims at, so CI places both.

What closure would do first
===========================

1. The corner branch's tree: give the register block and the reduction, the
   registers farthest from the inner corner, a tap of their own part-way along
   a trunk towards the south-west (the derivative's settings), or build the
   corner branch with a tighter skew bound, and judge the mean insertion delay
   and the spread at the clock-tree stage before routing.
2. The spare flops' output nets: keep repair off them (the nets that join a
   spare flop to the scan chain), so that no spare is left in use.
3. Power: the clusters' registers and their clock tree; the cap's scaling by
   register count undercounts them, so closure needs both a smaller tree
   (which step 1 also gives) and fewer repair buffers on the longer wires.
4. Hold cells: 2,440 against release 1.3's 1,291, mostly in the ECO stage; the
   later median of the tree makes the early leaves' trims longer.
5. The die-area goal from the measured areas above joins the derivative's
   limits; the outline's utilization is 50.1%.

Pictures
========

``runs/pictures/overview_u20-signoff-1.png``: the final layout of run
u20-signoff-1, with the SRAMs, the spare modules, the cell density and the
ports by interface. ``runs/pictures/ir_map_u20-trial-a.png``: the IR map of
trial A's placement at 1.25 times its full load.
