..
   ============================================================================
   bench_negative.rst : CR1 bench on copies that lack part of CR1
   ============================================================================

===========================
CR1 bench, negative check
===========================

1. What was run
===============

The patched bench of CR1 was run through the eco1 sign-off configuration
on three copies of the sources, each made by flow/eco1.mk from the
frozen files and a subset of the patches (eco/README.rst, section 5).
The runs were made on commit ecc9ca2 with the CR1 files (eco/cr1,
eco/negative, flow/eco1.mk, signoff/luma_mc_eco1.toml) not yet
committed, three cores, one command:

::

   make eco1-bench-negative

which makes, for each copy NAME in id, err_count and same_cycle:

::

   signoff run signoff/luma_mc_eco1.toml -D eco1_src=build/eco1/negative/NAME -j 3 \
       --only lock,design,bench --out build/signoff/eco1_negative_NAME

and passes only if the run ends in SIGNOFF FAIL and its regs run prints
the bench's own failure line for the check that the copy lacks.

The copies are listed in the following table.

==========  ========================================  ==================================
copy        patches                                   lacks
==========  ========================================  ==================================
id          series without rtl_id.patch               ID 0x4C4D0101
err_count   series without rtl_err_count.patch        ERR_COUNT cleared by the STATUS
                                                      error clear
same_cycle  series and the deliberate test bug in     ERR_COUNT left at 1 by an error
            eco/negative                              event that meets the clear
==========  ========================================  ==================================

2. Results
==========

Every copy failed as expected, and the target passed (100 s for the
three runs together, 31 to 34 s each).

id: the regs run fails at its first check, on the ID. The reset_core and
reset_cfg runs read ID too and fail on it as well.

::

   FAIL  bench        12 of 15 items passed, 29 s
           fail run/test=reset_core,cases=cases: BENCH FAIL reset_core: read of ID cut by rst_n 1.0 ns after cfg_req returns 4c4d0100 (time 2058.300 ns, cycle 2445)
           fail run/test=reset_cfg,cases=cases: BENCH FAIL reset_cfg: ID before a cut write: register 00 reads 4c4d0100, expected 4c4d0101 (mask ffffffff) (time 688.300 ns, cycle 817)
           fail run/test=regs,cases=cases: BENCH FAIL regs: ID reset value: register 00 reads 4c4d0100, expected 4c4d0101 (mask ffffffff) (time 168.300 ns, cycle 200)
   SIGNOFF FAIL luma_mc-eco1 (not signed off): 2 passed; failed: bench

err_count: the ID checks pass, and the regs run fails where a STATUS
write of 1 after two errors leaves ERR_COUNT at 2. Every other run
passes.

::

   FAIL  bench        14 of 15 items passed, 31 s
           fail run/test=regs,cases=cases: BENCH FAIL regs: ERR_COUNT after clearing STATUS.err: register 03 reads 00000002, expected 00000000 (mask ffffffff) (time 4028.300 ns, cycle 4784)
   SIGNOFF FAIL luma_mc-eco1 (not signed off): 2 passed; failed: bench

same_cycle: every check before the clear sweep passes. The sweep's
trials at offsets -6 to -1 clear the event as they should, and the trial
at offset 0, whose event falls in the write's cycle, reads ERR_COUNT 0
with STATUS.err 1:

::

   clear sweep: offset -1, ERR_COUNT 0, STATUS 00000100
   clear sweep: offset 0, ERR_COUNT 0, STATUS 00000111
   FAIL  bench        14 of 15 items passed, 32 s
           fail run/test=regs,cases=cases: BENCH FAIL regs: clear sweep: an error event 0 cycles from a STATUS error clear leaves ERR_COUNT 00000000 and STATUS 00000111; ERR_COUNT must equal STATUS.err (time 13148.300 ns, cycle 15616)
   SIGNOFF FAIL luma_mc-eco1 (not signed off): 2 passed; failed: bench

The test bug changes the counter only when the clear and an event meet
in one cycle, and the sweep caught it at offset 0. This is the evidence
that the trial at offset 0 is the same-cycle case: the bench itself
cannot see the cycle of the write.

3. The target on bad inputs
===========================

The target's own test was seen to fail twice, with the cases given on
make's command line (ECO1_NEG_CASES, ECO1_NEG_PATCHES_NAME and
ECO1_NEG_EXPECT_NAME):

* the whole series, expecting the ID failure: the bench passed, and
  the target stopped with "eco1-bench-negative-control: FAIL: signoff
  exit status 0, expected 1 (SIGNOFF FAIL)" (38 s);
* the copy without rtl_id.patch, expecting the ERR_COUNT failure: the
  run failed on the ID instead, and the target stopped with
  "eco1-bench-negative-wrong_message: FAIL: the regs run does not fail
  with: BENCH FAIL regs: ERR_COUNT after clearing STATUS.err" (34 s).

4. Not run
==========

The negative copies were run on the bench only (lock, design, bench),
not through gate simulation, coverage or mutants. revb_eco1 uses the same
copy and bench, so its negative check would repeat these runs and was
not made.
