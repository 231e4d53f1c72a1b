r24 first clean-checkout sign-off of release 1.7
================================================

Run r24 was ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on clean
clones, started three times as each stop was mended.
It signed off three designs and failed four, which run r25 then signed off.

Stops before the sign-off runs
------------------------------

At commit 11dc5af the interrupt's own mutant check stopped at once::

    FAIL rtl/amap_axi_regs.sv:243 of /work/r24/build/metal/src is not the patch's added line 'logic [2:0] int_enable;'

The mutant script finds the patch's added lines by the hunk's line numbers,
and the ready change had moved them by one line, which ``patch`` took as an
offset.
Every hunk of every series now carries the line numbers at which it applies
(commit a041fe0).

At commit a041fe0 the failing case of that check, the late change's bench on
the interrupt's RTL, failed on the unchanged tree::

    ERROR cycle 58099: INT_ENABLE read taken at edge 58093 returned 00000006, expected 00000002

The reset run's held-request sweep wrote random upper bits into
``INT_ENABLE``, bit 2 among them, which the late change's bench takes as
unused.
The sweep now leaves bit 2 at 0 (commit fc81836).

Sign-off at commit 03038b7
--------------------------

With ``make -k`` every design reached its sign-off run::

    SIGNOFF PASS altair_map: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS altair_map_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL altair_map_metal_eco (not signed off): 28 passed; failed: routing
    SIGNOFF PASS altair_map_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL altair_map_lp (not signed off): 27 passed; failed: macros
    SIGNOFF FAIL altair_map_compact (not signed off): 27 passed; failed: macros
    SIGNOFF FAIL altair_map_8bit (not signed off): 27 passed; failed: macros

The interrupt's routing check found one net faulty at one place::

    fail rules/Lef58CutSpacingTable/V3: 1 ... _09117_ at 122.229 90.084 um
    fail rules/Lef58EolKeepOut/M3: 3 ... _09117_ at 122.220 90.082 um ...
    fail rules/Metal_Spacing/M3: 1 ... _09117_ at 122.229 90.082 um

``_09117_`` is the ``INT_ENABLE`` word select that the new read term takes,
and it keeps its wires and takes a branch.
The branch ended on the old net's load pin, where the scratch session had
removed the old via stack, and the router laid a second stack 36 nm from
it (V1 to V3 at y = 90.063 um against the old stack at 90.099 um).
The metal-only flow's own wiring check does not read these rules.
0.3 um of clearance around the pin, as the 1 GHz grade's spare trial used,
gave the same fault.
A branch now ends on the old net's nearest segment on M2 to M5 and on a
load pin only where the net has none; the four branches then ended on
segments, and routing, DRC, LVS, frozen and equivalence passed with
+58.7 ps of setup (commit 2f63282, in the reused build).

The low-power revision and both derivatives failed sign-off's macro check,
which elaborates each macro model alone::

    model/fakeram7_64x21: the model cannot be read: %Error: models/lp/fakeram7_64x21.v:24:21:
        Can't find definition of scope/variable: 'altair_map'

The models' upward reference to the top's ``scan_en`` has no top above it
there.
The models now read it only where a bench defines ``AMAP_TOP_SCAN_EN``,
which the design file's bench states and the Makefile passes to every
simulation; elaborated alone they judge every edge.
Sign-off's design, bench, macro, coverage, netlist simulation and mutant
checks of the low-power revision passed with them (commit 93ce565, in the
reused build).

The three designs that passed here gave the same figures in run r25.
