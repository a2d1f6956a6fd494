CR2, interface: ID value and revision field, when a PIC_SIZE write takes effect, and the outcome of a PIC_SIZE write that meets a command in flight.

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -252,8 +252,9 @@
 =======  ==========  ====  ==============  =====================================
 addr     name        type  reset           fields
 =======  ==========  ====  ==============  =====================================
-0x00     ID          RO    0x4C4D0101      block identifier; [7:0] revision
-                                           (0x01: change request CR1)
+0x00     ID          RO    0x4C4D0102      block identifier; [7:0] revision
+                                           (0x02: change requests CR1 and
+                                           CR2)
 0x01     PIC_SIZE    RW    0x08700F00      [12:0] width W (even), [28:16]
                                            height H; reset 3840 x 2160
 0x02     STATUS      mix   0               [0] err (write 1 to clear, which
@@ -269,15 +270,22 @@
 0x06     SCRATCH     RW    0               free for the master
 =======  ==========  ====  ==============  =====================================
 
-The ID's low byte is the revision. It reads 0x01 on the revisions
-with change request CR1 (eco1 on the base, revb_eco1 on revision B);
-the base and revision B read 0x00 there, and on them a STATUS write
-leaves ERR_COUNT as it is.
+The ID's low byte is the revision. It reads 0x02 on the revisions
+with change requests CR1 and CR2, 0x01 on those with CR1 alone (eco1 on
+the base, revb_eco1 on revision B), and 0x00 on the base and revision
+B. On the base and revision B a STATUS write leaves ERR_COUNT as it is.
+Before CR2, a PIC_SIZE write takes effect as soon as it reaches the clk
+domain, so the master must write PIC_SIZE only while STATUS.idle is 1
+and send no command until the write is acknowledged.
 
 The counters are 32 bits wide and wrap. Bit 0 of PIC_SIZE is not
 stored and reads 0. STATUS.idle is 1 when no command, strip, fill or
-residual discard is pending and the last row has left the pipeline. PIC_SIZE must be written only while STATUS.idle is 1; a
-command in flight when it changes may use either value.
+residual discard is pending and the last row has left the pipeline. A
+PIC_SIZE write takes effect in a clk cycle in which STATUS.idle is 1,
+and is acknowledged after that cycle; while the block is busy, the
+write and its acknowledge wait. A command sent before the write is
+acknowledged uses the old or the new size, one of them for all its
+beats; a command sent after the acknowledge uses the new size.
 
 6.3 Requests that meet
 ----------------------
@@ -295,6 +303,9 @@
                                            whose tag is no longer valid
 command and rst_n                          the command is lost; cmd_ready is
                                            low while rst_n is low
+PIC_SIZE write and a command in flight     the write waits for STATUS.idle;
+                                           the command uses one size for all
+                                           its beats
 =========================================  ======================================
 
 7. Resets
