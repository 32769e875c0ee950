======================
Hodder-GTL integration
======================

Hodder-GTL is delivered as one flat hard block, ``hodder_gtl``, in IHP SG13G2. Its
outline is an L that wraps the chip's link receiver bank, which fills the notch at
the block's northeast corner. Objects come in from the receiver across the notch's
inner edges, decisions leave on the south edge toward the final-decision block, and
APB, resets and test enter on the west edge. The block runs on one supply (VDD,
VSS), which it takes only at ten tap shapes on TopMetal1 where the chip's TopMetal2
straps cross its outline.

This document gives what you need to place the block in the chip and to close the
chip around it. What you see at the ports and registers is in the interface
document, and the reasons behind the floorplan, clocks and budgets are in the
specification. Every figure below comes from run signoff-7, the layout of
release 1.1 (commit f1189e5): the whole sign-off of the layout built from a clean
checkout of that commit with the sign-off configuration of that commit, unless
the text names another run. The outline, pins, taps and macro places are set by
the layout scripts, and those given are the layout's of run signoff-7, which
keeps those of runs signoff-4 and signoff-5 (the outline, rows, pins, macro places
and TopMetal1 supply shapes of their final DEF files are the same). Coordinates are
in micrometres from the block's southwest corner, with the block placed in R0
(notch to the northeast).

From release 1.3 the block is the 160 MHz grade, with ``core_clk`` at 6.25 ns.
Run signoff-7 was timed at 7.5 ns, in the 133 MHz grade of releases 1.0 to
1.2.1. Where the period changes what the chip must meet, this document gives
the value at 6.25 ns, and the clock insertion delays, port timing, reset shares
and SRAM leads come from release 1.3's release run, signoff-13, where the text
says so. Software that takes a decision rate from ``EVENT_COUNT`` must
poll it more often than every 13.1 ms, because the counter can wrap that soon
at 160 MHz and ``INFO`` reads the same in both grades (interface document,
section *Counters and versions*).


The 20-unit derivative of release 2.0 is a block of its own with the same
ports, edges, supply rule, modes and budgets on a larger L, for the chip whose
menus need 20 condition units. Its figures are in section `The 20-unit
derivative`_ at the end; everything else here holds for it as written, and no
figure outside that section is the derivative's.

Outline and notch
=================

The die is a polygon of six vertices.

.. list-table::
   :header-rows: 1

   * - Vertex
     - x (um)
     - y (um)
   * - Southwest corner
     - 0
     - 0
   * - Southeast corner
     - 2100
     - 0
   * - Notch, south edge, east end
     - 2100
     - 1152
   * - Notch's inner corner
     - 1106
     - 1152
   * - Notch, west edge, north end
     - 1106
     - 2192
   * - Northwest corner
     - 0
     - 2192

The bounding box is 2,100 x 2,192 um (4,603,200 um2). The notch, which the link
receiver bank fills, is the rectangle from (1106, 1152) to (2100, 2192), 994 um wide
and 1,040 um high. The core inside the die is an L of a 2,080 um square with a
1,040 um notch, from (10, 56) to (2090, 2136), with its inner corner at (1050, 1096).
Between the core and the die edge the block keeps a 56 um band on every edge that
carries a supply bus (the south edge, the west leg's north edge and both notch
edges) and a 10 um band on the west and east edges.

The block's own database holds a placement blockage over the notch and routing
obstructions on every layer over it, 2 um clear of its edges. The hand-off abstract
leaves the notch free for the receiver bank and for the chip's wiring.

.. figure-from: signoff-7

Nothing of the block lies in the notch (the project's floorplan check found
0 cells, 0 rows and 0 wires there).


Macros
======

The block holds 13 SRAMs, none of them turned by 90 degrees. The specification,
section *Macro placement*, gives each one's orientation and lower-left corner in
die coordinates. Each cluster fills its arm of the L. Nearest the notch's inner
corner lies a logic band 106 um deep, then the two lookup SRAMs, then the four
parameter SRAMs in two facing pairs. The pins of each pair face a unit channel
148 um high between them, and where two SRAMs stand back to back, on their sides
without pins, they are 12 um apart.
Beside the notch each arm keeps a column 198 um wide free of macros, and at the
arm's far side the SRAMs stand 58 um from the core's edge. The instruction SRAM
lies in the corner square, south of the register file.

.. figure-from: signoff-7

These are the floorplan's settings. Placing the SRAMs on the row grid moves each
by up to half a row (1.89 um) north or south, so in the layout of run signoff-7 the
unit channels are 145.8 um high in the north arm and 149.6 um in the east arm,
and the SRAM backs stand 13.5 and 9.7 um apart.


Object pins and the receiver
============================

The receiver bank abuts the block along the notch's west edge (x = 1106) and south
edge (y = 1152). All 82 object pins and ``core_clk`` sit on these two edges,
starting 20 um from the notch's inner corner, so the receiver should bring its
outputs to the same places on its own side of the edge.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Edge
     - Layer
     - Pins, in order from the inner corner
     - Place and pitch
   * - Notch's west edge, x = 1106
     - Metal3
     - ``obj_valid``, ``obj_first``, ``obj_event[0]`` to ``[15]``,
       ``obj_data[0]`` to ``[31]`` (50 pins)
     - y 1171.80 to 1254.12, 1.68 um pitch
   * - Notch's south edge, y = 1152
     - Metal2
     - ``core_clk``, ``obj_data[32]`` to ``[63]`` (33 pins)
     - x 1126.08 to 1187.52, 1.92 um pitch

Each pin is a 0.20 x 0.72 um shape that runs from the edge into the block in its
layer's preferred direction. On the notch edges the shapes stand 0.5 um inside the
edge (x 1104.78 to 1105.50 on the west edge, y 1150.78 to 1151.50 on the south
edge), because the router's checker takes a pin that touches the notch edge as a
short with the outside. The chip therefore joins each pin to the receiver with a
short wire of its own, at least 0.5 um long, on the pin's layer and track. Candidates
2k arrive on the vertical edge and candidates 2k+1 on the horizontal one, as the
interface document packs them into ``obj_data``.

.. figure-from: signoff-7

Behind each object pin there is one input cell, a buffer on 69 of them and a
delay cell (``sg13g2_dlygate4sd2_1`` or ``sg13g2_dlygate4sd3_1``) on the other 13,
then hold cells on 69 of them (92 ``sg13g2_buf_1`` and 2 ``sg13g2_dlygate4sd1_1``
cells in all, one to three per pin) and a pair of inverters on each of
``obj_event[7]``, ``obj_event[9]`` and ``obj_event[13]``, and then the pin
register, with no logic between them.


Pins by interface
=================

.. list-table::
   :header-rows: 1
   :widths: 24 8 20 10 38

   * - Interface
     - Pins
     - Edge
     - Layer
     - Place, from south to north or west to east
   * - Objects and ``core_clk``
     - 83
     - notch's west and south edges
     - Metal3, Metal2
     - as in the table above
   * - Decisions: ``dec_valid``, ``dec_error``, ``dec_event[15:0]``,
       ``dec_word[63:0]``
     - 82
     - south edge, y = 0
     - Metal2
     - x 971.52 to 1127.04 in that order, bit 0 first, 1.92 um pitch (one
       step of 1.44 um and one of 2.40 um where the place is rounded to the
       track)
   * - APB, its clock and both resets: ``apb_clk``, ``apb_rst_n``,
       ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``, ``core_rst_n``
     - 88
     - west edge, x = 0
     - Metal3
     - y 485.10 to 631.26 in that order, bit 0 first, 1.68 um pitch
   * - Test: ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 20
     - west edge, x = 0
     - Metal3
     - y 632.94 to 664.86 in that order, bit 0 first, 1.68 um pitch

The 273 signal pins are 0.20 x 0.72 um shapes on the routing tracks. On the south
and west edges they touch the die edge. The decision pins are centred on the corner
square's east side (x = 1050), where the output registers sit, and the west pins on
the corner square's west edge.


Supply taps and IR drop
=======================

The block's supply pins are exactly ten TopMetal1 shapes of 20 x 20 um, five per
rail, where the chip's TopMetal2 straps cross the outline. At each place a VDD
shape lies on the outer supply bus at the outline and a VSS shape beside it on the
inner bus, 10 um apart along the edge. At the notch's inner corner the two shapes
sit diagonally, 4 um apart, on the corners of the two buses.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Place
     - VDD shape (um)
     - VSS shape (um)
   * - West leg's north edge, pair at x = 270
     - (245.06, 2170) to (265.06, 2190)
     - (275.06, 2146) to (295.06, 2166)
   * - West leg's north edge, pair at x = 790
     - (765.02, 2170) to (785.02, 2190)
     - (795.02, 2146) to (815.02, 2166)
   * - South edge, pair at x = 530
     - (505.04, 2) to (525.04, 22)
     - (535.04, 26) to (555.04, 46)
   * - South edge, pair at x = 1570
     - (1544.96, 2) to (1564.96, 22)
     - (1574.96, 26) to (1594.96, 46)
   * - Notch's inner corner
     - (1084, 1130) to (1104, 1150)
     - (1060, 1106) to (1080, 1126)

Your TopMetal2 straps must cover these shapes and connect to them with TopVia2
inside them. Feed all five taps of each rail. The block's IR figures hold every tap
at the supply voltage, and a tap left open was never analysed.

Inside the block, TopMetal1 carries the buses along the tapped edges (20 um per
rail, VDD outside, VSS inside) and vertical straps over the whole L (6 um wide, one
VDD and one VSS strap every 80 um), which drop via stacks to every Metal1 rail that
they cross. Metal5 straps join them and cross the SRAMs' Metal4 supply pins.

The static drop limit is 2% per rail at 1.25 times full-load power. Static drop is
linear in the load current, so the block's share at its own full load is
2% / 1.25 = 1.6%, or 19.2 mV of the 1.20 V supply, measured from its taps. The
chip's drop from its supply to the taps adds to this, so the chip's own grid must
keep its drop within what the chip's budget leaves after the block's 1.6%.

.. figure-from: signoff-7

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Static drop (run signoff-7)
     - VDD
     - VSS
   * - Sign-off, at the workload's 117.3 mW
     - 0.61% (7.27 mV)
     - 0.49% (5.93 mV)
   * - Project's IR map, at 1.25 times the workload's 115.7 mW
     - 0.75% (8.98 mV)
     - 0.61% (7.34 mV)
   * - Limit at full load, the block's share
     - 1.6% (19.2 mV)
     - 1.6% (19.2 mV)

.. figure-from: signoff-7

The worst point of VDD is in the west leg near its west edge, at (34, 1587) in
sign-off and at (12, 1588) in the project's IR map, and that of VSS is just north
of the corner square, at (405, 1160) and (398, 1160). All of them lie far from the
south taps and the notch tap. At full load each rail carries about 100 mA
(117.3 mW at 1.20 V is 97.7 mA) through its five taps. The share of each tap was
not measured. Most of the current is the SRAMs', whose power rests on their
typical-corner Liberty, so these figures are estimates.


Layers
======

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Layer
     - Use inside the block
     - Left to the chip
   * - Metal1
     - Cell wiring and the supply rails. No signal wire.
     - nothing over the die
   * - Metal2 to Metal5
     - Signals (the router is held to Metal2 to Metal5). Metal4 also holds the
       SRAMs' supply pins, and Metal5 the supply straps that join TopMetal1
       and cross the SRAMs.
     - nothing over the die
   * - TopMetal1
     - Supply straps, buses and the ten tap shapes only. No signal.
     - nothing over the die
   * - TopMetal2
     - Not used.
     - the whole die, including the straps that feed the taps

.. figure-from: signoff-7

Sign-off found 0 signal nets above Metal5 and 0 supply nets above TopMetal1. The
routed signal wire is 558 mm on Metal2, 1,050 mm on Metal3, 982 mm on Metal4 and
1,012 mm on Metal5, with none on Metal1. The notch is outside the die, so every layer
there is the chip's.


Clocks
======

``core_clk`` runs at 6.25 ns (160 MHz) and ``apb_clk`` at 20 ns (50 MHz).
``core_clk`` enters on the notch's south edge next to the inner corner, which is
the centre of the L. Its root buffer sits at the inner corner and feeds, beside it,
one tap for the corner square and one for each cluster, so that every branch's
tree starts at the corner. Each branch is balanced on its own below its gates,
and the branches are evened by delay cells ahead of their taps. The register trees
are built from buffers and inverters of at most eight times the smallest drive.
The SRAMs hang on memory taps, also at the corner, that clock them about 0.9 ns
before their registers, within a window of 0.85 to 1.2 ns at the slow corner
that the specification derives for 6.25 ns (sections *Clock tree* and
*Release 1.3 budgets at 6.25 ns*). Their trees are
built after the registers', from every cell size and to a sharper slew aim, and
the net of each memory tap gets a trunk buffer halfway to each load more than
450 um away. Where an SRAM would lead its capture registers by less than 0.87 ns,
every branch tap gets a delay cell, and after routing an SRAM that leads by more
than 1.16 ns gets a delay cell ahead of its clock pin. In release 1.3 the SRAMs
lead their capture registers by 1.026 to 1.159 ns at the slow corner on the
final layout (run signoff-13, ``make check-leads``). ``apb_clk`` enters on the west edge and has
its own small tree on the west side. The two clocks are asynchronous, with any
phase relation.

.. figure-from: signoff-13

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Insertion delay from the clock pin to the register clock pins, min /
       mean / max (ns), run signoff-13, without the OCV derates
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``core_clk``, 6,253 registers
     - 1.783 / 1.886 / 1.997
     - 1.113 / 1.185 / 1.261
     - 0.730 / 0.788 / 0.863
   * - ``apb_clk``, 143 registers
     - 0.621 / 0.627 / 0.635
     - 0.389 / 0.393 / 0.402
     - 0.260 / 0.263 / 0.270

.. figure-from: signoff-13

The skew of the ``core_clk`` registers is 0.215 ns at the slow corner. The port
registers, which the budgets below count from, lie within 0.086 ns of their mean on
``core_clk`` and within 0.006 ns on ``apb_clk`` at the slow corner, against the
limits of 0.5 and 0.6 ns that sign-off sets. In release 1.1's layout (run
signoff-7) the clock pins loaded the chip's clock with 37.8 fF (``core_clk``) and
32.7 fF (``apb_clk``) at the slow corner, the net from the pin to a root buffer
(``sg13g2_buf_16``); release 1.3 keeps that root buffer, and its pin loads were
not measured again.

The block was signed off with 0.2 ns of setup uncertainty and 50 ps of hold
uncertainty on both clocks, with every input driven like an ``sg13g2_buf_4``.
Jitter of your clock at the pins must stay within that uncertainty.

Every port budget counts from a reference edge, which is the clock edge at the
block's pin delayed by the mean insertion delay to the port registers (1.886 ns for
``core_clk`` and 0.627 ns for ``apb_clk`` at the slow corner, as in the table).
Your clock tree must therefore treat the block's clock pin as a sink with that
insertion delay and clock the receiver's launching flops, the final-decision
block's capture flops and the APB master in step with the reference edge. The skew
between your flops and the reference edge is not inside the block's budgets. It
must fit as follows.

Your own path here is the clock-to-output of your launching flop and the wire to
the pin at an input, and the wire from the pin with the setup or hold time of your
capturing flop at an output.

* Setup. Your flop's clock may lag the reference edge (at an input) or lead it (at
  an output) by no more than the outside budget less your own longest path at the
  slow corner.
* Hold. The sign-off took the data at every input and output to change no earlier
  than the reference edge (minimum delay 0). Your flop's clock may lead the
  reference edge (at an input) or lag it (at an output) by no more than your own
  shortest path plus the block's hold margin in the table under
  `Port timing budgets`_, at the fast corner. These margins are small, and
  `Transitions and hold margin`_ gives the least that later layouts keep.

In ``shift`` mode both clocks run at 40 ns (25 MHz) from the tester.


Resets
======

Each domain has its own active-low reset, ``core_rst_n`` for ``core_clk`` and
``apb_rst_n`` for ``apb_clk``. You can apply either one alone, in any order, while
the other domain runs. Each is caught asynchronously by a catch flop and released
through two flops on its own clock, so you need no synchronizer of your own, and a
pulse of any width resets the domain for at least one cycle. Both clocks must run
while a reset acts, because the domain enters reset at a clock edge.

For a reset input that changes between rising edges e0 and e1 of its own clock, the
specification (section *Resets*) gives these edges.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Effect
   * - ``core_rst_n`` falls
     - The core enters reset just after e2. Every ``dec_*`` output falls to 0
       at e2, together. A decision loaded at e1 still leaves whole.
   * - ``core_rst_n`` rises
     - The core leaves reset just after e3. Object words sampled at e1, e2 and
       e3 are ignored and not counted, and the first word accepted is the one
       at e4.
   * - ``apb_rst_n`` falls or rises
     - The same edges on ``apb_clk``. Every access completes with
       ``apb_pslverr`` while the APB side is in reset. After the release, an
       access whose setup phase is in the cycle that starts at the second
       ``apb_clk`` edge, or later, is performed.
   * - Core reset seen from APB
     - The APB side sees the core reset on ``apb_clk`` and answers every access
       with ``apb_pslverr`` until the core is out of reset and linked again.
       An access whose setup phase is in the first ``apb_clk`` cycle after
       ``core_rst_n`` rises always ends with ``apb_pslverr``. The interface
       document, section *Requests that meet*, gives every case.

A master that drops an access at an APB reset must show ``apb_psel`` = 0 at an
``apb_clk`` edge before the setup phase of its next access (interface, section
*Protocol*). A master whose reset clears ``apb_psel`` at once always does. Then
from releases 1.3.1 and 2.0.1 on the dropped access's answer never reaches the
next access; in earlier releases it can, and the next access can end with no
wait state, OKAY and the dropped access's data.

At power-up, hold both resets low with both clocks running, then release them in
either order.

.. figure-from: signoff-7

The project's four-state check held both resets for 101.3 ns (about five
``apb_clk`` and 13 ``core_clk`` cycles at 7.5 ns) from an unknown start, and no
control output of the final netlist was unknown after the release (run
signoff-7). After a
core reset the block is stopped, with both clusters enabled and menu 0 selected.
A core reset keeps the tables, but after power-up they are unknown, so you must
load them over APB before you set the run bit.

The resets are timed as asynchronous inputs. The constraints bound every path from
``core_rst_n`` by one core period, 6.25 ns, and every path from ``apb_rst_n`` by
one APB period, 20 ns, and `Using the Liberty views`_ gives the part of each
bound that the block takes. The 160 MHz grade leaves your path to
``core_rst_n`` 3.61 ns at the slow corner (run signoff-12) instead of 4.94 ns,
which is an interface change of the grade. Keep ``test_mode`` and ``scan_en`` at 0 in
functional use and change them only while both
resets are asserted. With ``test_mode`` at 1 both reset synchronizers are bypassed,
so each reset pin acts directly on the flops of its domain. A core reset released
in that mode loads nothing into the configuration, ``REDUCE`` or counter
registers (see `Scan test`_).


Scan test
=========

.. figure-from: signoff-7

Every flip-flop except the 15 synchronizer and reset-synchronizer stages is a scan
flop, 6,757 in all. The chains are stitched by place after the first global
placement.

.. figure-from: signoff-7

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in`` and ``scan_out`` bit)
     - Clock
     - Flops, run signoff-7
   * - 0 to 5
     - ``core_clk``
     - 828 each
   * - 6 and 7
     - ``core_clk``
     - 827 each
   * - 8
     - ``apb_clk``
     - 135

With ``test_mode`` at 1 both reset synchronizers are bypassed, so the reset pins
act directly on the flops. With ``scan_en`` at 1 every clock gate is open and every
scan flop loads its chain input. ``scan_en`` drives a buffer tree to every scan flop
and to every clock gate's test enable. A tester drives the block as follows.

1. With both resets asserted, set ``test_mode`` to 1 and ``scan_en`` to 1.
2. With the clocks stopped, release both resets. They must stay released while the
   chains shift, since they clear the flops directly in this mode.
3. Shift with both clocks at up to 25 MHz (40 ns). A full load takes 828 cycles,
   about 33 us. The budgets at the scan pins are 10 ns each way (a quarter period)
   from the reference edge.
4. To capture, stop the clocks, set ``scan_en`` to 0, give the capture pulses, stop
   the clocks again and set ``scan_en`` back to 1.
5. Change ``test_mode`` and any reset only while the clocks are stopped.

A core reset released with ``test_mode`` at 1 loads nothing into the
configuration, ``REDUCE`` or counter registers, whatever the last APB write held
and wherever in the cycle the release falls. In the RTL of run signoff-3 (commit
3ec5d39) such a release loaded the last APB write data into the ``REDUCE``
registers and added 1 to each counter. Commit 1262fed keeps the clock gates of
these registers shut for a test-mode reset, and the bench run ``test_reset``
checks it with releases at three phases of the core cycle (run bench-2). The
layouts of runs route-2, signoff-4, signoff-5 and signoff-7 are built from that RTL.

.. figure-from: signoff-7

The project's shift simulation of the final netlist ran both clocks in phase at
40 ns with both resets released and ``scan_in`` changed at the falling edge, and
shifted 892 bits through every chain with none wrong.

The constraints have two modes, ``func`` and ``shift``. Changes of ``test_mode`` and
``scan_en`` are not timed, since both are held constant in each mode. Capture has no
mode of its own. Its paths are the functional ones, timed at the core period of
6.25 ns (7.5 ns in run signoff-7), and the direct reset paths of ``test_mode`` = 1
are timed in ``shift``. The SRAMs are not in the chains. Their BIST inputs are
tied inactive, so you test them through table loads and read-back over APB.


Port timing budgets
===================

The object, decision and APB budgets are the specification's and stand in the
sign-off limits. The scan budgets are a quarter of their clock's period in each
mode. Each budget counts from the reference edge given under `Clocks`_, and the
minimum delay is 0 at every port in both directions.

.. figure-from: signoff-13

.. list-table::
   :header-rows: 1
   :widths: 20 16 24 20 20

   * - Ports
     - Clock
     - Outside budget, maximum (``func``), at 6.25 ns
     - Worst setup slack at slow, run signoff-13 (ns)
     - Worst hold slack at fast, run signoff-13 (ns)
   * - ``obj_*`` in
     - ``core_clk``
     - 2.7 ns input delay, driven like an ``sg13g2_buf_4``
     - 1.624 (``obj_event[11]``)
     - 0.132 (``obj_data[30]``)
   * - ``dec_*`` out
     - ``core_clk``
     - 3.8 ns output delay, 20 fF load
     - 0.929 (``dec_event[14]``)
     - 0.373 (``dec_word[33]``)
   * - APB requests in
     - ``apb_clk``
     - 9 ns input delay
     - 10.108 (``apb_paddr[13]``)
     - 0.098 (``apb_paddr[5]``)
   * - APB responses out
     - ``apb_clk``
     - 9 ns output delay, 10 fF load
     - 10.061 (``apb_prdata[1]``)
     - 0.138 (``apb_prdata[24]``)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 1.5625 ns each way in ``func`` (a quarter of 6.25 ns), 10 ns in
       ``shift``, 10 fF load
     - 27.935 in ``shift``, 2.622 in ``func`` (``scan_out[5]``)
     - 0.153 (``scan_in[4]``)
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``apb_clk``
     - 5 ns each way in ``func``, 10 ns in ``shift``, 10 fF load
     - 29.066 in ``shift``, 14.066 in ``func`` (``scan_in[8]``)
     - 0.127 (``scan_in[8]``)
   * - ``core_rst_n``, ``apb_rst_n``
     - asynchronous
     - no budget, bounded inside by 6.25 ns and 20 ns from the pin
     - recovery at the catch flops, 3.614 and 18.957
     -

The slack is the block's margin beyond the budget. Keep your paths within the
budget, since later layouts need not keep that margin. In the 133 MHz grade
(run signoff-7, 7.5 ns) the same ports had +2.692 ns on ``obj_*``, +2.356 ns on
``dec_*`` and 4.947 ns of recovery from ``core_rst_n``. The budgets themselves
do not change with the period, because the wires outside the block set them.

Beyond the budgets, the chip must meet the following.

* Each output is driven by one port buffer and is signed off into a load of 20 fF
  (``dec_*``) or 10 fF (APB and scan). The final-decision block is across the die,
  so put a repeater next to the south-edge pins and keep the load on each pin within
  these figures.
* Each input is signed off with the transition of an ``sg13g2_buf_4`` driver. Drive
  every input at least that strongly.
* ``dec_valid`` is a one-cycle strobe with no ready, and every ``dec_*`` output
  changes only at a rising edge of ``core_clk``, a core reset included. The
  final-decision block must take every decision in its cycle.
* The APB port is synchronous to ``apb_clk``. The crossing to ``core_clk`` is inside
  the block, so the chip adds none.


Transitions and hold margin
===========================

From the layout of run route-2 on, the block holds its nets to transition limits
of its own at every corner and in both modes (specification, section
*Transition limits*). Data nets and the static nets (``scan_en``, ``test_mode``
and the reset nets) are held to 0.625 ns, a tenth of the 6.25 ns period (0.75 ns
in the 133 MHz grade), and every net of the clock network to 0.30 ns, the net
from each clock pin to its root buffer included. The limits
are checked with the inputs driven like an ``sg13g2_buf_4`` and the outputs
loaded as under `Port timing budgets`_. At the pins this means the following.

* Every output reaches its pin with a transition of at most 0.625 ns into the
  signed-off load.
* Every data input is held to 0.625 ns, and each clock pin to 0.30 ns, with that
  driver and no wire of yours. Bring your edges to the
  pins at least that fast.

Hold is repaired to 0.05 ns of slack beyond the 50 ps of hold uncertainty, at
the slow and the fast corner (specification, section *Hold target*). The target
also holds at every port, with the data changing no earlier than the reference
edge, so from the layout of run route-2 on each port has at least 0.05 ns of
hold margin in the flow's timing. The margins in the table under
`Port timing budgets`_ are sign-off's on the layout of run signoff-7. The
target covers the error of the block's own extraction and clock arrivals, and
the skew of your flops against the reference edge is yours, as under `Clocks`_.

.. figure-from: signoff-7

The ECO stage of run signoff-7 ended, on the flow's own extraction, with a worst
hold slack of 0.241 ns at the slow corner and 0.073 ns at the fast corner over
all paths, and with no pin over its transition, load or fanout limit. Sign-off
of that layout measured 0.240 ns at the slow corner and 0.073 ns at the fast
corner.


Power
=====

The block has one supply at 1.20 V. Power was measured at the typical corner on the
routed layout, with the activity of three bench runs on the final netlist, each over
a window of its steady state. Full load runs both clusters, every unit and a
32-instruction menu, with events every 32 cycles. Idle has the clock running, the
tables loaded, the run bit set and no events. Partial load has cluster 1 disabled
and an eight-instruction menu, with events every 32 cycles.

.. figure-from: signoff-7

.. list-table::
   :header-rows: 1

   * - Load, run signoff-7
     - Standard cells (mW)
     - SRAMs (mW)
     - Total (mW)
     - Standard cells, share of full load
     - Limit
   * - Full
     - 50.71
     - 65.03
     - 115.74
     - 100%
     -
   * - Partial
     - 14.00
     - 2.60
     - 16.60
     - 27.6%
     - 55%
   * - Idle
     - 4.04
     - 0.002
     - 4.04
     - 8.0%
     - 15%

.. figure-from: signoff-7

These are the project's own figures. Sign-off's own measure of the full load is
117.3 mW, 65.4 mW of it the SRAMs', 10.3 mW the clock network and 0.011 mW leakage.
The SRAM figures rest on the SRAMs' typical-corner Liberty, which has one energy per
access, and the activity comes from a simulation without cell delays, so glitch
power is left out. All of them are estimates. Power at the slow and fast corners was
not measured. For the supply plan of the 133 MHz grade take about 100 mA per
rail at full load, about 14 mA at partial load and about 3.4 mA idle. In the
160 MHz grade the switching power rises about 1.2 times, so take about 120 mA
per rail at full load. That is an estimate scaled from run signoff-7, and
release 1.3's own figures follow from its release run.


What the block leaves to the chip
=================================

.. figure-from: signoff-7

* Fill and density. The rows hold 105,281 filler cells and no decoupling cells.
  The flow adds no metal fill to the GDS, and sign-off's DRC did not check density,
  so the chip's fill and density checks must cover the block's area as well.
* Antennas at the boundary. Sign-off found 0 antenna violations on the block's own
  nets, which carry no antenna diodes, so no port net has one either. Every input
  pin but the unused ``apb_paddr[1:0]`` drives only the gates of buffers or delay
  cells (mostly ``sg13g2_buf_1``), one cell on each pin but ``test_mode``, which
  drives two buffers, so
  the chip's antenna check must include its wires up to the pins, and a diode,
  where needed, goes on the chip's side.
* DRC and LVS across the edge. The block alone is DRC clean with the main and the
  extra rules and LVS clean, with the SRAMs as black boxes. Spacing between the
  block's edge shapes and the receiver bank's, and the wires that join them, are
  checked only at the chip.
* Routing. TopMetal2 over the whole die and every layer in the notch are the
  chip's.


Hand-off views
==============

``make handoff`` writes the views into ``build/handoff/`` from the final
layout. It never rebuilds the layout, and stops if the final database, DEF or
GDS is missing. ``make check-handoff`` then checks each view against the final
layout and against the whole sign-off run of the same layout, so it runs after
that sign-off. Every view is final.

.. list-table::
   :header-rows: 1
   :widths: 11 20 37 32

   * - View
     - File
     - Contents
     - Check
   * - GDS
     - ``hodder_gtl.gds``
     - The signed-off merge of the final layout.
     - Its checksum equals that of the file that sign-off judged, and sign-off's
       verdict is PASS.
   * - LEF
     - ``hodder_gtl.lef``
     - SIZE is the bounding box, and an OVERLAP polygon gives the L. The pins
       are those of the final DEF, with VDD and VSS as the five TopMetal1 taps
       each. Metal1 to TopMetal1 are blocked over the L except round the pins,
       and TopMetal2 is left to the chip.
     - Outline, pins, taps and blockages against the final DEF, and every pin
       shape against the GDS.
   * - Netlist
     - ``hodder_gtl.v``
     - The final netlist, with the SRAMs as instances and the fill cells
       included.
     - Every component of the final DEF, by name and master.
   * - SPEF
     - ``hodder_gtl.spef``
     - One nominal extraction with the kit's only rule set and the technology
       LEF's resistances, used at every corner.
     - Its header names every corner, and every routed signal net of the final
       DEF has a parasitic network.
   * - SDC
     - ``hodder_gtl_func.sdc``, ``hodder_gtl_shift.sdc``
     - The boundary of each mode, ports and clocks only, with the reasons of
       the exceptions and the reset and crossing bounds.
     - No internal object is named, every port is named, every maximum delay
       of the mode's constraints is there with the same value, paths from
       ``core_rst_n`` and ``apb_rst_n`` are bounded, and the timer reads it
       back against the netlist with no warning.
   * - Liberty
     - ``hodder_gtl_slow.lib``, ``hodder_gtl_typ.lib``, ``hodder_gtl_fast.lib``
     - Timing models of the functional mode, one per corner. Shift mode is not
       in them.
     - Timed as a chip would time them, each port arc agrees with sign-off's
       port timing within 20 ps or 3% of its clock's mean insertion delay,
       whichever is larger.
   * - Spare-cell map
     - ``hodder_gtl_spares.csv``
     - Every spare cell and tie: instance, cell, place, orientation, module,
       chain and position for a spare flop, used or free.
     - Every spare and tie of the final DEF, row by row, with its state read
       from the DEF's connections.

The antenna figures on the LEF's pins are taken from the router's own abstract
and are not checked. Sign-off scales the wire capacitance of the extraction by
1.12 at the slow corner and by 0.88 at the fast corner, and the SPEF's header
says so. To use the SPEF at those corners, scale its ``*C_UNIT`` by the same
factors.

.. figure-from: signoff-7

On the layout of run signoff-7 every view passed its check. The largest
differences between a Liberty arc and sign-off's port timing were 39, 25 and
14 ps at the slow, typical and fast corners, against tolerances of 56 ps
(``core_clk``) and 61 ps (``apb_clk``) at the slow corner.


Using the Liberty views
=======================

Time the Liberty views with propagated clocks. Your clock tree drives
``core_clk`` and ``apb_clk``, and each view adds the block's own insertion delay
inside its arcs, so set no clock latency on those pins.

Derate the views' delay arcs as you derate the chip's own cells. The block was
signed off with ``set_timing_derate -early 0.95`` and ``-late 1.05`` on cell and
net delays. The clock-to-output arcs are nominal, while the setup and hold arcs
already contain the block's on-chip variation, so apply no check derate
(``-cell_check``) to the block.

The views contain no clock uncertainty. The block used 0.2 ns for setup and
0.05 ns for hold, and your own constraints set the chip's.

The budgets in ``hodder_gtl_func.sdc`` count from the clock's mean arrival at the
block's registers, which the views do not contain. Add that arrival to each
input budget and subtract it from each output budget, scaled by the late derate
(1.05) for the setup budgets (``-max``) and by the early derate (0.95) for the
hold budgets (``-min``).

.. figure-from: signoff-13

.. list-table::
   :header-rows: 1

   * - Mean arrival at the registers (ns), run signoff-13
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 1.886
     - 1.185
     - 0.788
   * - ``apb_clk``
     - 0.627
     - 0.393
     - 0.263

.. figure-from: signoff-13

For example, at the slow corner the setup budget of ``obj_*`` becomes an input
delay of 2.7 + 1.05 x 1.886 = 4.680 ns from the ``core_clk`` edge at the pin,
and that of ``dec_*`` an output delay of 3.8 - 1.05 x 1.886 = 1.820 ns.

The views leave out the reset bounds. The block's constraints bound every path
from ``core_rst_n`` by one core period, 6.25 ns (``set_max_delay``), and every
path from ``apb_rst_n`` by 20 ns, counted from the pin, and drop the hold checks
of both, because the resets assert at any time and release through synchronizers. No
Liberty arc holds such a bound. The part of each bound that the paths inside the
block take, as the block's timer counts them, is given below, and the rest is
left for your path to the pin. The timer counts each reset input from the mean
clock arrival at the registers (the reference of the port budgets), so the part
inside the block includes that arrival, and on the path to the catch flop also the
flop's recovery time; the wire and buffers from the pin to the catch flop alone
take about 0.38 ns at the slow corner. At every corner the worst path from
``core_rst_n`` is the one into a gate of the test-mode reset bypass, which takes
3 to 8 ps more of the bound than the one to the catch flop.

.. figure-from: signoff-7

.. list-table::
   :header-rows: 1
   :widths: 16 12 48 24

   * - Reset
     - Bound (ns)
     - Inside the block, slow / typical / fast (ns)
     - Left to the chip at slow (ns)
   * - ``core_rst_n``, release 1.3 (160 MHz)
     - 6.25
     - 2.64 / 1.64 / 1.09 (run signoff-12)
     - 3.61
   * - ``core_rst_n``, releases 1.0 to 1.2.1 (133 MHz)
     - 7.5
     - 2.56 / 1.59 / 1.05 (run signoff-7)
     - 4.94
   * - ``apb_rst_n``, release 1.3
     - 20
     - 1.04 / 0.64 / 0.43 (run signoff-12)
     - 18.96
   * - ``apb_rst_n``, releases 1.0 to 1.2.1
     - 20
     - 2.54 / 1.57 / 1.05 (run signoff-7)
     - 17.46

The share of ``core_rst_n`` is an interface change of the 160 MHz grade. The
paths inside the block took 2.56 ns of the bound at the slow corner in run
signoff-7, which left the chip 4.94 ns at 7.5 ns. In release 1.3 they take
2.64 ns (run signoff-12: the worst path from ``core_rst_n``, to the catch flop
of the core reset, with 3.614 ns of slack against the 6.25 ns bound, the flop's
recovery time of 0.205 ns included), which leaves the chip 3.61 ns at the slow
corner. A chip whose reset reaches the pin in 4.0 ns meets the 133 MHz
grade's share, but in the 160 MHz grade its reset is caught one ``core_clk``
edge late, and every edge of the reset table under `Resets`_ moves by a cycle.
No Liberty arc carries the bound, so time your reset path with the hand-off
SDC, which carries it as the block's constraints set it:

.. code-block:: tcl

   set_max_delay 6.25 -ignore_clock_latency -from [get_ports {core_rst_n}]

``hodder_gtl_func.sdc`` also carries the bound of 20 ns from ``apb_rst_n``, and
``make check-handoff`` fails when either bound is missing from it or differs
from the block's constraints.

The crossings between ``core_clk`` and ``apb_clk`` are bounded and closed inside
the block, and no port path crosses, so the chip needs no exception for them.

Shift mode is only in ``hodder_gtl_shift.sdc``. There both clocks run at 40 ns,
``test_mode`` and ``scan_en`` are 1, and both resets are bounded by 40 ns.


Metal-only ECOs
===============

From release 1.2 on, the base layers carry 60 spare-cell modules, so that a
fix found after tapeout needs new metal and via masks only. The specification
(section Spare cells) gives the modules' mix, their places and the distance
bound, and the spare-cell map among the hand-off views lists every spare with
its place and state. Each module holds two NAND2, two NOR2 and two inverters,
an AND2, an OR2, an XNOR2, a MUX2, an A21OI, an O21AI, a buffer of drive 4,
and a scan flop behind a clock gate of its own, with five ties. Every register
lies within 200 um of a module.

To write a patch, work from the base's final database, never from a rebuild of
a later RTL:

1. Synthesize the new RTL and find, in the base's netlist, the smallest change
   to the changed registers' next-state logic. Prefer a pin held at a constant
   from a tie cell that still has room within the tie bounds (8 inputs, 60 um)
   over a spare gate, and a spare gate of the nearest module over a far one.
2. Choose connections whose nets run on Metal2 and Metal3 only in the base, and
   keep new gates off critical paths, for example on the slack-rich inputs of
   the gate that ends a path.
3. Write the patch as a script of pin moves, like
   ``eco/release_1_2_1/patch.tcl``: it checks each pin's net in the base first,
   so that it never lands on another layout, and then disconnects and connects
   pins of existing, spare and tie cells only.
4. Route the changed nets alone. The script marks every other net special for
   the routing, which the router then leaves alone, and routes on Metal2 and
   Metal3 only. It removes no fill and runs no repair or legalization, since
   each of these changes the base layers. A hold or transition fix is a
   further hand-written rewiring of spares, routed the same way.
5. Prove it with sign-off's own checks: ``[frozen]`` from the base's final DEF
   (base layers, pins, ports, outline, and Metal4 to TopMetal2 with their
   vias), ``equiv`` against the synthesis of the patched RTL and ``rtl``
   against the patched RTL, then the whole sign-off as for any release.

The 133 MHz parts, releases 1.2 and 1.2.1, are built from commit 79c67d3.
There ``make signoff`` rebuilds release 1.2 from the tree, checks its final
DEF and GDS against the checksums recorded at release 1.2, patches it into
release 1.2.1 and signs off both. A metal-only ECO of the 133 MHz parts is
made on a branch from that commit, in the form that release 1.2.1 has there
(a folder under ``eco/``, its targets in ``eco.mk`` and a sign-off
configuration of its own), and that commit's integration notes give the
steps. Releases 1.0 and 1.1 are built from their own commits, 7ae4124 and
3572b2f, which the releases document lists.

From release 1.3 the tree holds the 160 MHz grade, a new base on every layer
with release 1.2.1's function. ``eco/release_1_2_1`` keeps release 1.2.1's
patches, its patch script and release 1.2's base record as its record. They
apply to the tree of commit 79c67d3, and no make target reads them.

Releases 1.3.1 and 2.0.1 are metal-only ECOs of releases 1.3 and 2.0, and the
tree builds them (``eco/README.rst``). The tree's RTL holds the mend;
``eco/apb_answer/rtl.patch`` is that mend alone. ``make final`` copies the tree
into the build folder, takes the patch back there and builds the copy's whole
flow, which is release 1.3's or 2.0's layout; ``make base-check`` compares its
final DEF and GDS with ``eco/base.txt`` or ``eco/base_u20.txt`` and stops on a
mismatch, or with "no base is recorded" while the record is missing; then
``eco/apb_answer/patch.tcl`` patches the checked base into the release layout.
A record holds for the thread count in it, ``THREADS=8``.

To add the next ECO on releases 1.3.1 and 2.0.1:

1. Build both releases with ``make final THREADS=8`` and run ``make
   base-check``. Write each release layout's checksums into a base record of
   its own, as the two records are written.
2. Mend the RTL, and write the mend alone as a patch with paths from the
   project's root, as ``eco/apb_answer/rtl.patch`` is. The copy of the tree
   that builds the bases must take both mends back, so that it builds the
   RTL of releases 1.3 and 2.0; add the new patch to the ones that
   ``eco.mk`` takes back, after ``rtl.patch``.
3. Write the patch script in a new folder under ``eco/``, from the
   released layout's names, and run it in ``eco.mk`` after
   ``eco/apb_answer/patch.tcl``, on its database, with the new base check
   between them.
4. Keep ``[frozen]`` in both sign-off configurations, from the released
   layout's final DEF, with the no-cell-change goals, and run ``make signoff
   THREADS=8``.

A patch routed on Metal2 and Metal3 changes at most the masks of Metal1 (where
a new route reaches a pin), Via1, Metal2, Via2 and Metal3, against every mask
for a new base. Sign-off's ``[frozen]`` check proves every other layer
unchanged; ``scripts/gds_mask_diff.py`` compares the patched GDS with the
base's layer by layer (``make patch-masks`` here, ``make eco-masks`` at commit
79c67d3). The patches of releases 1.2.1 (run signoff-10), 1.3.1 and 2.0.1
(run record of releases 1.3.1 and 2.0.1) each changed four masks, Via1,
Metal2, Via2 and Metal3: the router's new Metal1 shapes, where its Via1 cuts land on cell
pins, lie inside the pins' own Metal1, so the Metal1 mask stays as it was.


The 20-unit derivative
======================

Release 2.0, sign-off level ``hodder_gtl_u20``, is the block at 20 units for
the chip that needs them; release 1.3 stays the block of the 16-unit chip.
Releases 2.0.1 and 1.3.1 are their layouts with the APB mend of `Metal-only
ECOs`_, and everything below holds for them. Its
ports, pin order, layers, modes, budgets, resets, scan and ECO rules are
release 1.3's, as the sections above give them; this section gives what
differs. Every figure comes from run signoff-15, the release run of release
2.0 on a clean checkout of commit f96e7a9 (``make signoff THREADS=8
SIGNOFF_ARGS=--record``, the derivative's part), unless the text names another
run. The layout is the one of ``eco/base_u20.txt``.

.. figure-from: signoff-15

Outline, pins and taps
----------------------

The die is a polygon of six vertices, in micrometres from its southwest
corner: (0, 0), (2270, 0), (2270, 1322), (1276, 1322), (1276, 2362) and
(0, 2362). Its bounding box is 2,270 x 2,362 um (5,361,740 um2), 170 um wider
and taller than release 1.3's. The notch is the rectangle from (1276, 1322) to
(2270, 2362), and the same link receiver bank of 1,040 x 1,040 um in the core
fills it. The core is an L of a 2,250 um square with the 1,040 um notch, from
(10, 56) to (2260, 2306), with the same bands as release 1.3 (56 um on the
edges with a supply bus, 10 um on the west and east edges). The L's rows hold
3,978,689 um2, of which the cells and SRAMs fill 49.8%.

.. list-table::
   :header-rows: 1
   :widths: 30 18 14 38

   * - Pins
     - Edge
     - Layer
     - Place
   * - ``obj_valid``, ``obj_first``, ``obj_event[15:0]``, ``obj_data[31:0]``
       (50)
     - notch's west edge, x = 1276
     - Metal3
     - y 1341.90 to 1424.22, from 20 um beyond the inner corner
   * - ``core_clk``, ``obj_data[63:32]`` (33)
     - notch's south edge, y = 1322
     - Metal2
     - x 1296.00 to 1357.44
   * - Decisions (82)
     - south edge, y = 0
     - Metal2
     - x 1141.44 to 1296.96, centred on the corner square's east side
   * - APB, ``apb_clk`` and both resets (88)
     - west edge, x = 0
     - Metal3
     - y 570.36 to 716.52
   * - Test and scan (20)
     - west edge, x = 0
     - Metal3
     - y 718.20 to 750.12

The pin shapes, their order and pitch and their 0.5 um setback on the notch
edges are release 1.3's (`Object pins and the receiver`_, `Pins by
interface`_). Each supply has five TopMetal1 taps, two on the west leg's north
edge at its quarter points, two on the south edge at its quarter points and one
at the notch's inner corner: VDD at (298, 2350), (903, 2350), (558, 12),
(1682, 12) and (1264, 1310), VSS 30 um east or 24 um inward of each
((328, 2326), (933, 2326), (588, 36), (1712, 36) and (1240, 1286)). At 1.25
times its full load the block drops at most 11.86 mV (0.99%) on VDD and
9.69 mV (0.81%) on VSS (``make check-ir``), against 2%. The 15 SRAMs stand as
the specification gives them (section *Floorplan of release 2.0*): each arm
keeps release 1.3's stack, and the fifth parameter SRAM of each cluster stands
in the corner square's south-west.

Clocks
------

The clock tree is release 1.3's with the changes of the specification's
section *Clock tree of release 2.0*: far register groups on taps of their own
along trunks, copies of the cluster gates beside them for the arms, and an
early root for the spare and memory taps.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Insertion delay from the clock pin to the register clock pins, min /
       mean / max (ns), run signoff-15, without the OCV derates
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``core_clk``, 7,022 registers
     - 1.924 / 1.985 / 2.114
     - 1.196 / 1.254 / 1.394
     - 0.787 / 0.838 / 0.985
   * - ``apb_clk``, 143 registers
     - 0.651 / 0.657 / 0.664
     - 0.407 / 0.412 / 0.418
     - 0.270 / 0.274 / 0.281

The register skew of ``core_clk`` is 0.198 ns at the slow corner, and the port
registers lie within 0.051 ns of their mean (sign-off's limit 0.5 ns). The
port budgets count from the mean arrivals, 1.985 ns for ``core_clk`` and
0.657 ns for ``apb_clk`` at the slow corner, 0.099 and 0.030 ns later than
release 1.3's: the chip's clock tree must treat the derivative's clock pins as
sinks with these delays. The SRAMs lead their capture registers by 0.922 to
1.058 ns at the slow corner on the final layout (``make check-leads``), within
0.85 to 1.2 ns.

Port timing
-----------

The budgets are release 1.3's (`Port timing budgets`_). Worst slacks beyond
them, setup at slow and hold at fast, in ns (``make port-slacks`` on the
release run):

.. list-table::
   :header-rows: 1
   :widths: 24 14 22 20 20

   * - Ports
     - Clock
     - Setup in ``func``
     - Setup in ``shift``
     - Hold in ``func``
   * - ``obj_*`` in
     - ``core_clk``
     - 1.766 (``obj_event[12]``)
     - 35.516
     - 0.085 (``obj_data[42]``)
   * - ``dec_*`` out
     - ``core_clk``
     - 1.214 (``dec_word[25]``)
     - 34.964
     - 0.212 (``dec_word[0]``)
   * - APB requests in
     - ``apb_clk``
     - 10.086 (``apb_paddr[9]``)
     - 30.086
     - 0.078 (``apb_paddr[10]``)
   * - APB responses out
     - ``apb_clk``
     - 10.059 (``apb_prdata[17]``)
     - 30.059
     - 0.140 (``apb_prdata[10]``)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 3.046 in, 2.957 out
     - 28.358 in, 28.269 out
     - 0.169 in, 0.223 out
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``apb_clk``
     - 14.031 in, 14.085 out
     - 29.031 in, 29.085 out
     - 0.130 in, 0.190 out

The object inputs keep 0.085 ns of hold at fast, against release 1.3's 0.132
ns: the chip's receiver must launch them no earlier than the reference edge
less its own shortest path plus that margin.

Resets
------

The bounds are release 1.3's: one core period, 6.25 ns, from ``core_rst_n``
and one APB period, 20 ns, from ``apb_rst_n``. The block takes 2.65 ns of the
core reset's bound at slow (recovery at the catch flop 3.602 ns), which leaves
the chip's path to ``core_rst_n`` 3.60 ns, as release 1.3's 3.61 ns; it takes
1.27 ns of the APB reset's, leaving 18.73 ns.

Hand-off views and spare cells
------------------------------

``make handoff check-handoff PART=u20`` writes and checks release 1.3's seven
views from the derivative's final layout into ``build/u20/handoff/``: GDS,
LEF, netlist, SPEF, Liberty at slow, typical and fast, SDC for ``func`` and
``shift``, and the spare-cell map. The derivative carries 72 spare modules,
each as release 1.3's, so that every register lies within 200 um of one
(farthest 173.0 um), and all of them are free on the final layout. Its
metal-only ECOs start from ``eco/base_u20.txt``, as release 1.3's start from
``eco/base.txt`` (`Metal-only ECOs`_).
