..
   ============================================================================
   runs.rst : luma_mc run table and run records
   ============================================================================

====
Runs
====

1. Run table
============

Each run of the flow that decided something is listed below with the
stage it reached and its figures. Slack is at the slow corner (SS 0.63 V
100 C) in func mode for setup, and the worst of both corners for hold.
Area is the standard-cell area with taps, without macros. DRC is the
router's marker count; the deck's count is in the records.

=====  =======  ============  =========  ==========  ==========  ========  =====  ==========
run    commit   stage         WNS (ps)   TNS (ps)    hold (ps)   overflow  DRC    area (um2)
=====  =======  ============  =========  ==========  ==========  ========  =====  ==========
r01    cb53468  synthesis     --         --          --          --        --     7,931
r02    ce91939  placement     +21.6      0           -11.7       0         --     8,914
r03    ce91939  clock tree    +4.2       0           +9.5        --        --     --
r04    ce91939  global route  +1.8       0           +5.9        0         --     9,718
r05    44bfcba  placement     +19.7      0           -11.7       0         --     8,900
r06    3b2b5c4  clock tree    +6.3       0           +9.9        --        --     --
r07    6c28c2f  global route  +3.8       0           +2.9        0         --     9,678
r08    6c28c2f  routed, GDS   +5.2       0           -2.0        0         0      9,678
r09    ac5e88d  routed, GDS   +17.1      0           -5.1        0         0      9,933
r10    850d8c6  routed, GDS   +12.5      0           +2.0        0         0      9,934
r11    f1077ff  routed, GDS   +17.7      0           +2.6        0         0      10,175
=====  =======  ============  =========  ==========  ==========  ========  =====  ==========

2. Records
==========

2.1 r01, first synthesis of the full RTL
----------------------------------------

ORFS synthesis at WC with LVT, RVT and SLVT, no adder map and -noabc
took 97 s. The netlist has 59,755 standard cells (55,381 logic cells
without buffers and ties), 11,229 flip-flops, 65 clock gates and the 16
macros. The plan's estimate of 50,000 cells is corrected to 60,000; no
logic was added or removed. The largest flip-flop groups are the
command queue (1,008), the strip generator (1,005), the check step
(720), the record queue and record sets (544 each) and the capture
registers (648).

2.2 r02, trial placement
------------------------

The die came from the synthesized area with a planned growth of 35%:
278.64 x 139.32 um. Global placement with timing repair at both corners
and scan stitched by location gave::

   func   slow  max  worst       21.6 ps  total          0.0 ps
   func   fast  min  worst      -11.7 ps  total       -558.0 ps
   utilization_pct         44.60
   slvt_share_pct           4.17   (limit 28)

The worst setup paths start at the first-reference buffer read
(u_fref_0 to u_comb.sum[35], +21.6 ps), the weight register
(u_comb.ctrl_weight[0] to u_comb.half_low[25], +22.3 ps) and a sequencer
counter (u_seq.u_issue.unclaimed[3], +23.9 ps). The hold misses are all
on memory inputs before the early memory clock branch exists. The global
route estimate showed no overflow (M2 27.1%, M3 24.0%).

2.3 r03 and r04, clock tree and global route
--------------------------------------------

The memories' clock pins were taken off the tree and hung on eight early
branches. Before repair the tree gave -86.9 ps of setup and -60.6 ps of
hold at SS; repair added 4,715 hold buffers and 21 setup buffers, for
+4.2 ps setup and +9.5 ps hold at FF. At global route (no overflow,
usage 14.5%) repair added 186 hold and 37 setup buffers:

=================  ============  ============
figure             SS            FF
=================  ============  ============
setup WNS          +1.8 ps       +222 ps
hold WNS           +23.1 ps      +5.9 ps
register clock     mean 356 ps,  mean 216 ps,
                   spread 87 ps  spread 64 ps
memory offset      78.5-98.7 ps  50.0-63.7 ps
=================  ============  ============

Most hold buffers sit on scan hops (QN to SI) between gated and ungated
subtrees, whose arrivals differ by 60 to 85 ps. One shift-mode hold miss
remained, scan_in[2] to u_resid_skid.skid_data[29]/SI at -15.9 ps,
because the flow constraints carry no hold budget on scan inputs; the
global-route stage now repairs scan input hold under the shift
constraints.

Cell and tap area grew 11% from synthesis with scan (8,749 um2) to
global route (9,718 um2), against 35% planned, so the placed
utilization was 44.6%. The floorplan now plans 12%.

2.4 r05, placement on the re-derived die
----------------------------------------

Die 263.52 x 131.76 um (core 261.36 x 129.60 um, middle channel
45.6 um). Placed utilization 49.27%, setup +19.7 ps at SS, hold -11.7 ps
at FF before the tree. check_floorplan passes every check.

2.5 r06 and r07, clock tree and global route on the re-derived die
------------------------------------------------------------------

The tree and its repair gave +6.3 ps setup at SS and +9.9 ps hold at FF,
with 4,490 hold buffers. At global route (no overflow) repair added 17
setup and 176 hold buffers, and the scan inputs took the shift mode's
hold budget. A first attempt repaired hold under the whole shift
constraints and cost -550.5 ps of functional setup, because buffers
went onto nets that also feed functional paths; that repair was
replaced by the scan-input budget alone. Excerpts are in
runs/excerpts/r07_*.txt::

   grt          slow  setup worst       3.8 ps  total         0.0 ps
   grt          slow  hold  worst      10.7 ps  total         0.0 ps
   grt          fast  hold  worst       2.9 ps  total         0.0 ps
   utilization_pct         51.57
   slvt_share_pct           4.13   (limit 28)

=================  ============  ============
figure             SS            FF
=================  ============  ============
register clock     mean 355 ps,  mean 214 ps,
                   skew 84 ps    skew 46 ps
memory offset      79.0-103.3    53.5-62.8
                   ps            ps
cfg_clk skew       5.1 ps        --
=================  ============  ============

2.6 Mutants and coverage
------------------------

The sign-off command's mutant check passes its bars: of 30 mutants over
all modules 28 are caught and 1 is proved equal; of 20 in control logic
18 are caught, 2 proved equal and 1 set aside by rule. Coverage passes
90% of lines and branches. Mutant 110 (the reset value of a half's read
guard) survived the first draw and is now caught by test=order, which
paces macroblocks so that the hit and least-recently-used rules alone
decide the fills. Four survivors remain, each a listed miss:

=======  ==========================================  ==========================================
mutant   change                                      why no bench run catches it
=======  ==========================================  ==========================================
21       u_seq.u_check.iq_xoff[1] hold input stuck   the register is loaded in the cycle after
         at 0                                        every decision, so the held value is never
                                                     read; no port shows it (reasoned and
                                                     simulated over all 11 runs, not proved)
24       u_seq.u_issue.m_rd_ref hold input stuck     changes pix_data and pix_pos only while
         at 1                                        pix_valid is low, which the interface
                                                     leaves undefined (interface, section 5)
106      u_seq.u_strip.e_hcode loaded in every       its sources stay fixed from the load to
         cycle                                       the push, so every loaded value is equal
112      u_seq.u_issue.main_go stuck at 1 in         needs a last row whose record set is
         pro_finish                                  missing while the other list's prologue
                                                     runs, which the record reader's order
                                                     rules out; never reached in 11 runs and
                                                     30 randomized record-stress variants
=======  ==========================================  ==========================================

The command's own equivalence proof did not finish on these within its
time limit, so they are counted as survivors.

2.7 r08, detailed route, fill and GDS
-------------------------------------

Detailed routing of the r07 database at 12 threads took 37.6 minutes
(peak 27.2 GB). The router's markers fell over five iterations::

   [INFO DRT-0199]   Number of violations = 16945.
   [INFO DRT-0199]   Number of violations = 1629.
   [INFO DRT-0199]   Number of violations = 920.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 router violations
   [INFO ANT-0002] Found 0 net violations.

The first markers were mostly M2 end-of-line and spacing in the dense
datapath. Wire length is 399,713 um with 650,269 vias. Fill, the final
database and the GDS (the platform's layer map, cells kept as
instances, the memories as abstracts) took 1.5 minutes. The routed
design has 66,371 standard cells (56,153 logic cells), 5,558 taps and
496,809 fill cells; utilization 51.57% and SLVT 4.13% by the project's
scripts. runs/layout_routed.png is the routed database.

2.8 r08, sign-off checks on the routed database
-----------------------------------------------

The sign-off command ran on the r08 database and GDS in three parts
(timing and layout, decks, power), with the pending list of commit
6c28c2f, which still named most checks; a check that passed therefore
printed "nothing fails under the pending row". The command's lines are
in runs/excerpts/r08_signoff_*.txt::

   figures: die_area_um2=34721 core_area_um2=33872 cell_area_um2=9515.9
            wire_length_um=3.9971e+05 period_ns=0.842
            setup_slack_ns=0.005223 hold_slack_ns=-0.001968
   fail hold/shift/FF: -0.001968 ns (at least 0), scan_in[6] to
        u_interp.vert_columns[264]/SI; 1 of 23486 endpoints miss
   fail slew/func/SS: 2 pins over; worst _076191_/B 0.3479 ns (at most 0.32)
   fail SS: 109 of 66449 loaded nets have no or partial parasitics
   error run: the parasitics do not fit the layout (pin pix_data[8]:8 not found)

=============  ==============================================================
check          result on r08
=============  ==============================================================
placement      pass
macros         pass
grid           pass
routing        pass
antenna        pass (the kit has no antenna rules)
corners        pass
clocks         pass
sdc            pass
constrained    pass
exceptions     pass
lvs            pass
slack          41 of 42: setup +5.2 ps; hold of one shift-mode scan input
               path -1.97 ps at FF
electrical     11 of 13: two pins at 0.348 ns slew against 0.32 ns
parasitics     109 bus-port nets with partial parasitics
structure      15 constant fetch_req_data bits and cmd_data[0] unread, both
               defined by the formats; passes once they are listed under
               [[allow]]
crossings      pass (register-port synchronizers and qualified data, resets)
drc            pass on 76 of the die's 378 windows; 30,752 markers in 17
               rules that stock blocks break too, which the command does
               not judge
power, ir      do not run: "pin pix_data[8]:8 not found" in the extracted SPEF
gatesim        pass: every bench run on the synthesized and the final
               netlist, from three random starts and from all ones (132 s)
equiv          pass: the routed netlist equals the synthesized one
rtl            open: 2,267 of 11,737 registers and 506 of 1,280 macro
               inputs not matched, because 850 RTL registers have no
               partner in the netlist (merged or renamed in synthesis)
=============  ==============================================================

The setup and hold figures agree with the flow's own at global route
(+3.8 ps and +2.9 ps), within the 5 ps kept for routing. The scan input
hold miss is the path that the global-route repair covered with a
shift-mode budget; routing took the last 2 ps. The parasitics item and
the power error point at the same SPEF node names of bus-port nets
(pix_data[8]:8): whether the database's port nets or the extraction are
at fault is not yet found, so the item is not marked as a tool fault.

2.9 The RTL match and the port-named flip-flops
-----------------------------------------------

The sign-off command's rtl check, run on the synthesized netlist of r08
(the floorplan database, before scan and repair), gave the same figures
as on the routed database: 2,266 registers and 506 memory inputs not
matched, 850 RTL registers without a partner. The cause is therefore in
synthesis, in three ways:

* a register array whose ports were widened was renamed word by word
  (strip_number[1][1] of the RTL became strip_number[0][4]);
* the generic FSM pass recoded counters and state registers
  (u_seq.u_check.state, mb_y, claim_pointer, queue_count);
* the write-data registers of the four memories of each bank were
  merged into one (486 flip-flops), whose partners the check then did not
  find, which also left 506 memory inputs unmatched.

Synthesis now maps register arrays to flip-flops without widening, keeps
the RTL's state encodings and keeps the write-data registers apart (plan,
section 6). On that netlist the check gave 56 failing registers, all
behind 81 RTL register bits that synthesis removes: the low bits of the
window and tag limits and the column limit, which are constant once
written, and the low partial-sum bits of the vertical filter, which reach
no output. These are listed under [[retimed]] with that reason, and the
check then passed, with 56 of 37,339 compare points resting on 20,000
random cycles. The netlist has 61,162 cells and 11,695 flip-flops (466
more than r01's).

The 109 nets that the parasitics check found partial are the output ports
driven straight from a flip-flop. Synthesis names each flip-flop after the
net that it drives, so the flip-flop pix_data[8] and the port net
pix_data[8] share one name in the SPEF. The reader takes a node
pix_data[8]:8 for pin 8 of that instance and drops it ("pin pix_data[8]:8
not found"). The ECO stage renames such flip-flops with the suffix _reg;
the repair session then read its SPEF without one such warning.

2.10 r08, first trials of the ECO stage
---------------------------------------

On the r08 final database the ECO stage's repair, on its own extraction,
found setup +5.2 ps at SS (the sign-off command's figure), 3 slew
violations (3 buffers) and 3 hold endpoints (3 hold buffers): 6 cells and
12 nets. Detailed routing then took the whole die in each pass:

* with the extraction in the repair session, the first pass reported
  682,407 markers at 30% and 1,103,789 at 60%, since the extraction had
  dropped the router's patches; it was stopped, and the extraction moved
  to a session of its own;
* with the SPEF read from that session, the first pass took 14.6 minutes
  at 8 threads (26.9 GB) and left 531 markers (metal spacing 183 on M1
  and 300 on M2, the rest on M3 to M6), the second 490. The run was
  stopped to free the memory for the r09 route. Where these markers come
  from, on a die whose nets but 12 kept their wires, is not found.

The stage now leaves the layout as it is when the repair changes no cell.

2.11 r09, the full flow with the new synthesis
----------------------------------------------

Commit ac5e88d ran the flow from synthesis to detailed routing on the
netlist of section 2.9. The die grew to 265.68 x 132.84 um with the 466
kept write-data registers. The tree left +4.1 ps of setup at SS and
+9.9 ps of hold at FF; global route +5.0 ps and +1.2 ps, with no
overflow; detailed routing 38.5 minutes at 12 threads and 0 markers.

The sign-off command ran whole on this database after fill, with the
port-named flip-flops renamed but no ECO repair (26 minutes at -j 6):
22 checks passed, rtl among them (56 of 37,348 compare points on random
cycles), and power and parasitics, which r08 could not run. Open were:

* ir: 4.80% on VDD and 4.38% on VSS, worst at u_comb.u_resid_1 (section
  2.12);
* slack: hold in shift mode at FF, -5.05 ps from scan_in[0] to
  u_resid_skid.skid_data[6]/SI, 1 of 24,419 endpoints;
* electrical: 3 pins over the slew limit at SS, worst 0.383 ns at
  _106426_/A against 0.32 ns.

2.12 Static IR drop of r08 and the grid of r10
----------------------------------------------

On r08 (port-named flip-flops renamed) the sign-off command read
122.5 mW and a worst drop of 4.55% on VDD (31.9 mV at
u_comb.u_resid_1) and 4.54% on VSS, the mean drop 4.3 mV. The map of
scripts/ir_map.py over its voltage table shows the east edge high along
its whole height: the first M9 pair stood 2 um from the west edge and the
thirteenth did not fit, so the east 25 um had no M9 strap; and the east
register-file memories draw their current through up to 10 um of M6 to
the M7 straps, which stood only under the M9 straps.

Run r10 (commit 850d8c6) centres the M8 and M9 pairs on the core, runs
M7 at the M5 pitch (5.4 um) and M8 at 10.8 um (plan, section 8.2), and
adds the global-route margins for the r08 and r09 misses: slew and
capacitance repaired with 10%, and the scan inputs' hold budget taken
15 ps early.

2.13 r10, the routed database under sign-off
--------------------------------------------

Commit 850d8c6 ran placement to detailed routing on the grid of section
2.12 (the synthesized netlist of r09). The tree left +4.1 ps of setup;
global route +5.3 ps of setup at SS and +9.8 ps of hold at FF, with no
overflow (M2 33.1%, M3 28.8%, M7 0.6%); detailed routing took 40.4
minutes at 12 threads and left 0 markers. The flow's own reports on the
final database, with its own extraction (runs/excerpts/r10_*.txt):

=====================================  ======================================
figure                                 r10
=====================================  ======================================
setup, func, SS                        +12.8 ps
hold, func, FF                         +2.0 ps
register clock insertion, SS           291.7 to 367.5 ps, skew 75.8 ps
register clock insertion, FF           172.7 to 219.4 ps, skew 46.8 ps
memory clock ahead of register mean    37.5 to 78.6 ps at FF; 4 of 20 pins
                                       below the 45 ps of the plan
memory input hold, worst at FF         write data +9.5 ps, address +13.5 ps,
                                       enable +30.2 ps (write masks tied)
cells, flip-flops                      68,006 (57,631 logic), 11,695
utilization, SLVT share                51.94%, 4.65%
=====================================  ======================================

The memory clock branch stood 52.4 ps or more ahead at global route; the
routed clock wires moved the list 1 tile memories by up to 15 ps against
the register mean. Their inputs still hold at FF, the write data by
9.5 ps.

The ECO stage's repair found 3 nets over the slew limit with its 10%
margin (4 buffers) and, with a 5 ps hold margin, 12 scan-input and
scan-hop endpoints at +2.0 ps or more (12 hold buffers). Its detailed
routing stopped after 13 minutes, halfway through its first pass with
235 markers, on DRT-1231, no access point at u_seq.queue[12][20]/SE. The stage then repaired hold only where it
misses (no hold buffer: only the 4 slew buffers remained) and routed
again the nets of the 201 cells within 2 um of them as well (285 nets),
the cure that the sign-off command's notes give for DRT-1231. The router
stopped on the same pin in both such attempts, each time halfway through
its first pass with 566 markers. The pin thus has no access point in a
new router session with or without the hold buffers; why, and where the
566 markers come from, is not found. The sign-off run of r10 therefore
used ECO_REPAIR=0: the stage renames the port-named flip-flops and leaves
the layout as routed.

The denser grid passes sign-off's IR check at 1.92% on VDD and 1.97% on
VSS (13.5 mV at u_comb.u_resid_0, mean 0.7 mV; runs/ir_map_vdd.png). Its
M6 to M8 via arrays add 44,000 markers of the rules V6.M7.AUX.2 and
V7.M8.AUX.2, which the drc check lists among the rules that stock blocks
break and does not judge (74,790 such markers against 30,985 on r09).

2.14 Scripts added in these runs
--------------------------------

scripts/memory_hold.tcl times every memory data, address and enable
input for hold at both corners and reports the worst slack by class; it
runs in each stage report of the flow. Its first version stopped on the
r07 database, where 220 write-mask and 20 write-data inputs have no hold
check: they are tied to constants, and the script now counts tied pins
apart and stops only on an input that is neither tied nor checked.
scripts/ir_map.py draws the sign-off command's voltage table as a map of
the worst drop in each 2 um bin; it stops on a table whose header or
lines it does not read (seen on a one-line file).

2.15 r10, the whole sign-off run
--------------------------------

``make signoff ECO_REPAIR=0 RECORD=--record`` at commit 7801c3d rebuilt
the ECO stage (renames only) and its GDS on the r10 database, ran the
stage reports and then the whole sign-off run in both modes, which took
17 minutes at -j 8 and wrote runs/signoff.csv. The verdict is SIGNOFF
OPEN, 27 checks passed and electrical open (runs/excerpts/r10_signoff.txt):

=============  ==============================================================
check          result on r10
=============  ==============================================================
slack          42 of 42: setup +12.5 ps at SS, hold +2.0 ps at FF (func);
               shift mode met at both corners
electrical     open: 3 pins over 0.32 ns at SS (0.372 ns at _106426_/A) and
               17 at FF (0.331 ns), both modes
ir             pass: 1.92% on VDD, 1.97% on VSS
power          pass: 124.1 mW with the bench's activity at TT
parasitics     pass: every net carries full parasitics
rtl, equiv     pass: 56 of 37,348 compare points rest on random cycles
gatesim        pass: every bench run on the synthesized and final netlists
drc, lvs       pass: drc on 76 of 378 windows; 74,790 markers in 16 rules
               that the check does not judge
mutants        pass, with the four survivors of section 2.6
=============  ==============================================================

The flow's own timing of the same database (runs/excerpts/r10_slack_flow.txt)
gives +12.8 ps of setup and +2.0 ps of hold, within 0.3 ps of sign-off's.

2.16 r11, the flow from an empty build
--------------------------------------

Run r11 rebuilt every stage from an empty build folder on a new machine:
the flow of commit a6c0b0c from synthesis to detailed routing, and the
ECO stage, its reports and the whole sign-off run at commit f1077ff
(``make signoff RECORD=--record``, after the fix of section 2.17; the
later commits change no stage input). It carries the RTL of commit 87a050c (every input
pin straight into a port register, section 2.22) and these flow changes
against r10:

* scan chains take their band's clock groups one after another (section
  2.19);
* each clock gate's input is moved to the free tree's tap that matches the
  free registers' mean arrival (flow/clock_balance.tcl, section 2.19);
* the memory branch's target at the tree is 60 ps at FF (section 2.18);
* a fanout limit of 32 in every stage, scan flip-flops sizable, and a
  slew margin of 20% at global route (section 2.17);
* via cut pitches on the M6-M7 and M7-M8 connections (section 2.20);
* the outline fixed at RTL freeze (265.68 x 132.84 um); the die no
  longer follows the synthesized area, which had grown by 1.2% with the
  new port registers (the first floorplan of this run gave 267.84 x
  133.92 um, over the outline goal, and was stopped);
* bus pins placed by bit name (the order of the tool's port handles had
  scrambled the bits along each edge; check-floorplan now has a pin_order
  rule, seen to fail on a copy with two bits swapped).

Every stage before the ECO ran on 12 threads (the route target's count,
which make passed down to its prerequisites; each stage now names its
count), the ECO stage on 8.

===============================  ===================  ===================
figure                           r10                  r11
===============================  ===================  ===================
synthesis                        61,162 cells         62,389 cells, 12,166
                                                      flip-flops, 65 gates
placement, utilization           --                   50.02%
placement repair, setup SS       --                   -12.6 ps (u_comb.sum
                                                      [17]/D)
clock tree: hold buffers         4,490                1,828
clock tree: setup SS, hold FF    +4.1 ps, --          +5.2 ps, +9.8 ps
global route: overflow           0                    0 (M2 33.8%, M3 30.9%)
global route: slew buffers       --                   386 in 193 nets
global route: hold buffers       176                  167
global route: setup SS, hold FF  +5.3 ps, +9.8 ps     +5.1 ps, -0.2 ps
detailed route                   40.4 min, 0 markers  67.5 min, 0 markers
routed: setup SS, hold FF        +12.8 ps, +2.0 ps    +14.0 ps, +2.6 ps
final: setup SS, hold FF (flow)  +12.8 ps, +2.0 ps    +17.7 ps, +2.6 ps
shift mode hold, SS and FF       met                  +5.7 ps, +7.3 ps
cells (final), logic cells       68,006, 57,631       67,845, 58,907
utilization, SLVT share          51.94%, 4.65%        52.17%, 4.32%
===============================  ===================  ===================

Detailed routing took 67.5 minutes at 12 threads against r10's 40.4,
with two other sessions running beside it (the residual pin trial and a
proof run); it left 0 markers after 6 passes. Stage times: synthesis
2 min, global placement 11.4, scan 0.7, placement repair 2.7, tree 1,
tree repair 7.9, global route 14.9 minutes.

2.17 Slew (electrical)
----------------------

r10 failed electrical with 3 pins over 0.32 ns at SS (0.372 ns at
_106426_/A) and 17 at FF (0.331 ns). Reading the nets gave three causes:

* The FF pins (_103943_/C and the others) all sat on one net of fanout 73
  driven by a placement repair buffer (BUFx6f): the stages set no fanout
  limit, so repair_design buffered that net only for slew on the
  placement estimate. Why FF showed more pins over than SS on it was not
  established; all 17 FF pins were on that one net.
* The SS worst pin was driven by the QN of a scan flip-flop
  (u_tcache.gen_tile[4].wdata[63], SDFHx1), which the stages could not
  size: the flow barred every SDF* cell (so that synthesis maps no scan
  flip-flop), and the same list was given to the stages. SDFHx2 to x4
  exist.
* The global-route repair had a 10% margin, and that net missed the
  limit by 16% once extracted.

Fixes (commit b7f7b55): set_max_fanout 32 in every stage's constraints;
the stages' dont-use list bars only the SDFL flavour of the scan
flip-flops, so SDFH may be sized; the global-route repair takes a 20%
slew margin. On r11 the global-route repair found 297 slew violations
with its margin and buffered 193 nets (386 buffers); 15 scan flip-flops
were sized to SDFHx2. On the routed database the flow's extraction gives
the worst slew 293.7 ps (u_tcache.gen_tile[4].u_capture_gate.u_cell/ENA),
under 0.32 ns without repair.

The ECO stage repairs with a 10% margin against sign-off's own
extraction. On r11 it found one net over 288 ps (load slew 290.9 ps,
driven by _102387_, NAND2x1 RVT). Its first form buffered the net, and
the stage's detailed route then stayed at 669, 566 and 567 markers over
its first three passes (M1 and M2 metal spacing, 282 and 277 of them;
section 2.21); it was stopped after 75 minutes. The stage now mends slew
first by the next faster threshold flavour of the driver (RVT, LVT,
SLVT), which has the same footprint and pin shapes, so no cell moves and
no wire changes; only what a swap leaves over goes to repair_design.
On r11 one swap (_102387_ to NAND2x1 LVT) left no load pin over 288 ps,
no hold endpoint missed, and the stage changed no placement
(build/.../eco/report/swapped.txt).

The first sign-off run of that database (commit bf4d27e, stopped once its
findings were clear) passed electrical on every item but the pending row,
and failed routing, parasitics and LVS on three open nets: the swapped
cell's three nets had lost their wires. The swap ran after the stage had
opened the incremental global route, which took the cell's nets as
changed and destroyed their wires when it closed; a session that swaps
the same cell before opening it keeps them (checked on the routed
database). The swap now comes first, and the stage fails when any net
has lost its wires though nothing was routed again. Sign-off's
electrical check on the database of the fixed stage passes (13 of 13
items, both modes, SS and FF), and so do routing and LVS.

2.18 Memory clock branch
------------------------

On r10, 4 of the 20 memory clock pins stood 37.5 to 44 ps ahead of the
register mean at FF after routing, against the plan's 45 ps: the routed
clock wires moved the list 1 tile memories by up to 15 ps from global
route. The branch's target at the tree is now 60 ps (45 ps and the
15 ps that r10 measured). scripts/check_memory_clock.py holds every pin
at 45 ps or more at FF and every timed memory input class positive for
hold at FF; it fails on r10's reports and passes on r11's.

===============================  ====================  ====================
figure (FF)                      r10                   r11
===============================  ====================  ====================
memory clock ahead, tree         --                    58.3 to 72.0 ps
memory clock ahead, global rt.   52.4 ps or more       61.5 to 78.9 ps
memory clock ahead, final        37.5 to 78.6 ps       54.7 to 64.9 ps
memory hold, write data          +9.5 ps               +24.8 ps
memory hold, address             +13.5 ps              +32.9 ps
memory hold, enable              +30.2 ps              +34.4 ps
===============================  ====================  ====================

The least pin after routing is u_tcache.u_tile_l0_b0_p.u_ram/clk.

2.19 Clock skew and hold buffers
--------------------------------

On r10 the tree's repair added 4,490 hold buffers, most on scan hops (QN
to SI) between gated and ungated subtrees whose arrivals differed by 60
to 85 ps, and register skew was 75.8 ps at SS. Two fixes: the scan
stitch takes each band's clock groups one after another, so a chain
leaves a group once (check-floorplan's scan_groups rule counts groups
that a chain enters twice: 2,328 on r10's order, 0 on r11); and
flow/clock_balance.tcl moves each gate's clock input to the free tree's
tap, within 40 um, whose slow arrival best matches the free registers'
mean, in up to four rounds. Its first form let the reach grow each round
and pushed groups up to 89 ps late on a trial; the reach is now fixed.

===============================  ====================  ====================
figure                           r10                   r11
===============================  ====================  ====================
gate groups off the free mean    --                    -38.4 to +33.3 ps
  before balancing (SS)                                (32 over 10 ps)
gate groups after balancing      --                    -31.0 to +21.5 ps
                                                       (21 over 10 ps)
hold buffers, tree repair        4,490                 1,828
hold buffers, global route       176                   167
register skew, tree (SS, FF)     --                    54.8 ps, 46.2 ps
register skew, final (SS, FF)    75.8 ps, 46.8 ps      68.7 ps, 49.4 ps
insertion, final SS              291.7 to 367.5 ps     297.9 to 366.6 ps
===============================  ====================  ====================

The hold buffers fell by 59%. Register skew at SS is 68.7 ps, short of
the aim of 50 ps. What limits it: the free registers alone span 316.6 to
371.0 ps at SS after the tree (54.4 ps, the tree builder's own balance
over 6,986 sinks across the die), and the balance leaves groups whose
gate has no tap within 40 um that fits (u_comb.u_icg_pix -31.0 ps,
u_comb.u_icg_prediction -29.5 ps). Routing added 14 ps to the spread.

2.20 Power grid vias
--------------------

The r10 grid's M6-M7 and M7-M8 via arrays stood at pdngen's default
pitch (cuts 34 nm apart in places) and added about 44,000 markers of
V6.M7.AUX.2 and V7.M8.AUX.2 (74,790 stock-rule markers against 30,985
on r09). The connections now take -cut_pitch {0.34 0.08} (M6-M7) and
{0.34 0.34} (M7-M8): on the r10 grid this took the V6 cuts from 68,600
to 14,700 and the V7 cuts from 172,872 to 11,760. On r11 the drc check
passes with 29,325 stock-rule markers (r09: 30,985; r10: 74,790), of
which 2,997 are V6.M7.AUX.2 and 2,534 V7.M8.AUX.2. With fewer cuts the
static IR drop rose from 1.92% to 2.38% on VDD (16.7 mV at
u_comb.u_resid_0) and from 1.97% to 2.36% on VSS (16.5 mV at
u_comb.u_resid_1), within the 3% of each rail.

2.21 The ECO stage's detailed route
-----------------------------------

r10's ECO stage started from the filled database and stopped three times
on DRT-1231 (no access point at u_seq.queue[12][20]/SE), halfway through
its first pass with 235 and 566 markers. The stage now starts from the
routed database before fill and fills after its route. On r11 its
detailed route (one new buffer, 62 nets without wires) passed the point
where r10 stopped, but held 669, 566 and 567 markers over three passes,
282 of them M1 and 277 M2 metal spacing, with no M1 wire in the design;
it was stopped by hand in the third pass, and its log then ends with
the router's message DRT-1231. The same count of 566 stood in r10's
attempts with and without new cells, so the markers come from the new
router session on the routed database, not from the change. A session
that loads r11's routed database before fill, opens and closes the
incremental global route and runs one detailed-route pass with no change
at all (scratch script, 8 threads) counted 188 markers at 30% and 315
at 70% of that pass, where the original session had ended with 0. Run
again with the access points stored in the database (-no_pin_access), it
ended the pass with 558 markers: 282 metal spacing on M1 and 276 on M2,
the same classes and nearly the same counts as the ECO stage's route. So a new
router session on this routed database finds markers in wires that it
did not change, with or without fill and with or without new cells. Why
is not found. The ECO stage now avoids the router where it can (section
2.17); revision B, whose residual nets must be routed again, meets the
same router.

2.22 Revision B budgets on the base, residual pin trial
-------------------------------------------------------

r10's worst setup path (+12.8 ps) ran from resid_valid through five
gates into u_resid_skid's output register, because the skid buffer's
port input selected both data registers. The plan states a register at
every pin, so rtl/lmc_in_skid.v now takes each input pin straight into a
port register and the buffer reads registers only (commit 87a050c; the
bench, coverage, mutants and equivalence were run again on it, and RTL
freeze is declared again at that commit). On r11 the paths from the
residual inputs have +241.2 ps of setup at SS at global route.

``make resid-trial`` (flow/resid_trial.tcl) routes r11's database after
the tree globally twice, once with the residual pins at their base place
and once moved to revision B's place (offset 119.472 um; pins only,
nothing else changed), and times every port group on global-route
parasitics with no repair (runs/excerpts/r11_resid_trial.txt):

==========================  ==========================  ==========================
residual paths              pins south (base)           pins north (revision B)
==========================  ==========================  ==========================
setup SS, from inputs       +241.2 ps                   +123.6 ps
setup SS, to resid_ready    +212.9 ps                   +127.5 ps
hold FF, from inputs        +13.8 ps                    +81.9 ps
hold FF, to resid_ready     +124.2 ps                   +179.4 ps
==========================  ==========================  ==========================

Every other group's figures are equal in both sessions. The base's
fetch response inputs have +222.0 ps at SS against 337 ps and its pixel
outputs +198.9 ps (same trial), which leaves about +121 ps and +115 ps
against revision B's 438 and 421 ps. The routed database timed with the
flow's own extraction and the revision B constraints
(runs/excerpts/r11_revb_budget.txt; flow/revb_extract.tcl on r11's routed
database before its ECO stage, which changed one cell's threshold
flavour and no wire):

==============================  ============  ============  ============  ============
worst slack                     SS, 337 ps    SS, revB      FF, 337 ps    FF, revB
==============================  ============  ============  ============  ============
fetch_rsp_* setup               +215.6 ps     +114.6 ps     +350.5 ps     +249.5 ps
fetch_rsp_* hold                +59.0 ps      +59.0 ps      +13.6 ps      +13.6 ps
pix_* setup                     +172.2 ps     +88.2 ps      +318.4 ps     +234.4 ps
pix_* hold                      +64.6 ps      +64.6 ps      +25.6 ps      +25.6 ps
==============================  ============  ============  ============  ============

Both revision B budgets and the residual move close on the base with
margin and without sizing or buffering, so no further change to the base
is called for.

2.23 Mutant survivors on the RTL of 87a050c
-------------------------------------------

The sign-off command's mutant check on the new RTL (run alone, 7 minutes
at -j 3) passes its bars as before: 28 of 30 mutants caught over all
modules, 1 proved equal; 18 of 20 in control logic. The same four
survivors remain, each numbered one higher than in section 2.6.
tests/mutants/prove.py applies a survivor's patch to a scratch copy of
the RTL, places the mutated module beside the original in a context
(tests/mutants/check_strip.v: the check step and strip generator wired
as in lmc_seq, every other input free; or lmc_seq itself), drives both
from the same inputs after a reset in the first cycle, and proves with
ABC (&scorr, then pdr) that every output of the region read outside it
is equal in every cycle. An undecided proof, a time-out or a patch that
does not apply fails. ``make mutant-proofs`` (about 2 minutes, run by CI)
runs the two proofs and two controls, mutations that change a port and
must end in a counterexample:

=======  ======================================  ================================================
mutant   change                                  result
=======  ======================================  ================================================
22       u_seq.u_check.iq_xoff[1] hold input     proved equal in the check-strip context (44 to
         stuck at 0                              49 s)
105      u_seq.u_strip.e_hcode loaded in every   proved equal in the check-strip context (27 to
         cycle                                   36 s)
25       u_seq.u_issue.m_rd_ref hold input       not equal at lmc_seq's ports: counterexample in
         stuck at 1                              frame 1, while m_rd_valid is low. By reading the
                                                 RTL, the difference reaches pix_data and pix_pos
                                                 only while pix_valid is low, which the interface
                                                 leaves undefined (interface, section 5); no
                                                 difference at the pixel port over the 11 bench
                                                 runs and 60 reset_core seeds. Listed miss.
111      u_seq.u_issue.main_go stuck at 1 in     undecided: proofs in the lmc_seq context and in a
         pro_finish                              strip, issue and record context ran out of time
                                                 (up to 1,600 s); the one counterexample found
                                                 with free strip-queue inputs needs strip fields
                                                 that the strip generator cannot produce. 3,440
                                                 bench runs with the mutant passed. Listed miss;
                                                 ``make mutant-proofs-open`` fails until a proof
                                                 is found.
=======  ======================================  ================================================

Each control was seen to fail as it should: mutant 25 run with the
expectation 'equal' fails with a counterexample in frame 1, and a
mutation that drops iq_xoff[1] at its load fails in frame 26.

2.24 r11, the whole sign-off run
--------------------------------

``make signoff RECORD=--record`` at commit f1077ff ran the ECO stage, its
reports and the whole sign-off run in both modes (31.5 minutes at -j 8,
with a router trial beside it) and renewed runs/signoff.csv. The verdict
is SIGNOFF PASS: 28 checks passed; frozen, antenna (the kit has no
antenna rules), rebuilt, levels and faults had nothing to judge, and
record was written (runs/excerpts/r11_signoff.txt).

=============  ==============================================================
check          result on r11
=============  ==============================================================
slack          42 of 42: setup +17.7 ps at SS, hold +2.6 ps at FF (func);
               shift mode hold +4.5 ps at SS and +2.6 ps at FF
electrical     13 of 13, both modes
ir             1 of 1 per rail: 2.38% on VDD, 2.36% on VSS
power          125.9 mW with the bench's activity at TT (91.8 mW of it the
               memories' stated power)
parasitics     every net carries full parasitics
rtl, equiv     pass
gatesim        22 of 22: every bench run on the synthesized and final
               netlists
drc, lvs       pass: drc on 76 of 378 windows; 29,325 markers in 17 rules
               that the check does not judge
goals          bench_mb_cycles 168 (at most 170), die_area_um2 35,292.9 (at
               most 35,300)
mutants        pass, with the four survivors of section 2.23
=============  ==============================================================

The project's own checks on the same database (``make project-checks``)
pass: utilization 52.17%, SLVT share 4.32%, the floorplan and scan rules,
the memory clock branch and memory input hold, the scan flush of the
final netlist (9 chains, 1,592 shift cycles) and the four-state reset
simulation.
