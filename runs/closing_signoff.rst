=====================================
Closing sign-off and release 1.0
=====================================

This record covers the closing run of the closure review and the release of
the block. It gives what was run, the verdicts, the figures that the review
asked for, and what was not run.

What was run
============

Run signoff-4 started from a clean clone of commit 790070c beside the
sign-off lock, with ``build/`` a link to an empty folder:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--record

which built the layout (``make final``: synthesis, floorplan, placement, clock
tree, routing, the ECO stage, the final stage and the GDS merge), ran the whole
sign-off with ``--record`` (writing ``runs/signoff.csv``), and then the project's
own checks. The layout is the same as that of run route-2, built earlier with
the same files: the final DEF of both has the same checksum
(4a66a2f89e0fa3a88eeb589c43b295f0).

The project's own checks that ``make signoff`` runs after the sign-off passed
on the same layout: the floorplan and scan targets (utilization of the L 53.6%,
pins, taps, macros, notch, layers, chains 828 x 6, 827 x 2 and 135), clock
gating (94.79% of 6,772 flops in two levels), the scan shift of every chain and
the four-state reset check of the RTL and the final netlist. The power check
that follows them stopped: its script at 790070c could not read this layout's
activity windows, since the simulator had given a bench variable a code that
starts with '#', which the timer's VCD reader takes for a time (found on run
route-2 and fixed in commit 76f22a8). With the fix pulled into the same
checkout and nothing rebuilt, ``make check-power check-ir POWER_STAGE=final``
and ``make sim-gates`` ran on the same build folder:

.. code-block:: text

   FIGURE power_workload_cells_mw 52.476
   FIGURE power_workload_macros_mw 65.031
   FIGURE power_idle_ratio_pct 7.89
   FIGURE power_partial_ratio_pct 27.15
   power: PASS: idle and partial power within their limits
   ir: VDD           7.42      9.28    0.77%   2.00% pass
   ir: VSS           6.03      7.54    0.63%   2.00% pass
   ir: PASS: both rails within 2.0% at 1.25 times full load
   gate checker: 12 passed, 0 failed

The IR map at 1.25 times full load is ``pictures/ir_map.png``.

Run signoff-4r is the release run on the same layout and build folder, after
``make handoff check-handoff`` and the own checks below:

.. code-block:: text

   signoff run signoff/hodder_gtl.toml --release --out build/signoff/release -j 8

Verdicts
========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 294 s
   PASS  electrical   19 of 19 items passed, 338 s
   PASS  slack        39 of 39 items passed, 359 s
   PASS  clocks       16 of 16 items passed, 616 s
   PASS  routing      6 of 6 items passed, 836 s
   PASS  gatesim      24 of 24 items passed, 897 s
   PASS  rtl          7 of 7 items passed, 937 s
   PASS  ir           2 of 2 items passed, 1010 s
   PASS  mutants      2 of 2 items passed, 1070 s
   PASS  lvs          11 of 11 items passed, 1280 s
   PASS  drc          3 of 3 items passed, 3730 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hodder_gtl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines above are an excerpt; the other checks (size, structure, placement,
antenna, grid, crossings, macros, parasitics, corners, exceptions, constrained,
sdc, power) passed too. The mutant check caught 28 of 30 drawn mutants and 18
of 20 in control logic, against bars of 26 and 14. The survivors are the first
link-synchronizer stage that is never reset (no port can show it; reason in the
sign-off configuration), a unit clock gate that opens more often (caught by the
clock gate enable checker, ``make sim-gates``, which sign-off's bench cannot
hold since it also runs on the netlists), the write enable that the test-mode
fix made redundant, and one more in control logic, the lookup SRAM's read
enable held during its own writes (``rtl/cluster.sv`` line 325), which changes
only the SRAM's pins while the block is stopped: sign-off set it aside as such
in run bench-2, but in run signoff-4 its analysis did not finish and it
counted as a survivor. No port shows it; it is listed as a known weakness.

Run signoff-4r, the release run, ran in the same checkout after it was brought
to commit 7ae4124 (the records of signoff-4; no input of the layout changed,
and no stage was redone), with ``runs/signoff.csv`` as signoff-4 wrote it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 31 s
   PASS  slack        39 of 39 items passed, 258 s
   PASS  electrical   19 of 19 items passed, 247 s
   PASS  rtl          7 of 7 items passed, 990 s
   PASS  mutants      2 of 2 items passed, 1154 s
   PASS  drc          3 of 3 items passed, 1194 s
   PASS  lvs          11 of 11 items passed, 1231 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hodder_gtl: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every release bar passed, and the record check held the run's figures to those
of signoff-4. As a release of over 10,000 cells it leaves out the kit's extra
DRC rules (590 rules run against 862 in signoff-4, which ran and passed them),
and neither run checked density, which the block leaves to the chip. The
mutant check gave the same verdicts as in signoff-4.

Figures
=======

.. figure-from: signoff-4

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - Setup slack, func, slow (ns)
     - 0.582
     - 1.307
   * - Setup slack, shift, slow (ns)
     - 27.27
     - 28.17
   * - Hold slack, slow / typical / fast (ns)
     - 0.174 / 0.094 / 0.040
     - 0.239 / 0.133 / 0.069
   * - Clock latency, skew, port skew at slow (ns)
     - 1.929 / 0.189 / 0.071
     - 2.300 / 0.635 / 0.234
   * - Clock slew at typical (ps)
     - 54
     - 69
   * - Power over the sustained window, sign-off (mW)
     - 119.7
     - 119.2
   * - IR drop at full load, sign-off (% VDD)
     - 0.63
     - 0.62
   * - Placed cells / synthesized cells
     - 38,438 / 27,807
     - 45,769 / 27,855
   * - Cell area without fill (um2)
     - 726,878
     - 781,843
   * - Die area (um2), goal at most 4,760,000
     - 4,603,200
     - 4,603,200
   * - Wire length (mm)
     - 3,905
     - 3,610
   * - Latency worst / workload (cycles), throughput
     - 48 / 46, 32
     - 48 / 46, 32
   * - Coverage lines / branches (%)
     - 100 / 99.0
     - 100 / 100

ECO stage
=========

.. figure-from: signoff-4

The ECO stage (``flow/eco.tcl``) works on the routed database. It extracts the
detailed routes with the technology LEF's resistances, annotates the slow and
fast corners with the wire capacitance 12% above and below nominal, and repairs
in rounds until the targets of the specification are met. In run signoff-4 one
round sufficed (``build/eco/reports/eco_summary.txt``):

.. code-block:: text

   eco before: setup slow 1.216, setup fast 3.104, hold slow 0.186, hold fast 0.043 ns; 10 pins over the transition, load or fanout limit
   eco round 1: 719 new or resized cells, 719 cells changed or moved, 1380 nets routed again
   eco after round 1: setup slow 1.209, setup fast 3.084, hold slow 0.240, hold fast 0.070 ns; 0 pins over the transition, load or fanout limit
   eco after: setup slow 1.209, setup fast 3.084, hold slow 0.240, hold fast 0.070 ns; 0 pins over the transition, load or fanout limit
   eco: 0 routing and 0 antenna violations

Hold at the fast corner went from 0.043 ns, what the routing stage's margin of
0.03 ns on global routes left, to 0.070 ns on the flow's extraction, and
sign-off measured 0.069 ns, above the target of 0.05 ns. The ten pins over the
limit before the ECO were data and ``scan_en`` pins after rerouting; none were
left.

Timing
======

.. figure-from: signoff-4

Written by ``make timing-record`` (``scripts/timing_record.py``) from the sign-off run.

Figures from run signoff-4 (``build/signoff/full``) (``report.json``, and ``timing/func/CORNER/sta.tsv``, ``setup.rpt`` and ``hold.rpt``), mode func, with the gate levels traced in the final netlist. Slacks are in ns.

Worst setup paths at slow_1p08V_125C:

===============================================  ======================================================  =====  ==========  ====================
Startpoint                                       Endpoint                                                Slack  Path group  Clocks
===============================================  ======================================================  =====  ==========  ====================
u_cluster1.channels[0].mass_copy_c7[40]$_DFF_P_  u_cluster1.units[1].u_unit.mass_saturated_c8$_DFF_P_/D  1.307  core_clk    core_clk to core_clk
u_cluster1.channels[0].mass_copy_c7[40]$_DFF_P_  u_cluster1.units[2].u_unit.mass_saturated_c8$_DFF_P_/D  1.359  core_clk    core_clk to core_clk
u_cluster1.u_pair_mass.angle_c6[5]$_DFF_P_       u_cluster1.channels[0].mass_copy_c7[40]$_DFF_P_/D       1.375  core_clk    core_clk to core_clk
u_cluster1.u_pair_mass.angle_c6[5]$_DFF_P_       u_cluster1.channels[1].mass_copy_c7[40]$_DFF_P_/D       1.377  core_clk    core_clk to core_clk
u_cluster1.channels[0].mass_copy_c7[40]$_DFF_P_  u_cluster1.units[0].u_unit.mass_saturated_c8$_DFF_P_/D  1.395  core_clk    core_clk to core_clk
===============================================  ======================================================  =====  ==========  ====================

Worst hold paths at fast_1p32V_m40C:

======================================  ========================================  =====  ==========  ====================
Startpoint                              Endpoint                                  Slack  Path group  Clocks
======================================  ========================================  =====  ==========  ====================
apb_pwdata[6]                           u_apb.data_pin[6]$_DFF_P_/D               0.069  apb_clk     apb_clk to apb_clk
apb_pwdata[9]                           u_apb.data_pin[9]$_DFF_P_/D               0.069  apb_clk     apb_clk to apb_clk
u_apb_reset.stage1$_DFF_P_              u_apb_reset.stage2$_DFF_P_/D              0.071  apb_clk     apb_clk to apb_clk
u_apb.u_link_sync.stage1$_DFF_P_        u_apb.u_link_sync.stage2$_DFF_P_/D        0.075  apb_clk     apb_clk to apb_clk
u_regs.u_request_sync.stage1$_DFF_PP0_  u_regs.u_request_sync.stage2$_DFF_PP0_/D  0.075  core_clk    core_clk to core_clk
======================================  ========================================  =====  ==========  ====================

Clock gate enables (GATE pins of sg13g2_slgcp_1). Level 1 gates sit on the root clock, level 2 gates behind one gate. Setup is at slow_1p08V_125C, hold at fast_1p32V_m40C.

========  =============  =====  ======  ============================================  =====  ======================================
Clock     Level          Gates  Setup   Worst setup gate                              Hold   Worst hold gate
========  =============  =====  ======  ============================================  =====  ======================================
apb_clk   1              1      18.650  u_apb.u_held_gate.u_cell                      0.341  u_apb.u_held_gate.u_cell
core_clk  1              20     4.084   u_cluster0.u_operand_gate.u_cell              0.258  u_regs.counters[3].u_count_gate.u_cell
core_clk  2              131    1.922   u_regs.reduce_words[46].u_reduce_gate.u_cell  0.164  u_cluster0.u_stage3_gate.u_cell
core_clk  cluster gates  2      4.791   u_cluster0.u_cluster_gate.u_cell              0.668  u_cluster1.u_cluster_gate.u_cell
========  =============  =====  ======  ============================================  =====  ======================================

Slew of scan_en on its buffer tree. Sign-off's reports give the slew of the design's worst pin only, and the enable is held constant in both modes, so the final DEF was re-timed for this query with sign-off's parasitics, libraries and functional constraints as its timer held them (effective.sdc), less the case analysis on scan_en. Times are in ns.

===============  ====  ====================================================  =====  =====  =====  ============
Corner           Pins  Worst pin                                             Slew   Limit  Slack  Largest slew
===============  ====  ====================================================  =====  =====  =====  ============
slow_1p08V_125C  9609  u_object_rf.banks[0].words[5].u_word_gate.u_cell/SCE  0.699  0.750  0.051  0.699
typ_1p20V_25C    9609  u_object_rf.banks[0].words[5].u_word_gate.u_cell/SCE  0.422  0.750  0.328  0.422
fast_1p32V_m40C  9609  u_seq.u_table_output_gate.u_cell/SCE                  0.254  0.750  0.496  0.254
===============  ====  ====================================================  =====  =====  =====  ============

Cells added after synthesis
===========================

.. figure-from: signoff-4

Written by ``make cell-breakdown`` (``scripts/cell_breakdown.py``) from the final database.

Cells of ``build/final/final.def`` by the step that added them, against the synthesized netlist. The stage is the first whose DEF holds the cell.

===========================================================  =========  ======
Kind                                                         Stage      Cells
===========================================================  =========  ======
SRAMs                                                        synthesis      13
synthesized cells kept                                       synthesis   24983
clock tree: trunk and delay cells (flow/cts.tcl)             cts            27
clock tree: tree builder's buffers and inverters             cts          2025
clock tree: buffers on long clock wires (repair_clock_nets)  cts            15
port buffers (buffer_ports)                                  cts           265
repair buffers: slew, load and fanout                        place         656
repair buffers: slew, load and fanout                        route         414
repair buffers: slew, load and fanout                        eco            23
repair buffers: timing-driven placement's rebuffering        place        7097
tie cells, one for each tied input                           place        6746
timing repair: setup rebuffering and restructuring           cts          2251
hold buffers                                                 cts           142
hold buffers                                                 route         479
hold buffers                                                 eco           646
fill                                                         route      102769
fill                                                         eco           786
antenna diodes                                               -               0
tap cells                                                    -               0
Total                                                                   149337
===========================================================  =========  ======

Synthesized netlist: 27868 cells, of which 2872 were removed (2084 in place, 788 in cts) and 24996 kept.
Kept cells: 6757 flops swapped for scan flops, 523 others resized after the floorplan.
Added and kept: 124341, added and later removed: 3868.
Final layout: 149337 cells, 45769 placed cells without fill and SRAMs.

Comparison with the RTL
=======================

Sign-off's ``rtl`` check pairs the final netlist's registers with the RTL's by
name and proves their next states equal, or falls back on random runs for the
points that its solver leaves undecided.

.. list-table::
   :header-rows: 1

   * - Run
     - Registers proved
     - On random runs only
     - Listed as retimed
   * - signoff-2 (no ``[[retimed]]`` entry)
     - 172 of 6,622 differ or have no partner
     - 121
     - none
   * - signoff-3
     - 6,664 of 6,772
     - 108 (pair-mass copies)
     - 172 (``u_reduce.levels*``, ``u_seq.valid_delay*``)
   * - signoff-4
     - 6,666 of 6,772
     - 106 (pair-mass copies)
     - none

The 172 registers had no partner because sign-off's reader of the RTL makes
one vector of a register array that is written whole, while synthesis named
its bits by element; commit 7180ccd packs them so that both name each bit
alike, and the ``[[retimed]]`` entry is gone. The pair-mass copies left on
random runs are undecided by the solver, not different; the project's
equivalence job (``make equiv EQUIV_STAGE=final``) proved the final netlist of the same layout (run route-2, the same final DEF) equal to the RTL, with exit 0.

Hand-off views
==============

.. figure-from: signoff-4

``make handoff check-handoff`` ran in the same build folder after the sign-off
run and wrote the views into ``build/handoff/``. Every check passed
(``build/handoff/checks/``):

.. code-block:: text

   check_gds: sign-off verdict PASS in build/signoff/full/report.json
   check_gds: PASS
   check_lef: PASS
   check_liberty: tolerance by clock: apb_clk 25 ps, core_clk 44 ps; largest difference 26.3 ps     (typical)
   check_liberty: 530 arcs compared, 0 outside the tolerance or missing
   check_liberty: tolerance by clock: apb_clk 40 ps, core_clk 69 ps; largest difference 46.1 ps     (slow)
   check_liberty: 530 arcs compared, 0 outside the tolerance or missing
   check_liberty: tolerance by clock: apb_clk 20 ps, core_clk 29 ps; largest difference 15.5 ps     (fast)
   check_liberty: 530 arcs compared, 0 outside the tolerance or missing
   check_spef: PASS
   check_netlist: PASS
   check_sdc: PASS     (func)
   check_sdc: PASS     (shift)
   make: every hand-off view passed its check

The corner in brackets is added here; the checks run typical first, then slow
and fast.

What was not run
================

* Sign-off's ``faults`` check has nothing to judge (no fault model is
  configured), and ``frozen``, ``rebuilt`` and ``levels`` are not applicable to
  this flat block.
* The stricter antenna deck of the kit notes was not run; sign-off's antenna
  check and the kit's deck passed.
* Power and IR rest on the SRAMs' typical Liberty, and are estimates.
