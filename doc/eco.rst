Altair-MAP late change
======================

The late change makes every histogram counter saturate at full scale
(0xFFFFFFFF) instead of wrapping, and gives each histogram set a sticky
overflow flag in ``STATUS`` bits 9:8.
An increment that finds its counter at full scale leaves it there and sets
the flag of the set that the increment is tagged with, whichever set is
filling by then.
Firmware clears a flag by writing 1 to it, and a CLEAR of its set clears it
too.
The rules are given in the specification (`Altair-MAP specification`,
Histogram update) and in the interface description (`Altair-MAP interface`,
Overflow flags and Collisions), as patched.

The change is taken as an ECO on the closed layout.
The outline, the pins, the macros and every target stay as they are, and
the new cells stand beside the histogram macros and the register slave's read
multiplexer.

.. image:: images/eco_routed.png
   :width: 400
   :alt: routed layout after the late change

The picture is the layout after the change, from run r12.

Logic
-----

Two flops are added, ``u_axi_regs.overflow[1:0]``, on the core clock.
The histogram raises ``evt_overflow`` for a set in the cycle in which an
increment tagged with it finds its counter at full scale, and the register
slave sets the flag at the end of that cycle.
A write of 1 and a CLEAR of the set clear the flag, and an event in the same
cycle wins, as for the interrupt bits.

================================  ==========================================
register                          change
================================  ==========================================
``u_histogram.s3_word[127:0]``    next word saturates instead of wrapping
``u_axi_regs.axi_rdata[9:8]``     ``STATUS`` bits 9:8 show the flags
``u_axi_regs.overflow[1:0]``      new
================================  ==========================================

Patch series
------------

The change is kept as a patch series in ``eco/``, applied in the order of
``eco/series`` to copies of the design's files, never to the files
themselves.
Every hunk applies with no fuzz and no offset to the files of the current
design (commit 7d81213), and hunks only insert or replace a few lines at a
time, so that the series can be applied again to a later base or made again
from it.

==================================  ============================================================
patch                               files
==================================  ============================================================
``0001-overflow-rtl.patch``         ``rtl/amap_histogram.sv``, ``rtl/amap_axi_regs.sv``,
                                    ``rtl/altair_map.sv`` (the ``evt_overflow`` wire)
``0002-overflow-documents.patch``   ``doc/specification.rst``, ``doc/interface.rst``
``0003-overflow-bench.patch``       ``tb/amap_ref_model.sv``, ``tb/amap_tb_pkg.sv``
==================================  ============================================================

The hunks follow the gated structure of the design.
The saturating increment stays in the combinational stage in front of
``s3_word``, which loads on every core edge.
The flags are a group of two flops on the core clock, below the 16 flops
that take a clock gate, so they keep a multiplexer.
``STATUS`` bits 9:8 join the register read multiplexer, whose result the read
response group loads through its own gate, and the write of 1 takes its data
from the gated write request group.
The specification's count of flops becomes 6,955.

The model counts with ``counted()``, which stops at ``FULL_SCALE``, and the
testbench reconciles a released set window by window with saturating counts.
A counter preloaded within 65,536 of full scale marks its set's flag as
possible, and a reconciled window that hits a counter at full scale marks it
as set, so that every ``STATUS`` read checks bits 9:8.

The design file allows twelve bench runs, all taken, so both new tests run
inside the ``preload`` run, after its own test and a reset.
Each can also be run alone with ``+test=overflow`` or ``+test=overflow_race``.

==================  =====================================================================
test                what it shows
==================  =====================================================================
``overflow``        a counter at full scale minus one hit in two consecutive cycles (the
                    second hit forwarded) sets its flag, while one hit or two that only
                    reach full scale, and a preload of full scale, set none; repeated hits
                    at full scale; the two flags independent; a preload and a CLEAR of the
                    idle set while the other set overflows in every decoded cycle; each
                    window's last decoded step, counted after the swap that releases its
                    set (swap interval 1), sets that set's flag only; both flags after
                    reset
``overflow_race``   a single overflow, with a write of 1 or a ``STATUS`` read acting at
                    each core edge from 8 before the flag is first seen to 2 after it, on
                    both clock phases: the flag after a write is the complement of what a
                    read at the same edge returns, so the read in the overflow's cycle
                    returns 0 and the write in that cycle leaves the flag at 1
==================  =====================================================================

On the current design all twelve runs pass, and so do both tests alone.
The ``preload`` run fails with wrapping counters (12 errors) and with a write
of 1 that wins over an overflow, and ``overflow_race`` fails on the latter
too.
On the design of run r08 it also failed with the flag qualified by the
sequencer's fill set and with ``STATUS`` showing the flag in the cycle that
sets it.
Mutants of the patched configuration have not been run yet.

Sizing
------

The patched RTL was synthesized with the project's synthesis script, at
``SM_WIDTH`` 10, and compared with the synthesis of the unpatched RTL of
commit 7d81213.
The whole netlist grows from 33,526 to 34,154 cells and from 6,953 to 6,955
registers, but synthesis restructures the increment, so the count that
matters is that of the new cells of the changed cones, which the ECO stage's
patch program finds between the two netlists: 246 gates and the two flags.
A cell belongs to the region of the registers and macros that its inputs
come from, so the saturation test of each track lies in that track's channel
although it feeds a flag.

=========================  =====  ==================================================
region                     cells  masters
=========================  =====  ==================================================
track 0 histogram channel  113    64 OR2x2, 24 AND4x1, 11 INVx1, 8 BUFx4, 3 AND2x2,
                                  2 AND5x1, 1 OAI22x1
track 1 histogram channel  109    64 OR2x2, 25 AND4x1, 7 INVx1, 8 BUFx4, 2 AND2x2,
                                  2 AND5x1, 1 AND3x1
register slave             24     10 INVx1, 3 OR2x2, 2 AO221x1, 2 AO32x1, 2 OA332x1,
                                  one each of AND2x2, AND4x1, OA211x2, OA21x2, OR3x1
flags                      2      ``SDFHx1``
=========================  =====  ==================================================

In each track, 64 OR2 gates add the saturation to the old next state of
``s3_word``, the AND4 trees build the full-scale test of the counter half
that the step selects, and a BUFx4 drives every eight OR2 gates.
The register slave's cells include three that read only the histogram's
shared control registers.

Spare cells
-----------

``flow/spares.tcl`` adds spare cells right after the placement stage loads
its start database.
They follow the masters of the table above at 1.25 times its counts, with the
larger track's count for both channels, and a few general gates (two NAND2,
two NOR2, AOI21, OAI21 and XOR2x2) in each place.
All are of the RVT flavour, and a spare serves a new cell of any flavour of
its footprint.

==================  =================================================================  =====
place               gates                                                              count
==================  =================================================================  =====
each histogram      80 OR2x2, 32 AND4x1, 14 INVx1, 10 BUFx4, 4 AND2x2, 3 AND5x1,         154
channel             2 AND3x1, 2 OAI22x1 and the general gates
read multiplexer    13 INVx1, 4 OR2x2, 3 AO221x1, 3 AO32x1, 3 OA332x1, two each of       43
                    AND2x2, AND4x1, OA211x2, OA21x2, OR3x1, and the general gates
==================  =================================================================  =====

The masters are interleaved, so that any part of a place holds each kind in
proportion, and every ten gates share one tie cell.
The gates carry dont_touch, and so do their tie cells and tie nets, so that
repair neither removes them nor gives each input a tie cell of its own.
Eight spare flops (``SDFHx1``) are clocked by the core clock and left free of
dont_touch, because the tree builder must buffer them.
Each joins a different scan chain, right after the nearest flop that a flop
follows, so that the chains stay within one flop of each other.
Where the chain's clock branch differs from the core clock, a lock-up latch
stands on each side of the spare, which added 14 latches.

The spares stand near the counting registers (``s3_word``) of each track,
where the changed cones will be placed, as global placement has put them.

==========================  ==========================================================  =====
place                       position                                                    flops
==========================  ==========================================================  =====
track 0 histogram channel   the free rows at both mouths of the channel, just outside   2
                            the macros' keep-out, shared as the track's counting
                            registers lie in the lower and upper half of the channel
                            (at least a quarter at each mouth)
track 1 histogram channel   in the channel, in three parts at the heights below which   2
                            a sixth, a half and five sixths of the counting
                            registers lie
read multiplexer            centroid of the drivers of ``axi_rdata``                    4
==========================  ==========================================================  =====

Track 0's channel is among the tightest spots of global routing, at 93 to
99% of what detailed routing can fill, while its rows were 40% full in run
r08.
Its spares therefore stand in the free rows at the channel's mouths, and the
ECO's own cells use the free room inside it where no spare is near.

The spares take 39.7 um2, lock-up latches and tie cells included.
With them, the floorplan check, the equivalence of the placed netlist and the
early sign-off pass.
Placement repair warns that the spare tie cells keep all their loads, up to
40 pins on one, which is intended.
Global routing after the clock tree reaches 94% at its tightest spot, in
track 1's channel, against 94% in track 0's channel in the same build without
spares.

ECO stage
---------

``eco.mk`` holds the stage.
``ECO_BASE`` names the tree whose files built the start layout, and
``ECO_START`` the folder of its routed database (``final.odb``).

================  ================================================================
target            result
================  ================================================================
``eco-source``    the series applied to copies in ``$(BUILD)/eco/src``, and a design
                  file ``$(BUILD)/eco/design.json`` that names them
``eco-bench``     every run of the patched design file in the simulator
``eco-synth``     synthesis of the patched RTL with the base's constraints
``eco``           ``$(BUILD)/eco/pnr``: ``final.def``, ``final.gds``, ``final.v``,
                  ``final.spef``, with ``start.def`` and ``start.v`` of the start
``eco-equiv``     the ECO's netlist proved equal to the patched RTL
================  ================================================================

``flow/eco/cone_patch.py`` simulates the start netlist and the patched
synthesis netlist from the same 8,192 random register, port and macro values,
with ``scan_en`` at 0.
The bits of one bus or register array share a bias in each of 64 segments,
so that wide compares such as a counter at full scale come true often.
A register changes if its next state differs or if it reads a new register.
Where many registers differ from their old next state by the same function,
that difference is built once, as a balanced tree over shallow nets of the
old cones, and each register takes an OR2 of its old next state and the
difference through a buffer for every eight.
Every other changed cone is copied from the synthesis netlist back to the
first nets that equal a net of the start netlist.
Nets seen at one value fewer than 24 times are never taken as equal.
An old net stands for a new one only if every register, port and macro pin
that it reads is also read by the new net.
A quarter of the patterns also hold the read and write addresses at
``STATUS`` and at words beside it.
Register names match between the two netlists, gate and net names do not.

``flow/eco/2_patch.tcl`` removes the fill, starts an incremental global
route, builds the new cells and nets, and reconnects the changed registers.
Each new cell gets a target at the centre of the placed pins on its nets.
A spare cell of the same footprint within 25 um of the target then takes the
new cell's place, the closest pairs first, and takes the new cell's flavour.
A new cell with no such spare is placed at its target in free room.
A new flop takes the clock leaf and scan enable of the nearest register of
its clock and joins that register's scan chain right after it, and a spare
flop keeps its own place in its chain.
A spare that serves a flop takes the flop's name.
Old gates whose outputs no longer reach anything stay in place with their
outputs unconnected, so that no cell of the start layout is removed.
The old cells are locked around detailed placement, so only new cells move.
Cells on the paths that remain within 10 ps of failing at the global-route
estimate take the SLVT flavour of their own footprint, which changes no
place and no wire.
Cells on the paths into the overflow flags do so within 150 ps, because the
interrupt's metal-only change extends those paths by one gate to ``irq``,
which is captured on ``axi_clk`` with 35 ps more setup uncertainty.
The wires of every touched net are destroyed before the incremental route
ends.
``flow/eco/3_route.tcl`` routes in detail, places the fill again, extracts
and writes the ECO's files.

Results
-------

The change was taken on the routed database of the closed design, run r10
(``closed-1.0``, commit 3687979), as run r11, and signed off there.
Figures are at SS 0.63 V with 5% OCV, hold at FF, from the sign-off command
unless the table says otherwise.

=================================  =====================  =====================
figure                             r10, closed            r11, after the ECO
=================================  =====================  =====================
new cells                          \-                     239 + 2 flops
on spare cells                     \-                     175 + 2 flops
in free room                       \-                     64
old cells left unconnected         \-                     2 (read data bits 9:8)
cells swapped to SLVT              \-                     0
nets rerouted (sign-off)           \-                     634
cells added, moved (sign-off)      \-                     66, 0
setup / hold, sign-off             +90.2 / +13.9 ps       +40.9 / +14.1 ps
setup / hold, the flow's timing    \-                     +25.8 / +17.2 ps
router and antenna violations      0, 0                   0, 0
cell area                          5,828 um2              5,834 um2
equivalence with the patched RTL   \-                     proved
sign-off                           SIGNOFF PASS           SIGNOFF PASS
=================================  =====================  =====================

The sign-off command counts 66 added cells, because a spare that takes a new
gate keeps its own place and name.
Most of the cells in free room belong to track 0, whose counting registers
lie from the channel's bottom to 44 um above it, so that the cells of the
channel's middle part are 24 to 37 um from the nearest spare of their master
at either mouth.

The worst path after the ECO runs from ``s2_forward_far`` through the
increment to ``s3_word`` and ends in a new OR2.
Even with no spares the increment loses about 34 ps to the OR2 behind its old
next state.
In a development build of commit 7d81213 at 4 threads, the radius within
which a spare is taken was varied on one start layout:

==============  ==============  ===================
spare radius    on spare cells  setup, flow's timing
==============  ==============  ===================
none            0               +47.5 ps
10 um           109             +31.8 ps
25 um           177             +25.8 ps
==============  ==============  ===================

The radius stays at 25 um, which keeps the most cells on spares at a cost
that the closed design's margin covers.

Sign-off configuration
----------------------

``signoff/altair_map_eco.toml`` includes the limits of the closed design and
names the ECO's files, the patched design file and, through it, the patched
bench.
Its port, mode and lock-up latch entries follow the configuration of the
closed design.
Its variable ``build`` is the build folder and ``base`` the tree whose
constraints and models built the start layout.
The ``[frozen]`` table compares the layout with ``start.def`` and keeps the
ports, pins, pin order, outline, placement and clock tree.
Because the patch removes no cell of the start layout, the exceptions name
no cell of it that depends on the start layout.
The two flags are added registers on leaves of the core clock tree, and a
spare flop that serves one takes its name, so the exceptions are the flags
(``u_axi_regs.overflow*``) and the spare flops (``spare_*_flop*``), whose
names the spare script sets.
The two old gates left with unconnected outputs pass the structure check, and
each loads its own drivers with one input pin.
