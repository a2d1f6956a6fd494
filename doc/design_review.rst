..
   ============================================================================
   design_review.rst : review findings, fixes and their coverage
   ============================================================================

=========================
luma_mc design review
=========================

1. Review of the plan
=====================

The plan was reviewed against the Requirements before design work began.
Each finding is a concrete case worked through the plan that fails. The
plan and the interface document carry every fix listed here. The result
column gives the outcome of the covering tests and runs at the commit that
the README names; section 3 gives the figures.

Findings R1 to R11 are the serious faults of the design review of the
plan, given in the following table.

=====  ==============================================  ========  ================================================  ===============================  ============
item   failing case                                    severity  fix                                               covered by                       result
=====  ==============================================  ========  ================================================  ===============================  ============
R1     A miss starts a fill into the half that the     serious   Start conditions are checked when the prologue    tile_protocol.m,                 pass
       next strip's prologue reads during the                    is read, a reserved half is never filled, and a   seq_pipeline.m, test=fills
       previous strip, so two output rows are wrong.             strip whose half is not READY reads its own
                                                                 prologue (plan 3.3, 4.2).
R2     Waiting for the first-reference rows to be      serious   A second-list strip starts once its first-list    test=workload                    pass
       written before a second-list strip starts                 strip has been issued; the fixed pipeline         (FIGURE mb_cycles),
       makes a macroblock take 208 cycles.                       writes each row at least Hp + 1 cycles ahead      assertion in lmc_comb
                                                                 (plan 4.2).
R3     Sizing by cell count could pick 3 columns per   serious   N = 4, the only width that fills a 4-pixel beat   cell count at first synthesis    pass
       strip, which takes 252 cycles a macroblock                and meets 170 cycles (plan 4.1).                  and trial placement,
       and no longer fills a 4-pixel beat.                                                                         test=workload
R4     A clock gate whose enable stays low during      serious   Every gate is also enabled by its domain's        four-state reset simulation,     pass
       reset keeps a counter or tag-busy bit at its              synchronized reset; valid bits and strip          test=reset_core, test=reset_cfg
       old value after reset.                                    indices are on ungated clocks (plan 7.4).
R5     A register-port reset cuts a write that the     serious   The interface states each outcome: a write        test=regs, test=reset_core,      pass
       core has done before cfg_ack, and a request               takes effect once the clk domain sees it, a held  test=reset_cfg
       held across a core reset had no stated                    request is served after the reset, the read-data
       outcome.                                                  register is not reset (interface 7).
R6     A core reset after 20 of 64 residual beats      serious   The command, fetch and residual partners are      test=reset_core                  pass
       leaves the source's remaining beats to be                 reset with rst_n (plan 7.2, interface 7.1).
       taken as the next macroblock's.
R7     A port takes a transfer at the first edge of a  serious   Each ready, outgoing valid and cfg_ack is gated   test=reset_core, test=reset_cfg  pass
       reset, while its registered ready is still                by its domain's raw reset (interface 1).          (assertion that no handshake
       high.                                                                                                       completes in reset)
R8     A memory clock 50 ps early at the slow corner   serious   The early memory branch is designed at the fast   sign-off hold at the fast        pass
       is about 28 ps early at the fast corner, which            corner, at least 45 ps there, and every memory    corner, by memory input class
       fails the macros' 50 ps hold.                             input comes from a register (plan 7.1, 5.2).
R9     The two macro rows set the outline, and scan    serious   The die is sized from the routed cell area and    utilization script on the        pass
       and repair cells push a core sized at                     52% is judged on the routed database (plan 8).    routed database
       synthesis to 57 to 62% utilization.
R10    Moving the residual port registers in           serious   The registers stay where both pin positions meet  revision B sign-off (r13) with   pass
       revision B breaks the frozen clock tree's                 the 295 ps budget; the ECO moves the pins and     the frozen clock tree check,
       slew and skew.                                            puts a buffer at each moved input pin (plan 9;    list of touched instances
                                                                 I11).                                             (37), clock tree comparison
R11    Both lists of a pair in one tile cache never    serious   Each list has its own tile cache, and a picture   test=lists, test=workload        pass
       alternate, so a macroblock takes 184 cycles.              used by both lists is loaded into both (plan
                                                                 3.1).
=====  ==============================================  ========  ================================================  ===============================  ============

Findings M1 to M5 are the minor points of the same review, given in the
following table.

=====  ==============================================  ========  ================================================  ===============================  ============
item   failing case                                    severity  fix or reason for none                            covered by                       result
=====  ==============================================  ========  ================================================  ===============================  ============
M1     Clamping stored pixels at the right edge drops  minor     The clamp acts on full-resolution columns after   test=edges                       pass
       the residual of column W-1, which is a                    the upsampler, which has its own rule for a
       dropped pixel.                                            missing neighbour (plan 2.2, 2.3).
M2     An erroneous command that drops its residual    minor     Residuals are accounted by macroblock, and the    test=resid                       pass
       beats puts the FIFO out of step.                          beats that no partition took are discarded
                                                                 (interface 2.3).
M3     Fill bandwidth depends on the request size.     minor     A request is one stored line (4 beats) or one     test=fills, test=workload        pass
                                                                 record row; 16 tags keep 64 beats in flight
                                                                 (plan 3.4).
M4     Residuals in east-port order make an inverse    minor     No change. The Requirements make the FIFO one     test=shapes, test=resid          pass
       transform that emits 4x4 blocks buffer a                  macroblock deep; the order is stated in
       macroblock.                                               interface 4.
M5     The sign-off cell ceiling is not the 50,000     minor     No change. The ceiling is twice the estimate      cell count at first synthesis    pass
       estimate.                                                 because synthesis settings alone move the count
                                                                 by half; the count is held to about 50,000.
=====  ==============================================  ========  ================================================  ===============================  ============

2. Second review of the specification
=====================================

The specification was reviewed a second time when the plan was written
out in full. The cases found are given in the following table.

=====  ==============================================  ========  ================================================  ===============================  ============
item   failing case                                    severity  fix                                               covered by                       result
=====  ==============================================  ========  ================================================  ===============================  ============
S1     A tile tag survives a picture change, so a      serious   The new-picture command clears the valid bit of   test=lists, tile_protocol.m      pass
       command of the new picture hits a half that               all four tags in the check step; commands
       holds the old picture store's content.                    checked before it keep their reservations
                                                                 (plan 3.3).
S2     A core reset during a register access can       serious   Once cfg_ack is raised the request is withdrawn   test=regs, test=reset_core       pass
       acknowledge the next read with the previous               from the clk domain, and no new request is taken
       read's data.                                              until the clk domain's acknowledge has fallen
                                                                 (interface 6.1).
S3     A half is unprotected between a strip's         serious   The half stays reserved from the check step       test=fills, tile_protocol.m      pass
       prologue read and its delayed start, so a fill            until the command's last stored row is read
       can overwrite the rows already taken.                     (plan 3.3).
S4     Rows above and below the picture are restored   serious   Only the horizontal pair is used in rows 0 and    test=edges                       pass
       with other neighbours than the edge row that              H-1, so a restored copy of an edge row equals
       they copy, so clamped rows differ from H.264.             the restored edge row (plan 2.2).
S5     An erroneous command shifts the residual        serious   Every macroblock takes exactly 64 beats; beats    test=resid, seq_pipeline.m       pass
       stream for every later macroblock.                        that no partition took are discarded at the next
                                                                 header or new-picture command (interface 2.3).
=====  ==============================================  ========  ================================================  ===============================  ============

3. Results
==========

The results above come from these runs, each at the commit that the README
names.

==========================  ===================================================
run                         result
==========================  ===================================================
bench, 12 runs              every output beat equals the reference model;
                            FIGURE mb_cycles 168; the first-reference order and
                            latency assertions hold in every run; resid,
                            reset_core and size_race fail on copies without
                            the mends of I15 to I17 (make mend-negative)
tile_protocol.m             no error, liveness proved (3.96 M states, 43 s)
seq_pipeline.m              no error, liveness proved (388 k states, 144 s)
four-state reset            no control output unknown after reset (Icarus)
gatesim (r08, r10)          every bench run passes on the synthesized and
                            routed netlists from three random starts and
                            from all ones
first synthesis (r01)       55,381 logic cells, N = 4
trial placement (r02)       59,656 cells, 44.6% utilization
global route (r04)          memory clock 50.0 to 63.7 ps ahead of the register
                            mean at FF, 78.5 to 98.7 ps at SS; hold met at both
                            corners in the flow's own timing
routed database (r08)       51.57% utilization; sign-off hold met in func
                            mode at SS and FF (one shift-mode scan input path
                            misses by 1.97 ps)
routed database (r10)       51.94% utilization on the routed database
                            (scripts/utilization.tcl); sign-off setup +12.5 ps
                            and hold +2.0 ps, both modes at SS and FF; IR
                            1.92% and 1.97%; SIGNOFF OPEN on slew alone
memory hold (r10)           worst hold slack at FF: write data +9.5 ps (848
                            pins), address +13.5 ps (140), enable +30.2 ps
                            (32); at SS +54.0, +65.1 and +88.2 ps; the 220
                            write-mask pins are tied
routed database (r11)       SIGNOFF PASS from an empty build (commit
                            f1077ff): setup +17.7 ps, hold +2.6 ps, IR 2.38%
                            and 2.36%, 52.17% utilization
memory clock (r11)          54.7 to 64.9 ps ahead of the register mean at FF;
                            hold at FF: write data +24.8 ps, address
                            +32.9 ps, enable +34.4 ps
residual pin trial (r11)    residual inputs +241.2 ps at SS with the base
                            pins, +123.6 ps with revision B's pins, at
                            global route without repair
routed database (r34)       SIGNOFF PASS at commit b3161be, the present
                            sources: setup +8.5 ps, hold +4.3 ps, IR 2.38%
                            and 2.36%, 52.38% utilization; memory clock
                            50.4 to 65.6 ps ahead at FF, memory input hold
                            at FF +26.0 ps or more by class
routed database (r36)       SIGNOFF PASS from one make signoff at commit
                            608925d: setup +8.5 ps, hold +9.9 ps, IR 2.38%
                            and 2.36%, 52.38% utilization; memory clock
                            and input hold as on r34; revision B (r37)
                            setup +8.9 ps, hold +9.5 ps
==========================  ===================================================

R8 and R9 stand as on r10 and pass again on r11 (memory input hold at FF
+24.8 ps or more by class; utilization 52.17% on the fixed outline). R10
passes on revision B, run r13: the residual registers stay where the base
put them, the stage moves the pins and puts a BUFx12f at each moved input
pin (I11, after r12's slew failure), and the sign-off run of r13 passes
with the clock tree, logic, ports, outline and placement frozen against
r11. The stage touched 37 cells (0.055% of the base), every clock cell
and sink is as in the base with arrivals within 2.4 ps, and the residual
inputs keep +157.4 ps of setup at SS (flow's timing).

The r10 figures below stand as recorded then.

R8 passes: on r10 the sign-off command's hold check passes at SS and FF
in both modes, and the stage report of the ECO database
(scripts/memory_hold.tcl) gives the worst hold slack at each class of
memory input, every class positive at both corners. R9 passes at 51.94%,
the plan's 52% to the percent, with the die sized from the growth
measured at r05. R10, a revision B item, was first built in r12 and
passes in r13 (above).

4. Faults found in the implementation
=====================================

The layout runs found the following faults of the implementation against
the plan. Each row gives the run that showed it, the fix and the check
that now covers it; the run records (runs/runs.rst, sections 2.16 to
2.27) give the figures of runs r11 to r13, sections 2.38, 2.40 and 2.41
those of I15 on the CR2 variants, and section 2.42 those of I15 to I18
on the present sources.

=====  ==============================================  ========  ================================================  ===============================  ============
item   failing case                                    severity  fix                                               covered by                       result
=====  ==============================================  ========  ================================================  ===============================  ============
I1     The input skid buffer selects both of its data  serious   Every input pin goes straight into a port         sign-off slack; residual pin     pass
       registers from the port's valid, so                       register (valid and data), and the buffer reads   trial (make resid-trial)
       resid_valid reaches a register through five               only registers (plan, section on the input
       gates (r10, the block's worst setup path,                 channels); RTL freeze declared again at the
       +12.8 ps), against the plan's port register at            change
       the pin; revision B's residual pins, 120 um
       further north, would add wire to that path.
I2     Scan chains stitched by location hop between    serious   Each chain takes its band's clock groups one      check-floorplan scan_groups      pass
       gated and ungated subtrees whose arrivals                 after another, so that a hop leaves a group at    (fails on r10's order); hold
       differ by 60 to 85 ps: the tree's repair added            most once                                         buffers at the clock tree
       4,490 hold buffers on r10, 6.6% of the cells.
I3     The tree builder balances gated branches        minor     Each gate's clock input is moved to the free      register skew at SS              open
       coarsely: group means lay 38 ps before to 33              tree's tap whose arrival best matches the free    (scripts/clock_report.tcl):
       ps after the free registers' mean (r11, before            registers' mean (flow/clock_balance.tcl)          68.7 ps against an aim of 50 ps
       balancing).
I4     Routed clock wires move the memory branch by    serious   The branch's target at the tree is 60 ps: the     memory clock check               pass
       up to 15 ps from global route: 4 of 20 memory             plan's 45 ps and the shift that r10 measured      (scripts/check_memory_clock.py)
       clock pins stood 37.5 ps ahead at FF (r10).
I5     The grid's M6-M7 and M7-M8 via arrays stand 34  minor     Via cut pitch on each connection between straps   drc marker counts of the sign-   pass
       nm apart: 44,000 markers of V6.M7.AUX.2 and               ({0.34 0.08} and {0.34 0.34})                     off run; IR within 3%
       V7.M8.AUX.2 on r10.
I6     Slew over 0.32 ns after routing (r10): a        serious   Fanout limit of 32 in every stage; the scan       sign-off electrical              pass
       placement buffer drove 73 pins, and a scan                flip-flops may be sized (only the SDFL flavour
       flip-flop's QN could not be sized because                 is barred); slew margin of 20% at global route
       every SDF cell was barred.
I7     A new router session on the routed database     serious   The base's ECO stage mends slew by threshold      ECO stage record; revision B's   pass (cause
       finds markers in wires that it did not change             flavour, which needs no route; revision B's       stage route: 0 markers on r12    in the
       (r10: DRT-1231 after fill; r11: 566 markers               stage takes the wires off every net and routes    and r13                          router not
       with and without a change), so the ECO stage's            the whole design again from the guides; the                                        found)
       detailed route does not end.                              cause in the router is not found
I8     The die was sized from the synthesized area     serious   The outline is fixed at RTL freeze (265.68 x      sign-off goal die_area_um2;      pass
       after RTL freeze, so the grown netlist gave               132.84 um); a grown netlist raises the            check-floorplan utilization
       267.84 x 133.92 um, over the outline goal.                utilization
I9     Bus pins were placed in the order of the        minor     Ports are sorted by name, bit 0 first             check-floorplan pin_order        pass
       tool's port handles, which scrambled the bits                                                               (fails on two swapped bits)
       along each edge.
I10    A threshold flavour swap made inside the        serious   The swap comes before the incremental global      sign-off routing and LVS;        pass
       incremental global route marked the cell's                route opens, and the stage fails when a net has   design_is_routed in the ECO
       nets as changed, and closing the route                    lost its wires though nothing was routed again    stage
       destroyed their wires: three nets open at
       sign-off (r11, first sign-off run).
I11    Revision B moved the residual pins 120 um       serious   A BUFx12f at each moved input pin, and the long   sign-off electrical on           pass
       north and left the base's port buffers at                 nets repaired first with a 20% slew margin        revision B (r13)
       the old place, at the end of unbuffered port
       nets: 0.326 to 0.353 ns of slew at SS (r12),
       which the placement estimate had kept under
       the limit.
I12    Revision B's reset crossing entry named mode    minor     The entry names func_revb too                     sign-off crossings on            pass
       func only, so the resets' crossings in its                                                                  revision B (r13)
       mode func_revb were unlisted (r12).
I13    The ECO stage's retry after DRT-1231 (a pin     serious   The router's output is teed and the DRT-1231      ECO stage of r14 (retry routed   pass
       without access point) read the pin from the               line read from it; the pin's net loses its        _009418_ and went on)
       error that catch returns, which holds only                wires and the route runs again
       the code, so it stopped the stage at once
       (r14, first ECO run).
I14    One hold buffer placed by the ECO stage made    serious   Hold at FF under 10 ps (I19) is mended by slower  ECO stage of r14: 2 flavour      pass
       the router revisit the block: 64 passes and               threshold flavours of data-path cells (same       swaps, 0 cells new, no route;
       70 minutes, ending on 578 spacing markers on              footprint, no route), setup at SS kept at 5 ps    sign-off of r14
       clock wires that no change touched (r14,                  or more, the clock tree never swapped; the
       second ECO run; the cause in the router is                router-reread row of the pending list stays
       the router-reread item of the pending list).              open
I15    A PIC_SIZE write started while STATUS.idle is   serious   A PIC_SIZE write takes effect only in a clk       bench run size_race (20 delays)  pass
       1 lands in the clk domain while a strip is                cycle in which STATUS.idle is 1, and its          in the sign-off bench of both
       generated: the block stops, or a command gets             acknowledge waits for it (lmc_regs; change        revisions
       beats of both heights (make size-race, found              request CR2, now in the sources).
       by mutant 111's analysis).
I16    A residual discard pushed while iq_mode holds   serious   lmc_seq_check writes iq_mode with the single-     bench run resid (discard case:   pass
       1 (its power-up value, or the first of a pair             command mode on a discard push as well as on a    headers after power-up and
       cut by rst_n before its second) waits as a                checked command.                                  after rst_n between a pair's
       first of pair for a second entry: the last                                                                  two pushes; stops with 387 of
       discard of a run of headers never completes                                                                 448 beats taken without the
       and resid_ready stays low.                                                                                  fix)
I17    A request that rst_n holds back and cfg_rst_n   serious   port_we, port_addr and port_wdata load only in    bench run reset_core (eight      pass
       then cuts is performed in clk with the access             STATE_IDLE, so they hold the request's values to  held writes cut by cfg_rst_n;
       fields that the master's pins held during its             its acknowledge and through the reset             SCRATCH 0xBAD00BAD without the
       reset, since they loaded at every cfg_clk                 (lmc_regs).                                       fix)
       edge: a write of other data or to another
       register.
I18    On the placement of the new sources the memory  serious   BUFx16f delay stages (flow/cts_repair.tcl, plan   the stage's own bound; memory    pass
       branch to the east register files, 225 um from            8.3): every group 52.9 ps ahead or more at the    clock check
       the clock pin buffer, came 43.9 ps ahead of               tree.                                             (scripts/check_memory_clock.py)
       the register mean at FF with BUFx8 stages, and                                                              on the final database
       the clock tree stage stopped on the plan's 45
       ps.
I19    Hold at FF was +4.3 ps on the base (r34),       serious   The ECO stage and revision B's hold step aim      sign-off of r36 (134 swaps) and  pass: +9.9
       equal in the ECO stage's timing and in                    hold at FF at 10 ps by threshold flavour          r37 (27 more), one make signoff  ps (r36),
       sign-off, while a top level that times a block            (flow/flavour_swap.tcl, which now passes over an  at 608925d                       +9.5 ps
       flat reads hold inside it 4 to 6 ps worse than            endpoint that no swap helps); the worst paths                                      (r37)
       the block alone (the sign-off command's notes             launched the fetch response bundle into the tile
       on closing).                                              write data.
=====  ==============================================  ========  ================================================  ===============================  ============

5. Review of the plan for release 1.1
=====================================

The plan's section on release 1.1 (spare cells and the metal-only change
CR1) was reviewed before it was built. Its findings S1 to S5 are given in
the following table, with the runs and checks that cover each so far
(runs/runs.rst, sections 2.29 and on; release 1.1: r19, r21, r23 and
r24, repeated with the same final databases by r25 to r28, the whole
make signoff at the release commit, section 2.37). The metal-only
method's comparison and held-wiring check are also seen to fail on bad
copies of eco1's files (make metal-eco-negative, section 2.39).

=====  ==============================================  ========  ================================================  ===============================  ============
item   failing case                                    severity  fix                                               covered by                       result
=====  ==============================================  ========  ================================================  ===============================  ============
S1     A new router session on the routed database     serious   Route the changed nets in a scratch session       make metal_eco_empty on r19      pass: eco1
       keeps markers in wires that it did not change             from the DEF with every other net special and     (0 nets routed, every net and    (r23) and
       (I7), so routing CR1 as revision B did would              splice their wiring into the patched database;    cell as before); eco1 (r23) and  revb_eco1
       reroute every net and fail a nets_rerouted                first run with an empty change; the router's      revb_eco1 (r24): 15 nets routed  (r24)
       goal.                                                     checker on the spliced wiring, and routing        each, the rest unchanged;        SIGNOFF
                                                                 again around each marker that names a             sign-off frozen (base_layers,    PASS; r15
                                                                 changed net (r15 failed sign-off routing on       clock_tree), goals               and r22
                                                                 three such markers)                               (nets_rerouted 15) and routing   failed
S2     Spare flip-flops that are dont_touch stop the   serious   No spare flip-flop is made (plan, section 8.6):   check-floorplan scan_coverage    pass (r14);
       tree builder, and one added after the scan                the reserve serves combinational changes; a       on r14 (12,162 of 12,166 on      a change
       stitch is on no chain.                                    change that needs new state is out of its reach   chains), scan flush of r14       that needs
                                                                                                                                                    state stays
                                                                                                                                                    out of reach
S3     Mapping the changed cones of CR1 onto spares    serious   The change is the smallest delta on nets that     find_delta.py's check on r19     pass on
       takes about 133 gates, far more than a group              already exist: six gates (hold enable, ERR_COUNT  and r21 (167 registers; fails    both
       holds.                                                    bit 0, read-data bit 0), found by function        on a wrong delta); sign-off      revisions
                                                                                                                   equiv of eco1 (r23) and
                                                                                                                   revb_eco1 (r24) against the
                                                                                                                   patched synthesis
S4     Tie cells of the spares split by placement      minor     Spare cells, tie cells and their nets are         check-floorplan utilization and  pass: 52.36%
       repair would push utilization over the                    dont_touch                                        spare_ties on the final          (base, eco1),
       floorplan check's 52.5%.                                                                                    databases of r19, r21, r23 and   52.39%
                                                                                                                   r24                              (revision B,
                                                                                                                                                    revb_eco1)
S5     The kit has no 2:1 multiplexer, and 40 groups   minor     AO22 with an inverter serves as a multiplexer     check-floorplan spare_groups     pass on both
       leave cells up to 17 um from a group.                     (ERR_COUNT bit 0 in CR1); 70 groups on a grid     and spare_reach on r19 and r21   revisions
                                                                 of 20.27 x 21.78 um                               (70 groups, 13.52 um at most)
=====  ==============================================  ========  ================================================  ===============================  ============
