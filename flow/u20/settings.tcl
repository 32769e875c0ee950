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

# Clock tree (flow/cts.tcl)
# Far groups: the corner branch's register block and the reset stages, the sequencer and the reduction levels, the
# reduction's tail and the object input, and each cluster's fifth parameter SRAM's capture registers lie 0.8 to
# 1.8 mm from the root at the inner corner. Each gets a tap of its own at its registers' mean place, reached by a
# trunk, where in one tree with the near registers they set the branch's latency and the near ones waited for them
# (first full pass: corner branch 2.089 ns and cluster 0 2.169 ns at the tree stage, mean 2.111 ns). Each cluster's
# four arm SRAMs' capture registers get a copy of the cluster gate beside it on the cluster's tap, so that the cluster
# gate's tree no longer spans the arm and the cluster's own logic at once: the tree builder moved the cluster gate
# towards the arm, and its tree went out to the arm and back to the units (cluster 1's branch 1.84 ns at the tree
# stage, with the copy 1.68 ns; tree trials TT2 and TT3 in the run record of release 2.0). The names are instance
# name patterns of tap loads, or of loads of a gate on a tap; the reduction's tail, an early branch, starts at the
# early root.
set part(far_groups) {
    {regs {u_regs.* u_core_reset.*}}
    {seq {u_seq.* u_reduce.levels*}}
    {south {u_reduce.* u_obj_in.*} early}
    {pair {u_cluster?.parameter_rams??4??.*}}
    {north {u_cluster0.parameter_rams???*} beside}
    {east {u_cluster1.parameter_rams???*} beside}
}
# The fifth parameter SRAMs get a memory tap of their own at the pair, reached by a trunk from the root: from the
# cluster's memory tap at the corner, and from the early root, their clock led their capture registers by too little,
# and the floor on the leads made the pair's registers the latest (tree trials TT2 and TT8)
set part(far_memory_groups) {
    {pair {u_cluster?.parameter_rams??4??.*} root}
}
# The spare and memory taps hang on an early root, so that the root keeps within the fanout limit of 8 with the
# branch taps and the far groups' trunks
set part(early_root) 1
# An SRAM lead below the floor makes only its capture registers' branch later, not every branch
set part(lead_floor_by_capture) 1
# The spare flops' chain hops get buffers of their own, and repair keeps off the spare flops' output nets
set part(spare_chain_buffers) 1

# ECO stage (flow/eco.tcl): the early-leaf trims aim at the first round's median
set part(trim_fixed_median) 1

# The spare tap aims 0.05 ns before the other branches, and the ECO stage trims early spare leaves behind their own
# gates: the spare tree spreads its 72 flops over the core, and its leaves set both ends of the register skew
set part(spare_balance_offset) 0.05
set part(trim_gated_leaves) 1
