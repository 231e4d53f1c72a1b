r14 sign-off of the closed design, the late change and the 1 GHz grade
=======================================================================

``make signoff GRADE_SIGNOFF_RECORD=--record`` ran from a fresh clone of
commit 7d29cc6 on 8 threads.
It signed off the closed design and the late change with their records
compared, then built the 1 GHz grade from synthesis to GDS and signed it off,
writing its figures into ``runs/signoff.csv`` (commit a1c4cdb).

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS altair_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS altair_map_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... synth_cells=33691 ... power_mw=98.41 period_ns=1 setup_slack_ns=0.10158 hold_slack_ns=0.014431
    SIGNOFF PASS altair_map_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check of the grade had nothing to compare, since this run wrote
its first row.
The grade's figures equal those of run g02, built on 6 threads, to the last
digit, so the grade's flow repeats across thread counts.
Its own checks passed: the clock report at every corner, scan shift through
all 8 chains and the four-state reset check on the placed and routed
netlists, SLVT at 1.0%, 92.7% of the flops gated, the floorplan check, both
equivalence proofs, the bench at 1.0 ns in all 12 runs and the 81 views
checks with the abstract equal to the 800 MHz one in all 152 pins.

The stand-in bridge of the views check misses hold at every corner on the
grade (-30.3, -24.2 and -20.5 ps at SS, TT and FF), where the 800 MHz
design misses only at FF.
The grade's AXI output registers are LVT, so their data leaves earlier
after ``axi_clk_out``, and the bridge register's own hold time is not
covered by the block's 0 ps minimum output budget.
It is listed as open.

The run took 44 minutes on 8 threads.
