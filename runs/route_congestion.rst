==========================
Global routing congestion
==========================

Up to run signoff-3 global routing ran with no layer adjustment: every track of
Metal2 to Metal5 was offered to the global router. With the kit's usual
adjustment (0.65 of Metal2 kept back, 0.5 of Metal3, 0.15 of Metal4 and Metal5)
it overflowed on 9,100 to 12,000 tracks in run route-1, so congestion stayed
hidden until detailed routing and left no room for an ECO. This record finds
where that overflow lies, fixes it at its cause in the floorplan and the
placement, and gives the adjustment that the flow now routes with.

How the trials were run
=======================

Each trial is the flow of this repository through the clock tree
(``make cts``) with the floorplan and placement settings in the table, given
on make's command line (``END_MARGIN``, ``UNIT_CHANNEL``, ``BACK_GAP``,
``PLACE_DENSITY``), followed by global routing alone at the usual adjustment
(``make congestion``, which runs ``flow/congestion.tcl`` and draws the report
with ``scripts/congestion_map.py``). The netlist is that of the RTL with the
transition limits of the specification in the constraints; trials A and B used
the synthesis before the reduction tree's registers were packed, which changes
no cell. The overflow is the sum over gcell edges of the tracks beyond the
capacity left after the kept-back share; the wire use is the global router's
total of used tracks.

Where the overflow was
======================

The same floorplan as run signoff-3 (trial A) overflowed on 7,251 tracks:

.. image:: pictures/congestion_trial_a.png
   :alt: Overflow of trial A, the floorplan of run signoff-3, at the usual adjustment

* 2,820 tracks, nearly all vertical, in the 20 um gaps between the north arm's
  parameter SRAMs and the west edge of the core. A unit channel has two exits,
  its mouth on the corner side and this gap at the arm's far end, and the wires
  that leave by the far end run along the gap.
* 2,747 tracks, mostly horizontal, at the corner-side mouth of the east arm's
  first unit channel, and 771 at the mouths of the north arm's channels.
* 970 tracks along the notch's west edge, where the object pins enter.

The nets there are short (a median of 13 by 8 um at the east mouth) and join
the SRAMs' DIN, BM and DOUT pins, their capture registers, the channels' copies
of the pair words and the units' registers to the logic round them. The placer
draws nearly all logic to the notch's corner, whatever the setting, so each of
the 192 data pins of both SRAMs of a channel has its wire enter the channel by
its mouth. The nets that cross the gaps are mostly buffered nets of the
timing-driven placement.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Channel (um)
     - SRAM backs (um)
     - Far-end gap (um)
     - Placement density
     - Other
     - Overflow (tracks)
     - Wire use (tracks)
   * - A
     - 100
     - 40
     - 20
     - 0.60
     -
     - 7,251
     - 547,907
   * - B
     - 130
     - 20
     - 50
     - 0.60
     -
     - 6,216
     - 567,815
   * - D
     - 130
     - 20
     - 56
     - 0.60
     - cell density in the channels capped at 55%
     - 15,541
     - 666,269
   * - E
     - 130
     - 20
     - 50
     - 0.50
     -
     - 6,077
     - 589,512
   * - F
     - 140
     - 20
     - 50
     - 0.60
     -
     - 4,398
     - 557,324
   * - G
     - 130
     - 20
     - 58
     - 0.65
     -
     - 3,538
     - 533,775
   * - I
     - 130
     - 20
     - 58
     - 0.72
     -
     - 3,365
     - 524,895
   * - J
     - 130
     - 20
     - 58
     - 0.80
     -
     - 2,649
     - 509,750
   * - N
     - 130
     - 20
     - 58
     - 0.90
     -
     - 3,792
     - 508,964
   * - L
     - 130
     - 20
     - 58
     - 0.65
     - the placer given the usual adjustment
     - 4,307
     - 549,358
   * - M
     - 130
     - 20
     - 58
     - 0.65
     - routability aim of 0.8, density cap of 0.85
     - 4,058
     - 551,613
   * - O
     - 140
     - 20
     - 58
     - 0.85
     -
     - 2,157
     - 510,390
   * - P
     - 140
     - 20
     - 58
     - 0.85
     - each channel's unit registers held in their channel
     - 68,838
     - 933,688
   * - R
     - 148
     - 12
     - 58
     - 0.85
     -
     - 1,591
     - 507,879
   * - S
     - 148
     - 12
     - 58
     - 0.80
     -
     - 3,190
     - 516,457

What the trials show:

* Wider channels and a far-end gap of 58 um, the widest that stays free of
  cells (gaps under 60 um are blocked), took the far-end gaps out of the map
  and cut the mouths' overflow. The room comes from the SRAMs' backs, which
  carry no pins: 12 um leaves each back its 6 um halo.
* A denser placement keeps the logic's wires short and helps up to about 0.85;
  0.90 overflowed again, and a sparser one (trial E) spread the logic into the
  channels' approaches.
* Capping the cell density in the channels (trial D) or holding each channel's
  unit registers in it (trials P and Q) pushed the logic out and doubled the
  wire use. The synthesized netlist is flat, so the combinational logic has no
  name to hold, and the registers alone in the channels pulled every path
  across the mouths twice. Neither stays in the flow.
* The placer's own congestion aims (trials L and M) made things worse.

The flow takes trial R's settings: channels of 148 um, SRAM backs 12 um apart,
58 um at the far ends, and a placement density of 0.85.

.. image:: pictures/congestion_trial_r.png
   :alt: Overflow of trial R, the floorplan and placement of the flow, at the usual adjustment

The adjustment the flow routes with
===================================

The flow keeps the usual adjustment: 0.65 of Metal2, whose tracks also reach
the cells' pins, 0.5 of Metal3 and 0.15 of Metal4 and Metal5, so that the room
for detailed routing and for ECOs stays in hand over the whole block. In trial R
1,591 tracks on 1,209 gcell edges remain over the kept-back share, all at the
mouths of the east arm's unit channels and in the densest logic by the notch's
corner, and the global router reports that every one of those edges still has
free tracks. Lower adjustments only move the same edges: the kit platform's own
0.05 on every layer left 33 tracks, and only no adjustment at all left none.

So the routing stage starts detailed routing when no gcell edge wants more
tracks than it has, and allows at most 4,000 tracks over the kept-back share (a
fifth of a percent of the 2.06 million tracks that global routing may use).
More than that, or any edge short of tracks, stops the stage. Detailed routing
must then end without a marker, which the stage also checks. The bound was
2,000 at first; as the netlist and the tree changed between the trial and the
runs that followed (per-load tie cells, buffers on the longest clock wires),
the same settings gave 1,705, 2,840, 2,987 and 2,597 tracks, all with free
tracks, so 4,000 keeps room for such changes and still stops a floorplan like
that of run signoff-3 (7,251).

Run route-2
===========

.. figure-from: route-2

Run route-2 is ``make final`` (8 threads) with the flow of commit 790070c, and
the closing run repeated it from a clean checkout with the same figures. Global
routing left 2,597 tracks over the kept-back share on 1,617 gcell edges, all
with free tracks, and 2,593 on 1,596 edges after the repair on global routes;
detailed routing ended with no marker and no antenna violation. The overflow
lies where trial R put it: 1,609 tracks horizontal and 988 vertical, most along
the macros' edges at the mouths of the east arm's unit channels (the worst 50 um
windows at x 1,200 to 1,350 um, y 550 to 700 um) and by the notch's corner.

.. image:: pictures/congestion_route-2.png
   :alt: Overflow over the kept-back share in run route-2
