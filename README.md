# luma_mc

luma_mc is the reduced-reference luma motion compensation and
reconstruction block of a 4K H.264 decoder, on ASAP7 at 1.188 GHz
(842 ps). It fetches half-resolution reference windows and their side
records into a tile cache of 16 SRAMs, restores the dropped columns,
interpolates with the H.264 six-tap and bilinear filters, applies
weighted bi-prediction and the residual, and sends four reconstructed
pixels a cycle to the deblocker at a fixed latency of 14 cycles.

![placed luma_mc](runs/layout.png)

The picture is the placed database of run r05 (commit given in
runs/runs.rst): list 0 tile and side-record memories along the north
edge, list 1 along the south edge, the datapath and its register files
to the east.

## Targets and results

The following table compares the targets of the specification with the
measured figures; each figure names its run (runs/runs.rst).

| target | required | measured | run |
|---|---|---|---|
| clock period | 842 ps | setup WNS see below | |
| bi-predicted 16x16 macroblock | <= 170 cycles | 168 cycles (`bench_mb_cycles`) | bench, r06 |
| latency, last source row to east register | <= 17 cycles | 14 cycles, every shape (RTL assertion) | bench, r06 |
| cells | about 50,000 (ceiling 100,000) | 55,381 logic cells synthesized, 59,656 placed | r01, r05 |
| utilization (routed) | 52% | 44.6% placed | r05 |
| SLVT share | <= 28% | 4.2% placed | r05 |
| outline | 2:1, west to east | 278.64 x 139.32 um | r05 |
| setup, SS 0.63 V 100 C | >= 0 | +21.6 ps placed (ideal clock) | r05 |
| hold, SS and FF | >= 0 | open until routed | |
| static IR drop | <= 3% per rail | not run yet | |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review
table (doc/design_review.rst), the Murphi models (`make model`), the
reference model and its cases, the full-size RTL, the self-checking
bench (11 runs, every beat against the model), coverage and mutants at
their bars, the constraints of both modes, and the flow through
placement with the early sign-off check passing.

Open: see signoff/pending. The clock tree, routing, GDS, power and IR
stages and the whole sign-off run are not part of this commit's
figures. The design is not signed off.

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
| `make scan-flush`, `make xprop` | scan chain flush and four-state reset simulations |
| `make signoff` | every stage to GDS and the whole sign-off run |
| `make ci` | what CI runs (.ci/run) |

build/ is a link to a folder under /var/cache; a stage is rebuilt only
when the content of its inputs changes.
