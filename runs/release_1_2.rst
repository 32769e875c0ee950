===================================
Release 1.2: spare cells in the base
===================================

Release 1.2 is release 1.1 with 60 spare-cell modules in its base layers, built
on every layer. It keeps the RTL, bench, model and cases of release 1.1
(``git diff 3572b2f 0a46a35 -- rtl tb model tests/cases`` is empty) and changes
the placement stage, which places the modules and links their flops into the
chains, the clock-tree stage, which gives the spare clock gates a tap of their
own, and the ECO stage, which now resizes clock inverters as well as buffers
for slew. The specification gives the plan (section Spare cells).

Runs named here:

* Trials S0 to S10: stages run in build folders of their own from the working
  files with the changes described, judged at placement, at the clock-tree
  stage, at global routing or on the final layout, with 4 to 8 threads.
* s12-dev: ``make final THREADS=8`` and then ``make signoff THREADS=8`` in the
  working tree with the files of commit f8936e5, the layout of the release.
* signoff-9a: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
  checkout of commit a996335 with an empty build folder, then ``make handoff
  check-handoff``. It gave SIGNOFF PASS and the layout of s12-dev, but its
  hand-off had no spare-cell map, since the map's make rules had not been
  committed. Commit 0a46a35 adds them and changes nothing else.
* signoff-9: the release run, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
  on a clean checkout of commit 0a46a35 with an empty build folder, then
  ``make handoff check-handoff``.
* signoff-9r: ``signoff run signoff/hodder_gtl.toml --release`` on the layout of
  signoff-9, in the same checkout.

Trials
======

Spare flops and the constraints
-------------------------------

S0. The plan's spare flop has its clock gate's enable on a tie cell. The
placement stage's constraint check then failed with 60 unclocked register
pins: the timer takes a tie's output as a constant, and the functional
constraints hold ``scan_en`` low, so the gate passes no clock in that mode.
The enable now comes from the flop's own output, which its tied-low data
clears at the first edge; the check passed with 0 warnings.

S1. Timing ``scan_en`` in the functional mode, in place of holding it, also
clocks a tied-off spare flop there. It changed the synthesized netlist (27,903
cells against 27,868, since synthesis buffers a timed input), and global
routing went 13,952 tracks over the kept-back share with the spares left out
(bound 4,000), against 3,415 for the old netlist with the same flow; the flow's
hold repair also took the shift paths to its 0.05 ns target, 2,008 hold cells
against 1,103. It was taken back.

Placement and clock tree
------------------------

S2. The spare clock gates on the register branches: by their names all went to
the corner branch, whose latency at this stage rose from 1.73 to 2.29 ns, and
by the nearest load 17 went to cluster 0's branch, whose latency rose from
1.74 to 2.24 ns, since the tree builder balances a branch to its farthest sink.
They now hang on a tap of their own.

S3. Modules placed after the first global placement, before the chains are
stitched, changed the incremental placement and the clock trees that follow.
Placed after both placements, with their flops linked into the chains where
they lengthen them least, the two placements are those of release 1.1 exactly
(final HPWL 2,310,676 and 2,460,448 um).

S4. The tree builder told not to look at the data paths and not to make one
tree wait for another, and a branch tolerance of 0.075 ns, on the placement of
S3's first try: mean register latency 2.07 ns at
this stage against 2.58 to 2.76 ns with the timing-driven builder. On the
final placement of S3 the stock options of release 1.1 did better (S7), so
these were taken back.

S5. The ECO stage resized only buffers for the clock slew limit. Two clock pins
stayed at 0.32 ns, driven by inverters, and the stage failed. It now takes
inverters too: one resize took the pins within the limit and the register
skew from 0.297 to 0.259 ns on the stage's own extraction.

S6. The spare tap's tree built with the memory trees' options, sinks in
clusters of up to eight: its second-level nets came out of routing at 0.40 ns,
against the 0.30 ns clock limit. With a cell at least every 300 um the tree
took 2.20 ns, later than every register branch. With sink clusters of at most
100 um it takes 1.07 to 1.22 ns and meets the limit, and delay cells ahead of
its tap bring it to the registers' latency.

S7. With the spare tap joining the root only after the register trees were
built, the corner branch's tree came out four levels deeper (path depth 11 to
14 against 7 to 11) and 0.3 ns later. The cause was the spare flops on the
chains, left unclocked while the register trees were built: with their chain
links left out the depth was 6 to 11. The spare tap now joins before, so the
spare flops are clocked then, and its tree is built again with its own
options after the memory trees. The branches start at 1.946, 1.931 and 1.691
ns, and run s12-dev signed off a mean register latency of 1.899 ns and a
register skew of 0.241 ns.

Cells and power
---------------

S8. The spare tap's tree from the register trees' cells (at most eight times
the smallest drive) in place of every size: 40,463 cells and 52.90 mW, against
40,442 cells and 52.77 mW.

S9. Setup repair at the clock-tree stage to 0.45 ns in place of 0.6 ns, since
the final setup slack was 0.85 ns on the stage's extraction: global routing
went 4,436 tracks over the kept-back share, over the bound of 4,000. Stopped.

S10. Register trees without ``sg13g2_buf_8``, or without any buffer above
``sg13g2_buf_2``, to draw less internal power: the mean register latency at the
clock-tree stage rose to 2.62 and 2.91 ns, against 2.00 ns, and the cells to
43,649. Stopped.

The register trees of release 1.2 draw 11.05 mW in 2,086 cells, against 9.30 mW
in 2,072 cells in release 1.1, with twice the ``sg13g2_buf_8`` (261 against
132). The placement up to the modules is that of release 1.1; the tree builder
built other trees once the modules, their flops and their tap stood. The
placed cells and the standard-cell power stay over their targets, and
``signoff/pending`` lists both.

The layout of release 1.2
=========================

.. figure-from: s12-dev

The spare modules, marked over the cell density:

.. image:: pictures/overview_signoff-9.png

The picture is written by ``make overview`` (``scripts/picture_overview.py``)
from the final DEF of run signoff-9.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (signoff-7)
     - 1.2 (s12-dev, signoff-9)
     - Target of 1.2
   * - Placed cells without fill and SRAMs
     - 39,164
     - 40,442, of which 1,200 spares and ties
     - at most 39,164 plus the spares (40,364): **missed** by 78
   * - Standard-cell power at full load, own script
     - 50.71 mW
     - 52.77 mW, of which 0.15 mW in the spares and 0.83 mW in the spare
       tap's tree
     - at most 50.71 mW plus the spares' 0.15 mW: **missed** by 1.91 mW
   * - Idle and partial power
     - 8.0% and 27.6%
     - 9.83% and 29.33%
     - within 15% and 55%: met
   * - ``core_clk`` register skew, sign-off, slow
     - 0.223 ns
     - 0.241 ns, the spare flops included
     - at most 0.25 ns: met
   * - ``core_clk`` mean insertion delay, sign-off, slow
     - 1.856 ns
     - 1.899 ns
     - at most 2.0 ns: met
   * - SRAM clock leads, final database, own script
     - 0.87 to 1.00 ns at the clock-tree stage
     - 0.986 to 1.121 ns
     - 0.85 to 1.2 ns: met
   * - Setup at slow, ``func``
     - +1.085 ns
     - +0.959 ns
     - at least +0.375 ns: met
   * - Hold at fast
     - +0.073 ns
     - +0.071 ns
     - at least +0.05 ns: met
   * - ``scan_en`` worst pin at slow
     - 0.667 ns
     - 0.692 ns
     - at most 0.75 ns: met
   * - Clock gating
     - 94.8% of 6,772 flops
     - 94.83% of 6,832 flops in 2 levels, the spare flops included
     - at least 92%: met
   * - Static IR drop at 1.25 times full load
     - 0.75% (VDD), 0.61% (VSS)
     - 0.78% (VDD), 0.63% (VSS)
     - at most 2% per rail: met
   * - Utilization of the L, own script
     - 52.2%
     - 52.8%
     - 50%, within 5 points: met
   * - Farthest register from a module, placed layout
     - none
     - 164.4 um (``u_cluster0.cos_c5[8]``)
     - at most 200 um: met
   * - Scan chains
     - 828 to 829 flops
     - 835 to 836 flops, 60 spare flops on them
     - within one flop: met

The spares' own share of the power is the spare cells' and ties' instance
power in the full-load workload, 0.151 mW: the 60 clock gates' clock pins and
the cells' leakage. The spare tap's tree, 20 cells drawing 0.825 mW, serves
only the spare gates, but the target counts it with the rest.

Release run
===========

The release run took a clean checkout of commit 0a46a35 into an empty build
folder and ran, with 8 threads:

* ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (run signoff-9): synthesis to
  GDS, then the whole sign-off, ``SIGNOFF PASS hodder_gtl: 29
  passed; not applicable: frozen, rebuilt, levels, faults, record``, which wrote
  the figures of ``runs/signoff.csv``. The project's own checks that follow all
  passed: the floorplan and scan targets, clock gating (94.83%), the scan shift
  of every chain, the reset simulations, the spare plan, the SRAM leads (0.986 to
  1.121 ns), the power ratios (9.83% and 29.33%), the IR map (0.78% and 0.63%)
  and every bench run with the clock gate enable checker (12 of 12).
* ``make handoff check-handoff``: every view passed its check, the spare-cell map
  with its 1,200 rows among them. The Liberty arcs lie within 21.3, 37.7 and
  13.7 ps of sign-off's port timing at the typical, slow and fast corners.
* ``signoff run signoff/hodder_gtl.toml --release`` (run signoff-9r): ``SIGNOFF
  PASS hodder_gtl: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
  with the record check's 20 of 20 items.

The final DEF and GDS of the release run are those of run s12-dev, and the ECO
base of release 1.2.1 (``eco/base.txt``) records them:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - ``build/final/final.def``
     - ``1a0a160bfc2a8ead2781691d0bce8673``
   * - ``build/final/hodder_gtl.gds``
     - ``7e9c7dc932243d96c6b7040f30633d30``

Run signoff-9a, the same steps at commit a996335, gave the same checksums and
SIGNOFF PASS, with the lock check not applicable in a checkout outside the
project's folder; its hand-off had no spare-cell map, and it is not the
release.
