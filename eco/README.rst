====
ECOs
====

This folder holds the record of the metal-only ECOs made so far and the base
record of the next one.

Release 1.3, the 160 MHz grade, is a new base on every layer with release
1.2.1's function in its RTL, so the tree builds and signs off release 1.3
alone. ``base.txt`` is the base of the next metal-only ECO. It was written from
release 1.3's release runs (signoff-12 and signoff-13, at commits abc0862 and
4ec1a21, which built the same final DEF and GDS) and holds their checksums and
the thread count that built them (``THREADS=8``). ``make
base-check`` compares the final DEF and GDS that make builds from the tree
with ``base.txt`` and stops on a mismatch, or with "no base is recorded" while
the record is missing, so that a patch lands on the released layout and on no
other. How to add an ECO is in the integration notes, section Metal-only
ECOs.

Release 1.2.1
=============

Release 1.2.1 made ``EVENT_COUNT`` wrap from ``0xFFFF`` to ``0x0000`` and
``INFO`` report version ``0x02`` by changing metal and via layers of release
1.2 only. ``release_1_2_1`` is its record. Its patches apply to the tree of
commit 79c67d3, which holds release 1.2, and there ``make signoff`` builds
release 1.2, checks it against the base record, patches it into release 1.2.1
and signs off both. No make target of the present tree reads them.

.. list-table::
   :header-rows: 1

   * - File
     - What it holds
   * - ``rtl.patch``
     - the change request in ``rtl/regs.sv``, alone
   * - ``model.patch``
     - the reference model and its case generator
   * - ``cases.patch``
     - the test cases that the patched generator writes
   * - ``bench.patch``
     - the testbench: version ``0x02``, ``EVENT_COUNT`` modulo 2^16, the
       full-length wrap run, and the case folder from ``CASES_ROOT``
   * - ``unit_bench.patch``
     - the register block's unit bench, ``tb/regs_tb.sv``
   * - ``patch.tcl``
     - the metal-only patch of release 1.2's final database: 34 pin moves of
       the base's own, spare and tie cells, and the 24 changed nets routed on
       Metal2 and Metal3
   * - ``base.txt``
     - release 1.2's base record: commit 0a46a35, built with 8 threads
       (``THREADS=8``), and the MD5 checksums of its final DEF and GDS

At commit 79c67d3 these make targets use them.

.. list-table::
   :header-rows: 1

   * - Command at 79c67d3
     - What it does
   * - ``make eco-source``
     - copies the tree into ``build/release_1_2_1/source`` and applies the
       five patches there with ``patch -p1`` and no fuzz
   * - ``make eco-patch``
     - the base and its check, the patch script on the base's final database,
       the patched GDS, and the copy's synthesis
   * - ``make eco-sim``
     - the copy's bench runs, unit bench and full-length wrap run
   * - ``make eco-signoff``
     - sign-off of the patched layout, then in the copy the project's own
       checks with the used spares allowed, ``make eco-sim``, and the
       full-length run on the patched netlist
   * - ``make eco-handoff``
     - the hand-off views of the patched layout, checked
   * - ``make eco-masks``
     - the masks in which the patched GDS differs from the base's

The release runs of 1.2.1 are signoff-10 (at commit d6330e6, in an earlier
form) and signoff-11 (at commit 79c67d3). The releases document gives both.
