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

![routed luma_mc base revision, run r11](runs/layout_routed.png)

The picture is the base's final database of run r11: list 0 tile and
side-record memories along the north edge, list 1 along the south edge,
the bank pairs facing each other across their slots, and the datapath
with the first-reference buffers and residual FIFO to the east.

## Targets and results

The table compares the targets of the specification with the measured
figures of each revision. runs/runs.rst gives each run's commit, record
and report excerpts.

- Base, run r11: the whole flow from an empty build folder, synthesis to
  detailed routing at commit a6c0b0c and the ECO stage, its reports and
  the whole sign-off run at commit f1077ff (`make signoff
  RECORD=--record`), recorded in runs/signoff.csv; the release run
  (`signoff run signoff/luma_mc.toml --release`) on the same database at
  commit 667e0f9.
- Revision B, run r13: the revision B stage on r11's final database and
  its sign-off run (`make revb_signoff RECORD=--record`) at commit
  dcbf471, recorded in runs/signoff.csv; the release run (`signoff run
  signoff/luma_mc_revb.toml --release`) on the same database at commit
  274906e.

Timing figures are the sign-off command's (extracted parasitics, every
mode, SS and FF) unless a row says otherwise. Bench figures are from the
sign-off run's bench.

| target | required | base, run r11 | revision B, run r13 |
|---|---|---|---|
| bi-predicted 16x16 macroblock | <= 170 cycles | 168 cycles (`bench_mb_cycles`) | 168 cycles (same RTL) |
| latency, last source row to east register | <= 17 cycles | 14 cycles for every shape and phase (RTL assertion in every bench run) | 14 cycles (same RTL; equivalence to it passes) |
| cells | about 50,000 (sign-off ceiling 100,000) | 62,389 synthesized; 67,845 final (58,907 logic) | 67,882 final (58,907 logic; 37 pin buffers added) |
| utilization (final) | 52% | 52.17% | 52.20% |
| outline | 2:1, long axis west to east; die at most 35,300 um2 | 265.68 x 132.84 um (35,293 um2) | frozen: same |
| SLVT share | <= 28% of cells | 4.32% | 4.32% |
| setup, 842 ps, SS 0.63 V 100 C | >= 0 | +17.7 ps | +16.7 ps |
| hold, SS and FF, func and shift | >= 0 | +2.6 ps (func, FF); shift mode +4.5 ps at SS, +2.6 ps at FF | +3.8 ps (func, FF); shift mode +4.9 ps at SS, +2.6 ps at FF |
| fetch response input budget | 337 ps (revision B: 438 ps) | met: +215.6 ps at SS (flow's timing) | met at 438 ps: +113.9 ps at SS (flow's timing); the sign-off budget entries bind |
| pixel output budget | 337 ps (revision B: 421 ps) | met: +172.2 ps at SS (flow's timing) | met at 421 ps: +89.7 ps at SS (flow's timing) |
| residual pins | south end of the west edge (revision B: north end) | met; residual inputs +238.5 ps at SS (flow's timing) | moved by 119.472 um, y 120.82 to 131.48 um; residual inputs +157.4 ps at SS (flow's timing) |
| touched instances | revision B: at most 4% of the base's | -- | 37 added, 0 resized, 0 moved: 0.055% (goal revb_touched_share) |
| frozen clock tree and memories | revision B: unchanged | -- | unchanged (frozen check: logic, ports, clock_tree, outline, placement); arrivals within 2.4 ps of the base |
| memory clock ahead of registers at FF | >= 45 ps | 54.7 to 64.9 ps (scripts/check_memory_clock.py) | 55.1 to 64.9 ps |
| memory input hold at FF, by class | >= 0 | write data +24.8 ps, address +32.9 ps, enable +34.4 ps | write data +25.1 ps, address +32.9 ps, enable +34.2 ps |
| register clock skew, insertion | -- (aim: skew under 50 ps at SS) | 68.7 ps SS, 49.4 ps FF; insertion 297.9 to 366.6 ps SS, 184.0 to 233.4 ps FF | 67.8 ps SS, 49.5 ps FF; insertion 298.2 to 366.1 ps SS, 184.2 to 233.7 ps FF |
| hold buffers from the tree's repair | -- (aim: half of r10's 4,490) | 1,828 | frozen tree |
| router markers, DRC, LVS | 0, pass, pass | 0, pass (29,325 markers of stock rules that the check does not judge; r10: 74,790), pass | 0, pass (29,293 stock-rule markers), pass |
| static IR drop | <= 3% per rail | 2.38% VDD, 2.36% VSS (16.7 and 16.5 mV) | 2.38% VDD, 2.36% VSS (16.7 and 16.5 mV) |
| power (bench workload, TT) | -- | 125.9 mW (sign-off estimate; the memories at their stated power) | 125.9 mW |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed with the release bars; not applicable: frozen, antenna, rebuilt, levels, faults) | SIGNOFF PASS (30 passed with the release bars, frozen among them; not applicable: antenna, rebuilt, levels, faults) |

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
built on it from the committed stage (r13). The flow files that build
the base are unchanged since r11. No whole `make signoff` from a clean
checkout that rebuilds both revisions in one run is recorded in this
repository for release 1.0.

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
- `make signoff` from a clean checkout, which rebuilds both revisions
  in one run, was last run whole for the base (r11); revision B's part
  of it ran on that base (r13);
- release 1.1 (the plan's section on spare cells and the metal-only
  change CR1) is planned and reviewed, and nothing of it is built: no
  spare cells in either revision, no CR1 patch, no ECO variants eco1 and
  revb_eco1, no method that routes only the changed nets. The review's
  findings S1 to S5 stay open (doc/design_review.rst, section 5).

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
| `make signoff` | both revisions: every base stage to GDS, the base's sign-off run and `make project-checks`, then revision B's stage, its sign-off run and `make revb-checks` (`RECORD=--record` renews runs/signoff.csv for each; `RECORD=--release` applies the release bars) |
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
