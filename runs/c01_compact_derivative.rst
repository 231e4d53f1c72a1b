c01 to c08 the compact derivative's floorplan and layout
========================================================

The compact derivative ``altair_map_compact`` lays the low-power revision's
synthesis netlist out in a 151.47 x 100.98 um outline.
Runs c01 to c07 are floorplan trials, each laid out to global route by
``make compact-trials``, with the trial's settings read after the
derivative's (``flow/compact/trials/``).
Runs c01 to c06 were made at commit c2afd4b at 4 threads (6 minutes in
all), and all seven again at commit f2c38a7, which chose c07, at 3 threads,
with the same figures for the first six.
Run c08 is the chosen floorplan to the routed layout at 8 threads (90
seconds) and ``make signoff-compact`` with ``--record``, at the same
commit.
The first six trials were also run one at a time while the scripts were
written, with the same figures.

Trials
------

The first trial (c01) has one store above the banks, two stores in the
second column and free channels.
Every group met placed setup at SS, but global route ended with 15 grid
cells over capacity, 6 of them in track 0's channel, and placement had
filled track 1's channel to 43.4% against 29.5% in the released layout,
the failure that DR-29 foresaw::

    [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.
    Total          1814702        466511           25.71%             3 /  0 / 15

Run c02 caps each channel's density during global placement.
The first capped attempts set the limits to the released figures and kept
the blockages to the end.
Global placement filled the channels to only 16.9% and 12.9%, since it
fills a capped channel to about 0.43 of its limit.
Detailed placement first failed its check on the rows' end caps under the
blockages, and with the blockages cut back from the end caps it took them
for full ones and moved every cell out of both channels (2.0% left, taps
only).
These attempts are not rebuilt by the trials' target.
The caps now stop short of the end caps, end with global placement, and are
set to 87% and 58%, so that the channels end just under the released
densities after repair.
One grid cell stayed over, on M6 at the pin edge of track 0's east pair,
where the nets that join the two channels cross the blocks.

Runs c03 and c04 moved the single store below the banks, and the stores
into two columns of their own east of the banks.
Both gave the ACS arrays more slack but longer store nets and more
overflow.
Run c05 adds a 2.16 um gap between the two macros of each histogram
column; its tightest area fell from 101% to 97% and its store nets were
shorter, but one edge stayed over.
Run c06 is c04 with the gap.
Run c07 widens the gap to 4.32 um, and global routing finished with no
overflow::

    Total          1814660        468016           25.79%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (111.7, 51.3) (114.0, 53.6) um: 99% of what detailed routing can fill; 0.0% of the die is above 100%.

Global placement with the router's congestion estimate was also tried on
c02, and changed nothing, since the estimate stayed below the target
density (GPL-0047, top 1% at 0.935).
A limit of 100 rounds against overflow, which turns off the router's early
end, also changed nothing on c05: the router stops once the edges over its
planning capacity all have free tracks (GRT-9010).
Neither setting was kept.

The table is ``build/compact/trials/table.rst`` from ``make compact-trials``.
Use is the global router's use of its own capacity over M2 to M7, slack is
at SS, and the placed figures are after placement repair.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - placed ACS (ps)
     - placed histogram loop (ps)
     - channel cells % (west / east)
     - core use %
     - channel use % (west / east)
     - store pins use %, fullest
     - ACS use % (forward / backward)
     - store nets (um)
     - overflow
     - tightest %
     - setup / hold after global route (ps)
   * - l02
     - the low-power revision's layout, for reference
     - \-
     - \-
     - 39.6 / 29.5
     - 55.2
     - 61.3 / 55.0
     - 50.8
     - 56.7 / 58.9
     - 6,887
     - 0
     - 94
     - +139.7 / +20.0
   * - c01
     - one store above the banks, two in the second column; channels free,
       no gap
     - +159.5
     - +260.7
     - 39.0 / 43.4
     - 60.9
     - 59.8 / 62.2
     - 51.9
     - 59.8 / 58.9
     - 6,094
     - 15
     - 103
     - +79.4 / +20.0
   * - c02
     - as c01, with each channel's density capped
     - +141.0
     - +240.6
     - 36.0 / 28.0
     - 60.9
     - 60.3 / 56.7
     - 53.6
     - 60.9 / 58.7
     - 6,126
     - 1
     - 101
     - +123.4 / +20.0
   * - c03
     - as c02, with the single store below the banks
     - +130.4
     - +211.6
     - 36.5 / 27.6
     - 61.1
     - 61.1 / 57.5
     - 51.6
     - 61.4 / 59.5
     - 6,641
     - 3
     - 103
     - +115.7 / +20.0
   * - c04
     - as c02, with the stores in two columns of their own east of the
       banks
     - +173.8
     - +288.9
     - 36.0 / 28.2
     - 61.1
     - 60.0 / 56.9
     - 61.3
     - 59.9 / 60.0
     - 6,727
     - 2
     - 101
     - +149.9 / +20.0
   * - c05
     - as c02, with a 2.16 um routing gap through each histogram block
     - +116.7
     - +185.7
     - 35.9 / 27.9
     - 61.0
     - 60.2 / 56.8
     - 53.4
     - 60.7 / 58.7
     - 5,540
     - 1
     - 97
     - +93.9 / +20.0
   * - c06
     - as c04, with a 2.16 um routing gap through each histogram block
     - +163.3
     - +246.0
     - 36.0 / 28.3
     - 61.2
     - 60.7 / 57.4
     - 60.3
     - 60.2 / 58.7
     - 6,918
     - 4
     - 97
     - +102.5 / +20.0
   * - c07
     - as c02, with a 4.32 um routing gap through each histogram block: the
       chosen floorplan
     - +126.2
     - +243.1
     - 36.2 / 28.5
     - 60.9
     - 59.2 / 57.1
     - 53.7
     - 60.1 / 59.4
     - 5,374
     - 0
     - 99
     - +105.4 / +20.0

Every trial met the gate of DR-32 with more than 110 ps on the ACS arrays
and 185 ps on the histogram loop, so the routes decided.
The edge left over in c05 was one track over the planning capacity of 75%
of the tracks on M6, at the lower macro of track 1's west pair, and carried
eight nets, five of which join the two channels (a histogram read bit, a
shared decode and two hold buffers among them).
Every capped trial's overflow lay at such pin edges of the histogram
blocks, so the gap through the blocks was widened, and c07 was kept: no
overflow, the shortest store nets and more placed slack than c05 on both
loops.
A first layout of c05 was also routed and signed off (SIGNOFF PASS, record
row written at commit c2afd4b, setup +134.4 ps) before c07 replaced it, and
its row was written again by run c08.

c08, the chosen floorplan routed and signed off
-----------------------------------------------

Detailed routing ended with no violation and no antenna violation.
``make signoff-compact`` ran the derivative's own checks and a whole
sign-off run, which passed every check and wrote the derivative's record
row::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS altair_map_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The views and the clock report in that build had been kept from c05's
layout, since the sub-make holds the layout files as old, so they were
deleted and written again from c08's layout; the figures below are those.
A clean checkout writes them from its own layout.
Sign-off's mutant check caught 29 of 30 with the low-power macro models; an
earlier run of c05's layout before the derivative took them caught 27.

=============================================  ==============  ==============
figure                                         l02             c08
=============================================  ==============  ==============
die                                            18,923.7 um2    15,295.4 um2
utilization, start and routed                  47.9%, 50.1%    59.5%, 62.4%
cells routed, cell area                        38,362,         38,872,
                                               5,838.3 um2     5,875.0 um2
setup slack, func, SS                          +157.4 ps       +125.7 ps
hold slack, func and shift, FF                 +16.0, +15.5    +17.3, +17.3
                                               ps              ps
core_clk insertion and skew, SS                247.6, 24.6 ps  247.5, 23.8 ps
axi_clk insertion and skew, SS                 239.5, 3.9 ps   239.6, 6.4 ps
read-to-write macro pin skew, worst            0.09 ps         0.77 ps
power at TT, workload                          77.02, 27.02    77.20, 27.20
                                               mW              mW
static drop, VDD and VSS                       1.29%, 1.05%    1.30%, 1.05%
global-route overflow                          0               0
routed signal wire                             249,419 um      265,631 um
vias                                           346,437         353,855
DRC                                            0               0
=============================================  ==============  ==============

The worst setup path runs from the backward branch metrics into the
backward ACS array
(``u_detector.u_backward_branch.branch_metric[392]`` to
``u_detector.u_backward_acs.metric[140]``), and the worst hold path is a
scan input in the LLR unit at FF.
The clock report passed at SS, TT and FF, and the own checks passed:
scan shift and reset from X on the placed and routed netlists, the cell
count (SLVT 1.2%, starting utilization 59.45% against the derivative's
59.5%), the floorplan check with the derivative's outline and store
columns, the test inputs at the shift clock, and the hand-off views (81
view checks, the abstract's 150 signal pins on the production part's edges
in its order).
The placed and routed netlists were proved equal to the revision's RTL.

Not checked here: the released designs were not rebuilt in this run (their
placement was rebuilt at commit bd531f0 and compared with run r20's byte
for byte), and sign-off's DRC ran on 36 of the die's 176 windows.
