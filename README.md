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
STATUS with bit 0 set also clears ERR_COUNT).

![routed luma_mc base revision, run r11](runs/layout_routed.png)

The picture is the base's final database of run r11 (release 1.0,
before the spare cells): list 0 tile and side-record memories along the
north edge, list 1 along the south edge, the bank pairs facing each
other across their slots, and the datapath with the first-reference
buffers and residual FIFO to the east. The spare groups of release 1.1
are mapped in the plan (doc/plan.rst, section 8.6).

## Targets and results

The table compares the targets of the specification with the measured
figures. runs/runs.rst gives each run's commit, record and report
excerpts.

- Base, run r14 (release 1.1): the whole flow with spare cells from an
  empty build folder, synthesis to detailed routing with the flow files
  of commit af4fb08 and the ECO stage with those of fb8a841, and its
  sign-off run (`make signoff_base RECORD=--record`), recorded in
  runs/signoff.csv.
- eco1, run r15: CR1 by metal only on r14's final database (`make
  eco1`, commit e49aecd), its sign-off run (`make eco1_signoff`) and
  checks.
- Revision B, run r13 (release 1.0): the revision B stage on r11's final
  database, without spare cells, at commit dcbf471. Revision B with
  spare cells (r16, on r14) was built and passes the project's own
  checks but fails sign-off on hold (-0.2 ps at FF, one endpoint);
  revb_eco1 (r17) was built on it (runs/runs.rst, sections 2.31 and
  2.32).

Timing figures are the sign-off command's (extracted parasitics, every
mode, SS and FF) unless a row says otherwise. Bench figures are from the
sign-off run's bench. Spare cells are counted apart from the logic.

| target | required | base, run r14 | eco1, run r15 | revision B, run r13 (release 1.0, no spares) |
|---|---|---|---|---|
| bi-predicted 16x16 macroblock | <= 170 cycles | 168 cycles (`bench_mb_cycles`) | 168 cycles (patched bench) | 168 cycles (same RTL) |
| latency, last source row to east register | <= 17 cycles | 14 cycles for every shape and phase (RTL assertion in every bench run) | 14 cycles (CR1 changes registers only) | 14 cycles |
| cells | about 50,000 (sign-off ceiling 100,000) | 62,389 synthesized; 67,834 final (58,904 logic) and 770 spare cells | as r14; 6 spare gates used | 67,882 final (58,907 logic; 37 pin buffers added) |
| utilization (final) | 52% | 52.36% | 52.36% | 52.20% |
| outline | 2:1, long axis west to east; die at most 35,300 um2 | 265.68 x 132.84 um (35,293 um2) | frozen: same | frozen: same |
| SLVT share | <= 28% of cells | 4.26% | as r14 (the spares are LVT) | 4.32% |
| setup, 842 ps, SS 0.63 V 100 C | >= 0 | +15.1 ps | +15.1 ps | +16.7 ps |
| hold, SS and FF, func and shift | >= 0 | +0.5 ps (func and shift, FF); +13.4 ps shift at SS | +0.3 ps (FF) | +3.8 ps (func, FF) |
| spare cells | plan: about 1% of the cells, groups on a 20 um pitch, every logic cell within about 15 um | 70 groups of 10 gates and a tie cell; farthest logic cell 13.52 um from a group | 6 gates used in spare_g66 and spare_g67 | none |
| metal-only change | eco1: no cell added, removed, moved or resized; only the changed nets routed | -- | 0 cells changed of 568,026 (fill and taps included); 15 nets routed (13 of the delta, 2 tie nets), 67,869 nets with the same wiring, 0 router markers | -- |
| memory clock ahead of registers at FF | >= 45 ps | 55.6 to 65.4 ps (scripts/check_memory_clock.py) | clock tree frozen | 55.1 to 64.9 ps |
| memory input hold at FF, by class | >= 0 | write data +25.9 ps, address +32.9 ps, enable +35.9 ps | -- | write data +25.1 ps, address +32.9 ps, enable +34.2 ps |
| register clock skew | -- (aim: skew under 50 ps at SS) | 67.3 ps SS, 48.2 ps FF; insertion 299.5 to 366.7 ps SS | frozen tree | 67.8 ps SS, 49.5 ps FF |
| hold buffers from the tree's repair | -- (aim: half of r10's 4,490) | 1,859 | frozen tree | frozen tree |
| router markers, DRC, LVS | 0, pass, pass | 0, pass (29,337 stock-rule markers not judged), pass | **3 Corner_Spacing markers at sign-off** (0 in the routing session), DRC pass, LVS pass | 0, pass, pass |
| static IR drop | <= 3% per rail | 2.38% VDD, 2.36% VSS (16.7 and 16.5 mV) | 2.38% VDD | 2.38% VDD, 2.36% VSS |
| power (bench workload, TT) | -- | 125.9 mW (sign-off estimate; the memories at their stated power) | 125.9 mW | 125.9 mW |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed; frozen, antenna, rebuilt, levels, faults, record not applicable) | **SIGNOFF FAIL**: 28 passed (frozen with base_layers and clock_tree, equiv to the patched RTL, goals: 0 cells added, moved, resized or removed, 15 nets rerouted), routing failed | SIGNOFF PASS (release 1.0) |

## Release 1.0

Release 1.0 is main at commit 3aba81e; runs/releases.rst lists each
release by the commit of its release runs, what it holds and what is
open. Nothing rests on a tag. Both revisions pass the sign-off command
with its release bars:

- base: `signoff run signoff/luma_mc.toml --release` on r11's final
  database at commit 667e0f9: SIGNOFF PASS, 29 checks passed (record
  among them, against runs/signoff.csv of f1077ff), frozen, antenna,
  rebuilt, levels and faults not applicable;
- revision B: `signoff run signoff/luma_mc_revb.toml --release` on r13's
  final database at commit 274906e: SIGNOFF PASS, 30 checks passed
  (frozen, goals with the touched share, and record against r13's
  figures among them), antenna, rebuilt, levels and faults not
  applicable;

and the project's own measures pass on both final databases (`make
project-checks` and `make revb-checks`: utilization, SLVT share, cell
count, the floorplan, pin and scan rules, the memory clock branch and
memory input hold, the scan flush of the final netlist and the
four-state reset simulation).

The base was built from an empty build folder (r11); revision B was
built on it from the committed stage (r13). Since then release 1.1 has
changed the flow (the spare stage, the ECO stage's hold repair by
threshold flavour), and runs/signoff.csv holds r14's figures for the
base; release 1.0's record is that file at commit f1077ff. No whole
`make signoff` from a clean checkout that rebuilds both revisions in one
run is recorded in this repository for release 1.0.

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
- the hand-off views of both revisions (`make views`), and timing and IR
  excerpts with IR maps under runs/excerpts/base and runs/excerpts/revb.

- release 1.1, as far as built: spare cells in the base (70 groups,
  placed by query after global placement, dont_touch, check-floorplan's
  spare rules, seen to fail on a bad input) signed off in r14 with the
  project's own checks; CR1 as a patch to a copy of the sources (eco/cr1,
  `make eco1-src`, its bench passing and failing on the base RTL for
  each part of the change, runs/eco1/bench_negative.rst); CR1's delta
  found by function on the final netlist and mapped onto spares
  (eco/cr1_metal, flow/cr1_change.tcl); the metal-only method that routes
  only the changed nets with every other net held (flow/metal_eco*),
  its empty change and eco1 on the base (r15), with the list of spare
  cells used, the changed nets and their layers under runs/eco1.

Open, each a row of signoff/pending with its figure and cause (listed
misses of the project's own; no sign-off check is open):

- register clock skew is 68.7 ps at SS on the base (67.8 ps on revision
  B, whose tree is frozen), short of the aim of 50 ps: the free
  registers alone span 54 ps after the tree (runs/runs.rst, section
  2.19);
- two mutant survivors stay listed misses: 25 (m_rd_ref hold input,
  which changes pixel outputs only while pix_valid is low) is not
  equivalent at the ports and no test can observe it within the
  interface; 111 (main_go in pro_finish) has neither a test nor a
  decided proof (`make mutant-proofs-open` fails until one is found);
- a new router session on a routed database of this design keeps about
  560 M1 and M2 spacing markers in wires that it did not change; the
  cause in the router is not found. The base's ECO stage therefore
  mends slew by threshold flavour without routing, and revision B routes
  every net again from its guides (runs/runs.rst, sections 2.21 and
  2.25);
- `make signoff` from a clean checkout, which now rebuilds both
  revisions and both ECO variants in one run, has not been run whole:
  release 1.1 is not made, and runs/releases.rst lists it as such;
- eco1 (r15) fails sign-off routing on three Corner_Spacing markers
  between new wires of changed nets and held wires next to spare_g66:
  the routing session of the metal-only method reported 0 markers, so
  the router does not apply corner spacing against nets held as special
  wires (signoff/pending, metal-eco-corner). Everything else of eco1
  passes, the frozen check with base_layers and clock_tree and the
  goals of no cell added, moved, resized or removed among it;
- revision B with spare cells (r16) fails sign-off hold by 0.2 ps at FF
  on one register-to-register path (main_codes[2] to
  u_upsamp.hist_new_codes[2]): its stage repairs hold with no margin
  before routing every net again. revb_eco1 (r17) is built on it and
  not signed off;
- hold at FF on the base is +0.5 ps at sign-off (r14), against +2.6 ps
  in r11: it passes, with little margin;
- the metal-only method's empty change ran no router (the router refuses
  to start with no guides), so that case rests on the net-by-net
  comparison alone; the method's own test designs and bad inputs were
  run outside the repository and are not committed;
- no spare flip-flop is made (plan, section 8.6): a change that needs new
  state cannot be made by metal only.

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
| `make signoff` | both revisions and both ECO variants: every base stage to GDS, the base's sign-off run and `make project-checks`; the metal-only method's empty change, eco1, its sign-off run, checks and clock tree comparison; revision B's stage, its sign-off run and `make revb-checks`; revb_eco1 the same (`RECORD=--record` renews runs/signoff.csv for each; `RECORD=--release` applies the release bars) |
| `make eco1`, `make revb_eco1` | CR1 by metal only on the base's or revision B's final database (build/luma_mc/eco1, build/luma_mc/revb_eco1); `make eco1_signoff` and `make revb_eco1_signoff` sign them off, `make eco1-checks` and `make eco1-clock` (and the revb_eco1 ones) measure them |
| `make eco1-src`, `make eco1-synth`, `make eco1-bench`, `make eco1-bench-negative` | the patched copy of the sources for CR1, its synthesis (the equivalence reference), its bench, and the patched bench on copies that lack each part of CR1 (must fail) |
| `make metal_eco_empty` | the metal-only method with an empty change on the base's final database |
| `make signoff_base` | the base's part of `make signoff` |
| `make revb` | revision B, the ECO stage on the base's final database (build/luma_mc/revb), with its touched list, clock tree comparison and port slack under runs/revb; `make revb_signoff` signs it off (signoff/luma_mc_revb.toml) |
| `make revb-checks` | the project's own checks on revision B's final database (build/luma_mc/revb/report/checks) |
| `make views`, `make handoff` | hand-off views of both revisions in build/luma_mc/views/base and build/luma_mc/views/revb: GDS, LEF with the M9 supply pins, Liberty at SS, TT and FF (each corner in a session of its own, from constraints without input drivers), Verilog netlist, SPEF for each corner, SDC for each mode; `handoff` adds revision B's touched list and clock tree comparison under runs/revb |
| `make excerpts` | short timing and IR excerpts of each revision's sign-off run, with an IR map per supply, under runs/excerpts/base and runs/excerpts/revb (EXCERPT_SIGNOFF_base and EXCERPT_SIGNOFF_revb name the run folders) |
| `make ci` | what CI runs (.ci/run) |

build/ is a link to a folder under /var/cache; each stage keeps a
content stamp of its inputs, so it is rebuilt only when their content
changes. Results repeat at a fixed thread count, so each layout stage
names its own: the stages from the floorplan to detailed routing run at
12 threads (detailed routing takes about 27 GB), the ECO stage at 8,
revision B's stage at 12, and the stage reports and hand-off views at 4.
