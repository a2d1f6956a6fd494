# luma_mc

luma_mc is the reduced-reference luma motion compensation and
reconstruction block of a 4K H.264 decoder, on ASAP7 at 1.188 GHz
(842 ps). It fetches half-resolution reference windows and their side
records into a tile cache of 16 SRAMs, restores the dropped columns,
interpolates with the H.264 six-tap and bilinear filters, applies
weighted bi-prediction and the residual, and sends four reconstructed
pixels a cycle to the deblocker at a fixed latency of 14 cycles.

![routed luma_mc, run r10](runs/layout_routed.png)

The picture is the routed database of run r10 after its ECO stage: list
0 tile and side-record memories along the north edge, list 1 along the
south edge, the bank pairs facing each other across their slots, and the
datapath with the first-reference buffers and residual FIFO to the east.

## Targets and results

The table compares the targets of the specification with the measured
figures. Each figure names its run; runs/runs.rst gives the commit of
each run and its report excerpts. Run r10 is the flow of commit 850d8c6
to the routed database, with the ECO stage of commit 7801c3d run as
`make signoff ECO_REPAIR=0 RECORD=--record` (the stage renames the
port-named flip-flops and leaves the layout as routed; see below). It is
timed by the sign-off command (extracted parasitics, 5% derates, both
modes, SS and FF), and its whole sign-off run is recorded in
runs/signoff.csv. Bench figures are from the sign-off command's bench at
this commit.

| target | required | measured | run |
|---|---|---|---|
| bi-predicted 16x16 macroblock | <= 170 cycles | 168 cycles (`bench_mb_cycles`) | bench |
| latency, last source row to east register | <= 17 cycles | 14 cycles for every shape and phase (RTL assertion in every bench run) | bench |
| cells | about 50,000 (sign-off ceiling 100,000) | 61,162 synthesized (56,821 logic); 68,006 routed (57,631 logic) | r09, r10 |
| utilization (routed) | 52% | 51.94% | r10 |
| outline | 2:1, long axis west to east | 265.68 x 132.84 um | r10 |
| SLVT share | <= 28% of cells | 4.65% | r10 |
| setup, 842 ps, SS 0.63 V 100 C | >= 0 | +12.5 ps (sign-off) | r10 |
| hold, SS and FF, func and shift | >= 0 | +2.0 ps (func, FF); shift mode met at both corners (sign-off) | r10 |
| memory clock ahead of registers at FF | >= 45 ps | 37.5 to 78.6 ps; 4 of 20 pins below 45 ps after routing (52.4 ps or more at global route) | r10 |
| memory input hold at FF, by class | >= 0 | write data +9.5 ps, address +13.5 ps, enable +30.2 ps (scripts/memory_hold.tcl) | r10 |
| register clock skew, insertion | -- | 75.8 ps SS, 46.8 ps FF; insertion 291.7 to 367.5 ps SS (scripts/clock_report.tcl) | r10 |
| router markers, antennas, DRC, LVS | 0 | 0, 0, pass, pass | r10 |
| static IR drop | <= 3% per rail | 1.92% VDD, 1.97% VSS (13.5 and 13.8 mV; map in runs/ir_map_vdd.png) | r10 |
| power (bench workload, TT) | -- | 124.1 mW (sign-off estimate; the memories at their stated power) | r10 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 passed, electrical open | r10 |

## What is closed and what is open

The whole sign-off run of r10 (`make signoff ECO_REPAIR=0
RECORD=--record`, 17 minutes at -j 8, excerpt in
runs/excerpts/r10_signoff.txt) ended SIGNOFF OPEN. It passed lock,
design, bench, coverage, mutants, size, structure, crossings, equiv, rtl,
gatesim, placement, macros, grid, routing, power, ir, drc (on 76 of the
die's 378 windows), lvs, corners, parasitics, slack (42 of 42 items),
clocks, sdc, constrained, exceptions and goals. electrical is open (9 of
13 items). frozen, antenna (the kit has no antenna rules), rebuilt,
levels and faults had nothing to judge, and record was written, not
compared.

Closed:

- the specification (doc/plan.rst), the interface (doc/interface.rst),
  the integration notes and the review table (doc/design_review.rst);
- the Murphi models of the tile protocol and the sequencer pipeline
  (`make model`, both within five minutes);
- the bit-exact reference model and its generated cases;
- the full-size RTL and its self-checking bench (11 runs), with
  coverage and mutants at their bars;
- constraints by mode, the flow to a routed database and GDS with an
  ECO stage on the routed database, scan chains with their flush
  simulation, and the four-state reset simulation;
- the whole sign-off run of r10 in both modes, recorded in
  runs/signoff.csv.

Open (signoff/pending lists the sign-off items):

- electrical: slew over 0.32 ns on 3 pins at SS (worst 0.372 ns) and 17
  at FF (worst 0.331 ns), in both modes. The worst net is the QN output
  of a scan flip-flop, which the flow may not size. The ECO stage's
  repair buffers these nets (4 buffers in 3 nets), but its detailed
  routing visits the whole die in each pass, and in each of three
  attempts it stopped halfway through its first pass on a pin without
  access point (u_seq.queue[12][20]/SE; runs/runs.rst, sections 2.10
  and 2.13); the r10 sign-off run therefore used the stage with the
  repair left out (ECO_REPAIR=0);
- the memory clock branch stands 37.5 ps ahead of the register mean at
  FF on 4 of its 20 pins after routing, below the plan's 45 ps (52.4 ps
  or more at global route); the memory inputs still hold at FF, the
  write data by 9.5 ps;
- the denser power grid adds 44,000 markers of the via rules
  V6.M7.AUX.2 and V7.M8.AUX.2, which the drc check does not judge;
- revision B (the ECO on the routed base) is not built;
- four mutant survivors stand as listed misses in runs/runs.rst.

RTL freeze is declared at commit c8a9d52, the last change under rtl/.
Later RTL changes need a reason from a report, a review finding or a
failing test, written in the commit message.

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
| `make final` | clock tree, routing, fill, the ECO stage and its GDS |
| `make eco` | the ECO stage on the final database (build/luma_mc/eco) |
| `make signoff` | every stage to GDS and the whole sign-off run (`RECORD=--record` renews runs/signoff.csv) |
| `make ci` | what CI runs (.ci/run) |

build/ is a link to a folder under /var/cache; each stage keeps a
content stamp of its inputs, so it is rebuilt only when their content
changes. Every stage runs at 8 threads, except detailed routing, which
is pinned at 12 (about 27 GB), and the stage reports at 4.
