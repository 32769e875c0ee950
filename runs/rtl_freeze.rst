==========
RTL freeze
==========

The RTL was frozen at commit 3ec5d39, and every run up to signoff-3 used that
RTL. A change to ``rtl/`` since needs a reason from a report, a review or a
failing test, given in its commit message. Two changes followed, both from the
closure review, and the RTL is now that of commit 1262fed:

* 7180ccd packs the reduction tree's node words and the sequencer's valid delay
  line, so that sign-off's comparison with the RTL pairs every register by
  name; it changes no behaviour (every bench run passes as before).
* 1262fed keeps the configuration, REDUCE and counter gates shut for a core
  reset released with ``test_mode`` at 1, the defect that the new ``test_reset``
  run found (see below).

Runs route-2, signoff-4 and signoff-4r use the RTL of 1262fed.

What the freeze rested on at 3ec5d39:

* Every bench run passes at 12, 16 and 20 units in Verilator and in the
  four-state simulator, and in sign-off's own build of the bench.
* Sign-off's coverage check gives 100% of lines (635 of 635) and 99.0% of
  branches (207 of 209). The two branches not reached are the test-mode
  bypass of the reset synchronizer, which no functional run takes.
* Sign-off's mutant check catches 28 of 30 mutants and 19 of 20 in control
  logic. The three survivors left change nothing at the ports in functional
  mode: a synchronizer stage's reset value, a unit clock gate that opens more
  often, and a write enable that only a test-mode reset release can show.
* The final netlist of the routed layout is proved equal to this RTL by the
  project's equivalence job and by sign-off's equiv check.

Known weakness at the freeze, now mended: with ``test_mode`` at 1, a core
reset released in the middle of a cycle loaded the last APB write data into the
REDUCE registers, and also added 1 to each of the four counters. Test mode
bypasses the reset synchronizers, so the early reset is the reset input itself,
and the registered copy of it that opens the configuration, REDUCE and counter
gates for the reset was still high at the first edge after the release. In
``u_regs`` that copy now stays low in test mode (``rtl/regs.sv``); the registers
behind these gates are reset directly by the bypassed reset there. The gates
of the clusters, sequencer, register-file banks and reduction stage still open
once at that edge in test mode; they load no register that a port shows.

Mutant follow-up, run bench-2
=============================

Run bench-2 added the bench run ``test_reset`` (twelve runs now): core resets
released at 0.3, 0.55 and 0.7 of a core cycle with ``test_mode`` = 1, each after
a last APB write that differs from every reset value (a CTRL write of the run
bit, then a REDUCE write), with every register read back (CTRL, CONFIG, INFO,
the four counters, all 64 REDUCE words, STATUS), then a functional release with
accesses right after it and events decided on the tables loaded before.

* On the RTL of the freeze this run fails in both simulators: the counters and
  REDUCE words read 1 after the first release. With the change in
  ``rtl/regs.sv`` every run passes in Verilator and in the four-state
  simulator (``make sim-all``, 12 passed, 0 failed, at 16 units).
* Mutant 90 (``execute_state`` stuck at 1 in ``write_ok``): on the RTL of the
  freeze, ``test_reset`` shows it (CTRL reads 1 after the release). With the
  change, the configuration gate opens only in the execute cycle, so the
  ``execute_state`` term of ``write_ok`` is redundant and the mutant changes
  nothing that a port can show.
* Mutant 13 (``u_regs.u_link_sync.stage1`` never reset): no port can show it.
  The stage differs from its reset value only when ``link_state`` is already
  low at the last edge in reset. The normal stage then takes that same low one
  edge later, because the link rises no earlier than the third ``apb_clk``
  edge after the release. So only the drop of the synchronized link state and
  ``link_down_seen`` come one core cycle earlier, while ``armed`` waits in both
  for the link to come up again. With ``test_mode`` = 1 the original arms two
  edges after the release and the mutant only once the link is up, but no
  request can reach the core before that at the specified clock periods. A
  request needs at least three ``apb_clk`` edges and two core edges, against
  three core edges for the link.
* Mutant 21 (a unit clock gate that opens in every cycle): it changes no port.
  The bench drives and watches only the ports and also runs on the netlists,
  so it cannot check a gate enable. ``tb/gate_enable_check.sv`` checks every
  unit, stage, operand and cluster gate enable against the cycles that the
  clock gating section gives, counted from the instruction in C2. It is bound
  into each cluster in an RTL run, outside the sign-off bench. It passes every
  run in both simulators, and it fires on this mutant in the first checked
  cycle of the idle and partial runs.

Sign-off, run bench-2 (``signoff run signoff/hodder_gtl.toml --only
bench,coverage,mutants -j 4``, on the RTL of commit 7180ccd with the change in
``rtl/regs.sv``): bench passed, 16 of 16 items. Coverage gives 100% of lines
(635 of 635) and 99.5% of branches (209 of 210). The test-mode bypass of the
reset synchronizer is now reached, and the one branch not reached is the
``else`` of ``child < INPUTS`` at ``rtl/reduce.sv`` line 162. The mutant check
passed and catches 28 of 30 drawn mutants and 19 of 20 in control logic. Mutants
13, 21 and 90 still survive, for the reasons above, and 96 and 108 are proved
equivalent.

In runs signoff-4 and signoff-4r, on the RTL of 1262fed, the mutant check
caught 28 of 30 drawn mutants and 18 of 20 in control logic, with the same
survivors 13, 21 and 90, and one more in control logic: mutant 94, the lookup
SRAM's read enable held during its own writes (``rtl/cluster.sv`` line 325).
It changes only the SRAM's pins while the block is stopped for a table write,
and run bench-2 set it aside as such, but in those runs sign-off's analysis of
it did not finish, so it counted as a survivor. No port can show it: a table
write happens only while the block is stopped, and nothing reads the SRAM's
output then.
