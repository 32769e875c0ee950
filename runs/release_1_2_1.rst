=====================================================
Release 1.2.1: EVENT_COUNT wraps, by a metal-only ECO
=====================================================

Release 1.2.1 makes the first functional change on the base of release 1.2 by
changing metal and via layers only. The change request comes from the run
control software: ``EVENT_COUNT`` wraps from ``0xFFFF`` to ``0x0000`` instead of
saturating, ``SHORT_COUNT``, ``DROP_COUNT`` and ``STRAY_COUNT`` keep saturating,
and ``INFO`` reports version ``0x02``. The specification, model, cases and bench
changed first, then the RTL; their record is
``release_1_2_1_function.rst``. This record covers the patch of the layout.

This record is of release 1.2.1 in its earlier form, at commit d6330e6, where
the tree held release 1.2.1's RTL and make took the base from the repository's
history. In the present form the tree holds release 1.2, ``make final`` and
``make base-check`` build and check the base, and ``flow/patch_1_2_1.tcl`` is
``eco/release_1_2_1/patch.tcl``, with the same pin moves and routed nets
(``release_1_2_1_eco_form.rst``).

Runs named here:

* Trials E1 to E6: the patch script run by hand on release 1.2's final database
  (the layout of runs s12-dev and signoff-9), with 4 to 6 threads, and judged
  by sign-off's ``frozen``, ``equiv``, ``slack`` and ``electrical`` checks.
* s121-dev: ``make eco-signoff THREADS=6`` in the working tree at commit 0443834,
  the patch of the release.
* signoff-10: the release run, ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on
  a clean checkout of the release commit with an empty build folder, which
  rebuilds release 1.2 from its commit, checks its checksums, patches it and
  signs it off, then ``make eco-handoff``.
* signoff-10r: ``signoff run signoff/hodder_gtl_1_2_1.toml --release`` on the
  layout of signoff-10, in the same checkout.

How the patch was found
=======================

The base is taken as it is. Synthesis of the new RTL gives the registers' new
next-state functions, but no tool maps the difference onto spare cells, so the
patch was worked out by hand on the base's netlist, and sign-off's equivalence
check proves it.

* ``EVENT_COUNT``. In the base the counter's flops load only on a count, and
  their next values hold all sixteen bits once they are all ones. That
  condition enters bits 0 to 13 through one NAND of bits 12 to 15, and bits 14
  and 15 also through terms of their own. Bit 12 held low at that NAND, from a
  spare tie with room, lets bits 0 to 13 count through ``0xFFFF``. Bit 14 then
  takes its old next value while bits 0 to 13 are not all ones and its inverse
  when they are (a spare MUX2), and bit 15 is its inverse XNOR the carry out of
  bits 0 to 14 (a spare NOR2 and XNOR2).
* ``INFO``. Bit 8 of the read response takes the INFO decode and counter 3's
  bit 8 through one NOR2B, whose inverted input is shared by the addresses of
  INFO (``0x0C``) and counter 3 (``0x1C``). ORing the INFO decode into its other
  input (a spare OR2) takes INFO's bit out and leaves the counter's. Bit 9 is
  an OAI21, ``(A1 | A2) NAND B1``, whose critical path runs through B1. The
  executed read of INFO, the decode ANDed with the base's own net for
  ``execute_state`` and not ``access_write``, clears both A inputs through
  spare gates (a NAND2, an AND2, a NAND2 and an inverter), which sets bit 9
  then and leaves it as it was otherwise, off that path.

Every net that the patch connects runs on Metal2 and Metal3 alone in the base,
so that routing them again there leaves Metal4 and above as they are.

Trials
------

E1. Incremental routing with the routing layers limited to Metal2 and Metal3:
the router took every wire above Metal3 for a fault and routed 12,436 nets
again. Taken back.

E2. The first patch, routed by incremental routing on every layer: the router
routed 15 nets again, one of them a neighbour (``u_regs.access_address[15]``)
that the patch had not touched, and seven nets took new wires and vias on
Metal4 and Metal5, so ``frozen`` failed on Metal4, Metal5, Via3 and Via4.
Giving the global router no room on Metal4 and Metal5 still left five of the
changed nets on Metal4.

E3. Every other net marked special for the routing, which the router leaves
alone, and the changed nets routed on Metal2 and Metal3 only, with the patch's
connections moved to nets that the base routes on those layers (the counter's
bit 12 at the NAND in place of bit 15, bit 9's logic ahead of the buffer to its
flop in place of at the flop): ``frozen`` passed, 12 of 12 items, with 15 nets
changed and none above Metal3.

E4. Bit 9's logic ahead of the buffer to its flop, on the critical path of the
read response: setup at slow fell to +0.25 ns on the flow's extraction, under
the target of +0.375 ns. Clearing the OAI21's A inputs instead, off that path,
gave +0.458 ns.

E5. Bit 8 by a tie that held the NOR2B's other input high: ``equiv`` failed on
``u_regs.response_data[8]``, since that input also carries counter 3's bit 8
(address ``0x1C``). The spare OR2 of the INFO decode passed, and sign-off read
setup at +0.438 ns.

E6. The INFO decode's own gate (``sg13g2_nor3_1``) driving the long branch to
the spares beside the counter: ``electrical`` failed with 0.97 ns of transition
at five pins, against 0.75 ns. A spare buffer of the nearest module on the
other side (module 01, 116 um from the gate) takes the branch on and also
drives the base's buffered copy of the decode, which unloads the gate: no
transition over the limit, and setup +0.515 ns on the flow's extraction.

The patch
=========

``flow/patch_1_2_1.tcl`` first checks that every pin it moves sits on the net
that release 1.2's database gives it and that every spare it uses is free, and
stops otherwise. It then makes these 34 pin moves, in this order, and writes
them to ``reports/patch_connections.tsv``. A net named ``eco_*`` is new; a move
to ``none`` leaves the pin open.

.. list-table::
   :header-rows: 1

   * - Instance
     - Pin
     - From net
     - To net
     - Reason
   * - ``_25483_``
     - D
     - ``u_regs.counters[0].value[12]``
     - ``spare_03_low_3``
     - bit 12 held low in the all-ones condition of EVENT_COUNT
   * - ``spare_03_mux2_0``
     - S
     - ``spare_03_low_2``
     - ``_04598_``
     - bits 0 to 13 not all ones
   * - ``spare_03_mux2_0``
     - A0
     - ``spare_03_low_2``
     - ``_04601_``
     - inverted bit 14
   * - ``spare_03_mux2_0``
     - A1
     - ``spare_03_low_2``
     - ``_04603_``
     - bit 14's old next value
   * - ``spare_03_mux2_0``
     - X
     - ``none``
     - ``eco_event_count_14``
     - next bit 14 of EVENT_COUNT, wrapping
   * - ``u_regs.counters[0].value[14]$_DFFE_PP0P_``
     - D
     - ``_04603_``
     - ``eco_event_count_14``
     - bit 14 loads the wrapping value
   * - ``spare_03_nor2_0``
     - A
     - ``spare_03_low_0``
     - ``_04601_``
     - inverted bit 14
   * - ``spare_03_nor2_0``
     - B
     - ``spare_03_low_0``
     - ``_04598_``
     - bits 0 to 13 not all ones
   * - ``spare_03_nor2_0``
     - Y
     - ``none``
     - ``eco_event_carry_15``
     - carry into bit 15
   * - ``spare_03_xnor2_0``
     - A
     - ``spare_03_low_2``
     - ``_04604_``
     - inverted bit 15
   * - ``spare_03_xnor2_0``
     - B
     - ``spare_03_low_2``
     - ``eco_event_carry_15``
     - carry into bit 15
   * - ``spare_03_xnor2_0``
     - Y
     - ``none``
     - ``eco_event_count_15``
     - next bit 15 of EVENT_COUNT, wrapping
   * - ``u_regs.counters[0].value[15]$_DFFE_PP0P_``
     - D
     - ``_04605_``
     - ``eco_event_count_15``
     - bit 15 loads the wrapping value
   * - ``_25527_``
     - Y
     - ``_04605_``
     - ``none``
     - the saturating bit 15 drives nothing now
   * - ``spare_01_buf_0``
     - A
     - ``spare_01_low_0``
     - ``_00845_``
     - INFO decode
   * - ``spare_01_buf_0``
     - X
     - ``none``
     - ``eco_info_decode``
     - INFO decode, buffered for the way to the spares beside the counter
   * - ``load_slew22174``
     - A
     - ``_00845_``
     - ``eco_info_decode``
     - the decode's buffered copy is taken from the spare buffer, which unloads the decode
   * - ``spare_03_or2_0``
     - A
     - ``spare_03_low_1``
     - ``_03777_``
     - bit 8's NOR2B input A as the base has it
   * - ``spare_03_or2_0``
     - B
     - ``spare_03_low_1``
     - ``eco_info_decode``
     - INFO decode
   * - ``spare_03_or2_0``
     - X
     - ``none``
     - ``eco_info_8``
     - A, set on an INFO access
   * - ``_24725_``
     - A
     - ``_03777_``
     - ``eco_info_8``
     - INFO's version bit 0 no longer read
   * - ``spare_03_nand2_0``
     - A
     - ``spare_03_low_0``
     - ``eco_info_decode``
     - INFO decode
   * - ``spare_03_nand2_0``
     - B
     - ``spare_03_low_0``
     - ``_00871_``
     - an executed read
   * - ``spare_03_nand2_0``
     - Y
     - ``none``
     - ``eco_info_read_n``
     - not an executed read of INFO
   * - ``spare_03_and2_0``
     - A
     - ``spare_03_low_1``
     - ``_02615_``
     - bit 9's OAI21 input A1 as the base has it
   * - ``spare_03_and2_0``
     - B
     - ``spare_03_low_1``
     - ``eco_info_read_n``
     - not an executed read of INFO
   * - ``spare_03_and2_0``
     - X
     - ``none``
     - ``eco_info_9_a1``
     - A1, cleared on an executed read of INFO
   * - ``_24802_``
     - A1
     - ``_02615_``
     - ``eco_info_9_a1``
     - bit 9's OAI21 takes the new A1
   * - ``spare_03_nand2_1``
     - A
     - ``spare_03_low_0``
     - ``_02168_``
     - bit 9's OAI21 input A2 as the base has it
   * - ``spare_03_nand2_1``
     - B
     - ``spare_03_low_0``
     - ``eco_info_read_n``
     - not an executed read of INFO
   * - ``spare_03_nand2_1``
     - Y
     - ``none``
     - ``eco_info_9_a2_n``
     - A2, cleared on an executed read of INFO, inverted
   * - ``spare_03_inv_0``
     - A
     - ``spare_03_low_1``
     - ``eco_info_9_a2_n``
     - inverted A2
   * - ``spare_03_inv_0``
     - Y
     - ``none``
     - ``eco_info_9_a2``
     - A2, cleared on an executed read of INFO
   * - ``_24802_``
     - A2
     - ``_02168_``
     - ``eco_info_9_a2``
     - bit 9's OAI21 takes the new A2

It uses nine spare gates, eight of module 03 beside the counter and the buffer
of module 01 beside the INFO decode, and one tie of module 03 with room within
the tie bounds (5 inputs after the patch, the farthest 36.1 um away). The
distance is Manhattan, from the spare to the farthest cell that drives or loads
a net it joins, spares left out.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Joins
     - Farthest driver or load (um)
   * - ``spare_01_buf_0``
     - ``sg13g2_buf_4``
     - (479.0, 533.0)
     - ``_21767_``, ``load_slew22174``
     - 116
   * - ``spare_03_and2_0``
     - ``sg13g2_and2_1``
     - (679.2, 585.9)
     - ``_23537_``, ``_24802_``
     - 151
   * - ``spare_03_inv_0``
     - ``sg13g2_inv_1``
     - (676.3, 585.9)
     - ``_24802_``
     - 118
   * - ``spare_03_mux2_0``
     - ``sg13g2_mux2_1``
     - (687.8, 585.9)
     - ``_25520_``, ``_25523_``, ``_25525_``, ``u_regs.counters[0].value[14]$_DFFE_PP0P_``
     - 41
   * - ``spare_03_nand2_0``
     - ``sg13g2_nand2_1``
     - (668.6, 585.9)
     - ``_21793_``
     - 116
   * - ``spare_03_nand2_1``
     - ``sg13g2_nand2_1``
     - (670.6, 585.9)
     - ``_23090_``
     - 116
   * - ``spare_03_nor2_0``
     - ``sg13g2_nor2_1``
     - (672.5, 585.9)
     - ``_25520_``, ``_25523_``
     - 50
   * - ``spare_03_or2_0``
     - ``sg13g2_or2_1``
     - (681.6, 585.9)
     - ``_24699_``, ``_24725_``
     - 91
   * - ``spare_03_xnor2_0``
     - ``sg13g2_xnor2_1``
     - (684.0, 585.9)
     - ``_25526_``, ``u_regs.counters[0].value[15]$_DFFE_PP0P_``
     - 27


The base's gate that drove the saturating bit 15 (``_25527_``) is left with its
output open. The patch adds, removes, moves and resizes no cell and keeps every
fill cell.

Release run
===========

The release run took a clean checkout of commit d6330e6 into an empty build
folder and ran, with 8 threads:

* ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (run signoff-10): release
  1.2 taken from commit 0a46a35 and built in ``build/base``, its final DEF and
  GDS checked against ``eco/base.txt`` (both matched), the RTL resynthesized,
  the patch, and the whole sign-off of the patched layout with
  ``signoff/hodder_gtl_1_2_1.toml``: ``SIGNOFF PASS hodder_gtl_1_2_1: 30
  passed; not applicable: rebuilt, levels, faults, record``, which wrote the
  ``hodder_gtl_1_2_1`` rows of ``runs/signoff.csv``. The project's own checks
  that follow all passed on the patched layout: the floorplan and scan
  targets, clock gating (94.83% of 6,832 flops in two levels), the scan shift of
  every chain, the reset simulations of the RTL and the patched netlist, the
  spare plan with the used spares allowed (9 gates used, 771 free, the tie
  ``spare_03_low_3`` holding 5 inputs, the farthest 36.1 um away), the SRAM
  leads (0.986 to 1.121 ns), the power ratios (9.83% and 29.33% of 52.77 mW),
  the IR map (0.78% and 0.63%), every bench run with the clock gate enable
  checker (12 of 12) and the full-length run past the wrap on the patched
  netlist (215 s).
* ``make eco-handoff``: every view of the patched layout passed its check, the
  spare-cell map with 1,200 rows, 10 of them used (the nine gates and the
  tie). The Liberty arcs lie within 21.3, 37.7 and 13.7 ps of sign-off's port
  timing at the typical, slow and fast corners.
* ``signoff run signoff/hodder_gtl_1_2_1.toml --release`` (run signoff-10r):
  ``SIGNOFF PASS hodder_gtl_1_2_1: 31 passed; not applicable: rebuilt,
  levels, faults``, with the record check's 20 of 20 items.

The checksums of the run:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - ``build/base/build/final/final.def`` (release 1.2)
     - ``1a0a160bfc2a8ead2781691d0bce8673``
   * - ``build/base/build/final/hodder_gtl.gds`` (release 1.2)
     - ``7e9c7dc932243d96c6b7040f30633d30``
   * - ``build/release_1_2_1/final/final.def``
     - ``b0fdda1a40490e8ad69bba9573be12d2``
   * - ``build/release_1_2_1/final/hodder_gtl.gds``
     - ``0e6a01564d399d81657d32356f1fb93c``

An earlier try of the same steps at the same commit, on a machine that was
replaced before its record was written, gave the same four checksums, SIGNOFF
PASS with ``--record`` and with ``--release``, and passing own and hand-off
checks; its build folder was lost with the machine, so the figures here are
those of signoff-10 and signoff-10r. In that try sign-off's mutant check
counted the survivor 94 (a cosine SRAM's read enable) among the control
mutants, 18 of 20, where run signoff-10 set it aside by rule, 19 of 20; run
signoff-10r counted it again, 18 of 20. Both counts pass the bar of 70%.

What sign-off's frozen check found
----------------------------------

``[frozen]`` in ``signoff/hodder_gtl_1_2_1.toml`` starts from the base's final
DEF (``build/base/build/final/final.def``). In run signoff-10 all 12 of its
items passed with 0 changes: the base layers, pins, ports and outline, and
Metal4, Metal5, TopMetal1, TopMetal2, Via3, Via4, TopVia1 and TopVia2. Its
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff-10
   * - Cells added
     - 0
   * - Cells removed
     - 0
   * - Cells resized
     - 0
   * - Cells moved
     - 0
   * - Nets rerouted
     - 25: the 24 nets that the patch routes again, and ``_04605_``, the old
       bit 15's net, which the patch leaves with no pin and removes

The masks that the patch changed, from ``make eco-masks``
(``scripts/gds_mask_diff.py``: the patched GDS against the base's, each layer
flattened from the top cell and compared by XOR, run on the files of
signoff-10):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes in the base
     - Shapes after the patch
     - XOR area (um2)
   * - Via1
     - 2,039,489
     - 2,039,497
     - 0.767
   * - Metal2
     - 2,566,480
     - 2,566,665
     - 148.488
   * - Via2
     - 1,089,588
     - 1,089,671
     - 6.390
   * - Metal3
     - 1,149,881
     - 1,150,056
     - 240.184

Four masks change: Via1, Metal2, Via2 and Metal3. The other 29 layers of the
GDS are the same, the base layers and Metal1 among them: the router's 8 new
Metal1 shapes, under its new Via1 cuts on cell pins, lie wholly inside the
pins' own Metal1, so the Metal1 mask does not change.

Figures of the patched layout
-----------------------------

From run signoff-10, against release 1.2 (run signoff-9, and run signoff-10b
for the worst transition, clock slew and port skew: ``signoff run
signoff/hodder_gtl.toml --only electrical,clocks`` on the base that run
signoff-10 rebuilt, whose checksums are release 1.2's). The cells, the clock
trees and the fill are release 1.2's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (signoff-9)
     - 1.2.1 (signoff-10)
     - Target
   * - Setup at slow, ``func``
     - +0.959 ns
     - +0.633 ns (``u_regs.access_address[2]`` to ``response_data[12]``)
     - at least +0.375 ns: met
   * - Hold at fast
     - +0.071 ns
     - +0.071 ns
     - at least +0.05 ns: met
   * - Worst transition at slow
     - 0.699 ns at ``_25794_/C`` (signoff-10b)
     - 0.7495 ns at ``spare_01_buf_0/A``, the INFO decode's long branch
     - at most 0.75 ns: met, by 0.5 ps
   * - ``scan_en`` worst pin at slow
     - 0.692 ns
     - 0.692 ns
     - at most 0.75 ns: met
   * - ``core_clk`` register skew and mean insertion delay, slow
     - 0.241 and 1.899 ns
     - 0.241 and 1.899 ns
     - at most 0.25 and 2.0 ns: met
   * - Clock slew at typical, port skew
     - 63 ps, 0.078 ns (signoff-10b)
     - 63 ps, 0.077 ns
     - 150 ps, 0.5 ns: met
   * - Placed cells without fill and SRAMs
     - 40,442
     - 40,442 (the patch adds none)
     - 40,364: **missed** by 78, as in 1.2
   * - Standard-cell power at full load, own script
     - 52.77 mW
     - 52.77 mW
     - 50.71 mW plus 0.15 mW: **missed** by 1.91 mW, as in 1.2
   * - Idle and partial power
     - 9.83% and 29.33%
     - 9.83% and 29.33%
     - within 15% and 55%: met
   * - Static IR drop at 1.25 times full load, own script
     - 0.78% and 0.63%
     - 0.78% and 0.63%
     - at most 2% per rail: met
   * - Wire length
     - 3,660,070 um
     - 3,661,491 um
     - none

The worst transition is the patch's own: the INFO decode's gate, a
``sg13g2_nor3_1``, drives the 116 um branch to ``spare_01_buf_0`` (trial E6),
and its slew there is 0.5 ps inside the limit at the slow corner. No other pin
of the patch comes near it. A spare buffer of a nearer module, or the decode
taken from the base's own buffered copy, would give margin; neither was tried
for this release, and the margin stands as a listed weakness.

.. figure-from: signoff-10

The changed nets in a window round the counter and the INFO decode (x 540 to
800 um, y 480 to 660 um), written by ``make nets-picture
BUILD=build/release_1_2_1`` (``scripts/picture_nets.py``) from the patched
final DEF of run signoff-10: Metal2 wires red, Metal3 wires green, spare cells
magenta over the grey cells. The spare modules 01 (left) and 03 (centre) hold
the used spares.

.. image:: pictures/patch_nets_signoff-10.png
