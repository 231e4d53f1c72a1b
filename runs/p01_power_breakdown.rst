p01 power breakdown of the production part
==========================================

Run p01 split the workload power of the production part,
``altair_map_metal_eco``, by cell class, by macro and by macro pin, and
derived from it the workload power of the low-power revision, which puts a
clock gate on each macro clock pin.
It read the sign-off folder of run r19 (commit 8dd4fca), in the clean clone
that run r19 built (``$R19`` below), and changed nothing in it, with the
script and make file of commit 0f049c1::

    make power-breakdown power-breakdown-cases POWER_METAL_FOLDER=$R19/build/signoff/metal

The report is ``build/reports/power_breakdown_metal.md``, written by
``scripts/power_breakdown.py`` from the folder's instance power table,
activity file, report and macro Liberty views, and from the routed DEF's
clock nets.
The instances sum to sign-off's power figure less the allowance within
0.001 mW, and so do the internal, switching and leakage figures.

Classes
-------

The sign-off configuration adds 1.65 mW to each of the eleven 128x64 macros
(run r07), so the workload power is 81.58 less 18.15 mW.
The clock tree is every clock gate and every cell whose output drives a net
that the routed DEF marks as a clock net, which gives sign-off's own clock
figure to the last digit.

=======================  =========  ==============  ===========
class                    cells      breakdown (mW)  sign-off (mW)
=======================  =========  ==============  ===========
clock tree               357        2.234           2.234
registers and latches    6,988      5.796           5.796
combinational            30,895     3.689           3.689
macros                   15         51.711          51.711
fill, tap and decap      56,451     0.000
workload                 94,706     63.431          63.431
allowance                                           18.150
power_mw                                            81.581
=======================  =========  ==============  ===========

Leakage is 1.954 mW of the workload, 1.933 mW of it in the macros.

Macros
------

Both macro views charge 1.345 pJ at each rise and each fall of a clock pin,
whatever the enables, so a clock pin that runs every core cycle draws
800 MHz x 2.69 pJ = 2.152 mW.
The clock pins' rates in the activity file are counted in the workload run,
not taken from the clock definition.
An ungated pin shows 1.6e9 toggles a second (40,408 edges in 25,255 ns), and
the stores' pins show the gated rate.

==================  ======  ========  ==========  =======  ======  =======
kind                macros  each      clock pins  clock    enable  leakage
                            (mW)      (mW)        running  (mW)    (mW)
==================  ======  ========  ==========  =======  ======  =======
histogram           8       4.435     4.304       100%     0.002   0.129
store               3       2.365     2.228       51.8%    0.000   0.129
sample bank         4       2.283     2.152       100%     0.000   0.129
==================  ======  ========  ==========  =======  ======  =======

The clock pins take 49.72 of the 51.71 mW in macros.
A histogram macro's two clock pins run every cycle, in the idle set as in
the filling one, so they draw 4.30 of its 4.44 mW.
A store has the same two pins and the same energy per edge, but both sit on
the forward half's gated clock, which ran 10,457 of the workload's 20,204
cycles (51.8%), so they draw 2 x 2.152 x 0.518 = 2.228 mW.
The address and data pins are bus pins, and the internal power figure
holds none of their Liberty energy (0.98 mW over the 15 macros by the
same rule).
Each macro's internal power equals its clock and single-bit enable pins'
energy to within 0.4 nW.

::

    - histogram set 0: 4.44 mW each, of which 4.30 mW on 2 clock pins toggling at 100.0% of the full rate and 0.13 mW leakage
    - store: 2.36 mW each, of which 2.23 mW on 2 clock pins toggling at 51.8% of the full rate and 0.13 mW leakage
    - bank: 2.28 mW each, of which 2.15 mW on 1 clock pin toggling at 100.0% of the full rate and 0.13 mW leakage

Estimate for the gated revision
-------------------------------

A gated clock pin runs only in its port's access cycles, those in which the
enable (``ren_in``, ``wen_in``, or a bank's ``ce_in``) is high and, for a
store, the forward half's clock runs.
The access fraction is the enable's duty in the workload run, and for a
store the smaller of that duty and its clock's running share, since their
overlap is not recorded.
Each gated pin then draws the access fraction x 800 MHz x 2.69 pJ.

==================  ==========  ========  ==========  ==========
kind                clock pins  access    gated pins  saving
                    now (mW)    fraction  (mW)        (mW)
==================  ==========  ========  ==========  ==========
histogram, set 0    17.216      0.100     1.725       15.491
histogram, set 1    17.216      0.100     1.724       15.492
sample banks        8.608       0.385     3.317       5.291
stores              6.683       0.516     6.667       0.016
all                 49.723                13.432      36.291
==================  ==========  ========  ==========  ==========

The stores gain almost nothing, because their enables are high for all but
about 25 of the cycles in which their clock already runs.
The estimated workload power of the revision is 63.43 less 36.29 mW, which
is 27.14 mW, against the goal of at most 40.0 mW for power_mw less 50.0.
The report gives::

    | workload power now | 63.431 |
    | saving on the macro clock pins | 36.291 |
    | estimated workload power with gated macro clocks | 27.140 |

The plan's figure of about 33 mW is near what the histogram gates alone
give (63.43 less 30.98, which is 32.45 mW), and the bank gates take
5.29 mW more.
DR-25 took at most 2.35 mW of a macro to be clock energy, which would
leave the workload above 45.8 mW.
The breakdown shows that bound is wrong.
The 2.35 mW is a store's whole figure with its clock running half the
cycles, and a histogram macro spends 4.30 mW on its clock pins.
Even with the histogram gates alone the workload stays below 33 mW, so
the revision meets the goal by about 13 mW on this estimate.

Failing cases
-------------

A copy of the folder whose instance table has line 5000 cut short fails as
unparsed, and the real folder with an allowance of 1.60 mW per 128x64
macro fails the sum::

    power breakdown: build/reports/power_cases/garbled_line/power/instances.tsv:5000: unparsed line: FILLER_136_840  FILLER_ASAP7_75
    power breakdown: $R19/build/signoff/metal/power/instances.tsv: instances give power_mw 81.0307 mW with 17.60 mW allowance, report.json 81.5807 mW (tolerance 0.001 mW)

Not checked
-----------

The estimate keeps every other pin, net and cell as it is in r19, and
assumes that the revision's workload run has the same enables.
It leaves out the 26 new gates' own power, which at the mean of r19's
13 gates is 0.02 mW, though the new gates' clock inputs toggle every cycle
and can cost more.
The store's access fraction is an upper bound.
Why the internal power figure holds no energy of the macros' bus pins was
not traced, and the estimate treats them the same way.
The revision's breakdown and the before-and-after table
(``make power-breakdown-lp power-compare``) have not run, since the
revision has no sign-off folder yet.
On r19's folder with the revision's allowance of 50.0 mW, the comparison
fails the sum as it should.
