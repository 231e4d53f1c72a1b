r23 ready outputs ahead of reset, seven layouts again
=====================================================

Run r23 laid out the seven designs again in one reused build after commit
b981c38, in which ``smp_ready`` falls at core edge ``A + 2`` and the AXI
readies at the ``axi_clk`` edge before the first one in reset.
The closed design, the 1 GHz grade, the low-power revision and both
derivatives reached GDS with their frozen floorplans and no change of
script, and sign-off's setup, hold, clock, electrical and equivalence
checks passed on each (``--only`` runs at 4 threads).
The late change's ECO and the interrupt's metal-only change, which start
from the layout before them, each failed first.

Late change: equivalence
------------------------

The ECO on the new closed layout routed with the flow at +48.6 ps, but
sign-off's equivalence failed and the tool's proof ended without an answer::

    FAIL  equiv  5 of 6 items passed
          fail registers: 2 of 6978 registers' next states differ from the
          synthesised netlist: u_axi_regs.axi_rdata[8], u_axi_regs.axi_rdata[9]

The patched cone of ``axi_rdata[8]`` read 38 registers where the synthesis
reads 24.
The cone patch had taken an old net, ``_10061_``, for a term of the
``STATUS`` read because both had equal values on all 8,192 patterns, but
the old net also holds a register write decode (``AND4`` of the write
select, strobe and address bits) that the patterns never made true.
Holding the address registers at ``STATUS`` and beside it in a quarter of
the patterns did not change the choice.
The cone patch now takes an old net for a new one only if every register,
port and macro pin that the old net reads is also read by the new net.
With that rule the proof passed (``make eco-equiv``, commit 17b9f0e), and
so did sign-off's equivalence in runs r24 and r25.

Interrupt: nets named by pins, and ``irq``
------------------------------------------

The metal-only change names nets of the late change's layout by pins that
they reach, and every gate name of the synthesis had moved::

    ValueError: flow/eco/metal/interrupt_cones.txt: the old netlist has no pin _41022_/A2

Each named net was found again by simulating the late change's layouts of
release 1.6 and of this run on the same patterns and taking the new net
with the old net's values, for example ``_41022_/A2`` to ``_40885_/A2``.
The check of the given next states passed on all 8,192 patterns.

The rerouted layout then missed setup at sign-off::

    fail setup/func/SS: -0.031803 ns, u_histogram.s2_forward_far[1]$_DFF_P_/QN
         to u_axi_regs.irq$_DFF_P_/D

The path is release 1.6's worst (+12.6 ps there): the saturation test of
the histogram, the late change's flag logic on spare cells of track 1's
channel and one ``AO221x1`` to ``irq``, captured on ``axi_clk`` with 70 ps
of uncertainty.
Release 1.6's layout reached the flag's D pin at 2.498 ns and this one at
2.543 ns.
The closed design's own part of the path, which the flow had no reason to
speed up, ends 76 ps later on the new layout (2.200 ns against 2.124 ns),
and the late change gives SLVT only to paths within 10 ps of failing.
The late change now gives SLVT to the cells of the paths into the overflow
flags within 150 ps, which covers the ``AO221`` and the larger uncertainty.

With that layout the assignment gave ``INT_ENABLE`` bit 2's ``OAI22x1`` a
spare 85.6 um away in track 1's channel, the only free one, and the router
found no access to two of its pins::

    [ERROR DRT-0073] No access point for spare_track1_north_1_5/B1 (OAI22x1_ASAP7_75t_R).

That next state is now an ``OA211x2``, an ``OR2x2`` and an ``INVx1``, which
the read multiplexer's group holds.
The farthest spare then stood 32.4 um from its target, and sign-off read
the change at +59.0 ps.

============================================  ==========  ===============
interrupt, sign-off at SS and FF              first try   flag margin and
                                                          ``OA211x2``
============================================  ==========  ===============
setup, func (``irq``)                         -31.8 ps    +59.0 ps
flow's own setup, ``axi_clk``                 -58.8 ps    +38.1 ps
hold, func                                    +8.3 ps     +8.3 ps
farthest spare from its target                85.6 um     32.4 um
============================================  ==========  ===============

Sign-off setup at SS on the other designs in this build: closed design
+89.0 ps, 1 GHz grade +82.6 ps, low-power revision +117.5 ps, compact
derivative +102.9 ps, 8-bit derivative +223.8 ps.
Not run here: power, drop, DRC, LVS and the bench checks, which runs r24
and r25 made from clean checkouts.
