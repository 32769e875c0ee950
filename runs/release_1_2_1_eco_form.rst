=====================================
Release 1.2.1 in the ECO form
=====================================

Release 1.2.1 first stood in the tree itself (commit d6330e6). The tree held
release 1.2.1's RTL, bench, model and cases, and make took release 1.2's base
from the repository's history with ``git archive`` and built it in a folder of
its own. A ``make final`` of that tree built a layout of release 1.2.1's RTL
that was never taped out. Commit 79c67d3 puts the repository into the ECO
form instead: the frozen design's sources stay in the tree, so that ``make
final`` rebuilds the base, and release 1.2.1 is a set of patches and a patch
script in ``eco/release_1_2_1``. No RTL function, flow setting or layout
changed. Both layouts have the checksums of run signoff-10.

Runs named here:

* eco-1: the base built by ``make final THREADS=8`` in the working tree with
  the frozen sources back, then ``make eco-patch THREADS=8``.
* eco-2: ``signoff run signoff/hodder_gtl_1_2_1.toml`` on eco-1's layouts, and
  the copy's own checks of the patched layout.
* ci-eco: ``.ci/run`` in a clean clone with an empty ``HOME``.
* signoff-11: the release run, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
  on a clean checkout of commit 79c67d3 with an empty build folder, then
  ``make eco-masks``, ``make handoff check-handoff`` and ``make eco-handoff``.
* signoff-11r: ``signoff run --release`` of both configurations on the
  layouts of signoff-11, in the same checkout.

What moved where
================

.. list-table::
   :header-rows: 1

   * - Part
     - At d6330e6
     - Now
   * - Release 1.2.1's change of ``rtl/regs.sv``
     - in the tree
     - ``eco/release_1_2_1/rtl.patch``; the tree has release 1.2's file
   * - Model and case generator
     - in the tree
     - ``eco/release_1_2_1/model.patch``
   * - Test cases (``core_reset``, ``apb_reset``, ``readback``,
       ``test_reset``, the new ``event_wrap``)
     - in the tree
     - ``eco/release_1_2_1/cases.patch``, whose header names its generator
   * - Testbench
     - in the tree
     - ``eco/release_1_2_1/bench.patch``, with one more change: the case
       folder comes from ``CASES_ROOT`` where it is defined
   * - Unit bench ``tb/regs_tb.sv``
     - in the tree
     - ``eco/release_1_2_1/unit_bench.patch``
   * - Patch script
     - ``flow/patch_1_2_1.tcl``
     - ``eco/release_1_2_1/patch.tcl``, which sources ``flow/setup.tcl`` by its
       own path; the pin moves and routing are unchanged
   * - Base
     - ``make eco-base``: ``git archive`` of 0a46a35 into ``build/base``
     - ``make final`` of the tree into ``build/``, then ``make base-check``
       against ``eco/base.txt``
   * - ``signoff/hodder_gtl.toml``
     - with the unit bench as an extra bench
     - as at release 1.2
   * - ``signoff/hodder_gtl_1_2_1.toml``
     - the tree's ``design.json``
     - ``build/release_1_2_1/design.json``, the copy's description with its
       paths from the project's root (``scripts/eco_design.py``), and goals of
       0 for ``cells_added``, ``cells_removed``, ``cells_resized`` and
       ``cells_moved``
   * - Own checks of the patched layout
     - from the tree, on its RTL and bench
     - in the copy, on release 1.2.1's RTL and bench, with their own build
       folder ``build/release_1_2_1/checks``
   * - ``make sim-unit``
     - none; sign-off alone ran the unit bench
     - in the tools' make include, run in the copy by ``make eco-sim``

``git diff 0a46a35 -- rtl tb model tests/cases`` is empty at 79c67d3, and
``signoff lock`` passes (56 of 56 locked files equal).

The patches are the diffs of d6330e6 against 0a46a35 for those files, each
with a short header that ``patch`` skips. The copy made by ``make
eco-source`` (eco-1) was compared file by file with d6330e6: ``rtl/``,
``model/``, ``tests/cases/`` and ``tb/regs_tb.sv`` are equal, and the bench
differs by the ``CASES_ROOT`` lines only. The copy's ``model/make_cases.py
--check`` passes, so the patched cases are what the patched generator writes.

How the copy is judged
======================

Sign-off runs every bench from the project's root, and the bench took its
cases from ``tests/cases``, which now holds release 1.2's. The bench patch
therefore reads the case folder from the define ``CASES_ROOT``, with
``tests/cases`` as before where it is not defined, and the copy's description
defines it as ``build/release_1_2_1/source/tests/cases``. The bench logs of
eco-2 show the copy's cases (``bench: 100 expected decisions from
build/release_1_2_1/source/tests/cases/u16/modes.decisions``) and version 2 in
all twelve runs. The flow and constraints in the description stay the tree's,
since the patched layout is the base's, so sign-off's ``sdc`` check finds the
constraints of its modes there.

Checks seen to fail
===================

* ``make base-check BASE_RECORD=FILE`` with a GDS checksum of zeros stopped
  with ``make: the base does not match release 1.2's checksums`` and exit 2.
* With ``rtl/regs.sv``'s version changed to ``8'h03``, ``make eco-source``
  stopped with ``1 out of 3 hunks FAILED`` and ``make:
  eco/release_1_2_1/rtl.patch does not apply to this tree``.
* ``tests/test_eco_design.py`` shows the description script failing on a
  missing bench file and on a folder outside the project.

A fault found on the way
========================

The first run of the copy's own checks in eco-2 used the ECO's build folder
as the copy's ``BUILD``. The patched layout's ``final/final.def`` was then the
copy's own final stage, and the power check, whose prerequisite is that DEF,
started the whole flow from the copy's RTL in ``build/release_1_2_1``. Global
routing stopped it with 4,226 tracks over the kept-back share, and it had
already overwritten ``build/release_1_2_1/place/place.def``, the base's placed
DEF that the spare check reads. The patched final layout was untouched
(checksum b0fdda1a40490e8ad69bba9573be12d2 after the stop). Commit 79c67d3
gives the copy's checks a build folder of their own,
``build/release_1_2_1/checks``. The placed DEF was copied again from the base,
and the checks then passed without starting the flow.

Release run
===========

The release run took a clean clone of commit 79c67d3 into an empty build
folder (a link to an empty folder) and ran these steps one after another with
8 threads. Times are wall-clock.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Verdict
     - Time
   * - signoff-11
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
     - exit 0
     - 67 min
   * - masks
     - ``make eco-masks THREADS=8``
     - exit 0, 4 of 33 layers changed
     - 2 min
   * - hand-off of the base
     - ``make handoff check-handoff THREADS=8``
     - every view passed its check
     - 28 s
   * - hand-off of 1.2.1
     - ``make eco-handoff THREADS=8``
     - every view passed its check
     - 27 s
   * - signoff-11r, base
     - ``signoff run signoff/hodder_gtl.toml --release -j 7``
     - SIGNOFF PASS, 30 passed
     - 11 min
   * - signoff-11r, 1.2.1
     - ``signoff run signoff/hodder_gtl_1_2_1.toml --release -j 7 -D
       build=build/release_1_2_1 -D base=build``
     - SIGNOFF PASS, 31 passed
     - 12 min

The two ``--release`` runs ran side by side. Within ``make signoff`` the base
flow ended after 2 min, the base's sign-off after 23 min more, its own checks
after 7 min more; the patch, its GDS and the copy's synthesis took 1 min, the
ECO's sign-off 25 min, and its own checks, the copy's runs and the full-length
run on the patched netlist 10 min.

The lines that decided it, from ``make signoff``::

    make: base final DEF 1a0a160bfc2a8ead2781691d0bce8673, GDS 7e9c7dc932243d96c6b7040f30633d30, built with THREADS=8
    make: the base matches release 1.2
    SIGNOFF PASS hodder_gtl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    gate checker: 12 passed, 0 failed
    make: metal-only patch of release_1_2_1
    make: applying eco/release_1_2_1/rtl.patch
    SIGNOFF PASS hodder_gtl_1_2_1: 30 passed; not applicable: rebuilt, levels, faults, record
    gating_coverage: PASS 94.83% of 6832 flops behind clock gates in 2 levels (level 1 13.3%, level 2 81.5%), target 92% in 2 levels
    check_spares: gates final: PASS 771 free and 9 used spare gates, used ones allowed
    power: idle           5.185      0.002     5.187          9.8%   15.0% pass
    power: partial       15.475      2.600    18.075         29.3%   55.0% pass
    ir: VDD           7.45      9.31    0.78%   2.00% pass
    ir: VSS           6.09      7.61    0.63%   2.00% pass
    12 passed, 0 failed
    make: event_wrap took 1 s, log /work/rel_eco/build/release_1_2_1/sim/event_wrap.log
    bench: regs_tb.log passed
    make: event_wrap_hodder_gtl took 217 s, log /work/rel_eco/build/release_1_2_1/checks/sim/event_wrap_hodder_gtl.log

and from the ``--release`` runs::

    SIGNOFF PASS hodder_gtl: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hodder_gtl_1_2_1: 31 passed; not applicable: rebuilt, levels, faults

The checksums of the run:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
     - Expected
   * - ``build/final/final.def`` (release 1.2, the base)
     - ``1a0a160bfc2a8ead2781691d0bce8673``
     - ``eco/base.txt``: equal
   * - ``build/final/hodder_gtl.gds``
     - ``7e9c7dc932243d96c6b7040f30633d30``
     - ``eco/base.txt``: equal
   * - ``build/release_1_2_1/final/final.def``
     - ``b0fdda1a40490e8ad69bba9573be12d2``
     - run signoff-10: equal
   * - ``build/release_1_2_1/final/hodder_gtl.gds``
     - ``0e6a01564d399d81657d32356f1fb93c``
     - run signoff-10: equal

``--record`` left ``runs/signoff.csv`` unchanged for both configurations, so
every recorded figure is the same as in runs signoff-9 and signoff-10, and
the record checks of signoff-11r passed with 20 of 20 items each.

Figures of release 1.2.1 from signoff-11, equal to run signoff-10's: setup
+0.633 ns at slow (+28.24 ns in ``shift``), hold +0.239 ns at slow and +0.071
ns at fast, ``core_clk`` register skew 0.241 ns and mean insertion delay 1.899
ns, clock slew 63 ps, port skew 0.077 ns, worst transition 0.7495 ns at
``spare_01_buf_0/A``, ``scan_en`` worst pin 0.692 ns at slow (``make
timing-record``), 40,442 placed cells, 52.77 mW of standard cells at full
load, idle 9.83% and partial 29.33%, IR drop 0.78% and 0.63% at 1.25 times
full load (own script) and 0.628% and 0.512% at full load (sign-off), SRAM
leads 0.986 to 1.121 ns, mutants 29 of 30 and 18 of 20 (survivors 13, 90 and
94 in both configurations and in both runs), Liberty arcs of the hand-off
within 21.3, 37.7 and 13.7 ps of sign-off at typical, slow and fast. The base's
figures are release 1.2's (setup +0.959 ns, the rest as above). The overview
picture ``pictures/overview_signoff-11.png`` was drawn by ``make overview
BUILD=build/release_1_2_1 RUN_NAME=signoff-11 OVERVIEW_WIDTH=600`` from the
patched final DEF.

CI
==

``.ci/run`` in a clean clone of commit 79c67d3 with an empty ``HOME`` (run
ci-eco) passed in 5 min 19 s: 106 tests, exit 0. Its sign-off lines were
``SIGNOFF PARTIAL hodder_gtl (not signed off): 4 passed`` for the base's lock,
design, bench, coverage and mutants, where the lock is not applicable outside
the project's own checkout, and ``SIGNOFF PARTIAL hodder_gtl_1_2_1 (not signed
off): 4 passed`` for the copy's design, bench, coverage and mutants. The
copy's mutants run in CI, since they add about a minute.

Not run
=======

The base's own equivalence job (``make equiv EQUIV_STAGE=final``) was not run
on the patched netlist; sign-off's ``equiv`` proved it equal to the copy's
synthesis with no undecided point, and ``rtl`` left 104 of 6,772 registers to
its random runs, as in run signoff-10. ``make nets-picture`` was not run again,
since the patched DEF is the one that run signoff-10 drew.

