r20 release 1.4 sign-off of five designs
========================================

Run r20 was ``make signoff THREADS=8`` on a clean clone of commit 22be39a,
which holds the low-power revision and the record row that run l03 wrote.
It rebuilt the closed design, the late change, the overflow interrupt's
metal-only change, the 1 GHz grade's second revision and the low-power
revision from the RTL, ran each one's bench, equivalence, views, clock
report and own checks, and signed off all five with their records compared,
in 61.4 minutes::

    SIGNOFF PASS altair_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every record check passed, 17 of 17 items for the four released designs and
18 of 18 for the revision.
The macro gates' code in the placement and tree stages acts only where a
gate clocks macros alone, and the four released designs' figures are those
of run r19 to the last printed digit; the revision's final DEF is byte for
byte run l02's.

==========================  =========  =========  =========  =========  =========
design                      setup      hold       power      cells      cells
                            (SS, ps)   (FF, ps)   (TT, mW)   synthesis  placed
==========================  =========  =========  =========  =========  =========
``altair_map``              +90.2      +13.9      81.57      33,511     38,176
``altair_map_eco``          +40.9      +14.1      81.58      34,139     38,240
``altair_map_metal_eco``    +12.6      +13.9      81.58      33,661     38,240
``altair_map_1ghz``         +102.4     +17.2      98.04      33,696     40,408
``altair_map_lp``           +157.4     +15.5      77.02      33,777     38,362
==========================  =========  =========  =========  =========  =========

The production part against the low-power revision
--------------------------------------------------

The power rows are ``make lp-power`` in this run, from the two sign-off
folders; the clock rows are the project's clock report at SS.

==========================================  ===================  ===================
figure                                      production part      low-power revision
                                            (metal-only change)
==========================================  ===================  ===================
power_mw                                    81.58 mW             77.02 mW
allowance added by the configuration        18.15 mW             50.00 mW
workload power                              63.43 mW             27.02 mW
goal figure, power_mw less 50.0 mW          31.58 mW             27.02 mW
clock tree                                  2.23 mW              1.98 mW
registers                                   5.80 mW              5.85 mW
combinational logic                         3.69 mW              3.77 mW
histogram macros, set 0                     17.74 mW             2.25 mW
histogram macros, set 1                     17.74 mW             2.25 mW
forward-metric stores                       7.09 mW              7.08 mW
sample banks                                9.13 mW              3.84 mW
leakage, within the above                   1.95 mW              1.95 mW
static drop, VDD / VSS                      1.27% / 1.40%        1.29% / 1.05%
setup, func SS                              +12.6 ps             +157.4 ps
hold, func / shift FF                       +14.0 / +13.9 ps     +16.0 / +15.5 ps
core_clk insertion, skew                    268.7, 33.0 ps       247.6, 24.6 ps
macro read-to-write pin skew, worst         0.66 ps (one net)    0.09 ps
cells placed and routed                     38,240               38,362
cell area                                   5,833.9 um2          5,838.3 um2
==========================================  ===================  ===================

The revision meets the goal of at most 40.0 mW with 13.0 mW to spare.
The drop counts each macro at its full activity on top of the workload,
so it barely moves although the workload fell by 36.4 mW.
The revision's abstract equals the 800 MHz design's in all 152 pins.

CI (``.ci/run`` with an empty HOME at 4 threads) on a clean clone of the
same commit, beside this run, gave 32 passed and 1 failed in 13.4 minutes.
The failed step was the first, ``bench``: sign-off's mutant check stopped
with ``prlimit: failed to execute ... test=config_lock,seed=8.sh: Text
file busy``, a race inside the sign-off command between writing a run's
script and starting it.
The later ``ci`` step ran the same checks and passed, and a CI run of
commit 32ef187 had passed all 31 steps in 13.1 minutes.

Not run here: the spare trial of the grade, which stays out of sign-off,
and the grade's first revision, which builds from commit 0adcab4.
