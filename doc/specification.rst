Altair-MAP specification
========================

Altair-MAP measures the read margin of two adjacent tracks of a hard drive.
It takes one joint sample per cycle from the read channel's two equalizers,
decodes both tracks with a windowed max-log-MAP detector over a 16-state joint
trellis, and counts the log-likelihood ratio (LLR) of every decoded bit in
histograms that firmware reads over AXI4-Lite.
The block is flat, runs at 800 MHz in ASAP7, and holds about 50,000 cells
around 15 SRAM macros.

The ports and registers are specified in the interface description
(`Altair-MAP interface`).
This document gives the function, the arithmetic, the schedule, the clocks
and resets, and the physical plan.

Function
--------

Samples
~~~~~~~

Each transfer on the sample link carries one joint sample ``n``:

============  ======  ==================================================
field         bits    meaning
============  ======  ==================================================
``r0[n]``     5:0     reader 0 sample, two's complement
``r1[n]``     11:6    reader 1 sample, two's complement
``x[n]``      12      bit written on track 0
``y[n]``      13      bit written on track 1
(reserved)    15:14   ignored
============  ======  ==================================================

The window writer adds the reader's offset register (6-bit two's complement)
to each reader sample.
The sum is a 7-bit two's complement value from -64 to 62 and is never
saturated.
In what follows ``r0`` and ``r1`` denote these offset samples.

Trellis
~~~~~~~

The joint state before sample ``n`` holds the two previous written bits of
each track, ``s = {x[n-1], x[n-2], y[n-1], y[n-2]}``, with ``x[n-1]`` as bit 3
and ``y[n-2]`` as bit 0.
Each state has four branches, one for each pair of new bits ``(a, b) =
(x[n], y[n])``, and the branch leads to ``s' = {a, s[3], b, s[1]}``.
A branch is numbered ``{s, a, b}``, six bits, so the 64 branches are 0 to 63.

Each reader has 16 target levels (7-bit two's complement).
Reader 0's target for a branch is ``T0[{a, s[3], s[2], b}]`` and reader 1's
is ``T1[{b, s[1], s[0], a}]``.
Each reader sees its own track's new bit and two previous bits, and the
other track's new bit as interference.

Branch metric
~~~~~~~~~~~~~

Metrics are likelihoods, so a larger value is better everywhere.
With ``W`` the state-metric width (parameter ``SM_WIDTH``, 8 to 10, 10 in this
design):

=====================  ==========================================================
quantity               definition
=====================  ==========================================================
``Dmax``               ``2**(W-4) - 1`` (63 at ``W`` = 10)
``Bmax``               ``2**(W-3) - 2`` (126 at ``W`` = 10)
``d0[i]``              ``min((r0 - T0[i])**2 >> SCALE, Dmax)``
``d1[j]``              ``min((r1 - T1[j])**2 >> SCALE, Dmax)``
``B(s, a, b)``         ``Bmax - d0[{a, s[3], s[2], b}] - d1[{b, s[1], s[0], a}]``
=====================  ==========================================================

``SCALE`` is a 4-bit register, so the shift is 0 to 15.
Because ``2 * Dmax = Bmax``, every branch metric lies in ``[0, Bmax]``.

Recursions
~~~~~~~~~~

A window holds 64 samples, numbered ``t = 0`` to 63 inside the window.
The forward metrics start equal and the backward metrics end equal:

- ``A[0](s) = 0`` and ``A[t+1](s') = max over the four branches (s, a, b) into s' of A[t](s) + B[t](s, a, b)``
- ``G[64](s) = 0`` and ``G[t](s) = max over the four branches (s, a, b) out of s of B[t](s, a, b) + G[t+1](s')``

Every state reaches every state in two steps and ``B`` lies in ``[0, Bmax]``,
so after the first step the forward metrics of one step spread over at most
``2 * Bmax``, and the backward metrics likewise.
Two candidates of one state therefore differ by at most ``3 * Bmax``, which
is 378 at ``W`` = 10 and below ``2**(W-1)`` (512 at ``W`` = 10) for every
legal ``W``.
The hardware keeps every state metric modulo ``2**W`` and compares two
metrics by the sign of their difference modulo ``2**W``.
This comparison is exact, with a margin of 4/3, and the metrics need no
normalization.
The saturation of each reader's distance at ``Dmax`` is part of this bound
and must not be widened without widening ``W``.

LLR
~~~

For each decoded step the LLR of each track is the difference of two maxima
over 32 branches:

- ``L0[t] = max over branches with a = 1 of S - max over branches with a = 0 of S``
- ``L1[t] = max over branches with b = 1 of S - max over branches with b = 0 of S``
- ``S(s, a, b) = A[t](s) + B[t](s, a, b) + G[t+1](s')``

A positive LLR favours a written 1.
The hardware subtracts the metric of state 0 from every forward metric and
from every backward metric before it forms the sums.
The offsets cancel in the difference, and the re-referenced metrics lie
within ``2 * Bmax`` of zero, so they fit in ``W`` bits two's complement and the
sums in ``W + 2`` bits.
Taking the branch of the best 1 and changing the bit shows that ``|L| <= 3 *
Bmax``, so an LLR fits in ``W + 1`` bits two's complement.
The LLR is therefore the exact max-log LLR of unbounded integer arithmetic,
and the reference model computes it so.

Histograms
~~~~~~~~~~

Each LLR is binned as ``bin = clamp((L >>> BIN_SHIFT) + 64, 0, 127)``, where
``>>>`` is an arithmetic shift and ``BIN_SHIFT`` is a 3-bit register.
A track's bin is counted by track, by that track's written bit and by the
other track's written bit:

======================  ===================  ==================
LLR                     counter group        half of the word
======================  ===================  ==================
``L0[t]``               track 0, ``x[t]``    ``y[t]``
``L1[t]``               track 1, ``y[t]``    ``x[t]``
======================  ===================  ==================

The histogram has two sets.
Each set has four 128-word macros, one for each counter group, and each
64-bit word holds two 32-bit counters for one bin, the low half for the other
track's written bit 0.
Every counter wraps at 2**32.
While one set fills, firmware may read, preload and clear the other.

Schedule
--------

Windows and periods
~~~~~~~~~~~~~~~~~~~

Samples are numbered from the start of a run.
Window ``k`` holds samples ``48k`` to ``48k + 63``, so consecutive windows
share 16 samples.
Steps 0 to 7 and 56 to 63 of a window are warm-up, and steps 8 to 55 are
decoded, so every sample from 8 on is decoded exactly once while the run
lasts.

Work is organized in periods of at least 64 cycles.
Period ``p`` is the period in which the writer takes window ``p``:

=======  ===============================  =============================  =============================================
period   window writer                    forward recursion              backward recursion, LLR, histogram
=======  ===============================  =============================  =============================================
``p``    window ``p`` into bank ``p``     window ``p-1`` from bank       window ``p-2`` from bank ``p-2``, forward
         mod 4, its last 16 samples also  ``p-1``, forward metrics into  metrics from store half ``p`` mod 2, in
         into bank ``p+1`` mod 4          store half ``p-1`` mod 2       reverse
=======  ===============================  =============================  =============================================

Banks are numbered from the start of the run.
Window 0 takes 64 new samples.
Every later window takes 48, because its first 16 were written into its bank
during the period before.
The forward recursion runs steps 0 to 63 in cycles 0 to 63 of the period and
the backward recursion runs steps 63 down to 0 in the same cycles.

A period lasts 64 cycles, or longer while the writer's window is incomplete.
The next period starts in the cycle after the later of the period's cycle 63
and the cycle in which the window's last sample is taken, or after cycle 63
when a stop is pending.
Every cycle in which the link runs dry therefore costs a cycle of
throughput.
The writer never takes a sample of window ``p+1`` during period ``p``,
because its overlap would be written into the bank that the backward
recursion reads.
``smp_ready`` is low for the rest of a period once its window is complete.
With ``smp_valid`` held high the link takes 48 samples in every 64 cycles,
and 48 bit pairs are decoded in every period, the required throughput.

Run, stop and drain
~~~~~~~~~~~~~~~~~~~

A run starts with period 0 in the cycle after the run command acts.
At a stop command the writer takes no further sample.
The window being written is kept if complete and dropped if not, and the
period ends at its cycle 63, or with the stop's own cycle if that is cycle 63
or later.
A sample taken in the stop's own cycle still counts toward the window.
Two drain periods follow, with the link not ready, so that the forward and
backward recursions finish every kept window.
The run ends when the last histogram write of the second drain period is
done, which raises the drain-done event.

A window is decoded only if it was completely written during the run.
The LLRs of every other window, which includes the windows of the backward
passes of periods 0 and 1 and a dropped window, are masked and counted
nowhere.

Histogram sets and swaps
~~~~~~~~~~~~~~~~~~~~~~~~

Two set pointers serve different purposes:

- The fill set tags each window when its backward pass starts. Every LLR of
  the window is counted in that set, wherever the swap falls.
- The access set is the one firmware may read, preload and clear. It changes
  only after the last histogram write tagged with the old fill set.

A swap request is taken at the next period start at which no clear is
running.
The fill set changes there, so the window whose backward pass starts then is
the first of the new set.
A marker travels with that window's first step (a warm-up step) down the
LLR pipeline, behind every write of the window before.
When the marker reaches the histogram, the access set changes and the
swap-done event is raised.
The new window's first write comes at least 8 cycles later, so no firmware
access can meet a decoding write in one set.

With no run active and the drain complete, a swap request takes effect at
once, changes both pointers and raises swap done.
Unless a clear runs at both drain period starts, a swap that is pending at a
stop is taken at a period start of the drain, and so completes before drain
done.
A swap requested after the second drain period has started, or held back
past that start by a clear, is taken when the run ends, once no clear runs.

If the swap interval ``N`` is not zero, a swap is requested at each period
start at which at least ``N`` decoded windows have been tagged with the fill
set since it became the fill set.
The request is raised in cycle 1 of that period and shows in
``STATUS.SWAP_PENDING`` from cycle 2.
A clear command is judged in the cycle before it acts, so one that acts in
cycles 0 to 2 of that period is accepted, and the swap then waits for the
clear to end.
From cycle 3 on a clear command is refused until swap done.
Each set then receives ``N`` windows, or more where a clear delays the swap.
The count toward the next automatic swap carries over from one run to the
next, and the second drain period raises no request.
The count stops at 65,535.

Where the count carried over already reaches ``N`` when a run starts, the
request is raised in cycle 0 of period 0, and a clear command is refused from
cycle 2 on.
At an interval of 1 the swap taken at the same period start is pending until
its swap done, so the request is raised in the cycle after that, and only a
clear command that acts in the cycle after the request is accepted.

Histogram update
~~~~~~~~~~~~~~~~

Each track makes one read-increment-write per cycle in a macro of its own,
so each two-port macro sees at most one read and one write in a cycle.
Whole 64-bit words are written, with the write mask tied high.
A read that cannot yet see an earlier update's write takes that update's
word instead, when set, macro and word are all equal.
Firmware preload and clear write only the access set, and fill-set updates
never forward from them, because the sets differ.

Clocks, reset and modes
-----------------------

Clocks
~~~~~~

=============  ========  =========  ==================================================
clock          mode      period     source
=============  ========  =========  ==================================================
``core_clk``   func      1.25 ns    port ``clk``
``axi_clk``    func      2.5 ns     ``core_clk`` through a clock gate whose enable
                                    toggles every cycle, at the root of the tree
``scan_clk``   shift     10 ns      port ``clk``, and the gate passes every pulse
=============  ========  =========  ==================================================

``axi_clk`` is synchronous to ``core_clk`` and rises on every second core
edge.
It is high for the high phase of the ``clk`` pulse that the gate passes
(625 ps in every 2.5 ns).
Logic on ``core_clk`` that exchanges data with logic on ``axi_clk`` is timed
as one domain.
Commands from the register slave act in the single core cycle that ends on an
``axi_clk`` edge.
Events raised on ``core_clk`` for the slave set sticky bits that the slave
reads as levels and firmware clears.

``axi_clk_out`` carries ``axi_clk`` to the north edge as a forwarded clock,
from a branch of the divider's tree of its own, so that the fabric bridge can
clock its block-side registers from it.
The AXI and ``irq`` port budgets count from its rising edge at the pin.
In functional mode its rising edges are never less than 2.5 ns apart, during
and after reset included.

Reset
~~~~~

``rst_n`` is active low and synchronous to ``core_clk``.
It passes through a three-stage register pipeline and then resets the logic
of both clocks together, synchronously.
There is no reset of one clock alone.
While the internal reset is active, every gate of registers with a
synchronous reset is forced open.
The divider keeps dividing through reset, so ``axi_clk`` logic sees reset on
every second core edge.

Let ``A`` be the first core edge at which ``rst_n`` is sampled low.
``core_clk`` logic sees reset from ``A + 3`` on, and ``axi_clk`` logic from
its first edge at or after ``A + 3``, which is ``A + 3`` or ``A + 4``.

Let ``E`` be the first core edge at which ``rst_n`` is sampled high.
The divider's phase is set once, at that edge: its toggle is cleared there,
whatever its value, so ``axi_clk`` does not rise at ``E + 1`` and rises at
``E + 2``, ``E + 4`` and so on.
Before ``E`` it rose either at ``E`` or at ``E - 1``, so the period that ends
at ``E + 2`` lasts two or three core periods and is never shortened.
The internal reset is released at ``E + 2``, the last edge at which the logic
sees reset, which is always an ``axi_clk`` edge.
The ``axi_clk`` logic therefore sees reset once more after the phase is set,
also in a four-state simulation in which the divider starts unknown.
The first ``axi_clk`` edge at which the logic sees no reset is ``E + 4``.
Before the first release after power-up the divider's phase is arbitrary.
So that the block's ``axi_clk`` edges coincide with the fabric bridge's
400 MHz edges, ``rst_n`` must first be sampled high on a core edge that is
also a rising edge of the fabric's 400 MHz clock.
The integration notes describe how the bridge meets or checks this rule with
``axi_clk_out``.

The minimum reset length is 8 core cycles (``rst_n`` low at 8 consecutive
core edges).
That covers the three pipeline stages and at least four ``axi_clk`` edges
under reset, whatever the divider's phase, and the reset of every register.

Each ready output falls at the last edge of its own clock before the logic
sees reset, so that no transfer completes at an edge at which the logic sees
reset.
``smp_ready`` falls at ``A + 2`` and is 0 at every core edge from ``A + 3``
through ``E + 3``.
``axi_awready``, ``axi_wready`` and ``axi_arready`` fall at ``A + 1`` or
``A + 2``, whichever is an ``axi_clk`` edge, and stay 0 through ``E + 2``.
A transfer still completes at that edge if its ready was already 1, because
the logic is not in reset there.
The AXI readies can rise at ``E + 4`` at the earliest, so a request held
across the reset is taken at ``E + 4`` or later and answered.
``axi_bvalid``, ``axi_bresp``, ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
and ``irq`` go low at the first ``axi_clk`` edge that sees reset, ``A + 3``
or ``A + 4``.

Every register that holds control state or drives an output has a
synchronous reset.
Pure data-path registers whose every use is qualified by a reset control bit
have none, which saves a gate in front of each of about 5,500 flops.

Modes
~~~~~

========  ============  ==========  ======================================================
mode      test_mode     scan_en     clocking
========  ============  ==========  ======================================================
func      0             0           ``core_clk`` and ``axi_clk``
shift     1             1           every flop, those of ``axi_clk`` included, shifts on
                                    ``scan_clk`` at 100 MHz
========  ============  ==========  ======================================================

Every flop is a scan flop.
Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, stitched by
placement, with a lock-up latch where a chain passes from one clock branch to
the other.
Every clock gate takes ``scan_en`` as its test enable.
The sign-off modes fix ``test_mode`` and ``scan_en`` by case analysis.
The flow times one constraint set with both left free, so that shift paths
behind the gates get hold repair.

Memories
--------

============================  =====  ========================  ==================================================
role                          count  macro                     use
============================  =====  ========================  ==================================================
sample bank                   4      ``fakeram7_64x21``        one window each, bits 6:0 ``r0``, 13:7 ``r1``,
                                                               14 ``x``, 15 ``y``, bits 20:16 written 0 and unread
forward-metric store          3      ``fakeregfile_128x64``    address ``{half, t}``, one word of 16 state
                                                               metrics (state ``s`` at bits ``W*s`` and up),
                                                               split over the three macros
histogram                     8      ``fakeregfile_128x64``    macro = set, track and that track's written bit,
                                                               word = bin
============================  =====  ========================  ==================================================

Only the wrappers ``amap_sram_bank`` and ``amap_regfile`` name the macros.
The kit ships no usable simulation model of either, so the project writes
its own (``models/``).
Both are read and written on the rising clock edge.
A read returns the word stored before that edge.
The sample bank never reads and writes in one cycle.

Implementation units
--------------------

========================  ========================================================================
module                    job
========================  ========================================================================
``altair_map``            top level, reset pipeline, wiring
``amap_window_writer``    link handshake, offsets, the four sample banks and their read ports
``amap_sequencer``        periods, bank rotation, run, stop and drain, window masks, set tags,
                          swap requests
``amap_detector``         the detector data path: two branch-metric units, two ACS arrays, the
                          forward-metric store and the LLR unit
``amap_branch_metric``    distances and 64 branch metrics, pipelined (two instances)
``amap_acs_array``        16 ACS units, forward or backward (two instances)
``amap_metric_store``     three two-port macros, 192-bit words
``amap_llr``              re-reference, 64 sums, four 32-input max trees, two differences
``amap_histogram``        binning, read-increment-write with forwarding, access set, firmware
                          access, clear
``amap_axi_regs``         AXI4-Lite slave on ``axi_clk``, registers on ``core_clk``, interrupt
``amap_clock_gen``        divide-by-2 gate for ``axi_clk``, ``axi_tick``
``amap_clock_gate``       wrapper of the kit's clock gate with test enable
``amap_sram_bank``        wrapper of ``fakeram7_64x21``
``amap_regfile``          wrapper of ``fakeregfile_128x64``
========================  ========================================================================

Internal signals
~~~~~~~~~~~~~~~~

Every signal below is on ``core_clk`` unless stated.

=====================  =========  ==========================================================================
signal                 width      meaning
=====================  =========  ==========================================================================
``reset``              1          internal synchronous reset, active high, the reset pipeline's output
``axi_clk``            1          divided clock from ``amap_clock_gen``
``axi_tick``           1          1 in each core cycle that ends on an ``axi_clk`` edge (every cycle in reset)
``cfg_offset0/1``      6, 6       reader offsets
``cfg_scale``          4          distance shift
``cfg_bin_shift``      3          LLR shift before binning
``cfg_swap_interval``  16         windows per set, 0 for no automatic swap
``cfg_targets``        224        target ``i`` of reader 0 at bits ``7*i`` and up, reader 1's at ``7*(16+i)``
``cmd_run``, ...       1 each     ``cmd_run``, ``cmd_stop``, ``cmd_clear``, ``cmd_swap``: one-cycle pulses
                                  from the register slave, each in an ``axi_tick`` cycle
``run_active``         1          from the run command until drain done
``draining``           1          from the stop until drain done
``swap_pending``       1          a swap requested and not yet completed (until ``evt_swap_done``)
``window_count``       16         windows tagged since the run started, saturating
``fill_set``           1          set that tags the next window (sequencer)
``access_set``         1          set that firmware may access (histogram); status shows its complement
``clear_busy``         1          a clear is running
``evt_swap_done``      1          pulse when the access set changes
``evt_drain_done``     1          pulse when the drain's last histogram write is done
=====================  =========  ==========================================================================

The sequencer drives the detector with two sample streams, each word in the
cycle after the bank returns it:

========================  ============  =====================================================================
signal                    width         meaning
========================  ============  =====================================================================
``fwd_valid``             1             a forward step
``fwd_first``             1             step 0, take ``A[0] = 0``
``fwd_half``, ``fwd_t``   1, 6          store address of ``A[t]``
``fwd_r0``, ``fwd_r1``    7, 7          offset samples
``bwd_valid``             1             a backward step
``bwd_first``             1             step 63, take ``G[64] = 0``
``bwd_half``, ``bwd_t``   1, 6          store address of ``A[t]`` to read
``bwd_r0``, ``bwd_r1``    7, 7          offset samples
``bwd_x``, ``bwd_y``      1, 1          written bits
``bwd_tag``               4             bit 0 decode (a decoded step of a kept window), bit 1 set, bit 2 swap
                                        marker, bit 3 drain marker; carried unchanged to the LLR output
========================  ============  =====================================================================

The detector returns ``llr_valid``, ``llr0`` and ``llr1`` (``W + 1`` bits
each), ``llr_x``, ``llr_y`` and ``llr_tag``, all of one step, in one cycle,
at a fixed latency after the backward step.
The histogram counts a step when ``llr_valid`` and tag bit 0 are both 1.
It changes the access set when tag bit 2 arrives with ``llr_valid``, and
raises drain done when tag bit 3 arrives with ``llr_valid``.
The sequencer sends both markers on warm-up steps.

The register slave reaches the histogram through a request handshake on
``core_clk``:

=====================  =========  ======================================================================
signal                 width      meaning
=====================  =========  ======================================================================
``hist_req``           1          one-cycle pulse in an ``axi_tick`` cycle
``hist_write``         1          preload, else read
``hist_set``           1          set named by the address
``hist_index``         10         ``{group[1:0], bin[6:0], half}``: address bits 11:2
``hist_wdata``         32         preload data
``hist_wstrb``         4          byte strobes of the preload
``hist_done``          1          one-cycle pulse, at most 8 cycles after the request
``hist_error``         1          with ``hist_done``: the set is not the access set, or a clear runs
``hist_rdata``         32         with ``hist_done``: the counter
=====================  =========  ======================================================================

Clock gates
~~~~~~~~~~~

Every register group of 16 or more flops that holds its value under a common
enable is clocked through a gate, an ``amap_clock_gate`` with ``scan_en`` as
its test enable.
Smaller groups keep a load multiplexer.
Gates of ``core_clk`` groups take ``clk`` at one depth of the tree.
Gates of ``axi_clk`` groups take ``axi_clk`` below the divider, because their
enables come from AXI inputs late in the ``axi_clk`` cycle.
A gate whose registers have a synchronous reset is forced open while
``reset`` is 1, so they see every reset edge.
The other gates follow their enable alone.

=======================  ===========  =====  ======================================  =============
gate                     clock        flops  enable                                  open in reset
=======================  ===========  =====  ======================================  =============
``axi_clk`` divider      ``clk``      (all)  toggles every cycle, open when          no
                                             ``test_mode`` is 1
target levels            ``clk``      224    a target write acts                     yes
configuration words      ``clk``      35     a write to an offset, scale, bin shift  yes
                                             or swap interval word acts
histogram answer         ``clk``      33     ``hist_done``                           no
write request            ``axi_clk``  50     a write address and data are taken      no
read response            ``axi_clk``  35     a read finishes or ``axi_rready``       yes
count stage              ``clk``      17     ``count_valid``                         no
access request           ``clk``      48     ``hist_req``                            no
access word              ``clk``      64     the access's read returns               no
tag count                ``clk``      16     a swap is taken or a window is kept     yes
window count             ``clk``      16     a run starts or a window is kept        yes
detector, forward side   ``clk``      (all)  ``run_active``                          yes
detector, backward side  ``clk``      (all)  ``run_active``                          yes
and LLR
=======================  ===========  =====  ======================================  =============

Of 6,953 flops, 6,448 (92.7%) are behind a gate at width 10.
The largest group left on a multiplexer is the read address (14 flops).
Physical plan
-------------

Sizes
~~~~~

The plan put about 56,000 cells after synthesis against a required 50,000.
The first synthesis gave 29,300, 31,600 and 33,900 cells at state-metric
widths 8, 9 and 10 (run r01), so the width is 10 and the planned size is
corrected to about 34,000 cells.
At width 10 the cells take 5,450 um2 with every flop at its scan flop's area,
and the macros 3,337 um2 (4 x 61.7 and 11 x 280.9 um2).
At 48% starting utilization and 3:2 the core is 166.32 x 110.16 um
(18,322 um2), inside a die of 168.48 x 112.32 um.
The outline was frozen with the RTL and no longer follows the netlist.

Floorplan
~~~~~~~~~

==============================  ====================================================================
region                          contents
==============================  ====================================================================
west edge, middle               ``smp_*`` pins, the four sample banks in a column flush with the edge,
                                pins facing east
west channel                    window writer, bank multiplexers, port buffers
west macro column               the three forward-metric stores stacked at x about 12 um, pins east
centre west                     branch metrics, both ACS arrays, LLR sums
centre                          LLR max trees
east                            histogram macros as two blocks, one for each track, each of two
                                mirrored pairs whose pins face a shared channel of at least 12 um
                                that holds the track's read-increment-write logic and spare cells
north, centre to east           ``axi_*``, ``axi_clk_out`` and ``irq`` pins, register slave
south, east half                ``rst_n``, ``test_mode``, ``scan_*``, and ``clk`` at the south-east
                                corner beside the divider
==============================  ====================================================================

Clock tree
~~~~~~~~~~

``clk`` enters at the south-east corner.
A trunk on M6 and M7 with a non-default rule of double spacing runs to two
taps, one at the centre of the register mass in the west half and one in the
east for the histogram and the register slave, with a balanced tree below
each.
M6 and M7 allow no wire of twice the minimum width, so the rule doubles the
spacing only.
The divider's gate sits at the trunk's root and drives a third trunk of its
own for the ``axi_clk`` registers of the register slave.
The macros' clock pins are taken off the tree before clock tree synthesis
and hung on leaves of the register tree afterwards.

=============================  ==========  ==========
budget                         core_clk    axi_clk
=============================  ==========  ==========
trunk                          120 ps      120 ps
tree                           190 ps      190 ps
gate                           40 ps       40 ps
insertion delay (limit)        350 ps      420 ps
skew (limit)                   80 ps       80 ps
=============================  ==========  ==========

Power
~~~~~

Rails are on M1, straps on the middle layers and on M8 and M9, with a denser
grid over the macros, whose supply pins are M4 stripes.
Signals use M1 to M7, with M1 for pin access only.
The block's supply pins are its M9 straps, and the static IR analysis feeds
each rail there.
The drop limit is 3% of the supply.
Each 128x64 macro counts at least 4 mW and each sample bank 1.5 mW at full
activity.
The macros' Liberty power at the workload counts toward that, and the
sign-off configuration adds only the difference.
SLVT cells are at most 35% of all cells.
