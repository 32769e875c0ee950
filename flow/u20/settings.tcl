# Flow settings of the 20-unit derivative (release 2.0), sourced by every layout stage through flow/setup.tcl
# Each sets ::part(NAME); a script that finds no setting keeps release 1.3's value. The derivation of each figure is
# in the specification, section Outline of release 2.0, and in the run record of release 2.0.

# Outline: the L's bounding box round the link receiver bank's notch, which stays 1,040 x 1,040 um in the core.
# Each arm keeps release 1.3's stack of two lookup and four parameter SRAMs, laid out from the inner corner as in
# release 1.3, and each cluster's fifth parameter SRAM stands in the corner square's west side. The corner square
# then holds release 1.3's register file zone, the instruction SRAM, the facing pair of fifth SRAMs and the logic
# below them, and the box is square, so that both arms and both clusters see the same distances from the corner.
# Its side sets the utilization of the L near 50% for the first 20-unit synthesis's cells and the 15 SRAMs.
set part(notch_side) 1040.0
set part(core_width) 2250.0
set part(core_height) 2250.0

# Four parameter SRAMs in each arm, and the fifth of each cluster in the corner pair, which stands in the corner
# square's south-west, 20 um above the core's south edge as the arms' far SRAMs stand from theirs. Back to back with
# the instruction SRAM (trial T0 in the run record of release 2.0), the pair and the instruction SRAM made one wall
# across the corner square from the west edge to 40 um short of the corner, and the register block's read response
# went round it (-1.31 ns at placement); in the south-west (trial A) the logic between the wall and the pair is one
# band over the square's width and the response met +1.07 ns, with no class below +0.29 ns.
set part(arm_parameters) 4
set part(corner_pair) 1
set part(corner_pair_south_margin) 20.0

# APB, resets and test centred on the corner square's west edge, as in release 1.3
set part(west_pin_centre) 605.0

# Taps on the west leg's north edge at the quarter points of that edge, which runs from the core's west edge to
# the notch
set part(north_edge) [expr {$part(core_width) - $part(notch_side)}]
