Altair-MAP clock tree
=====================

``clk`` enters on the south edge, 2.5 um from the south-east corner.
A root buffer next to the pin drives the west and east trunks and the
``axi_clk`` divider gate, which stands beside it.
The divider drives two buffers beside it, the first of the axi trunk and the
first of the forwarded branch to ``axi_clk_out``.
The west and east trunks end at taps that serve the ``core_clk`` registers
of each half of the block, and the axi trunk ends at a tap among the
register slave's registers.
Every clock gate is driven from a tap: a ``core_clk`` gate from the west or
east tap, an ``axi_clk`` gate from the axi tap.
The gates therefore stand at one depth of the tree, and the registers
without a gate hang on a branch buffer at each tap.
A balanced tree below each gate and each branch buffer reaches the
registers, and the macros hang on leaves of their own at the bottom of the
register trees.
The plan and the budget are in the specification (`Altair-MAP
specification`, Clock tree and Clock gates).

Structure
---------

=====================  ===============================  =====================================================
element                cell                             placement and load
=====================  ===============================  =====================================================
root buffer            ``BUFx16f_ASAP7_75t_SL``         in the first row, above the ``clk`` pin, drives
                                                        the west and east trunks and the divider
divider gate           ``ICGx2_ASAP7_75t_SL``           beside the root buffer, drives the first buffers of
                       (``u_clock_gen.u_divider``)      the axi trunk and of the forwarded branch
trunk buffers          ``BUFx16f_ASAP7_75t_SL``         the same count on every trunk, one for each 100 um
                                                        of the longest trunk, the last one at the tap, and
                                                        one more on the axi trunk beside the divider
clock gates            ``ICGx2_ASAP7_75t_R``            moved onto a tap, driven by the tap
gate drivers           ``BUFx12f_ASAP7_75t_SL``         beside a gate whose tree root stands more than
                                                        10 um away, drive that root
branch buffers         ``BUFx12f_ASAP7_75t_SL``         at each tap, for the registers that have no gate
tree buffers           ``BUFx4``, ``BUFx6f``,           built by the tree builder below each gate and
                       ``BUFx8``, ``BUFx12f`` (SLVT)    branch buffer
delay buffers          ``BUFx4_ASAP7_75t_SL``, the      ahead of a gate or a branch buffer, and ahead of
                       last of each branch resized      the port buffer of ``axi_clk_out``
gate enable buffers    ``BUFx4_ASAP7_75t_R``, which     one at each tap that holds gates, for their
                       repair may size                  test enable
forwarded branch       ``BUFx16f_ASAP7_75t_SL``         from the divider along the east edge to the top
                                                        row, one for each 100 um
port buffer            ``BUFx4_ASAP7_75t_SL``           in the top row under the ``axi_clk_out`` pin
macro leaves           ``BUFx16f_ASAP7_75t_SL``         one for each macro, beside its clock pins
=====================  ===============================  =====================================================

The RTL instantiates every gate, the divider included, as
``ICGx2_ASAP7_75t_R``.
The layout keeps that cell for the gates and takes its SLVT variant for the
divider (see Budget).

The buffers of each trunk are placed along a path that runs west along the
south edge of the core and then north to the tap.
A tap stands at the centroid of the registers it serves.
The core is split at its middle (x = 84.24 um).
A register without a gate is served by the tap of its own half, and a gate
with all of its registers by the tap of the half that holds their centroid.
Every gate on ``axi_clk`` and every free ``axi_clk`` register is served by
the axi tap.
The flow stops on a gate behind another gate other than the divider, since
such a gate has no place at the tap depth.

The tree builder puts the root buffer of each tree at the centre of its
sinks.
A gate at the tap that drives a root tens of um away is slow, so a gate
whose root stands more than 10 um away drives a buffer beside it instead,
which drives the tree as built.
Without these drivers, in a development build of commit 96fe38a, the
histogram access gate drove
its root 35.3 um away and took 41.3 ps at the slow corner, over the gate
budget of 40 ps.
Moving the root itself next to the gate was tried and left, because it
unbalanced the tree below it.

The trunks and the forwarded branch are routed on M6 and M7 with a
non-default rule that doubles the spacing and keeps the minimum width.
M6 and M7 allow no wire of twice the minimum width, since their width table
steps from 0.032 um straight to 0.16 um.
The router keeps the clock nets that reach no register or macro pin, which
are the trunks, the forwarded branch and the upper levels of each tree, on
M6 and M7.
The trees use no non-default rule, and their wires are estimated on M5
during clock tree synthesis.
Note that the sign-off routing check holds the trunks to the LEF's spacing,
so the doubled spacing is not checked there.

The gates of a tap take their test enable from a buffer at the tap, fed from
the ``scan_en`` net whose driver stands nearest to it, so that tens of gates
do not load one buffer of the ``scan_en`` tree.
The divider takes its nearest ``scan_en`` net directly.

Macro clock pins
~~~~~~~~~~~~~~~~

The 26 clock pins of the 15 macros are disconnected before clock tree
synthesis, so that the tree builder does not give them a tree of their own.
Each macro then gets a ``BUFx16f`` leaf beside its clock pins.
The leaf is fed from the net that feeds the register leaf nearest to the
macro, in the branch that had served the macro's clock before.
A macro's leaf therefore stands at the same depth as a register leaf.
The large cell is used because the two clock pins of a 128x64 macro load the
leaf as much as about 40 registers.

Balancing
~~~~~~~~~

After the trees are built, the mean arrival at the registers of each branch
(each gate and each branch buffer, on both clocks) is taken at the slow
corner with placement parasitics, after a legalization, since tens of cells
added at one tap move each other.
The branch with the latest mean before balancing is the target.
A branch whose mean is earlier than the target's by at least 5 ps and at
least half a delay buffer gets one more ``BUFx4`` ahead of its gate or
buffer, for up to 12 rounds.
A delay buffer counts as 20 ps until the branch's own step has been
measured.
Whole steps would leave a branch up to half a step off, so the last delay
buffer of each branch then takes the cell that brings the branch nearest the
target, of ``BUFx4`` in RVT, LVT and SLVT, ``BUFx2`` in RVT and ``BUFx3`` and
``BUFx6f`` in SLVT.
The RVT and LVT cells are slower than the SLVT ``BUFx4`` and the other two
faster, so the choice reaches either side of a whole step.
The paths between ``core_clk`` and ``axi_clk`` are timed as one domain, so
the ``axi_clk`` branches are balanced against the same target.

Forwarded clock
---------------

``axi_clk_out`` carries ``axi_clk`` to the fabric bridge, which clocks its
block-side registers from it.
The constraints define it as a generated clock on the port, divided by 1 from
the divider's output, and time the AXI ports and ``irq`` from its arrival at
the pin.
A pin later than the mean ``axi_clk`` register by ``d`` takes ``d`` from the
input setup and output hold margins, and an earlier one takes it from the
output setup and input hold margins, so the pin is balanced to that mean.

The branch starts at the divider's output, apart from the register branches,
and runs along the east edge to the port buffer, which stands in the top row
under the pin.
After the register branches are balanced, delay buffers go ahead of the port
buffer while the pin is earlier than the mean arrival at the ``axi_clk``
registers by over half a delay buffer, and the last one is resized as above.
Both figures are late arrivals at the slow corner with placement parasitics.
The branch's nets and cells are then marked ``dont_touch``, so that repair
leaves them as balanced.

The flow's sessions hold two corners, in which a generated clock's latency
can mix them, so the forwarded clock is judged by the clock report and by
sign-off, which load one corner a session.
In shift mode ``axi_clk_out`` carries ``scan_clk`` and is defined as its
generated clock, with no output delay.

Clock report
------------

``make clock-report`` reads the final database with its extracted
parasitics and the functional constraints, with propagated clocks, once for
each corner (slow, typical and fast) in a session of its own, and writes
``build/pnr/reports/clock_slow.rpt`` and its like for the other corners.
Its sinks are the clock pins of flops, lock-up latches and macros that the
timer takes as register clocks, grouped by clock.
The clock pins of the clock gates are not sinks.

=================  ================================================================
figure             definition
=================  ================================================================
arrival            late rise arrival at a sink, with the 5% late derate, counted
                   from the ``clk`` port (for ``axi_clk`` through the divider)
mean               mean arrival over the register sinks of the clock
insertion delay    latest arrival over all sinks of the clock, macros included
skew               latest minus earliest arrival over all sinks of the clock
pin                late rise arrival of ``axi_clk_out`` at its port
difference         pin minus the mean arrival of the ``axi_clk`` registers
gate delay         arrival at a gate's output minus that at its clock input
macro pin          late and early rise arrival at each clock pin of a macro, as
                   its library marks them, the write clock pin included
launch, capture    macro pin arrival minus that of each register of its clock
                   in the fan-in of the inputs that the pin checks (launch) or
                   in the fan-out of the outputs that it drives (capture)
macro pin skew     latest minus earliest arrival over the clock pins of one macro
=================  ================================================================

The report fails at a corner where an insertion delay exceeds 350 ps for
``core_clk`` or 420 ps for ``axi_clk``, where a skew exceeds 80 ps, where
the skew of the ``axi_clk`` registers with the ``axi_clk_out`` pin counted as
one more sink exceeds 80 ps, where a clock reaches no register or has no
limit, and where the forwarded clock has no arrival at a port of its own.
It also fails where the macro pin skew of a two-port macro exceeds 10 ps,
where a launch or capture figure exceeds 80 ps in size, and where a macro
clock pin takes no clock or has no register of its clock on its paths.
The write clock pin of a register file has timing checks alone, so it is no
register clock to the timer and appears only in the macro figures.
It lists the divider's delay, the worst gate delay of each clock and any
gate that takes no clock.
Because the skew compares late arrivals only, it leaves out the spread of
the derates, which the timer's own latency report includes.

Results
-------

The figures below are from the clock report of run r10 (commit 3687979,
``closed-1.0``), whose netlist has 12 gates besides the divider (10 on
``core_clk``, 2 on ``axi_clk``) and 6,448 of its 6,953 flops behind a gate.
Every check of the clock report passed at every corner.
The registers include the lock-up latches and the spare flops.

==========  =======  ==========  =========  ========  =========  ========
clock       corner   registers   mean (ps)  max (ps)  macros,    skew
                                                      max (ps)   (ps)
==========  =======  ==========  =========  ========  =========  ========
core_clk    slow     6,877       241.7      254.6     267.6      31.9
core_clk    typical  6,877       185.0      195.1     207.2      27.9
core_clk    fast     6,877       155.7      164.8     175.5      25.6
axi_clk     slow     111         245.8      250.3     none       8.6
axi_clk     typical  111         185.5      190.9     none       8.5
axi_clk     fast     111         153.6      160.7     none       10.7
==========  =======  ==========  =========  ========  =========  ========

The insertion delay is the larger of the two maxima.
At the slow corner the insertion delays stay 82.4 ps (``core_clk``) and
169.7 ps (``axi_clk``) below their limits, and the worst skew stays 48.1 ps
below its limit.
The latest ``core_clk`` sink is a histogram macro clock pin.

======================  =========  =========  ==========
corner                  pin (ps)   mean (ps)  difference
======================  =========  =========  ==========
slow                    247.2      245.8      +1.5 ps
typical                 188.2      185.5      +2.7 ps
fast                    156.1      153.6      +2.5 ps
======================  =========  =========  ==========

In r10 the divider took 24.8 ps at the slow corner, the worst ``core_clk``
gate 34.9 ps (the sequencer's tag count) and the worst ``axi_clk`` gate
31.8 ps (the read response).
Balancing inserted 38 delay buffers, and the 15 branches ended between
253.0 and 257.6 ps on placement parasitics.

The rest of this section is from a development build of commit 96fe38a,
before the spare cells, whose figures differ from r10's by a few ps.
At clock tree synthesis the pin was balanced to +2.9 ps on placement
parasitics, with five delay buffers, and routing added about 2 ps.
The sign-off timing checks passed on this layout, with 48.3 ps of setup
slack and 6.9 ps of hold slack.

Balancing inserted 30 delay buffers, and 7 of the 12 gates got a driver.
The branches at the slow corner on placement parasitics, from the log of
clock tree synthesis:

==================================  ===  ==========  =========  ==========
branch                              tap  registers   before     after
                                                     (ps)       (ps)
==================================  ===  ==========  =========  ==========
detector, forward side (target)     W    1,672       241.7      239.7
detector, backward side and LLR     W    4,240       241.1      239.1
target levels                       W    225         215.0      238.2
ungated, west                       W    110         181.8      240.7
seven gates of the histogram,       E    16 to 65    164.5 to   236.4 to
sequencer and register slave                         190.9      239.6
ungated, east                       E    374         195.4      240.4
write request                       A    51          230.2      242.4
read response                       A    36          224.8      240.8
ungated, ``axi_clk``                A    23          191.5      241.6
==================================  ===  ==========  =========  ==========

A trial netlist of commit a16091a, synthesized with a gate for every enable
of 2 or more flops (27 gates, all on ``core_clk``) and built the same way,
took 76 delay buffers and 14 drivers.
At the slow corner it reached 36.2 ps of skew, 261.9 ps of insertion delay,
31.9 ps at the worst gate and a pin 1.9 ps after the ``axi_clk`` mean.

Budget
~~~~~~

The specification's budget splits the insertion delay into the trunk, the
tree and one gate.
Below, the trunk runs from the ``clk`` port to the output of the tap buffer,
without the divider, the gate from a gate's clock pin to its output, and the
tree from the tap output to the sink, without the gate.
The figures are arrivals at the tree's cells at the slow corner, on the same
database and parasitics as the clock report.
Each row gives the worst branch, so the rows do not add up to the
insertion delay.

The ``axi_clk`` registers behind an ``axi_clk`` gate pass two gates, the
divider and their own, which the specification's split does not provide for.
Its ``axi_clk`` limit of 420 ps is 70 ps above the sum of the split, so the
``axi_clk`` split below gives the second gate 40 ps of that and keeps 30 ps
in hand.

==================  ===========  ===========  ===========  ===========
part                core_clk     core_clk     axi_clk      axi_clk
                    budget       result       budget       result
==================  ===========  ===========  ===========  ===========
trunk               120 ps       86.5 ps      120 ps       104.8 ps
divider             none         none         40 ps        24.8 ps
gate                40 ps        32.8 ps      40 ps        28.0 ps
tree                190 ps       173.3 ps     190 ps       102.0 ps
insertion (limit)   350 ps       254.4 ps     420 ps       233.6 ps
==================  ===========  ===========  ===========  ===========

The ``core_clk`` trunk is the west one (the east trunk takes 81.1 ps).
The worst ``core_clk`` tree is the ungated east branch, including its two
delay buffers, to the clock pin of a histogram macro, and the worst gate is
the target-level gate.
The ``axi_clk`` trunk includes the buffer beside the divider.
The worst ``axi_clk`` gate is the read-response gate, and the worst tree is
the ungated branch, including its two delay buffers.
The latest ``axi_clk`` sink, a lock-up latch behind the write-request gate,
passes the divider and that gate (26.7 ps).

In run r08 the divider took 55.5 ps at the slow corner, 15.5 ps over its
budget, because it drove the axi trunk's first segment, about 71 um of wire.
It now drives only the two buffers beside it, 0.3 and 0.6 um away.
With the RVT cell that brought it to 39.4 ps, in a development build of
commit a16091a, just inside the budget, and the SLVT cell brings it to
24.8 ps.
At the typical and fast corners it takes 18.0 ps and 14.4 ps.
