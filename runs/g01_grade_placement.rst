g01 first placement of the 1 GHz grade
======================================

The 1 GHz grade was built from commit 6be97b1 with the grade setup
(``grade.mk``, ``constraints/1ghz``, ``flow/1ghz/settings.tcl``), then not
yet committed, which commit 7d29cc6 holds with later changes to the views
and checks only.
Synthesis took the RTL with the late change's patch series at a 1.0 ns core
clock, with LVT as the default threshold, and the layout ran from the
floorplan through placement repair on the 800 MHz design's outline, pins and
macro places.
``make grade-place grade-endpoints grade-test-inputs THREADS=6`` built and
checked it.

::

    Note: [FLOW-040] 33706 cells, 6955 of them registers, area 8167.1; the clock of 1000 ps is met with 0 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
    core_clk   worst setup slack    101.4 ps
    axi_clk    worst setup slack    268.6 ps
    axi_clk_out worst setup slack    523.7 ps
    scan_clk   worst setup slack   4687.3 ps
    axi_scan_clk worst setup slack   4835.7 ps
    slow  setup    101.4 ps, tns       0.0 ps, hold     11.8 ps, tns       0.0 ps
    fast  setup    311.8 ps, tns       0.0 ps, hold     -7.1 ps, tns     -19.7 ps

No setup endpoint fails at placement.
The router's estimate after placement put the tightest area, (123.1, 37.6)
to (125.4, 39.9) um, at 99% of what detailed routing can fill, and no part
of the die above 100%.
Slack is at the slow corner on ideal clocks, with the 35 ps and 70 ps setup
uncertainty and the 5% derates.
The 38 hold misses at the fast corner are the AXI write registers behind
their input ports and the metric stores' write data, which the clock-tree
stage repairs.
The table comes from ``scripts/endpoint_groups.py`` on the timer's endpoint
reports of the functional clocks (``core_clk``, ``axi_clk``, ``axi_clk_out``), with
the D and SI pins of each flop counted as endpoints.

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - setup fails
     - worst setup (ps)
     - hold fails
     - worst hold (ps)
   * - ACS arrays
     - 1280
     - 0
     - +109.2
     - 0
     - +15.4
   * - LLR max trees
     - 524
     - 0
     - +101.4
     - 0
     - +15.8
   * - histogram saturating increment words
     - 256
     - 0
     - +112.1
     - 0
     - +13.7
   * - overflow flags
     - 4
     - 0
     - +180.3
     - 0
     - +18.5
   * - gate enables
     - 13
     - 0
     - +327.4
     - 0
     - +23.4
   * - other
     - 12769
     - 0
     - +104.3
     - 38
     - -7.1
   * - all
     - 14846
     - 0
     - +101.4
     - 38
     - -7.1

The worst paths are logic, not wire.
The LLR max tree from ``u_llr.total[505]`` to ``u_llr.quarter_max[122]`` runs
through 23 LVT gates (753 ps of logic, 28 ps of wire), and the ACS
add-compare-select loop takes 686 ps of logic and 38 ps of wire.
The sample banks' write data from ``u_axi_regs.cfg_offset1`` crosses 111 um
(198 ps of wire, +104.3 ps), and the saturating increment into
``u_histogram.s3_word`` runs 58 um over a 4.8 um distance in track 1's channel
(+112.1 ps).
The LLR sums and trees are spread widely, the sums over 98 um with a mean of
40 um from their centre.
Repair resized 1,261 cells and added 45 buffers, and left 50 SLVT cells
(0.1%), against 224 after synthesis.
The picture shows the logic between the metric stores and the histogram
blocks, with both histogram channels filled.
Track 0's channel is the tightest spot of the global-route probe, at 99%, and
11 gcell edges on M6 keep one track of overflow.

The test inputs are timed at the shift clock alone.
``scan_clk`` does not pass the divider's gate, because the generated ``axi_clk``
on its output stops it.
Without a copy there, the 110 register clock pins behind the divider take
``axi_clk`` only and their scan enables are unconstrained, in the placer's
timer and in OpenSTA alike, so the flow set defines ``axi_scan_clk`` on the
same pin.
The set reads without a warning a second time too, as the stages behind the
clock tree read it, and a scratch tree build on the placed design, not kept,
showed that the two generated clocks on the divider's output do not stop the
tree builder.
The check passed every item, and on the 800 MHz design's flow set it failed
as it must, with 1,149 of the 1,369 worst functional paths starting at
``test_mode`` or ``scan_en``.

::

    pass: 0 endpoints take a path from test_mode or scan_en at a functional clock
    pass: 6955 of 6955 scan flops have their scan enable timed for hold
    pass: 13 of 13 clock gates have their test enable timed for hold
    pass: 6947 of 6955 scan inputs timed for hold at both kinds of clock, 8 fed from ports

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz design, placed
     - 1 GHz grade, g01
   * - core clock
     - 1.25 ns
     - 1.0 ns
   * - cells after synthesis
     - 33,526
     - 33,706
   * - threshold voltage after synthesis, RVT / LVT / SLVT
     - 96.4% / 2.7% / 0.9%
     - 0.04% / 99.3% / 0.7%
   * - placed cells without taps
     - 36,267
     - 35,733
   * - threshold voltage placed, RVT / LVT / SLVT
     - 97.0% / 2.1% / 0.9%
     - 0.4% / 99.4% / 0.1%
   * - spare cells
     - placed
     - none
   * - core_clk / axi_clk setup slack
     - +72.2 / +237.1 ps
     - +101.4 / +268.6 ps
   * - hold slack, fast, before repair
     - +4.5 ps
     - -7.1 ps
   * - cell area
     - 9,063 um2
     - 9,004 um2
   * - global-route wire, tightest spot
     - 304,116 um, 93%
     - 316,527 um, 99%
   * - static drop estimate VDD / VSS
     - 1.93% / 2.26%
     - 2.37% / 2.05%

The 800 MHz figures are from its placement at the same commit, rebuilt with
the changed scripts, whose netlist, databases and reports came out byte for
byte equal to a build from the commit alone.
The grade places no spare cells, because they were sized for the late
change, which its RTL already holds.
Since no endpoint fails, no lever was tried in a further run.
The clock tree, routing and sign-off were not run, nor the equivalence check
of the grade's netlist, the patched bench or the early sign-off checks, for
which the grade has no sign-off configuration yet.
