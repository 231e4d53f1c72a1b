Specification and interface: saturating counters and the overflow flags

--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -136,7 +136,7 @@
 Each set has four 128-word macros, one for each counter group, and each
 64-bit word holds two 32-bit counters for one bin, the low half for the other
 track's written bit 0.
-Every counter wraps at 2**32.
+Every counter saturates at full scale, 2**32 - 1.
 While one set fills, firmware may read, preload and clear the other.
 
 Schedule
@@ -263,6 +263,17 @@
 Firmware preload and clear write only the access set, and fill-set updates
 never forward from them, because the sets differ.
 
+An increment that finds its counter at full scale writes it back unchanged
+and raises the overflow event of the set that its step is tagged with.
+The tag alone decides the set.
+A window's last decoded steps reach the increment about 15 cycles after
+their backward read, when the fill set may already have changed at a swap,
+and their overflows still count toward the set that they were counted in.
+The forwarded word is the counter's value for this test, like the stored
+one.
+Each event sets a sticky overflow flag of its set in the register slave,
+and firmware reads the flags in ``STATUS``.
+
 Clocks, reset and modes
 -----------------------
 
@@ -449,6 +460,7 @@
 ``clear_busy``         1          a clear is running
 ``evt_swap_done``      1          pulse when the access set changes
 ``evt_drain_done``     1          pulse when the drain's last histogram write is done
+``evt_overflow``       2          pulse for a set whose increment found its counter at full scale
 =====================  =========  ==========================================================================
 
 The sequencer drives the detector with two sample streams, each word in the
@@ -530,7 +542,7 @@
 and LLR
 =======================  ===========  =====  ======================================  =============
 
-Of 6,953 flops, 6,448 (92.7%) are behind a gate at width 10.
+Of 6,955 flops, 6,448 (92.7%) are behind a gate at width 10.
 The largest group left on a multiplexer is the read address (14 flops).
 Physical plan
 -------------
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -126,10 +126,9 @@
 =========  =================  ======  ==============================================================
 0x000      ``CTRL``           W       bit 0 RUN, bit 1 STOP, bit 2 CLEAR, bit 3 SWAP (commands,
                                       read as 0)
-0x004      ``STATUS``         R       bit 0 RUNNING, bit 1 DRAINING, bit 2 ACTIVE_SET, bit 3
-                                      SWAP_PENDING, bit 4 CLEAR_BUSY, bits 9:8 reserved for the
-                                      overflow flags of sets 0 and 1 (read 0), bits 31:16
-                                      WINDOW_COUNT
+0x004      ``STATUS``         R/W1C   bit 0 RUNNING, bit 1 DRAINING, bit 2 ACTIVE_SET, bit 3
+                                      SWAP_PENDING, bit 4 CLEAR_BUSY, bit 8 OVERFLOW0, bit 9
+                                      OVERFLOW1 (write 1 to clear), bits 31:16 WINDOW_COUNT
 0x008      ``INT_ENABLE``     RW      bit 0 SWAP_DONE, bit 1 DRAIN_DONE
 0x00C      ``INT_STATUS``     RW1C    bit 0 SWAP_DONE, bit 1 DRAIN_DONE
 0x010      ``OFFSET0``        RW*     bits 5:0, reader 0 offset, two's complement
@@ -148,7 +147,8 @@
 whatever its strobes.
 Command bits and fields of up to 8 bits are written through byte lane 0, and
 ``SWAP_INTERVAL`` bits 15:8 through lane 1.
-A write to ``STATUS`` is accepted and changes nothing.
+A write to ``STATUS`` is accepted, clears each overflow flag whose bit is
+written as 1 through byte lane 1, and changes nothing else.
 All registers reset to 0.
 
 ``STATUS.ACTIVE_SET`` names the set reserved for decoding, and firmware may
@@ -191,6 +191,22 @@
 A preload writes the strobed bytes of one counter and leaves the others of its
 word unchanged.
 
+Overflow flags
+~~~~~~~~~~~~~~
+
+A counter counts up to full scale, 4,294,967,295 (0xFFFFFFFF), and stays
+there.
+``STATUS.OVERFLOWn`` is set by an increment that finds a counter of set ``n``
+at full scale, whichever set is filling by then, so a counter that only
+reaches full scale sets no flag.
+A flag stays set until firmware writes 1 to its bit, or until a CLEAR of its
+set starts.
+A preload never sets a flag, not even a preload of full scale, and neither
+does a read.
+A STATUS read in the core cycle in which a flag is set returns it as 0, and
+a read in any later cycle returns 1.
+The flags raise no interrupt, and both are 0 after reset.
+
 Collisions
 ----------
 
@@ -225,6 +241,9 @@
 link transfer and STOP in one cycle             a sample is taken only while ``smp_ready`` is 1, which is 0 from
                                                 the cycle after STOP acts
 event and firmware clear in one cycle           the event wins, and the bit stays 1
+overflow and a write of 1 to its flag in one    the overflow wins, and the flag stays 1
+cycle
+CLEAR of one set while the other overflows      only the flag of the cleared set is cleared
 reset during a preload                          the counter holds its old or its new value
 reset during a clear                            each counter holds its old value or 0
 reset while a set counts                        the set holds whole steps of both tracks, the windows
