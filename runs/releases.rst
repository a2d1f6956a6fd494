.. ==========================================================================
   releases.rst : releases of luma_mc by commit
   ==========================================================================

========
Releases
========

Each release is named by the commit of main that holds it and by the
commits of its release runs (``signoff run ... --release``). A tag, where
a copy of the repository carries one, only points at the same commit.

=======  =========  ==================================  ======================================  ==========================================
release  commit     release runs                        holds                                   open
=======  =========  ==================================  ======================================  ==========================================
1.0      3aba81e    base: r11's final database at       base (r11) and revision B by ECO on     register skew 68.7 ps at SS (aim 50);
                    667e0f9, SIGNOFF PASS, 29 passed;   the routed base (r13), both SIGNOFF     mutants 25 and 111; router re-read
                    revision B: r13's final database    PASS with the project's own checks;     markers (cause not found); no single
                    at 274906e, SIGNOFF PASS, 30        hand-off views, integration notes       clean make signoff of both revisions
                    passed                                                                      recorded here
1.1      7be3780    base: r19's final database at       base (r19) and revision B (r21) with    register skew 67.3 ps at SS (aim 50);
                    fcb1720, SIGNOFF PASS, 29 passed;   70 spare groups; CR1 by metal only on   mutants 25 and 111; router re-read and
                    revision B: r21's at fcb1720,       each: eco1 (r23) and revb_eco1 (r24);   corner-spacing causes not found; no
                    SIGNOFF PASS, 30 passed; eco1:      all four signed off with --record and   single make signoff ran whole at 7be3780
                    r23's at 7be3780, SIGNOFF PASS, 30  the project's own checks                (fcb1720's stopped in revb_eco1; the
                    passed;                             (runs/runs.rst, sections 2.35, 2.36)    ECO variants were made again at 7be3780
                    revb_eco1: r24's at 7be3780,                                                in the same checkout)
                    SIGNOFF PASS, 30 passed
=======  =========  ==================================  ======================================  ==========================================
