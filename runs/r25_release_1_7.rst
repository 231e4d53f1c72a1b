r25 release 1.7 sign-off of seven designs
=========================================

Run r25 was ``make -k signoff THREADS=8 SIGNOFF_RECORD=--record`` on a
clean clone of commit b5beb36, which holds the ready change, the low-power
models' bench definition and the mends of run r24.
It rebuilt all seven designs, ran each one's bench, equivalence, views,
clock report and own checks, and signed off all seven in 91.9 minutes,
writing the record anew because the ready change moves every layout::

    SIGNOFF PASS altair_map: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS altair_map_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS altair_map_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS altair_map_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS altair_map_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS altair_map_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS altair_map_8bit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv``
instead of comparing it; a later run compares against it.
The two ``SIGNOFF FAIL`` lines of the interrupt in the log are its failing
cases (a cell added, a wire on M6), which must fail.

==========================  =========  =========  =========  =========  ===========  ==============
design                      setup      hold       power      cells      die (um2)    drop VDD / VSS
                            (SS, ps)   (FF, ps)   (TT, mW)   synthesis
==========================  =========  =========  =========  =========  ===========  ==============
``altair_map``              +89.0      +15.3      81.59      33,487     18,923.7     1.27% / 1.40%
``altair_map_eco``          +89.0      +8.3       81.61      33,677     18,923.7     1.27% / 1.40%
``altair_map_metal_eco``    +58.7      +8.3       81.61      33,653     18,923.7     1.27% / 1.40%
``altair_map_1ghz``         +82.6      +10.6      98.07      33,615     18,923.7     1.50% / 1.65%
``altair_map_lp``           +117.5     +17.5      77.08      33,784     18,923.7     1.29% / 1.05%
``altair_map_compact``      +102.9     +17.7      77.23      33,784     15,295.4     1.30% / 1.06%
``altair_map_8bit``         +223.8     +17.9      72.05      29,291     13,858.6     1.46% / 1.24%
==========================  =========  =========  =========  =========  ===========  ==============

Against release 1.6 (run r22), the closed design loses 1.2 ps of setup and
the late change now keeps the closed design's setup, because 122 cells of
its paths and of the paths into the overflow flags took SLVT; its hold at
FF falls from +14.1 to +8.3 ps.
The interrupt gains 46.1 ps at ``irq`` (+12.6 to +58.7 ps).
The closed design's synthesis has 33,487 cells against 33,511.
Sign-off's mutant check caught 29 of 30 drawn mutants on every design; the
survivor is the one every design has.
The closed design, late change and 1 GHz grade gave the same figures as in
run r24.
Not run: a second clean-checkout run that compares the new record.
