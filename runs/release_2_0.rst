=============================================
Release 2.0: the 20-unit derivative (record)
=============================================

Release 2.0 is the 20-unit derivative of release 1.3 at the 160 MHz grade:
two clusters of ten units, five parameter SRAMs per cluster, 15 SRAMs, 640
condition evaluations per event, sign-off level ``hodder_gtl_u20``. The tree
builds it beside release 1.3 with ``PART=u20`` (specification, section
*Release 2.0: the 20-unit derivative*). This record gives the verification at
20 units, the first 20-unit synthesis, the floorplan's derivation, the trial
placement with its path classes and IR map, and the first full pass to GDS
and sign-off, then closure (section *Closure*) and the release run (section
*Release run of release 2.0*). Setup figures are at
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

What closure would do first, as the first pass saw it
=====================================================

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

Closure
=======

Closure kept the first pass's synthesis, floorplan and placement scripts
(commit f264abd's), changed only the derivative's settings and the scripts'
steps that its settings switch, and judged each change on a layout after the
ECO stage. Every trial below ran the flow from the first pass's synthesis in a
build folder of its own, with ``THREADS=4`` up to routing and 4 or 8 after it;
the ones marked *signed off* were also run through ``signoff run
signoff/hodder_gtl_u20.toml``. The derivative's layout came out the same at
both thread counts: TT11, built with ``THREADS=4``, and run u20-signoff-3,
built from a clean clone with ``THREADS=8``, wrote the same final DEF and GDS. Release 1.3's layout was rebuilt
after each change to a shared script and kept its checksums (``make base-check
THREADS=8`` at commits 115176c and 68fabab).

How the figures are taken
-------------------------

* *Tree stage*: ``make tree-report TREE_STAGE=cts``, on the placement's
  estimates: earliest, mean and latest clock arrival of ``core_clk``'s rising
  edge at every register at the slow corner, and the spread.
* *After the ECO stage*: the ECO stage's own register skew (on its extraction,
  ``flow/eco.tcl``), and the mean from ``make tree-report TREE_STAGE=eco`` on
  the same extraction.
* *Sign-off*: sign-off's ``clock_skew_ns`` and
  ``clock_arrival_core_clk_func_slow_1p08V_125C_ns``. Over the four layouts
  that were signed off (TT0, TT5, TT10 and TT11), sign-off's skew read from
  0.013 ns less to 0.003 ns more than the ECO stage's, and its mean 0.108 to
  0.118 ns less than the tree report's. The targets there are 0.25 and 2.0
  ns, so the ECO stage aims at about 0.23 and the tree report at about
  2.10 ns.

Clock tree (R26)
----------------

The first pass's tree (trial TT0) put every branch's tap at the notch's inner
corner. The tree builder balances each branch to its farthest registers and
reaches them through many small cells: the register block's and the
reduction's gates 1.2 to 1.4 mm away sat at 1.50 to 1.72 ns, and the object
register file's gates beside the tap were sent out towards the middle of the
branch and back (the first level of the corner branch's tree stood 440 um
south of the tap). Each cluster gate was moved by the tree builder into the
middle of its loads, which now reach from the arm's far SRAM to the fifth SRAM
in the corner square's far corner: cluster 0's gate tree spanned 1.8 mm and
was 11 to 13 levels deep, against 7 to 10 in release 1.3. Every branch then
ended 0.23 ns later than release 1.3's, and the ECO stage's early-leaf trims,
taken again towards a median that rose with them, delayed the early leaves up
to it.

The fix, in ``flow/cts.tcl`` and the derivative's settings:

* *Far groups.* The register block with the reset stages (``regs``), the
  sequencer with the reduction levels (``seq``), the reduction's tail with the
  object input (``south``) and the two fifth SRAMs' capture registers
  (``pair``) each get a tap of their own at their registers' mean place,
  reached from the root by a trunk of 16x buffers at most 450 um apart, and
  each is a branch of its own. The near registers stay on the corner tap.
  Where a group's registers sit behind a clock gate on a tap, the gate is
  copied for the group (five copies).
* *Arm copies.* Each cluster's four arm SRAMs' capture gates get a copy of the
  cluster gate beside it on the cluster's tap, so that the cluster gate's tree
  no longer spans the arm and the cluster's logic at once.
* *Early root.* The spare tap, the memory taps and the early ``south`` trunk
  hang on an early root beside the root, which keeps the root within the
  fanout limit of 8.
* *SRAM leads.* The fifth SRAMs get a memory tap of their own by a trunk from
  the root, and an SRAM lead under the floor makes only its capture
  registers' branch later, not every branch.
* *Spares.* The spare tap aims 0.05 ns before the other branches, and the ECO
  stage trims early spare leaves behind their own gates.
* *Trims.* The ECO stage trims towards the first round's median.
* *Leaf slew.* The register trees aim at 0.12 ns at the leaves
  (``tools/tools.mk``), within the 0.30 ns clock limit.

Tree trials, each on the one before unless it says otherwise:

.. list-table::
   :header-rows: 1
   :widths: 8 34 16 16 26

   * - Trial
     - Change
     - Tree stage: mean / spread (ns)
     - After the ECO stage: mean / skew (ns)
     - Outcome
   * - TT0
     - first pass (run u20-signoff-1)
     - 2.091 / 0.167
     - 2.232 / 0.268
     - sign-off 2.114 / 0.2548, both missed
   * - TT1
     - leaf slew aims of 0.12, 0.15 and 0.18 ns on TT0's tree, tree stage only
     - 2.196 / 0.179, 2.025 / 0.176, 1.983 / 0.199
     - not run
     - no single aim gave both; the tree builder's depth moves erratically
       with the aim
   * - TT2
     - far groups west (register block, sequencer, reduction levels), south
       and pair on taps of their own; lead floor by capture
     - 1.997 / 0.159
     - stopped: one clock pin at 0.320 ns after the largest driver
     - cluster 1's gate went out to the arm and back; at a leaf aim of 0.15 ns
       73 pins came out of routing over their limits and 4 stayed
   * - TT3
     - arm copies of the cluster gates beside them
     - 1.992 / 0.146
     - routed only: 2.092 / 0.350 on extraction
     - the cluster branches fell from 1.97 / 1.84 to 1.73 / 1.71 ns at the
       tree stage; the west group set the latency
   * - TT4
     - west split into ``regs`` and ``seq``, the reset stages with ``regs``
     - 1.982 / 0.174
     - stopped: the root drove 12 taps and trunks, over the fanout limit of 8
     - 
   * - TT5
     - early root for the spare and memory taps
     - 1.981 / 0.273
     - 2.105 / 0.214
     - *signed off*: 1.9971 / 0.2092, both met by a hair; 70.18 mW
   * - TT6
     - chain-hop buffers for the spare flops (section *Spare flops*)
     - 1.981 / 0.273
     - 2.096 / 0.278
     - the spare tree's latest leaves set the skew
   * - TT7
     - trims towards the first round's median
     - 1.981 / 0.273
     - 2.079 / 0.252
     - 116 trim cells, against 460 in TT5
   * - TT8
     - trunk cells at most 350 um apart
     - 2.020 / 0.403
     - 2.149 / 0.385
     - the fifth SRAMs' trunk grew later, the lead floor delayed the pair's
       registers to 2.41 ns; not taken
   * - TT9
     - on TT7: ``south`` from the early root, the fifth SRAMs' memory trunk
       from the root
     - 1.971 / 0.166
     - 2.076 / 0.249
     - 0.168 ns without the spare flops: the spare tree spread 0.25 ns
   * - TT10
     - spare tap 0.05 ns early, trims behind gates
     - 1.969 / 0.236
     - 2.066 / 0.198
     - *signed off*: 1.9581 / 0.1852; 2,832 clock cells, 70.47 mW
   * - TT11
     - leaf slew aim 0.12 ns (the release's tree)
     - 2.000 / 0.166
     - 2.095 / 0.195
     - run u20-signoff-3 and the release run, section *Release run of
       release 2.0*; 2,187 clock cells, 69.22 mW

TT11 at the tree stage (``make tree-report TREE_STAGE=cts``; the same in
``func`` and ``shift``), earliest / mean / latest register arrival at slow:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Arrival (ns)
   * - corner (object register file and the rest near the corner)
     - 1,639
     - 1.985 / 2.010 / 2.050
   * - cluster 0, with the arm copy of its gate
     - 1,364
     - 1.979 / 2.023 / 2.082
   * - cluster 1, with the arm copy of its gate
     - 1,364
     - 1.996 / 2.027 / 2.053
   * - far ``regs``
     - 1,674
     - 1.916 / 1.952 / 2.028
   * - far ``seq``
     - 478
     - 1.952 / 1.998 / 2.012
   * - far ``south``
     - 303
     - 1.973 / 1.988 / 2.001
   * - far ``pair``
     - 128
     - 2.029 / 2.032 / 2.036
   * - spare
     - 72
     - 1.919 / 1.984 / 2.047
   * - all
     - 7,022
     - 1.916 / 2.000 / 2.082, spread 0.166

Its clock cells there: 1,805 of the tree builder's, 40 trunk, tap and root
cells, 26 delay cells ahead of taps and SRAMs, 10 trims and 5 gate copies.
Worst hold at fast is +0.042 ns in both modes (routing and the ECO stage
repair hold to +0.05 ns), worst setup at slow +0.693 ns in ``func``. Its SRAM
leads at the tree stage are 0.943 to 1.007 ns, inside 0.85 to 1.2 ns.

Spare flops (R29)
-----------------

The buffer that left ``spare_69_sdfrbpq_0`` in use came from the clock-tree
stage's setup repair, not from hold repair: ``rebuffer31321`` took the spare
flop's output net, which drives both its own gate's enable and the scan input
of the next core flop on its chain (``u_cluster0.units[9].u_unit.mass_saturated_c8``),
a 0.08 pF hop. With the enable behind the buffer, the spare check counts the
flop as used. Keeping repair off the net alone would have left that hop to
the spare flop's own output. Instead, each spare flop's chain hop gets a
buffer of its own beside the flop before any repair (72 ``chain_hop_buffer``
cells), and the spare flop's output net, which then holds only the flop and its
gate's enable, is kept off every repair. Hold on the hops into and out of the
spare flops is repaired on the chain-hop buffers' and the core flops' own nets.
In TT11 hold at fast is +0.042 ns at the tree stage in ``func`` and ``shift``
alike and +0.073 ns after the ECO stage, and the spare check finds every spare
free:

.. code-block:: text

    check_spares: flops final: PASS 72 free (72 gate enable from the flop's output) and 0 used spare flops
    check_spares: gates final: PASS 936 free and 0 used spare gates
    check_spares: distance place: PASS 7093 registers ..., worst 173.0 um, bound 200 um

The spare tree's own leaves spread 0.2 to 0.25 ns after routing in every trial
(72 flops about 250 um apart over the whole core), which is why the spare tap
aims early and its early leaves are trimmed (TT9, TT10).

Power (R27, R28)
----------------

Budget from the first pass's breakdown by kind (``make power-breakdown`` on
run u20-signoff-1's layout and activity), in mW at full load, against the
cap's shares (release 1.3's 59.40 mW, of which 14.57 mW in the clock network,
scaled by 1.142):

.. list-table::
   :header-rows: 1

   * - Group
     - First pass
     - Share of the cap
     - Items worked on
   * - Clock network (tree cells, gates, trunk and trims, hold-free)
     - 16.48
     - 16.64
     - leaf buffers within the 0.30 ns limit; fewer delay cells
   * - Flops (7,093 registers, internal power mostly at their clock pins)
     - 33.59
     - 51.19 for everything but the clock network
     - the clusters' busy flops: the load report and a narrowed enable
   * - Repair buffers: slew, load and fanout, and setup rebuffering
     - 10.40
     - (in the 51.19)
     - placement of the busy nets; the clock-tree stage's setup margin
   * - Logic, single inverters, hold cells, ties, ports, spares
     - 9.30
     - (in the 51.19)
     - hold cells through the tree (0.25 mW, so they weigh little)
   * - Total
     - 69.77
     - 67.82
     - 1.95 mW to find

Hold cells weigh little: the first pass's 2,440 drew 0.25 mW. The busy flops
do: the clusters' 2 x 1,428 flops are clocked at 0.94 edges a cycle and make
most of the flops' 33.59 mW.

Attempts, each judged on a layout after the ECO stage at full load
(``make check-power power-breakdown``), against the first pass at that stage:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells at full load (mW)
     - Clock network (mW, cells)
     - Outcome
   * - first pass (TT0, run u20-signoff-1)
     - 69.77
     - 16.48, 2,903
     - 
   * - P1: the far-group clock tree (TT10)
     - 70.47
     - 17.16, 2,832
     - more trunk and delay cells ahead of the early taps; hold cells fell
       from 2,440 to 1,274 (0.25 to 0.11 mW)
   * - P2: register-tree leaf aim 0.12 ns (TT11)
     - **69.22**
     - 16.14, 2,187
     - taken: 468 fewer tree cells than TT10, no clock pin over the limit
   * - P3: gates of their own for the units' threshold and compare registers
     - 70.27 on TT10's flow
     - 
     - the new netlist's placement left cluster 0's arm SRAMs leading by
       0.49 to 0.56 ns at the tree stage, and the lead floor made cluster 0
       later by 0.3 to 0.4 ns: skew 0.58 ns on TT10's flow, 0.55 ns and two
       clock pins over the limit on TT11's; not taken
   * - P4: the clock-tree stage's setup margin 0.45 and 0.40 ns (0.6 ns) on TT11
     - 69.46 and 69.17
     - 16.23 and 16.08
     - setup rebuffering fell by 0.35 to 0.64 mW, slew and load repair rose by
       0.29 to 0.56 mW: within the run-to-run spread of the attempts; not taken

The cap stays missed by 1.40 mW with P2's 69.22 mW: the clock network
(16.14 mW) is within its share, and the other cells draw 53.08 mW against
51.19 mW. Their excess is the clusters' busy flops, 1.153 times release 1.3's
where the cap scales by the registers' 1.119, and the repair buffers that the
larger die's wires take. The row ``release-2.0:cell_power`` stays with that
figure.

Load report
-----------

``make sim-loads PART=u20`` runs the full-load workload with a monitor bound
into each cluster (``tb/load_monitor.sv``, the locked bench unchanged) and
counts, for each register group behind a gate, the loads and the loads whose
value a later stage reads before the group loads again; the rule for "read"
stands beside each row of the generated table. Over the run's 1,819 cycles
with the run bit set, cluster 0 (cluster 1 alike within 1%):

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Loads
     - Reads
     - Flops x unread loads
   * - operand gate, C3 to C6 stage registers, parameter captures, channel
       pair copies, unit flags and counts, cluster gate flags
     - 1,023
     - 1,536 to 15,370 a row
     - every load
     - 0
   * - pair-mass stages C3 to C6 (read where a unit of the cluster checks a
       mass)
     - 149
     - 1,536
     - 1,191
     - 51,405
   * - lookup captures COSH and COS
     - 32
     - 1,536
     - 1,191
     - 11,040
   * - channel mass copies (read where a unit of the channel checks a mass)
     - 123
     - 4,608
     - 2,131
     - 101,557
   * - units' thresholds (read only at a fold)
     - 40
     - 15,370
     - 3,840
     - 46,120
   * - units' mass compares (read only where the mass check takes them)
     - 50
     - 15,370
     - 2,810
     - 62,800
   * - all groups
     - 1,417
     - 2,078,651 flop loads
     - 1,805,729
     - 272,922 (13%)

Whether a unit checks a mass follows from its mode in its parameter word,
which the SRAM gives in C6 and which reaches the unit at the edge on which the
mass copies and the pair-mass stages load, so no enable can see it in time for
those groups. The thresholds and compares are read under the unit's own C7
inputs, so attempt P3 gave them a gate of their own, switched by the unit
count (release 1.3's netlist was the same byte for byte). At 20 units it took
their unread loads from 75% and 82% to 35% and 53% and every bench run, the
gate checker (following the new gates) and its proof passed; it was not taken
for the layout's reason above, and the RTL is release 1.3's.

Cells and outline
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - TT11
   * - Placed cells without fill and SRAMs (cap 48,358)
     - 48,338
     - 46,308
   * - Tree builder's clock cells
     - 2,281
     - 1,805
   * - Hold cells (release 1.3: 1,291)
     - 2,440
     - 1,135
   * - Trim cells after routing
     - 337
     - 67
   * - Repair buffers: slew, load and fanout / setup rebuffering
     - 6,332 / 3,439
     - 6,094 / 3,612
   * - Die (goal at most 5,370,000 um2)
     - 2,270 x 2,362 um, 5,361,740 um2
     - the same outline

Worst paths of the release layout
---------------------------------

From run signoff-15's sign-off timing (``make records``, ``timing.rst``), mode
``func``:

.. code-block:: text

    Worst setup paths at slow_1p08V_125C                                                          slack
    u_cluster0.u_pair_mass.angle_thrice_c6[4]  -> u_cluster0.channels[1].mass_copy_c7[39]/D       0.640
    u_cluster0.u_pair_mass.angle_thrice_c6[4]  -> u_cluster0.channels[2].mass_copy_c7[39]/D       0.644
    u_cluster0.u_pair_mass.angle_thrice_c6[4]  -> u_cluster0.channels[0].mass_copy_c7[39]/D       0.653
    u_cluster1.objects_c3[16]                  -> u_cluster1.u_pair_mass.pt_low_c4[17]/D          0.662
    u_cluster0.u_pair_mass.angle_twice_c6[7]   -> u_cluster0.channels[1].mass_copy_c7[36]/D       0.664

    Worst hold paths at fast_1p32V_m40C
    u_apb_reset.stage1                         -> u_apb_reset.stage2/D                            0.073
    u_apb.u_acknowledge_sync.stage1            -> u_apb.u_acknowledge_sync.stage2/D               0.074
    u_apb.u_link_sync.stage1                   -> u_apb.u_link_sync.stage2/D                      0.076
    u_core_reset.catch_stage                   -> u_core_reset.stage1/D                           0.076
    u_regs.u_request_sync.stage1               -> u_regs.u_request_sync.stage2/D                  0.076

The setup class is the first pass's, the C6 pair-mass products into the
channels' mass copies, now 0.10 ns better; the hold paths are the
synchronizers' hops, repaired to the ECO stage's target of 0.05 ns beyond the
uncertainty.


Release run of release 2.0
==========================

Run signoff-15, from a clean clone of commit f96e7a9 with an empty build
folder (a link to an empty folder), on this machine:

1. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (4,338 s): both parts from
   synthesis, release 1.3's first, each with its whole sign-off and its own
   checks.
2. ``make base-check THREADS=8`` over both parts, and ``make base-check-proof
   PART=u20``.
3. ``signoff run ... --release`` for both parts on the same layouts (run
   signoff-15r), beside the hand-off views of both parts (``make handoff
   check-handoff``), the derivative's gate checker proof, unit benches and
   their proofs, and its load report.

Report lines:

.. code-block:: text

    SIGNOFF PASS hodder_gtl_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make: every own check passed
    SIGNOFF PASS hodder_gtl_u20: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make: every own check passed
    make: final DEF 0c4ac588e712b22079822866d887a145, GDS 49e97de0043cd14de4168fdc47f32c5f, built with THREADS=8
    make: the layout matches the base in eco/base.txt
    make: final DEF 5c60f0853a6eca24a4c1ca65722ce365, GDS 723e5062f0b92850215bc2e60961f829, built with THREADS=8
    make: the layout matches the base in eco/base_u20.txt
    make: the layout does not match the base in build/u20/final/base_proof.txt (final DEF 0c60f085..., ...)
    make: the base check stops on a wrong checksum of part u20
    make: every hand-off view passed its check                  (both parts)
    make: gate checker proof passed, both wrong designs caught  (PART=u20)

Release 1.3's part reproduced run signoff-13's layout and figures; ``--record``
left its rows of ``runs/signoff.csv`` unchanged and wrote the derivative's 18
rows. The derivative's part reproduced run u20-signoff-3's layout and figures:
register skew 0.1984 ns and mean insertion delay 1.9855 ns, setup +0.640 ns,
hold at fast +0.073 ns, 46,308 placed cells, die 5,361,740 um2. Its own
checks: floorplan and utilization (49.8% of the L), gating 95.05%, scan
shift, four-state reset on the RTL and the final netlist, spares (72 free,
farthest register 173.0 um), SRAM leads 0.922 to 1.058 ns, power at full load
69.22 mW of cells (idle 11.0%, partial 29.8%), IR 0.99% VDD and 0.81% VSS at
1.25 times full load, and the gate checker on every bench run. The hand-off
views of the derivative passed their checks, with Liberty arcs within 65.2,
42.6 and 23.3 ps of sign-off at slow, typical and fast; its core reset takes
2.648 ns of its 6.25 ns bound at slow.

``--release`` on the same layouts (run signoff-15r, 695 s and 785 s side by
side):

.. code-block:: text

    SIGNOFF PASS hodder_gtl_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hodder_gtl_u20: 30 passed; not applicable: frozen, rebuilt, levels, faults

The records of the run (``make records``, ``make tree-report TREE_STAGE=eco``
and ``make power-breakdown`` with ``RUN_NAME=signoff-15``) gave the
derivative's overview picture and IR map below, its tree after the ECO stage
(2.031 / 2.095 / 2.226 ns, spread 0.195 ns on the stage's extraction, as tree
trial TT11) and its power by kind (69.22 mW, 16.14 mW in the clock network).

Full-length wrap run at 20 units
================================

The release run did not include the full-length run past the wrap of
``EVENT_COUNT`` (``make sim-wrap``), which stands outside sign-off and outside
``make signoff``. It was run after the release (run u20-wrap-1) in a clean
worktree of commit 2723f26, whose RTL, bench, cases and design descriptions
are those of f96e7a9 (``git diff f96e7a9 2723f26 -- rtl tb tests/cases model
designs`` is empty), on the RTL and on the final netlist of run signoff-15
(``build/u20/final/hodder_gtl.v`` of the layout whose final DEF is
5c60f0853a6eca24a4c1ca65722ce365, the base of ``eco/base_u20.txt``):

.. code-block:: text

    make sim-wrap PART=u20
    make sim-wrap PART=u20 NETLIST=<run signoff-15's final netlist>

Both passed. Each read ``INFO`` with 20 units and version 2, polled
``EVENT_COUNT`` 21 times through its wrap (``fffe``, ``ffff``, ``0000``,
``0001``), and ended in core cycle 2,117,292 with 65,664 decisions after its
first poll; the bench passed and its verdict script found the unit count it
expects. The RTL run took 3 s and the netlist run 229 s.

.. code-block:: text

    bench: rate poll 16 reads EVENT_COUNT fffe, 4094 decisions since the last poll
    bench: rate poll 17 reads EVENT_COUNT ffff, 1 decisions since the last poll
    bench: rate poll 18 reads EVENT_COUNT 0000, 1 decisions since the last poll
    bench: the full-length run ends in core cycle 2117292, 65664 decisions after its first poll
    BENCH PASS
    bench: NUM_UNITS 20 as expected

Pictures
========

``runs/pictures/overview_signoff-15_u20.png``: the derivative's release
layout, run signoff-15, with the SRAMs, the 72 spare modules, the cell density
and the ports by interface. ``runs/pictures/ir_map_signoff-15_u20.png``: its IR
map at 1.25 times full load, 11.9 mV worst on VDD and 9.7 mV on VSS.
``runs/pictures/overview_u20-signoff-1.png``: the final layout of the first
pass, run u20-signoff-1. ``runs/pictures/ir_map_u20-trial-a.png``: the IR map
of trial A's placement at 1.25 times its full load.
