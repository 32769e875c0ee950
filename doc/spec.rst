========================
Hodder-GTL specification
========================

Hodder-GTL is the trigger-condition processor of a Level-1 global trigger chip
in IHP SG13G2. Ten such chips share the trigger load, and each decides on one
event every 250 ns. The block receives the 24 candidate objects of an event,
runs a microcoded menu of up to 32 instructions on two clusters of condition
units, and folds the unit results into a 64-bit algorithm word that leaves with
the event number. It takes one event every 32 cycles of its 160 MHz core clock
(200 ns), which gives 16 units x 32 = 512 condition evaluations per event and
leaves 50 ns of each 250 ns slot in hand. This is release 1.3, the 160 MHz
grade. Releases 1.0 to 1.2.1 are the 133 MHz grade (7.5 ns, one event every
240 ns), and a figure measured on them names its run.

Everything that you see at the ports and registers, with every encoding, is in
the interface document. The design review table lists the faults found in this
plan and the runs that cover them.

.. figure-from: signoff-7

The block is implemented flat, as the single level ``hodder_gtl``. At 39,164
placed cells (run signoff-7, release 1.1; 1,778 of them tie cells, section
*Tie cells*) and 13 macros, a hardened partition would add views, budgets and a
flat-timing step and would save no run time.


Function
========

Data flow
---------

Candidates arrive two per cycle on the 64-bit object port, 12 words per event.
``u_obj_in`` frames the events, chooses a bank and counts errors. It writes the
words into ``u_object_rf``, a register file of two banks of 24 x 32 bits, so
that one event can be received while the previous one is evaluated.

Once an event is complete, ``u_seq`` issues one instruction per cycle from the
instruction SRAM (256 x 64 bits, eight menus of 32 steps). Each instruction
selects two operands per cluster through ``u_crossbar0`` and ``u_crossbar1``,
enables some of the cluster's units, and may fold. In each cluster
(``u_cluster0``, ``u_cluster1``) the pair-mass unit ``u_pair_mass`` forms
pT1 x pT2 x (cosh delta-eta - cos delta-phi) from two 256 x 16 lookup SRAMs, and
each condition unit ``u_unit`` compares the operands with thresholds that it
reads from the cluster's parameter SRAMs at the instruction's address. A unit
keeps a flag or a count. On a fold every unit delivers one result bit.

``u_reduce`` folds the unit results into eight algorithm bits per fold group
through a tree of 4-input nodes, ORs them into an accumulator, and drives the
completed word on the decision port. ``u_apb`` and ``u_regs`` hold the APB
slave, the clock-domain handshake, the configuration registers and the table
loader.

The sequencer follows the stall-less discipline of "A real-time visual
processing system using a general-purpose vision chip" (section 3.2). Every
stage has a fixed latency, every memory is read with uniform latency, and
nothing in the event pipeline waits on another unit. The only wait is at event
level, where the sequencer issues nothing until a complete event is in the
register file. The reduction tree follows the summation output unit of section
3.3 of that paper, a tree in the output stage followed by an accumulating
register.

Sizing
------

``NUM_UNITS`` sets the number of condition units. It is 16 as planned, and 12
or 20 are accepted once trial synthesis gives the area. Each cluster has
``NUM_UNITS/2`` units and ``NUM_UNITS/4`` parameter SRAMs, since each 64-bit
parameter word holds the 32-bit words of two units.

.. list-table::
   :header-rows: 1

   * - ``NUM_UNITS``
     - Units per cluster
     - Parameter SRAMs per cluster
     - SRAMs in all
     - Macro area (mm2)
     - Evaluations per event
     - Tree levels
   * - 12
     - 6
     - 3
     - 11
     - 0.765
     - 384
     - 2
   * - 16
     - 8
     - 4
     - 13
     - 0.951
     - 512
     - 2
   * - 20
     - 10
     - 5
     - 15
     - 1.137
     - 640
     - 3

The block is built at 16 units, the size for which the outline, the regions and
the grid are drawn (13 SRAMs, 512 evaluations per event). The plan put it at about
30,000 cells and 5,900 flip-flops as placed. The frozen RTL has more flip-flops,
because the mass compare moved to C9 and the table read-back is registered, and
scan, the clock trees, the port buffers and repair add cells after synthesis. The
measured size is as follows.

.. figure-from: signoff-7

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured, run signoff-3
     - Measured, run signoff-4 (release 1.0)
     - Measured, run signoff-7 (release 1.1)
   * - Cells after synthesis
     - not estimated
     - 27,807
     - 27,855
     - 27,855
   * - Flip-flops
     - about 5,900
     - 6,772
     - 6,772
     - 6,772
   * - Placed standard cells, without fill
     - about 30,000
     - 38,438
     - 45,769
     - 39,164
   * - Standard-cell area, routed, without fill (um2)
     - about 618,000
     - 726,878
     - 781,843
     - 737,911
   * - Macro area, 13 SRAMs (um2)
     - 951,133
     - 951,133
     - 951,133
     - 951,133

Cells added after synthesis, by kind
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/cell_breakdown.py`` (``make cell-breakdown``) counts the cells of the
final layout by the step that added them, against the synthesized netlist, and
fails on a cell that no rule explains. In run signoff-7, 2,165 of the 27,868
cells of the synthesized netlist were removed by repair (27,855 standard cells
and 13 SRAMs), 6,757 kept flip-flops became scan flops, and the flow added the
following; run signoff-4 (release 1.0) is beside it.

.. figure-from: signoff-7

.. list-table::
   :header-rows: 1

   * - Kind
     - Stage
     - Cells, signoff-4
     - Cells, signoff-7
   * - Clock tree: trunk, memory taps, their repeaters and delay cells of the
       tree stage
     - clock tree
     - 27
     - 21
   * - Clock tree: the tree builder's buffers and inverters
     - clock tree
     - 2,025
     - 2,072
   * - Clock tree: buffers on clock wires over 600 um
     - clock tree
     - 15
     - none (the pass is gone)
   * - Clock tree: delay cells on early leaves after routing
     - ECO
     - none
     - 33
   * - Port buffers
     - clock tree
     - 265
     - 266
   * - Repair of slew, load and fanout
     - placement, routing, ECO
     - 656, 414, 23
     - 4,441, 385, 6
   * - Single inverters in place of the placement's inverter trees
     - placement
     - none
     - 615
   * - Rebuffering of the timing-driven placement
     - placement
     - 7,097
     - 409 (on trees with a port, left as they are)
   * - Tie cells
     - placement
     - 6,746, one for each tied input
     - 1,778, shared within the bounds of *Tie cells*
   * - Setup repair: rebuffering and restructuring
     - clock tree
     - 2,251
     - 2,345
   * - Hold buffers
     - clock tree, routing, ECO
     - 142, 479, 646
     - 40, 299, 764
   * - Fill (not counted as placed cells)
     - routing, ECO
     - 102,769, 786
     - 103,930, 1,351

With the 25,690 synthesized standard cells kept, that makes the 39,164 placed
cells of run signoff-7. The release 1.1 goal of at most 36,000 is still missed,
because the buffers that the transition, load and fanout limits need and the
1,103 hold cells remain. By the count of run signoff-5 those buffers were about
6,200, of which 936 to 1,157 on ``scan_en``, whose 6,900 loads the fanout limit
of 8 splits. The run record of release 1.1 gives the attempts.

Data formats
------------

A candidate is 32 bits (``pt``, ``eta``, ``phi``, ``quality``, ``charge``). The
8-bit ``eta`` and ``phi`` fields index the 256-entry lookup tables directly. An
instruction is 64 bits. Its low-order bits hold the four operand selects, so
the instruction SRAM's low-order outputs can face the crossbars. A parameter
word is 32 bits and holds a mode and the thresholds that the mode needs. The
mass is 41 bits wide (12 + 12 + 17), and a 32-bit parameter word cannot hold a
threshold at that resolution, so a unit compares a 16-bit threshold with the
product bits that a 5-bit shift field selects. The exact encodings are in the
interface document.

Pipeline
--------

Stage C0 is the cycle in which the sequencer presents an instruction address.
Every instruction passes the same stages, one per cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Stage
     - Work
     - Instance
   * - C0
     - Instruction address ``{menu, step}`` to the instruction SRAM.
     - ``u_seq``
   * - C1
     - Instruction SRAM read, captured in the instruction register at the
       SRAM pins.
     - ``u_seq``
   * - C2
     - Operand select from the instruction register through the crossbar into
       the cluster's operand registers. Fixed at one cycle.
     - ``u_crossbar*``, ``u_cluster*``
   * - C3
     - Delta-eta and delta-phi to the lookup SRAM addresses, first half of the
       pT product.
     - ``u_pair_mass``
   * - C4
     - Lookup SRAM read (COSH and COS), captured at the pins.
     - ``u_pair_mass``
   * - C5
     - COSH minus COS, decoded into one-hot radix-4 digit selects that are
       all zero where the difference is negative (the clamp at 0), second half
       of the pT product.
     - ``u_pair_mass``
   * - C6, C7
     - pT product times the difference, two stages. The parameter SRAMs get
       the instruction's address in C6 and are read in C7.
     - ``u_pair_mass``, ``u_cluster*``
   * - C8
     - Each enabled unit tests the single-object and angular-window conditions,
       shifts the mass by its shift field and compares each byte of the
       shifted mass with the threshold. The byte compares, the saturation
       flag, the sense and the quality test of a mass condition are registered
       at the end of the stage.
     - ``u_unit``
   * - C9
     - The byte compares are joined into the mass result, then the flag or
       count is updated. The instruction at step 0
       starts the count from zero. On a fold the unit result is registered and
       the count clears.
     - ``u_unit``
   * - C10, C11
     - Reduction tree, two levels of 4-input nodes (three levels, C10 to C12,
       at 20 units).
     - ``u_reduce``
   * - C12
     - Accumulate into the algorithm word. The last instruction's word is
       taken by the output register at the end of this stage.
     - ``u_reduce``
   * - C13
     - Output register drives ``dec_*``.
     - ``u_reduce``

The operands wait for the mass in a clock-gated delay line from C3 to C8. Its
last stage is split into one copy for each channel of units, and that copy is
the repeater stage for the fan-out of 64 operand bits to the units. Each
instruction carries its valid bit, its fold group and its first-of-event and
last-of-event marks down the sequencer's own delay line to the accumulate
stage.

The framing logic works on the object pin register, so the first instruction's
C0 comes one cycle later than the nominal start that the next sections count
from. This is the one stage that the implementation adds to the event path at
12 and 16 units.

Event timing
------------

The source keeps a contract. Events open at least 32 cycles apart, and the 12
words of an event arrive within 14 cycles of its first word. An event closes at
its 12th word, at its third consecutive idle cycle, at the end of the 14th cycle
of its window, or at a new opening word, whichever comes first. The close rules
for short events make sure that a malformed event is closed within its own
window, so that it delays later events no more than a full event.

An event starts (its first instruction's C0) one cycle after it closes, or 32
cycles after the previous start if that is later. The interface document gives
this rule in cycles at the pins, with the acceptance and bank rules.

Latency
-------

Latency is counted from the cycle in which the event's last object word is on
the pins to the cycle in which ``dec_valid`` = 1. The limit is 52 cycles.

With no wait, a full event closes in the cycle of its last word L and starts at
S = L + 1. The last instruction (step 31) is presented at S + 31, and its C13,
in which ``dec_valid`` is high, is S + 31 + 13 = L + 45. In general a menu of M
instructions gives its decision at S + M + 12.

Inside the contract the wait for the previous event is at most 2 cycles. Let F
be an event's first word. Its close is at most F + 13, so S <= F + 14 when there
is no wait. If the previous event also started at most 14 cycles after its own
first word, then S' + 32 <= F' + 46 <= F + 14, so by induction every event
inside the contract starts at most 14 cycles after its first word. A full event
has its last word at L >= F + 11, so S <= L + 3, which is a wait of at most 2
cycles and a latency of at most 47.

This leaves 5 cycles of the 52. Closure may add at most five stages (E) to the
event path, so the latency with no wait must stay at or below 50. The object pin
register adds one stage, and the third tree level adds another at 20 units, so
E is 1 at 12 and 16 units and 2 at 20 units. The latency with no wait is then
46 cycles (47 at 20 units), and the worst inside the contract is 48 (49). The
bench at commit 3ec5d39 measures exactly these figures, which are also in the
`Figures`_ table.

Short events and events outside the contract are held to a wider bound of 84
cycles. An event n starts either by its own close or by the 32-cycle spacing.

* By its own close, S = c + 1, and the close comes at most 3 idle cycles after
  the last word, so the latency is at most 45 + 3 = 48.
* By the spacing, S = S' + 32. If the previous event started by its own close,
  then S' <= F + 1, because event n's opening word closes it at the latest, and
  S <= F + 33 <= L + 33. This gives 45 + 32 = 77.
* If the previous event was itself delayed by the spacing, S = S'' + 64, where
  S'' is the start of the event two before. Event n was accepted, so the bank
  of that event was free, which needs S'' + 33 < F. Then S < F + 31 and the
  latency is below 75.

The worst case is 77 + E cycles, which is 78 at 12 and 16 units, 79 at 20 units
and 82 with the five stages that closure may add. The bench checks these events
against 84. The bench at commit 3ec5d39 measures at most 67 cycles (68 at 20
units).

Bank reuse
----------

A bank is taken at the opening word and is busy until the operand select (C2)
of the event's last instruction. With the added input stage, an opening word on
the pins finds the bank free from S + M + 2, which is S + 34 for a
32-instruction menu. Inside the contract S <= F + 14, so the bank is free for an
opening word at most 48 cycles after the event's first word. Banks alternate,
and the next event in the same bank opens at least 64 cycles after F. The bank
is therefore free at least 16 cycles before it is needed, so no event inside the
contract is ever dropped. With shorter menus the bank frees earlier.

Throughput
----------

The sequencer starts one event per 32 cycles at most. With a 32-instruction
menu it issues in every cycle, so events arriving every 32 cycles are sustained
at exactly 32 cycles per event.

Reduction and accumulate
------------------------

A fold delivers every unit's result to the tree. For each of the eight
algorithm bits of the fold group, a configuration register holds a unit mask and
an operation (all masked results set, or any set). The mask width and the tree
depth follow ``NUM_UNITS``. The accumulator is loaded by the event's first
instruction and ORed by later folds, and the output register takes the word at
the last instruction. Because the marks travel with each instruction, the folds
of event n, which reach the accumulator up to S + 43, never meet the load of
event n + 1 at S + 32 + 12. The counts in the units are restarted by the
instruction at step 0 for the same reason.

Configuration path
------------------

Tables and configuration are accessed only while the block is stopped, which
means that the run bit is clear, both banks are free, the pipeline is empty and
no accepted event is being received. Any other table or configuration access,
reads included, ends with ``apb_pslverr`` and changes nothing. The pipeline
therefore never shares an SRAM port with the table loader and never stalls.

Each APB access crosses to the core domain by a four-phase level handshake.
The APB side holds the address, write data and direction in registers that are
not reset, raises ``req``, waits for ``ack`` through a two-flop synchronizer,
takes the response, and drops ``req``. It answers the access only in a cycle in
which its pin register shows the access phase. A master that drops the access at
an APB reset shows ``apb_psel`` = 0 at an edge before its next setup phase
(interface, section *Protocol*), so that next access reaches the pin register no
sooner than the edge after the APB side's reset has cleared the held access, and
the dropped access's answer can never end it. It raises ``req`` again only after it has
seen ``ack`` low. Its ``ack`` synchronizer resets to 1, so after an APB reset it
waits for a real ``ack`` low before it starts. The core side executes when the
synchronized ``req`` is 1, ``ack`` is 0 and its ``armed`` flag is 1. From
release 1.3 the core captures the held access in the cycle in which it takes the
synchronized ``req``, and decodes its address into flops behind a clock gate of
their own (``u_decode_gate``) before the access executes, so that the read
multiplexer selects from flops; the acknowledge and the cycle in which a read
samples a counter are as before, and the register block's unit bench checks
both.

The core reset reaches the APB side as the link state, through a catch flop that
the core's internal reset clears asynchronously and two more flops on
``apb_clk``. While the link is down or the APB side's own reset is asserted, the
APB side drops ``req`` and completes every access with ``apb_pslverr``. The APB
side passes its link state back to the core from a flop (``link_state``),
through a two-flop synchronizer that resets to up.

The core reset clears ``armed``. The core sets it again only after it has seen
the link go down, then up, and then ``req`` low. A short core reset can end
before the APB side has learned of it, and a request that the APB side raises
in that gap is answered with ``apb_pslverr`` once the link goes down. Waiting
for the link makes sure that the core never executes such a request, nor one
held over the reset. The link stays down for at least one ``apb_clk`` cycle,
which the core samples at least twice. With ``test_mode`` = 1 the core does not
wait for the link. A write that the core completed just before a core reset can
still end with ``apb_pslverr``, because the APB side sees the link go down
before it sees ``ack``.

The APB reset is not passed into the core. The core half returns to idle
through the handshake once ``req`` falls. The core captures the held access in
the cycle in which it takes ``req``, and the APB side loads a new access no
sooner than the second ``apb_clk`` edge after ``req`` falls. That is why a write
is either performed whole at its own address or not at all. The APB side also
answers an access phase that it neither holds nor has answered, such as one
that an APB reset cut off while the master kept it on the bus. That access ends
with ``apb_pslverr`` within two cycles, and it is answered once only.

The core-side table bus is registered in ``u_regs``. Each cluster and the
sequencer register the word that was read before it travels to the loader, and
drive 0 when they were not read, so the loader ORs the three words. A read
returns its word three cycles after the request. Parameter and lookup writes use
the SRAM bit mask, so an APB write of 32 or 16 bits changes only its own unit's
half or its own entry. A register access takes about 8 ``apb_clk`` cycles from
its setup phase and a table access about 10, within the bound of 16 that the
interface gives.

Counters
--------

``u_regs`` holds the four 16-bit counters of the interface. ``EVENT_COUNT``
counts ``dec_valid``, and the others count the framer's short, drop and stray
strobes. Each strobe is registered, and that register opens the counter's own
clock gate for the next edge, so a counter takes a strobe at the second
``core_clk`` edge after it and can count at every edge. From version ``0x02``
(releases 1.2.1 and 1.3) ``EVENT_COUNT`` adds one modulo 2^16 and wraps from
``0xFFFF`` to ``0x0000``, while the other three stop at ``0xFFFF``. In version
``0x01`` all four stop at ``0xFFFF``. The core's internal reset clears the
counters and ``CTRL.run`` together, just after one edge. A read of a counter
returns its value in the cycle in which the access executes, which is the cycle
before the acknowledge rises.

At most one decision leaves every 32 cycles, so ``EVENT_COUNT`` wraps no sooner
than 65,536 x 200 ns = 13.1 ms at 160 MHz (65,536 x 240 ns = 15.7 ms at
133 MHz). ``INFO`` reads version ``0x02`` in both grades, because the version names
the register behaviour and not the clock, so software can't tell the grades
apart and must poll for the faster one. The difference of two reads modulo 2^16
is therefore the number of decisions between them only when the reads are less
than one wrap apart and no core reset came between them. Software sees a core
reset because ``CTRL.run`` reads 0, and it reads ``CTRL`` in the same poll as
``EVENT_COUNT``, after it, so that a reset before the count read always shows.
The interface gives the rule for software and the behaviour of each version,
section *Counters and versions*.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Contents
   * - ``core_clk``
     - ``core_clk``
     - 6.25 ns (160 MHz)
     - everything except the APB half of the interface
   * - ``apb_clk``
     - ``apb_clk``
     - 20 ns (50 MHz), asynchronous to ``core_clk``
     - APB slave, its half of the handshake, the link state flops

The 133 MHz grade (releases 1.0 to 1.2.1) runs ``core_clk`` at 7.5 ns. The
rest of this section holds for both grades.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``core_clk`` 6.25 ns, ``apb_clk`` 20 ns
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - both clocks 40 ns (25 MHz), each chain within one clock

Resets
------

Each domain has its own active-low reset input (``core_rst_n``, ``apb_rst_n``),
and either can be applied while the other domain runs. Each reset is caught
asynchronously by a catch flop whose D input is 1 and whose clear is the reset
input. Its output passes through two more flops without a clear, and the second
of them drives the domain's internal reset (``core_reset_n``, ``apb_reset_n``)
on the asynchronous clear of every flop in the domain that has one. Because
that reset comes from a flop, it changes only just after a clock edge, and all
these flops enter and leave reset at the same edge. A reset pulse of any width
resets the domain for at least one cycle.

The first of the two flops gives an early reset one edge ahead of the internal
reset. It opens the first-level gates of the clusters, register-file banks,
sequencer, configuration registers and reduction stage while the reset acts, so
that the flops behind them see a clock edge in reset. It also clears the 82
decision registers (``dec_*``), which have no asynchronous reset. They load 0 at
the edge at which the rest of the core enters reset, so every ``dec_*`` output
changes only at a clock edge, and a decision is either sent whole or not at all.

The link state is built like a reset on ``apb_clk`` from the core's internal
reset, so a core reset of any width takes the link down for at least one
``apb_clk`` cycle. With ``test_mode`` = 1 the three chains are bypassed and the
reset inputs act directly.

The table gives the exact edges for a reset input that changes between two
rising edges e0 and e1 of its own domain's clock, away from the setup and hold
window of either. For a change inside that window the effect comes one edge
earlier or later. The constraints bound every path from ``core_rst_n`` by one
core period, 6.25 ns, and every path from ``apb_rst_n`` by one APB period,
20 ns, counted from the pin. The chip's path to the pin and the block's paths
share that bound (section *Release 1.3 budgets at 6.25 ns*).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Effect
   * - ``core_rst_n`` falls between e0 and e1
     - The catch flop clears at once.
   * - e1
     - The early reset asserts just after this edge. A decision loaded into
       the output registers at e1 still leaves and stays whole for its cycle.
   * - e2
     - The output registers load 0 and no decision is loaded, so every
       ``dec_*`` output falls to 0 together. Just after e2 the rest of the
       core is in reset, and object words sampled at e1 and e2 are lost with
       any open event.
   * - ``core_rst_n`` rises between e0 and e1
     - The catch flop is released.
   * - e1, e2, e3
     - Object words sampled at these edges are ignored and not counted. The
       pin register itself is in reset until e3.
   * - just after e3
     - ``core_reset_n`` rises.
   * - e4
     - The first object word that is accepted.

For ``apb_rst_n`` the same edges hold on ``apb_clk``. The APB side is in reset
from just after its e2 until just after its e3, and a setup phase in the cycle
that starts at e2 is the first one served after the release. The APB response
registers (``apb_pready``, ``apb_pslverr``, ``apb_prdata``) and the APB pin
registers are not reset, so the slave sees and refuses accesses while its
reset acts. For the link state the edges are those of ``apb_clk`` around the
change of the core's internal reset, so the link goes down just after the
second and comes up just after the third ``apb_clk`` edge after that change.
The core is therefore always out of reset before the link comes up. The core
sees the link one ``apb_clk`` edge later, through ``link_state`` and its own
synchronizer. The interface document gives the resulting outcome of every APB
access.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Signal
     - Direction
     - Scheme
   * - ``req``
     - APB to core
     - Two-flop synchronizer.
   * - ``ack``
     - core to APB
     - Two-flop synchronizer that resets to 1.
   * - Held address, data, direction
     - APB to core
     - Held stable from before ``req`` rises until the second ``apb_clk`` edge
       after ``req`` falls.
       Bounded by one core period.
   * - Read data
     - core to APB
     - Held in core registers from before ``ack`` rises until ``req`` falls.
       Bounded by one APB period.
   * - Link state
     - core reset to APB
     - Catch flop and two stages.
   * - ``link_state``
     - APB to core
     - Flop on ``apb_clk``, then a two-flop synchronizer that resets to up.
       Down for at least one APB period, so the core samples it at least
       twice.
   * - ``core_rst_n``, ``apb_rst_n``
     - input to own domain
     - Catch flop and two stages, bounded by one period of the domain.

Every crossing is bounded by a maximum delay of one destination period, which
is 6.25 ns into the core and 20 ns into the APB side. There is no multicycle or
false path inside a clock.


Clock gating
============

The block runs on one supply. At least 92% of its flip-flops sit behind clock
gates, in two levels. Every gate is the kit's ``sg13g2_slgcp_1`` behind the
``clock_gate`` wrapper, with its test enable on ``scan_en``, so every gate is
open while the chains shift.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Level
     - Gate
     - Opens for
   * - 1
     - Cluster 0, cluster 1
     - Instructions between C2 and C9 in an enabled cluster, and table
       accesses to that cluster.
   * - 1
     - Register-file bank 0, bank 1
     - Writes of an event into that bank.
   * - 1
     - Sequencer
     - An event waiting or being issued, and instruction table accesses.
   * - 1
     - Configuration registers
     - An APB access being executed, and counter updates.
   * - 1
     - Reduction stage
     - Fold results from C10 to the accumulator.
   * - 1
     - Table read-back register of each cluster and of the sequencer
     - A table read and the cycle after it, so that the word is on the bus
       for one cycle and 0 otherwise.
   * - 2
     - Each condition unit
     - Instructions that enable the unit or fold.
   * - 2
     - Each register-file word
     - Writes of that word and the clear of its written bit at an event's
       opening.
   * - 2
     - Each pipeline stage
     - Its valid bit.

Each first-level enable comes straight from a flip-flop placed next to its gate,
with no logic between them, because the gate sees an early clock and must meet
its enable setup at 160 MHz (the clock gate enables kept +1.2 ns at slow after
the clock tree of release 1.3's first trial). The enable is computed one cycle ahead from the
valid bits of the stage before. A disabled cluster never opens its gate or
selects its SRAMs.

One gate departs from this rule. Each cluster's operand registers sit behind a
gate of their own on the free-running clock, because the cluster gate opens a
cycle too late for the C2 capture. Its enable is the AND of the sequencer's
issue valid and the cluster's enable flop, so one gate level lies between the
flip-flops and the gate. Sign-off's gating check at the slow corner passes on
it, with 4.43 ns of setup slack on the enable (run signoff-7; 4.08 ns in run signoff-4).

From release 1.3 a second gate departs from it: the register block's decode
flops of the held address sit behind ``u_decode_gate``, whose enable is the
logic that takes an executing request, not a flop beside the gate. Sign-off's
gating check and timing pass on it (run signoff-13).

The decision output registers are not gated. They clear from the early reset at
the edge at which the core enters reset, and no enable flop could open a gate in
time for that edge. The flops that stay ungated are estimated as follows, out of
about 5,900.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
   * - Object pin registers
     - 82
   * - Decision output registers
     - 82
   * - APB pin registers and response registers
     - 85
   * - APB handshake control and link state
     - 12
   * - Synchronizer and reset-synchronizer stages
     - 15
   * - First-level enable flops
     - 7
   * - Framing state and event-level sequencer control
     - 60
   * - Total
     - 343

This gives about 94% behind gates, 2 points above the target. The coverage is
measured on the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flops
     - Ungated
     - Behind gates
   * - Run synth-1 (commit 51f539e)
     - 6,011
     - 261
     - 95.7%
   * - Synthesis of commit 3ec5d39, not yet in the run table
     - 6,772
     - 353
     - 94.8%

With no event, every gate is closed and no SRAM is selected, so idle power is
the ungated flops, the clock trunk up to the first-level gates and leakage. This
is estimated at about 5% of full-load standard-cell power, against the 15%
target. At partial load (one cluster, an eight-instruction menu, events every
32 cycles) the register-file writes stay as at full load, while the cluster,
sequencer and reduction run a quarter of the cycles. This is estimated at about
25% of full load, against the 55% target. Both ratios are measured on the
idle, partial and workload runs of the bench.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 14 28

   * - Memory
     - Kit macro
     - Count
     - Size (um)
     - Use
   * - Instruction
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - 784.48 x 118.78
     - 8 menus x 32 instructions
   * - Parameters
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4 per cluster
     - 784.48 x 118.78
     - 32 bits per unit per instruction address
   * - Lookup
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 2 per cluster
     - 236.80 x 118.78
     - COSH of delta-eta and COS of delta-phi

Every SRAM sits behind a wrapper (``sram_256x64``, ``sram_256x16``) that ties
the BIST inputs inactive and ``A_DLY`` high. All pins of these macros lie on one
long edge, with bit 0 of the data at the low-x end in R0, and the macros block
Metal1 to Metal4 over their whole area. Clock-to-output reaches 5.46 ns at the
slow corner in the 256 x 64 macro, so each output is registered directly at the
pins with no logic in front of the register.

An SRAM is selected (``A_MEN`` high) only for an access that the pipeline or the
loader needs:

* the instruction SRAM for each address that the sequencer presents, including
  the one or two presented after a last instruction and squashed,
* a parameter SRAM for an instruction that enables one of its two units or
  folds,
* both lookup SRAMs of a cluster for an instruction that enables any of its
  units,
* any SRAM for a table access addressed to it.

No SRAM is selected while idle, and none in a disabled cluster. Concurrent
assertions in the RTL check both, and check that the loader never overlaps the
pipeline.

From the macros' typical-corner Liberty, a read costs about 49.6 pJ in a
256 x 64 macro and 14.2 pJ in a 256 x 16 macro. At full load all thirteen are
read in every cycle, about 503 pJ per cycle, which is 80 mW at 160 MHz (67 mW at
133 MHz). This is an estimate, and it is the largest part of the full-load
current.


Test
====

Every flip-flop except synchronizer and reset-synchronizer stages is a scan
flop. The RTL uses ordinary flops with or without an asynchronous clear, and the
layout flow swaps them for scan flops after the floorplan. There are eight
chains in the ``core_clk`` domain, of equal length to within one flop, and one
chain in the ``apb_clk`` domain, on ``scan_in[8:0]`` and ``scan_out[8:0]``
(chains 0 to 7 on the core clock, chain 8 on the APB clock). The chains are
stitched by location after a first global placement. No chain ends on a
synchronizer, and ``scan_en`` gets a buffer tree.

Run place-1 (commit 51f539e) stitched core chains of 734 flops and of 733 flops
(seven chains), which shift in about 29 us at 25 MHz, and an APB chain of 133
flops. Commit 3ec5d39 adds about 760 flops, most of them the registered mass
compare in the units and the table read-back registers, so the chains of the
next placement are longer. In ``shift`` mode the reset synchronizers are
bypassed and every clock gate is open. The SRAMs are not in the chains. Their
BIST inputs are tied inactive, so the chip tests them through table loads and
read-back over APB.

Capture has no mode of its own. Its paths are the functional ones, timed at the
core period of 6.25 ns. In ``func`` the ports of chains 0 to 7 are budgeted at a
quarter of the core period and those of chain 8 at a quarter of the APB period
(section *Release 1.3 budgets at 6.25 ns*). ``scan_en`` is held to the data
transition limit of 0.625 ns (section *Transition limits*).


Floorplan
=========

Outline
-------

The outline is an L around the chip's link receiver bank, which fills the
northeast notch. Its size follows from the area at 50% utilization, taken as
cells and macros over the core. The plan estimated the area before synthesis,
and the routed layout of the frozen RTL measures it.

.. figure-from: signoff-3
.. list-table::
   :header-rows: 1

   * - Item
     - Planned (mm2)
     - Measured, run signoff-3 (mm2)
   * - Nine 256 x 64 macros, 784.48 x 118.78 um
     - 0.839
     - 0.839
   * - Four 256 x 16 macros, 236.80 x 118.78 um
     - 0.113
     - 0.113
   * - Standard cells after scan, the trees and repair, planned as about 5,900
       flops at 64 um2 and 24,000 other cells at 10 um2, measured as 38,438
       routed cells without fill
     - 0.618
     - 0.727
   * - Total
     - 1.569
     - 1.678
   * - Core at 50% utilization
     - 3.137
     - 3.356

An L made of a square of side a with a notch of side a/2 has an area of 3a2/4,
so the core needs a >= 2,045 um by the plan's estimate. The first cut is a
2,080 um square with a 1,040 x 1,040 um notch, 3.245 mm2, which gives 48.3%
utilization by that estimate. A 2,000 um square would give 3.00 mm2 and 52.3%,
above the target. The outline is set from the first synthesis as
(macros + cells) / 0.5 and frozen at RTL freeze. Run place-1 gave a side of
2,061 um from its placed area, so the first cut was kept.

The sign-off limits hold the outline to the L at 50% utilization of the routed
cells and macros, as the goal ``die_area_um2`` at most 4,760,000 um2. The cells
and macros of the frozen RTL's routed layout in run signoff-3
(726,878 + 951,133 um2) fill half of a 3.356 mm2 L core, whose square side is
2,115 um. The die adds the margins around the core, 56 um on each edge that
carries a supply bus (the south edge, the west leg's north edge and both notch
edges) and 10 um on the west and east edges. Its bounding box is then
(2,115 + 2 x 10) x (2,115 + 2 x 56) = 2,135 x 2,227 um, or 4.756 mm2, which the
goal rounds up to 4,760,000 um2.

.. figure-from: signoff-4

The present die keeps the first cut, a core of a 2,080 um square with a
1,040 um notch. Its bounding box is 2,100 x 2,192 um, or 4,603,200 um2 (runs
signoff-3 and signoff-4), which is 156,800 um2 (3.3%) under the goal.

.. figure-from: signoff-7

The rows of the present L cover 3,234,879 um2, and the routed cells and macros
use 52.2% of them without fill (737,911 + 951,133 um2; the project's own
utilization check, run signoff-7; 53.6% in run signoff-4), inside the check's
band of 45% to 55%. Sign-off reports 39.1%, because it divides by the core's
bounding rectangle of 4,323,987 um2 and not by the L.

Regions
-------

The L is cut into three squares of 1,040 um. Coordinates are in micrometres
from the southwest corner, and the notch's inner corner is at (1040, 1040).

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 40

   * - Region
     - Box
     - Macro area (mm2)
     - Contents
   * - Corner square (southwest)
     - x 0 to 1040, y 0 to 1040
     - 0.093
     - Register file and crossbars at its northeast corner, instruction SRAM
       and sequencer beside them, APB and configuration on the west side,
       reduction and output on the south edge near x = 1040.
   * - North arm
     - x 0 to 1040, y 1040 to 2080
     - 0.429
     - Cluster 0.
   * - East arm
     - x 1040 to 2080, y 0 to 1040
     - 0.429
     - Cluster 1.

Both cluster entrances touch the notch's inner corner, so the two operand buses
from the crossbars are short and of about equal length. This is what keeps the
fixed one-cycle operand select inside its budget in spite of the notch.

In each arm the operand registers, the pair-mass unit and the lookup SRAMs lie
nearest the corner. The parameter SRAMs follow in two facing pairs, with their
pins toward a channel of 148 um meant for the four units they feed and their
copy of the operand delay line. A column of 198 um beside the notch side of
each arm, which is free of macros, carries the delay line from the entrance to
the channels. The placer draws most of the units' logic toward the notch's
corner rather than into the channels, so the channels mainly carry the SRAMs'
wires. SRAMs are placed unrotated (R0, MX, MY or R180), never
turned by 90 degrees.

Macro placement
---------------

The floorplan script finds the macros by query, snaps them to the row grid and
checks their orientation. Positions are the lower-left corners in die
coordinates in the final layout of run route-2, which lie 0.42 um east of
what the script asks for after snapping to the row sites; the core starts at
(10, 56), and the
notch's inner corner is at (1050, 1096) in the core, (1106, 1152) on the die.

.. list-table::
   :header-rows: 1
   :widths: 26 28 16 30

   * - Macro
     - Lower left (um)
     - Orientation
     - Pins face
   * - Instruction SRAM
     - (226.02, 676.62)
     - R180
     - north, bit 0 at the east end next to the crossbars
   * - Cluster 0 lookup COSH, COS
     - (339.30, 1202.04), (616.26, 1202.04)
     - R0
     - south, toward the pair-mass unit
   * - Cluster 0 parameter SRAM 0
     - (68.58, 1334.34)
     - MX
     - north, channel A (units 0 to 3)
   * - Cluster 0 parameter SRAM 1
     - (68.58, 1598.94)
     - R0
     - south, channel A
   * - Cluster 0 parameter SRAM 2
     - (68.58, 1731.24)
     - MX
     - north, channel B (units 4 to 7)
   * - Cluster 0 parameter SRAM 3
     - (68.58, 1995.84)
     - R0
     - south, channel B
   * - Cluster 1 lookup COS, COSH
     - (1247.94, 869.40), (1524.90, 869.40)
     - R180
     - north, toward the pair-mass unit
   * - Cluster 1 parameter SRAM 0
     - (1247.94, 740.88)
     - MY
     - south, channel A (units 8 to 11)
   * - Cluster 1 parameter SRAM 1
     - (1247.94, 472.50)
     - R180
     - north, channel A
   * - Cluster 1 parameter SRAM 2
     - (1247.94, 343.98)
     - MY
     - south, channel B (units 12 to 15)
   * - Cluster 1 parameter SRAM 3
     - (1247.94, 75.60)
     - R180
     - north, channel B

The spacing follows from global routing (see the run record on global routing
congestion). Each unit channel between two facing parameter SRAMs is 148 um
high, and the SRAMs' backs, which carry no pins, stand 12 um apart, which
leaves each its 6 um halo. At the arms' far ends the SRAMs keep 58 um from the
core's edge, the widest gap that stays free of cells, so that a channel's wires
have a second way out; the first cut had 100 um channels, 40 um between backs
and 20 um at the far ends, and global routing at the kit's usual adjustment
overflowed at the channels' mouths and along those 20 um gaps. The logic band
nearest the corner is 106 um deep in each arm, and the free column beside the
notch is 198 um wide. At 20 units a fifth parameter SRAM per arm does not fit
in the 1,040 um arm.

Pins
----

Every signal pin is a 0.20 x 0.72 um shape on a routing track, with its long
side across the edge. The pins of an interface stand four tracks apart, which
is 1.92 um on Metal2 and 1.68 um on Metal3. Places are the pins' centres in die
coordinates, from south to north or from west to east, and every bus runs from
bit 0.

.. list-table::
   :header-rows: 1
   :widths: 32 7 19 10 32

   * - Pins, in order
     - Count
     - Edge
     - Layer
     - Place and pitch
   * - ``obj_valid``, ``obj_first``, ``obj_event[15:0]``,
       ``obj_data[31:0]``
     - 50
     - notch's west edge, x = 1106
     - Metal3
     - y 1171.80 to 1254.12, 1.68 um
   * - ``core_clk``, ``obj_data[63:32]``
     - 33
     - notch's south edge, y = 1152
     - Metal2
     - x 1126.08 to 1187.52, 1.92 um
   * - ``dec_valid``, ``dec_error``, ``dec_event[15:0]``,
       ``dec_word[63:0]``
     - 82
     - south edge, y = 0
     - Metal2
     - x 971.52 to 1127.04, 1.92 um
   * - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr[15:0]``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``core_rst_n``
     - 88
     - west edge, x = 0
     - Metal3
     - y 485.10 to 631.26, 1.68 um
   * - ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 20
     - west edge, x = 0
     - Metal3
     - y 632.94 to 664.86, 1.68 um

The object pins and ``core_clk`` start 20 um from the notch's inner corner, so
that they face the receiver bank. They stand 0.5 um inside the notch's edges,
because the router's checker takes a pin on a notch edge as a short with the
outside. The decision pins are centred on the corner square's east side
(x = 1050), beside the output registers, and the west pins on the middle of the
corner square's west edge (y = 576), beside the APB slave. Pins on the south and
west edges touch the die edge. Each place is rounded to the nearest track, which
gives the decision pins one step of 1.44 um and one of 2.40 um.

Each data input goes through a port buffer, and a hold delay cell where repair
needs one, to its pin register, which is placed next to the pins. Each output
leaves its register through a port buffer.


Power grid and taps
===================

Each rail (VDD, VSS) has five taps, where the chip's TopMetal2 straps cross the
outline. The block's supply pins are exactly these tap shapes, each a
20 x 20 um square on TopMetal1. At each place a VDD shape lies on the outer
supply bus and a VSS shape beside it on the inner bus, 10 um apart along the
edge. Places are in die coordinates, and the fractions are of the core's side
from its west edge.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Place
     - Centre of the pair
     - Shapes
   * - West leg's north edge
     - x = 270 (1/8) and x = 790 (3/8)
     - VDD from y 2170 to 2190, VSS from y 2146 to 2166
   * - South edge
     - x = 530 (1/4) and x = 1570 (3/4)
     - VDD from y 2 to 22, VSS from y 26 to 46
   * - Notch's inner corner, (1106, 1152)
     - on the corner
     - VDD from (1084, 1130) to (1104, 1150), VSS from (1060, 1106) to
       (1080, 1126), diagonally 4 um apart

The grid is drawn on three layers.

.. list-table::
   :header-rows: 1
   :widths: 14 36 12 38

   * - Layer
     - Shapes
     - Width
     - Pitch
   * - Metal1
     - Horizontal rails on the row edges, the cells' supply
     - 0.44 um
     - one row, 3.78 um
   * - Metal5
     - Horizontal straps over the rows, centred between two rails
     - 2 um
     - one VDD and one VSS strap every 75.6 um (20 rows), 37.8 um apart
   * - Metal5
     - Horizontal straps over each SRAM
     - 2 um
     - one VDD and one VSS strap every 24 um, 12 um apart, so five of each
       rail cross an SRAM
   * - Metal5
     - Vertical jumpers, one at each end of each VDD strap on TopMetal1
     - 12 um
     -
   * - TopMetal1
     - Vertical straps over the whole L
     - 6 um
     - one VDD and one VSS strap every 80 um, 40 um apart, the first VSS
       strap 20 um from the core's west edge
   * - TopMetal1
     - Buses along the south edge, the west leg's north edge and both notch
       edges, VDD outside and VSS inside
     - 20 um per rail
     - VDD 2 um inside the outline, then a gap of 4 um to VSS

The TopMetal1 straps connect down by via stacks to every Metal1 rail of their
own net that they cross. Metal1 rails run horizontally, and so does Metal5, so
Metal5 straps alone could not reach the rails. The Metal5 straps over the rows
join the TopMetal1 straps at each crossing and spread current east and west.
Those over the SRAMs cross the SRAMs' vertical Metal4 supply pins and join
TopMetal1 above them. A VSS strap runs on into the inner bus. A VDD strap
cannot cross that bus on its own layer, so it stops short of it, and a Metal5
jumper under the VSS bus carries it to the outer VDD bus, with TopVia1 cuts at
both ends. Signals are routed on Metal2 to Metal5, TopMetal1 carries only the
supply, and TopMetal2 belongs to the chip.

The static drop limit is 2% per rail at 1.25 times full-load power. Static drop
in a resistive grid is linear in the load current, so the drop at the
workload's own power must be at most 2% / 1.25 = 1.6%, which is 19.2 mV of the
1.20 V supply. This is the block's share of the chip's budget, measured from its
own taps.

At 133 MHz full load was estimated at about 120 mW (67 mW of SRAM reads and
about 50 mW of standard cells), so about 100 mA per rail, and each arm draws
about 34 mA. An arm is crossed by 13 straps of each rail, about 2.6 mA each. The
drop is estimated with each strap fed from one end only, with the load spread
evenly along it, which gives half of the current times the resistance.
TopMetal1 has 0.021 ohm per square.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Estimated drop (mV)
   * - TopMetal1 strap over an arm, 1,040 x 6 um (3.64 ohm), 2.6 mA
     - 4.7
   * - South bus from the tap at x = 1570, 520 x 20 um each way (0.55 ohm),
       17 mA
     - 4.6
   * - Via stacks, Metal5 and Metal1 rails
     - 1.0
   * - Worst point, east arm
     - 10.3
   * - Limit at full load
     - 19.2

The estimate leaves a margin of almost two times, which covers the error of
the power estimate. At 160 MHz the switching current, and with it the drop,
rises 1.2 times, which gives about 12.4 mV against the same limit.

.. figure-from: signoff-7

On the routed layout of run signoff-7 (release 1.1, at 133 MHz), sign-off
measured a drop of 7.27 mV (0.61%) on VDD and 5.93 mV (0.49%) on VSS at the
workload's 117.3 mW (7.50 and 6.11 mV at 119.2 mW in run signoff-4). The worst
point on VSS lies in the west leg near the corner square, as in run signoff-4,
and that on VDD at the west edge of the north arm. The grid was drawn by the
same script as now. These figures rest on the SRAMs' typical-corner Liberty and
are estimates.


Clock tree
==========

``core_clk`` enters at the notch's inner corner, the centre of the L. The trunk
branches there, in three taps beside the root, to the corner square and to the
two clusters. Each branch's tree starts at the corner and is balanced on its
own. The tree builder builds the register trees from buffers and inverters of at
most eight times the smallest drive. These trees drive long upper nets from the
corner, and with the largest cells the clock network drew 2.8 mW more (trials F4
and P4). The branches are evened by delay cells ahead of their taps, and leaf
nets that end well before the rest get a delay cell. The targets at the slow
corner are a register clock skew of at most 0.25 ns and a mean insertion delay
of at most 2.0 ns, as sign-off reports them. The ECO stage keeps the routed tree
to the skew target, and a clock driver that it resizes is kept only within it.
The object pin registers hang from the top of the tree, which keeps their clock
latency and so the hold fix on the 82 object inputs small. ``apb_clk`` has its
own small tree on the west side.

Every SRAM is clocked about 0.9 ns before the registers that drive and capture
it. The SRAM clock pins hang on memory taps at the corner, with that much less
insertion delay than the registers, within a window of 0.85 to 1.2 ns at the
slow corner, which holds at 6.25 ns. The lower end comes from hold. A 256 x 64
macro needs up to 1.05 ns of hold on ``A_DIN`` and ``A_BM`` at the slow corner,
plus 0.05 ns of uncertainty, while a register at the pins changes its output
about 0.27 ns after its edge, so the lead must be at least 0.83 ns. Without the
lead about 2,800 delay cells would be needed on the SRAM inputs. The upper end
keeps 3.44 ns for the write path after the SRAM's setup, and the read path,
which gains what the lead takes from the write path, keeps at least 0.76 ns of
wire at the lower end. Without the lead the read path's 5.46 ns of
clock-to-output would leave no room for the setup margin. Section *Release 1.3
budgets at 6.25 ns* derives both ends.

The memory taps' trees are built after the register trees, in a build of their
own from buffers and inverters of every size, so that the SRAMs at the far ends
of the arms can still be clocked that early. The tree builder aims them at a
clock transition of 0.18 ns, 60% of the 0.30 ns limit, because a memory tree
aimed at the limit came out of routing at 0.44 ns (trial P8). It leaves each
memory tap's own net as it is, and that net runs from the corner to the first
buffers of the far trees. Every load of that net more than 450 um from its tap
therefore gets a trunk buffer halfway to it (six in run signoff-7). Where an
SRAM would still lead its capture registers by less than 0.87 ns, 0.02 ns above
the window's lower end, every branch tap gets a delay cell. This makes all the
registers later alike and keeps their skew. An SRAM that leads by more than
about 1.03 ns is taken back towards 0.95 ns by delay cells ahead of its memory
tap or at its clock pin.


Timing budget
=============

All figures are at the slow corner (1.08 V, 125 C) with 5% OCV. Setup has 0.2 ns
of uncertainty and hold 50 ps.

Release 1.3 budgets at 6.25 ns
------------------------------

Release 1.3 runs ``core_clk`` at 6.25 ns. The corners, the OCV and both
uncertainties stay as they were, and so do the port budgets in nanoseconds,
because the wires outside the block set them and not the period. The budgets
that the project took as a share of the period, and those that follow from the
period, are derived again here. A slack quoted at 7.5 ns comes from the run
named beside it, and the same layout has 1.25 ns less on every ``core_clk``
path at 6.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Path
     - Budget at 6.25 ns, and its reason
   * - Register to register
     - 6.25 ns less 0.2 ns of uncertainty, about 0.1 ns of setup and up to
       0.2 ns of OCV on the launch and capture clocks below their common point
       (5% of each at the 2.0 ns insertion target) leaves about 5.8 ns for
       clock-to-output, logic and wire. The setup margin of +0.31 ns (section
       `Targets of release 1.3`_) brings that to about 5.4 ns. A path with
       less than 1.25 + 0.31 = 1.56 ns of slack at 7.5 ns must be made
       shorter. Release 1.2 had +0.96 ns at 7.5 ns (run signoff-9), so its
       layout would miss 6.25 ns by about 0.3 ns and the margin by about
       0.6 ns.
   * - Operand select (C2)
     - The plan's path (clock-to-output 0.4 ns, select decode and fan-out
       1.0 ns, 24:1 AND-OR 1.2 ns, wire to the far operand register 1.0 ns,
       setup 0.1 ns) takes 3.9 ns after derate, which leaves about 2.2 ns
       after the uncertainty and about 1.9 ns beyond the margin. It stays one
       cycle.
   * - SRAM read to capture register
     - The 256 x 64 macro's clock-to-output reaches 5.46 ns at the slow corner,
       5.73 ns with the 5% derate. With the SRAM clock 0.85 ns early, the lower
       end of the lead window, 6.25 + 0.85 - 5.73 - 0.1 setup -
       0.2 uncertainty - 0.31 margin leaves about 0.76 ns for the wire to the
       capture register at the pins (1.11 ns at a lead of 1.2 ns). Without the
       lead only 0.22 ns would remain before the margin, which could not be
       met.
   * - Register to SRAM input, setup
     - The SRAM's edge comes up to 1.2 ns early and its inputs need up to
       1.1 ns of setup, so 6.25 - 1.2 - 1.1 - 0.2 uncertainty - 0.31 margin
       leaves 3.44 ns for clock-to-output, logic and wire (3.79 ns at a lead of
       0.85 ns).
   * - Register to SRAM input, hold
     - Up to 1.05 ns of hold on ``A_DIN`` and ``A_BM`` at the slow corner,
       1.10 ns with the uncertainty, against about 0.27 ns from a register at
       the pins, so the lead must be at least 0.83 ns. The period does not
       enter.
   * - SRAM clock lead
     - 0.85 to 1.2 ns at the slow corner, as in the 133 MHz grade. The lower
       end is the hold bound with 0.02 ns in hand. At the upper end the write
       path keeps 3.44 ns, and at the lower end the read path keeps 0.76 ns of
       wire. The clock-tree stage aims at 0.95 ns on estimated wires; routing
       moved the leads by up to 0.28 ns at release 1.3, so the ECO stage gives
       an SRAM whose lead is over 1.16 ns on the routed parasitics a delay cell
       ahead of its clock pin. The project's lead check holds the final layout
       to this window.
   * - First-level gate enable
     - Flop next to the gate with no logic. The gate's clock is about 0.5 ns
       early, which leaves about 4.7 ns.
   * - Core reset assertion and release
     - From the second reset flop to every core flop's clear, and from the
       early reset flop to the gate enables and the decision registers, each
       within one period, about 5.8 ns for the reset buffer trees.
   * - Object input
     - 2.7 ns outside, unchanged, so 6.25 - 2.7 - 0.2 = 3.35 ns for the pin
       wire, the port buffer and the setup of the pin register, counted from
       the mean clock arrival. Run signoff-7 (release 1.1) had +2.69 ns at
       7.5 ns, so about +1.4 ns for that layout at 6.25 ns.
   * - Decision output
     - 3.8 ns outside, unchanged, so 2.25 ns for the output register's
       clock-to-output, its port buffer and the pin wire, counted from the mean
       clock arrival. Run signoff-7 had +2.36 ns at 7.5 ns, so about +1.1 ns
       at 6.25 ns.
   * - APB input and output
     - 9 ns outside each way at 20 ns, unchanged.
   * - Scan ports in ``func``
     - Chains 0 to 7 at a quarter of the core period, 1.5625 ns each way
       (1.875 ns at 7.5 ns), and chain 8 at a quarter of the APB period, 5 ns.
       These ports carry no function in ``func`` and are constrained there so
       that no port is left unconstrained. A quarter of the period keeps the
       wire between the pin and the chain's end flop short without binding the
       layout.

The resets, the crossings and the ECO stage's targets follow from the period
too.

* Core reset. Every path from ``core_rst_n`` is bounded by one core period,
  6.25 ns from the pin, also where it enters the APB side, and its hold check is
  dropped. The edges of section `Resets`_ hold only while the chip's path to
  the pin and the block's paths together stay within one period, because a
  later arrival is caught one edge later and moves every edge of the table by
  a cycle. Inside the block the paths took 2.56 ns at the slow corner in run
  signoff-7 (release 1.1, at 7.5 ns), which would leave the chip 6.25 - 2.56 =
  3.69 ns instead of 4.94 ns; release 1.3's own layout takes 2.64 ns and leaves
  3.61 ns (run signoff-12). This is an interface change of the 160 MHz
  grade. The integration notes state it, with the share that release 1.3's
  own layout leaves, and the hand-off SDC carries the bound, which the hand-off
  check compares with the constraints. ``apb_rst_n`` stays bounded by one APB
  period, 20 ns.
* Crossings. The request, the held access and the link state into the core are
  bounded by one core period, 6.25 ns, and the acknowledge, the read data and
  the link into the APB side by one APB period, 20 ns. The held access is
  launched before ``req`` and both arrive within one core period, so the access
  has settled before the core acts on ``req``, which reaches it through two
  synchronizer flops. The read data is held in the same way for the APB side.
* ECO stage. The flow's own extraction lay within 0.02 ns of sign-off's
  (section `Hold target`_), so the ECO stage aims at a setup slack of
  0.31 + 0.02 = 0.33 ns at the slow corner, and at the hold target of 0.05 ns
  beyond the hold uncertainty at the slow and the fast corner.
* Transitions. The data and static limit is a tenth of the period, 0.625 ns,
  and the clock limit stays 0.30 ns (section `Transition limits`_).
* Clock tree. OCV takes 5% of the launch and capture clock paths below their
  common point, so a smaller insertion delay buys slack directly. A register
  skew of at most 0.25 ns and a mean insertion delay of at most 2.0 ns stay the
  targets.

The 133 MHz grade at 7.5 ns
---------------------------

Releases 1.0 to 1.2.1 were budgeted at 7.5 ns as follows. The derivations
above start from these figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - SRAM read to capture register
     - Launch 0.9 ns early, 5.2 ns clock-to-output plus 5% derate, 0.1 ns
       setup. About 2.6 ns remains for the wire to a register at the pins
       (1.7 ns without the early clock).
   * - Register to SRAM input, setup
     - The SRAM edge is at 6.6 ns and needs up to 1.0 ns of setup, so data must
       arrive within about 5.4 ns.
   * - Register to SRAM input, hold
     - 1.10 ns needed after the SRAM edge, 0.9 + 0.27 = 1.17 ns given. Hold
       repair covers the remainder after derate, and the run record counts the
       buffers.
   * - Operand select (C2)
     - Clock-to-output 0.4 ns, select decode and fan-out 1.0 ns, 24:1 AND-OR
       1.2 ns, wire to the far operand register 1.0 ns, setup 0.1 ns. About
       3.4 ns margin after derate and uncertainty.
   * - First-level gate enable
     - Flop next to the gate with no logic. The gate's clock is about 0.5 ns
       early, which leaves about 6 ns.
   * - Object input
     - 2.7 ns outside, so 4.6 ns for the pin wire and setup of a register at the
       pins. The capture latency near the top of the tree needs about 0.4 ns of
       hold delay per input.
   * - Decision output
     - Register at the pins, 3.8 ns outside, so 3.5 ns for the clock latency
       (about 1.2 ns), clock-to-output and the pin wire, with about 1.4 ns to
       spare.
   * - Core reset to ``dec_*``
     - The decision registers clear synchronously from the early reset flop,
       an ordinary path of one period. The outputs then change at a clock
       edge and fit the decision output budget above.
   * - Core reset assertion and release
     - From the second reset flop to every core flop's clear, and from the
       early reset flop to the gate enables and the decision registers, each
       within one period, about 7 ns for the reset buffer trees.
   * - APB input and output
     - 9 ns outside each way, so 10.8 ns inside at 20 ns.
   * - Clock-domain crossings
     - Maximum delay of one destination period (7.5 ns into the core, 20 ns into
       the APB side).

The pair-mass product is the longest logic inside a cluster and is split over
C5 to C7 for that reason. The mass shift and the threshold compare of a unit
are split over C8 and C9, because together they missed C8 by 0.59 ns in the
far channel of cluster 0 in run place-1.

Transition limits
-----------------

The cells' Liberty allows 2.507 ns of transition on every input, the last point
of their delay and constraint tables. Nothing but that bound held the nets up to
run signoff-3, where about 1,700 data nets, most of the reset nets behind their
buffers and one ``scan_en`` branch (2.45 ns at a clock gate's test pin, run
route-1) lay above 0.75 ns at the slow corner. The block sets its own limits,
at every corner and in both modes, with ``set_max_transition`` in each mode's
constraints:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Nets
     - Limit
     - Derivation
   * - Data
     - 0.625 ns
     - A tenth of the 6.25 ns core period (0.75 ns in the 133 MHz grade). It
       keeps every input at or below the delay tables' point of 0.64 ns, where
       the delays are interpolated between measured points well inside the
       tables, and it bounds the short-circuit current and the noise a slow
       edge picks up on a long wire. Release 1.2.1 met 0.75 ns but would miss
       this limit, since its worst ``scan_en`` pin reached 0.692 ns and the
       patch's spare buffer input 0.7495 ns at the slow corner (run
       signoff-11). The flow must therefore repair the ``scan_en`` tree and
       the long data nets to 0.625 ns.
   * - Static: ``scan_en``, ``test_mode`` and the reset nets behind their
       synchronizers
     - 0.625 ns
     - The same as data. The reset nets are timed as data by the recovery
       and removal checks within one core period; ``scan_en`` switches at
       the core rate between shift and an at-speed capture, and
       ``test_mode`` reaches the synchronizer bypasses that carry the
       resets in test. Each is built as a buffer tree by repair with its case
       analysis lifted, since repair leaves a constant net alone. The reset
       pins of flops without a reset are tied high; a tie cell shared without
       bounds drove up to 1.7 ns into them at the slow corner (run route-1),
       so ties are shared within the bounds of Tie cells below.
   * - Clock
     - 0.30 ns
     - Sign-off holds the registers' clock pins to 150 ps at the typical
       corner, and a transition at the slow corner is 1.6 to 2 times the
       typical one in these cells, so every pin of the clock network is held
       to 0.30 ns at every corner, twice the typical bar. The registers' clock
       pins in the tree of run signoff-3 reached 0.16 ns at the slow corner.
       The memory clock taps stand at the corner. Their trees are aimed at
       0.18 ns, 60% of the limit, and each tap's own net is buffered towards
       its far loads (section *Clock tree*).

Sign-off's electrical check holds every net to these limits at every corner,
and its configuration names the data limit as ``max_slew_ns``, so that the
constraints must keep it (0.625 ns in ``signoff/hodder_gtl_160.toml``). The
flow repairs to them with a 15% margin after global routing and with 5% in the
ECO stage, which times the extracted routes.

Tie cells
---------

Constant inputs (the reset pins of flops without a reset, the SRAMs' test and
delay pins, a synchronizer's constant data) take their value from tie cells,
shared as follows.

* Drive. The tie cells' Liberty views give their outputs no timing arc and no
  capacitance limit, so the timer, and sign-off's with it, takes a tie as an
  ideal source: the wire alone sets the transition at the tied inputs. The
  libraries' default fanout limit of 8 applies to the tie's output like any
  other, so a tie serves at most **8 inputs**.
* Transition. Take 8 inputs, each at most *d* from the tie (Manhattan), as the
  worst case a net of at most 8*d* of wire on Metal2, the layer of highest
  resistance (2.54 ohm/um in the kit's wire values, 0.17 fF/um, 12% more at
  the slow corner), with 8 reset pins of 4.8 fF at its end. Its Elmore delay,
  the product of all its resistance and capacitance, bounds the delay to every
  input, and 2.2 times it bounds the transition. For *d* = 60 um the net is at
  most 480 um, 1.22 kohm and 91 + 39 = 130 fF, so the transition stays under
  0.35 ns, 56% of the 0.625 ns limit and under half of the 133 MHz grade's
  0.75 ns. The bound is **60 um** from the tie to each input.
* Placement. After placement the flow groups the tied inputs along strips of
  rows, at most 8 to a group, spanning at most 24 um along the strip and 16 um
  across it, and keeps one tie at each group's centre, so that legalizing may
  move it by 10 um within the bound. The shared nets are kept from repair,
  whose own rule would give every tied SRAM input a tie of its own. After the
  clock-tree stage's repair and legalizing, a tie whose pin lies more than
  55 um from an input's pin is moved to the middle of its inputs, since at
  release 1.3 one flop moved so far that its tie net reached 76 um. The
  floorplan check (``scripts/check_floorplan.py``) holds every tie net of the
  placed and the final layout to both bounds, pin to pin.

Spare cells
-----------

The layout carries spare cells, so that a fix found after tapeout needs only
new metal and via masks. They stand in modules of a fixed mix, spread over the
rows and denser where the control logic sits, and nothing in the flow uses,
moves or resizes them until a metal-only ECO connects them (see the
integration notes, section Metal-only ECOs). Release 1.3 keeps the plan of
release 1.2 below: 60 modules, and every register within 200 um of one.

Each module holds the following cells, in two abutting rows about 35 um wide.

.. list-table::
   :header-rows: 1

   * - Cells
     - Cell
     - For
   * - 2
     - ``sg13g2_nand2_1``
     - any two-input function with the inverters, and a new term of an enable
   * - 2
     - ``sg13g2_nor2_1``
     - the same in the other polarity
   * - 2
     - ``sg13g2_inv_1``
     - an inverted condition
   * - 1 each
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - a term added to or masked out of a condition, without a change of
       polarity
   * - 1
     - ``sg13g2_xnor2_1``
     - a compare bit, or a condition inverted by another signal
   * - 1
     - ``sg13g2_mux2_1``
     - a changed select or constant
   * - 1 each
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - a priority or hold term of a next-state or enable equation
   * - 1
     - ``sg13g2_buf_4``
     - a long or heavily loaded new connection, or a hold fix
   * - 1
     - ``sg13g2_sdfrbpq_1``
     - a state bit, with scan and asynchronous reset like the design's flops
   * - 1
     - ``sg13g2_slgcp_1``
     - the spare flop's own clock gate

A control-logic fix usually changes one condition or next-state equation: an
inverted or added term, a changed constant or select, and at most one new
state bit. One module covers such a fix with a few gates to spare, and a fix
that spans units takes the modules nearest each of them. The count is 2% of
the placed logic cells: 60 modules of 13 logic gates are 780 gates against
the 39,164 placed cells of release 1.1. With their flops, clock gates and 5
ties each, the modules add 1,200 cells.

* Distance. The rows cover 3.34 mm2 (the core less its macros and their
  halos). Spread evenly, N modules leave every point within
  sqrt(3.34 mm2 / 2N) of one, Manhattan, which is 167 um for 60 modules. Every
  register must lie within **200 um** of the centre of a module, measured on
  the placed layout. The margin allows for the macros and channels and for
  the modules kept among the control logic. 200 um of Metal2 or Metal3 add
  about 34 fF, so a spare joined to the logic beside any register drives its
  new wire in under 0.15 ns at the slow corner.
* Density. 17 of the 60 modules are placed first among the registers of the
  control logic: 4 in ``u_regs``, 3 each in ``u_seq``, ``u_reduce`` and
  ``u_obj_in``, and 2 in each cluster's control (its valid, start, enable,
  mask, address and table-read registers). The other 43 cover the rest: each
  is seeded at the register farthest from every module so far, and every
  module is then moved to the centre of the registers nearest it, a control
  module by its own unit's registers only.
* Placement. The modules are placed once both global placements are done,
  so that these stand as they would without spares, and legalization makes
  room around them. Every spare cell and tie is fixed (FIRM in the database,
  so that no stage's unlocking moves it), and the gates and ties are marked
  do-not-touch, so that repair, resizing and hold fixing leave them alone.
* Gates. Every input of a spare gate is held low by one of the module's own
  ties, within the bounds of *Tie cells*, and every output is left open.
* Flops. The spare flop is an ordinary gated, scanned register. Its clock
  gate takes the core clock, its test enable is ``scan_en``, and its enable
  is the flop's own output: an enable held by a tie cell is a constant to the
  timer, and with ``scan_en`` held low by the functional constraints the flop
  would be unclocked there, which the constraint checks refuse. The flop's
  data is held low and its reset pin high, so its output, and with it the
  gate's enable, clears at the first clock edge after power-up or after a
  shift, and the gate stays shut from then on. In the functional mode the
  flop draws the gate's clock pin power and leakage only. Each spare flop is
  linked into the core chain that it lengthens least, between two flops,
  never after a chain's last flop, and the core chains stay within one flop of
  each other. An ECO uses the flop by reconnecting its data input and its
  gate's enable.
* Clock. The spare clock gates hang on a tap of their own beside the register
  branches' taps, whose tree is built from sink clusters of at most 100 um
  and then evened out with the register branches like any branch.

``scripts/check_spares.py`` (``make check-spares``) holds the placed and the
final layout to all of this: the count and mix, the distance bound on the
placed layout, each spare's cell, place and orientation through to the final
layout, the tied inputs and open outputs, and the flops' gating, reset, data
and chains. After a metal-only ECO it lets the used spares pass and lists
them. The hand-off views hold a spare-cell map (``hodder_gtl_spares.csv``:
instance, cell, place, module, chain and position for a flop, used or free),
which ``make check-handoff`` compares with the final DEF.

Hold target
-----------

Hold is repaired to a slack of 0.05 ns beyond the 50 ps of hold uncertainty, at
the slow and the fast corner, in the ECO stage on the extracted routes. The
target covers two things that the constraints do not:

* The extraction. The flow extracts with the kit's one rule set and scales the
  nominal result to each corner, as sign-off's corners lie about 11% from
  nominal. In run signoff-3 the flow's fast-corner hold was within 2 ps of
  sign-off's; 0.02 ns is allowed.
* The clock arrivals at the fast corner. The insertion delay there is about
  0.83 ns, and rerouting beside the tree in the ECO stage moves arrivals by a
  few percent of it; 3% is 0.025 ns.

Their sum, rounded up, is 0.05 ns. The routing stage repairs hold to 0.03 ns on
global routes only, since its repair works on estimated wires; the ECO stage
brings every path to the target on extracted ones, and reports the worst hold
slack at each corner before and after. Neither part depends on the period, so
the target stays 0.05 ns at 6.25 ns. The ECO stage's setup target is derived in
section *Release 1.3 budgets at 6.25 ns*.


Verification
============

The specification and a Python reference model come before the RTL. The model
computes the decisions, the framing, the acceptance and the start cycle of
every event, and writes test cases (tables, events and expected decisions) into
``tests/cases/``. The self-checking SystemVerilog testbench reads them, drives
and watches only the ports, and is written from this specification by someone
other than the RTL's author. Conditions inside the design, such as no SRAM
selected while idle, are concurrent assertions in the RTL.

The bench has eleven runs, selected with ``+test=NAME``, under 40 s together on
the RTL. The review items are those of the design review table. Every run
passes at 12, 16 and 20 units at commit 3ec5d39.

.. list-table::
   :header-rows: 1
   :widths: 13 62 25

   * - Run
     - What it does and checks
     - Review items
   * - workload
     - Full load, both clusters, every unit, a 32-instruction menu with folds
       spread over it, events every 32 cycles. Every decision is compared bit
       for bit with the model. Gives the activity for power.
     - R4
   * - idle
     - Tables loaded, run bit set, clock running, no events. No decision
       appears.
     - idle power
   * - partial
     - Cluster 1 disabled, an eight-instruction menu, events every 32 cycles.
     - partial power
   * - random
     - Random tables, menus of 1 to 32 instructions and event streams inside
       the contract against the model, with cluster enables varied.
     - R4
   * - contract
     - Events at the edges of the contract, 32 cycles apart, with their words
       spread over the whole 14-cycle window. None is dropped.
     - latency limit
   * - mass
     - Mass conditions at every shift value, below, at and above the
       threshold, saturated and zero, in both senses, and the quality minimum
       on every unit.
     - R10
   * - errors
     - Short events closed by each rule followed by events inside the
       contract, stray words, opening words inside open events, full banks and
       events outside the contract.
     - R1, R5
   * - modes
     - Run bit cleared under full load with table accesses refused until
       ``stopped``, then served. Events in flight decide on the old tables.
       Menu changes, and clusters disabled and enabled in both orders,
       including table accesses to a disabled cluster.
     - R3, S3
   * - core_reset
     - Core reset alone in mid-traffic, a long one with events on both sides
       of the release edge, a pulse shorter than one APB cycle followed by a
       write, one asserted in mid-cycle while ``dec_valid`` is high, and one
       at each phase of a table write. Two polls of ``EVENT_COUNT`` and
       ``CTRL`` with a core reset between them, where ``CTRL.run`` reads 0 in
       the second one.
     - R2, R11, R12, S2, R17
   * - apb_reset
     - APB reset alone while events flow, with an access right after the
       release, and at each phase of a table write. The written word reads
       back whole (old or new), no access is replayed and events are not
       disturbed.
     - R2, S1
   * - readback
     - Reset values, every register and a sample of every table written and
       read back, read-only registers, low address bits and unmapped
       addresses.
     -

Every run prints ``FIGURE latency_cycles N``, the worst latency it saw over
events inside the contract. The workload prints ``FIGURE cycles_per_event X``.
Short and out-of-contract events are checked against the bound of 84 cycles and
reported as ``FIGURE latency_malformed_cycles N``. The results at commit 3ec5d39
are in the `Figures`_ table.

A poll of ``EVENT_COUNT`` and ``CTRL`` in the bench checks the rate rule of
section *Counters*. With no core reset since the previous poll, the difference
of the two counts modulo 2^16 must equal the decisions that the bench saw in
between. After a core reset ``CTRL.run`` must read 0.

The wrap of ``EVENT_COUNT`` takes 65,536 decisions, at least 2,097,152 core
cycles at the ports, far beyond the bench's budget. Two more runs therefore
cover it.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Run
     - What it does and checks
     - Where it runs
   * - ``regs_tb``
     - A unit bench of ``u_regs`` (``tb/regs_tb.sv``) that drives the four
       count strobes in every cycle. ``EVENT_COUNT`` wraps at the same edge at
       which the error counters would pass ``0xFFFF``, a counter read through
       the request and acknowledge handshake executes in that cycle and in the
       cycle after it, and a core reset falls at the wrap. Every read is
       compared with the count of strobes that the bench drove, and ``INFO``
       must give version ``0x02``.
     - sign-off's bench, coverage and mutants, as an extra bench, and
       ``make sim-unit``
   * - ``event_wrap``
     - ``+test=event_wrap`` of the main bench, outside the regular set. The
       bench makes 65,664 short events from the templates of its case file,
       one every 32 cycles, compares every decision with the model, and polls
       the counters in pauses: ``EVENT_COUNT`` reads ``0xFFFF``, ``0x0000``
       and ``0x0001`` across the wrap while ``SHORT_COUNT`` stays at
       ``0xFFFF``.
     - ``make sim-wrap`` on the RTL, and ``make sim-wrap NETLIST=FILE`` on a
       final netlist

The 20-unit derivative adds two runs of its own, both extra benches of
``signoff/hodder_gtl_u20.toml``, and each own check of the derivative fails
unless the bench or the design reports 20 units (``make sim-units-proof``).

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Run
     - What it does and checks
     - Where it runs
   * - ``regs_u20_tb``
     - A unit bench of ``u_regs`` at 20 units (``tb/regs_u20_tb.sv``), beside
       ``regs_tb``, which stays at 16: ``INFO``, the parameter words of all 20
       units against their cluster, SRAM and half, every address of units 20
       to 31 refused, the cluster split at unit 10, and the 20-bit ``REDUCE``
       masks with their reserved bits.
     - the derivative's sign-off as an extra bench, ``make sim-regs-u20`` and
       its proof
   * - ``mass_carry``
     - ``+test=mass_carry`` of the main bench on a 20-unit case of its own
       (``tests/cases/make_mass_carry.py``): masses whose final addition in the
       pair-mass unit carries into bit 12 or bit 40, compared with thresholds
       at the exact mass in both senses and both clusters.
     - the derivative's sign-off as an extra bench

The layout items are covered by runs of the flow. R6 is covered by run place-1.
R7 is covered by the sign-off grid and IR checks and R8 by hold after the clock
tree, both first in run signoff-3. R9 is covered by the bench at each accepted
``NUM_UNITS``.


Targets of release 1.3
======================

Release 1.3 keeps every target of the statement of work with ``core_clk`` at
6.25 ns: one event every 32 cycles (200 ns), at most 52 cycles of latency, the
outline, edges, layers, taps, clock gating, memory enables, power ratios and
IR drop. Its own targets are these. Sign-off holds the timing and clock
targets as goals of ``signoff/hodder_gtl_160.toml``, and the project's own
checks hold the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Target
     - Limit
     - Checked by
   * - Setup in ``func`` at the slow corner
     - at least +0.31 ns, 5% of the period beyond the uncertainty, as release
       1.1 asked at 7.5 ns
     - sign-off goal
   * - Hold at the fast corner
     - at least 0.05 ns beyond its uncertainty
     - sign-off goal
   * - ``core_clk`` register skew at the slow corner
     - at most 0.25 ns
     - sign-off goal
   * - ``core_clk`` mean insertion delay at the slow corner
     - at most 2.0 ns
     - sign-off goal
   * - SRAM clock leads over their registers at the slow corner
     - 0.85 to 1.2 ns (section `Release 1.3 budgets at 6.25 ns`_)
     - the project's lead check
   * - Placed cells without fill and SRAMs
     - at most 40,442 + 28 + 2,000 = 42,470
     - sign-off's size figure
   * - Standard-cell power at full load, at 160 MHz
     - at most 63.3 mW + 6 uW x 28 = 63.47 mW
     - the project's power check
   * - Idle and partial-load standard-cell power
     - at most 15% and 55% of that full load
     - the project's power check
   * - Static IR drop
     - at most 2% per rail at 1.25 times the full load at 160 MHz
     - the project's IR map, and sign-off's drop check at 1.6%
   * - Spare cells
     - release 1.2's plan, 60 modules with every register within 200 um
     - the project's spare check

The cell limit is release 1.2's 40,442 placed cells (run signoff-9), one cell
for each register that the retiming adds, and 2,000 cells for the timing repair
that the shorter period needs. The power limit is release 1.2.1's 52.77 mW of
standard cells at full load (run signoff-11) scaled to 160 MHz, which is
63.3 mW, and 6 uW for each added register, its own 5 uW at 160 MHz and its
share of the clock tree. The trial at 6.25 ns counts the added registers before
closure starts (run record of release 1.3, trial T0 and the RTL changes that
followed it). The RTL of release 1.3 adds 28 registers: 8 in each cluster's
pair-mass block, where C6 registers the digit selects of the clamped
difference, and 12 decode flops in the register block. It removes 464: each of
the 16 units registers three compare bits in C8 in place of the 16-bit shifted
mass and the 16-bit threshold, 29 flops fewer. It has 6,336 registers against
release 1.2.1's 6,772. The caps count the 28 added registers and take no credit
for the removed ones.

Release 1.2's two missed targets stay open beside these, in
``signoff/pending``: 40,364 placed cells, and 50.86 mW of standard cells at
133 MHz, which is 61.0 mW at 160 MHz. A target that three different,
well-founded attempts miss stays open with its best figure and its cause.


Releases 1.3.1 and 2.0.1
========================

Releases 1.3.1 and 2.0.1 are the layouts of releases 1.3 and 2.0 with the APB
slave's mend (section `Configuration path`_) made by a metal-only patch. Their
targets are those of their bases, release 1.3's above and release 2.0's below,
and two more: the patch adds, removes, resizes and moves no cell and leaves
every layer from Via3 up as the base has it, which sign-off's ``[frozen]``
check and its goals hold; and the spare check lets the used spare gates pass.

Release 2.0: the 20-unit derivative
===================================

Release 2.0 is a derivative of release 1.3 for a chip whose menus need more
conditions per event: 20 condition units, two clusters of ten, five parameter
SRAMs per cluster, 15 SRAMs in all, and 640 condition evaluations per event, at
the 160 MHz grade. Its sign-off level is ``hodder_gtl_u20``. Everything in this
specification holds for it as release 1.3 has it (clocks, modes, corners, OCV
and uncertainties, ports and their budgets, edges, layers, tap rule, power
ratios, gating, memory enables, IR rule, 32 cycles per event, at most 52
cycles of latency), except where this section says otherwise. Release 1.3
stays the hand-off of the 16-unit part.

One tree, two parts
-------------------

The tree builds both parts. ``make TARGET`` builds release 1.3 and
``make TARGET PART=u20`` the derivative (``parts.mk``):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - What
     - Release 1.3
     - Release 2.0
   * - Design description
     - ``design.json``
     - ``designs/hodder_gtl_u20.json``, which defines ``GTL_NUM_UNITS=20``
   * - Unit count
     - the top's parameter default, 16 where no define is given
     - the same default, which takes the define; the bench overrides no
       parameter and picks its cases from ``INFO``
   * - Build folder
     - ``build/``
     - ``build/u20/``
   * - Sign-off
     - ``signoff/hodder_gtl_160.toml``
     - ``signoff/hodder_gtl_u20.toml``
   * - Flow settings
     - the flow's scripts
     - ``flow/u20/settings.tcl`` and ``flow/u20/spare_plan.txt``, which every
       layout stage reads; release 1.3's layout keeps its checksums
       (``make base-check``)

Sizing of the first 20-unit synthesis
-------------------------------------

The first synthesis at 20 units (commit 31f0060, release 1.3's RTL with the
define) gave these counts, against release 1.3's synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesized netlist
     - Release 1.3
     - Release 2.0
     - Ratio
   * - Standard cells
     - 27,331
     - 31,494
     - 1.152
   * - Registers (the RTL's, without spare flops)
     - 6,336
     - 7,093
     - 1.119
   * - Clock gates
     - 153
     - 162
     -
   * - Standard-cell area (um2)
     - 513,035
     - 580,225
     - 1.131
   * - SRAMs and their area (um2)
     - 13, 951,133
     - 15, 1,137,494
     -

95.00% of the 7,093 flops stand behind clock gates in two levels (12.3% in
one level, 82.7% in two), against the target of 92% (the project's gating
check on the synthesized netlist).

Floorplan of release 2.0
------------------------

The chip keeps its link receiver bank, so the notch stays 1,040 x 1,040 um in
the core, and the L grows round it. With the notch fixed, the north arm stays
1,040 um tall, and its stack of release 1.3 (a logic band of 106 um, the two
lookup SRAMs, two facing pairs of parameter SRAMs round 148 um channels, the
gaps) already fills it, so a fifth parameter SRAM can't join the north arm's
stack. The east arm would take one only on a box about 2,320 um high, and the
two clusters would then differ. Each cluster's fifth parameter SRAM therefore
stands in the corner square's west side, by one rule for both:

* Each arm keeps release 1.3's stack of two lookup and four parameter SRAMs,
  laid out from the notch's inner corner exactly as in release 1.3 (band,
  lookups, pairs, the 198 um free column along the notch side).
* The fifth parameter SRAMs of both clusters form one facing pair round a
  148 um unit channel, cluster 0's above and cluster 1's below, from the arms'
  end margin (58 um) at the core's west edge and 20 um above its south edge,
  as the arms' far SRAMs stand from theirs. The pair and its channel take
  784.5 x 385.6 um.
* The register file, crossbars, instruction register and sequencer keep the
  zone of release 1.3 at the notch's corner: the band of 300 um between the
  corner and the instruction SRAM's pin face, over the instruction SRAM's
  824 um, with the instruction SRAM 40 um west of the corner. No fifth SRAM
  stands between the instruction SRAM and the crossbars.
* The box is square, so that both arms and both clusters see the same
  distances from the corner, and its side sets the utilization of the L near
  50%.

The side came from the first 20-unit synthesis: 1,137,494 um2 of SRAMs and
683,423 um2 of cells after the scan swap, which grew by 1.24 times to the
placed cells in release 1.3 (605,220 to 748,139 um2), about 845,000 um2. At
50% the L then needs 3.96 mm2, a square side of 2,246 um round the notch; the
core is a 2,250 um square and the die 2,270 x 2,362 um (5.362 mm2) with
release 1.3's margins. The trial placement (run record of release 2.0) chose
the pair's place: back to back with the instruction SRAM, the two made one
wall across the corner square, and the register block's read response went
round it.

.. figure-from: u20-signoff-1

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.3 (run signoff-13)
     - Release 2.0, first pass (run u20-signoff-1)
   * - Core box, notch
     - 2,080 x 2,080 um, 1,040 x 1,040 um
     - 2,250 x 2,250 um, 1,040 x 1,040 um
   * - Die
     - 2,100 x 2,192 um
     - 2,270 x 2,362 um
   * - Notch's inner corner in the core, on the die
     - (1050, 1096), (1106, 1152)
     - (1220, 1266), (1276, 1322)
   * - Rows of the L
     - 3,242,741 um2
     - 3,978,689 um2
   * - SRAMs
     - 951,133 um2
     - 1,137,494 um2
   * - Placed cells without fill
     - 748,139 um2
     - 855,390 um2
   * - Utilization of the L (the project's floorplan check)
     - 52.4%
     - 50.1%

Regions of the derivative, in the core's coordinates from its southwest
corner, with the notch's inner corner at (1210, 1210):

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Region
     - Box
     - Contents
   * - Corner square
     - x 0 to 1210, y 0 to 1210
     - register file and crossbars at its northeast corner, the instruction
       SRAM at x 386 to 1170 and y 791 to 910, the corner pair of fifth
       parameter SRAMs at x 58 to 842 and y 20 to 406, the sequencer, APB,
       configuration, reduction and output between them and towards the south
       edge near x = 1210
   * - North arm
     - x 0 to 1210, y 1210 to 2250
     - cluster 0's stack as in release 1.3, from x 228 to 1012, and a free
       strip of 170 um along its west edge
   * - East arm
     - x 1210 to 2250, y 0 to 1210
     - cluster 1's stack as in release 1.3, from y 1102 down to 190, and a
       free strip of 170 um along its south edge

Macro placement of the derivative, lower-left corners in die coordinates as
the floorplan script placed them in run u20-signoff-1 (the core starts at
(10, 56), the notch's inner corner is at (1276, 1322) on the die):

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - SRAMs
     - Orientation
     - Place (um)
   * - ``u_cluster0.u_cosh_ram``, ``u_cos_ram``
     - R0
     - (508.80, 1372.14), (785.76, 1372.14)
   * - ``u_cluster0.parameter_rams[0]`` to ``[3]``
     - MX, R0, MX, R0
     - x 238.08; y 1504.44, 1769.04, 1901.34, 2165.94
   * - ``u_cluster1.u_cos_ram``, ``u_cosh_ram``
     - R180
     - (1417.44, 1039.50), (1694.40, 1039.50)
   * - ``u_cluster1.parameter_rams[0]`` to ``[3]``
     - MY, R180, MY, R180
     - x 1417.44; y 910.98, 642.60, 514.08, 245.70
   * - ``u_seq.u_instruction_ram``
     - R180
     - (395.52, 846.72)
   * - ``u_cluster0.parameter_rams[4]``
     - MY
     - (68.16, 343.98)
   * - ``u_cluster1.parameter_rams[4]``
     - R180
     - (68.16, 75.60)

Pins keep their edges and rules: the object stream and ``core_clk`` on the
notch's inner edges from 20 um beyond the inner corner, the decision port on
the south edge centred at the corner square's east side (x = 1210 in the
core), and APB, resets and test on the west edge, centred on the corner
square's west edge (605 um above the core's south edge). Signals stay on
Metal1 to Metal5, the grid on Metal5 and TopMetal1. Each rail has five taps:
two on the west leg's north edge at its quarter points (x = 302.5 and 907.5 um
in the core), two on the south edge at its quarter points (x = 562.5 and
1687.5 um) and one at the notch's inner corner. Spare modules follow release
1.2's rule, every register within 200 um of one: the derivative's plan has 72
modules (farthest register 171 um in run u20-signoff-1), against release 1.3's
60 on 19% less area.

The pipeline, latency and unit order are release 1.3's; the 20-unit reduction
tree's third level is the one stage that the unit count adds.

Clock tree of release 2.0
-------------------------

The clock tree keeps section *Clock tree*'s root at the inner corner, its
branch taps beside it, its memory taps and its balance of branches by delay
cells, with these changes for the derivative's outline (``flow/u20/settings.tcl``;
the reasons and trials are in the run record of release 2.0, section
*Closure*):

* Far groups. On the 20-unit outline the register block and the reset
  stages, the sequencer and the reduction levels, the reduction's tail and
  the object input, and the two fifth parameter SRAMs' capture registers lie
  0.8 to 1.8 mm from the root. Each gets a tap of its own at its registers'
  mean place, reached from the root by a trunk of 16x buffers at most 450 um
  apart, and is a branch of its own. Where a group's registers sit behind a
  clock gate, the gate is copied for the group with the same enable and test
  inputs; the netlist holds five such copies.
* Arm copies. Each cluster's four arm SRAMs' capture gates hang on a copy of
  the cluster gate beside it on the cluster's tap, so that one gate's tree no
  longer spans both the arm and the cluster's logic.
* Early root. The spare and memory taps and the reduction's tail hang on an
  early root beside the root, so that the root drives at most eight taps and
  trunks. The fifth SRAMs have a memory tap of their own, reached by a trunk
  from the root.
* SRAM leads. The window stays 0.85 to 1.2 ns. An SRAM whose lead falls below
  0.87 ns at the tree stage makes only the branch of its capture registers
  later, not every branch.
* Spare flops. The spare tap aims 0.05 ns before the other branches, and the
  ECO stage trims early spare leaves behind their own gates. Each spare flop's
  chain hop has a buffer of its own, and its output net, which holds only the
  flop and its gate's enable, is kept off repair, so that no repair leaves a
  spare flop in use.
* Leaves and trims. The register trees aim at a leaf slew of 0.12 ns, within
  the clock limit of 0.30 ns, and the ECO stage trims early leaves towards
  its first round's median.

Release 1.3's tree is unchanged: every change is a setting of the part, and
release 1.3's layout keeps its checksums.

Targets of release 2.0
----------------------

Every target of the statement of work, with ``core_clk`` at 6.25 ns and 20
units, and these own targets. The two caps were written from the first 20-unit
synthesis above before any closure of the derivative started.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Target
     - Limit
     - Checked by
   * - Setup in ``func`` at the slow corner
     - at least +0.31 ns
     - sign-off goal
   * - Hold at the fast corner
     - at least 0.05 ns beyond its uncertainty
     - sign-off goal
   * - ``core_clk`` register skew at the slow corner
     - at most 0.25 ns
     - sign-off goal
   * - ``core_clk`` mean insertion delay at the slow corner
     - at most 2.0 ns
     - sign-off goal
   * - SRAM clock leads over their registers at the slow corner
     - release 1.3's window, 0.85 to 1.2 ns
     - the project's lead check
   * - Placed cells without fill and SRAMs
     - at most 40,939 x 31,494 / 27,331 x 1.02 = 48,118, plus 20 cells for
       each spare module beyond release 1.3's 60
     - sign-off's size figure
   * - Standard-cell power at full load, at 160 MHz
     - at most 59.40 mW x 7,093 / 6,336 x 1.02 = 67.82 mW
     - the project's power check
   * - Idle and partial-load standard-cell power
     - at most 15% and 55% of that full load; partial load is one cluster of
       ten units on an eight-instruction menu
     - the project's power check
   * - Static IR drop
     - at most 2% per rail at 1.25 times the full load
     - the project's IR map, and sign-off's drop check at 1.6%
   * - Utilization of the L
     - 50% within 5 points, cells and macros without fill over the L's core
     - the project's floorplan check
   * - Spare cells
     - every register within 200 um of a module, so the count follows the
       floorplan
     - the project's spare check

The cell cap scales release 1.3's 40,939 placed cells (run signoff-13) by the
synthesized cells, and adds 2% for the larger die's wires. A spare module is
20 cells (15 gates, flop and clock gate, and 5 ties, section `Spare cells`_).
The power cap scales release 1.3's 59.40 mW of standard cells at full load (run
signoff-13) by the RTL's registers, and adds 2%.


Sign-off
========

``signoff run signoff/hodder_gtl_160.toml`` judges the design, as the level
``hodder_gtl_160``, against the specification's limits of the 160 MHz grade in
``signoff/hodder_gtl_160.limits.toml``. It checks the bench on the RTL and the
netlists, coverage and mutants, equivalence, the clock-domain crossings, setup
and hold in both modes at the slow and fast corners with extracted parasitics,
port budgets, slew, capacitance and fanout, placement, routing, antennas, the
grid, static IR drop, DRC and LVS, and the latency and throughput goals, with
the register block's unit bench as an extra bench and the goals of section
`Targets of release 1.3`_. What it does not measure is covered by the project's
own checks. The 133 MHz grade's limits, ``signoff/hodder_gtl.limits.toml``, stay
in the tree. Releases 1.2 and 1.2.1 are signed off with the configurations of
commit 79c67d3, and releases 1.0 and 1.1 with those of their own commits.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Check
   * - 50% utilization of the L, pin edges, tap positions, macro orientation,
       keep-outs, routing layers
     - A script on the placed design and the flow's settings, in CI.
   * - Nine chains of equal length, none ending on a synchronizer
     - The same script, and a shift simulation through every chain.
   * - Clock gating, 92% in two levels
     - A script on the synthesized netlist.
   * - Idle 15% and partial 55% of full-load standard-cell power
     - Power of the idle and partial runs' activity against the workload's.
   * - 2% drop at 1.25 times full load
     - The IR map with the workload's power scaled by 1.25.
   * - No control output unknown after reset
     - A short four-state simulation.
   * - SRAM clock leads of 0.85 to 1.2 ns
     - A script on the final database.
   * - Spare cells, their mix, distance bound and ties
     - A script on the placed and the final layout.

CI runs ``signoff run signoff/hodder_gtl_160.toml --only
lock,design,bench,coverage,mutants`` on every landing. It also runs the flow
through global placement, proves that netlist equal to the RTL, and runs
``signoff run --early`` on the placed design. ``make signoff`` rebuilds the
block from a clean checkout to GDS and runs the command and the project's
checks. No target of make or CI applies release 1.2.1's patches, which
``eco/release_1_2_1`` keeps as its record. The design is signed off when one
such run gives ``SIGNOFF PASS`` and those checks pass. Until then every miss is
listed in ``signoff/pending`` with its figure.


Figures
=======

These figures come from the runs named beside them, whose records are in
``runs/``. The final layout is run signoff-7 (release 1.1, commit f1189e5, RTL
of commit 1262fed). They are figures of the 133 MHz grade, measured with
``core_clk`` at 7.5 ns. Release 1.3's figures follow from its release run,
which has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Value
   * - Standard cells and flip-flops
     - 26,815 and 6,011 after synthesis (synth-1, commit 51f539e), against
       about 30,000 and 5,900 planned. The frozen RTL has 6,772 flip-flops,
       because the mass compare moved to C9 and the read-back is registered.
   * - Cell area
     - 493,688 um2 after synthesis (synth-1), 737,911 um2 routed without fill
       (signoff-7; 781,843 in signoff-4), against 0.62 mm2 planned
   * - Outline side and notch
     - 2,080 and 1,040 um kept. The outline rule on the placed area gives a
       side of 2,061 um (place-1), and the routed L is 52.2% used (signoff-7).
   * - Stages added to the event path (E)
     - 1 at 12 and 16 units, 2 at 20 units (bench at commit 3ec5d39)
   * - Latency inside the contract
     - 46 cycles with no wait, worst 48, and 47 and 49 at 20 units (bench at
       commit 3ec5d39)
   * - Latency of short and out-of-contract events
     - at most 67 cycles, 68 at 20 units (bench at commit 3ec5d39)
   * - Throughput
     - 32.00 cycles per event (bench at commit 3ec5d39)
   * - Clock-gating coverage
     - 94.8% of 6,772 flip-flops, in two levels (final netlist, signoff-7)
   * - Chain lengths
     - 828 (six chains), 827 (two chains) and 135 (signoff-7)
   * - SRAM clock lead
     - 0.87 to 1.00 ns at the slow corner at the end of the clock-tree stage
       (signoff-7)
   * - Full-load power
     - 50.7 mW of standard cells and 65.0 mW of SRAMs at the typical corner
       (signoff-7; 52.5 mW of cells in signoff-4). The SRAM figure rests on the
       SRAMs' typical Liberty and is an estimate.
   * - Idle and partial-load power
     - 8.0% and 27.6% of full-load standard-cell power (signoff-7)
   * - Static IR drop at 1.25 times full load
     - 0.75% on VDD and 0.61% on VSS, an estimate for the same reason
       (signoff-7)
