..
   ============================================================================
   integration.rst : luma_mc integration notes for the chip top
   ============================================================================

==========================
luma_mc integration notes
==========================

luma_mc is delivered in two revisions. The base revision is the routed
block. Revision B is an ECO on the routed base for the next top floorplan,
which moves the memory fabric's retiming stage farther away and places the
inverse transform above the parser (Requirements, Revision B). Both have
the same ports, outline, supply pins, clock tree, memory placement and
function. Ports, formats and registers are specified in the interface
document ("luma_mc interface"), and the function, floorplan and clocking
in the plan.

Each figure names its run. The base's are from run r36 and revision B's
from run r37, the revision B stage on r36's final database, both made
by one make signoff at commit 608925d from an empty build folder
(runs/runs.rst, section 2.44). The sign-off command signs off both (SIGNOFF PASS).

1. Revisions
============

The top uses the base revision with its present floorplan, and revision B
once the fabric team approves the new floorplan (Requirements, Revision
B). Every view comes from the chosen revision's folder (section 10), and
the views of the two revisions must not be mixed. The following table
lists what differs between the revisions.

===================  ==========================  ==================================
item                 base                        revision B
===================  ==========================  ==================================
fetch_rsp_* budget   337 ps                      438 ps (inputs and fetch_rsp_ready)
pix_* budget         337 ps                      421 ps
residual pins (38)   south end of the west edge  north end of the west edge
                     (section 2.2)               (section 2.3)
cells                as routed                   a BUFx12f at each of the 37 moved
                                                 residual input pins and one repair
                                                 buffer; 27 registers given a
                                                 slower threshold flavour for hold
                                                 (r37); no cell moved
===================  ==========================  ==================================

Everything else is frozen. No clock buffer or gate is added, moved or
resized, every clock net keeps its driver and sinks, the 16 memories keep
their places and orientations, no cell of the base moves, and no register
changes its drive strength. A register may take a slower threshold
flavour of the same footprint for hold, in place and with its wires. The
netlist stays equivalent to the RTL, so the latency of 14 cycles holds
(interface, section 5). All other budgets stay, the residual's 295 ps
included. At most 4% of the base's cells may be added, resized or
moved. r37 added 38 and gave 27 another flavour, 65 of 68,863 (0.094%),
and its list of touched instances with their masters and places is
runs/revb/touched_instances.txt.

1.1 Function and ID
-------------------

Both revisions read ID 0x4C4D0103 and have the register port of the
interface document (section 6.2): a PIC_SIZE write takes effect only in
a clk cycle in which STATUS.idle is 1, and its acknowledge waits for
that cycle; a STATUS write with bit 0 set also clears ERR_COUNT.
Release 1.1's layouts read 0x4C4D0100 (base, revision B) or 0x4C4D0101
(eco1, revb_eco1); they lack these rules and two mends of the present
sources (runs/runs.rst, section 2.42), and are not to be mixed with the
present views.

2. Pins
=======

2.1 Placement rule
------------------

flow/floorplan.tcl places the pins by interface, in groups in the order of
the interface document's port table, and derives every position from the
die and core. Pins on the west and east edges are on M4, those on the
north and south edges on M5. Each pin shape is 0.024 um wide and reaches
0.2 um into the die. Pins of a group stand 0.288 um apart (six tracks),
and groups on one edge are 2.88 um apart. Groups run north to south on the
west and east edges and west to east on the north and south edges. The pin
placer then puts each pin on the nearest track of its layer, at most
0.024 um from the script's position.

Within a group the named pins come in the listed order (cmd_valid,
cmd_ready, then cmd_data), and each bus runs from bit 0 upwards: from the
north on the west and east edges, from the west on the north and south
edges (cmd_data[0] at y 104.17 um, cmd_data[63] at y 86.03 um on r36).
The floorplan check's pin_order rule holds every bus to that order. Run
r10 and earlier placed the bits in the order of the tool's port handles,
which did not follow the index.

2.2 Pin map
-----------

The following table gives each group with the script's positions on the
die (265.68 x 132.84 um), whose height is H and width W; the pins of
run r36 stand within 0.03 um of them.

=========  =========  ====  =====================  =======================  ==================
edge       group      pins  order                  rule                     position (um)
=========  =========  ====  =====================  =======================  ==================
west, M4   cmd        66    valid, ready, data     the three groups         y 104.72 to 86.00
west, M4   fetch_req  46    valid, ready, data     together centred on      y 82.84 to 69.88
west, M4   fetch_rsp  134   valid, ready, data,    H/2                      y 66.71 to 28.40
                            tag
west, M4   resid      38    valid, ready, data     top pin 38 pitches       y 12.02 to 1.37
                                                   above the core's south
                                                   edge (y 1.08)
east, M4   pix        49    valid, data, pos       centred on H/2           y 73.48 to 59.65
north, M5  cfg        75    req, we, addr, wdata,  centred over the         x 192.46 to 213.77
                            rdata, ack             datapath (x 155.92 to
                                                   250.60)
south, M5  clocks,    23    scan_in, rst_n,        clk at W/2               x 129.38 to 135.72
           resets,          cfg_rst_n, cfg_clk,
           scan             clk, scan_en,
                            scan_out
=========  =========  ====  =====================  =======================  ==================

On the south edge, scan_in takes x 129.38 to 131.69, rst_n 131.98,
cfg_rst_n 132.26, cfg_clk 132.55, clk 132.84, scan_en 133.13 and scan_out
133.42 to 135.72. The outline is fixed since RTL freeze (the
specification's outline goal), so these positions hold for both
revisions but the residual group's.

2.3 Revision B residual pins
----------------------------

The revision B stage (flow/revb.tcl) moves the 38 residual pins by one
offset and keeps their layer (M4), order and pitch. After the move the
northmost pin stands as far below the die's north edge as the southmost
pin stood above its south edge, with the offset rounded down to the M4
track pitch (0.048 um). The stage stops if another west pin lies in the
new span. On r37 the offset is 119.472 um, which puts the pins at
y 131.48 (resid_valid) to 120.82 um, 16 um north of cmd_valid. Each
moved input drives a BUFx12f placed at x 2.1 um beside its pin, which
drives the base's port buffer about 120 um to the south; resid_ready is
driven by its base buffer through the same distance.

3. Clocks
=========

The clocks of the constraints are listed in the following table. Each is
named after its pin, clk and cfg_clk are asynchronous, and scan_en sets
the mode (0 in func, 1 in shift).

=========  ==================  ===============  =======================
clock      func period         shift period     uncertainty setup, hold
=========  ==================  ===============  =======================
clk        842 ps (1.188 GHz)  10 ns (100 MHz)  25 ps, 8 ps
cfg_clk    10 ns (100 MHz)     10 ns (100 MHz)  25 ps, 8 ps
=========  ==================  ===============  =======================

Timing is signed off at SS (0.63 V, 100 C) for setup and hold and at FF
(0.77 V, 0 C) for hold, with 5% early and late derates on cells and nets.

Both clocks enter at the south edge, where a BUFx12 at each clock pin
drives its tree of BUFx8 and BUFx12. The 20 memory clock pins hang on an
early branch, designed to arrive at least 45 ps before the register mean
at FF (plan, sections 7.1 and 8.3). cfg_clk drives only the register port's
handshake registers at the north edge.

The following table gives the insertion delay of run r36 from each clock
pin, midway between early and late arrival, with the constraints' BUFx2
driver on the pin, on the final database with the flow's extraction
(scripts/clock_report.tcl; runs/excerpts/r36_clock_report.txt).

=======  =========  ======  =====  ========  =========  ========  =========
clock    sinks      corner  count  min (ps)  mean (ps)  max (ps)  skew (ps)
=======  =========  ======  =====  ========  =========  ========  =========
clk      registers  SS      12077  282.5     307.3      335.2     52.7
clk      registers  FF      12077  171.4     187.0      203.7     32.3
clk      memories   SS      20     193.2     212.4      231.2     37.9
clk      memories   FF      20     121.4     131.1      136.6     15.3
cfg_clk  registers  SS      83     152.9     156.1      157.7     4.8
cfg_clk  registers  FF      83     96.2      99.6       101.2     5.0
=======  =========  ======  =====  ========  =========  ========  =========

Revision B keeps the tree cell for cell, and its wires were routed
again from the same guides: on r37 the register mean is 307.5 ps at SS
and 187.1 ps at FF (skew 52.0 and 37.7 ps), the memory mean 212.6 and
131.3 ps, and the cfg_clk mean 156.1 and 99.6 ps, and no sink moved by
more than 6.1 ps (runs/revb/clock_tree_compare.txt, written with the
flow's extraction of each database). The TT corner is not timed, so its
insertion delay is not measured.
Because the port budgets count from the register mean (section 4), the
top balances its partner registers against that mean (r36: 307.3 ps at SS
and 187.0 ps at FF after the clk pin) and not against the pin. The Liberty
views give these delays as the clock tree paths of clk and cfg_clk.

4. Port budgets
===============

4.1 Reference
-------------

constraints/common.sdc sets each budget as an input or output delay
against the register clock pin nearest the register mean of the port's
clock at both corners (-reference_pin, from the sign-off command's
procedure at_mean_arrival). A budget therefore counts from the mean clock
arrival at the registers, not from the clock pin, and from the ideal edge
before the tree is built. An input budget is the latest time after that
arrival at which the data stands at the pin. An output budget is the time
left outside the pin before the next edge, so the output is valid at the
pin by the period less the budget and the setup uncertainty. Every minimum
delay is 0 ps.

4.2 Functional ports
--------------------

The budgets of both revisions are listed in the following table
(Requirements, Targets and Revision B). Each ready carries its channel's
figure and runs the other way (in for fetch_req_ready, out for the rest).

==================================================  =======  ==========  =======
ports                                               base     revision B  clock
==================================================  =======  ==========  =======
cmd_valid, cmd_data (in), cmd_ready                 295 ps   295 ps      clk
fetch_req_valid, fetch_req_data (out),              379 ps   379 ps      clk
fetch_req_ready
fetch_rsp_valid, fetch_rsp_data, fetch_rsp_tag      337 ps   438 ps      clk
(in), fetch_rsp_ready
resid_valid, resid_data (in), resid_ready           295 ps   295 ps      clk
pix_valid, pix_data, pix_pos (out)                  337 ps   421 ps      clk
cfg_req, cfg_we, cfg_addr, cfg_wdata (in)           5 ns     5 ns        cfg_clk
cfg_rdata, cfg_ack (out)                            5 ns     5 ns        cfg_clk
==================================================  =======  ==========  =======

The base (run r36) meets the base budgets: its sign-off timing check
passed in both modes at SS and FF (setup +8.5 ps, hold +9.9 ps). Every
input pin goes straight into a port register (since r11; in r10 the
residual inputs had +12.8 ps at SS through the skid buffer's select
logic). Timed with revision B's budgets, r36's routed database keeps
+131.7 ps on the fetch response inputs and +101.3 ps on the pixel
outputs at SS (flow's timing, runs/revb/port_slack.txt). Revision B's
own layout (r37) keeps +131.9 ps on the fetch response inputs, +97.5 ps
on the pixel outputs and +170.6 ps on the residual inputs at SS against
its budgets, with hold at FF of +12.4, +27.9 and +55.5 ps (same file);
its sign-off timing check passed in all three modes at SS and FF (setup
+8.9 ps, hold +9.5 ps), and the sdc check held the fetch response and
pixel budgets at 438 and 421 ps.

Hold inside the block has +4.3 ps at FF on the base and +5.3 ps on
revision B.
That is the block's own sign-off with its own extraction; a top that
times the block flat, with its own parasitics and clock arrival at the
clk pin, should check the block's internal hold paths there, since that
margin leaves little for a difference between the two runs.

4.3 Other constraints
---------------------

* The scan ports have half the shift period (5 ns) in shift mode, against
  clk for chains 0 to 7 and cfg_clk for chain 8. Outside its mode a port
  is bounded at 5 ns from or to the pin, without a hold check.
* rst_n is bounded at one clk period (842 ps in func, 10 ns in shift) from
  the pin to its synchronizer and gates (section 5), cfg_rst_n at 10 ns.
  Neither has a hold check, since release is synchronized.
* Paths between clk and cfg_clk are bounded at one clk period, without a
  hold check. The top treats the two clocks as asynchronous.
* Sign-off drives every input with BUFx2_ASAP7_75t_R and loads every
  output with 4 fF. The Liberty views leave that driver out, so the top's
  own drivers and loads apply.

5. Resets
=========

rst_n resets the clk domain and cfg_rst_n the cfg_clk domain. Both are
active low, asserted asynchronously and released through a two-flop
synchronizer of their own domain (lmc_rst_sync, flip-flops with an
asynchronous clear, off the scan chains). The domain's other flip-flops
that have a reset take it synchronously from the synchronizer, so each
reset must be held low across at least one rising edge of its domain's
clock, with the clock running (interface, section 7), and the clock must
run across the release. cmd_ready, fetch_rsp_ready,
resid_ready, fetch_req_valid and pix_valid pass one AND gate with the raw
rst_n, and cfg_ack one with the raw cfg_rst_n, so the top sees a
combinational path from each reset pin to them. With such a reset, the
rst_n outputs are low from the falling edge of rst_n until two clk edges
after it rises (interface, section 7.1), and cfg_ack is low from the
falling edge of cfg_rst_n (interface, section 7.2). In shift mode scan_en bypasses both
synchronizers.

A reset of one domain leaves the other running. The command source, the
fetch fabric and the residual source are in the clk domain and must be
reset with rst_n. After rst_n the block has no outstanding fetch request
and no residual beat, so a partner that keeps a beat or a response from
before the reset puts the streams out of step. The register port master
runs on cfg_clk and may be reset alone. It then checks a write that was
cut by the reset by reading it back (interface, section 7.2).

6. Partners
===========

The residual port carries one macroblock's samples in east-port order,
partition by partition and strip by strip (interface, section 4), and
exactly 64 beats for every macroblock. An inverse transform that emits 4x4
blocks in coding order needs its own reorder buffer of one macroblock
ahead of this port. The bus has no start-of-macroblock marker, so its
alignment rests on the 64-beat rule and on the reset rule of section 5.
The block can stop taking commands until the residual of the macroblock
it is issuing arrives (16 bi-predicted 4x4 partitions fill its queues
after 28 of their 33 commands), so the residual source must not wait for
the command port.

The fetch fabric answers every request, also one that reaches past the
picture's edges, keeps the beats of one tag in order, and may interleave
tags. A half fill is 80 requests (64 pixel lines of 4 beats and 16 record
rows of 6 beats, 352 beats). The block keeps at most 16 requests in
flight, which sustains one beat a cycle at a fetch latency of 40 cycles
when the responses come in request order; a half fill then takes 392
cycles. In another order, record-row beats that come back to back fill
the 16-record queue (plan, section 3.4), which holds fetch_rsp_ready low:
with the responses in random tag order at latency 40, the raster run's
18 fills took 392 to 406 cycles (``make raster-rate
RASTER_ARGS=+fetch_out_of_order``, runs/runs.rst, section 2.42).

The pixel port has no ready. The deblocker takes a beat in every cycle in
which pix_valid is high, 14 cycles after the tile-memory read of the last
stored row that the beat needs (interface, section 5).

A PIC_SIZE write waits for STATUS.idle and its acknowledge with it
(interface, section 6.2), so commands may be sent while it is in flight.
A new-picture command must come between the last partition at the old
size and the first at the new one.

7. Scan
=======

The block has nine chains, from scan_in[k] to scan_out[k]. Chains 0 to 7
shift on clk and chain 8 on cfg_clk. scan_en is the shift enable of every
scan flip-flop and the test enable of every clock gate, and it bypasses
both reset synchronizers. The block has no test_mode pin, so scan_en is
its only test control, and capture runs with scan_en low at the functional
clocks. In shift both clocks run at 10 ns. The flush simulation (make
scan-flush) runs them in phase, changes scan_in and samples scan_out at
the falling edge, and holds both resets inactive. Every flip-flop but the four reset synchronizer stages is a scan flip-flop
(SDFH), whose only output is QN, so each inverts and a chain of odd length
returns the complement of its input. A synchronizer's first stage is
always followed by its second on a chain.

flow/scan_stitch.tcl cuts the clk flip-flops, sorted by x, into 8 vertical
bands of equal flip-flop count, west to east. A synchronizer pair counts
as one unit, so a band may take one more. Within a band the chain takes
one clock gate's group after the other, each in a serpentine over six
columns. Chain 8 holds every scan flip-flop on cfg_clk. The lengths of
run r36 are 1,510 on chains 0, 2 and 5, 1,509 on chains 1, 3, 4, 6 and
7, and 81 on chain 8, and the scan flush simulation of its final
netlist shifts them in 1,591 cycles; the 4 reset synchronizer
flip-flops stay off the chains. Revision B keeps every chain as it is;
the flush simulation of r37's final netlist passes the same way. The RTL ties
scan_out low, and the chains exist only in the netlist that the flow
writes.

8. Supplies and IR drop
=======================

The block's supply pins are its M9 straps, VDD and VSS, which run north to
south over the core. They are 1.6 um wide, with VSS 1.6 um beyond each
VDD, in pairs at a 21.6 um pitch centred on the core (plan, section 8.2),
12 pairs on the die. M8 carries power only, and signals use M2 to
M7. The top connects its grid to these straps and routes nothing across
the block, since the LEF view blocks every layer that holds a shape.

The static IR drop may be at most 3% per rail (Requirements, Targets), and
the drops of the levels add. Run r36's sign-off measured the block alone,
with ideal supplies at its 12 M9 pin shapes per rail, at the bench
workload's power at TT (125.9 mW). The following table gives the block's
share and what remains for the chip's grid.

====  ====================================  ========================
rail  block drop, r36                       left for the chip's grid
====  ====================================  ========================
VDD   2.38% (16.7 mV at u_comb.u_resid_0)   0.62%
VSS   2.36% (16.5 mV at u_comb.u_resid_1)   0.64%
====  ====================================  ========================

These figures are estimates, because the memories' power is the figure of
the Requirements (2.0, 1.2, 1.5 and 1.0 mW by memory kind) and the
activity comes from a simulation without cell delays. Revision B's
sign-off (r37) measured the same drops, 2.38% on VDD and 2.36% on VSS,
at 125.9 mW; its IR maps are in runs/excerpts/revb.

9. Memory timing models
=======================

The 16 memories (fakeram_256x64, fakeram7_256x34, fakeregfile_64x64 and
fakeregfile_32x46) have a typical-only timing view, which the flow and
sign-off use at every corner. The constraints derate their cell delays by
10% (0.90 early, 1.10 late), and their 50 ps setup and hold apply at every
corner. Every figure that rests on these models is an estimate, that is
the slack of paths that touch a memory, the memory clock offsets and input
hold (r36 at FF: 50.4 to 65.6 ps ahead of the register mean, write data
holding by 26.0 ps), and the power and IR drop of
section 8. No port path passes through a memory, since every memory input
comes from a register and every output goes to a capture register (plan,
sections 5.2 and 6). DRC and LVS take the memories as their LEF pins,
because the kit has no layout for them.

10. Hand-off views
==================

``make views`` builds the views of both revisions (``make views_base``
or ``views_revb`` one of them), and ``make handoff`` adds revision B's
touched-instance list and clock tree comparison, as flow/handoff.mk
defines them, from build/luma_mc/eco/6_final.odb (base) and
build/luma_mc/revb/6_final.odb (revision B). They are written to
build/luma_mc/views/<name>/, with checks and logs in check/ and log/
below it. scripts/handoff_views.py checks each view against the
database's ports and nets, and a view that fails its check is deleted.
The views are built, not committed; those of r36 and r37 passed their
checks, and ``make views-summary`` keeps the last line of each check,
with each database's checksum, in runs/excerpts/views.txt. ``make
excerpts`` writes short timing and IR excerpts of each sign-off run,
with an IR drop map per supply, to runs/excerpts/base and revb. The
following table lists the files of each folder.

========================  ==================================================
file                      content
========================  ==================================================
luma_mc.gds               the revision's final GDS, with the kit's standard
                          cells merged and the memories as empty cells of
                          their macro names
luma_mc.lef               abstract with the outline, the signal pins on M4
                          and M5, VDD and VSS as M9 pins, and every layer
                          that holds a shape blocked over the outline
luma_mc.v                 final netlist with scan chains, clock tree and
                          repair cells, without fill and tap cells
luma_mc_SS.spef, _TT,     parasitics of one extraction, with a header that
_FF                       says so, since the platform has one extraction
                          rules file
luma_mc_SS.lib, _TT,      timing model of one corner, each written in its
_FF                       own session with that corner's libraries alone,
                          from the revision's func constraints without
                          set_driving_cell, read after the tree, with VDD
                          and VSS as pg_pin and clock tree paths for both
                          clocks
luma_mc_func.sdc,         constraints of each mode, written after the tree,
luma_mc_shift.sdc         so that every budget names its reference register
========================  ==================================================

Revision B adds the list of instances that its ECO touched and the
comparison of its clock tree with the base's, which its stage writes to
runs/revb/.
