r22 release 1.6 sign-off of seven designs
=========================================

Run r22 was ``make signoff THREADS=8`` on a clean clone of commit 1e61b0b,
which holds the 8-bit derivative and its record row written by run e03.
It rebuilt the closed design, the late change, the overflow interrupt's
metal-only change, the 1 GHz grade's second revision, the low-power
revision, the compact derivative and the 8-bit derivative, ran each one's
bench, equivalence, views, clock report and own checks, and signed off all
seven with their records compared, in 89.0 minutes, while a CI run of the
same commit shared the machine for its first nine::

    SIGNOFF PASS altair_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_8bit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every record check passed, 17 of 17 items for the four production-outline
designs and 18 of 18 for the low-power revision and both derivatives.
The scripts that the 8-bit derivative extended (the store count of the
floorplan, the macro count of the floorplan check, the usage report) and
the digests of the views, clock reports and final checks leave the released
designs unchanged: the final DEF of each of the six is byte for byte run
r21's, and each GDS has run r21's geometry (KLayout's layout comparison,
which reports a difference between two different designs' GDS).
The 8-bit derivative's final DEF is byte for byte run e03's.

==========================  =========  =========  =========  =========  ===========  ==============
design                      setup      hold       power      cells      die (um2)    drop VDD / VSS
                            (SS, ps)   (FF, ps)   (TT, mW)   synthesis
==========================  =========  =========  =========  =========  ===========  ==============
``altair_map``              +90.2      +13.9      81.57      33,511     18,923.7     1.27% / 1.40%
``altair_map_eco``          +40.9      +14.1      81.58      34,139     18,923.7     1.27% / 1.40%
``altair_map_metal_eco``    +12.6      +13.9      81.58      33,661     18,923.7     1.27% / 1.40%
``altair_map_1ghz``         +102.4     +17.2      98.04      33,696     18,923.7     1.50% / 1.65%
``altair_map_lp``           +157.4     +15.5      77.02      33,777     18,923.7     1.29% / 1.05%
``altair_map_compact``      +125.7     +17.3      77.20      33,777     15,295.4     1.30% / 1.05%
``altair_map_8bit``         +183.3     +16.9      72.10      29,118     13,858.6     1.46% / 1.24%
==========================  =========  =========  =========  =========  ===========  ==============

Sign-off's mutant check caught 29 of 30 drawn mutants on every design; the
survivor is the one every design has.

The 8-bit derivative against the compact derivative
---------------------------------------------------

=============================================  ==============  ==============
figure                                         c08 (r22)       e03 (r22)
=============================================  ==============  ==============
die                                            151.47 x        144.18 x
                                               100.98 um,      96.12 um,
                                               15,295.4 um2    13,858.6 um2
core                                           14,754.8 um2    13,344.2 um2
utilization, start and routed                  59.5%, 62.4%    57.9%, 60.7%
macros                                         15              14
cells after synthesis                          33,777          29,118
cells routed, cell area                        38,872,         33,316,
                                               5,875.0 um2     5,043.1 um2
setup slack, func, SS                          +125.7 ps       +183.3 ps
hold slack, func and shift, FF                 +17.3, +17.3    +17.0, +16.9
                                               ps              ps
core_clk insertion and skew, SS                247.5, 23.8 ps  256.2, 23.1 ps
axi_clk insertion and skew, SS                 239.6, 6.4 ps   250.3, 8.8 ps
read-to-write macro pin skew, worst            0.77 ps         0.25 ps
workload power at TT                           27.20 mW        26.10 mW
static drop, VDD and VSS                       1.30%, 1.05%    1.46%, 1.24%
global-route overflow                          0               0
DRC                                            0               0
=============================================  ==============  ==============

Workload power by class and macro (``build/reports/power_compare_8bit.md``
of this run)::

    figure                               c08 mW   e03 mW   change
    power_mw                             77.198   72.098   -5.101
    allowance                            50.000   46.000   -4.000
    workload power                       27.198   26.098   -1.101
    clock (sign-off)                      2.029    1.977   -0.052
    sequential (sign-off)                 5.847    5.552   -0.295
    combinational (sign-off)              3.897    3.505   -0.393
    macros, bank                          3.841    4.438   +0.598
    macros, histogram set 0               2.251    2.550   +0.299
    macros, histogram set 1               2.251    2.549   +0.298
    macros, store                         7.082    5.526   -1.556
    leakage (within the above)            1.953    1.822   -0.131

The macros' rises come from the run's length, not from more accesses:
sign-off averages over the whole workload run, which is 15% shorter at
width 8 because the bench reads back fewer touched counters at its end
(run record of e01 to e03).

Routed wire and vias by layer (``make 8bit-wires``)::

    layer   wire c08 (um)  wire e03 (um)   vias c08   vias e03 (from layer)
    M1                 -              -     122,117    106,365
    M2            37,793         31,223     152,033    131,704
    M3            70,446         62,882      47,475     40,679
    M4            58,310         46,850      19,657     16,676
    M5            43,876         37,306       8,855      7,938
    M6            39,874         34,530       3,718      3,234
    M7            15,333         12,485           -          -
    total        265,631        225,276     353,855    306,596

The derivative's clock report passed at SS, TT and FF, its abstract's 150
signal pins stand on the production part's edges in its order, its cell
count gives 33,316 cells and 1.3% SLVT, its synthesis and placed netlists
hold 10 register files (2 in the store) and 4 banks, and its synthesis,
placed and routed netlists were proved equal to its RTL at width 8.

The CI run of the same commit (``HOME`` empty, three lanes of 4 threads)
passed 58 of 58 steps in 8.6 minutes, beside this run.
Sign-off again counts 2 cells removed by the metal-only change, which still
stand in its layout (open item ``metal_cells_removed``), and its DRC ran on
a sample of each design's windows, 36 of the 8-bit derivative's 150, as
before.
The mutant runner's race seen once beside run r20 did not recur.
