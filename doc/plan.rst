..
   ============================================================================
   plan.rst : luma_mc specification, floorplan and clocking
   ============================================================================

==========================================================
luma_mc: luma motion compensation and reconstruction block
==========================================================

1. Design
=========

luma_mc forms the luma prediction of inter macroblocks for a 4K H.264
decoder and adds the decoded residual. Reference pictures are held in
system memory at half horizontal resolution: even columns are stored,
odd columns are dropped, and a 34-bit side record for each 8x4 block
carries a 2-bit residual code for every dropped pixel and a 2-bit scale.
The block fetches windows of these pictures into a tile cache, restores
the dropped pixels, interpolates with the H.264 six-tap and bilinear
filters, applies weighted prediction and the residual, and sends four
reconstructed pixels a cycle to the deblocker at a fixed latency.

The block runs on ``clk`` at 1.188 GHz (842 ps). Its register port runs
on ``cfg_clk`` at 100 MHz, asynchronous to ``clk``. The ports, the
command format and the register map are given in the interface
document ("luma_mc interface"); this document gives the function, the
schedule, the pipeline, the memories and the physical plan.

1.1 Units
---------

The units are listed in the following table, in the order in which
data passes through them.

=============  ==============================================================
module         function
=============  ==============================================================
lmc_seq        command queue, window check and half reservation, strip
               issue, read addresses, residual FIFO accounting
lmc_fill       fetch requests, tag table, writes into the idle half
lmc_tcache     8 tile and 4 side-record memories, capture registers
lmc_align      (reference, half) select, bank swap, stored-pixel shift,
               record sets and code selection
lmc_upsamp     two-row history, restoration of the dropped pixels,
               column clamp
lmc_interp     horizontal six-tap, five-row delay lines, vertical and
               centre six-tap, quarter-sample average
lmc_comb       weight multiply, first-reference buffer, bi-prediction,
               offsets, residual FIFO and residual add, east register
lmc_regs       four-phase register port, register file
lmc_mem_*      one wrapper for each memory kind
lmc_icg        clock gate wrapper
lmc_sync       two-flop synchronizer wrapper
lmc_rst_sync   reset synchronizer wrapper
=============  ==============================================================

2. Data formats
===============

2.1 Reference picture
---------------------

A picture of W x H full-resolution luma samples (W even) is stored as
W/2 stored columns: stored column i holds full-resolution column 2i.
The odd column 2i+1 is dropped. W and H are set in the PIC_SIZE
register.

A side record covers the 8x4 full-resolution block whose top-left
sample is (8c, 4r). Its 34 bits are:

===========  ===============================================================
bits         content
===========  ===============================================================
[33:32]      scale s (0 to 3)
[2n+1:2n]    code of the dropped pixel (8c + 2m + 1, 4r + q), n = 4q + m,
             m = 0..3, q = 0..3
===========  ===============================================================

The residual of a dropped pixel with code c is r = (2c - 3) * 2^s, so
the codes 0 to 3 give -3, -1, +1 and +3 times 1, 2, 4 or 8.

2.2 Upsampler
-------------

A dropped pixel X at (2i+1, y) is restored from three candidate pairs of
stored pixels:

=============  ===================================
direction      pair
=============  ===================================
horizontal     (2i, y) and (2i+2, y)
diagonal       (2i, y-1) and (2i+2, y+1)
antidiagonal   (2i+2, y-1) and (2i, y+1)
=============  ===================================

The pair (a, b) with the smallest absolute difference abs(a - b) is chosen. On equal
differences the horizontal pair wins over the diagonal, and the
diagonal over the antidiagonal. The restored value is

    X = clip255(((a + b + 1) >> 1) + r)

with r from the pixel's side record and clip255 limiting to 0..255.

Edge rules, applied in this order:

* In picture rows 0 and H-1 only the horizontal pair is used. Rows
  above and below the picture are copies of rows 0 and H-1, and this
  rule makes a restored row built from repeated stored rows equal to
  the restored edge row.
* The last column W-1 is a dropped pixel whose right neighbour lies
  outside the picture. It is restored as X = clip255(L + r), with L the
  stored pixel (W-2, y).

Stored pixels need no work.

2.3 Reference coordinates and clamping
--------------------------------------

A partition with its top-left sample at (px, py) in the current
picture and motion vector (mvx, mvy) in quarter samples refers to the
integer position (ix, iy) = (px + (mvx >> 2), py + (mvy >> 2)) with the
fractional phase (xf, yf) = (mvx & 3, mvy & 3). Shifts are arithmetic.

Reference samples outside the picture take the value of the nearest
edge sample, as H.264 defines. The clamp acts on full-resolution
coordinates after the upsampler: a column c is read as
min(max(c, 0), W-1) and a row as min(max(y, 0), H-1). Because the
column clamp follows the upsampler, column W-1 beyond the right edge
repeats the restored dropped pixel with its own residual. Because of
the row rule in 2.2, a clamped row address may be used for the stored
rows.

2.4 Interpolation
-----------------

Interpolation follows ITU-T H.264, clause 8.4.2.2.1 (luma sample
interpolation process), on the restored full-resolution reference.
With G the integer sample at (x, y):

* b1 = E - 5F + 20G + 20H - 5I + J over the row (columns x-2 .. x+3),
  b = clip255((b1 + 16) >> 5); h1 and h likewise over the column
  (rows y-2 .. y+3).
* j1 = the same six-tap over the intermediates b1 of rows y-2 .. y+3,
  j = clip255((j1 + 512) >> 10).
* s = b at row y+1, m = h at column x+1, H = G at (x+1, y),
  M = G at (x, y+1).

The output sample for each phase (xf, yf) is given in the following
table; each average is (u + v + 1) >> 1.

=====  ================  ================  ================  ================
yf     xf = 0            xf = 1            xf = 2            xf = 3
=====  ================  ================  ================  ================
0      G                 avg(G, b)         b                 avg(H, b)
1      avg(G, h)         avg(b, h)         avg(b, j)         avg(b, m)
2      h                 avg(h, j)         j                 avg(j, m)
3      avg(M, h)         avg(h, s)         avg(j, s)         avg(m, s)
=====  ================  ================  ================  ================

2.5 Weighted prediction
-----------------------

Weighted prediction follows ITU-T H.264, clause 8.4.2.3 (weighted sample
prediction process). Every partition command carries its weight w
(-128 to 128), offset o (-128 to 127) and log2 denominator L (0 to 7).
Default prediction is the case w = 1, o = 0, L = 0, and implicit
prediction is the case that the command gives the implicit weights,
o = 0 and L = 5.

* Single prediction, sample p:
  P = clip255(((p * w + 2^(L-1)) >> L) + o) for L >= 1,
  P = clip255(p * w + o) for L = 0.
* Bi-prediction, first-list sample p0 and second-list sample p1:
  P = clip255(((p0 * w0 + p1 * w1 + 2^L) >> (L + 1)) + ((o0 + o1 + 1) >> 1)).
  The pair uses the L of its second command; the L of the first
  command is not used.

The reconstructed sample is clip255(P + e), with e the 9-bit signed
residual sample.

The first pass of a pair stores p0 * w0 as a 16-bit signed product
(abs(p0 * w0) <= 255 * 128 = 32,640). The second pass reads it back.

3. Commands, windows and the tile cache
=======================================

3.1 Command processing
----------------------

Commands arrive in decoding order: a macroblock header, then one
partition command per partition and list. A new-picture command
invalidates every tile. The command format and the error rules are in
the interface document. A first of pair is held and checked with its
second, just before it; a pair dropped for an error reserves and
fetches nothing. A PIC_SIZE write takes effect only in a clk cycle in
which STATUS.idle is 1 (interface, section 6.2), so every command uses
one picture size from its check step to its last strip.

Each list has its own tile cache (reference slot = list): a picture
that both lists use is loaded into both. Each cache has two halves,
p and q. A half holds one window of 128 x 64 full-resolution samples:
64 rows of 64 stored pixels, and the 16 x 16 side records that cover
them.

lmc_seq processes commands in two steps:

1. The check step decodes a command, flags errors, computes the window
   that the partition needs, compares it with the tags of its list's
   two halves, and reserves the half that it will read. On a miss it
   starts a fill into a free half of that list. Annotated commands go
   into the issue queue (8 entries).
2. The issue step takes annotated commands in order and issues their
   strips, at most one stored row a cycle (section 4.2).

3.2 Windows and hits
--------------------

For a partition of width Wp and height Hp at integer position (ix, iy)
the check step computes, with clamp() to the picture:

=======  ============================================================
value    definition
=======  ============================================================
xlo      2 * floor(clamp(ix - 2) / 2)
xhi      2 * floor(clamp(ix + Wp - 6) / 2) + 11
ylo      clamp(iy - 3)
yhi      clamp(iy + Hp + 3)
=======  ============================================================

A half hits when its tag is valid, names the same picture store, and
x0 <= xlo, xhi <= x0 + 127, y0 <= ylo, yhi <= y0 + 63, where (x0, y0) is
the half's window origin. On a miss the new origin is x0 = xlo rounded
down to a multiple of 16 and y0 = ylo rounded down to a multiple of 4.
Every partition then fits: xhi - xlo <= 24 and yhi - ylo <= 22.

3.3 Half states and reservations
--------------------------------

Each half has a tag (valid, picture, x0, y0), a state (READY or
FILLING) and a reservation count: the number of checked partition
commands that will read it and whose last stored row has not been read.
The rules are:

* The check step reserves the half (count + 1) when it annotates a
  command with it. The issue step releases it (count - 1) in the cycle
  in which the command's last stored row is read.
* A fill may start only into a half whose count is 0, which is not
  FILLING and whose last read was at least three cycles ago. The check step then sets the tag, sets FILLING and reserves
  the half for the command that missed. When both halves of the list
  are free, the one reserved less recently by the check step is
  filled. When both halves hit, the command reserves p if p is READY,
  else q.
* A strip may start only from a READY half. Its start conditions are
  checked when its prologue is read (section 4.2), and the reservation
  keeps the half from being filled until its command is done.
* Only one fill runs at a time. A miss that finds no free half, or
  finds the fill engine busy, stalls the check step; hits behind it
  wait too, since commands stay in order.
* A new-picture command clears the valid bit of all four tags in the
  check step. Commands checked before it keep their reservations and
  read the data they were checked against; commands after it miss.

3.4 Fill
--------

A fill of a half issues 80 fetch requests in this order: for r = 0 to
15, the four pixel lines y0 + 4r .. y0 + 4r + 3, then the record row
r (records covering rows y0 + 4r .. y0 + 4r + 3). A pixel line returns
4 beats and a record row 6 beats (section 3 of the interface
document). Each request takes a free tag, whichever one is free. Responses of
different tags arrive in any order; beats of one tag arrive in order,
so a per-tag beat count places each beat. The fill is complete, and
the half READY, when every beat of its 80 requests has been written.
Records are written through a queue of 16 records into the side-record
memory, one a cycle; fetch_rsp_ready falls when the queue cannot take
three more.

Memory addresses within a half:

===================  ==========================================================
memory               address and data
===================  ==========================================================
tile, bank b         line * 4 + k, where line = row - y0 (0..63); word
                     2k + b of the line (stored pixels 16k + 8b .. 16k + 8b + 7,
                     pixel n of the word in bits [8n+7:8n])
side record          rr * 16 + cc, record row rr (0..15), record column
                     cc = (c - x0/8) (0..15)
===================  ==========================================================

4. Strips and schedule
======================

4.1 Strips
----------

A partition is cut into strips of N = 4 output columns by Hp rows.
Strip k of a partition covers output columns px + 4k .. px + 4k + 3 and
reads the reference columns xs - 2 .. xs + 6, where xs = ix + 4k. For a
fractional vertical phase (yf != 0) the strip reads stored rows
clamp(iy - 3 + n) for n = 0 .. Hp + 6 (Hp + 7 rows). For yf = 0 it
reads rows clamp(iy - 1 + n) for n = 0 .. Hp + 1 (Hp + 2 rows).
Every row read covers the same six stored pixels I0 .. I0 + 5, where
I0 = floor(clamp(xs - 2) / 2).

A single-list partition issues its strips in order. A bi-predicted
pair (a first-of-pair and a second-of-pair command of the other list)
alternates: first-list strip 0, second-list strip 0, first-list strip
1, and so on.

4.2 Prologue and strip length
-----------------------------

The first two stored rows of a strip (n = 0, 1) only feed the
upsampler's history. They are the strip's prologue. When the previous
strip reads the other list's memories, the prologue is read on the
prologue path during the last two cycles of the previous strip, and
the strip itself takes Hp + 5 cycles (fractional) or Hp cycles
(yf = 0). Otherwise the strip reads its own prologue first and takes
two cycles more.

The start conditions of a strip are checked in the cycle in which its
prologue would be read, two cycles before the previous strip ends:

* its half is READY;
* for a strip that emits pixels (single or second-of-pair), Hp
  residual beats of its macroblock are in the residual FIFO and not
  yet claimed;
* the record sets of its first rows are loaded (section 5.3).

If they hold, the prologue is read and the strip follows the previous
one without a gap. If not, the strip waits and reads its own prologue
when they hold. A second-list strip needs no further condition: its
first-list strip was issued before it, and the fixed pipeline writes
every first-reference row before the second pass reads it (section
5.2). An assertion in lmc_comb checks that order.

The record reader of each list reads the records of a half from the
cycle in which its fill completes, four reads for the two record sets
that a strip starting at a group boundary needs. Such a strip keeps
its place without a gap when its fill completed at least three cycles
before its prologue check; any other strip needs one cycle. A half
becomes readable in the cycle of its fill_done, since the last fill
write reaches the memory at the end of that cycle.

Both lists' record readers share one side-record read port (section
5.3), so a strip can start up to 8 cycles after this schedule while its
record sets load: up to 4 when its first rows need one set, and up to 8
when its first row is the last of a group of four, so that it needs two
sets (one cycle for its list's reader to turn to it, a record A and B
read of the other list, its own A and B, another A and B of the other
list, then its second A, whose set counts from the next cycle). A strip
that enters the issue queue only in the cycle of its check waits at
least 2 cycles. A row also waits for its record set, so a strip can have
one-cycle gaps between its rows, mainly when it starts soon after its
fill completes or while the other list's reader loads.

The shared port serves the two lists alike. Record B of a set is read
in the cycle after its record A; between A reads the list with fewer
loaded record sets goes first, since its next strip is nearer to
waiting, and at equal counts the list not served last. The reset value
of that choice (list 0) decides nothing: each list's first read follows
its first fill, and fills complete one at a time, so the first list to
read is served alone before the other list requests. Nothing else in the
block tells the lists apart (a pair's first and second are told apart by
their roles), so a stream and the same stream with every partition's
list exchanged give the same beats at the same cycles. The lists run of
the testbench checks this on case mirror, in which strips wait for their
record sets.

A discard of a macroblock's unused residual beats (interface, section
2.3) is an entry of the issue queue behind the macroblock's strips. It
waits until every earlier claimed beat has been read and the beats are
present, then frees them, so the writer never overtakes a claimed beat.
A strip that follows a discard reads its own prologue.

4.3 Throughput
--------------

A bi-predicted 16x16 macroblock with fractional vectors on both lists
takes 8 strips of 21 cycles, 168 cycles, and the next macroblock's
first strip follows without a gap. The workload run of the testbench
measures this as ``FIGURE mb_cycles``: (cycle of the last output beat
of macroblock k+M minus that of macroblock k) / M, over M = 8 or more
macroblocks with tiles resident and filled ahead in the idle halves and
the residual supplied one beat a cycle. The goal is at most 170.

5. Pipeline
===========

5.1 Latency
-----------

Rows enter at one a cycle, and every row passes through the same
stages. An output row y is complete when the last stored row it needs
has been read: row y + 1 of the reference (n = y + 2) for yf = 0,
row y + 4 (n = y + 7) for yf != 0. The east register holds the row's
beat exactly D = 14 cycles after the clock edge at which the memory
reads that last row. D is the same for every block shape and phase.
There is no back-pressure on the east port.

5.2 Stages
----------

Edge R is the clock edge at which the tile memory samples its address.
Every memory input comes straight from a register, so lmc_seq decides
a read at R-2 and the per-memory address registers are loaded at R-1.

=======  ===================================================================
edge     stage
=======  ===================================================================
R        tile and side-record memories read
R+1      capture registers beside each memory's pins
R+2      (reference, half) select for the main and prologue paths; record
         set load; strip fields and record set decoded
R+3      bank swap and shift as one rotate, six stored pixels, codes and
         scales selected
R+4      upsampler: gradients and the three candidate restored values
R+5      upsampler: direction choice; two-row histories shift
R+6      column clamp, horizontal pair sums
R+7      b1 intermediates; five-row delay lines load
R+8      vertical and centre six-tap partial sums
R+9      vertical and centre sums, rounding of b and s
R+10     clip of h and j, quarter-sample average; first-reference read
         requested
R+11     weight multiply as two half products
R+12     own product, first-list product and bias summed
R+13     rounding shift and prediction clip; first pass: product written
         to the buffer
R+14     residual add and clip into the east register (pix_valid,
         pix_data, pix_pos)
=======  ===================================================================

The offset is folded into the rounding term of the shift, which is
exact. The first-pass product is written at edge R+13 of its row. The
second-list row is read at least Hp >= 4 cycles after the first-list
row, so its request at its own R+10 comes after that write. An
assertion in lmc_comb holds this order, and a second assertion holds
every output beat to R+14.

5.3 Row interface between the read side and the datapath
--------------------------------------------------------

lmc_seq and lmc_tcache deliver, for each of the two paths (main and
prologue), one row bundle a cycle, aligned with the capture registers
(edge R+1):

=================  ==========================================================
field              meaning
=================  ==========================================================
valid              a stored row was read
ref, half          the capture registers that hold it
sid[2:0]           strip table entry of the row's strip
rset[1:0]          record set of the row's group of four rows
rir[1:0]           row within its side record (clamped row & 3)
edge               the clamped row is picture row 0 or H-1
restore            main path: this row completes restored row n - 1
hist_pro           the restored row taken with this row uses the
                   prologue path's two rows as its history
emit               the restored row completes output row out of its strip
out[3:0]           output row within the partition (0 .. Hp-1)
=================  ==========================================================

Record loads arrive on their own bundle with each side-record read:
valid, ref, half, set[1:0] and slot (A or B). Record set s of list r
holds the records A (the record containing stored column I0) and B
(the next record) of one group of rows. lmc_seq reads the records of a
group before its first row: a record read in cycle T serves rows read
in cycle T or later, and a set is loaded again only after the last row
that uses it has been read.

lmc_seq writes the strip table entry (8 entries, indexed by sid)
before the strip's first row is read. An entry holds:

================  =============================================================
field             meaning
================  =============================================================
swap              word w0 = (I0 - x0/2) >> 3 is odd: bank 1 holds it
shift[2:0]        (I0 - x0/2) & 7, first stored pixel within word w0
ipar[1:0]         I0 & 3, place of stored pixel I0 within its record
col_base[4:0]     (xs - 2) - 2 * I0, limited to -9 .. 1 (signed)
col_lim[3:0]      (W - 1) - 2 * I0, limited to 0 .. 15
xf, yf            fractional phase
mode[1:0]         0 single, 1 first of pair, 2 second of pair
weight[8:0]       w (signed)
offset[7:0]       o (signed)
offset0[7:0]      o0, the first command's offset (second of pair)
logwd[2:0]        L
bufsel            first-reference buffer of the macroblock
quad[1:0]         strip's 4-column group in the macroblock
row_base[3:0]     partition's first row in the macroblock
mb_x[7:0]         macroblock column
mb_y[1:0]         macroblock row, low bits
resid_base[5:0]   residual FIFO entry of output row 0
================  =============================================================

The datapath builds the segment S[0..10] of restored samples for
full-resolution columns 2*I0 .. 2*I0 + 10: S[2k] = P[k] (stored pixel
I0 + k) and S[2k+1] the restored pixel between P[k] and P[k+1]. The
dropped pixel k belongs to record A when ipar + k < 4, else to record
B, at code position m = (ipar + k) & 3, q = rir. Output column j
(0..8, reference column xs - 2 + j) takes S[min(max(col_base + j, 0),
col_lim)]. When col_lim is odd and below 11, S[col_lim] is the pixel at
column W-1 and follows the edge rule of 2.2.

6. Memories
===========

All memories are macros of the asap7 platform, behind one wrapper for
each kind. Their views are typical only; sign-off derates them by 10%,
and their 50 ps setup and hold apply at every corner. The kit's models
are replaced by the project's own (tb/models), since the register-file
models have the wrong ports and the RAM models OR each write into the
old word.

===================  ==================  =====  ================================
use                  macro               count  arrangement
===================  ==================  =====  ================================
tile cache           fakeram_256x64      8      list r, bank b, half h
side records         fakeram7_256x34     4      list r, half h
first-ref buffer     fakeregfile_64x64   2      one per macroblock, alternating
residual FIFO        fakeregfile_32x46   2      entries 0..31 and 32..63
===================  ==================  =====  ================================

Each memory has its own address, enable and write-data registers beside
it. Synthesis keeps the write-data registers of the memories of one bank
apart, although they hold the same value, so that no register drives
memories along a whole edge.

The first-reference buffer word is one strip row, four 16-bit products
(pixel j in bits [16j+15:16j]), at address quad * 16 + (row_base +
out). The residual FIFO word holds one 36-bit residual beat in bits
[35:0]; bits [45:36] are written as zero.

7. Clocks, resets, scan and clock gating
========================================

7.1 Clocks
----------

==========  ==========  ===========================================
clock       period      use
==========  ==========  ===========================================
clk         842 ps      everything but the register port handshake
cfg_clk     10 ns       register port handshake registers only
==========  ==========  ===========================================

In shift mode (scan_en = 1) both clocks run at 10 ns. The memories'
clock pins are taken off the register tree and hung on an early branch,
designed at the fast corner to arrive at least 45 ps before the mean
register clock there (about 80 to 90 ps at the slow corner), so that
their 50 ps hold is met from registers that drive them directly.

7.2 Resets
----------

rst_n resets the clk domain and cfg_rst_n the cfg_clk domain. Each is
asserted asynchronously and released through a two-flop synchronizer
of its own domain (lmc_rst_sync). Core flip-flops use a synchronous
reset from the synchronizer output; in shift mode the synchronizer is
bypassed so that the chains shift. Each ready, each outgoing valid and
cfg_ack pass one AND gate with their domain's raw reset, so no
transfer completes at a clock edge while the reset is asserted.

A reset of one domain alone leaves the other running. The outcomes
at the register port are stated in the interface document. The
command, fetch and residual partners are in the clk domain and must be
reset with rst_n. After rst_n the block holds no command, no tile, no
outstanding request and no residual beat; all tags are free.

7.3 Scan
--------

Every flip-flop but the reset synchronizers becomes a scan flip-flop
(SDFHx1, output QN only, so chains invert). There are 9 chains:
scan_in[7:0] to scan_out[7:0] on clk, stitched by placement, and
scan_in[8] to scan_out[8] on cfg_clk. The scan ports exist in the RTL
(outputs tied low) and are connected by the flow.

7.4 Clock gating
----------------

lmc_icg wraps the kit's integrated clock gate, with its test enable on
scan_en. Every gate is enabled by its functional enable or by its
domain's synchronized reset, so the synchronous reset reaches every
gated register. Pipeline valid bits and strip table indices are on
ungated clocks. Gates sit on each datapath stage group (enabled by the
row valid of that stage), on the capture registers of each memory, on
the delay lines, on the fill path and on the register file.

8. Floorplan
============

The die is 2:1 with the long axis west to east. Data flows west to
east: port registers on the west edge, the memory field, the datapath
and the east output registers.

::

   north: cfg_* pins, register block below them
   +------+----------------------------------------------+----------------------+------+
   |      | T00p |A| T01p  T00q |B| T01q  S0p |C| S0q      |  align upsamp interp |      |
   | west |          list 0 row                          |  comb                | east |
   | port |  channel: seq, fill write path, read addr.   |  first-ref buffers,  | pix  |
   | regs |          list 1 row (mirrored in y)          |  residual FIFO       | regs |
   +------+----------------------------------------------+----------------------+------+
   south: clk, cfg_clk, resets, scan; resid_* at the south end of the west edge

Trbh is the tile memory of list r, bank b, half h; Srh the side-record
memory. The two banks of a half face each other across a slot (A, B,
C) that holds their capture registers; the left memory of each pair is
mirrored (MY). The die is sized from the routed cell area, estimated
as the synthesized area times the growth measured at the trial
placement, for a utilization of 52% (cells with taps, without fill and
decap, plus macros, over the core) on the routed database.

8.1 Floorplan as built
----------------------

flow/floorplan.tcl derives the die from the synthesized cell area, the
scan swap (SDFHx1 over DFFHQNx1 on every flip-flop) and the growth
measured on the first full pass: 11% from synthesis with scan to global
route, so 12% is planned. For 52% the core needs 33,828 um2, which gives
a die of 263.52 x 131.76 um (core 261.36 x 129.60 um) with a middle
channel of 45.6 um between the macro rows. The dimensions are listed in
the following table.

=======================  ==============================================
item                     value
=======================  ==============================================
west and east bands      14 um
memory field             x 15.1 to 153.9 um
datapath                 x 155.9 to 248.4 um
slots between facing     18 um (rows of 14 um between 2 um halos, a tap
memories                 at each end)
macro halo               2 um
macro rows               snapped to rows and sites so that the memory
                         pins lie on M4 tracks
first-reference buffers  east end of the datapath, north and south,
and residual FIFO        pins facing west (R0)
pins                     0.288 um pitch, 2.88 um between groups
=======================  ==============================================

In the south row the west memory of each pair is R180 and the east one
MX, the mirror of the north row's MY and R0.

8.2 Power grid
--------------

M1 and M2 carry the followpin rails, M5 vertical and M6 horizontal
straps at a 5.4 um pitch, M8 straps of 1.6 um at a 10.8 um pitch and M9
straps of 1.6 um at a 21.6 um pitch; the M9 straps are the block's VDD
and VSS pins. The M8 and M9 pairs are centred on the core, so that no
edge lies farther than half a pitch from a pair. M6 and M8 both run
horizontally, so vertical M7 straps of 0.544 um join them at the 5.4 um
pitch of M5; signals use M2 to M7. The memories get M5 straps at a 2.16 um pitch down to their
M4 supply pins. Vias between M6, M7 and M8 use a cut pitch of 0.078 um
and between M8 and M9 0.114 um, and M8 and M9 get a sheet resistance
for the grid analysis.

8.3 Clock tree as built
-----------------------

The 20 memory clock pins are taken off clk before the tree is built.
They are then grouped (pins within 20 um on one side of the die, 8
groups), and each group hangs on the nearest ungated tree buffer whose
arrival is early enough, through a head buffer, BUFx16f stages at least
every 60 um and one BUFx12 driver for each memory. The branch aims at
60 ps ahead of the register mean at FF (15 ps kept for routing); the
stage fails below 45 ps. Each clock pin gets a BUFx12, because the
driver of the constraints (BUFx2) would otherwise drive the wire to the
root. Clock wires are estimated on M5.

8.4 Scan chains
---------------

One chain per band of the die for each clock domain (8 on clk, 1 on
cfg_clk), ordered west to east in a serpentine over six columns and
stitched after global placement. A synchronizer's first stage is always
followed by its second on a chain, and no chain ends on a first stage.

8.5 Repair after routing
------------------------

The ECO stage (``make eco``) starts from the final database. A session
of its own extracts the parasitics, since extraction in the repair
session would drop the router's patches. The repair session reads that
SPEF at both corners and repairs slew and capacitance with a 10% margin,
then hold with a 5 ps margin, the scan inputs carrying their shift-mode
hold budget as at global route. Unchanged cells are locked while the new
and resized cells are legalized; only the nets of those cells and of the
cells within 2 um of them lose their wires and are routed again, and the
fill is placed again. A repair that changes no cell leaves the layout as
it is, and ECO_REPAIR=0 leaves the repair out. Flip-flops that synthesis
named after an output port (pix_data, cfg_rdata, fetch_req_data) take
the suffix _reg here, since an instance and a port net of one name make
the SPEF reader drop the net's parasitics.

8.6 Spare cells
---------------

Both revisions carry a reserve of spare gates for changes made in the
metal and via layers alone (flow/place_spares.tcl, a stage between
global placement and the scan stitch). The counts follow from the rows
and from the change they must serve:

* Rows. The standard-cell rows between the memories and their halos
  cover 24,292 um2 (run r14, after global placement). The core
  (263.52 x 130.68 um) is divided into a grid of 13 x 6 cells of
  20.27 x 21.78 um, the largest whole number of cells of at least
  20 um a side; 70 of them hold a row, the other 8 lie over memories.
  Each of the 70 gets one group, placed in the row segment closest to
  the cell's centre that is clear of tap cells, on the site grid. A
  logic cell is then at most about half the cell's diagonal (14.8 um)
  from a group; the floorplan check holds it to 15 um.
* Gates. CR1 needs about eight two-input gates (an OR for a register
  load enable, an AND-OR for one read-data bit, inverters), from one or
  two groups. A group holds ten: two NAND2x1, two NOR2x1, two INVx1,
  one AOI22x1, one OAI22x1, one AO22x1 (the kit has no 2:1 multiplexer;
  AO22 with an inverter serves) and one BUFx2, all LVT, west to east in
  one row segment, with one TIELOx1 of its own at the west end that
  drives every input of the group (28 inputs). Outputs are open.
* Reserve. 70 groups hold 700 gates and 70 tie cells, 770 cells or
  about 1.1% of the block's 68,000 cells, and 68.4 um2 (3.618 um x
  0.27 um a group), 0.20% of the core: the routed utilization of 52.17%
  of release 1.0 becomes about 52.37%, within the floorplan check's band
  (51.50 to 52.49%). Tie cells split per input, as repair_tie_fanout
  does for the logic, would add 1,960 cells and 86 um2 more and leave
  the band.
* Protection. The gates, their tie cells and the tie nets are
  dont_touch, so that repair neither splits the ties nor sizes or
  removes the gates, and the cells are fixed (FIRM) before legalization,
  which moves the logic cells off them.
* No spare flip-flop. The reserve serves combinational changes on
  existing registers (enables, decodes, polarity), which is what CR1
  needs. A spare flip-flop would be a scan flip-flop stitched into a
  chain and clocked from the local leaf net, which the tree builder then
  balances; none is made, so a change that needs new state cannot be
  made by metal only in release 1.1.

The groups, north row at the top (numbers are the group names
spare_gNN; -- marks a grid cell without rows; printed by
scripts/spare_map.tcl on r14's placed database)::

    59  60  61  --  62  --  63  64  65  66  67  68  69
    48  49  50  --  51  --  52  53  54  55  56  57  58
    35  36  37  38  39  40  41  42  43  44  45  46  47
    22  23  24  25  26  27  28  29  30  31  32  33  34
    11  12  13  --  14  --  15  16  17  18  19  20  21
     0   1   2  --   3  --   4   5   6   7   8   9  10

The grid cells without a group lie over the memories that abut without
a slot (u_tile_l*_b1_p beside u_tile_l*_b0_q, and u_tile_l*_b1_q beside
u_side_l*_p); the slots A, B and C, the middle channel, the west band
and the datapath have groups.
check-floorplan holds the placed and routed databases to the plan: 70
groups of the planned cells, every unused gate's inputs on its own
group's tie net, gates, tie cells and tie nets dont_touch, and no logic
cell farther than 15 um from a group.

9. Budgets
==========

Timing is signed off at SS 0.63 V 100 C for setup and hold and at FF
for hold, with 5% derates on cells and nets, 10% on the memories,
25 ps setup and 8 ps hold uncertainty. Port budgets count from the
mean clock arrival at the registers:

==================  ===========  ============
ports               input        output
==================  ===========  ============
fetch_rsp_*         337 ps       337 ps
cmd_*, resid_*      295 ps       295 ps
fetch_req_*         379 ps       379 ps
pix_*               --           337 ps
cfg_*               5 ns         5 ns
scan_* (shift)      5 ns         5 ns
==================  ===========  ============

Revision B raises fetch_rsp_* to 438 ps and pix_* to 421 ps and moves
the residual pins to the north end of the west edge. Since every port
is a register at the pin, no logic changes.

10. Protocol models
===================

Two Murphi models, run by ``make model`` outside CI, check the tile
protocol and the sequencer before and beside the RTL.

=======================  ================================================================
model                    scope and result
=======================  ================================================================
tile_protocol.m          one list, two halves, two fetch tags, three requests of two
                         beats; hit, miss and reservation, least-recently-used choice,
                         prologue reads, strips, new-picture command. Ownership, data,
                         order and liveness hold (3.96 M states, 43 s).
seq_pipeline.m           both lists cycle by cycle: check step, a 2-entry issue queue,
                         prologue decision two cycles before a strip ends, delayed
                         releases and pops, residual FIFO one macroblock deep,
                         discards. FIFO bounds, start conditions, data, order and
                         liveness hold (388 k states, 144 s).
=======================  ================================================================

The sequencer model leaves out the deeper issue queue of the RTL (with
two entries no fill ever waits behind a reservation, so "a reserved
half is never filled" is checked by the tile model only), the error
codes other than 7 and 8, broken pairs, and the per-cycle timing of a
fill, which is one busy interval. Positions and version bits are
shifted to canonical values at the end of each cycle, so a trace shows
shifted values. Writing the models settled three rules of this plan:
the discard waits behind the macroblock's strips (section 4.2), a
release takes effect at the memory edge of the last row while the check
step still sees the old count, and the reservation counter must count
to the queue depth plus the releases in flight.
