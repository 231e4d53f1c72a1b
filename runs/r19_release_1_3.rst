r19 release 1.3 sign-off of four designs
========================================

Run r19 was ``make signoff THREADS=8`` on a clean clone of commit 8dd4fca,
which holds the grade's second revision and the record row that run g08
wrote.
It rebuilt the closed design, the late change, the overflow interrupt's
metal-only change and the grade's second revision from the RTL, ran each
one's bench, equivalence, views, clock report and own checks, and signed
off all four with their records compared, in 51.3 minutes::

    SIGNOFF PASS altair_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every record check passed 17 of 17 items.
The spare plan moved into the settings, the chain trace's fix, the RVT swap
of the grade's flops and the metal-only scripts' changes for the spare
trial all left the 800 MHz designs' figures as run r17 gave them, and the
grade's figures are those of run g08 to the last printed digit.

==========================  =========  =========  =========  =========
design                      setup      hold       power      cells
                            (SS, ps)   (FF, ps)   (TT, mW)   synthesis
==========================  =========  =========  =========  =========
``altair_map``              +90.2      +13.9      81.57      33,511
``altair_map_eco``          +40.9      +14.1      81.58      34,139
``altair_map_metal_eco``    +12.6      +13.9      81.58      33,661
``altair_map_1ghz``         +102.4     +17.2      98.04      33,696
==========================  =========  =========  =========  =========

The metal-only change's failing cases ran in the same build and failed as
they must (``frozen`` on the added cell and on the M6 wire).
CI (``.ci/run`` with an empty HOME at 4 threads) on a clean clone of the
same commit gave 18 passed, 0 failed, in 9.2 minutes, beside this run.

Not run here: the spare trial (``make grade-spare-trial``), which stays out
of sign-off, and the first revision, which builds from commit 0adcab4.
