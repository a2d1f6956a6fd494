# luma_mc

luma_mc is the reduced-reference luma motion compensation and
reconstruction block of a 4K H.264 decoder, on ASAP7 at 1.188 GHz
(842 ps). It fetches half-resolution reference windows and their side
records into a tile cache of 16 SRAMs, restores the dropped columns,
interpolates with the H.264 six-tap and bilinear filters, applies
weighted bi-prediction and the residual, and sends four reconstructed
pixels a cycle to the deblocker at a fixed latency of 14 cycles.

![routed luma_mc, run r08](runs/layout_routed.png)

The picture is the routed database of run r08: list 0 tile and
side-record memories along the north edge, list 1 along the south edge,
the bank pairs facing each other across their slots, and the datapath
with the first-reference buffers and residual FIFO to the east.

## Targets and results

The table compares the targets of the specification with the measured
figures. Each figure names its run; runs/runs.rst gives the commit of
each run and its report excerpts. Run r08 is the routed database of
commit 6c28c2f, timed by the sign-off command (extracted parasitics,
5% derates, both modes, SS and FF). Bench figures are from the sign-off
command's bench at this commit.

| target | required | measured | run |
|---|---|---|---|
| bi-predicted 16x16 macroblock | <= 170 cycles | 168 cycles (`bench_mb_cycles`) | bench |
| latency, last source row to east register | <= 17 cycles | 14 cycles for every shape and phase (RTL assertion in every bench run) | bench |
| cells | about 50,000 (sign-off ceiling 100,000) | 55,381 logic cells synthesized; 66,371 routed (56,153 logic) | r01, r08 |
| utilization (routed) | 52% | 51.57% | r08 |
| outline | 2:1, long axis west to east | 263.52 x 131.76 um | r08 |
| SLVT share | <= 28% of cells | 4.13% | r08 |
| setup, 842 ps, SS 0.63 V 100 C | >= 0 | +5.2 ps (sign-off) | r08 |
| hold, SS and FF | >= 0 | func met; shift -1.97 ps at FF on one scan input path (sign-off) | r08 |
| memory clock ahead of registers at FF | >= 45 ps | 53.5 to 62.8 ps | r07 |
| register clock skew, insertion | -- | 84 ps SS, 46 ps FF; insertion 355 ps SS | r07 |
| router markers, antennas, DRC, LVS | 0 | 0, 0, pass, pass | r08 |
| static IR drop | <= 3% per rail | not measured (the power check does not run, see below) | r08 |
| sign-off | SIGNOFF PASS | not signed off | r08 |

## What is closed and what is open

The sign-off command passed these checks on r08: placement, macros,
grid, routing, antenna, corners, clocks, sdc, constrained, exceptions,
structure, crossings, gatesim, equiv, drc (on 76 of 378 windows), lvs,
and 41 of 42 slack items. At this commit it also passes lock,
design, bench, coverage, mutants and size.

Closed:

- the specification (doc/plan.rst), the interface (doc/interface.rst),
  the integration notes and the review table (doc/design_review.rst);
- the Murphi models of the tile protocol and the sequencer pipeline
  (`make model`, both within five minutes);
- the bit-exact reference model and its generated cases;
- the full-size RTL and its self-checking bench (11 runs), with
  coverage and mutants at their bars;
- constraints by mode, the flow to a routed database and GDS, scan
  chains with their flush simulation, and the four-state reset
  simulation.

Open (signoff/pending gives each item with its figure):

- one shift-mode hold path (-1.97 ps) and two slew pins (0.348 ns
  against 0.32 ns), for an ECO stage on the routed database;
- 109 bus-port nets whose extracted parasitics the reader rejects,
  which also stops the power and IR checks; the cause is not found yet;
- the RTL match (rtl): 850 RTL registers have no partner in the
  netlist after synthesis merged or renamed them, so 2,267 registers are
  not matched;
- revision B (the ECO on the routed base) is not built;
- four mutant survivors stand as listed misses in runs/runs.rst.

RTL freeze is not declared. The design is not signed off.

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
ran at 12 for r08 (`make route FLOW_THREADS=12`).
