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
north end of the west edge), absorbed as an ECO on the routed base. Both
are laid out from the present sources, whose ID register reads
0x4C4D0103 (interface, section 6.2): a PIC_SIZE write takes effect only
while STATUS.idle is 1, a STATUS error clear also clears ERR_COUNT, a
residual discard completes after power-up and after rst_n, and a
register access that rst_n holds and cfg_rst_n cuts is performed with
its own address and data or not at all (runs/runs.rst, section 2.42). The layout keeps 70 groups of spare
gates for changes by metal only (770 cells, 1.1% of the cells).

![routed luma_mc base revision, run r36](runs/layout_routed.png)

The picture is the base's final database of run r36 (made by
scripts/layout_image.tcl; the same picture as run r34's, whose cells
stand in the same places): list 0 tile and side-record memories along
the north edge, list 1 along the south edge, the bank pairs facing each
other across their slots, and the datapath with the first-reference
buffers and residual FIFO to the east. The spare groups are mapped in
the plan (doc/plan.rst, section 8.6).

## Targets and results

The table compares the targets of the specification with the measured
figures of the base (run r36) and revision B (run r37), both made and
signed off by one `make signoff RECORD=--record` from an empty build
folder at commit 608925d (runs/runs.rst, section 2.44; runs/signoff.csv
holds the recorded figures). Timing figures are the sign-off command's (extracted
parasitics, every mode, SS and FF) unless a row says otherwise. Bench
figures are from the sign-off run's bench. Spare cells are counted apart
from the logic.

| target | required | base, run r36 | revision B, run r37 |
|---|---|---|---|
| bi-predicted 16x16 macroblock | <= 170 cycles | 168 cycles where every fill ends before its strip is due: windows resident or filled ahead (`bench_mb_cycles`, the workload run), and in raster order where the two lists change windows at least two macroblocks apart. Listed miss raster-throughput: in raster order along one macroblock row with a new window on each list every seven macroblocks, 196.43 cycles a macroblock when both lists change windows at the same macroblocks, each such macroblock 367 (`make raster-rate RASTER_TEST=raster_pair`); 180.55 when they do so at 3 of 56 macroblocks and one macroblock apart at the others (`make raster-rate`) | same RTL |
| latency, last source row to east register | <= 17 cycles | 14 cycles for every shape and phase (RTL assertion in every bench run) | 14 cycles |
| cells | about 50,000 (sign-off ceiling 100,000) | 62,358 synthesized; 68,093 final (58,861 logic) and 770 spare cells | 68,131 final (58,861 logic, 770 spare; 38 cells added: 37 BUFx12f at the moved residual inputs and one repair buffer; 27 cells given a slower threshold flavour for hold) |
| utilization (final) | 52% | 52.38% | 52.41% |
| outline | 2:1, long axis west to east; die at most 35,300 um2 | 265.68 x 132.84 um (35,293 um2) | frozen: same |
| SLVT share | <= 28% of cells | 4.03% | 4.03% |
| setup, 842 ps, SS 0.63 V 100 C | >= 0 | +8.5 ps | +8.9 ps |
| hold, SS and FF, func and shift | >= 0 (the flow aims at 10 ps at FF) | +9.9 ps (FF; 134 cells given a slower threshold flavour by the ECO stage) | +9.5 ps (FF; 27 more such cells by the hold step) |
| spare cells | plan: about 1% of the cells, groups on a 20 um pitch, every logic cell within about 15 um | 70 groups of 10 gates and a tie cell, none used; farthest logic cell 13.52 um from a group | the base's groups, untouched by the stage |
| memory clock ahead of registers at FF | >= 45 ps | 50.4 to 65.6 ps (scripts/check_memory_clock.py) | 50.5 to 65.7 ps |
| memory input hold at FF, by class | >= 0 | write data +26.0 ps, address +28.6 ps, enable +39.3 ps | write data +25.0 ps, address +27.3 ps, enable +39.3 ps |
| register clock skew | -- (aim: skew under 50 ps at SS) | 52.7 ps SS, 32.3 ps FF; insertion 282.5 to 335.2 ps SS | 52.0 ps SS, 37.7 ps FF (tree frozen) |
| hold buffers from the tree's repair | -- (aim: half of r10's 4,490) | 1,757 | frozen tree |
| router markers, DRC, LVS | 0, pass, pass | 0, pass (29,435 stock-rule markers not judged), pass | 0, pass (29,435 stock-rule markers not judged), pass |
| static IR drop | <= 3% per rail | 2.38% VDD, 2.36% VSS (16.7 and 16.5 mV) | 2.38% VDD, 2.36% VSS |
| power (bench workload, TT) | -- | 125.9 mW (sign-off estimate; the memories at their stated power) | 125.9 mW |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed (record run; lock not applicable in the build's clone, which had no locked copy beside it); release run SIGNOFF PASS, 29 passed, lock and record compared | SIGNOFF PASS, 28 passed (record run; frozen against the base, goals with 65 cells touched, 0.094%); release run SIGNOFF PASS, 30 passed |

## Releases

runs/releases.rst lists each release by the commit of its release runs.
Release 1.3 is commit 2ef2d60: the base (r36) and revision B (r37) of the
table above, made by one whole `make signoff RECORD=--record` from an
empty build folder at commit 608925d, and the record of those runs in
runs/signoff.csv (2ef2d60 adds only run records). The release runs
passed at 2ef2d60 on the same databases (`signoff run
signoff/luma_mc.toml --release`: SIGNOFF PASS, 29 passed, lock and
record compared, runs/excerpts/r36_release_base.txt; `signoff run
signoff/luma_mc_revb.toml --release`: SIGNOFF PASS, 30 passed,
runs/excerpts/r37_release_revb.txt). Later commits change documents,
run records, the testbench's lists run, its case mirror, the model's
tests and CI (runs/runs.rst, section 2.45); the RTL, constraints and
flow are those of 608925d, and the release's sign-off runs used the
bench before that change. With the present bench, one `make signoff`
at 8f5e0ef gave SIGNOFF PASS for the base (run r38, 29 passed, lock
and record compared) and for revision B (run r39, 30 passed, record
compared), each with the figures of r36 and r37 and gatesim passing the
new lists run on both netlists (runs/runs.rst, section 2.45). Release 1.2 (commit b3161be, r34 and
r35) had the same layouts before the hold swaps, built across three
commits; release 1.1 (commit c4056e9) held the base, revision B and the
CR1 variants eco1 and revb_eco1, each with the PIC_SIZE race and the
residual discard stop that the present sources mend.

## Earlier layouts and their scripts

Change requests CR1 and CR2 were first made by metal only on release
1.1's layouts: eco1 and revb_eco1 (CR1), eco2 and revb_eco2 (CR1 and
CR2), signed off in runs r23 to r31 (runs/runs.rst, sections 2.29 to
2.41). The present sources carry both change requests, so the layouts
above need none of that. The patches and scripts stay in the tree,
outside the build and CI: eco/cr1, eco/cr2, eco/negative, eco/cr1_metal,
eco/cr2_metal, flow/eco1.mk, flow/cr2.mk, flow/metal_eco.mk with
flow/metal_eco*.tcl and flow/spare_change.tcl, and the configurations
signoff/luma_mc_eco1.toml, luma_mc_eco2.toml, luma_mc_revb_eco1.toml and
luma_mc_revb_eco2.toml. They run at commit 2a8ecaf, whose README gives
their targets ("luma_mc change requests CR1 and CR2" in eco/README.rst
describes them). runs/signoff.csv keeps the rows that their record runs
wrote.

## What is closed and what is open

Closed:

- the specification (doc/plan.rst), the interface (doc/interface.rst),
  the integration notes for both revisions (doc/integration.rst) and the
  review table with the faults found in implementation
  (doc/design_review.rst);
- the Murphi models of the tile protocol and the sequencer pipeline
  (`make model`, both within five minutes);
- the bit-exact reference model and its generated cases;
- the full-size RTL and its self-checking bench (12 runs, sign-off's
  most), with coverage and mutants at their bars; two of the four
  surviving mutants are proved equal at their context's ports (`make
  mutant-proofs`, run by CI);
- the two lists served alike (plan, section 4.2): the lists run sends
  case mirror, in which strips wait for their record sets, and then the
  same commands with every partition's list exchanged, and holds each of
  the 1,216 beats to the same cycle. The fault rec_loaded_count (list 1's
  count of loaded record sets raised by 2 in lmc_seq_rec, so that the
  record reader favours list 0) fails it: 1,178 beats leave at other
  cycles (`make fault-negative`, run by CI; runs/runs.rst, section
  2.45);
- the RTL mends of the PIC_SIZE race (a PIC_SIZE write waits for
  STATUS.idle), the residual discard stop (iq_mode written on a discard
  push) and the register access cut by both resets (the access fields
  held from STATE_IDLE), each covered by a bench run that fails without
  it (`make mend-negative`, runs/excerpts/mend_negative.txt; review rows
  I15 to I17);
- constraints by mode for both revisions, the flow from synthesis to the
  routed database and GDS with its ECO stage, scan chains with their
  flush simulation, the four-state reset simulation and the project's
  checks on both final databases;
- the memory clock branch with BUFx16f stages and the weighted sum's
  clock group aimed 20 ps late (review row I18, runs/runs.rst, section
  2.42);
- hold at FF aimed at 10 ps by threshold flavour in the ECO stage and
  revision B's hold step, for a top level that times the block flat
  (review row I19): +9.9 ps on the base and +9.5 ps on revision B at
  sign-off, where two scan hops (u_seq.queue[4][11] and [5][11]) have
  no data-path cell that a slower flavour helps (runs/runs.rst,
  section 2.44);
- one whole `make signoff` from an empty build folder at one commit
  (608925d), on whose databases release 1.3 was run;
- revision B by ECO on the routed base: pins moved by query, pin
  buffers, every net routed again from its guides, the touched-instance
  list and the clock tree comparison under runs/revb, and its sign-off;
- the hand-off views of both revisions (`make views`, each view checked;
  the checks' lines in runs/excerpts/views.txt), and timing and IR
  excerpts with IR maps under runs/excerpts/base and runs/excerpts/revb.

Open (the first four are rows of signoff/pending with their figures and
causes, listed misses of the project's own; no sign-off check is open):

- the throughput requirement holds only where every fill ends before its
  strip is due: with the windows resident or filled ahead (the workload
  run, 168 cycles a macroblock) and, in raster order, where the two lists
  change windows at least two macroblocks apart. In raster order along
  one macroblock row, with a new window on each list every seven
  macroblocks, the block takes 196.43 cycles a macroblock over
  macroblocks 4 to 59 when both lists change windows at the same
  macroblocks, 367 at each of them (case raster_pair,
  runs/excerpts/raster_pair.txt), and 180.55 when they do so at 3 of the
  56 macroblocks and one macroblock apart at the others, where the
  later list's macroblock takes 223 (case raster,
  runs/excerpts/raster.txt). One fill runs at a time and a half fill
  takes 392 cycles, so where both lists miss at one macroblock the
  second fill ends 177 cycles after its strip is due
  (raster-throughput);
- register clock skew is 52.7 ps at SS on the base (52.0 ps on
  revision B, whose tree is frozen), short of the aim of 50 ps
  (skew-aim);
- two mutant survivors stay listed misses: 25 (m_rd_ref hold input,
  which changes pixel outputs only while pix_valid is low) is not
  equivalent at the ports and no test can observe it within the
  interface; 111 (main_go in pro_finish) has neither a test nor a
  decided proof (`make mutant-proofs-open` fails until one is found): it
  differs only where a strip's last record set is not loaded by its last
  row, which a steady picture size should not allow (argued, not proved)
  (runs/runs.rst, section 2.38; mutant-25, mutant-111);
- a new router session on a routed database of this design keeps about
  560 M1 and M2 spacing markers in wires that it did not change; the
  cause in the router is not found, so the base's ECO stage mends slew
  and hold by threshold flavour without routing and revision B routes
  every net again from its guides (runs/runs.rst, sections 2.21 and
  2.25; router-reread);
- no spare flip-flop is made (plan, section 8.6): a change that needs new
  state cannot be made by metal only.

RTL changes since the freeze at 87a050c each have a reason from a
report, a review finding or a failing test, written in the commit
message: the change requests CR1 and CR2 and the three mends above
(commits b9f6745 and 3872eee). Revision B changed no RTL.

## Tools

The project needs `signoff` (the sign-off command; only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts with the asap7
platform, Yosys with read_slang and its ABC (yosys-abc, for the mutant
proofs), Verilator 5, Icarus Verilog, KLayout, Python 3, patch and
rumur (Debian package, for `make model`).

## Use

| command | what it does |
|---|---|
| `make test` | reference model tests and the bench through `signoff --only lock,design,bench` |
| `make model` | the Murphi models (outside CI) |
| `make place` | synthesis to the placed database (build/luma_mc/place) |
| `make check-floorplan` | floorplan, pin, macro, layer, scan and spare checks on the placed database |
| `make early` | the early sign-off check on the placed database |
| `make scan-flush`, `make xprop` | scan flush and four-state reset simulations |
| `make final` | clock tree, routing, the ECO stage, fill and GDS (build/luma_mc/eco) |
| `make project-checks` | the project's own checks on the final database (build/luma_mc/eco/report/checks) |
| `make resid-trial` | revision B's residual pins on the base at global route (build/luma_mc/trial) |
| `make mutant-proofs` | port-equivalence proofs of the surviving mutants that are equal (`make mutant-proofs-open` for the undecided one) |
| `make mend-negative` | the bench runs that cover the three RTL mends, each on a copy of rtl/ without its mend (tests/negative); each must fail with its own line (outside CI) |
| `make fault-negative` | the bench runs that catch the faults of tests/faults, each on a copy of rtl/ with its fault; each must fail with its own line (run by CI) |
| `make signoff` | both revisions: every base stage to GDS, the base's sign-off run and `make project-checks`; revision B's stage, its sign-off run and `make revb-checks` (`RECORD=--record` renews runs/signoff.csv for each; `RECORD=--release` applies the release bars) |
| `make signoff_base` | the base's part of `make signoff` |
| `make revb` | revision B, the ECO stage on the base's final database (build/luma_mc/revb), with its touched list, clock tree comparison and port slack under runs/revb; `make revb_signoff` signs it off (signoff/luma_mc_revb.toml) |
| `make revb-checks` | the project's own checks on revision B's final database (build/luma_mc/revb/report/checks) |
| `make size-race` | the bench run size_race alone (PIC_SIZE written while STATUS.idle is 1, commands 0 to 19 cycles after the write starts), built in Verilator; `SIZE_RACE_ARGS` adds plusargs |
| `make raster-rate` | the bench run raster (case raster: sixty bi-predicted 16x16 macroblocks in raster order along one macroblock row of a 3840 x 2160 picture, each list needing a new window about every seven macroblocks, with the workload run's partners), built in Verilator outside the sign-off bench list and CI; it checks every beat and the model's fills and prints, on lines starting with `raster:` in build/raster_rate/raster.log, the cycles a macroblock over macroblocks 4 to 59, the worst macroblock, the average over the macroblocks at which both lists change windows, and the timing of each fill; it passes on its checks whatever the figures (`RASTER_ARGS=+fetch_out_of_order` answers the requests in random tag order; `RASTER_TEST=raster_pair` runs case raster_pair, in which both lists change windows at the same macroblocks, into build/raster_rate/raster_pair.log) |
| `make views`, `make handoff` | hand-off views of both revisions in build/luma_mc/views/base and revb: GDS, LEF with the M9 supply pins, Liberty at SS, TT and FF (each corner in a session of its own, from constraints without input drivers), Verilog netlist, SPEF for each corner, SDC for each mode, each checked against its database; `handoff` adds revision B's touched list and clock tree comparison under runs/revb |
| `make views-summary` | the last line of each view's check, with the database's checksum, in runs/excerpts/views.txt |
| `make excerpts` | short timing and IR excerpts of each sign-off run, with an IR map per supply, under runs/excerpts/base and revb (EXCERPT_SIGNOFF_base and EXCERPT_SIGNOFF_revb name the run folders) |
| `make ci` | what CI runs (.ci/run) |

build/ is a link to a folder under /var/cache; each stage keeps a
content stamp of its inputs, so it is rebuilt only when their content
changes. Results repeat at a fixed thread count, so each layout stage
names its own: the stages from the floorplan to detailed routing run at
12 threads (detailed routing takes about 27 GB), the ECO stage at 8,
revision B's stage at 12, and the stage reports and hand-off views at 4.
