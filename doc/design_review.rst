Altair-MAP design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan.
Each finding below was shown with a failing case, and the specification
carries its fix.
The last column names the testbench run (``+test=NAME``), sign-off run or
project script that covers it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - A flop behind a closed clock gate, or on ``axi_clk`` while the divider
       holds its gate shut, sees no edge during reset, so ``axi_rvalid``,
       ``irq`` or the run bit can leave reset set from a random start.
     - Every gate of registers with a reset is forced open while reset is
       active, and the divider runs through reset (DR-14). The minimum reset
       length is 8 core cycles, which holds at least four ``axi_clk`` edges,
       and the first ``axi_clk`` edge after reset is defined.
     - ``reset`` run from random start states with a minimum-length reset,
       accesses in the first cycle after reset and a reset in mid-traffic;
       sign-off gate simulation from random starts; the four-state reset
       simulation.
   * - DR-2
     - serious
     - With ``scan_en`` and ``test_mode`` held at 1, the kit's clock gate
       passes no rising edge in the timer, so the flow leaves gated registers
       and all of ``axi_clk`` untimed in shift and repairs no shift hold.
     - The flow times one constraint set with both inputs free. Case analysis
       stands only in the sign-off modes.
     - Sign-off timing in mode ``shift`` at every corner after routing, with
       hold slack recorded in the run records.
   * - DR-3
     - serious
     - A swap at the period edge splits a window over two sets, and
       forwarding that compares only the bin adds one set's count to another
       counter with the same bin.
     - Each window carries its set from the start of its backward pass. The
       swap completes after the window's last write. Forwarding needs equal
       set, macro and word and forwards the whole word.
     - ``swap`` run (swaps at every cycle offset, alternating written bit at
       a constant bin, preload retried on SLVERR during a swap),
       ``auto_swap`` run (automatic swaps) and ``preload`` run.
   * - DR-4
     - serious
     - A one-cycle core event between two ``axi_clk`` edges is missed by the
       register slave, and a two-cycle command acts twice.
     - Core events set sticky bits read as levels. Slave commands act in the
       one core cycle that ends on an ``axi_clk`` edge.
     - ``events`` run, each event and command on both core-edge parities.
   * - DR-5
     - serious
     - A free-running period decodes a bank that the writer has not filled,
       and a period that waits for the writer never ends after a stop.
     - A period starts when the writer's window is complete or a stop is
       pending. A stop drops a partial window and drains two periods. LLRs of
       windows never written are masked.
     - ``stalls`` run (random gaps, stop in mid-window, restart) and the
       ``workload`` run (48 pairs per 64 cycles).
   * - DR-6
     - serious
     - A distance used as a metric with maxima everywhere selects the least
       likely branch, and the LLR sign does not follow the written bit.
     - Metrics are likelihoods, ``B = Bmax - (d0 + d1)``, maxima everywhere,
       ``L = max(bit 1) - max(bit 0)``.
     - ``noise_free`` run, noise-free samples on the targets.
   * - DR-7
     - serious
     - One gate for each enable (65 to 75 gates) and 26 macro clock pins on
       the builder's macro tree spread skew past 80 ps.
     - Few gates at one depth for groups of eight or more flops, the target
       levels under one gate. Macro clock pins hang on register-tree leaves.
     - The project's skew script on the routed design at every corner.
   * - DR-8
     - serious
     - A single west tap puts the east sinks about 350 um of tree from the
       corner pin, 365 ps with the late derate.
     - A trunk with a west and an east tap, SLVT clock cells allowed, and a
       budget of 120 ps trunk, 190 ps tree and 40 ps gate.
     - The project's insertion-delay script on the routed design at every
       corner.
   * - DR-9
     - minor
     - Candidates differ by the spread plus one branch metric, ``3 Bmax``,
       so the margin is 4/3 and not two.
     - The bound is stated as ``3 Bmax < 2**(W-1)``, with the distance
       saturated at ``W - 4`` bits.
     - The reference model's assertion and the ACS array's assertion on
       every step of every run.
   * - DR-10
     - minor
     - About five hold buffers per macro input add about 7,000 cells, most
       in histogram channels that had no width.
     - Whole words written with the mask tied high, shared buses buffered
       once, histogram channels at least 12 um, hold buffers counted.
     - Placed and routed cell counts by type in the run records, and hold
       slack at the macro pins at the fast corner.
   * - DR-11
     - minor
     - Each branch-metric unit computes 32 squared distances a cycle, about
       7,800 cells and not 4,000.
     - The pair is planned at 15,000 cells and the total at about 56,000.
     - The first synthesis's cell count by module in the run records.
   * - DR-12
     - minor
     - The macros' Liberty power already exceeds the required power, and a
       fixed macro power would be counted twice.
     - Each macro counts at least the required power, with its Liberty
       share counted toward it.
     - The power and IR report of the sign-off run, with each macro's power
       in the run records.
   * - DR-13
     - minor
     - A target or scale written during a run gives a window old values in
       one pass and new ones in the other.
     - These registers are writable only with no run active, and a write
       during a run returns SLVERR and changes nothing.
     - ``config_lock`` run.

Second review
-------------

A second reading of the plan and the requirements raised four cases.
Each was settled in the specification and the reference model, and each has
a directed test.

.. list-table::
   :header-rows: 1
   :widths: 6 38 34 22

   * - case
     - failing case
     - outcome
     - covered by
   * - 1
     - A preload or clear of the idle set clears the forwarding state while
       the filling set takes two updates of one counter, so a count is lost.
     - Forwarding compares set, macro and word, and preload and clear write
       only the access set, so they never touch a filling-set entry.
     - ``preload`` run.
   * - 2
     - A window whose backward pass starts before the swap completes is
       tagged with the old set, which firmware is given while that window
       still counts into it.
     - Two pointers. The fill set changes at the period start and tags the
       next window. The access set changes after the last write of the old
       set.
     - ``swap`` run.
   * - 3
     - ``axi_phase`` toggles alike in both phases, so a reset released on the
       wrong core edge is not seen, and AXI paths lose half their period.
     - ``axi_phase`` is replaced by the forwarded clock ``axi_clk_out``
       (DR-14, DR-15 below). The integration notes say how the bridge uses it
       to meet or check the release rule.
     - ``reset`` run and the review of the changes below.
   * - 4
     - After a stop the filling set can't be read, and a swap requested
       then waits for a window that never comes.
     - With no run active and the drain complete, a swap takes effect at
       once. A swap pending at a stop completes during the drain.
     - ``drain_swap`` run.

Review of the changes after the first sign-off
----------------------------------------------

The forwarded AXI clock, clock gating throughout and the late change were
reviewed in the same way before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-14
     - serious
     - The divider's gate was forced open in reset, so with a minimum reset
       ``axi_clk`` rose on every core edge from two edges after ``rst_n``
       fell to two after it rose, eight pulses 1.25 ns apart. A bridge
       clocked from ``axi_clk_out`` and timed for 2.5 ns would see them.
     - The divider keeps dividing through reset. Its phase is set once, at
       the release, which can lengthen one period but never shorten one.
       The minimum reset holds at least four ``axi_clk`` edges.
     - Spacing check of ``axi_clk_out`` edges in every bench run, from a
       random start, through the reset sweep and release. Four-state reset
       check of ``axi_clk_out``.
   * - DR-15
     - serious
     - AXI budgets counted from the mean register arrival while the bridge
       is clocked from the pin. At the slow corner an output that meets its
       budget from the mean would miss a bridge clocked from a pin 37 to 80
       ps earlier, and input hold would lose about 25 ps at the fast corner.
     - AXI and ``irq`` port delays count from ``axi_clk_out`` at its pin.
       ``axi_clk_out`` is in no output-delay list, in either mode, and its
       branch is balanced to the mean ``axi_clk`` register arrival.
     - Sign-off setup and hold on the AXI ports at every corner. The clock
       report's pin and mean arrivals at every corner.
   * - DR-16
     - minor
     - A window's last decoded steps reach the histogram increment about 15
       cycles after its backward read, after the fill set has moved at the
       period start, so an overflow flag qualified by "set is filling" would
       miss a saturation in the released set.
     - The late change sets a set's flag from the increment's own set tag,
       with no other condition.
     - The late change's bench case in which a full-scale counter is hit by
       the last decoded step before a swap.
   * - DR-17
     - minor
     - The planned size given to sign-off allows 1.5 times itself, so a
       ceiling of 68,000 cells allows 102,000.
     - None. The ceiling is twice the corrected estimate of 34,000 by rule,
       because synthesis settings alone move the count by half.
     - The cell count of each synthesis in the run records.
   * - DR-18
     - minor
     - A gate for an ``axi_clk`` group at the core gates' depth takes
       ``clk`` and an enable from ``axi_awvalid`` and ``axi_wvalid``, which
       arrive about 1.5 ns after the ``axi_clk`` edge, and is checked at the
       next core edge, about 250 ps short.
     - Gates of ``axi_clk`` groups sit below the divider at the AXI tap,
       clocked by ``axi_clk``, and their branches are balanced against
       ``core_clk``.
     - Clock report skew and insertion at every corner, and setup on the
       gate enables in sign-off.

Review of the hand-off views
----------------------------

A reading of the release 1.0 hand-off raised two findings against the views,
which release 1.0.1 fixes without a change to the layouts or the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-20
     - serious
     - With the AXI arcs related to the model's ``clk`` and the bridge on a
       divided ``axi_clk_out``, a two-cycle setup counted on the capture
       clock gives outputs 3.75 ns instead of 2.5 ns, and the one-cycle hold
       then asks for about 1.25 ns of minimum delay, a false failure
       against the 202.4 ps early clock to output at FF. On inputs a hold
       counted on ``axi_clk_out`` moves the check to -1.25 ns and misses an
       early bridge.
     - The top's AXI constraints count the multicycles in ``clk`` cycles by
       direction: outputs ``-setup 2 -start`` and ``-hold 1 -start``,
       inputs ``-setup 2 -end`` and ``-hold 1 -end``.
     - The views check's top of the block's model, the top's AXI
       constraints and a stand-in bridge: 2.5 ns of setup and 0 of hold in
       both directions at every corner, failing without the multicycles
       and with them on the other clock. The testbench's check of AXI
       outputs at every core edge, and the views check of the AXI paths'
       clock.
   * - DR-21
     - minor
     - One hand-off SDC served every corner. The register mean that the link
       budgets count from is 224.4 ps at SS and 145.8 ps at FF, and the
       helper's reference pin differs by corner, so one number or pin is
       optimistic at the other corner by more than the 14.8 ps port hold
       slack at FF. The file also sourced the sign-off command's helper,
       which an SoC's timer does not have.
     - One self-contained hand-off SDC for each mode and corner, naming that
       corner's reference register, and shift mode's with its models.
     - The views check reads each hand-off SDC alone on the routed block at
       its corner, without warnings, times every port and matches the
       sign-off constraints' slack on each.

Review of the 1 GHz grade's plan
--------------------------------

The plan of the 1 GHz grade was reviewed before its layout, and two findings
changed it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-19
     - serious
     - The grade was budgeted from the closed design's ACS loop, but it
       carries the late change, whose worst path (r11) is the histogram's
       saturating increment at +40.9 ps. At 1.0 ns in RVT that path is at
       -209 ps, and 960 endpoints fall short (ACS arrays, LLR trees,
       histogram words, overflow flags, a gate enable), while the plan
       allowed an RTL change to the ACS alone.
     - The grade is budgeted from its own first synthesis and placement of
       the patched RTL, each group of failing endpoints gets its own budget
       and lever, and a reviewed RTL change of the ACS, LLR and histogram
       pipelines is the last resort.
     - The grade's first placement (run g01) with its endpoints by group,
       and sign-off setup at SS on the routed grade.
   * - DR-22
     - minor
     - In the flow's merged constraint set ``test_mode`` also reaches data
       pins (``test_mode`` to ``u_axi_regs.axi_rdata[3]/D``), which goes
       from +144.6 ps at 1.25 ns to about -105 ps at 1.0 ns after the tree,
       and repair would spend cells on a path that is constant in ``func``.
     - In the grade's flow set every path from ``test_mode`` and
       ``scan_en`` is timed against the shift clock alone, with the reason
       written.
     - The grade's test-input check on its placed layout, with no
       ``test_mode`` or ``scan_en`` path among the functional clocks'
       worst, and its failing case on the 800 MHz flow set.

Review of the first closed design
---------------------------------

A reading of the first signed-off design (run r08) against the plan's
changes raised five findings, of which the first two are DR-14 and DR-15
above.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - finding
     - outcome
     - covered by
   * - C-1
     - serious
     - ``axi_phase`` could not show the 400 MHz phase.
     - Replaced by the forwarded clock ``axi_clk_out`` (DR-14, DR-15).
     - Bench checks of ``axi_clk_out`` in every run; sign-off of r10.
   * - C-2
     - serious
     - The divider divided by one through reset.
     - Fixed (DR-14).
     - ``reset`` run and the four-state reset check.
   * - C-3
     - serious
     - Clock gating was met by four gates for 6,954 flops, and every other
       held group recirculated through a multiplexer.
     - Every held group of 16 flops or more has a gate, 13 in all, and
       92.6% of the flops are gated. Gates of ``axi_clk`` groups sit below
       the divider (DR-18). Smaller groups keep their multiplexer, the
       largest being the 14-flop read address.
     - Equivalence of the synthesis and placed netlists; the cell count's
       gated share; the clock report and sign-off of r10.
   * - C-4
     - minor
     - The divider's gate took 55.5 ps against its 40 ps share of the
       insertion budget.
     - It drives two buffers beside it instead of 71 um of trunk, as the
       SLVT cell, and takes 24.8 ps (r10). The clock-tree page gives the
       ``axi_clk`` split a second gate.
     - Clock report of r10 at every corner.
   * - C-5
     - minor
     - No room was set aside for the late change.
     - Spare cells sized from a trial synthesis of the change stand in both
       histogram channels and at the read multiplexer. The late change put
       177 of its 241 new cells on them.
     - Run r11.


Review of the overflow interrupt
--------------------------------

The plan of the overflow interrupt and of the grade's second revision was
reviewed before the change, and one finding changed the interrupt's rule.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-23
     - serious
     - A counter of set 0 at full scale makes every hit on its bin an
       overflow event. Firmware clears ``INT_STATUS`` bit 2 and writes 1 to
       ``STATUS`` bit 8 to re-arm, and the write acts in a cycle with an
       event. The event wins, so the flag stays 1, and since the event
       found it at 1 the bit is not set again. Every later event also finds
       the flag at 1, so no interrupt comes until a CLEAR, while firmware
       believes it has re-armed.
     - Bit 2 is also set by an event that meets a clear of its set's flag
       (a write of 1 or a CLEAR) in the same cycle.
     - ``overflow_interrupt`` in the ``preload`` run: the flag's clear one
       cycle before, in and after its set's overflow, with the events on
       both core-edge parities, and a clear with no event; the patch's
       mutants (59 of 59 caught). A CLEAR cannot act in its own set's
       overflow cycle (the metal-only change's page), so that arm is
       covered by the same RTL term and the nearest reachable cycle.
   * - DR-24
     - not adopted
     - The new core-clock bits were taken to be decoded straight from the
       AXI inputs, 1,250 ps after the forwarded clock, which would miss
       setup by about 250 ps at 800 MHz.
     - None: the register slave registers the write request on ``axi_clk``
       and decodes register writes from the engine's one-cycle core-clock
       strobe, so the new bits take the decode of bits 1:0 and no path
       runs from an AXI input to them. The second revision of the 1 GHz
       grade stands spare flops on ``axi_clk`` beside the register slave.
     - Sign-off setup at SS on the new registers' paths of the metal-only
       layout, run r17: ``INT_ENABLE`` bit 2 +398.4 ps, ``INT_STATUS`` bit 2
       +34.5 ps, ``irq`` +12.6 ps; and of the grade's second revision, run
       g08: +473.5, +202.7 and +171.7 ps. The second revision's two
       ``axi_clk`` spare flops beside the register slave are clocked from
       the divider (clock report, 115 ``axi_clk`` registers) and chained
       with lock-up latches (floorplan check), run g08.


Review of the low-power revision
--------------------------------

The plan of the low-power revision and its limits were reviewed before the
series was written, and each finding changed the plan or the limits.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-25
     - serious
     - The estimate took every macro port to be clocked on every cycle, yet
       a forward-metric store, the same macro with both ports busy, drew
       2.35 mW against an idle histogram macro's 4.44 mW. Read that way, at
       most 2.35 mW of a macro is clock energy, and the workload would stay
       above 45.8 mW, over the 40 mW goal.
     - The stores are clocked by the forward half's gated clock, so their
       figure is about half of the 4.3 mW that a macro draws when clocked
       on every cycle. The production part's power is broken down by macro
       instance and by pin before the series is written, and the estimate
       is derived again from it.
     - Run p01: the clock pins take 49.72 of the 51.71 mW in macros, a
       store's clock runs 51.8% of the cycles, and gating every macro clock
       pin gives an estimated 27.14 mW. Run l02 and the release run's table
       against the production part (``make lp-power``): 27.02 mW.
   * - DR-26
     - serious
     - With a gate for each, a macro's read and write pins sit on two nets,
       and a tree that meets every stated target can leave the write pin
       45 ps early against the read pin, so the histogram's
       read-increment-write loop misses setup at SS.
     - Both gates of a two-port macro are one cell type, side by side on
       one net of the tree, and the read and write pins stay within 10 ps
       of each other. The clock report gives that skew for every macro, and
       each pin's skew against the registers that launch into it and
       capture from it.
     - The clock report of the routed revision at SS, TT and FF, run l02:
       read-to-write skew 0.09 ps at most, each pin within 20 ps of its
       registers. Sign-off setup at SS on the histogram loop, run l02:
       +261.2 ps.
   * - DR-27
     - minor
     - The goal subtracts 50.0 mW, which is right only if the configuration
       adds 4.0 mW for each 128x64 macro and 1.5 mW for each bank. A
       configuration copied from the production part adds 1.65 mW and
       nothing for the banks, so the goal would pass any workload up to
       71.85 mW.
     - The allowance stands in the locked limits (``[power]``,
       ``macro_mw``), so no configuration can set another value, and the
       goal and the drop rest on the same figures.
     - ``signoff validate`` of the revision's configuration with
       ``macro_mw.fakeregfile_128x64 = 1.65`` added ends in a configuration
       error (exit 2), run l02. Sign-off's power, drop and goals on the
       routed revision, run l02: 77.02 mW, 1.29% VDD, 1.05% VSS, goal
       figure 27.02 mW.


Review of the compact derivative
--------------------------------

The plan of the compact derivative was reviewed before the first trial, and
each finding changed the plan; the first was adopted in part.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-28
     - adopted in part
     - The plan derived the outline by the released formula, which solves
       for 48% starting utilization. At 48% the die is about 18,907 um2,
       24% over the slot, which starts at 59.6%, and the floorplan check
       held 48%. The 48% was also read as a requirement that the derivative
       relaxes.
     - The outline is set directly as the largest 3:2 outline on the grids
       inside the slot, 151.47 x 100.98 um, and frozen in the derivative's
       settings; its floorplan check holds its own outline, die area,
       starting utilization and store columns. Not adopted: the 48% stays
       the released parts' outline, and the derivative is a part of its own
       whose smaller slot is stated as its own target in its own limits.
     - The derivative's floorplan check on its placed layout (``make
       compact-floorplan-check``, in CI) and sign-off's ``die_area_um2``
       goal on the routed derivative, run c08: 15,295 um2, at most 15,300.
   * - DR-29
     - serious
     - Track 0's channel routed at nearly all of its capacity while its
       rows were 40% full. At the derivative's density the placer fills the
       channel rows further and their nets overflow the channel, so every
       trial fails its own no-overflow gate there.
     - Each histogram channel's cells are capped at the production part's
       placed density during global placement, and every trial reports
       each channel's density and global-route use.
     - Runs c01 and c02: without the caps track 1's channel was placed 43.4%
       full (29.5% released) and global route overflowed 15 grid cells, 6
       of them in track 0's channel; with them the channels were 36.0% and
       28.0% full and one edge remained over the router's planning
       capacity, at a pin edge; with a 4.32 um routing gap through the
       histogram blocks none remained (run c07). Run c08: 36.2% and 28.5%,
       no overflow.
   * - DR-30
     - minor
     - The centre's density was understated: with the channels held at
       their released density the other cells fill about 61% of their room,
       not 57%, and the track use near the ACS arrays rises from 28 to 32% to
       about 40 to 46%.
     - The routing risk is stated at 61% and 40 to 46%.
     - The trials' congestion maps and global-route use near the ACS
       arrays, runs c01 to c07: the arrays' areas 58 to 64% full of cells
       after placement, as in run l02 (64.0% and 61.1%), and their
       global-route use over M2 to M7 58.7 to 61.4% against 56.7 and 58.9%
       in run l02, on the router's own capacity figures.
   * - DR-31
     - minor
     - The congestion baseline was an early run of the closed design,
       before the late change, the interrupt and the 26 macro gates, 22 of
       which stand at the two hot spots.
     - The baseline is the low-power revision's own global route (run l02).
     - The trial table of runs c01 to c07 (``make compact-trials``), with
       run l02's core, channel and store-pin use in its first row.
   * - DR-32
     - minor
     - "Within about 5% of the period" read as an allowance accepts the
       histogram loop at -60 ps at placement, while the late change closed
       it with only +40.9 ps after routing.
     - Placed setup slack of at least 0 ps at SS on the ACS loops and the
       histogram loop before detailed routing starts.
     - The trials' placed timing by logic group, runs c01 to c07: the ACS
       arrays +116.7 ps and the histogram loop +185.7 ps at least, and
       +126.2 ps and +243.1 ps in the chosen floorplan (c07), which global
       routing finished with no overflow. Sign-off setup at SS on the routed
       derivative, run c08: +125.7 ps.


Review of the 8-bit derivative
------------------------------

The plan of the 8-bit derivative was reviewed before its RTL series and
first trial, and each finding changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-33
     - serious
     - The make file sets ``SM_WIDTH`` to 10 and passes it to synthesis,
       equivalence and the reset check. A derivative rule copied from the
       low-power revision's synthesizes the width-8 RTL at 10: a 160-bit
       word, three store macros, 15 macros and about 33,800 cells, while
       equivalence and the reset check also run at 10 and pass, the bench
       runs at 8 and passes, and the cell ceiling does not notice.
     - The derivative's make file takes its width from its own setting (8)
       for synthesis, every equivalence proof and the reset check, and a
       check fails unless its synthesis and placed netlists hold exactly 10
       register files, two of them in the store, and 4 sample banks.
     - ``make 8bit-macro-count``: both netlists pass, and the derivative's
       RTL synthesized at width 10 fails with 11 register files, 3 in the
       store. Synthesis at width 8, run e03: 29,118 cells.
   * - DR-34
     - serious
     - ``|L|`` is at most ``4 * Dmax`` = 60 at width 8, so the bins at
       ``BIN_SHIFT`` 0 run from 4 to 124. The preload run preloads counters
       near full scale at bins 127 and 0 and runs noise-free data that lands
       in bins 113 and 124: none of them is ever counted, so the run passes
       without testing a counter near full scale, and coverage and mutants
       lose the clamp's lines.
     - The bench patch of the derivative, written apart from its RTL
       series, moves the preload run's counters to bins 113, 124, 15 and 4
       and checks that every directed counter takes a count. The
       specification and the derivative's page give the bound and the bins
       reached; the clamp's lines are unreachable at width 8.
     - ``make 8bit-bench``: every run passes at 1.25 ns. ``make
       8bit-bench-case``: the copy with the width-10 bins stops with
       "directed counter group 1 bin 127 half 1 of set 1 took no count".
   * - DR-35
     - minor
     - A mutant that gives the store three columns at width 8 is the
       plan's own reference (a third macro written with zeros, never read),
       so the bench, the assertions and a trace comparison all pass it. The
       bench instantiates the top with no parameter, so the low-power RTL
       reaches width 8 only by an override or an edited default, and an
       edited default would no longer be that RTL.
     - The reference is the low-power revision's RTL elaborated at width 8
       by an override on the bench's instance, its files unchanged. The
       three-column mutant is listed as equal at the ports. The plan had
       the macro count of DR-33 catch it, but synthesis drops a store macro
       that nothing reads, so the trace comparison, which sees the third
       macro's accesses, catches it instead.
     - ``make 8bit-compare`` on every bench run, each trace at width 8.
       ``make 8bit-mutants``: the mutants that give the store three columns
       survive the bench and are caught by the comparison. One of them
       synthesized at width 8 gave two store macros, so the macro count
       passes it.
   * - DR-36
     - minor
     - The requirements list three stores and 15 macros; the derivative
       has two stores and 14, and the plan carried every target over without
       saying so.
     - The derivative's specification states the two-macro store and its
       14 macros as its own requirement, with the reason (at 8 bits a third
       store would hold only zeros), and the hand-off notes repeat it.
     - The derivative's floorplan check counts 4 banks, 2 stores and 8
       histogram macros (``make 8bit-floorplan-check``).
