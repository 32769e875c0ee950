=====================================================================
Releases 1.3.1 and 2.0.1: the APB answer of a dropped access (record)
=====================================================================

Releases 1.3.1 (16 units, sign-off level ``hodder_gtl_160``) and 2.0.1 (20
units, ``hodder_gtl_u20``) mend one fault of the APB slave in releases 1.3 and
2.0, and in every release before them, by a metal-only patch of each part's
released layout. This record gives the fault and its test, the RTL mend, the
new layouts that were tried and not taken, the patch, and the release runs.
Every layout run used ``THREADS=8``.

The fault
=========

The interface, section *APB interface*, lets the master abandon an access at
an APB reset and gives an outcome for every access that follows it. The slave
broke it: the answer of the dropped access reached the next access.

A read of ``INFO`` has its setup phase end at edge s. ``apb_rst_n`` falls 2 ns
after edge a0 = s + 5 and rises 6 ns later; the master, in that reset, leaves
the bus 3 ns after the fall and reads ``CONFIG`` from edge a1. In the slave,
``respond_done`` (request, synchronized acknowledge, no error mode) answered the
held read in cycle (a1, a2), before the slave's reset acts just after a2, and
looked at no pin register. ``apb_pready`` was therefore 1 in cycle (a2, a3), the
first cycle of the ``CONFIG`` read's access phase, with ``INFO``'s value and
``apb_pslverr`` = 0: the read ended at a3 with no wait state, OKAY and the wrong
data, where the interface gives ``apb_pslverr``, ``apb_prdata`` = 0 and a wait
state, since its setup phase is earlier than cycle (a2, a3).
``respond_error``'s reset and link term likewise answered a held access whose
master had left the bus.

The test
========

``tb/apb_reset_tb.sv`` is a bench of the top, an extra bench of both sign-off
configurations and ``make sim-apb-reset`` (on a netlist with ``NETLIST=``). A
read of ``INFO`` starts; a pulse of ``apb_rst_n`` falls 2 ns after edge s + k
for each k from -1 to 10; the master drops the read if it is still on the bus
and reads ``CONFIG`` back to back until a read is performed. Three masters:
one that leaves 3 ns after the fall and starts again at the first edge with
``apb_rst_n`` high, one that leaves so and goes on from edge a1 while
``apb_rst_n`` is low, and one that sees the reset at a1, leaves just after it
and starts again at a2. Pulses are 6 ns and 26 ns; the master that goes on in
reset is run with the 26 ns pulse alone, since with 6 ns it is the first. Each
read of ``CONFIG`` is checked against the interface's section *Requests that
meet*: ``apb_pslverr``, ``apb_prdata`` = 0 and exactly one wait state if its
setup phase is earlier than cycle (R + 2, R + 3), R being the last edge before
``apb_rst_n`` rises, and performed with the written value within 16 cycles
otherwise. A monitor fails on ``apb_pready`` = 1 outside an access phase,
except once for a dropped read and no later than the cycle that starts at the
first edge at which the pins show the drop. Each case ends with a plain read of
``INFO``. 60 cases run in 56 us of simulated time.

Run apb-bench-1 ran the bench on the slave before the mend (the RTL of commit
5db934d with the bench of 2fa694c, at 16 units). It failed, 5 errors, all at
spacing 5:

.. code-block:: text

   apb_reset_tb: error at 6472.000 ns in master release, 6 ns pulse, spacing 5: read 0, setup phase at
     edge s + 6 before the release edge R + 2 = s + 7: expected apb_pslverr, apb_prdata 0 and one wait
     state, got apb_pslverr 0, 00000210 after 0 wait states
   apb_reset_tb: error at 6480.000 ns in master release, 6 ns pulse, spacing 5: apb_pready is 1 for a
     dropped access in the cycle after edge 323, later than edge 321
   apb_reset_tb: error at 17480.000 ns in master release, 26 ns pulse, spacing 5: apb_pready is 1 for a
     dropped access in the cycle after edge 873, later than edge 872
   apb_reset_tb: error at 28532.000 ns in master in reset, 26 ns pulse, spacing 5: read 0, setup phase at
     edge s + 6 before the release edge R + 2 = s + 8: expected ...
   apb_reset_tb: error at 28540.000 ns in master in reset, 26 ns pulse, spacing 5: apb_pready is 1 for a
     dropped access in the cycle after edge 1426, later than edge 1424
   BENCH FAIL

The master that leaves at a clock edge passed on the old slave: its next access
phase starts at a3, after the dropped answer.

The mend
========

``rtl/apb_slave.sv`` (commit 2fa694c; ``eco/apb_answer/rtl.patch``) answers the
held access only while the pin register shows an access phase:
``respond_done`` gains ``& access_seen``, and ``respond_error``'s reset and
link term answers a held access only with ``access_seen``. A master that drops
an access at an APB reset shows ``apb_psel`` = 0 at an edge at or after a1
before its next setup phase (the interface, section *Protocol*, states it as
the master's rule), so its next access phase reaches the pin register at a3 at
the earliest, after the slave's reset has cleared the held access at a2. The
answer of the dropped access can still come once, in a cycle with
``apb_penable`` = 0, no later than the cycle that starts at the first edge at
which the pins show the drop; the interface says so. On the mended RTL the
bench passed under the simulator at 16 units (run apb-bench-2, and under
Verilator too) and at 20 units (apb-bench-3), with 10 such cycles over the 43
dropped reads and at most 9 cycles for a read after a reset. Sign-off's bench check ran it as
an extra bench (16 of 16 runs passed).

New layouts, tried and not taken
================================

The tree's flow built both parts again from the mended RTL (commit 2fa694c,
the whole flow that ``LAYOUT=flow`` now names):

.. list-table::
   :header-rows: 1

   * - Run
     - Part
     - Result
   * - apb-layout-1
     - 16 units
     - the ECO stage stopped: two clock pins over the 0.30 ns limit
       (the leaf buffers of cluster 0's SRAM tree, 0.34 and 0.33 ns, on a
       root net of about 850 um to its far leaves), and a register skew of
       0.378 ns on the stage's extraction, which its trims did not lower:
       cluster 1's branch came out of routing 0.14 ns later than cluster 0's
       (medians 2.092 and 1.950 ns) and the early leaves behind gates are not
       trimmed at 16 units. Release 1.3's layout read 0.368 ns at the same
       point and 0.253 ns after the stage.
   * - apb-layout-2
     - 20 units
     - routed; sign-off's timing checks alone (``--only
       corners,parasitics,slack,clocks``): setup +0.687 ns, hold at fast
       +0.067 ns, register skew 0.201 ns, and a mean insertion delay of
       2.299 ns against release 2.0's target of 2.0 ns, which release 2.0
       met with 1.985 ns after eleven tree trials.

A netlist two gates apart took both placements and trees elsewhere. Either new
layout needed tree work of its own, on figures that release 1.3 and 2.0 had
closed, so both releases were made by a metal-only patch of the released
layouts instead, whose spare modules were placed for it.

The patch
=========

In both bases, synthesis left ``respond_done`` and its inverse on nets of their
own, and the reset and link term ``error_mode & (setup_seen | !idle)`` on one
net into the gate that forms the inverse of ``respond_error``.
``eco/apb_answer/patch.tcl`` uses three spares of the module beside the APB
slave's gates (module 29, about 30 um away, in release 1.3; module 37, about
50 um, in release 2.0):

* a NOR2 of not-an-access-phase and not-``respond_done`` gives the gated
  ``respond_done`` to its loads; the base's inverter of ``respond_done`` takes
  the new net, so its output drives the loads of the inverse;
* a NAND2 of not-a-setup-phase and not-an-access-phase gives ``select_pin``,
  whose own net has wires on Metal4 in both bases;
* an AND2 gives the reset and link term ``select_pin``. Since ``setup_seen``
  needs ``select_pin`` and the orphan term ``access_seen``, this makes
  ``respond_error`` the RTL's.

The script checks every pin it moves and the pin count of the nets it splits
before any change, moves 14 pins, routes the 10 changed nets on Metal2 and
Metal3 with every other net held, and fails on any routing or antenna fault.
In both parts it routed with no fault, and the masks that changed are Metal2,
Via1, Via2 and Metal3, 4 of 33 layers (``make patch-masks``). The patch's own
timing, on its extraction: release 1.3.1 setup +0.448 ns at slow, hold +0.074
ns at fast; release 2.0.1 setup +0.562 ns, hold +0.073 ns, as their bases.

``make final`` builds a part's base in a copy of the tree with the mend taken
back, checks it against ``eco/base.txt`` or ``eco/base_u20.txt``, and patches
it (``eco/README.rst``). Both bases matched their records on this machine.

Trial sign-off and gate-level runs
==================================

At commit 3aad09e, on the main build:

* eco-signoff-1, ``signoff run signoff/hodder_gtl_160.toml`` on release 1.3.1:
  30 passed, ``frozen`` (base layers, pins, ports, outline, Metal4 to
  TopMetal2 and their vias) and the no-cell-change goals included, with
  ``equiv`` and ``rtl`` proving the patched netlist against the mended RTL's
  synthesis and the mended RTL. Only ``record`` failed: the mended RTL's
  synthesis has 28,172 cells, where the record holds release 1.3's 27,331; the
  layout's cells are the base's. Setup +0.527 ns, hold +0.073 ns at fast,
  register skew 0.215 ns, mean insertion 1.886 ns, 40,939 placed cells: release
  1.3's figures.
* eco-signoff-2, the same on release 2.0.1: every check up to and including
  ``mutants`` passed; it was stopped in ``drc`` to free the cores for the
  release run.
* apb-net-1 and apb-net-2, ``make sim-apb-reset NETLIST=...`` on the patched
  netlists of both parts: passed.

Release runs
============

The release run signoff-16 took a clean checkout of commit de6bb73 into an
empty build folder and ran ``make signoff PART=u16 THREADS=8
SIGNOFF_ARGS=--record`` and ``make signoff PART=u20 THREADS=8
SIGNOFF_ARGS=--record`` side by side (70 and 80 minutes). Each built its part's
base in the copy of the tree, matched its base record (release 1.3's final DEF
0c4ac588e712b22079822866d887a145 and GDS 49e97de0043cd14de4168fdc47f32c5f,
release 2.0's 5c60f0853a6eca24a4c1ca65722ce365 and
723e5062f0b92850215bc2e60961f829), patched it, and signed it off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 2.0.1
   * - Verdict with ``--record``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Verdict with ``--release`` (signoff-16r, same layouts)
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Setup at slow, ``func``; ``shift``
     - +0.527 ns; +27.93 ns
     - +0.640 ns; +28.27 ns
   * - Hold at fast; at slow
     - +0.073 ns; +0.248 ns
     - +0.073 ns; +0.240 ns
   * - Register skew and mean insertion delay at slow
     - 0.215 ns and 1.886 ns
     - 0.198 ns and 1.985 ns
   * - Placed cells; cells added, removed, resized, moved; nets routed again
     - 40,939; 0, 0, 0, 0; 10
     - 46,308; 0, 0, 0, 0; 10
   * - Equivalence with the mended RTL's synthesis
     - 6,336 of 6,336 registers, 116 of 116 outputs
     - 7,093 of 7,093 registers, 116 of 116 outputs
   * - Mutants over all modules; in control logic
     - 86.7% (26 of 30); 90.0% (18 of 20)
     - 93.3% (28 of 30), 86.7% by the design's own bench; 90.0% (18 of 20)
   * - Standard-cell power at full load; idle; partial
     - 59.40 mW; 10.32%; 30.07%
     - 69.22 mW; 11.0%; 29.8%
   * - IR at 1.25 times full load, VDD and VSS; sign-off's drop at full load
     - 0.88% and 0.73%; 0.712%
     - 0.99% and 0.81%; 0.797%
   * - SRAM clock leads
     - 1.026 to 1.159 ns, 13 SRAMs
     - 0.922 to 1.058 ns, 15 SRAMs
   * - Spare gates used
     - 3 of 780 (module 29)
     - 3 of 936 (module 37)

Every figure of the layouts equals its base's release run (signoff-13 and
signoff-15). Sign-off's lock check had nothing to compare in the checkout,
which has no lock folder beside it, and is not applicable there; ``signoff
lock`` in the working tree passed. The checks' verdict lines are in
``excerpts/``. The record wrote the configurations' rows of ``signoff.csv``:
the mended RTL's synthesis counts 28,172 cells at 16 units where release 1.3's
had 27,331, and the hold and wire figures moved in their last digits. Every own
check of both parts passed (floorplan, gating 94.48% and 95.05%, scan shift,
reset, spares with the used ones allowed, leads, power, IR, and the gate
checker on all 12 bench runs). On the release checkout the gate checker's
proof caught both wrong designs, the full-length wrap run passed on the RTL
and on the patched netlist of each part (359 s at 16 units, 431 s at 20),
``make base-check-proof`` stopped on a wrong checksum, and the hand-off views
of each part passed their checks (seven views and the spare map each). At 20 units the register
decode's unit bench, the unit-count proof and the load report passed too.

.. image:: pictures/patch_nets_signoff-16_u16.png
   :width: 600
   :alt: The nets that the patch of release 1.3.1 routed, beside the APB slave, run signoff-16

The eight signal nets that the patch routed in release 1.3.1 (run signoff-16),
its two spare tie nets left out: Metal2 red, Metal3 green, Metal1 blue, cells
grey and spare modules magenta, module 29 at the lower left.

.. image:: pictures/patch_nets_signoff-16_u20.png
   :width: 600
   :alt: The nets that the patch of release 2.0.1 routed, run signoff-16

The same for release 2.0.1, at spare module 37.
