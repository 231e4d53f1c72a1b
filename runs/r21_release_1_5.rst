r21 release 1.5 sign-off of six designs
=======================================

Run r21 was ``make signoff THREADS=8`` on a clean clone of commit a2cf9f2,
which holds the compact derivative and its record row written by run c08.
It rebuilt the closed design, the late change, the overflow interrupt's
metal-only change, the 1 GHz grade's second revision, the low-power revision
and the compact derivative, ran each one's bench, equivalence, views, clock
report and own checks, and signed off all six with their records compared,
in 80.6 minutes, while a CI run of the same commit shared the machine::

    SIGNOFF PASS altair_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every record check passed, 17 of 17 items for the four production-outline
designs and 18 of 18 for the low-power revision and the derivative.
The floorplan scripts that the derivative extended leave the released
designs unchanged: the final DEF of each of the five is byte for byte run
r20's, and each GDS has run r20's geometry (KLayout's layout comparison;
the files differ only in their structures' time stamps).
The derivative's final DEF is byte for byte run c08's.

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
==========================  =========  =========  =========  =========  ===========  ==============

With the low-power macro models, sign-off's mutant check caught 29 of 30
drawn mutants on both designs that take them, where run r20 caught 27 on
the low-power revision.
The survivor is the one every design has.

The derivative's clock report passed at SS, TT and FF (insertion 247.5 ps
and skew 23.8 ps at SS), its abstract's 150 signal pins stand on the
production part's edges in its order, its cell count gives 38,872 cells
and 1.2% SLVT, and its placed and routed netlists were proved equal to the
revision's RTL.
The comparison of the derivative against the low-power revision is in the
record of runs c01 to c08 and on the derivative's page.

The CI run of the same commit (``HOME`` empty, 4 threads) passed 39 of 39
steps in 15.9 minutes, beside this run.
The race in sign-off's mutant runner seen once beside run r20 did not
recur in this run, in the CI runs or in the derivative's sign-off runs.
Sign-off again counts 2 cells removed by the metal-only change, which still
stand in its layout (open item ``metal_cells_removed``).
Its DRC ran on 36 of the derivative's 176 windows and a sample of the other
designs', as before.
