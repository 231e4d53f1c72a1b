r12 release sign-off of both designs
====================================

``make signoff`` ran from a fresh clone of commit 32988fb.
It rebuilt the closed design from synthesis to GDS and signed it off, then
took the late change on that layout and signed it off, each with its
hand-off views, clock report and own checks.
Both ended with ``SIGNOFF PASS``, and this time the record check compared
every figure with ``runs/signoff.csv`` (from r10 and r11) and passed.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS altair_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    patch: 64 new cells in free room, 177 on spare cells, 0 new cells removed unused, 2 old cells left with outputs unconnected, 0 ties, 606 nets rerouted, 41616 cells before and 41680 after, new cells at most 15.62 um from their targets, 0 cells to SLVT
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS altair_map_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The rebuilt layouts gave the same figures as r10 and r11 to the last digit
that the command prints (setup +90.2 and +40.9 ps, hold +13.9 and +14.1 ps,
wire length 240,635 and 245,784 um), so the flow repeats at 8 threads.
The hand-off views of both designs were written to ``build/views`` and
``build/eco/views`` and read back by the view checks, which passed.
The closed design's layout picture is equal, byte for byte, to r10's.
The run took 21.7 minutes on 8 threads.
The sign-off DRC deck again ran on 41 of the die's 204 windows.
