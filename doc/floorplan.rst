Altair-MAP floorplan
====================

The block is a 3:2 rectangle with its 15 macros along the west and east
edges and the detector logic between them.
The sample banks and the forward-metric stores form two columns at the west
edge, the histogram macros form two blocks at the east edge, and the ports
sit on the edges that face their neighbours in the SoC.
The outline was frozen with the RTL at 168.48 x 112.32 um and stands in the
flow's settings (``frozen_die``), so a new netlist no longer changes it.
The macro positions, channels and power grid follow from the outline and
the kit's views.
The figures quoted here are those of run r06 (commit 36db5c7), whose
width-10 netlist has 34,007 cells and 6,954 registers after synthesis.
The plan behind this page is the floorplan table of the specification
(`Altair-MAP specification`, Physical plan).

Grids
-----

Every placement coordinate is a multiple of one of these steps, counted from
the die origin.

==========================  =========  ==================================================
grid                        step       reason
==========================  =========  ==================================================
site, in x                  0.054 um   ASAP7 placement site
row, in y                   0.27 um    ASAP7 row height
macro origin, in y          2.16 um    least common multiple of the core rows (starting at
                                       1.08 um) and the M4 tracks (0.048 um), so that each
                                       macro pin lies on a track and the macro on the rows
die height                  0.54 um    two rows, so that 1.5 times the height is whole sites
==========================  =========  ==================================================

Outline
-------

The outline was derived from the synthesis netlist at RTL freeze.
The starting utilization counts the cells of the synthesis netlist, with each
flop taken at the area of its scan flop, and the macros, over the core area.
Its target is 48%.
The core lies 1.08 um (four rows) inside the die on every side.
With ``A`` the target core area and ``m`` the margin, a die of height ``H``
and width ``1.5 H`` has a core of ``(1.5 H - 2m)(H - 2m) = A``, so

``H = (5m + sqrt(m**2 + 6A)) / 3``

``H`` is rounded to the nearest 0.54 um, which keeps the die at exactly 3:2
and moves the utilization by less than 0.3 percentage points.
The r06 netlist gives ``H`` = 112.27 um, which rounds to the frozen height.
The floorplan script still reports the starting utilization of each netlist
against the frozen core.

====================================  ==========================
quantity                              run r06
====================================  ==========================
cell area with scan flops             5,449.8 um2
macro area (4 x 61.7, 11 x 280.9)     3,336.7 um2
die                                   168.48 x 112.32 um
core                                  166.32 x 110.16 um
core area                             18,321.8 um2
starting utilization                  47.96%
utilization after placement repair    48.88% (taps left out)
====================================  ==========================

The forward-metric stores need a core at least 102.72 um tall, which the
floorplan script checks, and the frozen core leaves 7.44 um to spare.

Macros
------

Both macro types have all signal pins on their west edge in the LEF, on M4.
A macro turned ``MY`` has its pins on the east edge.
Columns are stacked at the macro pitch, the macro height rounded up to the
2.16 um grid (12.96 um for a sample bank, 34.56 um for a 128x64 macro), and
centred on the middle of the core.

=====================  ==========  ======  ===================================================
group                  macros      orient  position
=====================  ==========  ======  ===================================================
sample banks           4           MY      column flush with the west edge of the core, bank 0
                                           at the bottom, pins east
forward-metric stores  3           MY      column with its west edge 11.99 um inside the core,
                                           column 0 at the bottom, pins east
histogram, track 0     4           MY, R0  west block, set 0 (MY, pins east) facing set 1 (R0,
                                           pins west) across the channel
histogram, track 1     4           MY, R0  east block, the same, its R0 column within a site of
                                           the east edge of the core
=====================  ==========  ======  ===================================================

The script finds the macros by master and instance name (``u_detector``,
``u_histogram``).
It tells the two histogram tracks apart by connectivity, since the four
macros of one track share the cells that drive their write data and take
their read data.
In each block the two macros of one written bit form a mirrored pair, set 0
west of the channel and set 1 east of it.
The two blocks stand back to back, with no cells between them.
They are kept at least one site apart, because the macro width (8.36 um) is
no whole count of sites and two obstructions any closer break the spacing
rules.
The gap is 0.064 um.

The macros sit at these origins (lower left, in um), as placed in run r06:

=====================  ========  ==========================
group                  x         y
=====================  ========  ==========================
sample banks           1.080     30.24, 43.20, 56.16, 69.12
forward-metric stores  13.068    4.32, 38.88, 73.44
histogram, track 0     107.946   21.60, 56.16 (set 0)
                       129.276   21.60, 56.16 (set 1)
histogram, track 1     137.700   21.60, 56.16 (set 0)
                       159.030   21.60, 56.16 (set 1)
=====================  ========  ==========================

Channels and keep-outs
----------------------

Every macro has a hard keep-out of 1.08 um (four rows, 20 sites) on all
sides.
The rows are cut back by the same margin, and a hard placement blockage
covers the macro and its margin.
In front of the pins a further strip of 2.16 um is a soft blockage.
Global placement leaves it empty, and the legalizer and later repairs may
fill it, so the hold buffers at the macro inputs land next to the pins.
The strip is sized for five ``BUFx2`` on each of the 80 data and control
inputs of a 128x64 macro, about 35 um2 against about 72 um2 in the strip.
In run r06 hold repair added 1,184 buffers, 232 of them in these strips.

No via may stand on a macro pin or just inside the macro's edge, where its
enclosure comes too near the macro's supply stripes and obstruction.
An M5 obstruction therefore covers the last 0.1 um of every macro along its
pin edge, over the macro's full height, and the router enters the M4 pins
from outside.

=====================  =============  ===================================================
channel                width          contents
=====================  =============  ===================================================
west channel           6.48 um        between the banks and the stores: window writer,
                                      bank multiplexers, port buffers of the sample link
centre                 86.52 um       between the stores and the west histogram block:
                                      branch metrics, ACS arrays, LLR unit
histogram channel      12.97 um       240 sites between the pins of a mirrored pair:
                                      read-increment-write logic of one track
between the blocks     0.064 um       no cells, the two keep-outs overlap
=====================  =============  ===================================================

The histogram channel is set to 12.96 um and comes out 0.01 um wider,
because each macro origin is rounded down to the site grid.

Rows that macros cut short still get taps, because every row piece carries a
tap cell at each end (the tap cell also serves as the end cap).
Inside a row the taps stand 50 um apart, offset by 25 um in alternate rows.
Each well is shared by two rows, so it has a tap every 25 um, and every cell
lies within about 13 um of a tap along each of its wells.

Spare cells
-----------

The placement stage adds spare cells for a late change right after scan
stitching, before repair and legalization, so that they take part in every
later stage.
Their mix and count follow a trial synthesis of the late change (saturating
histogram counters and two overflow flags), whose new cells are mostly OR2
and AND4 gates on the counter words, with inverters and buffers, at about
110 cells a track and 24 at the register slave's read multiplexer.
Each group is about 1.25 times that count.

======================================  =========  ============================================
place                                   gates      mix
======================================  =========  ============================================
track 0 histogram channel, both ends    154        80 OR2x2, 32 AND4x1, 14 INVx1, 10 BUFx4,
                                                   a few AND2, AND3, AND5 and OAI22, 7
                                                   general gates
track 1 histogram channel, three        154        the same
clusters beside its counting registers
register slave's read multiplexer       43         inverters, AO and OA gates, general gates
======================================  =========  ============================================

Eight scan flops stand with them, one on each chain.
Every spare gate has its inputs tied to a tie cell, one for ten gates, and
carries ``dont_touch`` with its tie, so that repair leaves it alone.
The flops stay free, because the tree builder refuses a flop that it may not
touch.
Global route put the track-0 channel at 98% of its capacity with or without
spares, though its rows are only about 40% full, so the spares of track 0
stand in the free rows at the channel's two ends rather than inside it.

The plan is given in ``flow/settings.tcl`` (mix, flavour, flops and places)
and placed by ``flow/spares.tcl``.

Spares of the 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's second revision places its own spares, in LVT like the logic
that they would join, by the same script with the plan in
``flow/1ghz/settings.tcl``.
The evidence for the mix is the two changes taken so far as metal-only or
spare-cell fixes.
The late change's cones set the histogram channels' mix, as above.
The overflow interrupt took 15 gates beside the read multiplexer, six of
them AND2 of which the 800 MHz part had only two, so five AND4 gates stood
in for them.
The read multiplexer's group therefore adds 1.25 times the interrupt's
cones to the 800 MHz group.
The ACS arrays and the LLR tree have no change on record, so their groups
take the masters that the grade's synthesis uses most, in proportion
(inverters, AO32, full adders, majority, AND, OR and AO gates).

======================================  =====  =====  ============================================
place                                   gates  flops  mix
======================================  =====  =====  ============================================
track 0 histogram channel, both ends    154    1      as the 800 MHz part
track 1 histogram channel, three        154    1      as the 800 MHz part
clusters beside its counting registers
register slave's read multiplexer       66     2 on   13 INVx1, 10 AND2x2, 7 OR2x2, 5 AO221x1,
                                               core,  5 OA332x1, 4 NOR2x1, 4 OR3x1, 3 AO32x1,
                                               2 on   3 AOI21x1, 2 each of AND4x1, OA211x2,
                                               AXI    OA21x2, OAI22x1 and NAND2x1, OAI21x1,
                                                      XOR2x2
forward ACS array, at its registers     30     1      6 INVx1, 4 AO32x1, 3 FAx1, 2 each of MAJx2,
                                                      OR2x2, AND2x2, AO221x1, AO21x1 and NOR2x1,
                                                      OAI22x1, NAND2x1, XOR2x2, OA21x2, AOI21x1
backward ACS array, at its registers    30     1      the same
LLR tree, at its quarter and group      30     2      the same
maximum registers
======================================  =====  =====  ============================================

The eight core clock flops stand one on each scan chain.
The register slave's handshake, read data and ``irq`` registers are on
``axi_clk``, so two more spare flops there take the divider's output as
their clock and join the two shortest chains, with lock-up latches where
the chain's clock branch changes (DR-24).
In all there are 464 spare gates, 10 spare flops, 18 lock-up latches and
one tie cell for every ten gates and every flop, and the chains stay within
one flop of each other (871 or 870).

The spares cost no measurable setup.
Without them the same RTL and settings gave +95.5 ps, and with them +94.3 ps
(run g05), while a change of two scan nets alone moved the worst slack by
12 ps (run g04).

=======================================  ==============  ==============
figure (sign-off, routed, LVT flops)     without spares  with spares
=======================================  ==============  ==============
setup slack, func, SS                    +95.5 ps        +94.3 ps
hold slack, FF                           +12.4 ps        +15.3 ps
cells placed and routed                  42,657          42,655
hold buffers                             6,398           5,967
global route overflow, first / final     6,880 / 12      6,871 / 14
workload power at TT                     98.41 mW        98.43 mW
=======================================  ==============  ==============

The routing room at each place is read from the routed layout by
``scripts/routing_room.py`` (``make grade-checks``), as the share of the
tracks within 5 um of each group that wires take, run g08.

=========================  ======  ======  ======  ======  ======
group                      M2      M3      M4      M5      M2-M5
=========================  ======  ======  ======  ======  ======
track 0, south end         15%     7%      7%      13%     11%
track 0, north end         21%     15%     12%     16%     16%
track 1, south             21%     33%     24%     49%     31%
track 1, middle            21%     34%     21%     49%     31%
track 1, north             18%     30%     25%     45%     29%
read multiplexer           19%     12%     10%     14%     14%
forward ACS array          28%     27%     32%     25%     28%
backward ACS array         26%     25%     30%     31%     28%
LLR tree                   28%     30%     29%     32%     30%
=========================  ======  ======  ======  ======  ======

Track 0's channel is the tightest routing of the block, so its spares stand
at the channel's ends, where M2 to M5 are the least used.
Track 1's groups stand inside their channel beside the counting registers,
where M5 carries the macros' pin escapes and is about half full.

Ports
-----

Ports are on M4 on the west edge and on M5 on the north and south edges, each
on a routing track.
A group is spread evenly over its span of the edge, in the order listed.
Spans are fractions of the edge, counted from its south or west end.

=======  ===========  ===========================================================
edge     span         ports, in order
=======  ===========  ===========================================================
west     0.35 - 0.65  ``smp_valid``, ``smp_data[0]`` to ``[15]``, ``smp_ready``
north    0.52 - 0.97  ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``,
                      ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``,
                      ``axi_bvalid``, ``axi_bready``, ``axi_bresp``,
                      ``axi_arvalid``, ``axi_arready``, ``axi_araddr``,
                      ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``,
                      ``axi_clk_out``, ``irq`` (buses from bit 0)
south    0.56 - 0.95  ``scan_in[0]``, ``scan_out[0]``, ... ``scan_in[7]``,
                      ``scan_out[7]``, ``scan_en``, ``test_mode``, ``rst_n``
south    0.985        ``clk``
=======  ===========  ===========================================================

Each chain's input and output stand side by side.
``rst_n`` is next to ``clk``, and ``clk`` is 2.5 um from the south-east
corner.

Power grid
----------

The block's supply pins are its M9 straps.
Signals use M2 to M7, clock nets M4 to M7, and M8 and M9 carry only supply.

============  ==========  =========  ==========  ===========================================
layer         direction   width      pitch       role
============  ==========  =========  ==========  ===========================================
M1, M2        horizontal  0.018 um   0.54 um     rails on the cell rows
M5            vertical    0.12 um    5.4 um      picks up the rails
M6            horizontal  0.288 um   5.4 um
M7            vertical    0.544 um   10.8 um
M8            horizontal  1.6 um     10.8 um
M9            vertical    1.6 um     10.8 um     block supply pins
M5 (macro)    vertical    0.216 um   2.16 um     over each macro, joins its M4 supply
                                                 stripes to the M6 straps
============  ==========  =========  ==========  ===========================================

Each pitch holds one VDD and one VSS strap.
The straps of M8 and M9 are spaced 1.0 um, as their spacing table asks for
wires of that width and length.
Vias from M6 to M7 use a cut pitch of 0.078 um and vias from M8 to M9 one of
0.114 um, because the kit's rule deck needs more space than the default via
arrays leave.

The macros draw about three quarters of the block's power, so most of the
drop lies on the path from their M4 stripes up to M9.
The pitches rest on the static drop that the flow estimates after placement,
at the slow corner (0.63 V) with the tool's default activity.
Each row below was taken on the placed database of run r06, with only the
power grid rebuilt:

======  ======  ===========  ============  ==========  ==================
M5      M6      M7 to M9     macro straps  worst drop  worst drop at a
                                                       standard cell
======  ======  ===========  ============  ==========  ==================
10.8    10.8    21.6         0.12          7.80%       3.83%
10.8    10.8    10.8         0.12          6.35%       2.05%
10.8    5.4     10.8         0.12          2.62%       1.55%
5.4     5.4     10.8         0.12          2.61%       1.34%
5.4     5.4     10.8         0.216         1.94%       1.31%
======  ======  ===========  ============  ==========  ==================

Pitches and widths are in um, each drop is the larger of VDD and VSS, and the
last row is the grid built.
In every row the worst point lies at the top sample bank (bank 3), and the
worst standard cell lies in a channel.
Halving the M5 pitch hardly moves the worst point, but it lowers the drop in
the logic, and the wider macro straps lower the drop at the macros.

The limit is 3% of the supply.
The sign-off analysis of run r06 (typical corner, 0.7 V, with the activity
of the workload and 63.4 mW in all) is the one that counts:

=====  ==========  ===============================================
net    worst drop  at
=====  ==========  ===============================================
VDD    1.16%       sample bank 3 (8.13 mV)
VSS    1.02%       histogram macro of set 1, track 1, bit 1
                   (7.16 mV)
=====  ==========  ===============================================

Scan
----

After the floorplan every flop is replaced by the scan flop of the same drive
strength and threshold voltage (``DFFHQNx1`` by ``SDFHx1`` and so on).
Both have the same data pin and an inverted output, so the function is
unchanged and each chain inverts at every stage.
``SE`` goes to ``scan_en``, and ``SI`` to the flop's own data net until the
chains are stitched.

After global placement the flops are grouped by the clock gate or port that
clocks them, each group is ordered along horizontal strips of 5.4 um in
alternating directions, and the whole order is cut into eight chains whose
lengths differ by at most one.
A lock-up latch (``DLLx1``, clocked by the launching flop's clock) is placed
wherever a chain passes from one clock branch to another.
No chain ends on a register that samples an input port.
``scan_en`` drives a two-level buffer tree of ``BUFx4`` cells, each driving up
to 32 nearby loads, which placement repair may size but does not rebuild.
In run r06 the 6,954 flops form eight chains of 869 or 870 flops, with four
lock-up latches between five clock branches.

Checks
------

The floorplan check holds the flow's settings, the database after the power
grid and the placed database to these targets:

=============================  ============================================================
target                         rule
=============================  ============================================================
starting utilization           48%, within half a percentage point
outline                        3:2, within 0.5%
keep-outs                      a hard blockage of at least 1.0 um around each macro, and no
                               cell inside it
macro orientation              banks and stores with pins east, histogram macros with pins
                               east or west, each facing another across at least 12 um, and
                               4 um free in front of every macro's pins
macro positions                banks flush with the west edge of the core, stores
                               12 um from it within 2 um
ports                          as in the table above, ``clk`` in the last tenth of the
                               south edge
scan                           eight chains from ``scan_in[i]`` to ``scan_out[i]``
                               covering every flop once, lengths within one, a lock-up
                               latch at every change of clock branch, every ``SE`` driven
                               by ``scan_en``
routing layers                 signals and clocks at most M7, supply straps on M8 and M9,
                               supply pins on M9 only
=============================  ============================================================
