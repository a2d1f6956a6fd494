# luma_mc

luma_mc is the reduced-reference luma motion compensation and
reconstruction block of a 4K H.264 decoder, on ASAP7 at 1.188 GHz
(842 ps). It fetches half-resolution reference windows and their side
records into a tile cache of 16 SRAMs, restores the dropped columns,
interpolates with the H.264 six-tap and bilinear filters, applies
weighted bi-prediction and the residual, and sends four reconstructed
pixels a cycle to the deblocker at a fixed latency of 14 cycles.

It comes in two revisions with the same function, outline, clock tree
and memory placement: the base, and revision B, the top level's port
revision (wider fetch response and pixel budgets, residual pins at the
north end of the west edge), absorbed as an ECO on the routed base.
Release 1.1 adds 70 groups of spare gates to the layout (770 cells, 1.1%
of the cells) and change request CR1 made by metal only: the variant
eco1 on the base and revb_eco1 on revision B (ID 0x4C4D0101; a write to
STATUS with bit 0 set also clears ERR_COUNT). Change request CR2, made
by metal only on each CR1 variant after release 1.1, gives eco2 and
revb_eco2 (ID 0x4C4D0102; a PIC_SIZE write waits for STATUS.idle, which
mends the PIC_SIZE race of the other four); see "Change request CR2"
below.

![routed luma_mc base revision, run r19](runs/layout_routed.png)

The picture is the base's final database of run r19 (release 1.1, made
by scripts/layout_image.tcl): list 0 tile and side-record memories along
the north edge, list 1 along the south edge, the bank pairs facing each
other across their slots, and the datapath with the first-reference
buffers and residual FIFO to the east. The spare groups are mapped in
the plan (doc/plan.rst, section 8.6).

## Targets and results

The table compares the targets of the specification with the measured
figures of release 1.1, commit c4056e9. `make signoff RECORD=--record`
ran whole at c4056e9 in a fresh checkout with an empty build folder, in
208 minutes on 15 cores (with other runs beside it for part of the
time): it built and signed off the base (r25), eco1 (r26), revision B
(r27) and revb_eco1 (r28), with the project's own checks. Each of the four final databases, DEFs and netlists has the same
SHA-256 as that of the earlier runs r19, r23, r21 and r24, whose figures
and reports the table and runs/ cite (runs/runs.rst, sections 2.35 to
2.37). Each database then passed `signoff run ... --release`.
runs/signoff.csv holds the recorded figures.

Timing figures are the sign-off command's (extracted parasitics, every
mode, SS and FF) unless a row says otherwise. Bench figures are from the
sign-off run's bench. Spare cells are counted apart from the logic.

| target | required | base, runs r19 and r25 | eco1, runs r23 and r26 | revision B, runs r21 and r27 | revb_eco1, runs r24 and r28 |
|---|---|---|---|---|---|
| bi-predicted 16x16 macroblock | <= 170 cycles | 168 cycles (`bench_mb_cycles`) | 168 cycles (patched bench) | 168 cycles (same RTL) | 168 cycles (patched bench) |
| latency, last source row to east register | <= 17 cycles | 14 cycles for every shape and phase (RTL assertion in every bench run) | 14 cycles (CR1 changes registers only) | 14 cycles | 14 cycles |
| cells | about 50,000 (sign-off ceiling 100,000) | 62,389 synthesized; 67,834 final (58,904 logic) and 770 spare cells | as r19; 6 spare gates used | 67,871 final (58,904 logic, 770 spare; 37 pin buffers added) | as r21; 6 spare gates used |
| utilization (final) | 52% | 52.36% | 52.36% | 52.39% | 52.39% |
| outline | 2:1, long axis west to east; die at most 35,300 um2 | 265.68 x 132.84 um (35,293 um2) | frozen: same | frozen: same | frozen: same |
| SLVT share | <= 28% of cells | 4.26% | as r19 (the spares are LVT) | 4.26% | as r21 |
| setup, 842 ps, SS 0.63 V 100 C | >= 0 | +15.1 ps | +15.1 ps | +18.3 ps | +18.3 ps |
| hold, SS and FF, func and shift | >= 0 | +2.3 ps (func and shift, FF); +13.4 ps shift at SS | +2.3 ps (FF) | +2.3 ps (FF; one register swapped to RVT by the hold step) | +2.3 ps (FF) |
| spare cells | plan: about 1% of the cells, groups on a 20 um pitch, every logic cell within about 15 um | 70 groups of 10 gates and a tie cell; farthest logic cell 13.52 um from a group | 6 gates used in spare_g66 and spare_g67 | as r19 (the base's groups, untouched by the stage) | 6 gates used in spare_g66 and spare_g67 |
| metal-only change | no cell added, removed, moved or resized; only the changed nets routed | -- | 0 cells changed of 568,026 (fill and taps included); 15 nets routed (13 of the delta, 2 tie nets) on M2 to M5, 67,869 nets with the same wiring; the router's checker clean on the second routing attempt (3 places avoided) | -- | 0 cells changed of 567,767; 15 nets routed on M2 to M5, 67,906 nets with the same wiring; the checker clean on the third attempt (4 places avoided) |
| memory clock ahead of registers at FF | >= 45 ps | 55.6 to 65.4 ps (scripts/check_memory_clock.py) | clock tree frozen (clock tree comparison: PASS) | 55.6 to 65.5 ps | clock tree frozen (clock tree comparison: PASS) |
| memory input hold at FF, by class | >= 0 | write data +25.9 ps, address +32.9 ps, enable +35.9 ps | -- | write data +25.2 ps, address +32.6 ps, enable +36.4 ps | -- |
| register clock skew | -- (aim: skew under 50 ps at SS) | 67.3 ps SS, 48.2 ps FF; insertion 299.5 to 366.7 ps SS | frozen tree | 66.7 ps SS, 47.5 ps FF (tree frozen) | frozen tree |
| hold buffers from the tree's repair | -- (aim: half of r10's 4,490) | 1,859 | frozen tree | frozen tree | frozen tree |
| router markers, DRC, LVS | 0, pass, pass | 0, pass (29,337 stock-rule markers not judged), pass | 0, pass, pass | 0, pass (29,353 stock-rule markers not judged), pass | 0, pass (29,353 stock-rule markers not judged), pass |
| static IR drop | <= 3% per rail | 2.38% VDD, 2.36% VSS (16.7 and 16.5 mV) | 2.38% VDD | 2.38% (worst rail) | 2.38% (worst rail) |
| power (bench workload, TT) | -- | 125.9 mW (sign-off estimate; the memories at their stated power) | 125.9 mW | 125.9 mW | 125.9 mW |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: r25 record run 28 passed (lock compared); release run 29 passed (lock and record among them) | SIGNOFF PASS: r26 record run 29 passed (frozen with base_layers and clock_tree, equiv to the patched RTL, goals: 0 cells added, moved, resized or removed, 15 nets rerouted); release run 30 passed | SIGNOFF PASS: r27 record run 29 passed (frozen against the base, goals with 38 cells touched, 0.055%); release run 30 passed | SIGNOFF PASS: r28 record run 29 passed (frozen against revision B with base_layers and clock_tree, equiv to the patched RTL, goals: 0 cells added, moved, resized or removed, 15 nets rerouted); release run 30 passed |

The sign-off row gives the runs at the release commit, r25 to r28
(section 2.37); r19 to r24 had passed the same checks.

## Releases

runs/releases.rst lists each release by the commit of its release runs,
what it holds and what is open; nothing rests on a tag.

Release 1.1 is commit c4056e9 of main. Its release runs, each on the
final database of the whole `make signoff` at c4056e9 (section 2.37):

- base: `signoff run signoff/luma_mc.toml --release` on r25: SIGNOFF
  PASS, 29 passed (runs/excerpts/r25_release_base.txt);
- eco1: `signoff run signoff/luma_mc_eco1.toml --release` on r26:
  SIGNOFF PASS, 30 passed (runs/excerpts/r26_release_eco1.txt);
- revision B: `signoff run signoff/luma_mc_revb.toml --release` on r27:
  SIGNOFF PASS, 30 passed (runs/excerpts/r27_release_revb.txt);
- revb_eco1: `signoff run signoff/luma_mc_revb_eco1.toml --release` on
  r28: SIGNOFF PASS, 30 passed (runs/excerpts/r28_release_revb_eco1.txt).

The same databases had passed the release runs as r19, r21, r23 and r24
at commits fcb1720 and 7be3780 (sections 2.35 and 2.36).

The project's own measures pass: on the base and revision B (`make
project-checks`, `make revb-checks`) utilization, SLVT share, cell
count, the floorplan, pin, scan and spare rules, the memory clock branch
and memory input hold, the scan flush of the final netlist and the
four-state reset simulation; on both ECO variants (`make eco1-checks`,
`make revb_eco1-checks`) utilization, cell count and the floorplan, pin,
scan and spare rules, and the clock tree comparison against their
revision (`make eco1-clock`, `make revb_eco1-clock`). Later commits on main
change documents, the hand-off rules (views of the ECO variants), the
metal-only method's bad-input checks, the separate bench run size_race
(20 rounds since section 2.40) and change request CR2. CR2 adds the
stages of eco2 and revb_eco2; the spare mapper of the metal-only method
became flow/spare_change.tcl (from flow/cr1_change.tcl), and eco1 and
revb_eco1 made again with it have the same databases as r23 and r24
(section 2.41). No stage of the base or revision B changed.

Release 1.0 is commit 3aba81e (base r11 and revision B r13, both signed
off with the release bars; no spare cells).

## Change request CR2 (eco2 and revb_eco2)

CR2 mends the PIC_SIZE race of the frozen RTL: a PIC_SIZE write takes
effect only in a clk cycle in which STATUS.idle is 1, and its acknowledge
waits for it; ID reads 0x4C4D0102. It is a patch to the sources after
CR1's (eco/cr2, "luma_mc change requests CR1 and CR2", section 6), and
is made by metal only on eco1 (giving eco2) and on revb_eco1 (giving
revb_eco2): eco/cr2_metal/find_delta.py finds the delta by function on
the start netlist and checks it by random simulation, and
flow/spare_change.tcl maps it onto the nearest free spares. The figures
below are from the sign-off command's record runs r29 (eco2, commit
ecb4a67) and r31 (revb_eco2, commit 54e340b; its first run, r30, failed
sdc on a configuration that had left out revision B's func_revb
entries) (runs/runs.rst, section 2.41).

| target | required | eco2, run r29 | revb_eco2, run r31 |
|---|---|---|---|
| change | no cell added, removed, moved or resized; only the changed nets routed | 0 cells changed of 568,026; 14 nets routed (11 of the delta, 3 tie nets), 67,874 nets with the same wiring | 0 cells changed of 567,767; 14 nets routed, 67,911 nets with the same wiring |
| spare gates | -- | 4 more (NOR2, INV, INV, AOI22 in spare_g55, g66 and g67) and CR1's two ID gates moved from bit 0 to bit 1; 10 of 770 used | as eco2, in the same groups |
| clock tree | frozen | every clock cell and sink as in eco1; largest arrival change +0.10 ps (runs/eco2/clock_tree_compare.txt) | every clock cell and sink as in revb_eco1; largest arrival change -0.17 ps (runs/revb_eco2/clock_tree_compare.txt) |
| bench | SIGNOFF bench | 16 of 16 items: the eleven runs and size_race, whose 20 rounds send commands 0 to 19 cycles after the write | as eco2 (same copy) |
| setup SS, hold FF | >= 0 | +15.1 ps, +2.3 ps | +18.3 ps, +2.3 ps |
| utilization, IR, power | 52%, <= 3%, -- | 52.36%, 2.38%, 125.9 mW | 52.39%, 2.38%, 125.9 mW |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (frozen against eco1 with base_layers and clock_tree, equiv to the CR2 copy's synthesis, goals: 0 cells changed, 14 nets rerouted); release run SIGNOFF PASS, 30 passed (record compared) | SIGNOFF PASS, 29 passed (frozen against revb_eco1, equiv to the CR2 copy's synthesis, goals: 0 cells changed, 14 nets rerouted); release run SIGNOFF PASS, 30 passed (record compared) |

These two are not a release: no whole `make signoff` has run at one
commit with them (it would take about four hours), and their start
databases are release 1.1's (r23 and r24, made again byte for byte).

## What is closed and what is open

Closed:

- the specification (doc/plan.rst), the interface (doc/interface.rst),
  the integration notes for both revisions (doc/integration.rst) and the
  review table with the faults found in implementation
  (doc/design_review.rst);
- the Murphi models of the tile protocol and the sequencer pipeline
  (`make model`, both within five minutes);
- the bit-exact reference model and its generated cases;
- the full-size RTL and its self-checking bench (11 runs), with
  coverage and mutants at their bars; two of the four surviving mutants
  are proved equal at their context's ports (`make mutant-proofs`, run by
  CI);
- constraints by mode for both revisions, the flow from synthesis to the
  routed database and GDS with its ECO stage, scan chains with their
  flush simulation, the four-state reset simulation and the project's
  checks on both final databases;
- each class that r10 left open, fixed at its cause (runs/runs.rst,
  sections 2.17 to 2.21): slew, the memory clock branch, the scan hops
  and hold buffers, the grid's via pitch;
- the base's slack against the revision B budgets and the residual pin
  trial (section 2.22): both close on the base with margin;
- revision B by ECO on the routed base (sections 2.25 to 2.27): pins
  moved by query, 37 pin buffers, every net routed again from its
  guides, the touched-instance list and the clock tree comparison under
  runs/revb, and its sign-off; its port budget entries shown to bind
  (a revision B configuration with the base's 337 ps fails them,
  runs/excerpts/revb_budget_337.txt);
- the hand-off views of both revisions and the four ECO variants (`make
  views`, each view checked; the checks' lines of release 1.1's
  databases r19, r21, r23 and r24 and of r29 and r31 in
  runs/excerpts/views.txt), and timing and IR excerpts with IR maps of
  the same six sign-off runs under runs/excerpts/base, revb, eco1,
  revb_eco1, eco2 and revb_eco2;
- release 1.1 (runs/runs.rst, sections 2.29 to 2.36): spare cells in
  both revisions (70 groups, placed by query after global placement,
  dont_touch, check-floorplan's spare rules, seen to fail on a bad
  input); CR1 as a patch to a copy of the sources (eco/cr1, `make
  eco1-src`, its bench passing and failing on the base RTL for each part
  of the change, runs/eco1/bench_negative.rst); CR1's delta found by
  function on each revision's final netlist and mapped onto the nearest
  spares (eco/cr1_metal, then flow/cr1_change.tcl, now
  flow/spare_change.tcl); the metal-only method
  (flow/metal_eco*), which routes only the changed nets with every other
  net held, checks the spliced wiring with the router's checker and
  routes again around what it finds, with its empty change; eco1 and
  revb_eco1 signed off with base_layers and clock_tree frozen, no cell
  added, moved or resized and only the changed nets rerouted, with the
  list of spare cells used, the changed nets and their layers and the
  clock tree comparison under runs/eco1 and runs/revb_eco1; revision B's
  hold step by threshold flavour on its routed database
  (flow/revb_hold.tcl);
- change request CR2 (runs/runs.rst, sections 2.40 and 2.41): the patch
  after CR1's with its copy, bench (size_race added) and bench negative
  check (`make cr2-bench`, `make cr2-bench-negative`), its delta found
  and checked on each CR1 variant's netlist (eco/cr2_metal), and eco2
  and revb_eco2 signed off by the same rules as the CR1 variants.

Open, each a row of signoff/pending with its figure and cause (listed
misses of the project's own; no sign-off check is open):

- register clock skew is 67.3 ps at SS on the base (66.7 ps on revision
  B, whose tree is frozen), short of the aim of 50 ps: the free
  registers alone span 54 ps after the tree (runs/runs.rst, section
  2.19);
- two mutant survivors stay listed misses: 25 (m_rd_ref hold input,
  which changes pixel outputs only while pix_valid is low) is not
  equivalent at the ports and no test can observe it within the
  interface; 111 (main_go in pro_finish) has neither a test nor a
  decided proof (`make mutant-proofs-open` fails until one is found): it
  differs only where a strip's last record set is not loaded by its last
  row, which a steady picture size should not allow (argued, not proved),
  and which a PIC_SIZE change in flight reaches, stopping the design too
  (runs/runs.rst, section 2.38);
- a new router session on a routed database of this design keeps about
  560 M1 and M2 spacing markers in wires that it did not change, and a
  routing session with the other nets held as special wires reports no
  corner-spacing marker that the router's checker then finds on the
  same wiring; the causes in the router are not found. The base's ECO
  stage therefore mends slew and hold by threshold flavour without
  routing, revision B routes every net again from its guides, and the
  metal-only method checks its spliced wiring and routes again around
  each marker (runs/runs.rst, sections 2.21, 2.25 and 2.33);
- hold at FF is +2.3 ps at sign-off on all four final databases: it
  passes, with little margin;
- the metal-only method's empty change ran no router (the router refuses
  to start with no guides), so that case rests on the net-by-net
  comparison alone; the method's first test designs were run outside
  the repository and are not committed (its comparison and held-wiring
  check are seen to fail on bad copies of eco1's files by `make
  metal-eco-negative`, runs/eco1/metal_eco_negative.txt);
- no spare flip-flop is made (plan, section 8.6): a change that needs new
  state cannot be made by metal only;
- a PIC_SIZE write that the interface allows (started while STATUS.idle
  is 1) with commands sent 0 to 2 cycles after it can stop the block or
  give a command beats of both picture heights; the interface (section
  6.2) lets a command in flight use either value. `make size-race` fails
  on the frozen RTL and stays as a listed miss; the integration notes
  (section 6) ask the top to send no command until the write is
  acknowledged, which passes (runs/runs.rst, section 2.38;
  signoff/pending, pic-size-race). Change request CR2 mends it in eco2
  and revb_eco2 only (section "Change request CR2" above); the base,
  revision B, eco1 and revb_eco1 keep it.

RTL freeze is declared again at commit 87a050c (every input pin straight
into a port register; the reason is r10's worst setup path through the
skid buffer's select logic, section 2.22). Later RTL changes need a
reason from a report, a review finding or a failing test, written in the
commit message. Revision B changed no RTL.

## Tools

The project needs `signoff` (the sign-off command; only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts with the asap7
platform, Yosys with read_slang and its ABC (yosys-abc, for the mutant proofs), Verilator 5, Icarus Verilog, KLayout,
Python 3 and rumur (Debian package, for `make model`).

## Use

| command | what it does |
|---|---|
| `make test` | reference model tests and the bench through `signoff --only lock,design,bench` |
| `make model` | the Murphi models (outside CI) |
| `make place` | synthesis to the placed database (build/luma_mc/place) |
| `make check-floorplan` | floorplan, pin, macro, layer and scan checks on the placed database |
| `make early` | the early sign-off check on the placed database |
| `make scan-flush`, `make xprop` | scan flush and four-state reset simulations |
| `make final` | clock tree, routing, the ECO stage, fill and GDS (build/luma_mc/eco) |
| `make project-checks` | the project's own checks on the final database (build/luma_mc/eco/report/checks) |
| `make resid-trial` | revision B's residual pins on the base at global route (build/luma_mc/trial) |
| `make mutant-proofs` | port-equivalence proofs of the surviving mutants that are equal (`make mutant-proofs-open` for the undecided one) |
| `make signoff` | both revisions and the four ECO variants: every base stage to GDS, the base's sign-off run and `make project-checks`; the metal-only method's empty change, eco1, its sign-off run, checks and clock tree comparison, then eco2 the same; revision B's stage, its sign-off run and `make revb-checks`; revb_eco1 and revb_eco2 the same (`RECORD=--record` renews runs/signoff.csv for each; `RECORD=--release` applies the release bars) |
| `make eco1`, `make revb_eco1` | CR1 by metal only on the base's or revision B's final database (build/luma_mc/eco1, build/luma_mc/revb_eco1); `make eco1_signoff` and `make revb_eco1_signoff` sign them off, `make eco1-checks` and `make eco1-clock` (and the revb_eco1 ones) measure them |
| `make eco1-src`, `make eco1-synth`, `make eco1-bench`, `make eco1-bench-negative` | the patched copy of the sources for CR1, its synthesis (the equivalence reference), its bench, and the patched bench on copies that lack each part of CR1 (must fail) |
| `make metal_eco_empty` | the metal-only method with an empty change on the base's final database |
| `make size-race` | the bench run size_race (PIC_SIZE written while STATUS.idle is 1, commands 0 to 19 cycles after the write starts, one cycle later each round), built in Verilator outside the sign-off bench list and CI; it fails on the frozen RTL and is a listed miss (`SIZE_RACE_ARGS=+race_delay=80` sends the commands after the write's acknowledge, and passes) |
| `make raster-rate` | the bench run raster (case raster: sixty bi-predicted 16x16 macroblocks in raster order along one macroblock row of a 3840 x 2160 picture, each list needing a new window about every seven macroblocks, with the workload run's partners), built in Verilator outside the sign-off bench list and CI; it checks every beat and the model's fills and prints, on lines starting with `raster:` in build/raster_rate/raster.log, the cycles a macroblock over macroblocks 4 to 59, the worst macroblock, the average over the macroblocks at which both lists change windows, and the timing of each fill; it passes on its checks whatever the figures |
| `make cr2-src`, `make cr2-synth`, `make cr2-bench`, `make cr2-bench-negative` | change request CR2 on the source side: the copy with CR1's and CR2's patches, its synthesis (the equivalence reference of eco2 and revb_eco2), its bench (the eleven runs and size_race), and its bench on copies that lack each part of CR2 or carry a deliberate fault (must fail) |
| `make eco2`, `make revb_eco2` | CR2 by metal only on eco1's or revb_eco1's final database (build/luma_mc/eco2, build/luma_mc/revb_eco2); `make eco2_signoff`, `make eco2-checks` and `make eco2-clock` (and the revb_eco2 ones) sign them off and measure them |
| `make metal-eco-negative` | the metal-only method's comparison and held-wiring check on three bad copies of eco1's files (a net left out of the change list, a spare moved one site, a held wire made longer); each must fail for its reason (runs/eco1/metal_eco_negative.txt) |
| `make signoff_base` | the base's part of `make signoff` |
| `make revb` | revision B, the ECO stage on the base's final database (build/luma_mc/revb), with its touched list, clock tree comparison and port slack under runs/revb; `make revb_signoff` signs it off (signoff/luma_mc_revb.toml) |
| `make revb-checks` | the project's own checks on revision B's final database (build/luma_mc/revb/report/checks) |
| `make views`, `make handoff` | hand-off views of both revisions and the four ECO variants in build/luma_mc/views/base, revb, eco1, revb_eco1, eco2 and revb_eco2: GDS, LEF with the M9 supply pins, Liberty at SS, TT and FF (each corner in a session of its own, from constraints without input drivers), Verilog netlist, SPEF for each corner, SDC for each mode, each checked against its database; `handoff` adds revision B's touched list and clock tree comparison under runs/revb |
| `make views-summary` | the last line of each view's check, with the database's checksum, in runs/excerpts/views.txt |
| `make excerpts` | short timing and IR excerpts of each sign-off run, with an IR map per supply, under runs/excerpts/base, revb, eco1 and revb_eco1 (EXCERPT_SIGNOFF_base and the like name the run folders) |
| `make ci` | what CI runs (.ci/run) |

build/ is a link to a folder under /var/cache; each stage keeps a
content stamp of its inputs, so it is rebuilt only when their content
changes. Results repeat at a fixed thread count, so each layout stage
names its own: the stages from the floorplan to detailed routing run at
12 threads (detailed routing takes about 27 GB), the ECO stage at 8,
revision B's stage at 12, and the stage reports and hand-off views at 4.
