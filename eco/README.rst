====
ECOs
====

Release 1.2 is the frozen base. Its RTL, bench, model and cases are the
tree's own, and ``make final`` builds its layout into ``build/``. ``make
base-check`` compares the final DEF and GDS with ``base.txt``, the checksums
recorded at release 1.2, and stops on a mismatch, since a patch must land on
the taped-out base and not on another layout. The base was recorded with 8
threads (``THREADS=8``).

Release 1.2.1
=============

Release 1.2.1 makes ``EVENT_COUNT`` wrap from ``0xFFFF`` to ``0x0000`` and
``INFO`` report version ``0x02`` by changing metal and via layers only. Its
folder holds:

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
     - the metal-only patch of the base's final database: 34 pin moves of
       the base's own, spare and tie cells, and the 24 changed nets routed on
       Metal2 and Metal3

``make eco-source`` copies the tree into ``build/release_1_2_1/source`` and
applies the five patches there with ``patch -p1`` and no fuzz, failing on any
hunk that does not apply exactly. It also writes
``build/release_1_2_1/design.json``, the copy's design description with its
paths from the project's root, which ``signoff/hodder_gtl_1_2_1.toml`` reads.
The bench in the copy takes its cases from the copy through ``CASES_ROOT``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-patch``
     - the base and its check, the patch script on the base's final database,
       the patched GDS, and the copy's synthesis
   * - ``make eco-sim``
     - the copy's twelve bench runs, unit bench and full-length wrap run
   * - ``make eco-signoff``
     - sign-off of the patched layout, then in the copy the project's own
       checks with the used spares allowed, ``make eco-sim``, and the
       full-length run on the patched netlist
   * - ``make eco-handoff``
     - the hand-off views of the patched layout, checked
   * - ``make eco-masks``
     - the masks in which the patched GDS differs from the base's

``make signoff`` runs the base's sign-off and then ``make eco-signoff``. How
to add the next ECO is in the integration notes, section Metal-only ECOs.
