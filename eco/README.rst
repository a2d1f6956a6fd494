..
   ============================================================================
   README.rst : change request CR1 as patches to a source copy
   ============================================================================

==============================
luma_mc change request CR1
==============================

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
