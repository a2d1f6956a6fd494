..
   ============================================================================
   integration.rst : luma_mc integration notes for the chip top
   ============================================================================

==========================
luma_mc integration notes
==========================

1. Partners and resets
======================

The command source, the fetch fabric and the residual source are in
the clk domain and must be reset with rst_n. After rst_n the block has
no outstanding fetch request and no residual beat, so a partner that
keeps a beat or a response from before the reset puts the streams out
of step. The register port master runs on cfg_clk and may be reset
alone; it then checks a write that was cut by the reset by reading it
back (interface, section 7.2).

2. Residual source
==================

The residual port carries one macroblock's samples in east-port order,
partition by partition and strip by strip (interface, section 4), and
exactly 64 beats for every macroblock. An inverse transform that emits
4x4 blocks in coding order needs its own reorder buffer of one
macroblock ahead of this port. The bus has no start-of-macroblock
marker: alignment rests on the 64-beat rule and on the reset rule of
section 1.

3. Fetch fabric
===============

The fabric answers every request, also where it reaches past the
picture's edges, keeps the beats of one tag in order, and may
interleave tags. A half fill is 80 requests (64 pixel lines of 4 beats
and 16 record rows of 6 beats, 352 beats). The block keeps at most 16
requests in flight; at a latency of 40 cycles this sustains one beat a
cycle.

4. Pins and timing
==================

The pins are grouped by interface: cmd, fetch_req, fetch_rsp and, at
the south end, resid on the west edge (M4); pix on the east edge (M4);
cfg on the north edge (M5); clocks, resets and scan on the south edge
(M5). Port budgets are given in the plan, section 9, and count from the
mean clock arrival at the port registers. Every port is a register at
the pin, except the readies, the outgoing valids and cfg_ack, which pass
one AND gate with their domain's reset pin.

Revision B raises the fetch response input delay to 438 ps and the
pixel output delay to 421 ps, and moves the 38 residual pins to the
north end of the west edge. The port registers stay in place.

5. Power
========

The block's supply pins are its M9 straps (VDD and VSS). The chip's
grid must connect to them from above; the static drop budget of the
block is 3% per rail, shared with the levels above it.
