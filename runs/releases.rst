.. ==========================================================================
   releases.rst : releases of luma_mc by commit
   ==========================================================================

========
Releases
========

Each release is named by the commit of main that holds it and by the
commits of its release runs (``signoff run ... --release``). A tag, where
a copy of the repository carries one, only points at the same commit.
Release 1.1 was first given as commit 7be3780, whose ECO variants were
made again in a build folder that fcb1720 had started; it is now commit
c4056e9, at which one make signoff ran whole.

=======  =========  ==================================  ======================================  ==========================================
release  commit     release runs                        holds                                   open
=======  =========  ==================================  ======================================  ==========================================
1.0      3aba81e    base: r11's final database at       base (r11) and revision B by ECO on     register skew 68.7 ps at SS (aim 50);
                    667e0f9, SIGNOFF PASS, 29 passed;   the routed base (r13), both SIGNOFF     mutants 25 and 111; router re-read
                    revision B: r13's final database    PASS with the project's own checks;     markers (cause not found); no single
                    at 274906e, SIGNOFF PASS, 30        hand-off views, integration notes       clean make signoff of both revisions
                    passed                                                                      recorded here
1.1      c4056e9    base: r25's final database at       base (r25) and revision B (r27) with    register skew 67.3 ps at SS (aim 50);
                    c4056e9, SIGNOFF PASS, 29 passed;   70 spare groups; CR1 by metal only on   mutants 25 and 111; router re-read and
                    eco1: r26's, SIGNOFF PASS, 30       each: eco1 (r26) and revb_eco1 (r28);   corner-spacing causes not found; a
                    passed; revision B: r27's,          all four from one make signoff with     PIC_SIZE write with commands in flight
                    SIGNOFF PASS, 30 passed;            --record at c4056e9 from an empty       can stop the block (make size-race, a
                    revb_eco1: r28's, SIGNOFF PASS,     build folder, the same databases as     listed miss)
                    30 passed                           r19, r23, r21 and r24 (runs/runs.rst,
                                                        sections 2.35 to 2.37)
1.2      b3161be    base: r34's final database at       base (r34) and revision B (r35) laid    register skew 52.7 ps at SS (aim 50);
                    b3161be, SIGNOFF PASS, 29 passed;   out from sources with CR1, CR2 and      mutants 25 and 111; router re-read
                    revision B: r35's, SIGNOFF PASS,    the mends of the residual discard stop  markers (cause not found); throughput
                    30 passed                           and the register access cut by both     in raster order 180.55 cycles a
                                                        resets; one build folder from empty,    macroblock (raster-throughput); no
                                                        stages last changed at b3161be          single whole make signoff at one commit
                                                        (runs/runs.rst, section 2.42)
1.3      2ef2d60    base: r36's final database at       base (r36) and revision B (r37) with    register skew 52.7 ps at SS (aim 50);
                    2ef2d60, SIGNOFF PASS, 29 passed;   hold at FF aimed at 10 ps by threshold  mutants 25 and 111; router re-read markers
                    revision B: r37's, SIGNOFF PASS,    flavour; both from one make signoff     (cause not found); throughput in raster
                    30 passed                      with --record at 608925d from an empty  order 196.43 cycles a macroblock when both
                                                        build folder; 2ef2d60 adds its record   lists change windows together
                                                        rows (runs/runs.rst, section 2.44)      (raster-throughput)
=======  =========  ==================================  ======================================  ==========================================

After release 1.1, change request CR2 was made by metal only on its two
CR1 variants: eco2 on eco1 (r29) and revb_eco2 on revb_eco1 (r31), each
from release 1.1's database made again byte for byte (runs/runs.rst,
section 2.41). Both passed their record runs and release runs (eco2's
release run at 61b79b1: SIGNOFF PASS, 30 passed; revb_eco2's:
at 6dd648b, SIGNOFF PASS, 30 passed). They are not a release: no whole make signoff has
run at one commit that holds them.
