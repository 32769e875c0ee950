====
Runs
====

Each row is one run of the flow that decided something. The commit is the
one whose files the run used, and the record beside it gives the failing
paths, the diagnosis and the fix that followed. Setup figures are at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.2 ns uncertainty; hold figures at the
same corner with 50 ps uncertainty. Before the clock tree, clocks are ideal.
Cell area excludes the macros: 13 (951,133 um2) in release 1.3 and before, 15
(1,137,494 um2) in the 20-unit derivative, whose runs are named ``u20-...``.

``signoff.csv`` is written by the sign-off command itself. Its rows for
``hodder_gtl`` come from run signoff-9 (release 1.2: ``make signoff
SIGNOFF_ARGS=--record`` at commit 0a46a35, which ran ``signoff run
signoff/hodder_gtl.toml --record``; before it from runs signoff-7, signoff-5
and signoff-4), and its rows for ``hodder_gtl_1_2_1`` from run signoff-10
(release 1.2.1: ``make signoff SIGNOFF_ARGS=--record``, which runs ``signoff
run signoff/hodder_gtl_1_2_1.toml --record`` on the patched layout). Run
signoff-11, which signs off both configurations with ``--record`` at commit
79c67d3, left both sets of rows unchanged. Its rows for ``hodder_gtl_160``
(release 1.3.1) and ``hodder_gtl_u20`` (release 2.0.1) come from run
signoff-16 (``make signoff SIGNOFF_ARGS=--record`` for each part at commit
de6bb73, which runs ``signoff run signoff/hodder_gtl_160.toml --record`` and
its 20-unit twin on the patched layouts); before it they came from runs
signoff-13 (release 1.3, commit 4ec1a21) and signoff-15 (release 2.0, commit
f96e7a9).
Its record check holds later runs to those figures. Runs up to signoff-3r were
held to the figures of signoff-3. From run route-2 on, the overflow column
gives the tracks over the share of each layer that global routing keeps back,
and it says when every such gcell edge still had free tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - 51f539e
     - synthesis
     - 0.006 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 493,688
     - first_synthesis.rst
   * - place-1
     - 51f539e
     - global placement
     - -0.591
     - -0.591
     - -0.423 (ideal clocks)
     - not routed
     - not routed
     - 642,209
     - first_placement.rst
   * - route-1
     - 86fe34a (RTL of 3ec5d39)
     - final, GDS
     - +0.536 (sign-off, extracted)
     - 0
     - +0.022 (fast, sign-off)
     - 0
     - 0
     - 724,238
     - first_route.rst
   * - signoff-1
     - 86fe34a
     - whole sign-off, stopped in DRC
     - +0.536
     - 0
     - +0.022 (fast)
     - 0
     - 0 markers in the back-end, well and four extra-rule decks that ended
     - 724,238
     - first_signoff.rst
   * - signoff-2
     - fd82c11
     - whole sign-off, SIGNOFF FAIL (rtl, electrical)
     - +0.510
     - 0
     - +0.040 (fast)
     - 0
     - 0
     - 726,909
     - final_signoff.rst
   * - signoff-3
     - cf5db3a, configuration d286bcd
     - whole sign-off, SIGNOFF PASS
     - +0.582
     - 0
     - +0.040 (fast)
     - 0
     - 0
     - 726,878
     - final_signoff.rst
   * - signoff-3r
     - cf5db3a, configuration d286bcd
     - release sign-off, SIGNOFF PASS
     - +0.582
     - 0
     - +0.040 (fast)
     - 0
     - 0
     - 726,878
     - final_signoff.rst
   * - trials A to S
     - 790070c flow, with the settings of route_congestion.rst
     - clock tree, then global routing alone
     - not timed
     - not timed
     - not timed
     - 7,251 (A, floorplan of signoff-3) to 1,591 (R, the flow's settings)
     - not routed
     - not measured
     - route_congestion.rst
   * - route-2
     - 790070c
     - final, GDS (``make final``, 8 threads)
     - +1.209 (flow, extracted); +1.307 (sign-off, subset run)
     - 0
     - +0.070 (fast, flow); +0.069 (fast, sign-off)
     - 2,593 over the kept-back share, all with free tracks
     - 0
     - 781,843
     - route_congestion.rst, closing_signoff.rst
   * - signoff-4
     - 790070c, clean checkout, empty build folder
     - whole sign-off, SIGNOFF PASS (29 passed, 5 not applicable)
     - +1.307
     - 0
     - +0.069 (fast)
     - 2,593 over the kept-back share, all with free tracks
     - 0
     - 781,843
     - closing_signoff.rst
   * - signoff-4r
     - 7ae4124, release 1.0 (layout of signoff-4)
     - release sign-off, SIGNOFF PASS (30 passed, record included)
     - +1.307
     - 0
     - +0.069 (fast)
     - 2,593 over the kept-back share, all with free tracks
     - 0
     - 781,843
     - closing_signoff.rst
   * - trials T1, F1 to F4, C1 to C15, P1, P3
     - bf75522 flow and its predecessors, with the changes of release_1_1.rst
     - placement, clock tree, global routing or final layout, as each needed
     - see release_1_1.rst
     - 0
     - see release_1_1.rst
     - 2,919 (F3) to 9,074 (F1, stopped)
     - 0 where routed
     - not measured
     - release_1_1.rst
   * - signoff-5
     - bf75522, clean checkout, empty build folder (release 1.1)
     - whole sign-off, SIGNOFF PASS (29 passed, 5 not applicable)
     - +1.062
     - 0
     - +0.073 (fast)
     - 3,278 over the kept-back share after repair, all with free tracks
     - 0
     - 750,164
     - release_1_1.rst
   * - signoff-5r
     - ca6f057 (layout of signoff-5)
     - release sign-off, SIGNOFF PASS (30 passed, record included)
     - +1.062
     - 0
     - +0.073 (fast)
     - 3,278 over the kept-back share after repair, all with free tracks
     - 0
     - 750,164
     - release_1_1.rst
   * - signoff-6
     - 60e0362, clean checkout, empty build folder
     - stopped in the ECO stage: one memory clock net at 0.44 ns against 0.30 ns
     - +0.899 (flow, extracted)
     - 0
     - +0.073 (fast, flow)
     - 3,059 over the kept-back share, all with free tracks
     - 0 (ECO stage)
     - not measured
     - release_1_1.rst
   * - signoff-5r2
     - ee1b858, release 1.1 (layout of signoff-5)
     - release sign-off, SIGNOFF PASS (30 passed, record included)
     - +1.062
     - 0
     - +0.073 (fast)
     - 3,278 over the kept-back share after repair, all with free tracks
     - 0
     - 750,164
     - release_1_1.rst
   * - trials P11 to P14
     - 60e0362 flow (f1189e5 for P14) with the changes of release_1_1.rst
     - final layout (P11, P12), global routing (P13, stopped) or clock tree (P14, stopped)
     - +0.986 (P11), +0.930 (P12), flow's extraction
     - 0
     - +0.073 (fast, flow)
     - 2,884 (P11), 3,266 (P12), 5,944 (P13, stopped)
     - 0 where routed
     - 737,911 (P11), 735,525 (P12)
     - release_1_1.rst
   * - signoff-7
     - f1189e5, clean checkout, empty build folder (release 1.1)
     - whole sign-off, SIGNOFF PASS (29 passed, 5 not applicable)
     - +1.085
     - 0
     - +0.073 (fast)
     - 2,894 over the kept-back share after repair, all with free tracks
     - 0
     - 737,911
     - release_1_1.rst
   * - signoff-8
     - 3572b2f, release 1.1, clean checkout, empty build folder
     - whole sign-off, SIGNOFF PASS (29 passed, 5 not applicable); the final DEF of signoff-7
     - +1.085
     - 0
     - +0.073 (fast)
     - 2,894 over the kept-back share after repair, all with free tracks
     - 0
     - 737,911
     - release_1_1.rst
   * - signoff-8r
     - 3572b2f (layout of signoff-8)
     - release sign-off, SIGNOFF PASS (30 passed, record included)
     - +1.085
     - 0
     - +0.073 (fast)
     - 2,894 over the kept-back share after repair, all with free tracks
     - 0
     - 737,911
     - release_1_1.rst
   * - trials P15 to P23
     - 3572b2f flow with the changes of release_1_1.rst
     - final layout (P15, P16, P18, P19, P21), global routing (P17, P22, stopped) or ECO stage (P20, P23, stopped)
     - +0.927 to +1.025 where finished, flow's extraction
     - 0
     - +0.073 to +0.074 (fast, flow)
     - 4,678 (P17) and 4,148 (P22), over the bound, stopped
     - not judged
     - not measured
     - release_1_1.rst
   * - trials S0 to S10
     - c146253 flow with the changes of release_1_2.rst
     - placement (S0, S3), clock-tree stage (S2, S4, S6, S7, S10), global routing (S1, S9, stopped) or final layout (S5, S8)
     - +0.66 to +0.85 where finished, flow's extraction
     - 0
     - +0.071 to +0.074 (fast, flow)
     - 2,510 to 3,820 where routed; 13,952 (S1), 4,436 (S9), over the bound
     - 0 where routed
     - 757,164 (release settings)
     - release_1_2.rst
   * - s12-dev
     - f8936e5 files, working tree (release 1.2's layout)
     - whole sign-off, SIGNOFF FAIL on the record check alone (cell area 2.6% over signoff-7's, the spares)
     - +0.959
     - 0
     - +0.071 (fast)
     - 3,307 over the kept-back share after repair, all with free tracks
     - 0
     - 757,164
     - release_1_2.rst
   * - signoff-9a
     - a996335, clean checkout, empty build folder
     - whole sign-off, SIGNOFF PASS (28 passed, 6 not applicable); the hand-off had no spare map
     - +0.959
     - 0
     - +0.071 (fast)
     - 3,307 over the kept-back share after repair, all with free tracks
     - 0
     - 757,164
     - release_1_2.rst
   * - signoff-9
     - 0a46a35, release 1.2, clean checkout, empty build folder
     - whole sign-off, SIGNOFF PASS (29 passed, 5 not applicable); the final DEF of s12-dev
     - +0.959
     - 0
     - +0.071 (fast)
     - 3,307 over the kept-back share after repair, all with free tracks
     - 0
     - 757,164
     - release_1_2.rst
   * - signoff-9r
     - 0a46a35 (layout of signoff-9)
     - release sign-off, SIGNOFF PASS (30 passed, record included)
     - +0.959
     - 0
     - +0.071 (fast)
     - 3,307 over the kept-back share after repair, all with free tracks
     - 0
     - 757,164
     - release_1_2.rst
   * - trials E1 to E6
     - patch script on the final database of signoff-9
     - patched layout, judged by sign-off's frozen, equiv, slack and electrical checks
     - +0.25 to +0.52 (flow's extraction), +0.438 (E5, sign-off)
     - 0
     - +0.071 (fast)
     - not routed globally again
     - 0 router markers
     - 757,164
     - release_1_2_1.rst
   * - s121-dev
     - 0443834, working tree
     - whole sign-off of the patched layout, SIGNOFF FAIL on the record check alone (no row for the new configuration yet)
     - +0.633
     - 0
     - +0.071 (fast)
     - not routed globally again
     - 0
     - 757,164
     - release_1_2_1.rst
   * - signoff-10
     - d6330e6, clean checkout
     - release 1.2.1: release 1.2 rebuilt from commit 0a46a35 with its checksums, the patch and the whole sign-off, SIGNOFF PASS with ``--record`` (30 passed, 4 not applicable); own checks, full-length run and hand-off checks pass
     - +0.633
     - 0
     - +0.071 (fast)
     - not routed globally again
     - 0
     - 757,164
     - release_1_2_1.rst
   * - signoff-10r
     - d6330e6 (layout of signoff-10)
     - release sign-off, SIGNOFF PASS (31 passed, record included)
     - +0.633
     - 0
     - +0.071 (fast)
     - not routed globally again
     - 0
     - 757,164
     - release_1_2_1.rst
   * - eco-1
     - 53b7af7, working tree
     - base rebuilt from the tree with release 1.2's checksums, and the patch with run signoff-10's
     - not timed
     - not timed
     - not timed
     - not routed globally again
     - not checked
     - 757,164
     - release_1_2_1_eco_form.rst
   * - eco-2
     - ea774da, working tree
     - whole sign-off of release 1.2.1 in the ECO form, SIGNOFF PASS (31 passed); the copy's own checks first started the flow in the ECO's build folder and stopped at global routing, and passed once given a folder of their own
     - +0.633
     - 0
     - +0.071 (fast)
     - not routed globally again
     - 0
     - 757,164
     - release_1_2_1_eco_form.rst
   * - signoff-11
     - 79c67d3, clean checkout
     - release 1.2 rebuilt from the tree with its checksums, SIGNOFF PASS (29 passed); release 1.2.1 patched with run signoff-10's checksums, SIGNOFF PASS (30 passed), both with ``--record``; own checks, full-length runs and both hand-offs' checks pass
     - +0.633 (1.2.1), +0.959 (1.2)
     - 0
     - +0.071 (fast)
     - not routed globally again
     - 0
     - 757,164
     - release_1_2_1_eco_form.rst
   * - signoff-11r
     - 79c67d3 (layouts of signoff-11)
     - release sign-off of both configurations, SIGNOFF PASS (30 and 31 passed, record included)
     - +0.633 (1.2.1), +0.959 (1.2)
     - 0
     - +0.071 (fast)
     - not routed globally again
     - 0
     - 757,164
     - release_1_2_1_eco_form.rst
   * - T0
     - a0d8947
     - placement of release 1.2.1's RTL at 6.25 ns, ideal clocks; classes of failing paths
     - -3.160 (one unit's compare), -0.030 (mass copy)
     - -13.8
     - not timed
     - not routed
     - not routed
     - 701,215 (placed)
     - release_1_3.rst
   * - C0 to C3, D75, D80, D85
     - a0d8947 to 2bc3bbe, working tree
     - clock tree and global route: tree builder waiting, branch balance, skew bound, placement density
     - +0.69 after the tree stage's repair
     - 0
     - +0.05 (fast)
     - 3,784 to 15,018
     - not routed
     - about 700,000
     - release_1_3.rst
   * - B6
     - 2bc3bbe, working tree
     - detailed routing at 4,655 tracks over the kept-back share, with the stage's bound at 6,000
     - +0.522 (extracted)
     - 0
     - +0.051 (fast)
     - 4,655, all with free tracks
     - 0
     - not recorded
     - release_1_3.rst
   * - S1
     - 33a064a
     - whole sign-off of release 1.3's RTL, first layout: every check passed but the record, which had no row yet; the own tie check failed at 76.3 um
     - +0.486
     - 0
     - +0.073 (fast)
     - 2,858, all with free tracks
     - 0
     - 743,926
     - release_1_3.rst
   * - signoff-12
     - abc0862, clean checkout
     - release run: SIGNOFF PASS with ``--record`` (29 passed), own checks, unit benches and full-length runs pass; the hand-off Liberty check failed two APB arcs by 0.9 and 2.4 ps over its 20 ps floor
     - +0.527
     - 0
     - +0.073 (fast)
     - 2,705, all with free tracks
     - 0
     - 748,139
     - release_1_3.rst
   * - signoff-12r
     - abc0862 (layout of signoff-12)
     - release sign-off, SIGNOFF PASS (30 passed, record included)
     - +0.527
     - 0
     - +0.073 (fast)
     - not routed globally again
     - 0
     - 748,139
     - release_1_3.rst
   * - signoff-13
     - 4ec1a21, clean checkout
     - release run of release 1.3: the layout of signoff-12 again (same checksums), SIGNOFF PASS with ``--record``, own checks, unit benches, full-length runs, gate checker proof and hand-off checks pass
     - +0.527
     - 0
     - +0.073 (fast)
     - 2,705, all with free tracks
     - 0
     - 748,139
     - release_1_3.rst
   * - signoff-13r
     - 4ec1a21 (layout of signoff-13)
     - release sign-off, SIGNOFF PASS (30 passed, record included)
     - +0.527
     - 0
     - +0.073 (fast)
     - not routed globally again
     - 0
     - 748,139
     - release_1_3.rst
   * - u20-synth-1
     - 31f0060, ``PART=u20``
     - first synthesis of the 20-unit derivative: 31,494 cells, 7,093 registers, 162 clock gates, 95.0% of flops gated in two levels; the caps were written from it
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 580,225 (15 SRAMs, 1,137,494)
     - release_2_0.rst
   * - u20-place-T0
     - 3cc25ff, ``PART=u20``
     - trial placement, the corner pair back to back with the instruction SRAM: the register block's read response went round the wall they made
     - -1.312
     - -2.080
     - -0.683 (ideal clocks)
     - not routed
     - not routed
     - 781,667
     - release_2_0.rst
   * - u20-place-A
     - b075256, ``PART=u20``
     - trial placement, the corner pair in the corner square's south-west: no class below +0.29 ns (the SRAM reads, before their clock lead); IR 0.88% and 0.74% at 1.25 times full load
     - +0.290
     - 0
     - -0.488 (ideal clocks)
     - not routed
     - not routed
     - 782,263
     - release_2_0.rst
   * - u20-signoff-1
     - b075256, ``PART=u20``
     - first full pass of the derivative to GDS and ``signoff run signoff/hodder_gtl_u20.toml``: SIGNOFF FAIL, 28 passed, register skew 0.2548 ns and mean insertion delay 2.114 ns over their goals, no recorded row
     - +0.539
     - 0
     - +0.073 (fast)
     - 2,334, all with free tracks
     - 0
     - 855,390
     - release_2_0.rst
   * - u16-base-2
     - 32c099b, release 1.3 (``PART=u16``)
     - release 1.3's layout from this tree, with the flow's scripts that read the derivative's settings: ``make base-check THREADS=8`` matches ``eco/base.txt`` (final DEF 0c4ac588, GDS 49e97de0); an earlier rebuild from synthesis with the scripts of 3cc25ff (u16-base-1) matched too
     - +0.527
     - 0
     - +0.073 (fast)
     - 2,705, all with free tracks
     - 0
     - 748,139
     - release_2_0.rst
   * - u20-signoff-2
     - 6346c41 with the pending rows of a75a678 and the power and spare rows, layout of u20-signoff-1
     - the first pass's layout signed off again with the derivative's final configuration (placed-cell goal, the 20-unit register decode bench and the carry case): SIGNOFF OPEN, 28 passed, open goals (skew, insertion) and record; placed cells 48,338 against 48,358
     - +0.539
     - 0
     - +0.073 (fast)
     - not routed globally again
     - 0
     - 855,390
     - release_2_0.rst
   * - signoff-14
     - 32c099b, release 1.3, layout of u16-base-2
     - release 1.3 signed off again on this tree (``signoff run signoff/hodder_gtl_160.toml``): SIGNOFF PASS, 30 passed, record included, with signoff-13's figures; its own checks (``make final-checks``) pass with signoff-13's figures
     - +0.527
     - 0
     - +0.073 (fast)
     - not routed globally again
     - 0
     - 748,139
     - release_2_0.rst
   * - u20-tt5
     - scripts between 7163472 and 115176c, with the settings of tree trial TT5 (far groups, arm copies, early root) given by a trial settings file, from u20-signoff-1's synthesis
     - whole flow and ``signoff run signoff/hodder_gtl_u20.toml``: register skew 0.2092 ns and mean insertion delay 1.9971 ns, both within their goals; the goals check failed only on the pending rows it had outlived; 70.18 mW at full load
     - +0.526
     - 0
     - +0.073 (fast)
     - 644, all with free tracks
     - 0
     - 856,380
     - release_2_0.rst
   * - u20-tt10
     - 115176c (tree trial TT10: TT5 with the chain-hop buffers, trims at the first median, the later trunk settings, the spare offset and gated trims), from u20-signoff-1's synthesis
     - whole flow and sign-off: register skew 0.1852 ns, mean insertion delay 1.9581 ns; own checks all pass; 70.47 mW at full load
     - +0.494
     - 0
     - +0.069 (fast)
     - 1,922, all with free tracks
     - 0
     - 854,010
     - release_2_0.rst
   * - u20-signoff-3
     - 4c4a1e5, ``PART=u20``, a clean clone built with ``THREADS=8`` from synthesis
     - the release layout first built (tree trial TT11, leaf aim 0.12 ns): final DEF 5c60f085, GDS 723e5062, the checksums of ``eco/base_u20.txt`` and of TT11's build with ``THREADS=4``; sign-off: skew 0.1984 ns, mean insertion 1.9855 ns, 46,308 placed cells, every check passed but the goals check on the pending rows it had outlived; own checks pass, 69.22 mW at full load
     - +0.640
     - 0
     - +0.073 (fast)
     - 669, all with free tracks
     - 0
     - 842,796
     - release_2_0.rst
   * - signoff-15
     - f96e7a9, both parts, clean checkout
     - the release run of release 2.0: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (4,338 s): release 1.3 SIGNOFF PASS (29 passed), its layout and figures those of signoff-13 and ``eco/base.txt``; the derivative SIGNOFF PASS (29 passed), its layout that of u20-signoff-3 and ``eco/base_u20.txt`` (register skew 0.1984 ns, mean insertion 1.9855 ns), its 18 rows of ``signoff.csv`` written; every own check, hand-off check, unit bench and proof of both parts passed; ``make base-check`` matched both records and ``make base-check-proof`` stopped on a wrong checksum
     - +0.527 (1.3), +0.640 (2.0)
     - 0
     - +0.073 (fast, both)
     - 2,705 (1.3), 669 (2.0), all with free tracks
     - 0
     - 748,139 (1.3), 842,796 (2.0)
     - release_2_0.rst
   * - signoff-15r
     - f96e7a9, layouts of signoff-15
     - ``signoff run ... --release`` for both parts: SIGNOFF PASS, 30 passed each, record included
     - as signoff-15
     - 0
     - as signoff-15
     - not routed again
     - 0
     - as signoff-15
     - release_2_0.rst
   * - apb-bench-1
     - 2fa694c (the APB slave of 5db934d)
     - the APB reset bench on the slave before its mend, 16 units: BENCH FAIL, 5 errors at spacing 5 (the read after a dropped read ended OKAY with ``INFO``'s data and no wait state)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - release_1_3_1.rst
   * - apb-bench-2, apb-bench-3
     - 2fa694c
     - the APB reset bench on the mended RTL at 16 units (and under Verilator) and at 20 units: passed, 60 cases each
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - release_1_3_1.rst
   * - apb-layout-1
     - 2fa694c, 16 units
     - a new layout of the mended RTL by the whole flow: the ECO stage stopped on two clock pins over 0.30 ns and a register skew of 0.378 ns; not taken
     - +0.468 (the ECO stage's)
     - not read
     - +0.070 (fast, the ECO stage's)
     - not read
     - 0
     - not read
     - release_1_3_1.rst
   * - apb-layout-2
     - 2fa694c, 20 units
     - a new layout of the mended RTL by the whole flow, sign-off's timing checks alone: mean insertion 2.299 ns against 2.0 ns; not taken
     - +0.687
     - 0
     - +0.067 (fast)
     - not read
     - not read
     - not read
     - release_1_3_1.rst
   * - eco-signoff-1
     - 3aad09e, 16 units
     - sign-off of release 1.3.1, the metal-only patch of release 1.3: 30 passed, ``record`` failed on the mended RTL's synthesis cells (28,172 against 27,331); ``frozen``, ``equiv`` and ``rtl`` passed
     - +0.527
     - 0
     - +0.073 (fast)
     - 10 nets routed again by the patch
     - 0
     - 748,139
     - release_1_3_1.rst
   * - eco-signoff-2
     - 3aad09e, 20 units
     - sign-off of release 2.0.1: every check through ``mutants`` passed; stopped in ``drc`` for the release run
     - not read
     - not read
     - not read
     - 10 nets routed again by the patch
     - not run
     - not read
     - release_1_3_1.rst
   * - apb-net-1, apb-net-2
     - 3aad09e
     - the APB reset bench on the patched netlists of both parts: passed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - as the layouts
     - release_1_3_1.rst
   * - signoff-16
     - de6bb73, both parts, clean checkout
     - the release run of releases 1.3.1 and 2.0.1: ``make signoff PART=u16`` and ``PART=u20`` with ``THREADS=8 SIGNOFF_ARGS=--record`` side by side (70 and 80 minutes): each base built in the copy of the tree and matched ``eco/base.txt`` and ``eco/base_u20.txt``, patched, SIGNOFF PASS (29 passed each), every figure its base's, both configurations' rows of ``signoff.csv`` written; every own check, unit bench, proof, full-length run, APB reset bench on the patched netlists and hand-off check passed; ``make base-check-proof`` stopped on a wrong checksum
     - +0.527 (1.3.1), +0.640 (2.0.1)
     - 0
     - +0.073 (fast, both)
     - 10 nets routed again by each patch
     - 0
     - 748,139 (1.3.1), 842,796 (2.0.1)
     - release_1_3_1.rst
   * - signoff-16r
     - de6bb73, layouts of signoff-16
     - ``signoff run ... --release`` for both parts: SIGNOFF PASS, 30 passed each, record included
     - as signoff-16
     - 0
     - as signoff-16
     - not routed again
     - 0
     - as signoff-16
     - release_1_3_1.rst
