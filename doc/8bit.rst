Altair-MAP 8-bit derivative
===========================

The 8-bit derivative (``altair_map_8bit``) is the low-power revision built
with 8-bit state metrics for a cost-reduced drive SoC, whose floorplan gives
the block a 3:2 slot of at most 14,000 um2 beside the read channel.
The specification accepts state metrics of 8 to 10 bits, and every other
part uses 10.
At 8 bits the forward-metric word is 16 x 8 = 128 bits, so the store is two
128x64 macros and the block has 14 macros.
Ports, registers, clocks, modes, pin edges and order, throughput and every
800 MHz target are the low-power revision's.
The released parts keep their widths, outlines and views.

.. image:: images/8bit_routed.png
   :width: 400
   :alt: routed layout of the 8-bit derivative

The picture is the routed derivative from run e03.

Function at width 8
-------------------

The algorithm is the released one, with every quantity defined from the
width ``W`` as the specification gives it (Specification, Branch metric).

=====================  ==============  ==============
quantity               width 10        width 8
=====================  ==============  ==============
``Dmax``               63              15
``Bmax``               126             30
``3 * Bmax``           378             90, below 2^7
LLR                    11 bits         9 bits
``|L|`` at most        252             60
bins at ``BIN_SHIFT``  0 to 127,       4 to 124
0                      clamp acts      clamp never acts
=====================  ==============  ==============

Flipping one decided bit changes four distances, each within ``[0, Dmax]``,
so ``|L|`` is at most ``4 * Dmax``.
At ``BIN_SHIFT`` 0 the bins therefore run from 4 to 124, and the clamp of
``clamp((L >>> BIN_SHIFT) + 64, 0, 127)`` never acts at this width.
The register map is unchanged.

The same samples give other counts than on a 10-bit part.
A distance saturates at ``Dmax``, which is a quarter of the 10-bit figure,
so firmware sets ``SCALE`` 2 higher to keep the same share of distances
below saturation, and ``BIN_SHIFT`` 2 lower, down to 0, to spread the LLRs
over about the same bins.
The counts then match a 10-bit part's only to within the rounding of the
coarser metrics.

Memories
--------

The derivative has 14 macros.
The released memory list has three forward-metric stores and 15 macros; at
8 bits the third store would hold only zeros, so the two-macro store is
the derivative's own requirement.
The store's RTL takes one whole 64-bit macro for each 64 bits of the word,
two at width 8 and three at 9 and 10.

================================  =====  ========================  ===================
role                              count  macro                     area
================================  =====  ========================  ===================
sample bank                       4      ``fakeram7_64x21``        61.7 um2 each
forward-metric store              2      ``fakeregfile_128x64``    280.9 um2 each
histogram                         8      ``fakeregfile_128x64``    280.9 um2 each
all                               14                               3,055.8 um2
================================  =====  ========================  ===================

A check fails unless the synthesis and placed netlists hold exactly 10
register files, two of them in the store, and 4 sample banks
(``make 8bit-macro-count``), and the derivative's RTL synthesized at width
10 fails it (DR-33).
The floorplan check counts 4 banks, 2 stores and 8 histogram macros
(DR-36).

Budget
------

The outline is the largest 3:2 outline on the project's grids inside the
slot, set directly: a die height of 178 row pairs of 0.54 um and a width of
1.5 times it.
The cell area with scan flops and the macro area are those of the
derivative's synthesis netlist at width 8
(``build/8bit/pnr/reports/1_floorplan.area.rpt``).

================================  ===========================  ===========================
quantity                          compact derivative (c08)     8-bit derivative (e03)
================================  ===========================  ===========================
cells after synthesis             33,777                       29,118
die                               151.47 x 100.98 um,          144.18 x 96.12 um,
                                  15,295.4 um2                 13,858.6 um2
core, 1.08 um inside the die      149.31 x 98.82 um,           142.02 x 93.96 um,
                                  14,754.8 um2                 13,344.2 um2
cells with scan flops, macros     5,435.1 um2, 3,336.7 um2     4,672.4 um2, 3,055.8 um2
starting utilization              59.5%                        57.9%
room for cells outside the        9,329 um2                    8,326 um2
macros, keep-outs and taps
centre between the stores' hold   63 um                        57.9 um
strip and the histogram blocks
================================  ===========================  ===========================

The plan's estimate was about 29,600 cells, 4,750 um2 and 58.5%.
The room for cells is the global placer's free area with the histogram
channels capped.
The centre is 8% narrower for 14% fewer cells, so it is about as full as the
compact derivative's.

================================  ==============================  ==========
column                            macros, south to north          height
================================  ==============================  ==========
west edge of the core             four sample banks               50.08 um
12.0 um from the west edge        two stores                      68.16 um
each histogram block, two         two histogram macros with a     72.48 um
columns                           4.32 um gap
================================  ==============================  ==========

Every column fits the core's 93.96 um.
The pins keep their spans as fractions of each edge.

==========  ======  ===================  ======================
edge        pins    span                 pitch, compact and
                                         8-bit
==========  ======  ===================  ======================
west        18      0.35 to 0.65         1.78 um, 1.70 um
north       112     0.52 to 0.97         0.61 um, 0.58 um
south       20      0.56 to 0.95, and    3.11 um, 2.96 um
                    ``clk`` at 0.985
==========  ======  ===================  ======================

Floorplan
---------

The data flow stays west to east.
The banks stand flush with the core's west edge with their pins east, and
the two stores stand in a second column 12.0 um from the edge, as the
released parts' three do, with their pins east.
The histogram blocks, their 12.97 um channels capped at the production
part's placed density during global placement (87% and 58%) and the 4.32 um
routing gap through each block are the compact derivative's (Compact
derivative, Floorplan).
The area comes out of the centre and the corners.

===================================  ================  ===========
macro                                origin (um)       orientation
===================================  ================  ===========
sample banks 0 to 3                  1.08, 23.76 to    pins east
                                     62.64, every
                                     12.96
stores 0 and 1                       13.07, 12.96 and  pins east
                                     47.52
histogram track 0, west pair         83.65, 10.80 and  pins east
(macros 0 and 1)                     49.68
histogram track 0, east pair         104.98            pins west
(macros 4 and 5)
histogram track 1, west pair         113.40            pins east
(macros 2 and 3)
histogram track 1, east pair         134.73            pins west
(macros 6 and 7)
===================================  ================  ===========

Taps, keep-outs, the pin strips, the power grid, the spare cells and their
places are the low-power revision's, placed by query.
The derivative's settings are ``flow/8bit/settings.tcl``, read after
``flow/settings.tcl`` and ``flow/lp/settings.tcl``, and its floorplan check
takes ``flow/8bit/floorplan_targets.tcl``.

Trials
------

Two arrangements of the west macros were laid out to global route and
judged by placed setup slack at SS on the ACS arrays and the histogram loop,
the channels' cell density, the global router's use of the channels, the
store pins and the ACS arrays, the store nets' wire, overflow and the
congestion map, beside the compact derivative's chosen floorplan (c07)
(``make 8bit-trials``, runs e01 and e02).

=========================  ===============  ==============  ==============
figure                     c07 (baseline)   e01             e02
=========================  ===============  ==============  ==============
placed ACS arrays          +126.2 ps        +184.9 ps       +218.9 ps
placed histogram loop      +243.1 ps        +199.4 ps       +242.4 ps
channel cells, west and    36.2%, 28.5%     36.5%, 28.9%    36.2%, 28.1%
east
channel route use          59.2%, 57.1%     61.1%, 56.8%    61.5%, 56.3%
store pins route use,      53.7%            50.3%           51.7%
fullest
ACS arrays route use       60.1%, 59.4%     54.3%, 56.7%    58.4%, 56.0%
store nets                 5,374 um         4,056 um        4,531 um
overflow                   0                1               0
tightest area              99%              98%             94%
=========================  ===============  ==============  ==============

The run record of e01 to e03 gives the whole table and the congestion
reports.

Both met the placed slack gate of 0 ps by more than 180 ps.
With one store above the banks (e01) the store nets are shortest, but one
grid edge at the west histogram block's pin edge stayed over the router's
planning capacity.
With the banks alone and both stores in the second column (e02) global
routing ended with no overflow, the tightest area at 94%, and the ACS
arrays gained 34 ps, since the forward array sits between the stores and
the banks.
That floorplan was taken to detailed routing (run e03).

Clock tree, power and drop
--------------------------

The tree is the low-power revision's, with 24 macro gates: 16 on the
histogram macros, 4 on the stores and 4 on the banks.
Each stands beside its clock pins, both gates of a two-port macro are fed
from one net, and each gated pin is balanced to its registers.
The power grid is the released one on the smaller core.
Sign-off's drop analysis counts each macro at its full activity on top of
the workload, 10 x 4.0 + 4 x 1.5 = 46.0 mW, from the derivative's locked
limits, and the workload goal is ``power_mw`` less 46.0 mW, at most
40.0 mW.

Hand-off views
--------------

The derivative's views are written as the other parts' are, one timing
model and one self-contained constraint file for each mode and corner, with
its own abstract.
The cell is named ``altair_map`` as in every part, and the files carry the
derivative's name (``altair_map_8bit.lef``, ``altair_map_8bit_func_slow.lib``
and so on).
Its abstract is 144.18 x 96.12 um, with the production part's pins on the
same edges in the same order, which ``make 8bit-views`` checks, and two
west pins swapped fail the check.

Results
-------

Figures are sign-off's, the clock report's and the cell count's on the
routed layout (run e03).

================================  ===========================  ===========================
figure                            compact derivative (c08)     8-bit derivative (e03)
================================  ===========================  ===========================
die                               151.47 x 100.98 um,          144.18 x 96.12 um,
                                  15,295.4 um2                 13,858.6 um2
core                              14,754.8 um2                 13,344.2 um2
macros                            15, 3,336.7 um2              14, 3,055.8 um2
utilization, start and routed     59.5%, 62.4%                 57.9%, 60.7%
cells                             33,777 after synthesis,      29,118 after synthesis,
                                  38,872 routed                33,316 routed
cell area                         5,875.0 um2                  5,043.1 um2
setup, func SS                    +125.7 ps                    +183.3 ps
hold, func and shift FF           +17.3 ps, +17.3 ps           +17.0 ps, +16.9 ps
shift setup, SS                   +4,681 ps                    +4,724 ps
insertion, core and AXI (SS)      247.5 ps, 239.6 ps           256.2 ps, 250.3 ps
skew, core and AXI (SS)           23.8 ps, 6.4 ps              23.1 ps, 8.8 ps
macro read-to-write pin skew      0.77 ps at most              0.25 ps at most
power at TT, with the allowance   77.20 mW (50.0 mW)           72.10 mW (46.0 mW)
workload power at TT              27.20 mW                     26.10 mW
static drop                       1.30% VDD, 1.05% VSS         1.46% VDD, 1.24% VSS
SLVT share                        1.2%                         1.3%
global-route overflow             0                            0
routed signal wire, vias          265,631 um, 353,855          225,276 um, 306,596
DRC                               0                            0
================================  ===========================  ===========================

At TT the core clock's insertion is 198.8 ps with 20.4 ps of skew and at FF
169.4 ps with 21.0 ps, and ``axi_clk_out`` stands -2.1, -0.4 and -0.5 ps
from the mean of the AXI registers at SS, TT and FF.

Wire and vias by layer come from the routed DEF (``make 8bit-wires``).

=======  ===========  ===========  ============  ============
layer    wire c08     wire e03     vias c08      vias e03
         (um)         (um)         (from layer)  (from layer)
=======  ===========  ===========  ============  ============
M1       \-           \-           122,117       106,365
M2       37,793       31,223       152,033       131,704
M3       70,446       62,882       47,475        40,679
M4       58,310       46,850       19,657        16,676
M5       43,876       37,306       8,855         7,938
M6       39,874       34,530       3,718         3,234
M7       15,333       12,485       \-            \-
total    265,631      225,276      353,855       306,596
=======  ===========  ===========  ============  ============

The power breakdown against the compact derivative (``make 8bit-power``)
gives the stores 5.53 mW against 7.08 mW, and the banks and histogram
macros 0.6 mW more each.
Sign-off averages power over the whole workload run, which is 17,124
cycles at width 8 against 20,204, because the bench reads back fewer
touched counters at its end.
The same decoding work thus weighs 18% more in the average; scaled to the
longer run, the two stores take 4.68 mW, 2.40 mW less than three.
The goal is judged on the unscaled figure.

Verification
------------

The derivative's RTL is the low-power revision's with a fourth series
(``eco/8bit``): the store's column count follows the width, the top's
default width is 8, and the specification in the series' documents patch
states the width, the bound on the LLRs and the two-macro store.
Sign-off and the bench elaborate the top as written, at width 8.

================================  ==========================================================
check                             what it shows
================================  ==========================================================
``make 8bit-bench``               every bench run passes at 1.25 ns with the low-power macro
                                  models, the workload at 48 pairs per 64 cycles
``make 8bit-bench-case``          the preload run with its counters back at the width-10
                                  bins stops on the check that each directed counter takes a
                                  count (DR-34)
``make 8bit-compare``             each bench run's trace equals the low-power revision's RTL
                                  at width 8, cycle by cycle: outputs, bank, histogram and
                                  store accesses, the revision's third store written with zeros
                                  only (DR-35)
``make 8bit-compare-case``,       the store's columns read crosswise, the revision at its own
``-width-case``,                  width, and the revision's third column written with ones or
``-spare-case``                   ORed into the read data, each fail the comparison
``make 8bit-mutants``             mutants of the series' lines, constants and operators: each
                                  is caught by the bench or the comparison, or is listed as
                                  equal in ``tests/8bit/equal_mutants.txt``
``make 8bit-macro-count``         10 register files, 2 in the store, and 4 banks in the
                                  synthesis and placed netlists; the RTL synthesized at width
                                  10 fails (DR-33)
``make 8bit-equiv-synth``,        the synthesis, placed and routed netlists proved equal to the
``8bit-equiv-place``,             derivative's RTL at width 8
``8bit-equiv``
``make 8bit-checks``              scan shift and reset from X on the placed and routed
                                  netlists, reset from X on the RTL at width 8, cell count and
                                  floorplan check
================================  ==========================================================

The bench patch (``eco/8bit/0002-8bit-bench.patch``) sets the bench's
width to 8, so the reference model runs at 8 and keeps its spread
assertion (``3 * Bmax`` = 90, below 2^7).
It moves the preload run's four directed counters from bins 127 and 0 to
bins that noise-free data reaches at width 8: ones give L of +49 and +60
on tracks 0 and 1 (bins 113 and 124) and zeros -49 and -60 (bins 15 and 4).
The two zeros counters are now preloaded into the set that fills next,
since the first set counts only ones before it is released; in the locked
bench they stood in that first set and took no count at width 10 either.
No other run needed moving: every other directed case aims at L = 0, bin
64, at any width, and the extremes, noise-free, events and drain runs name
no bins.
The patch also touches these lines:

- the directed-counter check itself: a table of directed counters, a
  function that marks one and a function that fails the run when a marked
  counter took no count from its set's windows at read-back, called from
  both reconcile tasks;
- the late change's overflow case, which now marks the counters that it
  reads back at each stage, since its first stage could otherwise pass
  with nothing counted;
- the end of each run, which fails when a marked counter was never read
  back, so that an unjudged counter is never a silent pass;
- the preload run's comment, which gives the width-8 LLRs and bins.

The reference of the comparison is the low-power revision's RTL, its files
unchanged, with the derivative's bench and a parameter override on the
bench's instance (``tests/8bit/width_override.sv``); every trace states the
width that the design elaborated, and the comparison fails unless both are
8.
The mutants that give the store three columns again are equal at the ports
and are caught by the comparison, which sees the third macro's accesses.
The macro count does not catch them, since synthesis drops a store macro
that nothing reads: one such mutant, synthesized once by hand at width 8, gave 29,124
cells by synthesis's own count, against 29,132 for the derivative, and two
store macros.
The clamp's lines of the histogram are unreachable at width 8, so no run
covers its saturating arms, and a store whose gate input is tied open is
seen by neither the bench nor the comparison, which log only enabled
accesses.
Both are listed in ``tb/pending``.
