====================
Hodder-GTL interface
====================

Hodder-GTL receives the candidate objects of one event every 32 core cycles,
evaluates a menu of trigger conditions on them and returns a 64-bit algorithm
word with the event number. You load its menus, thresholds and lookup tables
over APB while it is stopped. This document gives what you see at the ports and
registers, so that you can verify the block from it. The structure behind it,
and the derivation of its bounds, are in the specification.

The block has one parameter, ``NUM_UNITS`` (12, 16 or 20, default 16), the
number of condition units. Each of the two clusters holds ``NUM_UNITS/2`` of
them. Wherever a figure below depends on it, the figure for 16 units is given
with the rule for the others.

Release 1.3.1 is the block at 16 units, and release 2.0.1 the 20-unit
derivative; this document describes them. Releases 1.3 and 2.0 are the same
but for the APB answer of an access that the master drops at an APB reset
(section `Protocol`_), which they can give to the next access. Release 2.0.1
is the same RTL as release 1.3.1 with ``NUM_UNITS`` at 20, which its design description sets by a
define that the parameter's default takes; its ports, registers and behaviour
are those below with the 20-unit figures: ``INFO`` reads ``0x0000_0214``, the
parameter tables end at ``0xCFFC``, the ``REDUCE`` masks have 20 bits, and a
32-instruction menu with no wait gives its decision 47 cycles after the last
word. Over all bench runs at 20 units the worst latency of an event inside the
contract was 49 cycles (run record of release 2.0, section *Verification at 20
units*), within the bound of 52. The derivative is signed off as release 2.0.1
(run signoff-16), and the integration notes, section *The 20-unit
derivative*, give its outline, pins, clocks and port timing.


Ports
=====

Every input is captured by a register at the pins, with no logic in front of it.
Every output comes straight from a register. Only the reset inputs are used
asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 160 MHz (6.25 ns). Releases 1.0 to 1.2.1 run it at
       133 MHz (7.5 ns).
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``obj_valid``
     - in
     - 1
     - ``core_clk``
     - The cycle carries an object word.
   * - ``obj_first``
     - in
     - 1
     - ``core_clk``
     - The word is the first of an event.
   * - ``obj_event``
     - in
     - 16
     - ``core_clk``
     - Event number, read with the first word only.
   * - ``obj_data``
     - in
     - 64
     - ``core_clk``
     - Two candidates.
   * - ``dec_valid``
     - out
     - 1
     - ``core_clk``
     - One-cycle decision strobe, with no ready.
   * - ``dec_error``
     - out
     - 1
     - ``core_clk``
     - The event was closed with fewer than 12 words.
   * - ``dec_event``
     - out
     - 16
     - ``core_clk``
     - Event number of the decision.
   * - ``dec_word``
     - out
     - 64
     - ``core_clk``
     - Algorithm word.
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 50 MHz (20 ns), asynchronous to ``core_clk``.
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low.
   * - ``apb_psel``
     - in
     - 1
     - ``apb_clk``
     - APB select.
   * - ``apb_penable``
     - in
     - 1
     - ``apb_clk``
     - APB enable, high in the access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - 1 for a write.
   * - ``apb_paddr``
     - in
     - 16
     - ``apb_clk``
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - Read data, 0 for writes and error responses.
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - Ends the access phase.
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - Error response, valid with ``apb_pready``.
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional use, 1 for scan test.
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in functional use, 1 to shift the scan chains.
   * - ``scan_in``
     - in
     - 9
     - see function
     - Chain inputs. Bits 0 to 7 feed the ``core_clk`` chains, bit 8 the
       ``apb_clk`` chain.
   * - ``scan_out``
     - out
     - 9
     - see function
     - Chain outputs, numbered as ``scan_in``. They read 0 in the RTL and are
       connected when the chains are stitched in layout.

Both clocks may have any phase relation. ``apb_clk`` may stop while no access is
in flight and neither reset acts. The core runs on without it. ``test_mode`` and
``scan_en`` must be held at 0 in functional use, and change only while both
resets are asserted.


Resets at the ports
===================

Each reset acts on its own domain only, and you can apply either one while the
other domain runs. Each is caught asynchronously and applied from a flip-flop,
so the logic behind it enters and leaves reset at a clock edge. The exact edges
are given in the specification, section *Resets*. This section gives the effect
at each port.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - While ``core_rst_n`` acts
     - While ``apb_rst_n`` acts
   * - Object input
     - Ignored and not counted, from the assertion through the release window.
       An event being received is lost.
     - Not affected.
   * - Decision output
     - ``dec_*`` are 0. Events in the pipeline are lost and give no decision.
     - Not affected.
   * - APB port
     - Every access completes with ``apb_pslverr`` and has no effect.
     - Every access completes with ``apb_pslverr`` and has no effect.
   * - Registers
     - Return to their reset values. Table contents are kept.
     - Not affected.

A reset pulse of any width, even one shorter than a clock cycle, resets its
domain for at least one cycle of its own clock. With ``test_mode`` = 1 the reset
synchronizers are bypassed and both resets act directly. A core reset released
with ``test_mode`` = 1 changes no register, so every register still holds its
reset value after the release. With ``test_mode`` = 1 and ``scan_en`` = 0 the APB
port works as in functional use.


Object input
============

Candidate format
----------------

A candidate is 32 bits. The block compares raw codes, so the units of ``pt``,
``eta`` and ``phi`` are those of the link format.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - ``pt``
     - Transverse momentum, unsigned.
   * - [19:12]
     - ``eta``
     - Pseudorapidity, two's complement, -128 to 127.
   * - [27:20]
     - ``phi``
     - Azimuth, 256 steps per turn, unsigned.
   * - [30:28]
     - ``quality``
     - Quality, unsigned.
   * - [31]
     - ``charge``
     - Charge sign bit.

An event has 24 candidates in 12 words. Word k (k = 0 to 11, in arrival order)
carries candidate 2k in ``obj_data[31:0]`` and candidate 2k+1 in
``obj_data[63:32]``. A candidate that never arrived reads as 0 in every field.
Note that a zero candidate passes a single-object condition whose thresholds are
all 0, so you should give single-object conditions a ``pt`` threshold of at
least 1.

Framing
-------

Cycles are counted at the pins. A cycle with ``obj_valid`` = 1 is a word, and a
cycle with ``obj_valid`` = 0 is idle, whatever ``obj_first`` shows. A word with
``obj_first`` = 1 opens an event, and ``obj_event`` is read in that cycle. The
opening word is word 0 and its cycle is cycle 1 of the event's window.

An open event closes in the first cycle that meets one of these conditions:

1. its 12th word arrives,
2. it is the third consecutive idle cycle,
3. it is cycle 14 of the window (a word in cycle 14 still belongs to the event),
4. a new word with ``obj_first`` = 1 arrives, which closes the open event and
   opens the next one in the same cycle.

An event closed with fewer than 12 words is short. It is processed with its
missing candidates at 0, its decision has ``dec_error`` = 1, and
``SHORT_COUNT`` counts it. A word with ``obj_first`` = 0 while no event is open
is stray. It is dropped and ``STRAY_COUNT`` counts it.

Acceptance
----------

An event is accepted or dropped as a whole at its opening word. It is dropped
when the run bit is 0 or when both register-file banks are taken. A dropped
event is still framed by the rules above, so its words are not stray, but they
are not stored, no decision follows, and ``DROP_COUNT`` counts it once. A short
dropped event is counted as dropped only.

An accepted event takes a bank at its opening word and keeps it until the
operand select (stage C2) of its last instruction. An opening word on the pins
in cycle p finds that bank free when p >= S + M + 2, where S and M belong to
the event that holds the bank and are defined under `Start and decision
timing`_. Banks are used alternately, starting with bank 0 after a core reset.

Contract
--------

The source keeps a contract. Events open at least 32 cycles apart, and the 12
words of an event arrive within its 14-cycle window. An event is inside the
contract when it has 12 words within its window, and every event opened since
the last gap of at least 96 cycles between opening words, or since the last
core reset, opened at least 32 cycles after the one before it. Inside the
contract no event is dropped. Short events that keep the 32-cycle spacing do not
take an event out of the contract, and they delay the events after them no more
than a full event does.

Start and decision timing
-------------------------

Events start in the order they were accepted. Let c be the cycle in which an
event closes. Its start S, the cycle in which the nominal pipeline issues its
first instruction, is S = c + 1 for the first event after a reset, and
otherwise S = max(c + 1, S' + 32), where S' is the previous accepted event's
start. The menu has M instructions, where M is the step of the first
instruction with its last flag set, plus one (at most 32). The decision appears
in cycle S + M + 12 + E. E counts the stages that the implementation adds to the
nominal pipeline, at most 5. It is 1 at 12 and 16 units and 2 at 20 units, so a
32-instruction menu with no wait gives its decision 46 cycles after the last
word (47 at 20 units).

Latency is counted from the cycle in which the event's last word is on the pins
to the cycle with ``dec_valid`` = 1. For an event inside the contract it is at
most 52 cycles. For short events and events outside the contract it is at most
84 cycles. The specification derives both bounds.


Decision output
===============

``dec_valid`` is high for exactly one cycle per accepted event, unless a core
reset loses the event first. ``dec_event``, ``dec_error`` and ``dec_word`` are
valid in that cycle and hold their values until the next decision. Every
``dec_*`` output changes only at a rising edge of ``core_clk``, a core reset
included, so a decision is sent whole or not at all. After a core reset all
``dec_*`` outputs are 0.
Decisions leave in the order in which events were accepted. There is no ready
and no back-pressure.

``dec_word`` bit 8g+b is algorithm bit b of fold group g. ``dec_error`` is 1 for
a short event. ``EVENT_COUNT`` counts every decision, modulo 2^16.


APB interface
=============

Protocol
--------

The block is an APB3 slave on ``apb_clk``. It captures the bus at its pins, so
it starts an access on the setup phase (``apb_psel`` = 1, ``apb_penable`` = 0)
that its input register holds. An access phase whose setup phase it did not
take, and which it has not answered, ends with ``apb_pslverr`` and has no
effect. ``apb_pready`` is 1 for exactly one cycle per access and 0 between
accesses, with one exception: after an access that the master drops at an APB
reset, ``apb_pready`` can still be 1 for one cycle while ``apb_penable`` is 0,
no later than the cycle that starts at the first ``apb_clk`` edge at which the
bus shows ``apb_psel`` = 0. The AMBA APB protocol ignores ``apb_pready`` there,
and it never falls in the access phase of a later access. ``apb_pslverr`` and
``apb_prdata`` are valid in the cycle with ``apb_pready``. Every access has at
least one wait state, errors included.

Each access crosses to the core domain by a request and acknowledge handshake,
so it takes several wait states. A register access takes about 8 ``apb_clk``
cycles counted from its setup phase and a table access about 10. Every access
completes within 16 cycles, counted from its setup phase to the cycle with
``apb_pready``, both included, also next to a reset. Accesses are performed one
at a time and in order. The master must keep an access on the bus until
``apb_pready``. An access abandoned before that, other than by an APB reset, has
no defined outcome.

A master that drops an access at an APB reset must show ``apb_psel`` = 0 at one
``apb_clk`` rising edge at least before the setup phase of its next access. A
master whose reset clears ``apb_psel`` at once always does. One that leaves the
bus at a clock edge leaves one idle cycle. The slave answers the access that it
holds only in a cycle in which its input register shows an access phase, so the
answer of a dropped access then never reaches a later access, which ends as
`Requests that meet`_ gives.

Error responses
---------------

An access completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, and changes
nothing, in each of these cases:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Notes
   * - Either domain is in reset
     - An access whose setup phase the reset refuses ends after exactly one
       wait state. See `Requests that meet`_ for accesses in flight and in the
       first cycles after release.
   * - Unmapped address
     - Every address outside the map below, including parameter words of a
       unit at or above ``NUM_UNITS``.
   * - Write to a read-only register
     - ``STATUS``, ``INFO`` and the four counters.
   * - ``CONFIG``, ``REDUCE`` or table access while not stopped
     - Reads included. ``CTRL`` and the read-only registers are always
       accessible.
   * - Lookup or parameter table access to a disabled cluster
     - Reads included. You must enable a cluster before you load its tables.
   * - Access phase whose setup phase the slave did not take
     - For example one that the master keeps on the bus across an APB reset.
       It is answered once only.

Reserved bits of a register are not an error. Writes to them are ignored and
they read 0.


Address map
===========

Registers are 32 bits at word addresses. All registers are reset by the core
reset only. The table SRAMs are never reset, so their contents are unknown
after power-up until you load them.

.. list-table::
   :header-rows: 1
   :widths: 22 22 26 30

   * - Address
     - Name
     - Access
     - Reset value (16 units)
   * - ``0x0000``
     - ``CTRL``
     - read and write, always
     - ``0x0000_0000``
   * - ``0x0004``
     - ``STATUS``
     - read only, always
     - ``0x0000_0001``
   * - ``0x0008``
     - ``CONFIG``
     - read and write, when stopped
     - ``0x0000_0300``
   * - ``0x000C``
     - ``INFO``
     - read only, always
     - ``0x0000_0210``
   * - ``0x0010``
     - ``EVENT_COUNT``
     - read only, always
     - ``0x0000_0000``
   * - ``0x0014``
     - ``SHORT_COUNT``
     - read only, always
     - ``0x0000_0000``
   * - ``0x0018``
     - ``DROP_COUNT``
     - read only, always
     - ``0x0000_0000``
   * - ``0x001C``
     - ``STRAY_COUNT``
     - read only, always
     - ``0x0000_0000``
   * - ``0x0100 + 4k``
     - ``REDUCE[k]``, k = 0 to 63
     - read and write, when stopped
     - ``0x0000_0000``
   * - ``0x1000 + 8i + 4h``
     - instruction i, half h
     - read and write, when stopped
     - not reset
   * - ``0x2000 + 0x800c + 0x400t + 4i``
     - lookup table t of cluster c, entry i
     - read and write, when stopped and cluster c is enabled
     - not reset
   * - ``0x8000 + 0x400u + 4i``
     - parameter word i of unit u
     - read and write, when stopped and the unit's cluster is enabled
     - not reset

Every other address is unmapped. For 16 units the parameter tables end at
``0xBFFC``, for 12 units at ``0xAFFC`` and for 20 units at ``0xCFFC``. ``INFO``
reads ``0x0000_020C`` for 12 units and ``0x0000_0214`` for 20 units.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Bits
     - Field
   * - ``CTRL``
     - [0]
     - ``run``. Set it to accept events. Clear it to stop. See
       `Run and stopped`_.
   * - ``STATUS``
     - [0]
     - ``stopped``, set when the run bit is 0, both banks are free, no
       instruction is in the pipeline and no accepted event is being received.
   * -
     - [1]
     - Bank 0 busy.
   * -
     - [2]
     - Bank 1 busy.
   * -
     - [3]
     - Pipeline busy, set while an instruction is anywhere between C0 and the
       output register.
   * - ``CONFIG``
     - [2:0]
     - ``menu``, the menu that events run. It is read when an event starts.
   * -
     - [8]
     - Cluster 0 enable, reset 1.
   * -
     - [9]
     - Cluster 1 enable, reset 1.
   * - ``INFO``
     - [7:0]
     - ``NUM_UNITS``.
   * -
     - [15:8]
     - Version, ``0x02``. See `Counters and versions`_.
   * - ``EVENT_COUNT``
     - [15:0]
     - Decisions issued, modulo 2^16. It wraps from ``0xFFFF`` to
       ``0x0000``.
   * - ``SHORT_COUNT``
     - [15:0]
     - Accepted events closed short, saturating at ``0xFFFF``.
   * - ``DROP_COUNT``
     - [15:0]
     - Dropped events, saturating at ``0xFFFF``.
   * - ``STRAY_COUNT``
     - [15:0]
     - Stray words, saturating at ``0xFFFF``.
   * - ``REDUCE[k]``
     - [NUM_UNITS-1:0]
     - ``mask``, one bit per unit in global numbering.
   * -
     - [31]
     - ``all``. 0 gives the OR of the masked results, 1 the AND.

Counters are cleared only by the core reset. Reading them has no side effect.

Counters and versions
---------------------

``EVENT_COUNT`` wraps, so that you can take a decision rate from it. The error
counters saturate, so that a value of ``0xFFFF`` still means at least 65,535
events or words. ``INFO`` bits [15:8] tell the two behaviours apart. They do not
tell the speed grade, since the version names the register behaviour, which
both grades share.

.. list-table::
   :header-rows: 1
   :widths: 16 20 30 34

   * - Version
     - Releases
     - ``EVENT_COUNT``
     - ``SHORT_COUNT``, ``DROP_COUNT``, ``STRAY_COUNT``
   * - ``0x01``
     - 1.0 to 1.2
     - Saturates at ``0xFFFF``.
     - Saturate at ``0xFFFF``.
   * - ``0x02``
     - 1.2.1 (133 MHz); 1.3, 1.3.1, 2.0 and 2.0.1 (160 MHz)
     - Wraps from ``0xFFFF`` to ``0x0000``.
     - Saturate at ``0xFFFF``.

With version ``0x02`` the number of decisions between two reads of
``EVENT_COUNT`` is their difference modulo 2^16, under two conditions:

1. The reads are less than one wrap apart, which is 65,536 decisions. At most
   one decision leaves every 32 cycles, so a wrap takes no less than 13.1 ms
   at 160 MHz (one decision every 200 ns) and 15.7 ms at 133 MHz (every
   240 ns).
2. No core reset came between them.

Poll more often than every 13.1 ms. ``INFO`` reads version ``0x02`` in both
grades, so software can't tell a 160 MHz part from a 133 MHz one and must keep
to the faster grade's interval. A poll every 14 ms would be safe at 133 MHz but
would miss a whole wrap at 160 MHz under full load, and the difference would
then be about 4,500 decisions instead of about 70,000.

A core reset clears ``EVENT_COUNT`` and ``CTRL.run`` together. Read ``CTRL`` in
the same poll as ``EVENT_COUNT``, after it. If ``run`` reads 0 although you left
it set, or either read ends with ``apb_pslverr``, a core reset may have come
since the last poll, so discard the difference and take 0 as the new base, since
the reset cleared the count. Because ``CTRL`` is read second, a reset before the count read
always shows in that poll.

Instruction table
-----------------

The instruction SRAM holds 256 words of 64 bits, eight menus of 32 steps.
Instruction i is at address ``{menu, step}``, so i = 32 menu + step. You write
and read it in two halves. Half 0 at ``0x1000 + 8i`` holds bits [31:0], and
half 1 at ``0x1004 + 8i`` holds bits [63:32]. Writing one half leaves the other
unchanged.

Lookup tables
-------------

Each cluster has its own two lookup tables of 256 entries of 16 bits. Table 0
holds ``COSH``, unsigned, indexed by the absolute eta difference. Table 1 holds
``COS``, two's complement, indexed by the phi difference modulo 256. Entry i of
table t of cluster c is at ``0x2000 + 0x800c + 0x400t + 4i``, as shown below.
Writes take ``apb_pwdata[15:0]`` and reads return the entry in bits [15:0] with
bits [31:16] at 0. You would normally load both clusters with the same tables.

.. list-table::
   :header-rows: 1

   * - Range
     - Table
   * - ``0x2000`` to ``0x23FC``
     - Cluster 0 ``COSH``
   * - ``0x2400`` to ``0x27FC``
     - Cluster 0 ``COS``
   * - ``0x2800`` to ``0x2BFC``
     - Cluster 1 ``COSH``
   * - ``0x2C00`` to ``0x2FFC``
     - Cluster 1 ``COS``

Parameter tables
----------------

Each unit has 256 parameter words of 32 bits, one per instruction address, so
an instruction reads the parameter word of every unit at its own address.
Units are numbered globally, with unit u = cluster x ``NUM_UNITS/2`` + j, where
j is the unit's number in its cluster. Local unit j is stored in half j mod 2 of the
cluster's parameter SRAM j/2 (bits [31:0] for even j, [63:32] for odd j).
Parameter word i of unit u is at ``0x8000 + 0x400u + 4i``.

.. list-table::
   :header-rows: 1

   * - Units (16 planned)
     - Cluster
     - Range
   * - 0 to 7
     - 0
     - ``0x8000`` to ``0x9FFC``
   * - 8 to 15
     - 1
     - ``0xA000`` to ``0xBFFC``


Instruction word
================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [4:0]
     - Cluster 0 operand A select. 0 to 23 select a candidate, 24 to 31 a zero
       candidate.
   * - [9:5]
     - Cluster 0 operand B select.
   * - [14:10]
     - Cluster 1 operand A select.
   * - [19:15]
     - Cluster 1 operand B select.
   * - [29:20]
     - Cluster 0 unit enable mask. Bit j enables local unit j. Bits at or above
       ``NUM_UNITS/2`` are ignored.
   * - [39:30]
     - Cluster 1 unit enable mask.
   * - [40]
     - ``fold``. Every unit delivers its result to the reduction tree.
   * - [43:41]
     - Fold group g, 0 to 7. The fold writes algorithm bits 8g to 8g+7.
   * - [44]
     - ``last``. The instruction ends the menu.
   * - [63:45]
     - Reserved. Write 0. They are ignored.

Steps are issued one per cycle from step 0. The menu ends at the first
instruction with ``last`` = 1, and step 31 always ends it. Both operands of a
cluster may select the same candidate, and both clusters may select the same
candidates. A pair condition on one candidate with itself gives an eta and phi
difference of 0.


Parameter word
==============

Bits [2:0] and [6:3] have the same meaning in every mode.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [1:0]
     - ``mode``. 0 single object, 1 pair in an angular window, 2 pair mass,
       3 never passes.
   * - [2]
     - ``count``. 0 keeps a flag, 1 keeps a count.
   * - [6:3]
     - ``count_min``, the count that a fold needs in count mode.

Mode 0, single object (operand A):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [18:7]
     - ``pt_min``. Pass needs ``pt`` >= ``pt_min``.
   * - [25:19]
     - ``eta_max``. Pass needs the absolute ``eta`` <= ``eta_max``. An
       ``eta`` of -128 has absolute value 128 and never passes.
   * - [28:26]
     - ``quality_min``. Pass needs ``quality`` >= ``quality_min``.
   * - [30:29]
     - Charge rule. 0 and 3 accept any charge, 1 needs ``charge`` = 0, 2 needs
       ``charge`` = 1.
   * - [31]
     - Reserved, ignored.

Mode 1, pair in an angular window (operands A and B):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [14:7]
     - ``pt_min8``. Pass needs both ``pt`` >= 16 ``pt_min8``.
   * - [22:15]
     - ``deta_max``. Pass needs the absolute difference of the two ``eta``
       values (0 to 255) <= ``deta_max``.
   * - [30:23]
     - ``dphi_max``. Pass needs dphi <= ``dphi_max``, where
       d = (``phi`` A - ``phi`` B) mod 256 and dphi = min(d, 256 - d).
   * - [31]
     - 1 also needs the two charges to differ.

Mode 2, pair mass (operands A and B):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [22:7]
     - ``threshold``, 16 bits.
   * - [27:23]
     - ``shift``, 0 to 31.
   * - [28]
     - ``sense``. 0 passes when value >= ``threshold``, 1 when value <
       ``threshold``.
   * - [31:29]
     - ``quality_min``, needed by both operands.

In mode 2 the unit forms

   mass = ``pt`` A x ``pt`` B x max(0, COSH[absolute eta difference] -
   COS[(``phi`` A - ``phi`` B) mod 256])

from its cluster's lookup tables. The difference is clamped at 0 and is at most
17 bits, so the mass has 41 bits. The compared value is mass shifted right by
``shift``, saturated to ``0xFFFF`` when any bit above bit 15 remains. The
quality test applies in both senses.

Counting and folds
------------------

Each unit keeps ``hits``, a 4-bit count that saturates at 15. For each
instruction of an event:

1. The instruction at step 0 starts from ``hits`` = 0, so counts never pass
   from one event to the next.
2. An enabled unit whose condition passes adds 1. A unit that is not enabled
   adds nothing.
3. On a fold, every unit of an enabled cluster, enabled or not, delivers
   result = (``hits`` >= ``count_min``) in count mode or (``hits`` >= 1) in flag
   mode, with ``hits`` including this instruction's pass and with ``count`` and
   ``count_min`` from the unit's parameter word at this instruction's address.
   ``hits`` is then cleared.

Units of a disabled cluster never evaluate and deliver 0.

Reduction
---------

A fold of group g sets algorithm bits 8g to 8g+7. For bit k, with results R in
global unit numbering and ``REDUCE[k]`` holding ``mask`` and ``all``:

* with ``all`` = 0, bit k = 1 when any unit in ``mask`` has result 1,
* with ``all`` = 1, bit k = 1 when ``mask`` is not 0 and every unit in
  ``mask`` has result 1.

The instruction at step 0 starts the word. If it folds, the word holds its
group's bits and zeros elsewhere, otherwise the word is 0. Each later fold ORs
its bits into its group's positions, so two folds of one group in one event
give the OR of both. The last instruction completes the word, which leaves as
``dec_word``. An event whose menu never folds gives ``dec_word`` = 0.


Run and stopped
===============

Set the run bit to accept events. When you clear it, the events already
accepted finish on the tables they started with, new events are dropped and
counted, and ``stopped`` rises once both banks are free and the pipeline is
empty. While ``stopped`` is 1 you can read and write ``CONFIG``, ``REDUCE`` and
the tables. Since only a write of ``CTRL`` can set the run bit again, and APB
accesses are performed one at a time, a table access never meets an event in
the pipeline. After a core reset the block is stopped, with both clusters
enabled and menu 0 selected.

A typical load sequence is:

1. Clear the run bit and wait for ``stopped``.
2. Write ``CONFIG`` with the menu and the cluster enables.
3. Load the tables of every enabled cluster, the instructions and ``REDUCE``.
4. Set the run bit.


Errors and mode changes
=======================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - 12 words from an opening word, within the window
     - Normal event.
   * - Event closed short (idle rule, cycle 14 or a new opening word)
     - Processed with the missing candidates at 0. ``dec_error`` = 1,
       ``SHORT_COUNT`` + 1.
   * - Word after an event has closed, or with no event open
     - Stray. Dropped, ``STRAY_COUNT`` + 1 for each word.
   * - ``obj_first`` = 1 with ``obj_valid`` = 0
     - Idle cycle. ``obj_first`` is ignored.
   * - Opening word while both banks are taken, or with the run bit 0
     - Whole event dropped, ``DROP_COUNT`` + 1, no decision. Its words are not
       stray.
   * - Events outside the contract
     - Accepted while a bank is free and processed correctly. Latency is
       bounded by the wider bound only.
   * - Run bit cleared while running
     - Accepted events finish on their tables, new events are dropped and
       counted, then ``stopped`` rises.
   * - Run bit set while not yet stopped
     - Events are accepted again. ``stopped`` stays 0.
   * - ``CONFIG``, ``REDUCE`` or table access while not stopped
     - ``apb_pslverr``, no effect.
   * - Table access to a disabled cluster
     - ``apb_pslverr``, no effect. The SRAMs of a disabled cluster are never
       selected.
   * - Cluster disabled while stopped
     - Its units deliver 0 from the next event on. Its tables keep their
       contents and are used again once you enable it.
   * - Both clusters disabled
     - Events are processed and every fold gives 0, so ``dec_word`` = 0.
   * - Words in the core reset's ignore window
     - Ignored and not counted. The rest of an event whose opening word fell
       in the window arrives with no event open, so those words are stray and
       counted.
   * - ``EVENT_COUNT`` at ``0xFFFF``
     - The next decision makes it ``0x0000``.
   * - ``SHORT_COUNT``, ``DROP_COUNT`` or ``STRAY_COUNT`` at ``0xFFFF``
     - Stays at ``0xFFFF`` until a core reset.


Requests that meet
==================

This section gives the outcome wherever two requests can meet on one resource,
or states that their order is free. The core reset's edges e0 to e4 are those
of the specification's reset table. In the APB rows, a0 is the last ``apb_clk``
rising edge before ``apb_rst_n`` changes, and a1, a2 and so on are the edges
after it. For the core reset, b0 is the last ``apb_clk`` rising edge before the
core's internal reset changes, which is just after e2 when ``core_rst_n``
falls and just after e3 when it rises, and b1, b2 and so on follow it. A cycle
(a2, a3) is the one that starts at edge a2. These rules assume that no reset
changes within the setup and hold window of an edge. If one does, the rule
holds one edge earlier or later.

Object input and pipeline
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Opening word while an event is open
     - The open event closes in that cycle (short if it has fewer than 12
       words) and the new one opens in the same cycle. Both are counted and
       accepted or dropped on their own.
   * - Opening word in the cycle after an event closed by its 12th word
     - The new event opens, subject to the bank rule, and the closed event is
       unaffected.
   * - Opening word in cycle S + M + 1 of the event that holds a bank
     - That bank is still taken. The event is dropped if the other bank is
       taken too.
   * - Run bit cleared or set by an APB write, against an opening word
     - The run bit is read at the opening word. An opening word that reaches
       the pins after the write has completed (``apb_pready``) sees the new
       value, one before the write starts sees the old value, and for one in
       between the order is free. The event is accepted or dropped whole.
   * - Run bit cleared against events already accepted
     - They finish, including one still being received, on the tables they
       started with.
   * - Fold of one event against the next event's first instruction
     - Instructions reach the accumulator one per cycle, in issue order. The
       next event's step 0 starts a new word only after the last instruction
       of the previous event has completed its word, so events never mix.
   * - Two folds of one group in one event
     - The bits are ORed.
   * - Fold and pass in the same instruction
     - The pass is counted before the fold compares.
   * - Event with no fold
     - ``dec_word`` = 0.
   * - Table loader against the pipeline
     - Never meet, because every table access needs ``stopped``.
   * - Counter increment against an APB read of that counter
     - The read returns the value before or after the increment. The order is
       free.
   * - ``STATUS`` read while ``stopped`` is rising
     - Either value. Poll until it reads 1.
   * - Short close and drop in one cycle (an opening word dropped while it
       closes a short event)
     - Both ``SHORT_COUNT`` and ``DROP_COUNT`` increase.
   * - Core reset asserted while a decision is due
     - A decision loaded at edge e1 leaves whole and stays for its cycle. One
       due at e2 or later is lost. Every ``dec_*`` output falls to 0 just
       after e2, together.
   * - Opening word near the end of the core reset's release window
     - Words sampled at e1, e2 and e3 after the release are ignored. A word
       sampled at e4 or later is accepted.

APB against resets
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Access while ``apb_rst_n`` is asserted
     - Completes with ``apb_pslverr``, with no effect.
   * - ``apb_rst_n`` falls while an access is in flight
     - The slave's reset acts just after a2. An access whose ``apb_pready``
       the master samples at a3 or earlier ends as normal. Any later one that
       the master keeps on the bus ends with ``apb_pslverr``, which the
       master samples at a4, and it is answered once only. If the core had
       already taken the request, the core finishes it, so a write is
       performed whole, and before any access that follows the reset.
       Otherwise it is never performed. An access that the master drops is
       answered in no later access phase (see `Protocol`_). The
       held address and data are not reset, so a write can never land on
       another address or with mixed data. Treat the addressed word as
       unknown and write it again.
   * - Access after ``apb_rst_n`` rises
     - An access whose setup phase is in cycle (a2, a3) or later is performed.
       It may see extra wait states while the handshake from before the reset
       drains, within the bound of 16 cycles that `Protocol`_ gives. One whose
       setup phase is earlier completes with ``apb_pslverr``.
   * - Access phase that the slave does not hold, such as one that the master
       keeps on the bus across an APB reset
     - Ends with ``apb_pslverr`` and no effect. The slave raises
       ``apb_pready`` in the cycle after its pin register first shows the
       access phase, and answers it once only.
   * - Access while the core is in reset
     - Completes with ``apb_pslverr``, with no effect.
   * - ``core_rst_n`` falls while an access is in flight
     - The slave sees the core reset just after b2. An access whose
       ``apb_pready`` the master samples at b3 or earlier ends as normal, any
       later one with ``apb_pslverr``, which the master samples at b4. A
       request that the slave raised before it saw the core reset is never
       performed afterwards, because the core re-arms only after it has seen
       the link go down, then up, and then the request low. A write that the
       core had completed just before the reset may still end with
       ``apb_pslverr``. It then stays done for a table word, while registers
       are cleared by the reset anyway.
   * - ``core_rst_n`` pulse shorter than one ``apb_clk`` cycle
     - The core is reset for at least one ``core_clk`` cycle and the slave
       sees the reset for at least one ``apb_clk`` cycle, so the rows above
       hold. The core can leave reset before the slave sees it. A request
       that the slave raises in that gap ends with ``apb_pslverr`` and is
       never performed. No access is acknowledged as performed unless it was
       performed.
   * - Access after ``core_rst_n`` rises
     - An access whose setup phase is in cycle (b2, b3) or later is performed.
       One whose setup phase is earlier completes with ``apb_pslverr``, so an
       access in the first ``apb_clk`` cycle after ``core_rst_n`` rises always
       does. The core has left reset at b0.
   * - ``apb_rst_n`` alone, against events and decisions
     - No effect. The core keeps running with its registers unchanged.
   * - ``core_rst_n`` alone, against the APB side
     - Only the responses above change. The APB side keeps its state, and no
       access is replayed after the reset.
