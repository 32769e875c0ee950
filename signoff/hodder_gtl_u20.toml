# Hodder-GTL sign-off configuration of the 20-unit derivative at the 160 MHz grade (release 2.0.1, a metal-only patch of release 2.0), flat block

include = "signoff/hodder_gtl_u20.limits.toml"
design = "designs/hodder_gtl_u20.json"

[vars]
build = "build/u20"

[files]
synth = "$build/synth/hodder_gtl.v"
def = "$build/final/final.def"
gds = "$build/final/hodder_gtl.gds"

# Release 2.0.1 is a metal-only patch of release 2.0's final layout, which make builds into $build/base
[frozen]
start = "$build/base/final/final.def"
keep = ["base_layers", "pins", "ports", "outline"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "release 2.0.1 reconnects pins of release 2.0's own and spare cells and routes the changed nets on Metal2 and Metal3, so the base layers and every layer from Via3 up stay as the base has them"

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Transition limit on data and static nets, which both modes' constraints set (specification, Transition limits)
[timing]
max_slew_ns = 0.625

# Ports the specification leaves unbudgeted
[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*_rst_n"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.5625]
output_ns = [0.0, 1.5625]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after the first placement"

# Power workload, over the sustained window of events every 32 cycles
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Unit bench of the register block, which strobes its counters in every cycle through their wrap and saturation.
# At the ports the wrap takes 65,536 decisions, over two million cycles, so only this bench reaches it in the set.
[[extra_bench]]
top = "regs_tb"
files = ["tb/models/sg13g2_slgcp_1.v", "tb/regs_tb.sv"]
plusargs = ["+test=counters"]

# Unit bench of the pair-mass block, which checks the lookup indices and each mass against the specification's
# formula over corner and random operands: zero and maximum pT, COSH equal to COS and either side of it, the largest
# difference, and masses that carry into the top bits of the final adder, which the port-level runs seldom reach.
[[extra_bench]]
top = "pair_mass_tb"
files = ["tb/pair_mass_tb.sv"]
plusargs = ["+ops=20000"]

# Bench of the top against APB resets that drop an access: a read of INFO is dropped at a short APB reset at each
# spacing from its setup phase, by masters that start again at the release, go on while the reset is low, or leave
# the bus at a clock edge, and the reads of CONFIG that follow must end with apb_pslverr, apb_prdata 0 and one wait
# state or be performed, as the interface's section Requests that meet gives; apb_pready outside an access phase is
# allowed only for the dropped read, once and within the cycle that section Protocol gives
[[extra_bench]]
top = "apb_reset_tb"
files = ["tb/models/sg13g2_slgcp_1.v", "tb/apb_reset_tb.sv"]
plusargs = ["+last_spacing=10"]

# Unit bench of the register block at 20 units, beside the one above, which stays at 16: INFO, the parameter words
# of all 20 units against their cluster, SRAM and half, the refusal of every address of units 20 to 31, the cluster
# split at unit 10, and the 20-bit REDUCE masks with their reserved bits
[[extra_bench]]
top = "regs_u20_tb"
files = ["tb/models/sg13g2_slgcp_1.v", "tb/regs_u20_tb.sv"]
plusargs = ["+seed=1"]

# The design's own bench on a case of its own beside the regular runs: masses whose final addition in the pair-mass
# unit carries into bit 12 through bits 10 and 11, or into bit 40 through bits 36 to 39, each compared with its
# threshold at the exact mass, in both senses and in both clusters. The regular runs compare masses of powers of two,
# and seldom put a threshold within one step of a mass that needs such a carry, so a carry lost there changed no
# decision in them. tests/cases/make_mass_carry.py writes the case with the reference model.
[[extra_bench]]
top = "hodder_gtl_tb"
files = ["tb/models/sg13g2_slgcp_1.v", "tb/hodder_gtl_tb.sv"]
plusargs = ["+test=mass_carry"]

# Own targets of release 2.0 that sign-off measures (specification, Targets of release 2.0)
# Setup in func at the slow corner: 5% of the period beyond the uncertainty
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.31

# Hold at the fast corner: 0.05 ns beyond its uncertainty
[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.05

# Register skew and mean insertion delay of core_clk at the slow corner
[[goal]]
figure = "clock_skew_ns"
max = 0.25

[[goal]]
figure = "clock_arrival_core_clk_func_slow_1p08V_125C_ns"
max = 2.0

# Placed cells without fill and SRAMs: release 1.3's 40,939 scaled by the first 20-unit synthesis (31,494 against
# 27,331 cells) plus 2%, which is 48,118, and 20 cells for each of the 12 spare modules beyond release 1.3's 60
[[goal]]
figure = "placed_cells"
max = 48358

# Inputs that the design ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word addresses, and the interface ignores the two byte-address bits"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.catch_stage"]
reason = "the core reset pin, caught asynchronously and released through two stages on core_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_rst_n"]
to = ["u_apb_reset.catch_stage"]
reason = "the APB reset pin, caught asynchronously and released through two stages on apb_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.stage2"]
reason = "the core's internal reset enters the APB side as link down through a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge", "u_apb.link_state"]
reason = "the request and acknowledge of the four-phase handshake, and the APB side's link state, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_write", "u_apb.held_address", "u_apb.held_data"]
to = ["u_regs.access_write", "u_regs.access_address", "u_regs.access_data"]
reason = "the held APB access is stable from before the request rises until the acknowledge is seen, and the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "the core's response is held from before the acknowledge rises until the request falls, and the APB side captures it on the synchronized acknowledge"

# Mutants that survive
# The mutant that never resets the first stage of the link synchronizer (u_regs.u_link_sync.stage1) changes no port.
# The stage differs from its reset value only when the APB side's link state is already low at the last edge in
# reset, and the second stage samples that same low one edge later, since the link rises no earlier than the third
# apb_clk edge after the release. Only the link-up and link-down flags move one core cycle earlier, and the core
# waits for the link in both cases before it answers an access. The test_reset run holds accesses right after each
# release, and no port shows the difference.
# At 20 units the draw also leaves three survivors that change no port, each run by hand against every bench run:
# - 25: unit 0's fold held at 1 in unit 6's clock gate enable keeps that gate open more often, which costs power only.
#   The project's clock gate enable checker (make sim-gates) catches it; the port-level bench can't.
# - 90: the register block's write_ok without execute_state. Every register that write_ok feeds is clocked by a gate
#   that opens only in the execute cycle, or at the last edge in reset while those registers are still held, so all
#   twelve runs pass with it.
# - 94: cluster 1's COS lookup SRAM also reads during a table write. The read data is not used before the next real
#   read, so all twelve runs and the carry case pass with it.
