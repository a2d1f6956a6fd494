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
1.1      --         not made                            built so far: spare cells in the base   eco1 fails sign-off routing (3 corner-
                                                        (r14, SIGNOFF PASS); eco1, CR1 by       spacing markers); revision B with spares
                                                        metal only on it (r15); revision B      fails hold by 0.2 ps; revb_eco1 not signed
                                                        with spares (r16) and revb_eco1 (r17)   off; no clean make signoff of all four and
                                                        (runs/runs.rst, sections 2.29 on)       no release runs
=======  =========  ==================================  ======================================  ==========================================
