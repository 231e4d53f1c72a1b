r15 release 1.1 sign-off of all three designs
=============================================

``make signoff`` ran from a fresh clone of commit a1c4cdb, which holds the
grade's record of run r14 and shares the report procs of the own checks and
the bench-run macro between the late change and the grade.
It rebuilt the closed design, the late change and the 1 GHz grade from their
RTL and signed off each, with its views, clock report and own checks, and
the record check compared every design with ``runs/signoff.csv``.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS altair_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS altair_map_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS altair_map_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure that the command prints equals r14's (setup +90.2, +40.9 and
+101.6 ps, hold +13.9, +14.1 and +14.4 ps, 81.57, 81.58 and 98.41 mW), and the
grade's layout picture is equal, byte for byte, to r14's.
The views checks passed 81 items on each design.
The run took 46 minutes on 8 threads.
The sign-off DRC deck again ran on 41 of the die's 204 windows.
