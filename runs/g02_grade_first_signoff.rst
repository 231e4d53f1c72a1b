g02 first routed 1 GHz grade and its first whole sign-off
==========================================================

The grade of run g01 went on through the clock tree, global and detailed
routing and the finish stage (``make grade THREADS=6``), with no change of
lever, and ``signoff run signoff/altair_map_1ghz.toml -j 6`` judged it.
The tree and checks were those that commit 7d29cc6 holds, then not yet
committed.

::

    PASS  slack        36 of 36 items passed, 143 s
    PASS  clocks       13 of 13 items passed, 468 s
    PASS  ir           2 of 2 items passed, 631 s
    PASS  mutants      2 of 2 items passed, 794 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... synth_cells=33691 ... power_mw=98.41 period_ns=1 setup_slack_ns=0.10158 hold_slack_ns=0.014431
    SIGNOFF FAIL altair_map_1ghz (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but the record, which had no row for the grade yet, so the
run is not signed off.
Setup at 1.0 ns is +101.6 ps at SS, within 0.2 ps of the placement's ideal
+101.4 ps: the tree's 26 ps of skew and the routed wires took nothing from
the LLR tree that bounds the clock.
Hold is +14.4 ps at FF in shift and +14.8 ps in func.
The own clock report gave 255.7 ps of core insertion and 241.5 ps of AXI
insertion at SS, with 34.8 and 6.8 ps of skew.

.. list-table::
   :header-rows: 1

   * - figure
     - late change, 800 MHz (r11)
     - 1 GHz grade (g02)
   * - core clock
     - 1.25 ns
     - 1.0 ns
   * - threshold voltage of the logic
     - RVT
     - LVT
   * - setup slack, func, SS
     - +40.9 ps
     - +101.6 ps
   * - hold slack, FF
     - +14.1 ps
     - +14.4 ps
   * - power at TT, workload
     - 81.6 mW (1.95 mW leakage)
     - 98.4 mW (2.00 mW leakage)
   * - static drop
     - 1.40%
     - 1.65%
   * - utilization, sign-off figure
     - 50.6%
     - 52.1%
   * - mutants caught
     - 29 of 30
     - 29 of 30

The grade was judged from a build at 6 threads in a separate work tree, so
run r14 rebuilt it from a clean checkout at 8 threads for the record.
