Specification and interface: the overflow interrupt, INT_ENABLE and INT_STATUS bit 2

--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -273,6 +273,10 @@
 one.
 Each event sets a sticky overflow flag of its set in the register slave,
 and firmware reads the flags in ``STATUS``.
+An event that finds its set's flag at 0, or that meets a clear of that flag
+in the same cycle, also sets the overflow interrupt bit, ``INT_STATUS`` bit
+2, which raises ``irq`` while ``INT_ENABLE`` bit 2 is 1, as the interface
+description gives it (Overflow flags).
 
 Clocks, reset and modes
 -----------------------
@@ -542,7 +546,7 @@
 and LLR
 =======================  ===========  =====  ======================================  =============
 
-Of 6,955 flops, 6,448 (92.7%) are behind a gate at width 10.
+Of 6,957 flops, 6,448 (92.7%) are behind a gate at width 10.
 The largest group left on a multiplexer is the read address (14 flops).
 Physical plan
 -------------
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -129,8 +129,8 @@
 0x004      ``STATUS``         R/W1C   bit 0 RUNNING, bit 1 DRAINING, bit 2 ACTIVE_SET, bit 3
                                       SWAP_PENDING, bit 4 CLEAR_BUSY, bit 8 OVERFLOW0, bit 9
                                       OVERFLOW1 (write 1 to clear), bits 31:16 WINDOW_COUNT
-0x008      ``INT_ENABLE``     RW      bit 0 SWAP_DONE, bit 1 DRAIN_DONE
-0x00C      ``INT_STATUS``     RW1C    bit 0 SWAP_DONE, bit 1 DRAIN_DONE
+0x008      ``INT_ENABLE``     RW      bit 0 SWAP_DONE, bit 1 DRAIN_DONE, bit 2 OVERFLOW
+0x00C      ``INT_STATUS``     RW1C    bit 0 SWAP_DONE, bit 1 DRAIN_DONE, bit 2 OVERFLOW
 0x010      ``OFFSET0``        RW*     bits 5:0, reader 0 offset, two's complement
 0x014      ``OFFSET1``        RW*     bits 5:0, reader 1 offset, two's complement
 0x018      ``SCALE``          RW*     bits 3:0, distance shift
@@ -205,7 +205,21 @@
 does a read.
 A STATUS read in the core cycle in which a flag is set returns it as 0, and
 a read in any later cycle returns 1.
-The flags raise no interrupt, and both are 0 after reset.
+Both flags are 0 after reset.
+
+An overflow event is an increment that finds a counter of set ``n`` at full
+scale; it sets ``STATUS.OVERFLOWn`` at the end of its core cycle.
+``INT_STATUS.OVERFLOW`` (bit 2) is set at the end of each core cycle in which
+an overflow event of either set finds that set's flag at 0, or meets a clear
+of that flag in the same cycle, by a write of 1 to its ``STATUS`` bit or by a
+CLEAR of its set.
+It is therefore set once for each rise of either flag, and again whenever a
+flag stays 1 only because its event won over its clear, so that firmware
+which clears ``INT_STATUS.OVERFLOW`` and then re-arms a flag by writing 1 to
+it loses no interrupt.
+An event that finds its flag at 1 with no clear of it in the same cycle does
+not set the bit, and neither does a clear of a flag with no event, so the bit
+stays 0 after such a clear until the next event.
 
 Collisions
 ----------
@@ -243,19 +257,25 @@
 event and firmware clear in one cycle           the event wins, and the bit stays 1
 overflow and a write of 1 to its flag in one    the overflow wins, and the flag stays 1
 cycle
+overflow that sets bit 2 and a write of 1 to    the overflow wins, and bit 2 stays 1
+``INT_STATUS.OVERFLOW`` in one cycle
+overflow while its flag is already 1            the flag stays 1, and ``INT_STATUS.OVERFLOW`` is unchanged
+overflow and a clear of its flag (a write of 1  the flag stays 1, and ``INT_STATUS.OVERFLOW`` is set
+to it, or a CLEAR of its set) in one cycle
+clear of a flag with no overflow in the cycle   the flag goes to 0, and ``INT_STATUS.OVERFLOW`` is unchanged
 CLEAR of one set while the other overflows      only the flag of the cleared set is cleared
 reset during a preload                          the counter holds its old or its new value
 reset during a clear                            each counter holds its old value or 0
 reset while a set counts                        the set holds whole steps of both tracks, the windows
                                                 before the reset and a prefix of the one in progress
-event on either core edge between two           seen exactly once, as a sticky bit
-``axi_clk`` edges
+event on either core edge between two           seen exactly once, as a sticky bit, for ``INT_STATUS``
+``axi_clk`` edges                               bits 0 to 2 alike
 ==============================================  ===================================================================
 
 Interrupt
 ---------
 
 ``irq`` is a level on ``axi_clk``.
-SWAP_DONE is set when the access set changes, and DRAIN_DONE when a run's
-drain has ended.
+SWAP_DONE is set when the access set changes, DRAIN_DONE when a run's
+drain has ended, and OVERFLOW as the overflow flags' section gives it.
 Firmware clears a bit by writing 1 to it.
