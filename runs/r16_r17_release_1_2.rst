r16 to r18 release 1.2 sign-off of four designs
===============================================

Both runs cloned the project into an empty folder and ran ``make signoff
THREADS=8 METAL_SIGNOFF_RECORD=--record``, which builds and signs off the
closed design, the late change, the metal-only overflow interrupt and the
1 GHz grade, with their views and own checks, and writes the interrupt's
first row into ``runs/signoff.csv``.

Run r16 (commit 5f38aab) gave ``SIGNOFF PASS`` for ``altair_map``,
``altair_map_eco`` and ``altair_map_1ghz``, and failed the metal-only change
on setup alone:

::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.024335 ns (at least 0),
            u_histogram.s2_forward_far[1]$_DFF_P_/QN to u_axi_regs.irq$_DFF_P_/D;
            2 of 14817 endpoints miss, by 0.02901 ns in all

Its branches to the flags' next-state nets ended at the histogram, 60 um
from the new gates (development run m04 in the record of m01 to m05).
Commit 3ea39e7 ends them at the flags' D pins.

Run r17 (commit 3ea39e7) took 58 minutes and ended with:

::

    SIGNOFF PASS altair_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS altair_map_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The records of the three released designs were compared and held.
The interrupt's record was written, so its own comparison was not made in
this run.

=============================  ==========================================================
check of the interrupt         r17
=============================  ==========================================================
frozen                         15 of 15: ports, pins, pin order, outline, placement,
                               base layers, clock tree, V5 to V8 and M6 to M9 unchanged
frozen cases                   a cell added fails ``base_layers``; a touched net's wire
                               on M6 fails ``layer/M6``
setup, hold                    +12.6 ps (``irq``, func SS), +13.9 ps (shift FF)
new registers (SS setup)       ``INT_ENABLE`` bit 2 +398.4 ps, ``INT_STATUS`` bit 2
                               +34.5 ps, ``irq`` +12.6 ps, ``axi_rdata[2]`` +172.8 ps
equivalence                    the tool's proof of the named copy, and sign-off's
mutants of the RTL lines       59 of 59 caught; with the late change's bench, survivors
cones check case               the write select's two nets swapped: 2,006 patterns differ
views                          abstract equal to the late change's pin for pin
own checks                     8 chains of 871 bits, reset from X, SLVT 1.1%, clock
                               report at three corners, floorplan check
=============================  ==========================================================

Run r18 then signed off the interrupt alone, on r17's build with the
committed record (commit 83c8caf), and compared its figures with the row
that r17 wrote:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS altair_map_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI on a clean clone of commit 83c8caf: 18 steps passed, 0 failed.
