Altair-MAP 1 GHz grade
======================

The 1 GHz grade (``altair_map_1ghz``) is the block closed at a 1.0 ns core
clock, as a drop-in for the 800 MHz part.
Its second revision, release 1.3, has the function of the 800 MHz part in
production: the RTL with the late change's patch series and the overflow
interrupt's series applied (`Altair-MAP late change`, `Altair-MAP overflow
interrupt`), and no other change, so that one firmware runs on both.
It also carries spare cells for later metal-only fixes.
The outline, the pins and their order, the macros and the power grid are
those of the 800 MHz design, so the two abstracts are equal pin for pin, and
the hand-off views keep the cell name ``altair_map``.

.. image:: images/grade_routed.png
   :width: 400
   :alt: routed layout of the 1 GHz grade

The picture is the routed second revision from run g08.

Revisions
---------

========  =======  ==========================================  ==========================  =======
revision  release  function                                    spare cells                 commit
========  =======  ==========================================  ==========================  =======
first     1.1      late change                                 none                        0adcab4
second    1.3      late change and overflow interrupt          464 gates and 10 flops,     v1.3
                                                               LVT
========  =======  ==========================================  ==========================  =======

The second revision changes every base layer, since cells are added and
moved, and keeps the outline, pins and grid.
The first revision builds from the commit of release 1.1 as before::

    git worktree add ../altair_map_1ghz_rev1 0adcab4
    make -C ../altair_map_1ghz_rev1 signoff-grade

Its layout was rebuilt from that commit through placement (run g09), with
the same placement slack as run r14 (+101.4 ps at the core clock).

Targets
-------

===============================  ===============================  ===============================
item                             800 MHz design                   1 GHz grade
===============================  ===============================  ===============================
``core_clk`` on ``clk``          1.25 ns                          1.0 ns
``axi_clk``, ``axi_clk_out``     2.5 ns                           2.0 ns, the same divide-by-2
``scan_clk`` in shift            10 ns                            10 ns
uncertainty                      35 ps core, 70 ps AXI setup,     unchanged
                                 8 ps hold
``smp_*`` budgets                500 ps from the mean core        unchanged, 500 ps left inside
                                 arrival
AXI and ``irq`` budgets          1,250 ps from ``axi_clk_out``    unchanged, 750 ps left inside
                                 at its pin
insertion, skew                  350 ps core, 420 ps AXI, 80 ps   unchanged
threshold voltage                RVT logic, SLVT clock cells      LVT logic, RVT flops where a
                                                                  path has slack to spare, SLVT
                                                                  at most 35%
cells                            about 34,000                     about 35,000, ceiling 70,000
throughput                       48 bit pairs per 64 cycles       48 per 64 cycles, 750 M pairs/s
===============================  ===============================  ===============================

The port budgets stay in nanoseconds because they follow the neighbours'
timing, which does not scale with this block's clock.
The minimum reset length in cycles is unchanged.

Constraints
-----------

The grade's constraints by mode are in ``constraints/1ghz``.
``clocks.sdc`` is the 800 MHz file with the core period at 1,000 ps, and
``func.sdc`` and ``shift.sdc`` source the derates, boundary, port and shift
files of the 800 MHz design, so a budget changes in one place for both.
``axi_clk`` names ``core_clk`` as its master, because the layout's set puts
a second clock on ``clk``.

The layout's set (``flow.sdc``) differs in one point.
``test_mode`` and ``scan_en`` are constant in functional mode and the block
has no at-speed capture mode, so every path from them is timed against the
shift clock alone.
The set adds ``scan_clk`` on ``clk`` and ``axi_scan_clk`` on the divider's
output, physically exclusive with the functional clocks, and gives both test
inputs their 500 ps budget against ``scan_clk``.
The generated ``axi_clk`` stops ``scan_clk`` at the divider's output, so
without ``axi_scan_clk`` the scan enables of the 110 registers behind the
divider would go untimed.
Repair therefore spends no cell on a test-input path at 1 GHz, while the
scan enables and the gates' test enables keep their setup and hold checks at
the shift clock (DR-22).
The sign-off modes hold both inputs by case analysis, as for the 800 MHz
design.

``make grade-test-inputs`` checks this on the placed grade.
No endpoint takes a test-input path at a functional clock, none of the
functional clocks' worst paths starts at a test input, and all 6,955 scan
enables and 13 gate test enables are timed for hold.
On the 800 MHz design's layout set the check fails, with 1,149 of the 1,369
worst functional paths starting at ``test_mode`` or ``scan_en``.

Synthesis and layout
--------------------

Synthesis maps the patched RTL against ``constraints/1ghz/func.sdc`` with
every RVT cell barred, so LVT is the logic's default threshold and SLVT is
taken only where a path needs it.
The 13 clock gates that the RTL instantiates keep their RVT cell.
The layout runs the design's own stage scripts with the grade's netlist,
constraints and ``flow/1ghz/settings.tcl``, which bars RVT in repair, gives
the port buffers in LVT, places the grade's spare cells and takes RVT for
flops with slack to spare.

Spare cells
-----------

The second revision's spares stand beside both histogram channels, the
register slave's read multiplexer, both ACS arrays and the LLR tree.
Their mix, places, cost and routing room are given in the floorplan
description (`Altair-MAP floorplan`, Spares of the 1 GHz grade).
They cost no measurable setup (run g05).

Spare trial
~~~~~~~~~~~

The metal-only method of the overflow interrupt was tried on the second
revision's routed layout with a trial change that does not ship: one more
``INT_ENABLE`` bit (bit 3, RW, read back on ``axi_rdata[3]``).
``make grade-spare-trial`` applies ``tests/cases/spare_trial_enable3.patch``
to a copy of the RTL, synthesizes it as the grade, checks the next states of
``tests/cases/spare_trial_cones.txt`` against that synthesis and takes the
nearest spares, and ``make grade-spare-trial-route`` rewires and routes them
on M2 to M5 in a copy of the layout.
Everything it writes stays in ``build/1ghz/trial``, and neither sign-off nor
CI runs it.
Its results are in run t01.
Its RTL patch and cone file name lines and nets of release 1.6, so the
trial runs at commit 14140cf; the layouts of later releases no longer match
it.

======================  ==========================================  ========
new cell                spare taken                                 distance
======================  ==========================================  ========
``OAI22x1``             ``spare_track0_north_0_4``                  20.0 um
``AND2x2``              ``spare_read_mux_0_9``                      25.9 um
``OR3x1``               ``spare_read_mux_4_1``                      41.5 um
``NOR2x1``              ``spare_track0_north_0_6``                  27.5 um
``OR2x2``               ``spare_track0_north_0_10``                 23.4 um
``int_enable[3]``       ``spare_read_mux_flop_1``, core clock       31.9 um
======================  ==========================================  ========

Every new cell found a spare of its master, and no spare was given up by the
router.
The 17 touched nets routed on M2 to M5 with no fault, V5 and M6 to M9 kept
every shape, and the trial layout's netlist was proved equal to the trial
RTL.
The new paths have +398.9 ps and +312.1 ps of setup and +41.5 ps and
+56.0 ps of hold in the layout flow's own timing.
The trial's register takes a spare flop on the core clock, and the check of
spare supply fails when only the ``axi_clk`` spare flops are left.

Hold repair
-----------

The first revision carries 5,840 hold buffers (run r14), because its LVT
flops' short clock to output leaves more paths short of hold at the fast
corner.
All scan flops in RVT (run g03, and g06 on the second revision) cut the
buffers by more than half but cost 30 to 33 ps of setup.
That cost comes from the few flops on the worst paths, so the second
revision swaps to RVT only the flops whose setup slack in and out stays
above a threshold after placement repair, before the tree is built.

=================================  ==========  ==========  ==========  ==========
figure (sign-off, routed)          LVT flops   all RVT     RVT above   RVT above
                                   (g05)       (g06)       150 ps      300 ps
                                                           (g07)       (g08)
=================================  ==========  ==========  ==========  ==========
flops in RVT                       0           6,109       6,210       4,408
hold buffers                       5,967       2,723       2,702       3,713
setup slack, func, SS              +94.3 ps    +63.9 ps    +50.5 ps    +102.4 ps
hold slack, FF                     +15.3 ps    +15.2 ps    +15.5 ps    +17.2 ps
cells placed and routed            42,655      39,551      39,388      40,408
workload power at TT               98.43 mW    97.94 mW    97.76 mW    98.04 mW
=================================  ==========  ==========  ==========  ==========

At 150 ps the LLR tree's output stage took RVT, because placement reads it
about 50 ps better than the routed layout, and it lost 44 ps.
At 300 ps the flops of the ACS loops, the LLR tree and the histogram's
increment keep LVT, and the worst slack is within the run-to-run spread of
the LVT design.
The second revision therefore takes RVT for flops with more than 300 ps of
slack, which leaves 3,713 hold buffers (9% of the cells), 38% fewer than
with LVT flops.

Budget
------

The first revision was budgeted from the late change's design (run r11),
which has +40.9 ps of setup at 1.25 ns in RVT on the saturating increment.
At 1.0 ns every core-to-core path loses 250 ps, which would leave that path
at -209 ps and 960 endpoints short (DR-19).
The grade was therefore budgeted from its own first synthesis and placement
of the patched RTL (run g01), group by group.

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - setup slack at 1.0 ns, g01 placed in LVT
     - lever
   * - ACS arrays
     - 1,280
     - +109.2 ps
     - LVT
   * - LLR max trees
     - 524
     - +101.4 ps
     - LVT
   * - histogram saturating increment words
     - 256
     - +112.1 ps
     - LVT
   * - overflow flags
     - 4
     - +180.3 ps
     - LVT
   * - gate enables
     - 13
     - +327.4 ps
     - LVT

LVT alone took every group above 100 ps of slack at placement, so the later
levers (SLVT on the critical cones, faster adders, compact placement, useful
skew) were not needed, and no RTL change was made.
The interrupt's registers of the second revision sit beside the register
slave with 171.7 ps (``irq``), 202.7 ps (``INT_STATUS`` bit 2), 473.5 ps
(``INT_ENABLE`` bit 2) and 362.9 ps (``axi_rdata[2]``) of setup at SS.

Results
-------

The second revision's figures are from run g08 (commit 50e6d09), which
ended with ``SIGNOFF PASS altair_map_1ghz`` and wrote its record row, and
run r19, a clean-checkout ``make signoff``, repeated them.
The first revision's are from run r14, and the 800 MHz figures are the late
change's, from run r11.

=================================  ===================  ===================  ===================  ==================
figure                             800 MHz, late        1 GHz, first         1 GHz, second        limit of the grade
                                   change               revision             revision
=================================  ===================  ===================  ===================  ==================
setup slack, func, SS              +40.9 ps             +101.6 ps            +102.4 ps            >= 0 at 1.0 ns
hold slack, FF, func / shift       +14.1 / +14.8 ps     +14.8 / +14.4 ps     +17.2 / +17.2 ps     >= 0
shift setup slack, SS              +4,725 ps            +4,699 ps            +4,736 ps            >= 0 at 10 ns
core insertion, SS                 268.7 ps             255.7 ps             270.0 ps             <= 350 ps
AXI insertion, SS                  250.6 ps             241.5 ps             248.8 ps             <= 420 ps
skew, core / AXI, SS               33.0 / 8.9 ps        34.8 / 6.8 ps        37.4 / 5.3 ps        <= 80 ps
``axi_clk_out`` pin minus mean     +1.4 ps              -2.6 ps              +1.3 ps              balanced
cells after synthesis              34,139               33,691               33,696               about 35,000
cells placed and routed            38,240               41,931               40,408
spare cells                        351 gates, 8 flops   none                 464 gates, 10 flops
hold buffers                       about 1,600          5,840                3,713
SLVT share                         1.1%                 1.0%                 1.5%                 <= 35%
flops gated                        92.6%                92.7%                92.6%                throughout
utilization, starting              47.7%                47.8%                47.8%                48%
workload power at TT               81.6 mW              98.4 mW              98.0 mW
leakage at TT                      1.95 mW              2.00 mW              1.98 mW
static drop, VDD / VSS             1.27% / 1.40%        1.50% / 1.65%        1.50% / 1.65%        <= 3% per rail
throughput                         48 per 64 cycles     48 per 64 cycles     48 per 64 cycles     >= 48
DRC, LVS, router markers           0, 0, 0              0, 0, 0              0, 0, 0              none
=================================  ===================  ===================  ===================  ==================

Insertion, skew and the forwarded clock's pin are from the project's clock
report, and the cell counts, shares and utilization from its cell count.
Power and drop are the sign-off command's, on the testbench's workload run
at each grade's own period.
At sign-off the worst setup paths of the second revision are the
histogram's saturating increment (``u_histogram.s3_word``, +102.4 ps) and
the forward ACS loop (+104.7 ps).
The second revision's testbench is the 800 MHz part's with both bench
patches, at ``+period_ns=1.0``; its mutants (29 of 30 caught, the same
survivor) and coverage (99.6% of lines, 99.5% of branches) are sign-off's.

Views
-----

The grade's views are those of the 800 MHz design under the grade's name
(`Altair-MAP hand-off views`, 1 GHz grade).
The abstract equals the 800 MHz one in all 152 pins and the outline.
With the top's AXI constraints both directions get 2,000 ps of setup and 0
of hold.
The stand-in bridge register at the AXI pins misses hold by 14.8, 16.7 and
17.5 ps at SS, TT and FF on the second revision (``axi_rdata[18]``), and by
30.3, 24.2 and 20.5 ps on the first, by its own hold time.
The block meets its 0 ps minimum output budget, and the top must cover the
bridge's hold time, as it must for any register of its own.


What is not checked
-------------------

* The grade's power and drop rest on the memories' typical-only views, as
  for the 800 MHz design, and on the bench's workload activity.
* The spare trial was checked by the flow's own timing, by layer and by
  equivalence, not by a sign-off run, and its read-back of bit 3 is seen in
  only 21 of the cone check's 8,192 patterns, so the proof covers it.
* The trial's branch into a held net needed 0.3 um of clearance around the
  load pin; the 800 MHz part's setting of 0 left a fault there, so the
  setting may need to change for the next layout.
