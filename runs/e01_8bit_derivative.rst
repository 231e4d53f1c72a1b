e01 to e03 the 8-bit derivative's floorplan and layout
======================================================

The 8-bit derivative ``altair_map_8bit`` lays its own synthesis netlist, the
low-power revision's RTL at width 8 with a two-macro store (29,118 cells),
out in a 144.18 x 96.12 um outline.
Runs e01 and e02 are floorplan trials, each laid out to global route by
``make 8bit-trials`` with the trial's settings read after the derivative's
(``flow/8bit/trials/``), beside the compact derivative's chosen floorplan
(c07) as the baseline.
They were made at commit 52fc6e6 at 6 threads, and again at commit
51b1846, which chose e02, at 4 threads (90 seconds for both and the
baseline), with the same figures.
Run e03 is the chosen floorplan to the routed layout at 8 threads (85
seconds) and a whole sign-off of the derivative with ``--record``, with
the bench patch and the documents patch of commit dedd2fd.

Trials
------

Both trials keep the banks flush with the core's west edge, the histogram
blocks with their capped channels and the 4.32 um gap of the compact
derivative, and the pins on the production part's edges in its order.
Run e01 puts one store above the banks and the other in a second column
14.04 um from the edge, as the compact derivative did with its three.
Run e02 leaves the banks alone in the first column and stands both stores
in the second, 12.0 um from the edge, as the released parts stack their
three.

Both met placed setup at SS by a wide margin, the ACS arrays by +184.9 and
+218.9 ps and the histogram loop by +199.4 and +242.4 ps.
In e01 the forward ACS array sits east of the store above the banks and far
from the other, and one grid edge stayed over the router's planning
capacity at the west histogram block's pin edge after the incremental
route::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    Total          1640718        391265           23.85%             1 /  0 /  1

In e02 the first global route left six edges over, and the incremental
route after timing repair cleared them::

    Total          1641929        397810           24.23%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (98.0, 31.9) (100.3, 34.2) um: 94% of what detailed routing can fill; 0.0% of the die is above 100%.

Its store nets are 12% longer than e01's, 4,531 against 4,056 um, and still
16% shorter than the compact derivative's.
The congestion map shows no hot spot beyond the histogram blocks' pin
edges, which read fuller because only M5 to M7 are open above the macros.
Run e02 met the gate of DR-32 (no overflow, placed slack at least 0 ps on
the ACS loops and the histogram loop) and was taken to detailed routing.

The table is ``build/8bit/trials/table.rst`` from ``make 8bit-trials``.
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
   * - c07
     - the compact derivative's chosen floorplan, for reference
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
   * - e01
     - banks with one store in the first column, the other store in the second
     - +184.9
     - +199.4
     - 36.5 / 28.9
     - 59.8
     - 61.1 / 56.8
     - 50.3
     - 54.3 / 56.7
     - 4,056
     - 1
     - 98
     - +159.4 / +20.0
   * - e02
     - the banks alone in the first column, both stores in the second: the chosen floorplan
     - +218.9
     - +242.4
     - 36.2 / 28.1
     - 60.0
     - 61.5 / 56.3
     - 51.7
     - 58.4 / 56.0
     - 4,531
     - 0
     - 94
     - +167.9 / +20.0

e03, the chosen floorplan routed and signed off
-----------------------------------------------

The flow's figures at each stage (SS, worst setup and hold)::

    5_place        core_clk +218.9 ps placed ACS arrays, hold -3.3 ps on 3 endpoints before the tree
    7_route_global worst setup slack 166.9 ps, worst hold slack 20.0 ps
    9_finish       worst setup slack 173.8 ps, worst hold slack 15.8 ps, antenna violations 0

Sign-off (``signoff run signoff/altair_map_8bit.toml --record``) ended::

    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS altair_map_8bit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first whole run, without ``--record``, failed only its record check,
since the derivative had no row yet.
Sign-off's mutant check caught 29 of 30 with the low-power macro models;
the survivor is the sequencer's drain phase bit that every part keeps
(Verification, Mutants).

=============================================  ==============  ==============
figure                                         c08             e03
=============================================  ==============  ==============
die                                            15,295.4 um2    13,858.6 um2
macros                                         15              14
utilization, start and routed                  59.5%, 62.4%    57.9%, 60.7%
cells after synthesis                          33,777          29,118
cells routed, cell area                        38,872,         33,316,
                                               5,875.0 um2     5,043.1 um2
setup slack, func, SS                          +125.7 ps       +183.3 ps
hold slack, func and shift, FF                 +17.3, +17.3    +17.0, +16.9
                                               ps              ps
shift setup, SS                                +4,681 ps       +4,724 ps
core_clk insertion and skew, SS                247.5, 23.8 ps  256.2, 23.1 ps
axi_clk insertion and skew, SS                 239.6, 6.4 ps   250.3, 8.8 ps
read-to-write macro pin skew, worst            0.77 ps         0.25 ps
power at TT, with the allowance                77.20 mW        72.10 mW
allowance                                      50.0 mW         46.0 mW
workload power at TT                           27.20 mW        26.10 mW
static drop, VDD and VSS                       1.30%, 1.05%    1.46%, 1.24%
global-route overflow                          0               0
routed signal wire                             265,631 um      225,276 um
vias                                           353,855         306,596
DRC                                            0               0
=============================================  ==============  ==============

The worst setup path runs inside the forward ACS array
(``u_detector.u_forward_acs.metric[1]`` to ``metric[64]``), and the worst
hold path is a scan input of the register slave at FF.
The drop's worst point is at sample bank 2, which now stands nearer the
middle of the west edge than in the compact derivative.
The clock report passed at SS, TT and FF, and the own checks passed:
scan shift and reset from X on the placed and routed netlists, reset from X
on the RTL at width 8, the cell count (SLVT 1.3%, starting utilization
57.91% against the derivative's 57.9%), the floorplan check with the
derivative's outline, macros by kind and store column, the macro count of
the synthesis and placed netlists, the test inputs at the shift clock, and
the hand-off views (81 view checks, the abstract's 150 signal pins on the
production part's edges in its order).
The synthesis, placed and routed netlists were proved equal to the
derivative's RTL at width 8.

Power by class and macro (``make 8bit-power``, ``build/reports``)::

    figure                               c08 mW   e03 mW   change
    clock (sign-off)                      2.029    1.977   -0.052
    sequential (sign-off)                 5.847    5.552   -0.295
    combinational (sign-off)              3.897    3.505   -0.393
    macros, bank                          3.841    4.438   +0.598
    macros, histogram sets 0 and 1        4.502    5.099   +0.597
    macros, store                         7.082    5.526   -1.556
    workload power                       27.198   26.098   -1.101

Sign-off averages power over the whole workload run, and at width 8 that
run is 17,124 cycles long against 20,204, because the bench reads back 200
touched counters at its end instead of 313.
The same decoding work therefore weighs 18% more in the average: the banks'
and the histogram macros' toggle rates rise by 18% (sample bank 0's
address bit 0, 4.22e8 against 3.58e8 per second) with the same accesses.
Scaled to the compact derivative's run length, the two stores take
4.68 mW, 2.40 mW less than the three, as the plan estimated.
The other figures are not scaled here, since the clock tree and leakage
run through the idle end of the run too.
The figure that sign-off judges is the unscaled 26.10 mW, against the goal
of 40.0 mW.

Not checked here: the released designs were not rebuilt in this run, and
sign-off's DRC ran on 36 of the die's 150 windows.
