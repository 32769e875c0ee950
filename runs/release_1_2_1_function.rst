==================================
Release 1.2.1: the counter change
==================================

Release 1.2.1 changes one function at the request of the run control software.
``EVENT_COUNT`` wraps from ``0xFFFF`` to ``0x0000``, so that a decision rate is
the difference of two reads modulo 2^16. ``SHORT_COUNT``, ``DROP_COUNT`` and
``STRAY_COUNT`` keep saturating, and ``INFO`` reports version ``0x02``. The
specification and the interface changed first (commit a72ef18), then the model
and the cases (2c98965), the bench (3244456, 77bee2e, f1777f2), the make target
of the full-length run (b4d3a80), and last the RTL (c93342e). This record gives
the runs that checked the change on the RTL. Commit e7d65e1 adds one line to
the bench's output, and every run below used it.

These commits changed the tree in place. In the present form the tree keeps
release 1.2's sources, and the same changes stand as patches in
``eco/release_1_2_1`` that make applies to a copy of the tree
(``release_1_2_1_eco_form.rst``). The bench patch adds one more change, the
case folder from ``CASES_ROOT``, so that sign-off runs the copy's cases.

Bench expectations
==================

Only the expectations that the new function changes were changed. No check was
dropped or narrowed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Expectation
     - Before
     - After
     - Reason
   * - Version that the bench accepts from ``INFO`` before it picks its cases,
       in every run
     - ``0x01``
     - ``0x02``
     - the new version of the request
   * - ``INFO`` reads in the cases of readback, apb_reset, core_reset and
       test_reset (16 units)
     - ``0x0000_0110``
     - ``0x0000_0210``
     - the new version of the request
   * - Counter check of ``EVENT_COUNT``
     - the count, stopped at ``0xFFFF``
     - the count modulo 2^16
     - ``EVENT_COUNT`` wraps. The error counters are still checked as stopping
       at ``0xFFFF``.

New runs
========

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Run
     - What it checks
     - Where it runs
   * - core_reset, extended
     - Three rate polls (``EVENT_COUNT``, then ``CTRL``). A core reset in
       mid-traffic between the first two loses two decisions in flight, and
       ``CTRL.run`` must read 0 in the second poll, which reads a count of 0.
       After the run bit is set again, the third poll's difference must equal
       the five decisions seen since the second (review item R17).
     - the regular set, 0.67 s in sign-off's build (235 us simulated, 217
       before)
   * - regs_tb, ``+test=counters``
     - The unit bench of ``u_regs`` (``tb/regs_tb.sv``). It strobes all four
       counters in every cycle for five wraps (328,000 cycles). It reads
       ``EVENT_COUNT`` through the handshake in the cycle that ends at its wrap
       (``0xFFFF``), where the error counters stay at ``0xFFFF``, and in the
       cycle that starts at it (``0x0000``). It puts a core reset just after
       the wrap and checks ``CTRL.run``, ``INFO`` and every counter after it.
       Every read is compared with the count of strobes that the bench drove.
     - sign-off's coverage and mutants, as ``[[extra_bench]]``, 0.8 s
   * - event_wrap
     - The full-length run at the ports (``make sim-wrap``), described below.
     - outside the regular set

The regular set of design.json keeps its twelve runs. Their run times in
sign-off's build add up to 8.0 s in run func-2, and to 8.9 s in the same check
at commit c146253, so the figure moves with the machine's load more than with
the change.

Full-length run
===============

``+test=event_wrap`` takes the tables and sixteen short template events from
``tests/cases/uN/event_wrap.*``. The bench makes 65,664 events from them, one
every 32 cycles, and checks every decision against its template. It pauses for
20 polls. Every poll's ``EVENT_COUNT`` must equal the decisions modulo 2^16 and
its difference to the previous poll the decisions in between, and
``SHORT_COUNT`` must equal the decisions up to ``0xFFFF``. These lines are from
run wrap-1:

.. code-block:: text

   bench: rate poll 16 reads EVENT_COUNT fffe, 4094 decisions since the last poll
   bench: rate poll 17 reads EVENT_COUNT ffff, 1 decisions since the last poll
   bench: rate poll 18 reads EVENT_COUNT 0000, 1 decisions since the last poll
   bench: rate poll 19 reads EVENT_COUNT 0001, 1 decisions since the last poll
   bench: rate poll 20 reads EVENT_COUNT 0080, 127 decisions since the last poll
   bench: the full-length run ends in core cycle 2114597, 65664 decisions after its first poll
   BENCH PASS

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - Run
     - Design
     - Simulator
     - Run time
   * - wrap-1
     - RTL of commit e7d65e1 (``make sim-wrap``)
     - four-state simulator
     - 2 s (15.9 ms simulated, 2,114,597 cycles)
   * - wrap-1v
     - the same RTL (``make sim SIMULATOR=verilator TEST=event_wrap``)
     - Verilator
     - 30.2 s
   * - wrap-2
     - synthesized netlist of that RTL, 27,848 cells, with the kit's cell and
       SRAM models (``make sim-wrap NETLIST=build/synth/hodder_gtl.v``)
     - four-state simulator
     - 70 s
   * - signoff-10
     - the patched final netlist of release 1.2.1, 143,901 cells with fill,
       with the kit's cell and SRAM models (``make signoff`` runs ``make
       sim-wrap NETLIST=build/release_1_2_1/final/hodder_gtl.v``)
     - four-state simulator
     - 215 s

All four pass. The same run on the patched netlist in an earlier try of the
release run, on a machine since replaced, took 172 s.

Sign-off source checks
======================

Run func-1 (``signoff run signoff/hodder_gtl.toml --only design,bench --out
build/signoff/bench -j 4`` at commit 77bee2e, before the RTL change) checked
whether sign-off takes a bench whose instance is a submodule. The
configuration was accepted without a message. The bench check listed the same
16 items as before, the design's twelve runs and its instance, clock and reset
items, and did not run ``regs_tb`` at all. All twelve runs failed as they
should on the old RTL, for example with ``INFO reads 00000110: no cases for
this build``.
The coverage and mutant checks do build and run ``regs_tb``. Both note that at
a release only the design's own bench binds.

Runs func-2 (``--only design,bench``) and func-3 (``--only
design,bench,coverage,mutants --out build/signoff/func -j 4``) ran at commit
e7d65e1:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 49 s
   PASS  bench        16 of 16 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 159 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run func-3)
     - Result
     - Bar
   * - Lines
     - 100% (635 of 635)
     - 90%
   * - Branches
     - 100% (209 of 209)
     - 90%
   * - Mutants over all modules
     - 29 of 30 caught, one proved equivalent, one set aside
     - 26 of 30
   * - Mutants in control logic
     - 18 of 20 caught, two proved equivalent
     - 14 of 20

The survivors are those of release 1.1 (record of the closing run): the link
synchronizer stage that is never reset (13), the write enable that the
test-mode fix made redundant (90), and the lookup SRAM's read enable during its
own writes (94). No drawn mutant fell in the counters' new logic.

Hand-made mutants
=================

Each mutant is a copy of the RTL of commit c93342e under the build folder with
one change in ``rtl/regs.sv``. The bench set is the twelve runs of design.json
in the four-state simulator (``make sim-all``) and ``regs_tb``. ``regs_tb`` was
also run under Verilator, with the same verdicts.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Run
     - Change
     - Design's runs
     - ``regs_tb``
   * - mutant-1
     - ``EVENT_COUNT`` saturates again
     - all 12 pass
     - fails, as the reads after the first wrap give ``ffff`` for ``0008`` and
       ``0000``
   * - mutant-2
     - ``DROP_COUNT`` wraps
     - readback fails (its 65,540 dropped events)
     - fails, as ``DROP_COUNT`` reads ``001a`` after the wrap
   * - mutant-3
     - version ``0x01``
     - all 12 fail, ``INFO`` reads ``0x0110``
     - fails, as ``INFO`` reads ``0x0110``

Every mutant is caught by sign-off's bench set. Mutant-1 is caught by
``regs_tb`` alone. In the regular runs ``EVENT_COUNT`` never comes near the
wrap, and the full-length run also fails on it (``read 0010 gave 0000ffff,
expected 00000000`` in cycle 2,110,138).

Open points
===========

* At a release, sign-off judges coverage and mutants on the design's own bench
  alone, so ``regs_tb`` does not count there. A mutant like mutant-1 would then
  be caught only by the full-length run, which stands outside sign-off.
* The full-length run has not yet run on the routed netlist of the ECO.
