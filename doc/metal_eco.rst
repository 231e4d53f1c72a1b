Altair-MAP overflow interrupt
=============================

The overflow interrupt adds bit 2 (OVERFLOW) to ``INT_ENABLE`` and
``INT_STATUS``.
``INT_STATUS`` bit 2 is set in each core cycle in which an overflow event
finds its set's flag in ``STATUS`` at 0, or meets a clear of that flag in the
same cycle, and ``irq`` includes it like bits 1:0.
The rules are given in the interface description (`Altair-MAP interface`,
Register map, Overflow flags, Collisions and Interrupt), as patched.

The 800 MHz part with the late change is in production, so the change is
taken as a metal-only ECO on the late change's routed layout, as the design
``altair_map_metal_eco``.
Every cell of that layout keeps its master, flavour, place and orientation,
spares, tie cells, taps and fill included.
The new logic is built from spare cells by rewiring alone, and only wires and
vias from M1 to M5 change, so that the lower metal and via masks are the only
ones remade.

.. image:: images/metal_eco_area.png
   :width: 500
   :alt: the spare cells that the change took beside the register slave

The picture shows the taken spares (red) and the touched nets' wires by
layer beside the register slave, from run r17's layout; ``make
metal-report`` draws it (``scripts/eco_picture.py``).

Patch series
------------

The function is a patch series of its own in ``eco/metal``, applied in the
order of ``eco/metal/series`` after the late change's series, to copies of
the design's files.
The late change's series, build and sign-off stay as released.

=====================================  ==================================================
patch                                  files
=====================================  ==================================================
``0001-interrupt-rtl.patch``           ``rtl/amap_axi_regs.sv``
``0002-interrupt-documents.patch``     ``doc/specification.rst``, ``doc/interface.rst``
``0003-interrupt-bench.patch``         ``tb/amap_ref_model.sv``, ``tb/amap_tb_pkg.sv``
=====================================  ==================================================

The RTL takes the flags' next state as a signal of its own,
``overflow_next``, and sets bit 2 where that next state is 1 other than by
holding: ``overflow_next & (~overflow | overflow_clear)``.
This equals the plan's rule, because where a flag is 0 or cleared its next
state is the event itself.
The two new bits sit beside bits 1:0 on the core clock and take the same
write decode, so no path runs from an AXI input to them.

Testbench
---------

The model and the bench's register bookkeeping carry bit 2 like bits 1:0,
so every ``INT_STATUS`` and ``INT_ENABLE`` read and every ``irq``
observation checks it.
The design file allows twelve runs, all taken, so the new tests run inside
the ``preload`` and ``reset`` runs after a reset, and each can run alone.

==============================  ====================================================================
test                            what it shows
==============================  ====================================================================
``overflow_interrupt``          a flag's clear (write of 1) one cycle before, in and after the cycle
(in ``preload``)                of its set's overflow: the flag stays 1 and bit 2 is set in the
                                first two (DR-23), and only the flag clears in the third; a clear
                                of bit 2 in the same three cycles, where the overflow wins;
                                overflows in consecutive cycles on both core-edge parities, with
                                bit 2 set once and ``irq`` rising once; an overflow with the flag
                                already 1; a clear with no event, after which bit 2 stays 0 until
                                the next event; both sets, and a CLEAR of one set while the other
                                overflows
``overflow_interrupt_reset``    a reset alone, one in mid-traffic and one of the minimum length,
(in ``reset``)                  each with bit 2 set, enabled and ``irq`` high before it; then an
                                access in the first cycle that the interface allows, bit 2,
                                ``INT_ENABLE`` bit 2 and ``irq`` at 0, and every register read back
``registers``                   bit 2 as RW and RW1C through byte lane 0 only, and ``irq``
                                following ``INT_ENABLE``
==============================  ====================================================================

Register writes act only in core cycles that end on an ``axi_clk`` edge, so
the event in the clear's own cycle has one parity, and the events one cycle
before and after it have the other.
A CLEAR can never act in the cycle of an overflow of its own set: CLEAR is
refused while a swap is pending, and the access set changes nine cycles
after the released set's last overflow (measured: last overflow at edge
12716, the first CLEAR taken at 12727).
The RTL covers that case with the same term as the write of 1, and the test
takes the nearest reachable cycle.

``scripts/patch_mutants.py`` draws mutants on the RTL patch's added lines
(operators, inversions, bit selects and widths, constants, dropped terms)
and runs the ``preload``, ``registers`` and ``reset`` runs on each.
All 59 are caught (``make metal-mutants``).
With the late change's bench, which lacks the new tests, on runs that it
passes with the interrupt in place, mutants survive and the script fails, as
it must.

Metal-only stage
----------------

``metal.mk`` holds the stage and ``flow/eco/metal`` its scripts.
The start is the late change's final layout as make rebuilds it
(``build/eco/pnr``).

====================  ==================================================================
step                  what it does
====================  ==================================================================
spares                lists the unused spare cells of the start layout by master, group
                      and place (``spares.py``)
held nets             lists the nets with wires or vias on V5 and M6 up
                      (``held_nets.py``)
patch                 compares the start netlist with the synthesis of the patched RTL
                      and finds the changed and added registers; their next states are
                      given by hand (``interrupt_cones.txt``) and checked against the
                      synthesis on 8,192 patterns (``flow/eco/cone_patch.py``)
assignment            gives each new gate the nearest unused spare of its master, or of
                      a wider master with the extra inputs on one of its nets, and each
                      new register the nearest spare flop (``assign.py``)
rewire                connects the spares in the start database; spare flops keep their
                      clock leaf, scan input and enable, and their names
                      (``1_rewire.tcl``)
route                 routes the touched nets on M2 to M5 in a scratch session in which
                      every other net is special, with its wires turned into special
                      shapes (``2_route.tcl``)
splice                puts the new wires into the rewired layout (``splice.py``)
finish                extracts, times and writes the database, DEF, netlist and SPEF
                      (``3_finish.tcl``), then the GDS
====================  ==================================================================

A touched net with wires on the held layers keeps all its wires, and its new
loads join it by a branch, a net of its own in the scratch session.
The branch ends on a pin drawn over the old net's wire segment on M2 to M5
that lies nearest the new loads, and on the nearest load pin only where the
old net has no such segment, because a branch that ends on a load pin lays a
via stack of its own beside the old net's, which the scratch session does
not see.
The other touched nets are routed first, with every old shape in place, and
the branches in a second pass.
The splice leaves out the branch's wires and vias that the old net already
has at a load pin, since a cut drawn twice reads as a short.
Where a branch ends on a segment, the splice drops its wires on that pin and
cuts the old segment in two at the joint, so that the joint is a path end,
which extraction needs to see the net whole.
The router's faults that name only branched nets and their branches come
from the scratch session, where the old shapes at the joint are missing,
and are set aside.
A spare that the router leaves hemmed in by held wires is given up and the
spares are taken again, up to four rounds; the first round gave up one AND2
in track 1's channel.

The flags' next states run from the histogram to the register slave on M6
and M7, and their only long segments below M6 lie at the histogram's end.
A branch from there ran 60 um beside the held wires and left ``irq`` at
-24.3 ps at sign-off (run r16); from the flag's own D pin it is a few
microns, and ``irq`` is at +12.6 ps (run r17).

Next states given by hand
-------------------------

The flags' next states already reach the register slave with their own
timing, and the interrupt's registers take the late events from them, one
gate to ``irq`` and two to ``INT_STATUS`` bit 2.
A cone copied from the synthesis instead started from the histogram's
event logic and lost 118 ps at ``irq`` (the development record, attempt 2).

============================  ==================================================================
register                      next state
============================  ==================================================================
``int_enable[2]``             ``OA211`` of the inverted write select or the write data, the
                              write select or the held value (``OR2``, with an ``INV`` of the
                              register's output) and the inverted reset
``int_status[2]``             ``OR3`` of ``flag0_next & flag0_free``, ``flag1_next &
                              flag1_free`` and the held value (``AOI21`` of the clear and the
                              bit, ``AND2`` with the inverted reset)
``irq``                       ``AO221``: each flag's next state with ``flag_free & enable``,
                              and the old next state joined with the held bit's term by ``OR2``
``axi_rdata[2]``              old next state ``OR2`` the new read terms: ``OA332`` of the two
                              bits with the word selects of bits 1:0, ``NOR2`` with the register
                              read gate
============================  ==================================================================

Nets of the start layout are named in the file by a pin that they reach,
for example the flag's next state by ``u_axi_regs.overflow\[0\]$_DFF_P_/D``.
The check fails when a given next state differs from the synthesis in any
pattern; with the write select's two nets swapped it fails in 2,006
patterns (``make metal-cases``).
A quarter of the patterns hold the read and write addresses at the
interrupt registers' words and beside them, so that their decodes are seen.
Where a register's D net has wires on the held layers, a ``cell`` line can
give a gate of the start layout new inputs instead, provided that every
load of that gate is a register with a given next state.
A new register takes an unused spare flop on its own clock, traced from the
flop's clock pin to the port or the divider, and the check of spare supply
fails where none is left.
The 1 GHz grade's spare trial uses both (`Altair-MAP 1 GHz grade`, Spare
trial).
An earlier ``axi_rdata[2]`` cone gated the new terms with the engine's read
condition alone, without the register map's region; it passed the check on
the interrupt words alone and failed sign-off's equivalence, and with
histogram and error addresses among the held values the check catches it.

Spares taken
------------

The change took 15 spare gates and 2 spare flops.
Five of the gates are wider spares (``AND4x1``) that stand in for ``AND2``
gates with the extra inputs on one net.

======================  ========================================================  =====
place                   masters                                                   count
======================  ========================================================  =====
read multiplexer        2 AND2x2, 2 AND4x1, AO221x1, AOI21x1, OA332x1, OR2x2,      10
                        OR3x1, and the spare flop ``spare_read_mux_flop_0``
                        (``int_status[2]``)
track 0, north mouth    AND2x2, 2 AND4x1, NOR2x1, OAI22x1, OR2x2, and the spare     7
                        flop ``spare_track0_north_flop`` (``int_enable[2]``)
======================  ========================================================  =====

Each spare stands 3.4 to 37.8 um (Manhattan) from the centre of the pins on
its nets, and each spare flop 13 to 14 um from its.
The read multiplexer's group then has 26 unused gates and one spare flop,
and both histogram channels keep all they had.

Masks
-----

40 nets were touched: 35 routed anew and 5 that keep their wires and take a
branch.
The two ties of the taken spare flops' data inputs were left with no load,
so their nets were removed and the tie cells stay in place with open
outputs.
Between the start and the final DEF, only these layers differ:

======  ==========================
layer   nets whose shapes differ
======  ==========================
M1      42
M2      42
M3      42
M4      39
M5      36
V1      42
V2      42
V3      39
V4      36
======  ==========================

V5 to V8 and M6 to M9 are unchanged (``make metal-report`` in run r17, and
sign-off's frozen check of the held layers).
Sign-off counts 42 nets rerouted, 0 cells added, moved or resized, and 2
cells removed (``"cells_removed": 2`` in its report of run r19), while its
placement and base-layer items report no change (``placement``:
``0 changes``).
No line of its report names the two cells.
The netlist that its frozen check writes of the final layout names them
with open outputs, where that of the start layout has them driving the
spare flops' data nets::

    start:  TIELOx1_ASAP7_75t_R spare_read_mux_flop_0_tie (.L(spare_read_mux_flop_0_d));
    final:  TIELOx1_ASAP7_75t_R spare_read_mux_flop_0_tie ();
    start:  TIELOx1_ASAP7_75t_R spare_track0_north_flop_tie (.L(spare_track0_north_flop_d));
    final:  TIELOx1_ASAP7_75t_R spare_track0_north_flop_tie ();

Its instance tables of both layouts hold both ties with the same master,
place and orientation (``spare_read_mux_flop_0_tie`` at 118.584, 89.64 um,
MY, and ``spare_track0_north_flop_tie`` at 120.366, 91.26 um, R0).
The placement item is right: both cells stand in the final DEF and
netlist, and the figure counts a cell whose output lost its net as removed.
The miscount is an open item of the sign-off command.

Sign-off configuration
----------------------

``signoff/altair_map_metal_eco.toml`` includes the limits of the closed
design and names the metal-only layout, the design file of both series and
the synthesis of their RTL.
Its ``[frozen]`` table compares the layout with the late change's final DEF,
keeps ports, pins, pin order, outline, placement, base layers and clock
tree, and holds V5 to V8 and M6 to M9.
The spare flops keep their names, so no name is excepted.
The table fails a layout with one cell added (``base_layers``:
``metal_case_cell (BUFx2_ASAP7_75t_R new at 84.24 56.16 R0)``) and one with
a wire of a touched net on M6 (``layer/M6``: ``metal_n0 (wire new at 84.24
56.16)``), both made by ``make metal-cases``.

The proof of the tool reads a copy of the routed netlist in which each taken
spare flop has its register's name; sign-off's equivalence pairs registers
by behaviour and needs no copy.

Results
-------

Run r17 built the four designs from a clean checkout of commit 3ea39e7 and
signed each off.
Figures are from the sign-off command at SS 0.63 V with 5% OCV, hold at FF,
unless the table says otherwise.

=========================================  =======================  ==========================
figure                                     late change (r11, r17)   metal-only change (r17)
=========================================  =======================  ==========================
setup, func, SS                            +40.9 ps                 +12.6 ps (``irq``)
hold, func / shift, FF                     +14.1 / +14.8 ps         +14.0 / +13.9 ps
``irq`` setup, SS                          (no new path)            +12.6 ps
``INT_STATUS`` bit 2 setup, SS             (no register)            +34.5 ps
``INT_ENABLE`` bit 2 setup, SS             (no register)            +398.4 ps
``axi_rdata[2]`` setup, SS                 (not the worst)          +172.8 ps
cells placed                               38,240                   38,240, none added
cells on spares                            175 + 2 flops            15 + 2 flops
workload power at TT                       81.6 mW                  81.6 mW
static drop, VDD / VSS                     1.27 / 1.40%             1.27 / 1.40%
insertion, skew (core, SS)                 268.7 ps, 33.0 ps        268.7 ps, 33.0 ps
bench, coverage                            12 runs, 99.6% lines     12 runs, 99.6% lines
drawn mutants caught                       29 of 30                 29 of 30
equivalence, tool and sign-off             proved                   proved
sign-off                                   SIGNOFF PASS             SIGNOFF PASS
=========================================  =======================  ==========================

The new registers' slacks come from sign-off's timing tables
(``flow/eco/metal/new_paths.py``, ``build/metal/reports/new_paths.rpt``).
The worst new path runs from ``u_histogram.s2_forward_far[1]`` through the
saturation test and the late change's flag logic (``eco_236``) to the flag's
next state, and through one ``AO221x1`` to ``irq``, whose ``axi_clk``
capture gives it 1.25 ns less the ``axi_clk`` uncertainty of 70 ps.
The flow's merged constraint set times the spare flops with ``scan_en``
free and reads that path at -12.7 ps; the change was judged by sign-off.
The drawn mutant that survives is the one argued equivalent for the other
designs (``u_sequencer.phase[0]``, the verification description).

The own checks passed on the new layout: every scan chain shifts intact with
the late change's 871 bits each, ``irq`` and every other control output is
known and the AXI outputs are low after a reset, SLVT is 1.1% of cells, the
clock report meets its limits at every corner, and the floorplan check
passes on the grid and placement that the change keeps.
The abstract equals the late change's pin for pin.
