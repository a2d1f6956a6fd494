CR1, interface: ID value, STATUS and ERR_COUNT fields, and the STATUS clear meeting an error.

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -252,19 +252,28 @@
 =======  ==========  ====  ==============  =====================================
 addr     name        type  reset           fields
 =======  ==========  ====  ==============  =====================================
-0x00     ID          RO    0x4C4D0100      block identifier
+0x00     ID          RO    0x4C4D0101      block identifier; [7:0] revision
+                                           (0x01: change request CR1)
 0x01     PIC_SIZE    RW    0x08700F00      [12:0] width W (even), [28:16]
                                            height H; reset 3840 x 2160
 0x02     STATUS      mix   0               [0] err (write 1 to clear, which
-                                           also clears the code), [7:4] code of
-                                           the first error since the clear,
-                                           [8] idle (RO), [9] fill busy (RO)
-0x03     ERR_COUNT   RC    0               error events; any write clears
+                                           also clears the code and
+                                           ERR_COUNT), [7:4] code of the first
+                                           error since the clear, [8] idle
+                                           (RO), [9] fill busy (RO)
+0x03     ERR_COUNT   RC    0               error events; any write clears, and
+                                           so does a STATUS write with bit 0
+                                           set
 0x04     BEAT_COUNT  RC    0               output beats; any write clears
 0x05     FILL_COUNT  RC    0               completed fills; any write clears
 0x06     SCRATCH     RW    0               free for the master
 =======  ==========  ====  ==============  =====================================
 
+The ID's low byte is the revision. It reads 0x01 on the revisions
+with change request CR1 (eco1 on the base, revb_eco1 on revision B);
+the base and revision B read 0x00 there, and on them a STATUS write
+leaves ERR_COUNT as it is.
+
 The counters are 32 bits wide and wrap. Bit 0 of PIC_SIZE is not
 stored and reads 0. STATUS.idle is 1 when no command, strip, fill or
 residual discard is pending and the last row has left the pipeline. PIC_SIZE must be written only while STATUS.idle is 1; a
@@ -276,8 +285,8 @@
 =========================================  ======================================
 requests                                   outcome
 =========================================  ======================================
-STATUS.err clear and a new error, one      err stays 1, code is the new error's
-cycle
+STATUS.err clear and a new error, one      err stays 1, code is the new error's;
+cycle                                      ERR_COUNT reads 1
 counter clear and increment, one cycle     the counter reads 1
 fill and a prologue read on one half       cannot meet: a reserved half is
                                            never filled
