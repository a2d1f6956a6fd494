# luma_mc

luma_mc is the reduced-reference luma motion compensation and
reconstruction block of a 4K H.264 decoder, on ASAP7 at 1.188 GHz
(842 ps). It fetches half-resolution reference windows and their side
records into a tile cache of 16 SRAMs, restores the dropped columns,
interpolates with the H.264 six-tap and bilinear filters, applies
weighted bi-prediction and the residual, and sends four reconstructed
pixels a cycle to the deblocker at a fixed latency of 14 cycles.

![placed luma_mc, run r05](runs/layout.png)

The picture is the placed database of run r05: list 0 tile and
side-record memories along the north edge, list 1 along the south edge,
the bank pairs facing each other across their slots, and the datapath
with the first-reference buffers and residual FIFO to the east.

## Targets and results

The table compares the targets of the specification with the measured
figures. Each figure names its run; runs/runs.rst gives the commit of
each run and its report excerpts. Bench figures are from the sign-off
command's bench at this commit.

| target | required | measured | run |
|---|---|---|---|
| bi-predicted 16x16 macroblock | <= 170 cycles | 168 cycles (`bench_mb_cycles`) | bench |
| latency, last source row to east register | <= 17 cycles | 14 cycles for every shape and phase (RTL assertion in every bench run) | bench |
| cells | about 50,000 (sign-off ceiling 100,000) | 55,381 logic cells synthesized; 66,371 at global route | r01, r07 |
| utilization (routed) | 52% | 51.57% at global route | r07 |
| outline | 2:1, long axis west to east | 263.52 x 131.76 um | r05 |
| SLVT share | <= 28% of cells | 4.13% | r07 |
| setup, SS 0.63 V 100 C, 842 ps | >= 0 | +3.8 ps at global route (flow timing) | r07 |
| hold, SS and FF | >= 0 | +10.7 ps SS, +2.9 ps FF at global route (flow timing) | r07 |
| memory clock ahead of registers at FF | >= 45 ps | 53.5 to 62.8 ps | r07 |
| register clock skew | -- | 84 ps SS, 46 ps FF; insertion 355 ps SS | r07 |
| static IR drop | <= 3% per rail | not run | -- |
| sign-off | SIGNOFF PASS | not run on a routed database | -- |

The flow's own timing uses estimated parasitics at global route; the
sign-off command times the extracted layout and has not yet done so.

## What is closed and what is open

Closed at this commit:

- the specification (doc/plan.rst), the interface (doc/interface.rst),
  the integration notes and the review table (doc/design_review.rst);
- the Murphi models of the tile protocol and the sequencer pipeline
  (`make model`, both within five minutes);
- the bit-exact reference model and its generated cases;
- the full-size RTL and its self-checking bench (11 runs), with
  coverage and mutants at their bars in the sign-off command;
- constraints by mode, and the flow through placement with the early
  sign-off check and the floorplan and scan check passing;
- scan chains (9) with their flush simulation, and the four-state reset
  simulation;
- the clock tree with the early memory branch and global route without
  overflow.

Open (signoff/pending lists each item with its reason):

- detailed routing, the final database and the GDS are built by the
  committed scripts but were not finished at this commit, so no
  sign-off check has judged a routed database: timing, layout, decks,
  power, IR, equivalence, gatesim, structure and crossings;
- revision B (the ECO on the routed base) is not built;
- four mutant survivors stand as listed misses in runs/runs.rst.

The design is not signed off.

## Tools

The project needs `signoff` (the sign-off command; only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts with the asap7
platform, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout,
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
| `make final` | clock tree, routing, fill, final database and GDS |
| `make signoff` | every stage to GDS and the whole sign-off run |
| `make ci` | what CI runs (.ci/run) |

build/ is a link to a folder under /var/cache; each stage keeps a
content stamp of its inputs, so it is rebuilt only when their content
changes. Every stage runs at 8 threads, except detailed routing, which
was run at 12 for r08.
