=========================================================
Release 1.1: area, power and clock-tree recovery
=========================================================

Release 1.1 keeps the RTL, bench, outline, pins, taps and targets of release 1.0
and changes the flow: tie cells, placement buffering, the clock tree and the
ECO stage. This record gives where the cells of release 1.0 stood, the trials
that led to the settings, and the figures of 1.0 and 1.1 side by side.

Runs named here:

* signoff-4: release 1.0's layout and whole sign-off (commit 790070c, clean
  checkout), as recorded in ``closing_signoff.rst``.
* Trials T1, F1 to F4, C1 to C15 and P1 to P14: stages run in build folders of their own
  from the commits' files with the changes described, judged at placement, at
  the clock-tree stage or at global routing. Trials C1 to C15 start from the
  placed database of run signoff-4 (run route-2, the same layout); trials T1 and
  F1 to F4 start from the floorplan and place again; trials P1 to P12 start from
  the placement of trial F4 (the same as that of runs signoff-5 and signoff-6)
  or redo it with the same settings; trial P13 places again; trial P14 starts
  from the placement of run signoff-7, the same again.
* signoff-5: the first layout of release 1.1 and its whole sign-off, ``make signoff
  THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit bf75522 with an
  empty build folder. Release 1.1 was first cut from it, at commit ee1b858.
* signoff-7: release 1.1's layout and whole sign-off, with the clock trees of
  trial P11: ``make final THREADS=8`` and then ``make signoff THREADS=8
  SIGNOFF_ARGS=--record`` on a clean checkout of commit f1189e5 with an empty
  build folder.
* signoff-5r: ``signoff run signoff/hodder_gtl.toml --release`` on the layout of
  signoff-5, at commit ca6f057.
* signoff-5r2: the same at the release commit ee1b858 (tag ``v1.1``), after
  ``make handoff check-handoff`` there.
* signoff-8: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
  checkout of the release commit 3572b2f with an empty build folder, on a new
  machine; the same final DEF as run signoff-7.
* signoff-8r: ``signoff run signoff/hodder_gtl.toml --release`` on the layout of
  signoff-8, at commit 3572b2f, after ``make handoff check-handoff`` there.
* signoff-6: ``make signoff`` on a clean checkout of commit 60e0362, which built
  the register trees from smaller cells (trial P8 below); it stopped in the ECO
  stage on a memory clock net over its transition limit, and the flow went back
  to that of commit bf75522 (commits 30a2345 and ac5f492).

Where release 1.0's cells stood
===============================

.. figure-from: signoff-4

The cell breakdown of run signoff-4 (``closing_signoff.rst``) counted 45,769
placed cells without fill and SRAMs, of which 6,746 tie cells (one for each
tied input), 7,097 buffers and inverters that timing-driven placement left
(``rebuffer*``), 2,251 cells of setup repair and 1,267 hold buffers.

``make placement-buffers`` (``scripts/placement_buffers.tcl``) read the placed
database of run signoff-4 (the same as run route-2's) and sorted the placement's
buffer trees by what needs them. The placed database holds 8,820 such cells, of
which 7,097 reach the final layout. Each tree is followed from its root driver
through the placement's buffers to its leaf loads, and is put in the first class
that fits: ``fanout``, more than 8 leaf loads (the libraries' default fanout
limit); ``load``, the unbuffered load over the root driver's capacitance limit
or over what its drive keeps within the 0.75 ns transition limit; ``path``, a
setup slack through the tree under 0.5 ns at the slow corner; else ``neither``.
Timed with the kit's own SRAM views (see below):

========  =====  =======
Class     Trees  Buffers
========  =====  =======
fanout      752    4,205
load        418    1,295
path          2        2
neither   2,366    3,318
total     3,538    8,820
========  =====  =======

The largest tree is ``scan_en``'s (936 buffers for 4,802 leaf loads); the next
nine are fanout trees of 23 to 89 buffers. A setting and a view left the rest:

* Timing-driven placement buffers and sizes the netlist on its own during
  placement and keeps the result. It does so for its timing estimate, not for
  the limits, and it pays no heed to the slack in hand: 2,366 trees with 3,318
  cells serve neither a limit nor a path, and 1,533 of those trees have 2 ns of
  slack or more.
* The flow platform's Liberty views of the 256 x 64 SRAM give the outputs a
  capacitance limit of 6.4e-14 pF, a unit slip for the 0.064 pF of the kit's own
  views. Timed with the platform's views, 576 trees on those outputs (585
  buffers, one leaf each) counted as load trees; with the kit's views their
  unbuffered loads of 0.005 to 0.052 pF meet the limit. The flow now reads the
  kit's own SRAM views at every corner (commit 15f1e24).

What replaced them: the placement still places with its own buffering, since
the room that its buffers take spreads the logic at the channel mouths (trial
T1 below), but the flow then takes every one of its buffers and undoes its
inverter trees, and repair buffers for the transition, load and fanout limits
only; where repair hung a single buffer on a flop's output, the flop of the
next drive replaces it. Setup repair after the clock tree buffers the paths
that need it, and gives back slack above 0.6 ns for area and power.

Tie cells
=========

Run signoff-4 gave every tied input its own tie cell, 6,746 in all, after shared
ties of run route-1 drove up to 1.7 ns into reset pins. The tie cells' Liberty
views give their outputs no timing arc and no capacitance limit, so a tie is an
ideal source to the timer, the wire alone sets the transition, and the
libraries' default fanout limit of 8 binds the net. The specification (Tie
cells) derives the bounds: at most 8 inputs a tie, each within 60 um of it.
The flow groups the inputs along strips of rows after placement and keeps the
shared nets from repair, whose own rule gave each of the 1,462 tied SRAM inputs
a tie of its own again (trial T1: 2,861 ties, 1,462 of them with one SRAM input each).
The floorplan check holds every tie net to the bounds.

Trials
======

Placement
---------

Counts are placed cells without fill and SRAMs after the placement stage; the
overflow is global routing's tracks over the kept-back share (the routing stage
stops above 4,000).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells after placement
     - Overflow
     - Gained or learned
   * - signoff-4
     - release 1.0
     - 43,061
     - 2,593
     - the baseline
   * - T1
     - ties shared; placement keeps none of its own buffering (the
       router's own placement option)
     - 36,474
     - 8,222 (stopped)
     - 4,000 fewer ties, but repair gave each tied SRAM input its own tie again,
       and the logic placed without the room of the placement's buffers gathered
       at the west arm's channel mouths
   * - T1, second run
     - shared tie nets kept from repair; the kit's SRAM views
     - 35,285
     - 7,613 (stopped)
     - 1,693 ties; the congestion stayed
   * - F1
     - flops of the next drive for single buffers; placement again after repair
     - 34,910
     - 9,074 (stopped)
     - the placement after repair moved repair's buffers away from their
       drivers (a 3.04 ns transition behind one of them at the clock-tree stage)
   * - F3
     - placement with its own buffering, then its buffers taken out; no
       placement after repair
     - 36,509
     - 2,919
     - routable again; 4,579 of the placement's cells were inverters, which
       buffer removal leaves
   * - F4
     - the placement's inverter trees undone as well
     - 34,564
     - 3,278
     - the release 1.1 settings; 39,548 cells in its final layout

Clock tree
----------

On the placed database of run signoff-4, at the clock-tree stage's estimates,
slow corner: the register clock arrival spread of ``core_clk`` (SRAMs and gates
left out) and its mean, after the branches were balanced. The SRAM leads are
over the capture registers; the specification's window is 0.85 to 1.2 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Spread (ns)
     - Mean (ns)
     - SRAM leads (ns)
     - Gained or learned
   * - route-2
     - release 1.0's clock stage
     - 0.52
     - 2.37
     - 0.77 to 1.02
     - the baseline; sign-off measured 0.635 and 2.300 on its layout
   * - C1, C3
     - skew bound 0.15 ns; no waiting of one tree for another
     - 0.52
     - 2.37
     - as route-2
     - no change: the bound was not what held the tree
   * - C2, C7
     - the tool's tree evening after the branches
     - 0.28 to 0.30
     - 2.42 to 2.44
     - 0.61 to 0.98
     - evened the spread by delaying the early registers, but took the SRAMs
       along and out of their window
   * - C3 (single tap)
     - one tap for every register
     - 0.88
     - 2.44
     - —
     - worse
   * - C4, C8
     - taps beside the root at the corner; C8 with the early-leaf trim
     - 0.38 to 0.58
     - 2.27 to 2.29
     - 0.69 to 1.02
     - the west arm's branch 0.17 ns earlier; the tails stayed
   * - C9, C11
     - gates held where placement put them; late leaves taken up the tree
     - 0.59 to 0.60
     - 2.33
     - 0.81 to 1.03
     - worse: the late tails came from the trees' long upper nets
   * - C12, C13
     - tree buffers at most 200 to 600 um apart
     - 0.19 to 0.77
     - 2.07 to 2.80
     - 0.77 to 1.03
     - no trend: not a setting to tune
   * - C15
     - taps at the corner, no separate long-wire pass after the tree
     - 0.12
     - 1.98
     - 0.91 to 1.02
     - the cause: the pass's buffers on the trees' upper nets sent the clock
       back and forth over the arms (a path of root, tap, two such buffers and
       the west cluster gate ran 1,100 um for 750 um of distance)
   * - F4
     - C15 with the release 1.1 placement
     - 0.19
     - 1.96
     - 0.90 to 1.02
     - the release 1.1 settings, the layout of run signoff-5
   * - P4
     - F4 with the register trees built from cells of at most eight times
       the smallest drive
     - 0.13
     - 1.74
     - 0.81 to 0.96
     - 2.8 mW less in the clock network (Power below), but the far SRAMs'
       leads fell under the window
   * - P5
     - cells of at most four times the smallest drive
     - 0.09
     - 2.49
     - —
     - slower, and global routing went over its bound (4,477 tracks)
   * - P7
     - P4 with the memory trees' cells made one size larger
     - 0.13
     - 1.74
     - 0.84 to 0.96
     - not enough: the far SRAMs' trees are limited by their wires
   * - P8
     - P4 with the memory trees built after the registers' from every cell
       size, and the registers made later at their taps until every SRAM
       leads by 0.87 ns
     - 0.14
     - 1.87
     - 0.97 to 1.02
     - after routing, one memory clock net of the second build reached
       0.44 ns against its 0.30 ns limit, with its driver at the largest
       size; run signoff-6, built from these settings, stopped in the ECO
       stage
   * - P9
     - P8 with the memory trees' buffers at most 250 um apart
     - 0.13
     - 2.23
     - 0.91 to 0.97
     - the memory trees became 0.35 ns slower and the registers were made
       later by four delay cells
   * - P10
     - P4 with the registers made later at their taps until every SRAM
       leads by 0.87 ns, the memory trees as in P4
     - 0.14
     - 1.87
     - 0.86 to 1.02
     - global routing of the same placement as signoff-6 went over its bound
       (4,766 tracks against 3,059); not carried further in this release
   * - P11
     - P8 with the memory trees aimed at a slew of 0.18 ns, 60% of the clock
       limit (``PNR_MEMORY_CTS_OPTIONS``)
     - 0.13
     - 1.87
     - 0.86 to 0.97
     - the tree builder's own nets stayed within the limit, but it leaves the
       memory tap's own net as it is: one tap drove 2 mm of wire to four
       buffers, and after routing one buffer input read 0.37 ns against
       0.30 ns, so the ECO stage stopped again
   * - P11, second run
     - a trunk buffer halfway to each load of a memory tap's net more than
       450 um from the tap (six, on three taps)
     - 0.13
     - 1.87
     - 0.87 to 1.00
     - the release 1.1 settings, the layout of run signoff-7: global routing
       2,884 tracks, ECO stage clean, flow's register skew 0.237 ns, setup
       +0.986 ns at slow (flow's extraction)
   * - P12
     - P11 without setup repair at this stage where the worst slack already
       meets its margin (+0.613 ns against 0.6 ns)
     - 0.13
     - 1.87
     - 0.87 to 1.00
     - 528 fewer cells and 0.18 mW less (Power below), but the ECO stage's
       last round left a register skew of 0.262 ns (flow's extraction),
       over the 0.25 ns target; not taken
   * - P13
     - P12 with the router's power pricing in placement, which lines the
       registers up by their clocks
     - 0.13
     - 2.01
     - 0.95 to 1.02
     - the register trees' wire fell by 1.4% (285.7 against 289.7 mm), the
       latency rose by 0.14 ns, and global routing went over its bound (5,944
       tracks); not carried further
   * - P14
     - P11 with the ``apb_clk`` tree built alone, after the others, from
       every cell size
     - 0.12
     - 2.08
     - 1.18 (least)
     - stopped before routing: built without the ``apb_clk`` tree beside
       them, the register trees came out 0.13 to 0.25 ns later at every
       branch (mean 2.08 ns, over the 2.0 ns target), and the ``apb_clk``
       tree left a clock slew of 1.34 ns at a register; the cause was not
       traced, and ``apb_clk`` keeps the register trees' cells

The SRAM leads of trials up to P10 are those of the stage's log before repair;
from P11 on they are those of the stage's end-of-stage report (for trial F4, the
layout of run signoff-5, the report gives 0.93 to 1.02 ns).

After routing, the extracted spread of trial F3 was 0.28 ns, with a few leaf
nets well before the rest; the ECO stage now delays such leaves on the routed
database (trial F4: 0.296 ns before the ECO stage, 0.249 ns after three rounds,
flow's extraction).

Power
-----

Standard-cell power at full load, by the project's power script (``make
check-power``) on the final layout of each trial, with the locked workload:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells (mW)
     - Flops / logic / clock (mW)
     - Register skew, flow (ns)
     - Placed cells
   * - signoff-4
     - release 1.0
     - 52.48
     - 27.50 / 13.09 / 11.89
     - —
     - 45,769
   * - F4
     - the release 1.1 settings (the layout of run signoff-5)
     - 53.51
     - 28.38 / 12.13 / 13.00
     - 0.249
     - 39,548
   * - P1
     - F4 without the flops of the next drive and without the ECO stage's
       clock trim
     - 53.37
     - 27.72 / 13.05 / 12.61
     - 0.323
     - 39,332
   * - P3
     - F4 with the router's power recovery after setup repair at the
       clock-tree stage, to the same setup margin of 0.6 ns
     - 53.52
     - 28.36 / 12.11 / 13.05
     - 0.256
     - 39,533
   * - P4
     - F4 with the register trees built from cells of at most eight times
       the smallest drive
     - 50.64
     - 28.34 / 12.10 / 10.20
     - 0.241
     - 39,064
   * - P6
     - P4 with the ECO stage's trim cells of the smallest drive
     - 50.60
     - 28.34 / 12.10 / 10.17
     - 0.241
     - 39,064
   * - P11, second run
     - P4's register trees, with the memory trees of trial P11 (Clock tree
       above); the layout of run signoff-7
     - 50.71
     - 28.33 / 12.13 / 10.25
     - 0.237
     - 39,164
   * - P12
     - P11 without setup repair at the clock-tree stage where the slack
       already meets its margin
     - 50.53
     - 28.83 / 11.33 / 10.38
     - 0.262
     - 38,636

The flops and logic together draw the same in release 1.0 and in every trial
(40.4 to 40.8 mW, 40.2 in P12): the flops of the next drive move the power of
their output wires from the buffers that they replace to themselves, and power
recovery found nothing to give back. The flops' energy per clock edge in the
cells' Liberty is flat over the clock slews that the tree gives (0.011 pJ from
0.02 to 0.33 ns), so the tree cannot lower it. The clock network of run
signoff-5 drew 1.1 mW more than release 1.0's: the trees that start at the
corner drive longer upper nets and the tree builder sized them up (97 buffers
and 184 inverters of the largest drive, against 54 and 69), and the ECO
stage's 206 trim cells added 0.4 mW. Building the register trees from cells of
at most eight times the smallest drive (P4) took the clock network from 13.0 to
10.2 mW, but clocked the far SRAMs too late; the memory trees of trial P11,
built after the registers' from every cell size, aimed at a sharper slew and
repeated towards the far SRAMs, keep the SRAMs in their window and the ECO
stage clean, and release 1.1 now takes them (run signoff-7: 50.71 mW, 2.80 mW
under run signoff-5 and 1.77 mW under release 1.0). The target of 49.9 mW
stays 0.8 mW away; what is left is set by the workload and the RTL (Where the
power goes, below).

Where the power goes
--------------------

.. figure-from: signoff-7

Written by ``make power-breakdown`` (``scripts/power_breakdown.py``) from the
power check's netlist, parasitics and full-load activity of run signoff-7 (the
clone's build folder, ``rel13_build``). The clock network is found by walking it
from the clock ports, and its sum equals the timer's clock group.

Full-load power of run signoff-7 by kind of cell
------------------------------------------------

Standard cells of ``rel13_build/final/final.def`` in the full-load workload's window (166473.8 to 178181.3 ns, 1561 cycles of 7.5 ns), typical corner, parasitics extracted from the routed layout, kinds as in the cell breakdown. The cells' sum is 50.71 mW, 0.001% from the timer's groups.

====================================================================  ======  =============  ==============  ==========
Kind                                                                   Cells  Internal (mW)  Switching (mW)  Total (mW)
====================================================================  ======  =============  ==============  ==========
synthesized flops (sg13g2_sdfrbpq_1)                                    6108          21.06            1.85       22.92
clock tree: tree builder's buffers and inverters                        2072           2.61            6.69        9.30
synthesized logic                                                      18766           1.93            3.96        5.89
synthesized flops (sg13g2_sdfrbpq_2)                                     649           3.79            1.54        5.33
repair buffers: slew, load and fanout                                   4832           0.63            2.78        3.42
timing repair: setup rebuffering and restructuring                      2345           0.18            1.92        2.10
repair: single inverters in place of the placement's inverter trees      615           0.05            0.55        0.60
clock tree: trunk and delay cells (flow/cts.tcl)                          21           0.28            0.20        0.48
synthesized clock gates                                                  152           0.24            0.13        0.37
clock tree: delay cells on early leaves after routing (flow/eco.tcl)      33           0.06            0.03        0.10
synthesized flops (sg13g2_dfrbpq_1)                                       15           0.08            0.00        0.08
hold buffers                                                            1103           0.04            0.02        0.07
port buffers (buffer_ports)                                              266           0.01            0.04        0.05
repair buffers: timing-driven placement's rebuffering                    409           0.00            0.01        0.01
tie cells, shared within the fanout and distance bounds                 1778           0.00            0.00        0.00
fill                                                                  105281           0.00            0.00        0.00
Total                                                                 144445          30.97           19.73       50.71
of which in the clock network                                           2278           3.19            7.05       10.25
====================================================================  ======  =============  ==============  ==========

Clock activity of the flops of run signoff-7
--------------------------------------------

Rising clock edges and output changes of each block's flops in the same window, mean per flop and cycle. At least 68% of all clock edges change no flop output.

============  =====  ===================  ======================  ==============================
Block         Flops  Clock edges a cycle  Output changes a cycle  Flops clocked in 90% of cycles
============  =====  ===================  ======================  ==============================
u_cluster0     1445                 0.94                   0.343                            1381
u_cluster1     1445                 0.94                   0.328                            1381
u_seq           241                 0.73                   0.107                             177
u_reduce        314                 0.47                   0.062                              83
u_obj_in        139                 0.85                   0.083                             107
u_object_rf    1639                 0.04                   0.012                              15
u_apb           140                 0.25                   0.000                               0
u_regs         1403                 0.02                   0.000                              23
u_core_reset      3                 1.00                   0.000                               3
u_apb_reset       3                 0.37                   0.000                               0
Total          6772                 0.49                   0.155                            3170
============  =====  ===================  ======================  ==============================

The flops are 56% of the standard-cell power, and their clock pins and their
output changes are the workload's: at full load the two clusters' pipelines
load every cycle (2,762 of their 2,890 flops are clocked in over 90% of cycles,
and a bit changes in about a third of the cycles), and the cells' energy per
clock edge does not depend on the tree's slew. The clock network is the rest
that the flow sets, 10.25 mW, most of it the switching of the register trees'
wires and of the flops' clock pins (7.05 mW). The 49.9 mW target would need
0.8 mW more off, for example a sixth of the trees' wire (290 mm by the tree
builder's report at the clock-tree stage of run signoff-7); lining the registers up by their clocks in
placement took 1.4% off it and did not route (trial P13). Clocking the
pipelines' registers only when their data moves is a change of the RTL's clock
gating, which stays frozen in this release.

Trials after the release run
----------------------------

.. figure-from: signoff-8

Trials P15 to P23 came after run signoff-8, on the same machine and from the
same synthesis netlist, each in a build folder of its own with ``make final
THREADS=4`` and then ``make check-power`` and the cell breakdown. P15 to P18
kept the placement of run signoff-8 (the placed DEF's checksum is the same) and
changed the setup repair at the clock-tree stage, which gives slack beyond its
0.6 ns margin back for area and power and, in run signoff-8, took out 1,564
buffers and put in 2,287 although the worst slack before it was already
+0.613 ns. P19 and P20 changed the layers that the clock nets may use, and P21
to P23 the slew that the register trees' leaves aim at, so they placed again. Figures are the flow's (register skew and setup at the slow
corner, on the ECO stage's extraction), the project's power script and the
count of placed cells without fill and SRAMs.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placed cells
     - Cells (mW)
     - Register skew, flow (ns)
     - Outcome
   * - signoff-8
     - release 1.1
     - 39,164
     - 50.71
     - 0.237
     - the release layout
   * - P15
     - the clock-tree stage's setup repair told to add no buffers
     - 39,164
     - 50.71
     - 0.237
     - the same final DEF as run signoff-8: the repair that gives slack back
       still took out 1,564 buffers and put in 2,287
   * - P16
     - the same repair told to add no buffers and to take none out
     - 38,612
     - 50.86
     - 0.236
     - the repair sized 3,979 cells, 1,785 of them up, and lifted the slack
       to +1.094 ns; 552 fewer cells and 0.15 mW more; not taken
   * - P17
     - the same repair limited to sizing and buffer removal
     - not routed
     - not measured
     - not measured
     - the repair still put in 2,234 buffers, and global routing went over
       its bound (4,678 tracks); stopped
   * - P18
     - the same repair limited to the cells of failing paths
     - 38,587
     - 50.45
     - 0.268
     - 4 cells resized; 577 fewer cells and 0.26 mW less, but the ECO
       stage's last round left the register skew over its 0.25 ns target
       (0.332 ns before it); not taken
   * - P19
     - clock nets routed on Metal3 to Metal5 only, to take them off the
       lower layers
     - 38,933
     - 51.91
     - 0.280
     - hold at fast fell to -0.128 ns after global routing (-0.043 ns in
       run signoff-8), the register skew rose over its target, and power
       rose by 1.2 mW; not taken
   * - P20
     - clock nets routed on Metal4 and Metal5 only
     - not finished
     - not measured
     - 0.280
     - the ECO stage stopped with one pin over its limit after three rounds;
       not carried further
   * - P21
     - register trees aimed at a leaf slew of 0.12 ns (the tree builder's
       own aim was 0.084 ns)
     - 39,026
     - 51.35
     - 0.260
     - 0.64 mW more and the register skew over its target; not taken
   * - P22
     - the same at 0.15 ns
     - not routed
     - not measured
     - not measured
     - global routing went over its bound (4,148 tracks); stopped
   * - P23
     - the same at 0.20 ns
     - not finished
     - not measured
     - 0.302
     - the ECO stage stopped with one pin over its limit after three rounds

By the kit's wire values, only Metal5 carries less capacitance per length than
the clock wires' estimate (0.086 against 0.145 fF/um; Metal2 to Metal4 carry
0.166 to 0.183), so a clock range without Metal2 moves the leaves' wires up to
Metal3 and Metal4, which cost more (P19). The clock network's own cells draw
most of its power below the clock gates (7.97 of 10.25 mW in run signoff-8, by
the instance powers of ``make power-breakdown``), and their leaves are inverters
of four and eight times the smallest drive; aiming the leaves at a slower slew,
so that smaller cells could serve, cost 0.64 mW more instead (P21); where that
power went was not traced. The best power of these trials,
50.45 mW (P18), stays 0.55 mW over the 49.9 mW target and breaks the skew
target, so none was taken and release 1.1 keeps the layout of run signoff-7.

Release 1.0 and release 1.1
===========================

.. figure-from: signoff-7

Figures of run signoff-4 (release 1.0), run signoff-5 (the first cut of release
1.1) and run signoff-7 (release 1.1), each the whole sign-off of its layout from
a clean checkout; sign-off's figures unless the row names the project's script
or a stage. Slacks and clock figures are in ns at the slow corner, mode
``func``, unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (1.0)
     - signoff-5 (first cut)
     - signoff-7 (1.1)
     - Target of 1.1
   * - Placed cells without fill and SRAMs
     - 45,769
     - 39,548
     - 39,164
     - at most 36,000: missed
   * - of which tie cells / the placement's buffers / setup repair / hold cells
     - 6,746 / 7,097 / 2,251 / 1,267
     - 1,778 / 366 / 2,280 / 1,625
     - 1,778 / 409 / 2,345 / 1,103
     -
   * - of which repair for the limits / clock tree cells
     - 1,093 / 2,067
     - 5,447 (with the 611 single inverters) / 2,094 (206 of them ECO trim)
     - 5,447 (with the 615 single inverters) / 2,126 (33 of them ECO trim, 6 memory repeaters)
     -
   * - Cell area without fill (um2)
     - 781,843
     - 750,164
     - 737,911
     -
   * - Utilization of the L, own script
     - 53.6%
     - 52.6%
     - 52.2%
     - reported; outline goal met (4,603,200 um2)
   * - ``core_clk`` register skew
     - 0.635
     - 0.244
     - 0.223
     - at most 0.25: met
   * - ``core_clk`` mean insertion delay
     - 2.300
     - 1.968
     - 1.856
     - at most 2.0: met
   * - ``apb_clk`` mean insertion delay
     - —
     - 1.470
     - 2.034
     -
   * - SRAM leads over their capture registers, end of the clock-tree stage
     - 0.77 to 1.02
     - 0.93 to 1.02
     - 0.87 to 1.00
     - 0.85 to 1.2: met
   * - Port skew of ``core_clk``; clock slew at typical
     - 0.234; 69 ps
     - 0.087; 54 ps
     - 0.076; 65 ps
     -
   * - Setup slack, ``func`` / ``shift``
     - +1.307 / +28.17
     - +1.062 / +28.14
     - +1.085 / +28.16
     - at least +0.375 in ``func``: met
   * - Hold slack, slow / typical / fast
     - +0.239 / +0.133 / +0.069
     - +0.240 / +0.135 / +0.073
     - +0.240 / +0.135 / +0.073
     - fast at least +0.05: met
   * - ``scan_en`` worst pin at slow (limit 0.75)
     - 0.699
     - 0.682
     - 0.667
     - within the limit: met
   * - Standard-cell power at full load, own script (mW)
     - 52.48
     - 53.51
     - 50.71
     - at most 49.9: missed
   * - Clock / flops / logic, own script (mW)
     - 11.89 / 27.50 / 13.09
     - 13.00 / 28.38 / 12.13
     - 10.25 / 28.33 / 12.13
     -
   * - Idle and partial power, own script
     - 7.9% and 27.2%
     - 7.7% and 27.2%
     - 8.0% and 27.6%
     - within 15% and 55%: met
   * - Power over the sustained window, sign-off (mW)
     - 119.2
     - 120.1
     - 117.3
     -
   * - Static IR drop at full load, sign-off
     - 0.62% VDD, 0.51% VSS
     - 0.63% VDD, 0.52% VSS
     - 0.61% VDD, 0.49% VSS
     -
   * - Static IR drop at 1.25 x full load, own script
     - 0.77% VDD, 0.63% VSS
     - 0.78% VDD, 0.64% VSS
     - 0.75% VDD, 0.61% VSS
     -
   * - Wire length (mm); vias
     - 3,610; 369,894
     - 3,584; 356,442
     - 3,602; 356,984
     -
   * - Global routing, tracks over the kept-back share
     - 2,593
     - 3,278
     - 2,894
     - at most 4,000 (routing stage)
   * - DRC, LVS, router markers, antennas
     - clean
     - clean
     - clean
     -

.. figure:: pictures/overview.png

   Release 1.0, run signoff-4: macros, cell density and pins.

.. figure:: pictures/overview_signoff-5.png

   The first cut of release 1.1, run signoff-5: macros, cell density and pins.

.. figure:: pictures/overview_signoff-7.png

   Release 1.1, run signoff-7: macros, cell density and pins.

The final DEF of run signoff-5 has the checksum 0a5444916e78e29492329bb83f2c72d5,
the same as trial F4's, built earlier from the same settings; that of run
signoff-7 has the checksum 3516383092106a594befcc7c3eb5b542, the same as the
second run of trial P11, built at four threads where run signoff-7 used eight.

The two layouts of release 1.1 share their placement; the clock trees and what
follows them differ. The ``apb_clk`` tree, built from the register trees' smaller
cells too, became 0.56 ns slower; no target bounds it.

Sign-off of release 1.1
=======================

.. figure-from: signoff-7

Run signoff-7 is a clean clone of commit f1189e5 beside the lock, with an empty
build folder, and the commands

.. code-block:: text

   make final THREADS=8
   make signoff THREADS=8 SIGNOFF_ARGS=--record

The first built the layout (synthesis to GDS) and let its figures be read
before the whole sign-off; the second found every stage's inputs unchanged and
ran the whole sign-off: SIGNOFF PASS, 29 checks passed, 5 not applicable
(frozen, rebuilt, levels, faults, and record, which wrote ``runs/signoff.csv``).
The project's own checks that ``make signoff`` runs after it passed on the same
layout: floorplan and scan targets (utilization of the L 52.2%; 1,778 ties for
6,737 tied inputs, farthest input 35.3 um, bounds 8 and 60 um), clock gating
(94.79% of 6,772 flops in two levels), the scan shift of every chain, the
four-state reset check of the RTL and the final netlist, power (50.71 mW of
cells; idle 8.0%, partial 27.6%), IR at 1.25 times full load (0.75% VDD, 0.61%
VSS) and the clock gate enable checker (12 of 12 bench runs). ``make equiv
EQUIV_STAGE=final`` proved the final netlist equal to the RTL (exit 0). ``make
handoff check-handoff`` then built every hand-off view and passed every check:
530 Liberty arcs at each corner, the largest differences from sign-off 39.5,
25.2 and 14.1 ps at slow, typical and fast, within tolerances of 56, 35 and
23 ps for ``core_clk``.

Sign-off's verdict lines of run signoff-7 (its notes left out):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        16 of 16 items passed, 31 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  antenna      1 of 1 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  crossings    8 of 8 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  parasitics   3 of 3 items passed, 221 s
   PASS  electrical   19 of 19 items passed, 221 s
   PASS  slack        39 of 39 items passed, 252 s
   PASS  corners      12 of 12 items passed, 254 s
   PASS  macros       11 of 11 items passed, 262 s
   PASS  constrained  19 of 19 items passed, 420 s
   PASS  clocks       16 of 16 items passed, 421 s
   PASS  exceptions   3 of 3 items passed, 421 s
   PASS  sdc          23 of 23 items passed, 422 s
   PASS  power        4 of 4 items passed, 654 s
   PASS  routing      6 of 6 items passed, 742 s
   PASS  gatesim      24 of 24 items passed, 798 s
   PASS  rtl          7 of 7 items passed, 806 s
   PASS  ir           2 of 2 items passed, 808 s
   PASS  mutants      2 of 2 items passed, 968 s
   PASS  lvs          11 of 11 items passed, 1164 s
   PASS  drc          3 of 3 items passed, 2886 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hodder_gtl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run signoff-5, the first cut of release 1.1 (a clean clone of commit bf75522,
``make signoff THREADS=8 SIGNOFF_ARGS=--record``), had given SIGNOFF PASS with
the same checks, and its own checks and hand-off checks had passed too.

Release 1.0 stays buildable: ``make final THREADS=8`` at commit 7ae4124, in a
clean clone with an empty build folder, rebuilt a final DEF with run
signoff-4's checksum (4a66a2f89e0fa3a88eeb589c43b295f0).

Timing of release 1.1
=====================

.. figure-from: signoff-7

Written by ``make timing-record`` (``scripts/timing_record.py``) from the sign-off run.

Figures from the sign-off run in ``full`` (``report.json``, and ``timing/func/CORNER/sta.tsv``, ``setup.rpt`` and ``hold.rpt``), mode func, with the gate levels traced in the final netlist. Slacks are in ns.

Worst setup paths at slow_1p08V_125C:

================================================  ======================================================  =====  ==========  ====================
Startpoint                                        Endpoint                                                Slack  Path group  Clocks
================================================  ======================================================  =====  ==========  ====================
u_cluster1.channels[0].mass_copy_c7[36]$_DFF_P_   u_cluster1.units[0].u_unit.mass_saturated_c8$_DFF_P_/D  1.085  core_clk    core_clk to core_clk
u_cluster1.u_pair_mass.pt_product_c6[15]$_DFF_P_  u_cluster1.channels[0].mass_copy_c7[40]$_DFF_P_/D       1.113  core_clk    core_clk to core_clk
u_cluster0.u_pair_mass.angle_c6[8]$_DFF_P_        u_cluster0.channels[0].mass_copy_c7[40]$_DFF_P_/D       1.117  core_clk    core_clk to core_clk
u_cluster0.u_pair_mass.angle_c6[8]$_DFF_P_        u_cluster0.channels[1].mass_copy_c7[40]$_DFF_P_/D       1.126  core_clk    core_clk to core_clk
u_regs.access_address[14]$_DFF_P_                 u_regs.response_data[14]$_DFF_P_/D                      1.127  core_clk    core_clk to core_clk
================================================  ======================================================  =====  ==========  ====================

Worst hold paths at fast_1p32V_m40C:

=======================================  ========================================  =====  ==========  ====================
Startpoint                               Endpoint                                  Slack  Path group  Clocks
=======================================  ========================================  =====  ==========  ====================
u_apb_reset.stage1$_DFF_P_               u_apb_reset.stage2$_DFF_P_/D              0.073  apb_clk     apb_clk to apb_clk
u_apb_reset.catch_stage$_DFF_PN0_        u_apb_reset.stage1$_DFF_P_/D              0.073  apb_clk     apb_clk to apb_clk
u_regs.u_link_sync.stage1$_DFF_PP1_      u_regs.u_link_sync.stage2$_DFF_PP1_/D     0.075  core_clk    core_clk to core_clk
u_apb.u_link_sync.catch_stage$_DFF_PP0_  u_apb.u_link_sync.stage1$_DFF_P_/D        0.075  apb_clk     apb_clk to apb_clk
u_regs.u_request_sync.stage1$_DFF_PP0_   u_regs.u_request_sync.stage2$_DFF_PP0_/D  0.076  core_clk    core_clk to core_clk
=======================================  ========================================  =====  ==========  ====================

Clock gate enables (GATE pins of sg13g2_slgcp_1). Level 1 gates sit on the root clock, level 2 gates behind one gate. Setup is at slow_1p08V_125C, hold at fast_1p32V_m40C.

========  =============  =====  ======  ============================================  =====  =====================================
Clock     Level          Gates  Setup   Worst setup gate                              Hold   Worst hold gate
========  =============  =====  ======  ============================================  =====  =====================================
apb_clk   1              1      18.662  u_apb.u_held_gate.u_cell                      0.334  u_apb.u_held_gate.u_cell
core_clk  1              20     4.431   u_cluster0.u_operand_gate.u_cell              0.283  u_cluster0.u_table_output_gate.u_cell
core_clk  2              131    1.607   u_regs.reduce_words[38].u_reduce_gate.u_cell  0.338  u_cluster0.u_stage3_gate.u_cell
core_clk  cluster gates  2      4.855   u_cluster0.u_cluster_gate.u_cell              0.744  u_cluster1.u_cluster_gate.u_cell
========  =============  =====  ======  ============================================  =====  =====================================

Slew of scan_en on its buffer tree. Sign-off's reports give the slew of the design's worst pin only, and the enable is held constant in both modes, so the final DEF was re-timed for this query with sign-off's parasitics, libraries and functional constraints as its timer held them (effective.sdc), less the case analysis on scan_en. Times are in ns.

===============  ====  ====================================================  =====  =====  =====  ============
Corner           Pins  Worst pin                                             Slew   Limit  Slack  Largest slew
===============  ====  ====================================================  =====  =====  =====  ============
slow_1p08V_125C  9649  u_object_rf.banks[1].u_bank_gate.u_cell/SCE           0.667  0.750  0.083  0.667
typ_1p20V_25C    9649  u_object_rf.banks[0].words[5].u_word_gate.u_cell/SCE  0.399  0.750  0.351  0.399
fast_1p32V_m40C  9649  u_object_rf.banks[0].words[5].u_word_gate.u_cell/SCE  0.241  0.750  0.509  0.241
===============  ====  ====================================================  =====  =====  =====  ============

Cells of release 1.1
====================

.. figure-from: signoff-7

Written by ``make cell-breakdown`` (``scripts/cell_breakdown.py``) from the final database.

Cells of ``rel13_build/final/final.def`` by the step that added them, against the synthesized netlist. The stage is the first whose DEF holds the cell.

====================================================================  =========  ======
Kind                                                                  Stage      Cells
====================================================================  =========  ======
SRAMs                                                                 synthesis      13
synthesized cells kept                                                synthesis   25690
clock tree: trunk and delay cells (flow/cts.tcl)                      cts            21
clock tree: delay cells on early leaves after routing (flow/eco.tcl)  eco            33
clock tree: tree builder's buffers and inverters                      cts          2072
port buffers (buffer_ports)                                           cts           266
repair buffers: slew, load and fanout                                 place        4441
repair buffers: slew, load and fanout                                 route         385
repair buffers: slew, load and fanout                                 eco             6
repair buffers: timing-driven placement's rebuffering                 place         409
repair: single inverters in place of the placement's inverter trees   place         615
tie cells, shared within the fanout and distance bounds               place        1778
timing repair: setup rebuffering and restructuring                    cts          2345
hold buffers                                                          cts            40
hold buffers                                                          route         299
hold buffers                                                          eco           764
fill                                                                  route      103930
fill                                                                  eco          1351
clock tree: buffers on long clock wires                               -               0
antenna diodes                                                        -               0
tap cells                                                             -               0
Total                                                                            144458
====================================================================  =========  ======

Synthesized netlist: 27868 cells, of which 2165 were removed (2081 in place, 84 in cts) and 25703 kept.
Kept cells: 6757 flops swapped for scan flops, 589 others resized after the floorplan.
Added and kept: 118755, added and later removed: 3205.
Final layout: 144458 cells, 39164 placed cells without fill and SRAMs.

Release run
===========

.. figure-from: signoff-5

The first cut of release 1.1: in the clean checkout of run signoff-5, brought to
commit ee1b858 (then tagged ``v1.1``; documents, records and the pending list
differ from bf75522, the build inputs do not), ``make handoff check-handoff``
found its inputs unchanged and passed every check again, and

.. code-block:: text

   signoff run signoff/hodder_gtl.toml --release --out build/signoff/release -j 8

gave run signoff-5r2: SIGNOFF PASS, 30 checks passed, 4 not applicable
(frozen, rebuilt, levels, faults), the record check included (20 of 20 items:
every figure of ``runs/signoff.csv`` measured again and equal). The project's
own pending rows for the two missed targets of release 1.1 did not stop the
release bars, which judge sign-off's own checks. The same command at commit
ca6f057 (run signoff-5r) had given the same verdict.

.. figure-from: signoff-7

Release 1.1 as cut again from run signoff-7, at commit 3572b2f (tag ``v1.1``;
its build inputs are those of f1189e5, with records, documents and the pending
list changed). The release run was made on a new machine, from a clean checkout
of 3572b2f with an empty build folder, in three steps:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--record
   make handoff check-handoff THREADS=8
   signoff run signoff/hodder_gtl.toml --release --out build/signoff/release -j 8

* Run signoff-8, the first step: the flow rebuilt the layout from synthesis
  on, and its final DEF has the checksum of run signoff-7's
  (``3516383092106a594befcc7c3eb5b542``), so every figure of run signoff-7
  stands for it. The whole sign-off gave SIGNOFF PASS, 29 checks passed and 5
  not applicable (frozen, rebuilt, levels, faults, and record, which wrote
  ``runs/signoff.csv`` again with no change to the committed file), and the
  project's own checks that ``make signoff`` runs after it all passed.
* The second step wrote the six hand-off views and passed every check: the
  Liberty arcs lay within 39.5, 25.2 and 14.1 ps of sign-off's port timing at
  slow, typical and fast (tolerances 56, 35 and 23 ps for ``core_clk``).
* Run signoff-8r, the third step: SIGNOFF PASS, 30 checks passed and 4 not
  applicable (frozen, rebuilt, levels, faults), the record check included (20
  of 20 items: every figure of ``runs/signoff.csv`` measured again and equal).

The last lines of run signoff-8r's log:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hodder_gtl: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check drew the same mutants in runs signoff-8 and signoff-8r and
caught 29 of 30 (one more proved equivalent and one set aside by rule) and 18 of
20 control mutants (two proved equivalent), against 28 of 30 and 18 of 20 in
run signoff-7 on the same layout; the survivors named were the link
synchronizer's first stage (never reset), the write enable that the test-mode
reset fix made redundant (``u_regs.write_ok``), and the lookup SRAM's read
enable during its own writes (``u_cluster1.u_cos_ram.read``).
