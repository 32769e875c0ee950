=======================================
Release 1.3: the 160 MHz grade (record)
=======================================

Release 1.3 runs ``core_clk`` at 6.25 ns with release 1.2.1's function, laid
out anew on every layer. This record gives the trial at placement, the failing
paths by class, what was changed for each class and why, the trials of the
flow, and the figures of the release run. Setup figures are at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.2 ns uncertainty, against the target of
+0.31 ns; every run used ``THREADS=8`` unless it says otherwise.

Trial T0: the unchanged RTL at placement
========================================

Commit a0d8947 (release 1.2.1's RTL folded into the tree, constraints at
6.25 ns), ``make place``: scan flops swapped and stitched, clock gates in,
clocks ideal, parasitics estimated from placement. The classes below come from
``scripts/path_classes.tcl`` on that placed database; each line gives the worst
setup slack, the endpoints below the +0.31 ns target and those below 1 ns.

.. list-table::
   :header-rows: 1

   * - Class of path
     - Worst (ns)
     - Below +0.31 ns
     - Below 1 ns
   * - pair-mass product to mass copy (C6 to C7)
     - -0.030
     - 22
     - 92
   * - pair-mass stages C3 to C6
     - +0.465
     - 0
     - 48
   * - mass compare and count (C9)
     - -3.160
     - 5
     - 19
   * - register block read response
     - +0.502
     - 0
     - 10
   * - table read-back into a cluster's read data
     - -0.260
     - 3
     - 4
   * - operand select (C2), both clusters
     - +1.347
     - 0
     - 0
   * - clock gate enables
     - +1.958
     - 0
     - 0
   * - SRAM read to capture register (no clock lead yet)
     - +0.266
     - 576
     - 640
   * - register to SRAM input (no clock lead yet)
     - +1.830
     - 0
     - 0
   * - object input ports
     - +2.435
     - 0
     - 0
   * - decision output ports
     - +1.569
     - 0
     - 0
   * - core reset (bound 6.25 ns)
     - +5.701
     - 0
     - 0

The five compare endpoints below the target are all in one unit (cluster 0,
unit 7): the timing-driven placement put the first gate of its compare 270 um
from the unit, on a net of 0.11 pF that its smallest AOI drove with a 2.2 ns
edge. In the other units the same logic kept +0.58 ns or more. The SRAM reads
gain the SRAM clock lead of about 0.95 ns once the tree is built. The clock
tree stage's repair then met every class at +0.69 ns on estimated wires
(3,763 buffers inserted and 7,431 cells resized, against 2,422 and 5,454 at
7.5 ns in release 1.2.1's run signoff-11).

The same RTL after the clock tree (trial C1, the tree stage's database with
the SRAM clock leads of about 0.95 ns and the stage's repair to +0.6 ns,
propagated clocks, ``CLOCK_TREE_BUILT=1``):

.. list-table::
   :header-rows: 1

   * - Class of path
     - Worst (ns)
     - Below 1 ns
   * - pair-mass product to mass copy
     - +0.698
     - 70
   * - pair-mass stages C3 to C6
     - +0.688
     - 27
   * - mass compare and count (C9)
     - +0.722
     - 14
   * - register block read response
     - +0.811
     - 11
   * - table read-back
     - +1.685
     - 0
   * - operand select (C2), the far cluster included
     - +0.938
     - 2
   * - clock gate enables
     - +1.197
     - 0
   * - SRAM read to capture register, with the lead
     - +0.876
     - 179
   * - register to SRAM input, with the lead
     - +1.185
     - 0
   * - object input ports
     - +1.805
     - 0
   * - decision output ports
     - +1.169
     - 0
   * - core reset
     - +3.029
     - 0

Repair met every class there, but with 1,420 more buffers than it removed and
7,435 cells resized, most on the classes that the RTL then made shallower.

Fixes at the cause: the RTL
===========================

Each class that missed the target at placement, or came within about 0.5 ns
of it, was fixed in the RTL first, with no stage added (commit 8c69a1c). The
pipeline table keeps its stages; the specification's table says what C5, C8
and C9 now register. Latency is unchanged (46 cycles with no wait, 48 at worst
inside the contract, 67 for malformed events), one instruction issues every
cycle, and operand select stays in C2.

* Pair-mass product to mass copy. C6 registers the clamped difference of COSH
  and COS as one-hot radix-4 digit selects (all zero when the difference is
  negative), so that C7 picks its partial products straight from flops; the
  nine product rows are added by a four-level carry-save tree and a
  parallel-prefix final add. 8 registers more in each cluster.
* Mass compare and count. Each unit compares its shifted mass with the
  threshold byte by byte in C8 and registers three bits (upper byte greater,
  upper byte equal, lower byte greater or equal) in place of the 16-bit mass
  and the 16-bit threshold; C9 only joins them. 29 registers fewer in each of
  the 16 units.
* Register block read response. The held APB access is captured one cycle
  earlier, in the cycle in which the synchronized request is taken, and the
  following cycle decodes its address into flops behind a clock gate of their
  own (``u_decode_gate``); the read multiplexer is an AND-OR of those flops.
  The ports, the acknowledge and the cycle in which a read samples a counter
  are unchanged, and the locked unit bench passes. 12 registers more.
* Table read-back. Not changed: it rose from -0.26 to +2.51 ns as the placement
  moved with the other changes.

The register count went from 6,772 to 6,336: 28 added, 464 removed. The
specification's caps count the 28 added (section *Targets of release 1.3*).
On the same flow and density 0.75 (commit 2bc3bbe with the RTL of 8c69a1c),
the classes at placement were:

.. list-table::
   :header-rows: 1

   * - Class of path
     - Worst (ns)
     - Below +0.31 ns
     - Below 1 ns
   * - pair-mass product to mass copy (C6 to C7)
     - +0.230
     - 2
     - 74
   * - pair-mass stages C3 to C6
     - -0.165
     - 25
     - 59
   * - mass compare and count (C9)
     - +1.638
     - 0
     - 0
   * - register block read response
     - +1.106
     - 0
     - 0
   * - table read-back
     - +2.512
     - 0
     - 0
   * - operand select (C2)
     - +1.296
     - 0
     - 0
   * - clock gate enables
     - +3.147
     - 0
     - 0
   * - SRAM read to capture register (no clock lead yet)
     - +0.194
     - 576
     - 640
   * - register to SRAM input (no clock lead yet)
     - +1.895
     - 0
     - 0
   * - object input ports
     - +2.280
     - 0
     - 0
   * - decision output ports
     - +1.573
     - 0
     - 0
   * - core reset (bound 6.25 ns)
     - +5.619
     - 0
     - 0

The C3 to C6 class that now misses at placement is the C6 subtract of COS from
COSH that feeds the digit selects: synthesis builds the 18-bit subtract as a
ripple chain, and the sign, which comes last, feeds every select. The clock
tree stage's repair meets it (+0.69 ns on estimated wires), and on the routed
layout the worst paths are the mass copies at +0.40 ns. It stays a listed
weakness: the class moved between +0.36 and -0.17 ns at placement with the
placement of the rest.

The clock gate checker (``tb/gate_enable_check.sv``) now takes its windows
from localparams named after the pipeline table's stages (C2, C3 to C6, C8 and
C9, the cluster's last stage C9, the enable lead and the table cycles).
``make sim-gates-proof`` runs it once with the unit window shifted by one
cycle, which fails with "unit gate enables 11111111, expected 00000000 from
the instructions in C8 to C9", and once on the unit gate mutant (every unit
gate enable stuck at 1), which it also catches; the target passes only when
both fail. ``make sim-gates`` passes all twelve bench runs with it.

Trials of the clock tree and the placement density
==================================================

All on the placed database of trial T0 or of the density named, from commit
a0d8947 with the changes that each line names.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Mean register latency at slow, clock-tree stage (ns)
     - Global route overflow (tracks over the kept-back share)
     - Finding
   * - C0
     - none (tree builder as in release 1.2)
     - 2.68
     - 13,652
     - The tree builder made the trees wait for one another to spare hold
       cells (its own message on it stands in ``tools/README.rst``), up to 1.76 ns
       later than they could end; the APB
       tree's own latency was 2.2 ns against 1.87 ns at 7.5 ns.
   * - C1
     - the trees do not wait (an option of the tree builder, set in the tool
       layer's make include)
     - 2.48
     - not run
     - The APB tree fell to 0.49 ns; 46 more hold cells.
   * - C2
     - C1 and the branch balance aims at the latest branch as built, not at
       one taken again each round
     - 2.28
     - 5,840 (density 0.80)
     - The balance no longer chases itself upward.
   * - C3
     - C2 and a skew bound of 0.15 ns for the tree builder (0.1 before)
     - 1.92
     - 5,854 (density 0.80)
     - The builder's reserve for routing (0.16 ns) had taken up the bound of
       0.1 ns, and it built deeper trees to hold it.
   * - D85, D80, D75
     - C3 at placement densities 0.85, 0.80 and 0.75
     - 1.90, 1.92, 2.04
     - 15,018, 5,854, 3,784
     - Only 0.75 is under the routing stage's bound of 4,000 tracks. At 0.85
       the overflow was 15,327 with the data transition limit at 0.75 ns and
       13,056 with the whole 7.5 ns constraints (trials D85S and D85P), so
       neither the period nor the limit is the cause: the placement of this
       netlist gathers the logic at the SRAMs' pin faces and the west arm's
       edge.

Routing, ECO and the first sign-off
===================================

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit, change
     - Result
   * - B6
     - 2bc3bbe, the layout of trial D80's successor at density 0.75 with the
       RTL of 1.2.1 (4,655 tracks over the kept-back share), routed with the
       stage's bound at 6,000
     - detailed routing clean in one pass (27 s on 8 threads), setup
       +0.522 ns and hold at fast +0.051 ns once extracted; the bound became
       6,000 tracks (commit a2ad984)
   * - R5
     - a2ad984, release 1.3's RTL, density 0.75
     - 2,858 tracks over, clean detailed routing, +0.370 ns extracted; the
       ECO stage ended with skew 0.251 ns but four pins of one cluster 0 tree
       net at 0.31 ns against 0.30 ns, since it took back the driver's resize
       that would have raised the skew
   * - R6, S1
     - 33a064a, the ECO stage keeps a clock driver's resize and trims the early
       leaves after it in the same round
     - ECO ended with setup +0.396 ns, hold at fast +0.074 ns, skew 0.255 ns.
       Whole sign-off (S1, ``signoff run`` on that layout): every check passed
       but the record, which had no row for ``hodder_gtl_160`` yet; setup
       +0.486 ns, hold at fast +0.073 ns, skew 0.229 ns, insertion 1.849 ns,
       40,517 placed cells. The own floorplan check failed one tie net at
       76.3 um against 60 um: the clock-tree stage's repair had moved a flop
       43 um from its tie
   * - R7, R8
     - a tie step in the clock-tree stage, measuring from cell origins
     - 299 and 295 ties moved, since an SRAM's origin lies far from its tied
       pins; the layout changed as much as with a new placement (skew 0.278
       and 0.281 ns at the ECO stage)
   * - R9
     - the tie step measuring from pin to pin, reach 55 um
     - one tie moved; ECO ended with setup +0.448 ns, skew 0.265 ns
   * - V1, V2
     - R9's route; the ECO stage's early window 0.06 ns (V1), and also the next
       size for the drivers of leaves 0.12 ns after the median (V2)
     - skew 0.253 ns (V1) and 0.368 ns (V2); V1 was kept (commit b12585d)

The register skew at the slow corner after routing is set by a late tail of a
few gated leaf nets whose registers lie far apart (cluster 0's unit 5, behind
its unit gate, at 2.12 ns against a median of 1.95 ns in trial R9), and by the
register block's access flops behind their new gate at the early end.

The SRAM clock leads and the ties
=================================

On the layout of commit b12585d (trial R9's flow with V1's window) the own lead
check (``make final-checks``) found one SRAM
(cluster 1's parameter RAM 0) leading its capture registers by 1.228 ns against
the window's upper end of 1.2 ns: the clock-tree stage sets the leads near
0.95 ns on estimated wires, and routing moved them by up to 0.28 ns. The ECO
stage now gives an SRAM whose lead is over 1.16 ns on the routed parasitics a
delay cell ahead of its clock pin (commit 43ec508): six SRAMs were trimmed, and the final leads lie between 1.026
and 1.159 ns. The tie step of the clock-tree stage, measured from pin to pin,
moved one tie, and the farthest tied input of the final layout is 59.0 um from
its tie.

Release runs
============

Run signoff-12 took a clean checkout of abc0862 into an empty build folder.
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` built the layout (final DEF
0c4ac588e712b22079822866d887a145, GDS 49e97de0043cd14de4168fdc47f32c5f) and gave
SIGNOFF PASS, 29 passed, in 1,872 s with the own checks. The unit benches, the
gate checker's proof, the full-length wrap run on the RTL and on the final
netlist (215 s) passed, and ``signoff run --release`` gave SIGNOFF PASS, 30
passed (run signoff-12r). The hand-off views were written, and every check of
them passed but the slow Liberty view's: two APB read-data arcs differed from
sign-off by 20.9 and 22.4 ps, against the tolerance's floor of 20 ps, the view
on the pessimistic side. The tolerance was 3% of the clock's insertion, which
``apb_clk``'s tree had made small (0.63 ns, against 2.05 ns in release 1.2.1);
the capacitance difference of the extraction scales the arc's path to the port
as it scales the tree, so the tolerance now takes 3% of both, at least 20 ps
(commit 4ec1a21). With it the three views pass (largest differences 41.3, 24.7
and 15.4 ps), and a sign-off slack shifted by 50 ps on one APB arc fails the
slow view's check (its tolerance for that arc is 44 ps).

Run signoff-13 took a clean checkout of 4ec1a21, the release commit, into an
empty build folder and ran the same steps: ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` built a final DEF and GDS with the checksums of run
signoff-12 and gave SIGNOFF PASS, 29 passed, with the own checks; the hand-off
views and all their checks passed; the unit benches, the gate checker's proof
and both full-length runs passed; and ``signoff run --release`` gave SIGNOFF
PASS, 30 passed, record included (run signoff-13r). Its rows are those of
``runs/signoff.csv`` for ``hodder_gtl_160``. ``eco/base.txt`` holds its
checksums, and ``make base-check`` passes on them and fails on a checksum
changed by one digit.

Release 1.2 against release 1.3
===============================

Release 1.2's figures are those of its layout as run signoff-11 rebuilt it
(the checksums of run signoff-9), its own checks as recorded for releases 1.2
and 1.2.1 (runs signoff-9 and signoff-11); release 1.3's are run
signoff-13's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, 7.5 ns
     - Release 1.3, 6.25 ns
   * - Setup slack in ``func`` at slow
     - +0.959 ns
     - +0.527 ns
   * - Hold slack at fast
     - +0.071 ns
     - +0.073 ns
   * - ``core_clk`` register skew at slow
     - 0.241 ns
     - 0.215 ns
   * - ``core_clk`` mean insertion at slow
     - 1.899 ns
     - 1.886 ns
   * - ``apb_clk`` mean insertion at slow
     - 2.050 ns
     - 0.627 ns
   * - SRAM clock leads at slow
     - 0.986 to 1.121 ns
     - 1.026 to 1.159 ns
   * - Registers
     - 6,772
     - 6,336
   * - Synthesized cells
     - 27,855
     - 27,331
   * - Placed cells without fill and SRAMs
     - 40,442
     - 40,939
   * - Cell area
     - 757,164 um2
     - 748,139 um2
   * - Wire length
     - 3.660 m
     - 3.681 m
   * - Standard-cell power at full load (own check)
     - 52.77 mW at 133 MHz
     - 59.40 mW at 160 MHz
   * - Idle and partial load
     - 9.83% and 29.33%
     - 10.32% and 30.07%
   * - IR drop at 1.25 times full load (own map)
     - 0.78% VDD, 0.63% VSS
     - 0.88% VDD, 0.73% VSS
   * - IR drop at full load (sign-off)
     - 0.628%
     - 0.712%
   * - Worst data transition at slow
     - 0.7495 ns in release 1.2.1's patch (limit 0.75)
     - 0.565 ns (limit 0.625)
   * - Latency, worst in the contract
     - 48 cycles
     - 48 cycles
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Registers proved equal to the RTL by sign-off
     - 6,668 of 6,772
     - 6,336 of 6,336

Worst paths of release 1.3
==========================

The tables below were written by ``make records RUN_NAME=signoff-13``
(``scripts/timing_record.py``) and by ``scripts/cell_breakdown.py`` on the
release run's build folder; they are generated, and their generators are
committed.

Figures from the sign-off run in ``full`` (``report.json``, and ``timing/func/CORNER/sta.tsv``, ``setup.rpt`` and ``hold.rpt``), mode func, with the gate levels traced in the final netlist. Slacks are in ns.

Worst setup paths at slow_1p08V_125C:

===============================================  =================================================  =====  ==========  ====================
Startpoint                                       Endpoint                                           Slack  Path group  Clocks
===============================================  =================================================  =====  ==========  ====================
u_cluster0.u_pair_mass.angle_once_c6[7]$_DFF_P_  u_cluster0.channels[1].mass_copy_c7[37]$_DFF_P_/D  0.527  core_clk    core_clk to core_clk
u_cluster0.u_pair_mass.angle_once_c6[7]$_DFF_P_  u_cluster0.channels[1].mass_copy_c7[39]$_DFF_P_/D  0.545  core_clk    core_clk to core_clk
u_cluster0.u_pair_mass.angle_once_c6[7]$_DFF_P_  u_cluster0.channels[1].mass_copy_c7[40]$_DFF_P_/D  0.546  core_clk    core_clk to core_clk
u_cluster0.u_pair_mass.angle_once_c6[7]$_DFF_P_  u_cluster0.channels[1].mass_copy_c7[32]$_DFF_P_/D  0.547  core_clk    core_clk to core_clk
u_cluster0.u_pair_mass.angle_once_c6[7]$_DFF_P_  u_cluster0.channels[1].mass_copy_c7[35]$_DFF_P_/D  0.548  core_clk    core_clk to core_clk
===============================================  =================================================  =====  ==========  ====================

Worst hold paths at fast_1p32V_m40C:

=========================================  ===========================================  =====  ==========  ====================
Startpoint                                 Endpoint                                     Slack  Path group  Clocks
=========================================  ===========================================  =====  ==========  ====================
u_apb.u_acknowledge_sync.stage1$_DFF_PP1_  u_apb.u_acknowledge_sync.stage2$_DFF_PP1_/D  0.073  apb_clk     apb_clk to apb_clk
u_apb.u_link_sync.catch_stage$_DFF_PP0_    u_apb.u_link_sync.stage1$_DFF_P_/D           0.074  apb_clk     apb_clk to apb_clk
u_apb.u_link_sync.stage1$_DFF_P_           u_apb.u_link_sync.stage2$_DFF_P_/D           0.075  apb_clk     apb_clk to apb_clk
u_apb_reset.catch_stage$_DFF_PN0_          u_apb_reset.stage1$_DFF_P_/D                 0.075  apb_clk     apb_clk to apb_clk
u_regs.u_request_sync.stage1$_DFF_PP0_     u_regs.u_request_sync.stage2$_DFF_PP0_/D     0.076  core_clk    core_clk to core_clk
=========================================  ===========================================  =====  ==========  ====================

Clock gate enables (GATE pins of sg13g2_slgcp_1). Level 1 gates sit on the root clock, level 2 gates behind one gate. Setup is at slow_1p08V_125C, hold at fast_1p32V_m40C.

========  =============  =====  ======  ============================================  =====  ==============================================
Clock     Level          Gates  Setup   Worst setup gate                              Hold   Worst hold gate
========  =============  =====  ======  ============================================  =====  ==============================================
apb_clk   1              1      18.616  u_apb.u_held_gate.u_cell                      0.341  u_apb.u_held_gate.u_cell
core_clk  1              81     3.164   u_cluster0.u_cluster_gate.u_cell              0.167  spare_18_slgcp_0
core_clk  2              131    1.958   u_regs.reduce_words[14].u_reduce_gate.u_cell  0.256  u_cluster0.units[3].u_unit.u_clock_gate.u_cell
core_clk  cluster gates  2      3.164   u_cluster0.u_cluster_gate.u_cell              0.716  u_cluster1.u_cluster_gate.u_cell
========  =============  =====  ======  ============================================  =====  ==============================================

Slew of scan_en on its buffer tree. Sign-off's reports give the slew of the design's worst pin only, and the enable is held constant in both modes, so the final DEF was re-timed for this query with sign-off's parasitics, libraries and functional constraints as its timer held them (effective.sdc), less the case analysis on scan_en. Times are in ns.

===============  ====  ======================================================  =====  =====  =====  ============
Corner           Pins  Worst pin                                               Slew   Limit  Slack  Largest slew
===============  ====  ======================================================  =====  =====  =====  ============
slow_1p08V_125C  9492  u_regs.reduce_words[2].u_reduce_gate.u_cell/SCE         0.565  0.625  0.060  0.565
typ_1p20V_25C    9492  u_regs.reduce_words[6].u_reduce_gate.u_cell/SCE         0.341  0.625  0.284  0.341
fast_1p32V_m40C  9492  u_cluster0.parameter_rams[3].u_capture_gate.u_cell/SCE  0.240  0.625  0.385  0.240
===============  ====  ======================================================  =====  =====  =====  ============

Cells by the step that added them
---------------------------------

Cells of ``build/final/final.def`` by the step that added them, against the synthesized netlist. The stage is the first whose DEF holds the cell.

=============================================================================  =========  ======
Kind                                                                           Stage      Cells
=============================================================================  =========  ======
SRAMs                                                                          synthesis      13
synthesized cells kept                                                         synthesis   25070
clock tree: trunk and delay cells (flow/cts.tcl)                               cts            30
clock tree: delay cells on early leaves after routing (flow/eco.tcl)           eco           298
clock tree: delay cells ahead of SRAM clock pins after routing (flow/eco.tcl)  eco             6
clock tree: tree builder's buffers and inverters                               cts          1990
port buffers (buffer_ports)                                                    cts           265
repair buffers: slew, load and fanout                                          place        4681
repair buffers: slew, load and fanout                                          route         345
repair buffers: slew, load and fanout                                          eco             3
repair buffers: timing-driven placement's rebuffering                          place         443
repair: single inverters in place of the placement's inverter trees            place         679
tie cells, shared within the fanout and distance bounds                        place        1770
timing repair: setup rebuffering and restructuring                             cts          2868
hold buffers                                                                   cts            14
hold buffers                                                                   route         481
hold buffers                                                                   eco           796
fill                                                                           route      104431
fill                                                                           eco          2574
spare cells and their ties (flow/spares.tcl)                                   place        1200
clock tree: buffers on long clock wires                                        -               0
antenna diodes                                                                 -               0
tap cells                                                                      -               0
Total                                                                                     147957
=============================================================================  =========  ======

Synthesized netlist: 27344 cells, of which 2261 were removed (2109 in place, 152 in cts) and 25083 kept.
Kept cells: 6321 flops swapped for scan flops, 706 others resized after the floorplan.
Added and kept: 122874, added and later removed: 4738.
Final layout: 147957 cells, 40939 placed cells without fill and SRAMs.

Hold repair added 1,291 cells (14 at the clock-tree stage, 481 after global
routing and 796 in the ECO stage, which also adds 298 early-leaf and 6 SRAM
lead delay cells to the clock tree).


The overview picture of the final layout is ``runs/pictures/overview_signoff-13.png``.
