Altair-MAP interface
====================

This is what is seen at the ports and registers of ``altair_map``.
Every timing statement counts core clock cycles of 1.25 ns unless it names
``axi_clk``.

Ports
-----

=====================  ====  =====  ======  ==========  ===================================================
port                   dir   width  edge    clock       use
=====================  ====  =====  ======  ==========  ===================================================
``clk``                in    1      south   (clock)     core clock, scan clock in shift mode; south-east
                                                        corner
``rst_n``              in    1      south   core_clk    reset, active low
``smp_valid``          in    1      west    core_clk    sample link valid
``smp_data``           in    16     west    core_clk    joint sample (see below)
``smp_ready``          out   1      west    core_clk    sample link ready, driven by a flop
``axi_awvalid``        in    1      north   axi_clk     write address valid
``axi_awready``        out   1      north   axi_clk     write address ready
``axi_awaddr``         in    14     north   axi_clk     write byte address
``axi_wvalid``         in    1      north   axi_clk     write data valid
``axi_wready``         out   1      north   axi_clk     write data ready
``axi_wdata``          in    32     north   axi_clk     write data
``axi_wstrb``          in    4      north   axi_clk     write byte strobes
``axi_bvalid``         out   1      north   axi_clk     write response valid
``axi_bready``         in    1      north   axi_clk     write response ready
``axi_bresp``          out   2      north   axi_clk     write response
``axi_arvalid``        in    1      north   axi_clk     read address valid
``axi_arready``        out   1      north   axi_clk     read address ready
``axi_araddr``         in    14     north   axi_clk     read byte address
``axi_rvalid``         out   1      north   axi_clk     read data valid
``axi_rready``         in    1      north   axi_clk     read data ready
``axi_rdata``          out   32     north   axi_clk     read data
``axi_rresp``          out   2      north   axi_clk     read response
``axi_clk_out``        out   1      north   (clock)     forwarded ``axi_clk``, rising every 2.5 ns
``irq``                out   1      north   axi_clk     interrupt, active high, level
``test_mode``          in    1      south   (static)    1 in shift mode, 0 in functional mode
``scan_en``            in    1      south   (static)    1 in shift mode, 0 in functional mode
``scan_in``            in    8      south   scan_clk    scan chain inputs
``scan_out``           out   8      south   scan_clk    scan chain outputs
=====================  ====  =====  ======  ==========  ===================================================

The sample link budget is 0.5 ns inside the block, counted from the mean
clock arrival at the registers.
The AXI and ``irq`` budget is 1.25 ns, counted from the rising edge of
``axi_clk_out`` at its pin.
Both have a minimum external delay of 0.
Drivers and loads are stated in the sign-off configuration and the
constraints.
In functional mode ``scan_out`` carries the last flop of each chain and has
no defined value.

Forwarded AXI clock
-------------------

``axi_clk_out`` is ``axi_clk`` at the north edge.
In functional mode it rises on every second rising edge of ``clk`` and is
high for the high phase of that ``clk`` pulse.
The divider keeps running through reset, so the rising edges are never less
than 2.5 ns apart.
At the first core edge that samples ``rst_n`` high (``E`` in the
specification's reset timing) the divider's phase is set, and the next rising
edges are ``E + 2``, ``E + 4`` and so on.
The period that ends at ``E + 2`` lasts 2.5 ns or 3.75 ns.
``E + 2`` is the last edge at which the logic sees reset, and ``E + 4`` the
first at which it sees none.
Before the first release after power-up the phase is arbitrary, and in a
four-state simulation ``axi_clk_out`` is unknown until ``E``.
In shift and capture modes (``test_mode`` at 1) it carries every pulse of
``clk``.

Every AXI input is sampled, and every AXI output and ``irq`` changes, only at
a rising edge of ``axi_clk_out``.
On entry into reset the ready outputs fall before the internal reset is seen.
With ``A`` the first core edge that samples ``rst_n`` low, ``smp_ready``
falls at ``A + 2``, and ``axi_awready``, ``axi_wready`` and ``axi_arready``
fall at the rising edge of ``axi_clk_out`` at ``A + 1`` or ``A + 2``.
The other AXI outputs and ``irq`` go low at the next rising edge, the first
that sees the internal reset (`Altair-MAP specification`, Reset).

Sample link
-----------

A sample transfers in each cycle in which ``smp_valid`` and ``smp_ready`` are
both 1.
``smp_data`` holds reader 0's sample in bits 5:0 and reader 1's in bits 11:6,
both two's complement, and the bits written on track 0 and track 1 in bits 12
and 13.
Bits 15:14 are reserved and ignored.
``smp_ready`` is 0 while no run is active, in reset, during a drain, and for
the rest of a period once its window is complete.
The sender may raise or drop ``smp_valid`` in any cycle.

AXI4-Lite
---------

The slave follows AXI4-Lite with 32-bit data.
It takes a write when ``axi_awvalid`` and ``axi_wvalid`` are both 1, raising
``axi_awready`` and ``axi_wready`` together for one cycle, and takes no new
write until the response has been accepted.
It takes a read when ``axi_arvalid`` is 1 and no read response is waiting.
A register write or command acts in the core cycle that ends on the
``axi_clk`` edge at which its response becomes valid, and a register read
returns the values of the core cycle that ends on the edge at which its
response becomes valid.
``axi_bresp`` and ``axi_rresp`` are OKAY (0) or SLVERR (2).
A read that returns SLVERR returns data 0.
``axi_rdata`` and ``axi_rresp`` are 0 while ``axi_rvalid`` is 0, and
``axi_bresp`` is 0 while ``axi_bvalid`` is 0.
A write that returns SLVERR changes nothing.
An address whose bits 1:0 are not zero returns SLVERR.

Register map
------------

All registers are 32 bits wide, with unused bits reading 0.
An address below 0x1000 that names no register reads 0 and ignores writes,
with OKAY.
Addresses 0x3000 to 0x3FFF return SLVERR.
Byte strobes apply to register writes and to preloads.

=========  =================  ======  ==============================================================
address    name               access  fields
=========  =================  ======  ==============================================================
0x000      ``CTRL``           W       bit 0 RUN, bit 1 STOP, bit 2 CLEAR, bit 3 SWAP (commands,
                                      read as 0)
0x004      ``STATUS``         R       bit 0 RUNNING, bit 1 DRAINING, bit 2 ACTIVE_SET, bit 3
                                      SWAP_PENDING, bit 4 CLEAR_BUSY, bits 9:8 reserved for the
                                      overflow flags of sets 0 and 1 (read 0), bits 31:16
                                      WINDOW_COUNT
0x008      ``INT_ENABLE``     RW      bit 0 SWAP_DONE, bit 1 DRAIN_DONE
0x00C      ``INT_STATUS``     RW1C    bit 0 SWAP_DONE, bit 1 DRAIN_DONE
0x010      ``OFFSET0``        RW*     bits 5:0, reader 0 offset, two's complement
0x014      ``OFFSET1``        RW*     bits 5:0, reader 1 offset, two's complement
0x018      ``SCALE``          RW*     bits 3:0, distance shift
0x01C      ``BIN_SHIFT``      RW*     bits 2:0, LLR shift before binning
0x020      ``SWAP_INTERVAL``  RW*     bits 15:0, windows per set, 0 for no automatic swap
0x040+4i   ``TARGET0[i]``     RW*     bits 6:0, reader 0 target level ``i`` (0 to 15), two's complement
0x080+4i   ``TARGET1[i]``     RW*     bits 6:0, reader 1 target level ``i`` (0 to 15), two's complement
0x1000     ``HIST0``          RW      set 0 counters, 4 KiB
0x2000     ``HIST1``          RW      set 1 counters, 4 KiB
=========  =================  ======  ==============================================================

RW* registers can be written only while ``STATUS.RUNNING`` is 0.
A write to one of them while it is 1 returns SLVERR and changes nothing,
whatever its strobes.
Command bits and fields of up to 8 bits are written through byte lane 0, and
``SWAP_INTERVAL`` bits 15:8 through lane 1.
A write to ``STATUS`` is accepted and changes nothing.
All registers reset to 0.

``STATUS.ACTIVE_SET`` names the set reserved for decoding, and firmware may
access the other.
``WINDOW_COUNT`` counts the decoded windows tagged since the last run
started, and stops at 65,535.
``irq`` is 1 while any bit of ``INT_STATUS`` and the same bit of
``INT_ENABLE`` are both 1.

Commands
~~~~~~~~

A write to ``CTRL`` with more than one command bit set returns SLVERR and
does nothing.
A write with none is accepted and does nothing.

=========  ===============================================================  ===================
command    effect                                                           refused (SLVERR)
=========  ===============================================================  ===================
RUN        starts a run with window 0                                       while RUNNING
STOP       stops the run, keeps the window being written if it is           never; no effect
           complete, drains, then raises DRAIN_DONE                         when not running
                                                                            or draining
CLEAR      zeroes the 1,024 counters of the set that firmware may access,   while CLEAR_BUSY or
           in 128 cycles                                                    SWAP_PENDING
SWAP       requests a swap, taken at the next period start with no clear    never; no effect
           running, or once no run is active; raises SWAP_DONE              while SWAP_PENDING
=========  ===============================================================  ===================

Histogram access
~~~~~~~~~~~~~~~~

The counter at byte offset ``o`` of a set's 4 KiB lies in counter group
``o[11:10]``, bin ``o[9:3]`` and half ``o[2]``.
Group 0 is track 0 with written bit 0, group 1 track 0 with bit 1, group 2
track 1 with bit 0 and group 3 track 1 with bit 1.
Half 0 counts LLRs for which the other track's written bit was 0.
A read or preload of the set that ``STATUS.ACTIVE_SET`` names, or of either
set while CLEAR_BUSY is 1, returns SLVERR.
A preload writes the strobed bytes of one counter and leaves the others of its
word unchanged.

Collisions
----------

==============================================  ===================================================================
case                                            outcome
==============================================  ===================================================================
read and write accepted in one ``axi_clk``      the write acts first, and the read returns the value after it
cycle
write to RW* register during a run              SLVERR, nothing changes
RUN while running or draining                   SLVERR
STOP while draining, or with no run             OKAY, no effect
SWAP while a swap is pending                    OKAY, one swap
SWAP while a clear runs                         pending until the clear ends, then taken at the next period
                                                start, or at once with no run active
CLEAR while a swap is pending                   SLVERR, and firmware retries after SWAP_DONE
CLEAR while a clear runs                        SLVERR
CLEAR acting in cycles 0 to 2 (0 to 1 in        OKAY, and the swap is taken at the first period start after the
period 0) of a period at whose start an         clear ends
automatic swap request is raised
CLEAR and a histogram access in one             the clear acts first, and the access returns SLVERR
``axi_clk`` cycle
SWAP acting in the first cycle of a period      taken at that period's start or the next one (order free)
histogram access to the active set              SLVERR
histogram access during a clear                 SLVERR
histogram access as the swap completes          the access acts wholly on the set named by ``STATUS.ACTIVE_SET``
                                                when it is taken: it completes before the access set changes,
                                                or is refused
preload or clear beside decoding                acts only on the access set; a count of the filling set is never
                                                lost or moved
link transfer and run start in one cycle        the run starts in the cycle after RUN acts, and ``smp_ready``
                                                rises in that cycle
link transfer and STOP in one cycle             a sample is taken only while ``smp_ready`` is 1, which is 0 from
                                                the cycle after STOP acts
event and firmware clear in one cycle           the event wins, and the bit stays 1
reset during a preload                          the counter holds its old or its new value
reset during a clear                            each counter holds its old value or 0
reset while a set counts                        the set holds whole steps of both tracks, the windows
                                                before the reset and a prefix of the one in progress
event on either core edge between two           seen exactly once, as a sticky bit
``axi_clk`` edges
==============================================  ===================================================================

Interrupt
---------

``irq`` is a level on ``axi_clk``.
SWAP_DONE is set when the access set changes, and DRAIN_DONE when a run's
drain has ended.
Firmware clears a bit by writing 1 to it.
