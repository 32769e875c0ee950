====
ECOs
====

This folder holds the metal-only ECOs made so far and the base records of the
parts' layouts.

Releases 1.3.1 and 2.0.1
========================

Releases 1.3.1 (16 units) and 2.0.1 (20 units) mend the APB slave: it answers
the held access only while its pin register shows an access phase, so that the
answer of an access that the master dropped at an APB reset never ends a later
access (interface, section *Protocol*). The RTL of this tree holds the mend.
Each release's layout is its base, the final layout of release 1.3 or 2.0, with
its metal and via layers patched. ``apb_answer`` is the patch.

.. list-table::
   :header-rows: 1

   * - File
     - What it holds
   * - ``apb_answer/rtl.patch``
     - the change request in ``rtl/apb_slave.sv``, alone, as a patch from the
       RTL of releases 1.3 and 2.0 to this tree's
   * - ``apb_answer/patch.tcl``
     - the metal-only patch of either base's final database: 14 pin moves of
       the base's own cells and of a spare NOR2, NAND2 and AND2 of the spare
       module beside the APB slave's gates (module 29 in release 1.3, 37 in
       release 2.0), and the 10 changed nets routed on Metal2 and Metal3
   * - ``base.txt``
     - release 1.3's base record: commit 4ec1a21, built with 8 threads
       (``THREADS=8``), and the MD5 checksums of its final DEF and GDS
   * - ``base_u20.txt``
     - release 2.0's base record, in the same form

With ``LAYOUT=release``, the default, ``make final`` builds a part's release
layout in three steps (``eco.mk``):

1. ``make base`` copies the tree into ``build/base_source`` (``build/u20/...``
   for ``PART=u20``), takes ``rtl.patch`` back there with ``patch -R`` and no
   fuzz, and builds the whole flow of the copy with ``LAYOUT=flow`` into
   ``build/base``. That is release 1.3's or 2.0's layout.
2. ``make base-check`` compares the base's final DEF and GDS with the part's
   record and stops on a mismatch, or with "no base is recorded" while the
   record is missing. A record holds for the thread count in it, so the base
   must be built with ``THREADS=8``.
3. ``patch.tcl`` runs on the checked base's final database and writes the
   release layout into ``build/final``; make writes its netlist and GDS as for
   any final stage.

``make signoff`` then signs off the release layout with its own checks, with
``[frozen]`` from the base's final DEF. ``make patch-masks`` compares the
release GDS with the base's, layer by layer. ``LAYOUT=flow`` builds this tree's
own flow from its RTL through every stage instead; that layout is not a
release.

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
