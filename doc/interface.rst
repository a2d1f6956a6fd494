..
   ============================================================================
   interface.rst : luma_mc ports, formats and register map
   ============================================================================

=================
luma_mc interface
=================

1. Ports
========

Every input goes straight into a flip-flop and every output comes
straight from one. The exceptions are the readies, the outgoing valids
and cfg_ack, which pass one AND gate with their domain's reset pin, so
that no transfer completes at a clock edge while that reset is low.
A valid/ready transfer happens at a rising clk edge where both are
high. Each channel has a skid buffer, so its ready is a register
output and does not depend on the partner's valid in the same cycle.
An outgoing valid, once high, stays high with its data unchanged until
the transfer.

The ports are listed in the following table by edge.

==================  ====  =====  ========  ==============================
port                dir   width  clock     use
==================  ====  =====  ========  ==============================
cmd_valid           in    1      clk       west: command
cmd_ready           out   1      clk
cmd_data            in    64     clk
fetch_req_valid     out   1      clk       west: fetch request
fetch_req_ready     in    1      clk
fetch_req_data      out   44     clk
fetch_rsp_valid     in    1      clk       west: fetch response
fetch_rsp_ready     out   1      clk
fetch_rsp_data      in    128    clk
fetch_rsp_tag       in    4      clk
resid_valid         in    1      clk       west, south end: residual
resid_ready         out   1      clk
resid_data          in    36     clk
pix_valid           out   1      clk       east: reconstructed pixels
pix_data            out   32     clk
pix_pos             out   16     clk
cfg_req             in    1      cfg_clk   north: register port
cfg_we              in    1      cfg_clk
cfg_addr            in    8      cfg_clk
cfg_wdata           in    32     cfg_clk
cfg_rdata           out   32     cfg_clk
cfg_ack             out   1      cfg_clk
clk                 in    1      --        south: core clock
cfg_clk             in    1      --        register port clock
rst_n               in    1      async     core reset, active low
cfg_rst_n           in    1      async     register port reset, active low
scan_en             in    1      --        scan shift enable
scan_in             in    9      --        chains 0-7 on clk, 8 on cfg_clk
scan_out            out   9      --
==================  ====  =====  ========  ==============================

2. Commands
===========

2.1 Format
----------

A command is 64 bits. Bits [63:62] give its kind.

=====  ===============  ===================================================
code   kind             effect
=====  ===============  ===================================================
00     macroblock       starts a macroblock and gives its position
01     partition        one partition of one list
10     new picture      invalidates every tile of both caches
11     reserved         error 1
=====  ===============  ===================================================

The macroblock header carries mb_x in bits [61:54] and mb_y in bits
[53:46]; the other bits are ignored. The new-picture command ignores
bits [61:0].

The partition command has these fields:

=========  ==========  =====================================================
bits       field       meaning
=========  ==========  =====================================================
[61:60]    role        0 single, 1 first of pair, 2 second of pair,
                       3 reserved (error 4)
[59]       list        reference list, which is also the tile cache
[58:55]    picture     reference picture store
[54:53]    width       0: 16, 1: 8, 2: 4, 3: error 2
[52:51]    height      0: 16, 1: 8, 2: 4, 3: error 2
[50:49]    xoff        partition column in the macroblock, in 4-pixel units
[48:47]    yoff        partition row in the macroblock, in 4-row units
[46:33]    mvx         horizontal vector, quarter samples, signed
[32:21]    mvy         vertical vector, quarter samples, signed
[20:12]    weight      w, signed, -128 to 128 (else error 6)
[11:4]     offset      o, signed
[3:1]      logwd       L, 0 to 7
[0]        --          ignored
=========  ==========  =====================================================

The partition's top-left sample is (16 mb_x + 4 xoff, 16 mb_y + 4 yoff).
Any width and height in {4, 8, 16} is accepted.

2.2 Errors
----------

An erroneous command sets STATUS.err, records its code if no error is
pending, counts in ERR_COUNT, and neither fetches nor emits anything. A
pair with an error in either command is dropped whole.

=====  ======================================================================
code   error
=====  ======================================================================
1      reserved command kind
2      width or height code 3
3      partition reaches past the macroblock (4 xoff + width > 16, or the
       same for rows)
4      reserved role
5      pair broken: a second of pair without its first, a first of pair
       followed by anything but its second, a pair on one list, or a pair
       whose width, height, xoff or yoff differ
6      weight outside -128 to 128
7      the partition would take the macroblock past 64 residual beats
8      partition command with no open macroblock: before the first header,
       or after a new-picture command and before the next header
=====  ======================================================================

Each erroneous command gives one event. A command with several errors
reports the lowest code. The pair rules are:

* A first of pair followed by anything but a second of pair reports
  error 5, before the outcome of the command that followed it.
* A first of pair with an error of its own reports that error; its
  second then has no first and reports error 5.
* A pair dropped for an error of its second reports the second's code
  once; the first is dropped without an event.
* A first of pair takes no residual beats, so it never reports error 7.

2.3 Residual accounting
-----------------------

Residuals are accounted by macroblock. Every macroblock takes exactly
64 residual beats, whatever its commands are. A single or
second-of-pair partition takes width * height / 4 beats; a
first-of-pair command takes none; an erroneous command takes none.
When the next macroblock header or new-picture command arrives, the
beats of the macroblock that no partition took are read from the FIFO
and discarded. So a macroblock whose commands were lost to errors still
keeps the residual stream in step. A reserved command closes no
macroblock, so a header lost that way puts the residual stream out of
step until rst_n.

3. Fetch
========

3.1 Request
-----------

=========  ========  ============================================================
bits       field     meaning
=========  ========  ============================================================
[43:40]    tag       0 to 15; the response carries it back
[39]       kind      0: one pixel line, 1: one row of 16 side records
[38:35]    picture   picture store
[34:23]    y         full-resolution row of the line, or first row of the
                     record row (a multiple of 4)
[22:11]    x0        first full-resolution column (a multiple of 16)
[10:0]     --        zero
=========  ========  ============================================================

A pixel line is the 64 stored pixels of full-resolution columns
x0 .. x0 + 127 in row y. A record row is the 16 side records that cover
columns x0 .. x0 + 127 and rows y .. y + 3. A request may reach past
the picture's right or bottom edge; the partner answers it with any
data there, which the block never uses.

3.2 Response
------------

A pixel line returns 4 beats. Beat k carries stored pixels 16k .. 16k +
15 of the line, pixel n in bits [8n+7:8n]. A record row returns 6
beats. Beat k carries records 3k, 3k+1 and 3k+2 in bits [33:0], [67:34]
and [101:68]; beat 5 carries record 15 alone. Other bits are ignored.

The beats of one tag arrive in order. Beats of different tags may
arrive in any order and interleave. A tag is free again once its last
beat has been taken. The block keeps at most 16 requests outstanding
and takes every beat of an outstanding tag; a beat for a free tag is a
partner error and is ignored.

4. Residual
===========

resid_data holds four 9-bit signed samples: sample j, for output
column j of the beat, in bits [9j+8:9j]. One beat is one strip row.

Beats come in east-port order. Within a macroblock, partitions are
taken in command order, counting only single and second-of-pair
partitions. Within a partition, strips k = 0 .. width/4 - 1 in order,
and within a strip, rows 0 .. height - 1. For a 16x16 partition this
is columns 0-3 rows 0-15, then columns 4-7 rows 0-15, and so on; for
two 16x8 partitions, the upper one's four strips of 8 rows, then the
lower one's; for 8x8 sub-partitions of 4x4 blocks, each 4x4 block is
one strip of 4 rows. After the partitions, the macroblock's remaining
beats (section 2.3) follow. A residual source that emits 4x4 blocks in
another order must reorder them before this port.

The residual FIFO holds 64 beats. The next macroblock's beats can
enter as soon as an entry is free. With no command the port takes up
to 67 beats: 64 into the FIFO and 3 into its input buffer.

5. Pixels
=========

pix_valid is high for one cycle with each beat; there is no ready.
pix_data and pix_pos are undefined while pix_valid is low, also during
and after a reset.
pix_data holds four pixels, pixel j (output column j of the strip) in
bits [8j+7:8j]. pix_pos is:

=========  =================================================
bits       field
=========  =================================================
[15:8]     mb_x
[7:6]      mb_y, low two bits
[5:2]      row in the macroblock
[1:0]      4-column group in the macroblock
=========  =================================================

Beats leave in residual order (section 4). Each beat leaves exactly
14 cycles after the tile-memory read of the last stored row that it
needs (the plan, section 5.1).

6. Register port
================

6.1 Handshake
-------------

The master sets cfg_we, cfg_addr and cfg_wdata, then raises cfg_req.
The block performs the access in the clk domain and raises cfg_ack;
for a read, cfg_rdata is valid while cfg_ack is high. The master then
lowers cfg_req, and the block lowers cfg_ack. The master holds
cfg_we, cfg_addr and cfg_wdata from raising cfg_req until it sees
cfg_ack, and starts the next access only when it sees cfg_ack low.

Once the block has raised cfg_ack, it withdraws the request from the
clk domain at once, holds cfg_ack until cfg_req falls, and takes no new
request until the clk domain's acknowledge has fallen too.

6.2 Registers
-------------

Addresses are register indices. Unlisted addresses read 0 and ignore
writes.

=======  ==========  ====  ==============  =====================================
addr     name        type  reset           fields
=======  ==========  ====  ==============  =====================================
0x00     ID          RO    0x4C4D0103      block identifier; [7:0] revision
0x01     PIC_SIZE    RW    0x08700F00      [12:0] width W (even), [28:16]
                                           height H; reset 3840 x 2160;
                                           W even, 16 to 4096; H 16 to
                                           4096
0x02     STATUS      mix   0x00000100      [0] err (write 1 to clear, which
                                           also clears the code and
                                           ERR_COUNT), [7:4] code of the first
                                           error since the clear, [8] idle
                                           (RO), [9] fill busy (RO)
0x03     ERR_COUNT   RC    0               error events; any write clears, and
                                           so does a STATUS write with bit 0
                                           set
0x04     BEAT_COUNT  RC    0               output beats; any write clears
0x05     FILL_COUNT  RC    0               completed fills; any write clears
0x06     SCRATCH     RW    0               free for the master
=======  ==========  ====  ==============  =====================================

The counters are 32 bits wide and wrap. Bit 0 of PIC_SIZE is not
stored and reads 0. STATUS.idle is 1 when no command, strip, fill or
residual discard is pending and the last row has left the pipeline. A
PIC_SIZE write takes effect in a clk cycle in which STATUS.idle is 1,
and is acknowledged after that cycle; while the block is busy, the
write and its acknowledge wait. A command sent before the write is
acknowledged uses the old or the new size, one of them for all its
beats; a command sent after the acknowledge uses the new size. Tiles
stay valid across a PIC_SIZE write, so a new-picture command must come
between the last partition at the old size and the first at the new
one.

6.3 Requests that meet
----------------------

=========================================  ======================================
requests                                   outcome
=========================================  ======================================
STATUS.err clear and a new error, one      err stays 1, code is the new error's;
cycle                                      ERR_COUNT reads 1
counter clear and increment, one cycle     the counter reads 1
fill and a prologue read on one half       cannot meet: a reserved half is
                                           never filled
two tags' beats                            any order; each tag in order
new-picture command and a fill in flight   the fill completes into its half,
                                           whose tag is no longer valid
command and rst_n                          the command is lost; cmd_ready is
                                           low while rst_n is low
PIC_SIZE write and a command in flight     the write waits for STATUS.idle;
                                           the command uses one size for all
                                           its beats
=========================================  ======================================

7. Resets
=========

Each reset must be held low across at least one rising edge of its
domain's clock, with the clock running.

7.1 rst_n alone
---------------

The clk domain clears its command queue, tiles, tags,
outstanding requests, residual FIFO and pipeline. cmd_ready,
fetch_rsp_ready, resid_ready, fetch_req_valid and pix_valid are low
from the falling edge of rst_n until two clk edges after it rises. The command, fetch
and residual partners must be reset with rst_n; beats or responses
they hold from before the reset must not be sent after it. The register
file returns to its reset values, except the read-data register of the
port, which keeps its value.

At the register port:

* a request still held when rst_n rises is served after the reset;
* a write takes effect once the clk domain has seen the request, so a
  write cut by rst_n either took effect or is served after the reset;
* a read cut by rst_n after the clk domain captured its data returns
  that data.

7.2 cfg_rst_n alone
-------------------

The cfg_clk handshake registers are
cleared, cfg_ack is low from the falling edge of cfg_rst_n, and the clk
domain goes on. A write whose request reached the clk domain before the
reset has taken effect without its acknowledge, except a PIC_SIZE write
still waiting for STATUS.idle, which is withdrawn; the master checks
such a write by reading it back. An access that the clk domain performs
after the reset uses the address and data that its request was raised
with, whatever the master's pins show in its reset. After the reset the block takes a new request only once the clk
domain's acknowledge of the old one has fallen.
