Altair-MAP compact derivative
=============================

The compact derivative (``altair_map_compact``) is the low-power revision
laid out anew for a smaller drive SoC, whose floorplan gives the block a
3:2 slot of at most 15,300 um2 beside the read channel.
Its RTL is the low-power revision's, with the same three series and no new
one, so the function, ports, registers, macros, clocks, modes, constraints,
power goal and every 800 MHz target are the revision's.
The pins stand on the same edges in the same order.
Only the outline, the pin coordinates and the floorplan change.
The released parts keep their outline of 168.48 x 112.32 um, and the
derivative is a part of its own whose outline target, the slot, is stated
in its own limits (DR-28).

.. image:: images/compact_routed.png
   :width: 400
   :alt: routed layout of the compact derivative

The picture is the routed derivative from run c08.

Budget
------

The outline is the largest 3:2 outline on the project's grids inside the
slot.
The die height is a whole number of row pairs (0.54 um), and the width is
1.5 times the height and a whole number of sites (0.054 um).
The released formula, which solves for 48% starting utilization, does not
apply: at 48% the die would be about 18,900 um2.
The cell area with scan flops and the macro area are those of the
revision's synthesis netlist (``build/compact/pnr/reports/1_floorplan.area.rpt``).

================================  =========================  ==========================
quantity                          released outline           derivative
================================  =========================  ==========================
die                               168.48 x 112.32 um,        151.47 x 100.98 um,
                                  18,923.7 um2               15,295.4 um2
core, 1.08 um inside the die      166.32 x 110.16 um,        149.31 x 98.82 um,
                                  18,321.8 um2               14,754.8 um2
cells with scan flops, macros     5,435.1 um2, 3,336.7 um2   the same
starting utilization              47.9%                      59.5%
room for cells outside the        13,174 um2                 9,652 um2
macros, keep-outs and taps
cells placed and routed           5,838 um2, 44% of the      5,875 um2, 61% of the
                                  room (run l02)             room (run c08)
================================  =========================  ==========================

The room for cells is the global placer's free area (run l02, and run c01,
which has no density caps).

Three metric stores stacked need 102.72 um, and the core is 98.82 um high,
so the west macro area is rearranged.
Each column is centred on the core.

================================  ==============================  ==========
column                            macros, south to north          height
================================  ==============================  ==========
west edge of the core             four sample banks, one store    85.44 um
14.04 um from the west edge       two stores                      68.16 um
each histogram block, two         two histogram macros with a     72.48 um
columns                           4.32 um gap
================================  ==============================  ==========

The pins keep their spans as fractions of each edge, so the pitch falls with
the edge's length.
Every pitch is many tracks of the pin layer (0.048 um on M4 and M5).

==========  ======  ===================  ======================
edge        pins    span                 pitch, released and
                                         derivative
==========  ======  ===================  ======================
west        18      0.35 to 0.65         1.98 um, 1.78 um
north       112     0.52 to 0.97         0.68 um, 0.61 um
south       20      0.56 to 0.95, and    3.46 um, 3.11 um
                    ``clk`` at 0.985
==========  ======  ===================  ======================

Floorplan
---------

The data flow stays west to east.
Samples enter on the west edge into the banks, both recursions read the
banks and use the three stores together, one 192-bit word a step, and the
LLR unit feeds the histogram at the east edge.
The banks stay flush with the core's west edge with their pins east, and the
third store stands above them.
The other two stores form a second column 14.04 um from the core's edge, so
that the first column's store has 5.68 um in front of its pins, with its
keep-out and the strip held for hold buffers.

===================================  ================  ===========
macro                                origin (um)       orientation
===================================  ================  ===========
sample banks 0 to 3                  1.08, 8.64 to     pins east
                                     47.52, every
                                     12.96
store 0                              1.08, 60.48       pins east
stores 1 and 2                       15.12, 17.28 and  pins east
                                     51.84
histogram track 0, west pair         90.94, 15.12 and  pins east
(macros 0 and 1)                     54.00
histogram track 0, east pair         112.27            pins west
(macros 4 and 5)
histogram track 1, west pair         120.69            pins east
(macros 2 and 3)
histogram track 1, east pair         142.02            pins west
(macros 6 and 7)
===================================  ================  ===========

The histogram channels are 12.97 um wide, as in the released parts.
Track 0's channel routed at nearly all of its capacity in the released
layout while its rows were 40% full, and at the derivative's density the
placer would fill them further (DR-29).
Each channel's cells are therefore capped during global placement at the
production part's placed density, 39.6% in track 0's channel and 29.5% in
track 1's (run l02), by a placement blockage with a density limit over the
channel's rows.
The placer fills a capped channel to about 0.43 of the limit, and the
repairs after it add 2 to 4 points, so the limits are 87% and 58%.
Detailed placement would take such a blockage for a full one, so it is
removed after global placement.
The derivative's channels end at 36.2% and 28.5% after placement.

The two macros of each histogram column stand 4.32 um further apart than in
the released parts, which leaves a 5.28 um routing gap through the middle of
each block.
The routes that join the two tracks' channels cross the blocks on M6 above
the macros and crowd the macros' pin edges.
A gap of 2.16 um took the tightest area from 101% to 97% of what detailed
routing can fill, but left one edge over the router's planning capacity
(runs c02 and c05), and the wider gap left none (run c07).

The area comes out of the centre and the empty corners.
The centre between the stores' hold strip and the histogram blocks is 63 um
wide, against 82 um in the released parts.
The ACS arrays' areas are 58% and 63% full after placement (run c07), about
as full as in the released layout (64% and 61%, run l02), and the rest of
the centre fills up to them.
Taps, keep-outs, the pin strips, the power grid, the spare cells and their
places are the low-power revision's, placed by query.

The derivative's settings are ``flow/compact/settings.tcl``, read after
``flow/settings.tcl`` and ``flow/lp/settings.tcl``.
The released designs rebuild byte for byte with the same scripts.

Trials
------

Each candidate was laid out to global route and judged by placed setup
slack at SS on the ACS arrays and the histogram loop (at least 0 ps before
detailed routing, DR-32), the channel densities, the global router's use of
the channels, the store pins and the ACS arrays beside the low-power
revision's own layout (DR-31), the store nets' wire, overflow and the
congestion map (``make compact-trials``, runs c01 to c07).

Every arrangement met the placed slack gate by more than 110 ps, so the
wire and the routes decided.
Without the caps the channels overflowed (c01).
With them, the arrangement with one store above the banks had the shortest
store nets, 5,374 um with the wider gap against 6,887 um in the released
layout and up to 6,918 um with the stores in two columns of their own.
Putting the single store below the banks (c03) or the stores in columns of
their own (c04, c06) gained ACS slack but lengthened the store nets and
added overflow.
Each arrangement with the caps left one to four grid edges over the
router's planning capacity (75% of the tracks), all at the histogram
blocks' pin edges, until the gap through the blocks was widened to 4.32 um
(c07), which global routing finished with no overflow.
That floorplan was taken to detailed routing (run c08).

.. image:: images/compact_route_use.png
   :width: 400
   :alt: global router's use of the derivative's grid cells

The map gives each grid cell's use over M2 to M7 at global route (run c08),
blue to yellow up to 80%, orange to 90%, red above and white over the
capacity.
Above the macros only M5 to M7 are open, so they read fuller.

Clock tree, power and drop
--------------------------

The tree is the low-power revision's.
Each macro gate stands beside its clock pins, both gates of a two-port
macro are fed from one net, and each gated pin is balanced to its
registers.
The power grid is the released one on the smaller core, and sign-off's drop
analysis takes the same locked allowance (4.0 mW for each 128x64 macro,
1.5 mW for each bank) on it.

Hand-off views
--------------

The derivative's views are written as the other designs' are, one timing
model and one self-contained constraint file for each mode and corner, with
its own abstract, and the cell is named ``altair_map`` as in every part.
The files carry the derivative's name (``altair_map_compact.lef``,
``altair_map_compact_func_slow.lib`` and so on).
An integrator tells the two abstracts apart by the file name and by the
macro's size, 151.47 x 100.98 um against 168.48 x 112.32 um.
The derivative is not a drop-in part for the released outline.
The abstract's pins are checked against the production part's: every
signal pin on the same edge, in the same order along it, with the same
direction, layers and shape sizes (``make compact-views``), and two north
pins swapped fail the check.

Results
-------

Figures are sign-off's, the clock report's and the cell count's on the
routed layout of each part.

================================  ===========================  ===========================
figure                            low-power revision (l02)     compact derivative (c08)
================================  ===========================  ===========================
die                               168.48 x 112.32 um,          151.47 x 100.98 um,
                                  18,923.7 um2                 15,295.4 um2
core                              18,321.8 um2                 14,754.8 um2
utilization, start and routed     47.9%, 50.1%                 59.5%, 62.4%
cells                             33,777 after synthesis,      33,777 after synthesis,
                                  38,362 routed                38,872 routed
cell area                         5,838.3 um2                  5,875.0 um2
setup, func SS                    +157.4 ps                    +125.7 ps
hold, func and shift FF           +16.0 ps, +15.5 ps           +17.3 ps, +17.3 ps
insertion, core and AXI (SS)      247.6 ps, 239.5 ps           247.5 ps, 239.6 ps
skew, core and AXI (SS)           24.6 ps, 3.9 ps              23.8 ps, 6.4 ps
macro read-to-write pin skew      0.09 ps at most              0.77 ps at most
power at TT, workload             77.02 mW, 27.02 mW           77.20 mW, 27.20 mW
static drop                       1.29% VDD, 1.05% VSS         1.30% VDD, 1.05% VSS
global-route overflow             0                            0
routed signal wire                249,419 um                   265,631 um
DRC                               0                            0
================================  ===========================  ===========================

Wire and vias by layer come from the routed DEF (``make compact-wires``).

=======  ===========  ===========  ============  ============
layer    wire l02     wire c08     vias l02      vias c08
         (um)         (um)         (from layer)  (from layer)
=======  ===========  ===========  ============  ============
M1       \-           \-           121,076       122,117
M2       36,428       37,793       149,996       152,033
M3       71,745       70,446       46,691        47,475
M4       52,751       58,310       18,124        19,657
M5       42,667       43,876       7,423         8,855
M6       31,573       39,874       3,127         3,718
M7       14,254       15,333       \-            \-
total    249,419      265,631      346,437       353,855
=======  ===========  ===========  ============  ============

The smaller die adds 6.5% of wire, most of it on M6 and M4, where the routes
that cross the histogram blocks and the narrower centre go round.

Verification
------------

The RTL is the low-power revision's, so its bench, assertions, macro
models, mutants and proofs stand for the derivative (Low-power revision,
Verification).
Sign-off runs the revision's bench, coverage and mutants again on the
derivative's configuration.
The placed and routed netlists are each proved equal to the revision's RTL
(``make compact-equiv-place``, ``make compact-equiv``).
The project's own checks run on the derivative's layout: scan shift through
every chain and reset from X on the placed and routed netlists, the clock
report with the macro pins at every corner, the cell count with its SLVT
share and the derivative's starting utilization, the floorplan check with
the derivative's own outline, die area and store columns, the test inputs
at the shift clock (DR-22), and the hand-off views.
