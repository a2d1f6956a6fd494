# luma_mc

luma_mc is the reduced-reference luma motion compensation and
reconstruction block of a 4K H.264 decoder, on ASAP7 at 1.188 GHz
(842 ps). It fetches half-resolution reference windows and their side
records into a tile cache of 16 SRAMs, restores the dropped columns,
interpolates with the H.264 six-tap and bilinear filters, applies
weighted bi-prediction and the residual, and sends four reconstructed
pixels a cycle to the deblocker at a fixed latency of 14 cycles.

![routed luma_mc, run r11](runs/layout_routed.png)

The picture is the final database of run r11: list 0 tile and
side-record memories along the north edge, list 1 along the south edge,
the bank pairs facing each other across their slots, and the datapath
with the first-reference buffers and residual FIFO to the east.

## Targets and results

The table compares the targets of the specification with the measured
figures. Each figure names its run; runs/runs.rst gives the commit of
each run, its record and its report excerpts. Run r11 is the whole flow
from an empty build folder: synthesis to detailed routing at commit
a6c0b0c, and the ECO stage, its reports and the whole sign-off run at
commit f1077ff (`make signoff RECORD=--record`), timed by the sign-off
command (extracted parasitics, both modes, SS and FF) and recorded in
runs/signoff.csv. Bench figures are from that run's bench. Revision B
(the port revision absorbed as an ECO on the routed base) is not built
yet: its column gives what was measured of it on the base.

| target | required | base, run r11 | revision B |
|---|---|---|---|
| bi-predicted 16x16 macroblock | <= 170 cycles | 168 cycles (`bench_mb_cycles`) | same RTL |
| latency, last source row to east register | <= 17 cycles | 14 cycles for every shape and phase (RTL assertion in every bench run) | same RTL |
| cells | about 50,000 (sign-off ceiling 100,000) | 62,389 synthesized; 67,845 final (58,907 logic) | not built |
| utilization (final) | 52% | 52.17% | not built |
| outline | 2:1, long axis west to east; die at most 35,300 um2 | 265.68 x 132.84 um (35,293 um2) | frozen |
| SLVT share | <= 28% of cells | 4.32% | not built |
| setup, 842 ps, SS 0.63 V 100 C | >= 0 | +17.7 ps (sign-off) | not built |
| hold, SS and FF, func and shift | >= 0 | +2.6 ps (func, FF); shift mode +4.5 ps at SS, +2.6 ps at FF (sign-off) | not built |
| fetch response input budget | 337 ps (revision B: 438 ps) | met: +215.6 ps at SS (flow's timing) | +114.6 ps at SS with 438 ps on the routed base (flow's timing, r11) |
| pixel output budget | 337 ps (revision B: 421 ps) | met: +172.2 ps at SS (flow's timing) | +88.2 ps at SS with 421 ps on the routed base (flow's timing, r11) |
| residual pins | south end of the west edge (revision B: north end) | met | +123.6 ps setup at SS with the pins moved, at global route (r11 trial) |
| memory clock ahead of registers at FF | >= 45 ps | 54.7 to 64.9 ps (scripts/check_memory_clock.py) | not built |
| memory input hold at FF, by class | >= 0 | write data +24.8 ps, address +32.9 ps, enable +34.4 ps | not built |
| register clock skew, insertion | -- (aim: skew under 50 ps at SS) | 68.7 ps SS, 49.4 ps FF; insertion 297.9 to 366.6 ps SS, 184.0 to 233.4 ps FF | frozen tree |
| hold buffers from the tree's repair | -- (aim: half of r10's 4,490) | 1,828 | -- |
| router markers, DRC, LVS | 0, pass, pass | 0, pass (29,325 markers of stock rules that the check does not judge; r10: 74,790), pass | not built |
| static IR drop | <= 3% per rail | 2.38% VDD, 2.36% VSS (16.7 and 16.5 mV) | not built |
| power (bench workload, TT) | -- | 125.9 mW (sign-off estimate; the memories at their stated power) | not built |
| touched instances | revision B: at most 4% | -- | not built |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed, 6 not applicable | not built |

## What is closed and what is open

The base revision is signed off: the whole sign-off run of r11
(`make signoff RECORD=--record` from an empty build, commit f1077ff,
excerpt in runs/excerpts/r11_signoff.txt) ended SIGNOFF PASS, with 28
checks passed and frozen, antenna (the kit has no antenna rules),
rebuilt, levels, faults and record with nothing to judge. Revision B is
not built, so the design as a whole (both revisions) is not signed off,
and release 1.0 is not made.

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
  checks on the final database (`make project-checks`: utilization,
  SLVT share, cell count, floorplan and scan rules, memory clock branch
  and memory input hold, scan flush, four-state reset; all pass on r11);
- each class that r10 left open, fixed at its cause (runs/runs.rst,
  sections 2.17 to 2.21): slew, the memory clock branch, the scan hops
  and hold buffers, the grid's via pitch;
- the base's slack against the revision B budgets and the residual pin
  trial (section 2.22): both close on the base with margin.

Open:

- revision B is not built: its stage (flow/revb.tcl, `make revb`), its
  sign-off configuration (signoff/luma_mc_revb.toml) and the hand-off
  view rules (`make views`, `make handoff`) are written and were tested
  up to the detailed route on r11's routed database in a scratch build,
  but the stage has not run on the signed-off base. Its residual nets
  must be routed again, and a new router session on r11's routed
  database finds markers in wires that it did not change (a no-change
  session counted 315 at 70% of its first pass; runs/runs.rst, section
  2.21), whose cause is not found; signoff/pending lists revision B;
- register clock skew is 68.7 ps at SS, short of the aim of 50 ps: the
  free registers alone span 54 ps after the tree (section 2.19);
- two mutant survivors stay listed misses: 25 (m_rd_ref hold input,
  which changes pixel outputs only while pix_valid is low) is not
  equivalent at the ports and no test can observe it within the
  interface; 111 (main_go in pro_finish) has neither a test nor a
  decided proof (`make mutant-proofs-open` fails until one is found);
- the hand-off views and report excerpts of both revisions are not yet
  built from a signed-off base, and release 1.0 is not tagged.

RTL freeze is declared again at commit 87a050c (every input pin straight
into a port register; the reason is r10's worst setup path through the
skid buffer's select logic, section 2.22). Later RTL changes need a
reason from a report, a review finding or a failing test, written in the
commit message.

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
| `make signoff` | every stage to GDS and the whole sign-off run of the base (`RECORD=--record` renews runs/signoff.csv) |
| `make revb` | revision B, the ECO stage on the base's final database (build/luma_mc/revb); `make revb_signoff` signs it off |
| `make views`, `make handoff` | hand-off views of both revisions in build/luma_mc/views/base and build/luma_mc/views/revb: GDS, LEF with the M9 supply pins, Liberty at SS, TT and FF (each corner in a session of its own, from constraints without input drivers), Verilog netlist, SPEF for each corner, SDC for each mode; `handoff` adds revision B's touched list and clock tree comparison under runs/revb |
| `make excerpts` | short timing and IR excerpts of each revision's sign-off run under runs/excerpts |
| `make ci` | what CI runs (.ci/run) |

build/ is a link to a folder under /var/cache; each stage keeps a
content stamp of its inputs, so it is rebuilt only when their content
changes. Results repeat at a fixed thread count, so each layout stage
names its own: the stages from the floorplan to detailed routing run at
12 threads (detailed routing takes about 27 GB), the ECO stage at 8, and
the stage reports and hand-off views at 4.
