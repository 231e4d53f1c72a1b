Runs
====

Each row is one run of the flow or of the sign-off command that decided
something.
Slack is the worst setup slack at the slow corner with 5% derate and the
specification's uncertainty, on ideal clocks before the clock tree and on
propagated clocks after it.
A record of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS core / axi (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - RTL before 1ccfcbc
     - synthesis at widths 8, 9, 10
     - -25.9 / +134.1 (width 9, before repair)
     - 
     - not timed
     - 
     - 
     - 7,231 / 7,850 / 8,184
     - `r01 first synthesis <r01_first_synthesis.rst>`_
   * - r02
     - RTL before 1ccfcbc, width 9
     - placement
     - +129.6 / +166.5
     - 0
     - not timed
     - 0 (probe)
     - 
     - 8,587 cells and taps
     - `r02 first placement <r02_first_placement.rst>`_
   * - r03
     - 08990df, width 10
     - placement (CI flow)
     - +120.7 / +189.0
     - 0
     - not timed
     - 0 (probe)
     - 
     - 9,036 with macros
     - `r03 width 10 placement <r03_width10_placement.rst>`_
   * - r04
     - flow before 11d2451, RTL 270dd4d
     - sign-off, whole run
     - +83.6 (all paths)
     - 0
     - +18.2
     - 0
     - 3 router markers
     - 5,765 cells
     - `r04 first routed sign-off run <r04_first_signoff.rst>`_
   * - r05
     - 11d2451, before the allowed unread inputs
     - sign-off, whole run
     - +98.3 (all paths)
     - 0
     - +16.1
     - 0
     - 0
     - 5,758 cells
     - `r05 second routed sign-off run <r05_second_signoff.rst>`_
   * - r06
     - 36db5c7
     - sign-off, whole run, SIGNOFF PASS
     - +98.3 (all paths)
     - 0
     - +16.1
     - 0
     - 0
     - 5,758 cells
     - `r06 sign-off from a clean checkout <r06_clean_signoff.rst>`_
   * - r07
     - r06 layout, macro power added
     - power and drop checks
     - 
     - 
     - 
     - 
     - 
     - 
     - `r07 drop with the specification's macro power <r07_macro_power.rst>`_
   * - r08
     - 86ee5da
     - sign-off, whole run, SIGNOFF PASS
     - +98.3 (all paths)
     - 0
     - +16.1
     - 0
     - 0
     - 5,758 cells
     - `r08 sign-off of the landed design <r08_final_signoff.rst>`_
   * - r09
     - 4938762
     - sign-off, whole run, failed structure and record
     - +106.7 (all paths)
     - 0
     - +15.3
     - 0
     - 0
     - 5,831 cells
     - `r09 forwarded clock and clock gating <r09_forwarded_clock_gating.rst>`_
   * - r10
     - 3687979 (closed-1.0)
     - sign-off, whole run, SIGNOFF PASS
     - +90.2 (all paths)
     - 0
     - +13.9
     - 0
     - 0
     - 5,828 cells
     - `r10 sign-off of the closed design <r10_closed_signoff.rst>`_
   * - r11
     - a0fe159 on r10's layout
     - late change, ECO and its sign-off, SIGNOFF PASS
     - +40.9 (all paths)
     - 0
     - +14.1
     - 0
     - 0
     - 5,834 cells
     - `r11 the late change on the closed layout <r11_eco.rst>`_
   * - r12
     - 32988fb
     - sign-off of both designs, whole run, SIGNOFF PASS twice
     - +90.2 / +40.9 (closed / late change)
     - 0
     - +13.9 / +14.1
     - 0
     - 0
     - 5,828 / 5,834 cells
     - `r12 release sign-off of both designs <r12_release_signoff.rst>`_
   * - r13
     - aa96540
     - sign-off of both designs with the views of release 1.0.1, SIGNOFF PASS twice
     - +90.2 / +40.9 (closed / late change)
     - 0
     - +13.9 / +14.1
     - 0
     - 0
     - 5,828 / 5,834 cells
     - `r13 sign-off with the hand-off views of release 1.0.1 <r13_handoff_views.rst>`_
   * - g01
     - 6be97b1 with the grade setup of 7d29cc6
     - 1 GHz grade, placement
     - +101.4 / +268.6
     - 0
     - -7.1 (FF, before repair)
     - 11 edges of one track (probe)
     - 
     - 9,004 cells and taps
     - `g01 first placement of the 1 GHz grade <g01_grade_placement.rst>`_
   * - g02
     - 7d29cc6, then uncommitted, at 6 threads
     - 1 GHz grade, routed, whole sign-off, SIGNOFF FAIL on the record alone
     - +101.6 / in the func worst slack
     - 0
     - +14.4
     - 0
     - 0
     - 6,106 um2
     - `g02 first routed 1 GHz grade <g02_grade_first_signoff.rst>`_
   * - r14
     - 7d29cc6
     - sign-off of the closed design, the late change and the 1 GHz grade, SIGNOFF PASS three times
     - +90.2 / +40.9 / +101.6 (closed / late change / grade)
     - 0
     - +13.9 / +14.1 / +14.4
     - 0
     - 0
     - 5,828 / 5,834 / 6,106 um2
     - `r14 sign-off of three designs <r14_three_designs.rst>`_
   * - g03
     - 7d29cc6 with RVT scan flops in the grade
     - 1 GHz grade, routed, sign-off slack, power and clocks only; not kept
     - +68.3
     - 0
     - +10.7
     - 0
     - not run
     - 5,860 um2
     - `g03 RVT scan flops in the 1 GHz grade <g03_grade_rvt_flops.rst>`_
   * - r15
     - a1c4cdb
     - release 1.1 sign-off of the closed design, the late change and the 1 GHz grade, SIGNOFF PASS three times
     - +90.2 / +40.9 / +101.6 (closed / late change / grade)
     - 0
     - +13.9 / +14.1 / +14.4
     - 0
     - 0
     - 5,828 / 5,834 / 6,106 um2
     - `r15 release 1.1 sign-off <r15_release_1_1.rst>`_
   * - m01
     - a393b76 with the interrupt uncommitted
     - metal-only change, cones copied from a synthesis on the spares' masters; given up
     - -422.9 / -546.7 (flow)
     - -988.2
     - +17.2 (flow)
     - 0
     - not run
     - 5,834 um2
     - `m01 to m05 the overflow interrupt <m01_metal_interrupt.rst>`_
   * - m02
     - a393b76 with the interrupt uncommitted
     - metal-only change, held nets joined by branches, routed; sign-off slack only; given up
     - -115.4 / -118.7 (flow); -43.7 at sign-off
     - 
     - +17.2 (flow)
     - 0
     - not run
     - 5,834 um2
     - `m01 to m05 the overflow interrupt <m01_metal_interrupt.rst>`_
   * - m03
     - a393b76 with the interrupt uncommitted
     - metal-only change, next states by hand; whole sign-off, FAIL on parasitics and the record
     - +38.7 at sign-off, on partial parasitics
     - 0
     - +13.9
     - 0
     - 0
     - 5,834 um2
     - `m01 to m05 the overflow interrupt <m01_metal_interrupt.rst>`_
   * - m04
     - a393b76 with the interrupt uncommitted
     - metal-only change, branch joints made path ends; parasitics, routing and LVS pass
     - -35.4 / -54.0 (flow)
     - 
     - +17.2 (flow)
     - 0
     - not run
     - 5,834 um2
     - `m01 to m05 the overflow interrupt <m01_metal_interrupt.rst>`_
   * - r16
     - 5f38aab
     - release 1.2 sign-off of four designs; SIGNOFF PASS three times, FAIL on the interrupt's setup
     - +90.2 / +40.9 / -24.3 / +101.6 (closed / late change / interrupt / grade)
     - -29.0 (interrupt)
     - +13.9 / +14.1 / +13.9 / +14.4
     - 0
     - 0
     - 5,828 / 5,834 / 5,834 / 6,106 um2
     - `r16 to r18 release 1.2 <r16_r17_release_1_2.rst>`_
   * - m05
     - 3ea39e7
     - metal-only change, branches to the flags' D pins; slack, parasitics, routing, LVS and frozen pass
     - +12.6 at sign-off (-12.7 flow)
     - 0
     - +13.9
     - 0
     - not run
     - 5,834 um2
     - `m01 to m05 the overflow interrupt <m01_metal_interrupt.rst>`_
   * - r17
     - 3ea39e7
     - release 1.2 sign-off of four designs, SIGNOFF PASS four times
     - +90.2 / +40.9 / +12.6 / +101.6 (closed / late change / interrupt / grade)
     - 0
     - +13.9 / +14.1 / +13.9 / +14.4
     - 0
     - 0
     - 5,828 / 5,834 / 5,834 / 6,106 um2
     - `r16 to r18 release 1.2 <r16_r17_release_1_2.rst>`_
   * - r18
     - 83c8caf, on r17's build
     - sign-off of the metal-only interrupt alone with its record compared, SIGNOFF PASS
     - +12.6
     - 0
     - +13.9
     - 0
     - 0
     - 5,834 um2
     - `r16 to r18 release 1.2 <r16_r17_release_1_2.rst>`_
   * - g04
     - e08051d
     - 1 GHz grade, second revision, routed; floorplan check failed on a scan chain fork
     - +82.1 / in the func worst slack
     - 0
     - +13.2
     - 0
     - not run
     - 6,177 um2
     - `g04 to g09 the 1 GHz grade's second revision <g04_grade_second_revision.rst>`_
   * - g05
     - f26f29d, and e08051d with no spares or no array groups
     - 1 GHz grade, routed, sign-off slack, size and power; spares' cost
     - +94.3 (+95.5 no spares, +86.7 no array groups)
     - 0
     - +15.3 (+12.4, +13.1)
     - 0
     - not run
     - 6,166 (6,150, 6,163) um2
     - `g04 to g09 the 1 GHz grade's second revision <g04_grade_second_revision.rst>`_
   * - g06
     - f26f29d with RVT scan flops
     - 1 GHz grade, routed, sign-off slack, size and power; not kept
     - +63.9
     - 0
     - +15.2
     - 0
     - not run
     - 5,938 um2
     - `g04 to g09 the 1 GHz grade's second revision <g04_grade_second_revision.rst>`_
   * - g07
     - f26f29d with RVT flops above 150 ps of slack
     - 1 GHz grade, routed, sign-off slack, size and power; not kept
     - +50.5
     - 0
     - +15.5
     - 0
     - not run
     - 5,918 um2
     - `g04 to g09 the 1 GHz grade's second revision <g04_grade_second_revision.rst>`_
   * - g08
     - 50e6d09
     - 1 GHz grade, second revision, whole sign-off, SIGNOFF PASS, record row written
     - +102.4 / in the func worst slack
     - 0
     - +17.2
     - 0
     - 0
     - 5,997 um2
     - `g04 to g09 the 1 GHz grade's second revision <g04_grade_second_revision.rst>`_
   * - g09
     - 0adcab4
     - 1 GHz grade, first revision, placement
     - +101.4
     - 0
     - not timed
     - 
     - 
     - 
     - `g04 to g09 the 1 GHz grade's second revision <g04_grade_second_revision.rst>`_
   * - t01
     - 34df07f on g08's layout
     - spare trial, routed on M2 to M5, outside sign-off
     - +90.3 (flow), new paths +312.1
     - 0
     - +41.5 on the new paths (flow)
     - 0
     - 0 wiring faults
     - 
     - `t01 spare trial <t01_spare_trial.rst>`_
   * - r19
     - 8dd4fca
     - release 1.3 sign-off of four designs, SIGNOFF PASS four times, records compared
     - +90.2 / +40.9 / +12.6 / +102.4 (closed / late change / interrupt / grade)
     - 0
     - +13.9 / +14.1 / +13.9 / +17.2
     - 0
     - 0
     - 5,828 / 5,834 / 5,834 / 5,997 um2
     - `r19 release 1.3 <r19_release_1_3.rst>`_
   * - p01
     - 8dd4fca, sign-off folder of run r19
     - power breakdown of the production part, outside sign-off: workload 63.43 mW, 49.72 mW of it on macro clock pins, 27.14 mW estimated with gated macro clocks
     - not timed
     - 
     - not timed
     - 
     - 
     - 
     - `p01 power breakdown <p01_power_breakdown.rst>`_
   * - l01
     - 2d53ea2 with the first gate placement and tree
     - low-power revision, routed, sign-off slack, size and power; clock report failed on skew (119.7 ps at SS)
     - +176.3 / in the func worst slack
     - 0
     - +14.3
     - 0
     - not run
     - 
     - `l01 to l03 the low-power revision's layout <l01_low_power_revision.rst>`_
   * - l02
     - 0f049c1
     - low-power revision, routed, whole sign-off: all passed but record (no row yet); workload 27.02 mW
     - +157.4 / in the func worst slack
     - 0
     - +15.5
     - 0
     - 0
     - 5,838 um2
     - `l01 to l03 the low-power revision's layout <l01_low_power_revision.rst>`_
   * - l03
     - 32ef187 on l02's layout
     - low-power revision, whole sign-off with the wrappers' assertions, SIGNOFF PASS, record row written
     - +157.4 / in the func worst slack
     - 0
     - +15.5
     - 0
     - 0
     - 5,838 um2
     - `l01 to l03 the low-power revision's layout <l01_low_power_revision.rst>`_
   * - r20
     - 22be39a
     - release 1.4 sign-off of five designs, SIGNOFF PASS five times, records compared
     - +90.2 / +40.9 / +12.6 / +102.4 / +157.4 (closed / late change / interrupt / grade / low power)
     - 0
     - +13.9 / +14.1 / +13.9 / +17.2 / +15.5
     - 0
     - 0
     - 5,828 / 5,834 / 5,834 / 5,997 / 5,838 um2
     - `r20 release 1.4 <r20_release_1_4.rst>`_
   * - c01
     - c2afd4b
     - compact derivative trial to global route: one store above the banks, channels free
     - +79.4 / +226.2 (after global route)
     - 0
     - +20.0
     - 15
     - not routed
     - 5,941 um2 with taps
     - `c01 to c08 the compact derivative's floorplan and layout <c01_compact_derivative.rst>`_
   * - c02
     - c2afd4b
     - compact trial: channel densities capped
     - +123.4 / +208.6 (after global route)
     - 0
     - +20.0
     - 1
     - not routed
     - 5,942 um2 with taps
     - `c01 to c08 the compact derivative's floorplan and layout <c01_compact_derivative.rst>`_
   * - c03
     - c2afd4b
     - compact trial: the single store below the banks
     - +115.7 / +207.9 (after global route)
     - 0
     - +20.0
     - 3
     - not routed
     - 5,918 um2 with taps
     - `c01 to c08 the compact derivative's floorplan and layout <c01_compact_derivative.rst>`_
   * - c04
     - c2afd4b
     - compact trial: the stores in two columns of their own
     - +149.9 / +216.4 (after global route)
     - 0
     - +20.0
     - 2
     - not routed
     - 5,914 um2 with taps
     - `c01 to c08 the compact derivative's floorplan and layout <c01_compact_derivative.rst>`_
   * - c05
     - c2afd4b
     - compact trial: as c02 with a 2.16 um routing gap through each histogram block; also routed and signed off once, SIGNOFF PASS
     - +93.9 / +175.9 (after global route)
     - 0
     - +20.0
     - 1 (one track over the planning capacity, tracks free)
     - not routed in the trial
     - 5,959 um2 with taps
     - `c01 to c08 the compact derivative's floorplan and layout <c01_compact_derivative.rst>`_
   * - c06
     - c2afd4b
     - compact trial: as c04 with the 2.16 um gap
     - +102.5 / +179.7 (after global route)
     - 0
     - +20.0
     - 4
     - not routed
     - 5,947 um2 with taps
     - `c01 to c08 the compact derivative's floorplan and layout <c01_compact_derivative.rst>`_
   * - c07
     - f2c38a7
     - compact trial: as c02 with a 4.32 um gap, chosen
     - +105.4 / +209.7 (after global route)
     - 0
     - +20.0
     - 0
     - not routed
     - 5,958 um2 with taps
     - `c01 to c08 the compact derivative's floorplan and layout <c01_compact_derivative.rst>`_
   * - c08
     - as c07
     - compact derivative, make signoff-compact, SIGNOFF PASS, record row written
     - +125.7 / in the func worst slack
     - 0
     - +17.3
     - 0 at global route
     - 0
     - 5,875 um2
     - `c01 to c08 the compact derivative's floorplan and layout <c01_compact_derivative.rst>`_
   * - e01
     - 52fc6e6, again at 51b1846
     - 8-bit trial: one store above the banks, one in the second column
     - +159.4 / +248.9 (after global route)
     - 0
     - +20.0
     - 1
     - not routed
     - 5,117 um2 with taps
     - `e01 to e03 the 8-bit derivative's floorplan and layout <e01_8bit_derivative.rst>`_
   * - e02
     - 52fc6e6, again at 51b1846
     - 8-bit trial: the banks alone, both stores in the second column (chosen)
     - +167.9 / +166.9 (after global route)
     - 0
     - +20.0
     - 0
     - not routed
     - 5,124 um2 with taps
     - `e01 to e03 the 8-bit derivative's floorplan and layout <e01_8bit_derivative.rst>`_
   * - e03
     - dedd2fd, layout of 51b1846
     - 8-bit derivative routed, whole sign-off with --record, SIGNOFF PASS, record row written
     - +183.3 / in the func worst slack
     - 0
     - +16.9
     - 0 at global route
     - 0
     - 5,043 um2
     - `e01 to e03 the 8-bit derivative's floorplan and layout <e01_8bit_derivative.rst>`_
   * - u01
     - 52fc6e6 with the views rules of 46a878b
     - compact derivative's views and clock report in a reused build after a layout change
     - not timed
     - 
     - not timed
     - 
     - 
     - 
     - `u01 views and clock report in a reused build <u01_views_reused_build.rst>`_
   * - r21
     - a2cf9f2
     - release 1.5 sign-off of six designs, SIGNOFF PASS six times, records compared
     - +90.2 / +40.9 / +12.6 / +102.4 / +157.4 / +125.7 (closed / late change / interrupt / grade / low power / compact)
     - 0
     - +13.9 / +14.1 / +13.9 / +17.2 / +15.5 / +17.3
     - 0
     - 0
     - 5,828 / 5,834 / 5,834 / 5,997 / 5,838 / 5,875 um2
     - `r21 release 1.5 <r21_release_1_5.rst>`_
   * - r22
     - 1e61b0b
     - release 1.6 sign-off of seven designs, SIGNOFF PASS seven times, records compared
     - +90.2 / +40.9 / +12.6 / +102.4 / +157.4 / +125.7 / +183.3 (closed / late change / interrupt / grade / low power / compact / 8-bit)
     - 0
     - +13.9 / +14.1 / +13.9 / +17.2 / +15.5 / +17.3 / +16.9
     - 0
     - 0
     - 5,828 / 5,834 / 5,834 / 5,997 / 5,838 / 5,875 / 5,043 um2
     - `r22 release 1.6 <r22_release_1_6.rst>`_
   * - r23
     - b981c38 to 98bfc15, reused build
     - seven designs laid out again after the ready change; late change's equivalence and the interrupt's irq mended
     - +89.0 / -31.8 / +59.0 (closed / interrupt first / interrupt mended)
     - 0
     - +15.3 / +8.3
     - 0
     - not run
     - 5,848 um2 (closed)
     - `r23 ready outputs ahead of reset <r23_reset_readies.rst>`_
   * - r24
     - 11dc5af, a041fe0, 03038b7
     - first clean-checkout sign-off of release 1.7: three PASS, the interrupt's routing and three macro model checks failed
     - +89.0 / +89.0 / +82.6 (closed / late change / grade)
     - 0
     - +15.3 / +8.3 / +10.6
     - 0
     - 5 router markers (interrupt)
     - 5,848 / 5,855 / 6,015 um2
     - `r24 first sign-off of release 1.7 <r24_release_1_7_first.rst>`_
   * - r25
     - b5beb36
     - release 1.7 sign-off of seven designs, SIGNOFF PASS seven times, record written
     - +89.0 / +89.0 / +58.7 / +82.6 / +117.5 / +102.9 / +223.8 (closed / late change / interrupt / grade / low power / compact / 8-bit)
     - 0
     - +15.3 / +8.3 / +8.3 / +10.6 / +17.5 / +17.7 / +17.9
     - 0
     - 0
     - 5,848 / 5,855 / 5,855 / 6,015 / 5,843 / 5,864 / 5,048 um2
     - `r25 release 1.7 <r25_release_1_7.rst>`_
