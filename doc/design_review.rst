=================
Design review
=================

Before design work began, the plan was reviewed by working concrete cases
through it: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Rows R1 to R12 come from the first review and rows S1 to S3 from a
second one. Rows C1 to C10 come from a review of the first signed-off layout,
run signoff-3, for hand-off. Rows R13 to R17 come from the review of the
release 1.2 plan: R13 to R15 concern the spare cells and the metal-only ECO, R16
and R17 the counter change of release 1.2.1. Rows R18 to R22 come from the
review of the release 1.3 plan, the 160 MHz grade, rows R23 to R25 from the
review of the release 2.0 plan, the 20-unit derivative, and rows R26 to R30
from the review of its first full pass for closure. Each row gives
the failing case, its severity, the fix now in the specification, the RTL or
the flow, and the test or run that covers it. No requirement was eased.

The bench runs named below pass at 12, 16 and 20 units at commit 3ec5d39 and,
with the ``test_reset`` run added, at 16 units at commit 1262fed (run
bench-2). The layout rows name the run that covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - R1
     - A six-word event at F was closed only by the next opening word at F+32.
       It started at F+33, the next event left 66 cycles after its last word,
       and an event at F+64 found both banks busy and was dropped.
     - high
     - An event also closes at its third consecutive idle cycle and at the end
       of the 14th cycle of its window, so it delays later events no more than
       a full event.
     - errors run
   * - R2
     - A core reset alone cleared the core's half of the handshake while the
       APB side still held its request, so the held write was executed again
       after release. A core reset shorter than one APB cycle could clear the
       acknowledge and end a write that never happened with OKAY.
     - high
     - Four-phase level handshake. The core reset reaches the APB side as the
       link state through a catch flop, and every access while the link is
       down ends with ``apb_pslverr``. The core executes only when ``armed``,
       which the core reset clears. The core sets it again only after it has
       seen the link go down, then up, and then the request low, so a request
       raised before the APB side learned of the reset never runs.
     - core_reset and apb_reset runs
   * - R3
     - Stopped meant only a clear run bit. A table write right after clearing
       it under full load met accepted events on a single-port SRAM, so it had
       to stall the pipeline or mix old and new tables.
     - medium
     - Stopped means run bit clear, both banks free, pipeline empty and no
       accepted event being received, shown by ``stopped``. Table and
       configuration accesses, reads included, end with ``apb_pslverr`` until
       then.
     - modes run
   * - R4
     - A 32-instruction menu folding at steps 3, 7, ... 31 reached the
       accumulator from S+15 to S+43. The next event's clear at S+32 erased
       bits 0 to 39 of the previous word.
     - medium
     - First and last marks travel with each instruction to the accumulate
       stage. The first instruction loads, later folds OR, and the output
       register takes the word at the last instruction.
     - workload and random runs
   * - R5
     - Short and out-of-contract events leave 63 to 72 cycles after their last
       word, which raised the latency figure above 52.
     - medium
     - ``latency_cycles`` covers only events inside the contract. Other events
       are held to the bound of 84 cycles and reported as
       ``latency_malformed_cycles``.
     - errors run
   * - R6
     - A 2,000 um square with a 1,000 um notch is 3.00 mm2, and 0.951 mm2 of
       macros with about 0.62 mm2 of cells is 52 to 53% of it.
     - medium
     - First cut of 2,080 um with a 1,040 um notch (3.245 mm2, 48.3%). The
       outline is set from the first synthesis as (macros + cells) / 0.5.
     - run place-1 (``runs/first_placement.rst``)
   * - R7
     - Metal5 and the Metal1 rails both run horizontally, so Metal5 straps at a
       50 um pitch left six of every seven VDD rails without a via and the
       grid check failed.
     - medium
     - TopMetal1 straps drop via stacks to every Metal1 rail they cross. Metal5
       straps join TopMetal1 and cross the SRAMs' Metal4 supply pins.
     - sign-off grid and ir checks and the IR map at 1.25 times full load, run
       signoff-3 (``runs/final_signoff.rst``)
   * - R8
     - The 256 x 64 macro needs 1.05 ns of hold on ``A_DIN`` and ``A_BM`` at
       the slow corner, against about 0.27 ns from a register at the pins.
       About 2,800 delay cells would follow.
     - low
     - Every SRAM is clocked about 0.9 ns before its registers, which also
       widens every SRAM read path.
     - hold after the clock tree at slow and fast, run route-1 (16 hold cells,
       none on an SRAM input) and run signoff-3
   * - R9
     - At 20 units there are 20 results, but the masks had 16 bits and two
       levels of 4-input nodes fold only 16.
     - low
     - Mask width and tree depth follow ``NUM_UNITS``. The third level at 20
       units counts in the latency budget.
     - every bench run at 12, 16 and 20 units
   * - R10
     - The mass is 41 bits, and a 32-bit parameter word cannot hold a threshold
       at that resolution.
     - low
     - A 16-bit threshold is compared with the mass bits that a 5-bit shift
       selects, saturated to 16 bits.
     - mass run
   * - R11
     - ``core_rst_n`` asserts 3 ns into a cycle in which ``dec_valid`` is 1, and
       the port changes between clock edges, outside the 3.8 ns budget.
     - low
     - The ``dec_*`` registers have no asynchronous reset. They clear
       synchronously from the first stage of the core reset synchronizer, so
       they change only at a clock edge.
     - core_reset run
   * - R12
     - The synchronizer releases the core some cycles after ``core_rst_n``
       rises, so an event opening in the first cycle lost words without any
       stated rule.
     - low
     - Words sampled at the first three edges after ``core_rst_n`` rises are
       ignored and not counted, and the word at the fourth edge is accepted.
     - core_reset run
   * - S1
     - An APB reset during a table write cleared the held address and data
       asynchronously about 100 ps before the core edge that captured them, so
       the loader could write a mixed value to another address.
     - high
     - The held address and data are not reset, and the APB reset is not passed
       into the core. The core half returns to idle through the handshake, so a
       write is performed whole at its own address or not at all.
     - apb_reset run
   * - S2
     - A core reset asserted inside the output register's setup window could
       send a valid decision with a partly cleared word.
     - medium
     - The core reset is caught asynchronously and applied from a flop (catch
       and two stages). The ``dec_*`` registers clear synchronously from the
       first stage at the edge at which the rest of the core enters reset, so
       a decision loaded one edge earlier stays whole for its cycle and all
       ``dec_*`` fall to 0 together.
     - core_reset run
   * - S3
     - A table write to a disabled cluster was acknowledged and lost, because a
       disabled cluster never selects its SRAMs.
     - medium
     - A table access to a disabled cluster ends with ``apb_pslverr``. A
       cluster must be enabled before its tables are loaded.
     - modes run
   * - C1
     - The outline had no goal in the sign-off limits, so nothing held the die
       to the 50% utilization that sized it.
     - low
     - The limits hold ``die_area_um2`` to at most 4,760,000 um2, the L at 50%
       utilization of the routed cells and macros plus the die's margins, as
       the specification, section *Outline*, derives it. The die is
       2,100 x 2,192 um, 4,603,200 um2.
     - sign-off goals, run signoff-4 (``runs/closing_signoff.rst``); the
       project's own utilization check of the L (53.6%)
   * - C2
     - The flow had no ECO stage on the routed database, so nothing repaired
       timing or transitions on the extracted routes.
     - medium
     - ``flow/eco.tcl`` runs between routing and the final stage. It times
       parasitics extracted from the detailed routes at the slow and fast
       corners, repairs in rounds until the targets are met, routes again only
       the nets whose pins changed or moved, and reports timing before and
       after.
     - run signoff-4: hold at fast from 0.043 to 0.070 ns on the flow's
       extraction, pins over the transition, load or fanout limits from 10
       to 0
   * - C3
     - Hold at the fast corner ended at +0.040 ns, set by the routing stage's
       hold margin of 0.03 ns, which nothing derived.
     - medium
     - A hold target of 0.05 ns beyond the hold uncertainty at the slow and
       fast corners (specification, section *Hold target*), met in the ECO
       stage on the extracted routes.
     - sign-off slack, run signoff-4 (+0.069 ns at fast)
   * - C4
     - Only the cells' Liberty bound of 2.5 ns held transitions. A ``scan_en``
       pin reached 2.45 ns (run route-1), and about 1,700 data nets and most
       of the reset nets lay above 0.75 ns at the slow corner.
     - high
     - Limits of 0.75 ns on data and static nets and 0.30 ns on clock nets in
       both modes (specification, section *Transition limits*). Repair builds
       the static nets' trees with their case analysis lifted, each tied input
       has a tie cell of its own, and the clock tree stage buffers the longest
       clock wires. The sign-off configuration sets ``max_slew_ns`` to 0.75.
     - sign-off electrical, run signoff-4; worst ``scan_en`` pin 0.699 ns at
       slow
   * - C5
     - 172 registers of the reduction tree and the sequencer's valid delay line
       had no partner by name in sign-off's comparison with the RTL, and rested
       on random runs under a ``[[retimed]]`` entry whose reason was wrong: the
       comparison read each of these register arrays as one vector, while
       synthesis named its bits by element.
     - high
     - The RTL packs the node words and the delay line (commit 7180ccd), so
       both name every bit alike, with no change of behaviour. The entry is
       removed.
     - sign-off rtl, run signoff-4: 6,666 of 6,772 registers proved, and the
       106 pair-mass copies, which the solver leaves undecided, on random runs
   * - C6
     - Three mutants survived, and a core reset released in test mode was a
       known weakness of the frozen RTL.
     - high
     - A ``test_reset`` bench run, which failed on the frozen RTL (the REDUCE
       words and the counters were loaded at the release) and led to the fix
       in ``rtl/regs.sv`` (commit 1262fed), after which the write enable
       mutant is redundant. A checker of the clock gate enables,
       ``tb/gate_enable_check.sv`` (``make sim-gates``), catches the unit gate
       mutant. The sign-off configuration gives the reason why no port can
       show the link synchronizer mutant.
     - ``test_reset`` run, run bench-2 (``runs/rtl_freeze.rst``);
       ``make sim-gates`` in run signoff-4
   * - C7
     - Global routing ran with no layer adjustment, so congestion stayed hidden
       until detailed routing. At the usual adjustment the floorplan of run
       signoff-3 overflowed on 7,251 tracks.
     - medium
     - Unit channels of 148 um, SRAM backs 12 um apart, 58 um gaps at the
       arms' far ends and a placement density of 0.85 (specification, section
       *Macro placement*). Global routing runs at the usual adjustment, and
       detailed routing starts only with no gcell edge short of tracks and at
       most 4,000 tracks over the kept-back share.
     - trials A to S and run route-2 (``runs/route_congestion.rst``): 7,251 to
       1,591 tracks in the trials, 2,593 in route-2; run signoff-4, routing
       clean
   * - C8
     - The first synthesis record gave a wrong reason for building at 16
       units. The record of run signoff-3 lacked the worst paths, the gate
       enable slacks and the ``scan_en`` transitions, and the README's picture
       showed mostly the power grid.
     - low
     - The synthesis record is corrected. The specification gives the measured
       size and the cells added after synthesis by kind (section *Sizing*).
       The closing run has a record of its own, and a new overview picture
       shows the SRAMs, the cell density and the pins.
     - records of run signoff-4 (``runs/closing_signoff.rst``)
   * - C9
     - The hand-off Liberty, LEF, SPEF and SDC views were first drafts, and
       nothing checked them.
     - medium
     - ``make handoff`` writes each view from the final layout, and
       ``make check-handoff`` checks it against the layout and the sign-off
       run. Each check is seen to fail on a bad input
       (``tests/test_handoff.py``). Each Liberty arc agrees with sign-off's
       port timing within 20 ps or 3% of its clock's mean insertion delay,
       whichever is larger.
     - hand-off checks of run signoff-4
   * - C10
     - No document told the chip how to place the block and close timing and
       power around it.
     - low
     - The integration document, *Hodder-GTL integration*: outline and notch,
       macros, pins, supply taps, clocks, resets, scan, port timing budgets,
       power, what the block leaves to the chip, and the hand-off views.
     - the document, with figures from runs signoff-3 and route-2, each named
       where it is given
   * - R13
     - A spare scan flop with its clock, reset and scan inputs tied is an
       unclocked register to the placement stage's constraint check, stops the
       clock-gating trace at a tie cell, and is a scan flop on no chain. Using
       it later would need a new clock leaf on a tree built to the fanout
       limit.
     - high
     - Each spare flop is clocked from the core tree through its own clock
       gate, test enable on ``scan_en``, reset held inactive and data tied,
       and is linked into a core chain with the chains kept within one flop.
       The gate's enable is the flop's own output rather than a tie: a tied
       enable is a constant to the timer, and with ``scan_en`` held low by the
       functional constraints the flop was still unclocked there (trial S0 in
       ``runs/release_1_2.rst``). The tied-low data clears the output at the
       first edge, so the gate stays shut.
     - the placement stage's checks, ``make check-gating``,
       ``make check-scan`` and ``make check-spares`` in run signoff-9; the
       spare map lists each flop's chain
   * - R14
     - The flow's only incremental routing sat inside the routed-database ECO
       stage, whose rounds remove and refill fill, repair hold, resize clock
       cells and legalize, none of it metal-only.
     - high
     - A patch script of its own (``eco/release_1_2_1/patch.tcl``) starts from the
       base's final database, reconnects pins of existing, spare and tie
       cells, destroys only the changed nets' wires and routes them on Metal2
       and Metal3, with every other net held, and adds no cell, fill or
       repair.
     - sign-off's ``[frozen]`` check of release 1.2.1, run signoff-10
   * - R15
     - A clean checkout of release 1.2.1 synthesizes the new RTL, so a rebuilt
       base has other names and the patch no longer applies, and a base
       rebuilt another way is not the taped-out one.
     - high
     - At commit 79c67d3 the tree keeps release 1.2's RTL, bench, model and
       cases, so ``make final`` builds the base, and ``make base-check``
       stops unless its final DEF and GDS match the checksums recorded at
       release 1.2 (``eco/base.txt`` there, ``eco/release_1_2_1/base.txt``
       from release 1.3 on). Release 1.2.1's changes are patches in
       ``eco/release_1_2_1`` that make applies to a copy of the tree. (At
       commit d6330e6 the base was taken from the repository's history
       instead.)
     - the release runs of 1.2.1, runs signoff-10 and signoff-11, and
       ``[frozen]``
   * - R16
     - The wrap of ``EVENT_COUNT`` takes 65,536 decisions at one every 32
       cycles, at least 2,097,152 core cycles. That is far beyond the bench's
       40 s and its 4,096 expected decisions, so a mutant of the wrap logic
       would survive the regular bench set.
     - medium
     - A unit bench of ``u_regs`` that strobes its counters in every cycle
       covers the wrap and the saturation at one edge, a read in that cycle
       and a core reset at the wrap. It is in sign-off's bench set as an extra
       bench. A full-length run at the ports with events made in the bench,
       ``make sim-wrap`` in release 1.2.1's copy, stands outside the regular
       set.
     - ``regs_tb`` in runs func-3 and mutant-1 to mutant-3, the full-length
       run in runs wrap-1 and wrap-2 (``runs/release_1_2_1_function.rst``)
   * - R17
     - Software reads ``EVENT_COUNT`` = ``0xF000``, a core reset follows and
       the run bit is set again, and 8,192 decisions later it reads
       ``0x2000``. It takes 12,288 decisions and a wrong rate with no sign of
       error.
     - medium
     - The interface states that a difference holds only for reads less than
       one wrap apart with no core reset between them, and that software reads
       ``CTRL`` after ``EVENT_COUNT`` in the same poll, since a core reset
       clears ``CTRL.run``.
     - the rate polls of the ``core_reset`` run, run func-2
   * - R18
     - The clock gate checker expects the unit gates open in exactly C8 and
       C9, the stage gates ``u_stage3_gate`` to ``u_stage6_gate`` in C3 to C6
       and the cluster gate from C2 to C9, so a stage added in the pair-mass
       pipeline makes every enabled instruction report a wrong enable. The
       register block's unit bench expects a counter read to return the count
       of the cycle before the acknowledge, so a read-response fix that
       registers the returned value fails it.
     - high
     - The checker is not fixed for release 1.3. Its stage offsets, gate list
       and windows follow the specification's pipeline table. A read-response
       fix keeps the register block's ports and the cycle in which a read
       samples a counter, for example by registering a decode of the held
       address, which is stable through the handshake.
     - ``make sim-gates-proof`` in run signoff-13 (the unit window shifted by
       one cycle fails with "unit gate enables 11111111, expected 00000000
       from the instructions in C8 to C9", and the unit gate mutant is caught);
       ``make sim-gates``, 12 of 12 bench runs; the locked unit bench
       ``regs_tb`` in sign-off's bench and ``make sim-unit`` (run signoff-13),
       with the register block's decode of the held address (commit 8c69a1c)
   * - R19
     - The interface told software that two ``EVENT_COUNT`` reads less than
       15.7 ms apart give the rate. At one decision every 200 ns the counter
       wraps in 13.1 ms, so a poll every 14 ms reports about 4,500 decisions
       instead of 70,000, and ``INFO`` reads the same in both grades.
     - medium
     - The wrap is stated in decisions and as no sooner than 13.1 ms at
       160 MHz (15.7 ms at 133 MHz), and the polling rule is written for the
       faster grade. ``INFO`` stays at version ``0x02``, since the bench is
       fixed.
     - the interface, section *Counters and versions*, the specification,
       section *Counters*, and the integration notes
   * - R20
     - ``make ci`` applied release 1.2.1's patches with no fuzz on every
       landing. On a tree that already holds the change, the RTL and
       unit-bench patches are rejected and CI fails. ``make signoff`` waited
       on a base check against release 1.2's checksums, which no release 1.3
       layout can match.
     - high
     - Make and CI build and sign off the tree alone, and ``eco.mk`` holds only
       ``make base-check``, which stops until release 1.3's release run writes
       ``eco/base.txt``. The patches stay in ``eco/release_1_2_1`` as the
       record of release 1.2.1, read by no target, and a metal-only ECO of the
       133 MHz parts is made on a branch from commit 79c67d3.
     - ``.ci/run`` from a clean clone with an empty ``HOME`` (commit 8e8d27e,
       exit 0, 108 script tests; the landing's own CI is not in this tree's
       records); the release runs signoff-12 and signoff-13 from clean
       checkouts of abc0862 and 4ec1a21
   * - R21
     - A setup margin of +0.125 ns is less than release 1.1's rule of 5% of
       the period, +0.31 ns at 6.25 ns. Caps of 44,500 cells and 65 mW lay
       above release 1.2's missed targets scaled to 160 MHz (40,364 cells,
       61.0 mW), and two added stages in both clusters (about 250 flops each
       at 5 uW) would exceed 65 mW before any repair.
     - high
     - Setup margin at least +0.31 ns. Placed cells at most 40,442 plus one for
       each added register plus 2,000 for repair, and standard-cell power at
       most 63.3 mW plus 6 uW for each added register, with the added
       registers counted in the specification from the trial. Release 1.2's
       missed targets stay open beside them (specification, section *Targets
       of release 1.3*).
     - the specification, section *Targets of release 1.3*: 28 registers
       added and 464 removed, caps of 42,470 cells and 63.47 mW; run
       signoff-13: setup +0.527 ns, 40,939 placed cells, 59.40 mW; the
       README's target table
   * - R22
     - The block bounds paths from ``core_rst_n`` by one core period and took
       2.56 ns of it at the slow corner (run signoff-7). At 6.25 ns that leaves
       the chip 3.69 ns instead of 4.94 ns, and the Liberty views leave the
       bound out, so a chip whose reset reaches the pin in 4.0 ns passes its
       own timing and moves every edge of the reset table by a cycle.
     - medium
     - The integration notes give the new share as an interface change of the
       160 MHz grade, and the hand-off SDC carries the bound. The hand-off SDC
       check fails when a maximum delay of the mode's constraints, the bounds
       from ``core_rst_n`` and ``apb_rst_n`` among them, is missing from the
       view or differs from it.
     - the reset table of the integration notes, section *Using the Liberty
       views*; ``tests/test_handoff.py``, which sees the SDC check fail on a
       view without the bound and on one with a different bound, and pass
       with the bound of the constraints; ``make check-handoff`` on release
       1.3's layout in run signoff-13 (the func view bounds ``core_rst_n`` by
       6.25 ns and ``apb_rst_n`` by 20 ns, as the constraints do; the block
       takes 2.64 ns of the core reset's bound at slow, leaving the chip
       3.61 ns)
   * - R23
     - In release 1.3 each arm's stack fills its 1,040 um, and a fifth
       parameter SRAM with a channel adds 230 to 280 um: the north arm can't
       grow with the notch fixed, the east arm would need a box about 2,320 um
       high, the two clusters would differ, and a box sized from the plan's
       square breaks a die-area goal taken from it.
     - high
     - Both clusters' fifth SRAMs follow one rule (the arms' far ends or the
       corner square's west side); a cluster may take one more register stage
       on its operand and mass copies for every unit alike within 52 cycles;
       the outline follows from the stacks and the corner zone; the die-area
       goal joins the limits after the first full pass.
     - the specification, section *Floorplan of release 2.0*: both fifth SRAMs
       in one facing pair in the corner square's west side, the arms' stacks
       as in release 1.3, a 2,250 um core square from the first 20-unit
       synthesis; the run record of release 2.0: trial A's classes by channel
       (the far channels' mass copies at +0.467 and +0.391 ns at placement,
       +0.539 ns at sign-off), SRAM clock leads 0.967 to 1.060 ns, mean
       insertion delay 2.114 ns (open), utilization of the L 50.1% in run
       u20-signoff-1; no stage was added; the die-area goal is not yet in the
       derivative's limits
   * - R24
     - In release 1.3 the band between the instruction SRAM and the north arm
       holds the register file, crossbars, instruction register and sequencer
       at the notch's corner. A fifth SRAM and its channel there would leave
       about 0.1 mm2, so the register file or the instruction SRAM would move
       and lengthen the one-cycle operand select.
     - high
     - The register file, crossbars and instruction register keep a zone at
       the notch's corner at least as large as release 1.3's, and no fifth
       SRAM stands between the instruction SRAM and the crossbars.
     - the floorplan places the instruction SRAM and its 300 um band from the
       corner as in release 1.3 (``flow/floorplan.tcl``); the own floorplan
       check fails a fifth SRAM in that band (``tests/test_check_floorplan.py``)
       and passed run u20-signoff-1's layout; operand select (C2) at
       +1.050 ns at trial A's placement, against +1.347 ns in release 1.3's
       trial
   * - R25
     - The design description was read by fixed path and the simulation
       targets passed no define, so every derivative check would elaborate
       and pass at 16 units; the RTL had not run at 20 units since before the
       reduction-tree packing and release 1.3's retiming; the register
       block's unit bench is fixed at 16 units.
     - high
     - Run every bench run, the gate checker and its proof, the pair-mass
       unit bench and the four-state reset run at 20 units on release 1.3's
       RTL, and measure the latencies again; every own check of the
       derivative takes its file list and define from its description and
       fails unless the bench reports 20 units; a test of the 20-unit
       register decode.
     - the run record of release 2.0, section *Verification at 20 units*:
       twelve runs, gate checker and proof, pair-mass and reset runs pass at
       20 units, latency 49 cycles (limit 52), 32 cycles per event; each
       check seen to fail on the 16-unit design and ``make sim-units-proof``;
       ``tb/regs_u20_tb.sv`` (``make sim-regs-u20`` and its proof, an extra
       bench of the derivative); CI runs the derivative's design, bench,
       coverage and mutants
   * - R26
     - A trunk to the corner branch's centroid lengthens the near registers:
       the first pass's corner branch held the registers beside its tap and
       the register block, reduction and output 1.2 to 1.4 mm away, and a tap
       at the branch's mean place sends the clock out and back for the near
       ones, as in run signoff-4.
     - high
     - The near registers stay on the corner tap; only the far groups get
       taps of their own at their registers' mean place, along trunks of
       their own; the cluster gates get copies beside them for the arms
       (specification, section *Clock tree of release 2.0*).
     - tree trials TT0 to TT11 in the run record of release 2.0, section
       *Closure*, each with the tree stage's and the ECO stage's mean and
       spread, TT11 with each branch's earliest and latest leaves, leads,
       clock cells and hold in ``func`` and ``shift`` (``make tree-report``);
       sign-off of the release run signoff-15: register skew and mean
       insertion delay within 0.25 and 2.0 ns
   * - R27
     - The named layout fixes can't recover 1.95 mW: the clock network is
       inside its share of the cap, and the busy flops grew by 1.153.
     - high
     - A budget in mW by group first, and the clusters' busy flops as a
       planned step: a load report, and a narrowed enable where values are
       loaded that nothing reads.
     - the run record of release 2.0, section *Closure*: the budget table,
       the load report (``make sim-loads``, ``tests/test_load_report.py``),
       four attempts with their figures; the final 69.22 mW stays listed as
       ``release-2.0:cell_power`` with its cause
   * - R28
     - Power judged at placement or at the tree stage can't settle the gap:
       the placement estimate was 15.7 mW off the final figure.
     - high
     - Each attempt judged on a layout after the ECO stage, against the first
       pass's figure there.
     - the attempts table of the run record of release 2.0, each at full
       load on a layout after the ECO stage (``make check-power
       power-breakdown``)
   * - R29
     - Keeping repair off the spare flop's chain net leaves a violation on the
       chain hop, since the hop's scan-data check holds in ``func`` too.
     - high
     - Each spare flop's chain hop gets a buffer of its own, which repair may
       take, and the spare flop's output net, left with only its gate's
       enable, is kept; the spare tap aims early and its early leaves are
       trimmed.
     - the run record of release 2.0, section *Spare flops*: the buffer on
       ``spare_69``'s output was the clock-tree stage's setup repair of the
       0.08 pF hop; the own spare check finds all 72 spare flops free in
       tree trials TT10 and TT11 and in the release run; hold at fast in
       ``func`` and ``shift`` at the tree stage and at sign-off
   * - R30
     - The release run can't prove release 1.3's checksums, and one base
       record can't hold both parts.
     - high
     - The release run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record``,
       then ``--release``, and ``make base-check THREADS=8`` over both parts;
       each part has a base record of its own (``eco/base.txt``,
       ``eco/base_u20.txt``), which the part selects.
     - the run record of release 2.0, section *Release run of release 2.0*:
       both parts' checksums against their records, and ``make
       base-check-proof`` stopping on a wrong checksum
