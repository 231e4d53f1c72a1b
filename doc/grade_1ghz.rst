Altair-MAP 1 GHz grade
======================

The 1 GHz grade (``altair_map_1ghz``) is the block with its late change,
closed at a 1.0 ns core clock, as a drop-in for the 800 MHz part.
Its function is that of the late change (`Altair-MAP late change`), built
from the RTL with the patch series applied and no other change.
The outline, the pins and their order, the macros and the power grid are
those of the 800 MHz design, so the two abstracts are equal pin for pin, and
the hand-off views keep the cell name ``altair_map``.

.. image:: images/grade_routed.png
   :width: 400
   :alt: routed layout of the 1 GHz grade

The picture is the routed grade from run r14.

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
threshold voltage                RVT logic, SLVT clock cells      LVT logic, SLVT at most 35%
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
the port buffers in LVT and places no spare cells.
The spares were sized for the late change, which the grade's RTL already
holds, and track 0's histogram channel is its tightest routing.

Budget
------

The late change's design (run r11) has +40.9 ps of setup at 1.25 ns in RVT,
on the saturating increment.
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
SLVT stayed at 1% of the cells.

Results
-------

All figures are from run r14, a clean-checkout ``make signoff`` of commit
7d29cc6, which ended with ``SIGNOFF PASS altair_map_1ghz``, and run r15
(commit a1c4cdb) gave the same to the last printed digit.
The 800 MHz figures beside them are the late change's, from run r11, which
runs r13 and r14 repeated.

=================================  =====================  =====================  ==================
figure                             800 MHz, late change   1 GHz grade            limit of the grade
=================================  =====================  =====================  ==================
setup slack, func, SS              +40.9 ps               +101.6 ps              >= 0 at 1.0 ns
hold slack, FF, func / shift       +14.1 / +14.8 ps       +14.8 / +14.4 ps       >= 0
shift setup slack, SS              +4,725 ps              +4,699 ps              >= 0 at 10 ns
core insertion, SS                 268.7 ps               255.7 ps               <= 350 ps
AXI insertion, SS                  250.6 ps               241.5 ps               <= 420 ps
skew, core / AXI, SS               33.0 / 8.9 ps          34.8 / 6.8 ps          <= 80 ps
``axi_clk_out`` pin minus mean     +1.4 ps                -2.6 ps                balanced
cells after synthesis              34,139                 33,691                 about 35,000
cells placed and routed            38,240                 41,931                 
hold buffers                       about 1,600            5,840                  
SLVT share                         1.1%                   1.0%                   <= 35%
flops gated                        92.6%                  92.7%                  throughout
utilization, starting              47.7%                  47.8%                  48%
workload power at TT               81.6 mW                98.4 mW                
leakage at TT                      1.95 mW                2.00 mW                
static drop, VDD / VSS             1.27% / 1.40%          1.50% / 1.65%          <= 3% per rail
throughput                         48 per 64 cycles       48 per 64 cycles       >= 48
DRC, LVS, router markers           0, 0, 0                0, 0, 0                none
=================================  =====================  =====================  ==================

Insertion, skew and the forwarded clock's pin are from the project's clock
report, and the cell counts, shares and utilization from its cell count.
Power and drop are the sign-off command's, on the testbench's workload run
at each grade's own period.
Dynamic power rises by 21% with the clock and the hold buffers, and leakage
hardly moves, because LVT leaks little at TT.

At sign-off the worst setup paths are the LLR output stage
(``u_llr.group_max`` to ``u_llr.llr1``, +101.6 ps) and the forward ACS loop
(+102.8 ps).
The routed worst slack stayed within 0.2 ps of the placement's, because the
grade's worst paths are logic, not wire.

The grade has four times the 800 MHz design's hold buffers.
The LVT flops' short clock to output left 4,323 endpoints short of hold at
the fast corner after the tree, against 919 in the 800 MHz design.
RVT scan flops (run g03) would cut the buffers to 2,454 for 33 ps of setup
and 3.7 ps of hold margin and saved 0.6% of the power, so the grade keeps
LVT flops.

Views
-----

The grade's views are those of the 800 MHz design under the grade's name
(`Altair-MAP hand-off views`, 1 GHz grade).
The abstract equals the 800 MHz one in all 152 pins and the outline.
With the top's AXI constraints both directions get 2,000 ps of setup and 0
of hold.
The stand-in bridge register at the AXI pins misses hold by 30.3, 24.2 and
20.5 ps at SS, TT and FF (``axi_rdata[15]`` and ``axi_rdata[11]``), by its
own hold time.
The grade's AXI output registers are LVT, so the block meets its 0 ps
minimum output budget with less to spare than the 800 MHz design, and the
top must cover the bridge's hold time, as it must for any register of its
own.


What is not checked
-------------------

* The grade's power and drop rest on the memories' typical-only views, as
  for the 800 MHz design, and on the bench's workload activity.
* The grade has no ECO room of its own.
