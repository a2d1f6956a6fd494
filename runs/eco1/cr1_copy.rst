..
   ============================================================================
   cr1_copy.rst : CR1 patched copy, its synthesis and its bench
   ============================================================================

==========================================
CR1 patched copy, synthesis and bench
==========================================

1. Runs
=======

The runs below were made with three cores on commits af4fb08
(synthesis) and ecc9ca2 (the rest), whose sources under rtl, tb, model,
doc and tests/cases are the same, with the CR1 files (eco/cr1,
flow/eco1.mk, signoff/luma_mc_eco1.toml, signoff/luma_mc_revb_eco1.toml)
not yet committed. Their times are listed in the following table.

=====================================================  ======  ==========================================
command                                                time    result
=====================================================  ======  ==========================================
make eco1-src                                          0.4 s   build/eco1/src, five patches applied
make eco1-synth                                        105 s   build/eco1/synth/1_synth.v (synthesis
                                                               102 s)
make eco1-bench                                        30 s    SIGNOFF PARTIAL, lock, design and bench
                                                               pass
signoff run signoff/luma_mc_revb_eco1.toml -j 3        32 s    SIGNOFF PARTIAL, lock, design and bench
--only lock,design,bench --out                                 pass
build/signoff/revb_eco1_bench
make eco1-bench-negative                               100 s   three expected failures
                                                               (bench_negative.rst)
=====================================================  ======  ==========================================

The copy recipe was seen to stop on a bad patch once: a copy of
rtl_err_count.patch with one context line changed (write_err_cnt), put
between rtl_id.patch and tb_regs.patch, gave

::

   Hunk #2 FAILED at 236.
   1 out of 2 hunks FAILED
   reject-test: FAIL: /tmp/eco1work/bad.patch does not apply

and the copy was removed.

2. Bench
========

Both ECO configurations pass the patched bench on the copy, 11 runs:

::

   signoff 1.6d: luma_mc-eco1 (block, asap7); logs in /var/cache/luma_mc/build/signoff/eco1_bench
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        15 of 15 items passed, 28 s
   figures: bench_mb_cycles=168
   SIGNOFF PARTIAL luma_mc-eco1 (not signed off): 3 passed; not run: coverage, mutants, ...

   signoff 1.6d: luma_mc-revb_eco1 (block, asap7); logs in /var/cache/luma_mc/build/signoff/revb_eco1_bench
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        15 of 15 items passed, 30 s
   figures: bench_mb_cycles=168
   SIGNOFF PARTIAL luma_mc-revb_eco1 (not signed off): 3 passed; not run: coverage, mutants, ...

The lock check has one item, as for revision B's configuration: neither
file's name has a locked limits file of its own, and both include the
base's. The regs run simulates 18 us (9 us before CR1) for the clear
sweep, whose lines are:

::

   clear sweep: offset -6, ERR_COUNT 0, STATUS 00000100
   ...
   clear sweep: offset -1, ERR_COUNT 0, STATUS 00000100
   clear sweep: offset 0, ERR_COUNT 1, STATUS 00000111
   ...
   clear sweep: offset 6, ERR_COUNT 1, STATUS 00000111
   clear sweep: an error event in the cycle of a STATUS error clear (offset 0) leaves ERR_COUNT at 1

The window is centred by the bench's CLEAR_EVENT_LATENCY of 8 clk
edges. It was measured once with the latency at 0 and a window of -18
to 6: the events were cleared up to offset -9 and kept from offset -8.

The frozen bench on the frozen sources, run the same way for
comparison (signoff/luma_mc.toml, out build/signoff/eco1_base_ref),
passes with bench_mb_cycles=168 in 33 s.

3. Synthesis
============

The flow's synth stage on the copy gives the cell counts below, beside
those of the base's synthesis of the frozen RTL. A synthesis of an
unpatched copy in a scratch folder gave the base's counts exactly, so
the copy's paths do not change the result.

==============  ========  ========
figure          base      eco1
==============  ========  ========
standard cells  62,389    62,316
logic cells     58,067    57,969
flip-flops      12,166    12,160
buffers         4,320     4,345
clock gates     65        65
==============  ========  ========

The six flip-flops that the eco1 synthesis removes are
u_seq.u_check.clamp_left[3:1] and u_seq.u_check.xlo[3:1]. They reach no
output: the hit compare (tag_x0 <= xlo) reads only xlo[13:4], since
every tag's x0 is a multiple of 16, and clamp_left[3:1] feeds only
xlo[3:1]. The base's netlist keeps them, so the layouts of eco1 and
revb_eco1 will have them and files.synth will not. Both ECO
configurations list them under [[retimed]]; that entry has not been
through an equivalence run, since no ECO layout exists yet.

4. Not run
==========

Only lock, design and bench were run on the ECO configurations.
Coverage and mutants need only the sources and can run on the copy; they
were not run. Gate simulation (which needs the final netlist as well as
files.synth), equivalence, frozen and every layout check wait for the
ECO layouts build/luma_mc/eco1 and build/luma_mc/revb_eco1, which do not
exist. The goal on nets_rerouted stands at -1 in both configurations
until the number of changed nets is known.
