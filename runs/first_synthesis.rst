=================
First synthesis
=================

Run synth-1 synthesized the full-size RTL at ``NUM_UNITS`` = 16 (commit
51f539e, ``make synth``) against the functional constraints at the slow
corner, with registers kept for the sign-off RTL comparison and the 150
instantiated clock gates kept.

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Area (um2)
   * - Cells, all
     - 26,828
     - 1,444,822
   * - Cells without buffers
     - 25,145
     - 1,430,247
   * - Flip-flops
     - 6,011
     - 294,472
   * - Clock gates
     - 150
     - 4,627
   * - Macros
     - 13
     - 951,133
   * - Standard cells
     - 26,815
     - 493,688

Unit count
----------

A trial synthesis of the same RTL at the three accepted sizes gave these
counts (trial runs in the integration build, not kept):

.. list-table::
   :header-rows: 1

   * - ``NUM_UNITS``
     - Cells
     - Flip-flops
     - SRAMs
     - Flops behind clock gates
   * - 12
     - 24,345
     - 5,527
     - 11
     - 95.3%
   * - 16
     - 27,061
     - 6,011
     - 13
     - 95.7%
   * - 20
     - 30,337
     - 6,744
     - 15
     - 96.1%

The block stays at 16 units, because the plan is drawn for that size. The
specification (sections *Sizing*, *Outline* and *Power grid and taps*) sizes
the outline, the regions and the grid for 13 SRAMs, and 16 units give
16 x 32 = 512 condition evaluations per event. At 12 units there are 11 SRAMs and 384 evaluations per
event. At 20 units a fifth parameter SRAM per arm does not fit in the 1,040 um
arm.

The cell count does not favour 16 units. Scan, the clock tree and repair add
about 30% to the synthesized count (place-1 had 34,997 instances before the
tree), which gives about 31,600 placed cells at 12 units and about 35,200 at
16 units, so 12 units come nearer to the 30,000 placed cells of the plan.

.. figure-from: signoff-3

At 16 units the layout of run signoff-3 has 38,438 placed cells.

An earlier version of this record said that 16 units came nearest to the
30,000 placed cells of the plan. That was wrong by the record's own figures, as
the paragraphs above show. The record now gives the reason that decided the
size, the 13 SRAMs and the 512 evaluations per event that the outline and the
grid are drawn for.

Timing
------

The synthesis estimate meets 7.5 ns with 6 ps to spare, because synthesis
spends all spare time on area. The longest estimated path is the register
read-back multiplexer ``u_regs.read_source`` to ``u_regs.response_data``.
