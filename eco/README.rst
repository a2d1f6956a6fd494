..
   ============================================================================
   README.rst : change requests CR1 and CR2 as patches to a source copy
   ============================================================================

=======================================
luma_mc change requests CR1 and CR2
=======================================

The project's sources now carry CR1 and CR2 (ID 0x4C4D0103; see the
interface document, section 6.2), so the patches below no longer apply
to them, and the layouts that carry both change requests are the base
and revision B themselves. What this document describes made the
layouts eco1, revb_eco1, eco2 and revb_eco2 from release 1.1's
databases: the patches, eco/cr1_metal, eco/cr2_metal, the makefiles
flow/eco1.mk, flow/cr2.mk and flow/metal_eco.mk with their scripts, and
the configurations signoff/luma_mc_eco1.toml, luma_mc_eco2.toml,
luma_mc_revb_eco1.toml and luma_mc_revb_eco2.toml. The Makefile no
longer includes those makefiles and CI does not run them; they run at
commit 2a8ecaf of the repository, where this text is true as written.

1. The change
=============

CR1 changes the register port of the ECO revisions eco1 (on the base)
and revb_eco1 (on revision B):

* ID reads 0x4C4D0101, so that software can tell the changed silicon
  apart (revision field 0x01; the base and revision B read 0x4C4D0100).
* A write to STATUS with bit 0 set clears ERR_COUNT as well as
  STATUS.err. An error event in the cycle of that write leaves ERR_COUNT
  at 1, as for a clear by a write to ERR_COUNT.

In lmc_regs the ID constant changes, and the load condition of
err_count becomes write_err_count | err_clear, where err_clear is the
existing STATUS error clear (write_status & port_wdata[0]). Everything
else, the frozen RTL, bench, model, documents and the base's scripts
included, stays as it is. The change reaches the layouts by metal only
(eco/cr1_metal and the flow's ECO scripts, not described here); cr1 and
negative hold the source side of it: the patches, the patched copy that
make builds from them, and the bench's negative check.

2. Patches
==========

The patches are unified diffs for patch -p1 against the project's root,
applied in the order of cr1/series:

=======================  ===================================================
patch                    content
=======================  ===================================================
rtl_id.patch             lmc_regs: ID constant 0x4C4D0101
rtl_err_count.patch      lmc_regs: err_count loads on write_err_count or
                         err_clear
doc_plan.patch           specification (doc/plan.rst): a paragraph in
                         section 1 that names the revisions with CR1 and
                         what they change
doc_interface.patch      interface (doc/interface.rst): ID value and
                         revision field, the STATUS and ERR_COUNT fields
                         of the register map, and the outcome of a STATUS
                         error clear that meets an error event
tb_regs.patch            bench: the new ID in every run that reads it, the
                         regs run's checks of the clear, and the clear
                         sweep (section 4)
=======================  ===================================================

The two RTL parts are separate patches so that the negative check can
leave out either one. The model (model/lmc_model.py, model/gen_cases.py)
computes pixels, schedules and error codes and holds no register value
or register rule, so CR1 needs no model patch and the cases in
tests/cases stay as they are.

negative/same_cycle_clear_wins.patch is a deliberate test bug, used only
by the negative check: the STATUS error clear wins over an error event
in the same cycle.

3. The copy and its targets
===========================

flow/eco1.mk makes the copy and runs it; the targets are listed in the
following table.

=====================  =======================================================
target                 result
=====================  =======================================================
eco1-src               build/eco1/src: rtl, tb, model, doc and tests/cases
                       copied, the series applied, design.json written
eco1-synth             build/eco1/synth/1_synth.v: the flow's synthesis stage
                       on the copy, the reference for equivalence
eco1-bench             signoff run signoff/luma_mc_eco1.toml --only
                       lock,design,bench, out build/signoff/eco1_bench
eco1-bench-negative    the patched bench on three faulty copies (section 5)
=====================  =======================================================

The copy is content-stamped like the flow's stages: its stamp
(build/eco1/stamps/eco1_src.sha256) covers the copied sources, the
project's design.json, the series, the patches and eco/design_copy.py,
and the copy is made again only when that content changes. A rejected
hunk, or one that needs fuzz, stops eco1-src and removes the copy.
eco1-synth runs flow.mk's synth stage in a sub-make with FLOW_BUILD =
build/eco1 and FLOW_RTL = the copy's RTL, so its stamp and netlist are
kept apart from the base's build.

The sign-off command reads the paths of a design file from the project's
root, not from the file's folder: a copy whose design.json named a file
that only the copy held, by its path inside the copy, failed the design
check, which looked for it under the root. The
copy's design.json is therefore written by eco/design_copy.py with every
source under build/eco1/src, and each bench run gets +cases naming the
copy's tests/cases, since the bench reads its cases from the root's
tests/cases otherwise. The run names carry it as cases=cases. The flow
settings and constraints are the project's own.

Both ECO configurations (signoff/luma_mc_eco1.toml and
signoff/luma_mc_revb_eco1.toml) name the copy through the variable
eco1_src, so a run can point them at another copy with -D
eco1_src=FOLDER.

4. Bench
========

The regs run of the patched bench checks the following:

* ID reads 0x4C4D0101 after reset, after a write to it and after a core
  reset; the reset_core and reset_cfg runs read it too.
* A STATUS write of 0 leaves ERR_COUNT at 2; a STATUS write of 1 after
  two errors reads ERR_COUNT 0.
* The clear sweep: 13 trials, each of which clears ERR_COUNT and
  STATUS.err, writes 1 to STATUS and sends a reserved command timed so
  that its error event reaches the register file a given number of clk
  cycles from the cycle in which the write takes effect, from 6 before
  to 6 after, one cycle further each trial. The write's cycle is fixed
  by the cfg_clk edges of the access and the command path's latency is
  fixed while the block is idle, so one trial, and only one, puts the
  event in the write's own cycle. An event before it is cleared
  (ERR_COUNT 0, STATUS.err 0); one in it or after it stays (ERR_COUNT 1,
  STATUS.err 1, code 1). The run requires ERR_COUNT to equal STATUS.err
  in every trial and exactly one change from cleared to kept in the
  window.

The bench cannot observe the write's cycle itself. The same-cycle trial
is the first that keeps the event, which follows from the one-cycle
step; the negative check shows it, since a clear that wins in the same
cycle fails at offset 0 and nowhere else.

5. Negative check
=================

eco1-bench-negative runs the patched bench through the same
configuration on three copies:

=============  ========================================  ================================
copy           patches                                   expected failure of the regs run
=============  ========================================  ================================
id             series without rtl_id.patch               ID reset value
err_count      series without rtl_err_count.patch        ERR_COUNT after clearing
                                                         STATUS.err
same_cycle     series and the deliberate test bug        clear sweep at offset 0
=============  ========================================  ================================

The target passes only if each run ends in SIGNOFF FAIL and its regs run
prints the bench's own failure line for that check. The results are
recorded in runs/eco1/bench_negative.rst.

6. Change request CR2
=====================

6.1 The change
--------------

In the frozen RTL (the base, revision B and both CR1 revisions) a
PIC_SIZE write takes effect as soon as it reaches the clk domain. A
write that lands while a strip is generated gives the strip generator's
clamp step and line step different heights: the block stops, or a
command gets beats of both heights (runs/runs.rst, section 2.38;
signoff/pending, pic-size-race). The integration notes therefore ask
the top to send no command between the write's request and its
acknowledge.

CR2 follows CR1 and changes the register port:

* ID reads 0x4C4D0102 (revision field 0x02).
* A PIC_SIZE write takes effect only in a clk cycle in which STATUS.idle
  is 1, and is acknowledged after that cycle; while the block is busy,
  the write and its acknowledge wait. A command sent before the
  acknowledge uses the old or the new size, one of them for all its
  beats; a command sent after it uses the new size.

In lmc_regs the write that loads the size registers becomes
write_pic_size & idle, and core_ack is not raised while a PIC_SIZE
write waits (size_wait = port_we & (port_addr == PIC_SIZE) & ~idle).
idle is the register behind STATUS.idle, an input of lmc_regs already;
no other module changes.

Why the registered idle suffices: if idle is 1 in cycle c, the
sequencer held no command, strip or fill in cycle c - 1. A command can
be in the queue from cycle c at the earliest. The check step takes it
from the queue in S_IDLE and clamps its window in S_W2, four states
later (S_IDLE, S_DEC, S_ACT, S_W1, S_W2), so at cycle c + 4 at the
earliest; the strip generator reads the limits after the check step.
The size registers take the new value at the edge that ends cycle c,
and lmc_seq's width_max and height_max one edge later, so they hold the
new size from cycle c + 2. Every command that is not finished by cycle
c therefore reads the new size in every step. This is an argument from
the RTL, not a proof; the bench's size_race run tests it (6.4).

6.2 Patches
-----------

eco/cr2/series lists the patches, applied after those of eco/cr1:

=======================  ===================================================
patch                    content
=======================  ===================================================
rtl_id.patch             lmc_regs: ID constant 0x4C4D0102
rtl_size_wait.patch      lmc_regs: a PIC_SIZE write waits for idle
doc_plan.patch           specification, section 1: the paragraph that names
                         the revisions gives CR2 and the revision field
doc_interface.patch      interface, section 6.2: ID value and revision
                         field, when a PIC_SIZE write takes effect; section
                         6.3: a PIC_SIZE write that meets a command in
                         flight
tb_id.patch              bench: every run that reads ID expects 0x4C4D0102
=======================  ===================================================

The bench needs no patch for the size change itself: its size_race run
(tb/lmc_tb_runs.svh) already requires every round to complete and every
command to use one height. The copy's bench list adds that run to the
project's eleven (eco/design_copy.py's RUN arguments), twelve in all,
the most that the sign-off limits allow. The model holds no register
rule and needs no patch.

negative/size_write_dropped.patch is a deliberate fault, used only by
the negative check: a PIC_SIZE write is acknowledged at once, as in the
frozen RTL, but still loads the size only when idle is 1, so a write
that meets a busy block is lost.

6.3 Targets
-----------

flow/cr2.mk makes the copy and runs it:

=====================  =======================================================
target                 result
=====================  =======================================================
cr2-src                build/cr2/src: the sources copied, the series of
                       eco/cr1 and then that of eco/cr2 applied, design.json
                       written with the size_race run added
cr2-synth              build/cr2/synth/1_synth.v: the flow's synthesis stage
                       on the copy
cr2-bench              signoff run signoff/luma_mc_eco2.toml --only
                       lock,design,bench, out build/signoff/cr2_bench
cr2-bench-negative     the copy's bench on three faulty copies (6.4)
=====================  =======================================================

6.4 Bench and negative check
----------------------------

The size_race run (case tests/cases/size_race, a 128 x 64 picture)
fills one window for each list at height 40, then runs 20 rounds. Each
round writes height 64 right after a STATUS read that shows idle, sends
two 16x16 commands whose rows cross row 39, 0 to 19 clk cycles after
the write's request (one cycle later each round), and writes height 40
again once the round is idle. Each round must complete within 588
cycles of its commands, every beat must match the model at one of the
two heights, each command must follow one height for all its beats,
and PIC_SIZE must read the new height after the write. With the bench's
clocks the write reaches the clk domain about 16 cycles after its
request: on the CR2 copy the rounds with delays 0 to 15 use height 40
(the write waits for idle) and those with delays 16 to 19 use height 64.

cr2-bench-negative runs the copy's bench through the same configuration
on three copies:

=============  ========================================  ===================================
copy           patches                                   expected failure
=============  ========================================  ===================================
id             both series without CR2's rtl_id.patch    regs: ID reset value
size_wait      both series without rtl_size_wait.patch   size_race: round 3 not complete
                                                         within 588 cycles
dropped        both series and the deliberate fault      size_race: PIC_SIZE after the raced
                                                         write reads the old height
=============  ========================================  ===================================

The target passes only if each run ends in SIGNOFF FAIL and the named
run prints the bench's own failure line. The results are recorded in
runs/runs.rst, section 2.40.

6.5 CR2 by metal only
---------------------

The layouts that carry CR2 are eco2, made on eco1's final database, and
revb_eco2, made on revb_eco1's (make eco2, make revb_eco2, through the
same metal-only method as CR1's, flow/metal_eco.mk). Each starts from a
database that carries CR1, so each has both changes, as the copy does.

eco/cr2_metal/find_delta.py reads the start database's netlist and
finds by random simulation, with netlist_cone.py of eco/cr1_metal:

* the PIC_SIZE write term (access, port_we and port_addr == PIC_SIZE):
  the synthesized netlist has one tree for it and another for its
  complement, each the load select of some of the 25 size registers;
* the complement of STATUS.idle, which is the QN output of the idle
  register (no net carries idle itself);
* core_ack's next state (its D input), and CR1's two ID gates in front
  of core_rdata[0].

The delta then
* moves the driver of each write tree to a new net, and drives the
  write term from a NOR2 of the complement's new net and not-idle, and
  its complement from an INV of it, so that both trees carry write and
  idle;
* moves core_ack's D input to an AOI22 that gives D and not (write and
  not idle), with an INV of the old D net;
* moves CR1's two ID gates from bit 0 to bit 1 (their INV's input to bit
  1's next-state net, bit 1's D input to their output), and bit 0's D
  input back to its first next-state net, so that ID reads 0x4C4D0102.

That is four spare gates (NOR2, INV, INV, AOI22) and three moved pins of
CR1's gates. The script checks the patched cones against CR2's
next-state functions of the 25 size registers, core_ack and core_rdata
bits 0 and 1, and every other register in the fan-out of a changed net
against its old function, and stops on a mismatch. CR2_DELTA_FAULT=ack_free
leaves core_ack as it was, and the check then fails on u_regs.core_ack
(seen once). flow/spare_change.tcl, the mapper that CR1 used, now takes
the change's name and delta (CHANGE_NAME, CHANGE_DELTA); eco1 and
revb_eco1 made again with it have the same databases, byte for byte, as
before. The sign-off configurations luma_mc_eco2.toml and
luma_mc_revb_eco2.toml freeze the start database's placement, base
layers, clock tree, ports, pins and outline, hold cells added, removed,
moved and resized at zero and bound the rerouted nets to the delta's and
the used groups' tie nets, and compare the layout with the copy's
synthesis (equivalence) and RTL.

Every revision without CR2 (base, revision B, eco1, revb_eco1) keeps the
frozen behaviour, and the integration rule for PIC_SIZE writes stays in
force for them.
