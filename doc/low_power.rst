Altair-MAP low-power revision
=============================

The low-power revision (``altair_map_lp``) is the 800 MHz part in
production, the RTL with the late change's and the overflow interrupt's
series, with a clock gate in front of every macro clock pin.
A macro's Liberty view charges 1.345 pJ at each rise and each fall of a
clock pin whatever its enables, and the released wrappers clock every
histogram macro and sample bank on every core cycle, so most of the
workload's power went to clock edges that neither read nor wrote.
Each gate opens only in the cycles in which its port is used.
The function, the ports, the registers, the reset length and the cycle of
every output are those of the production part.
The outline, the pins and their order, the macro places and orientations
and the power grid are the production part's too, so the abstracts are
equal pin for pin and the hand-off views keep the cell name ``altair_map``.

.. image:: images/lp_routed.png
   :width: 400
   :alt: routed layout of the low-power revision

The picture is the routed revision from run l02.

Series
------

The revision's series (``eco/lp/series``) is applied to copies of the files
after the late change's and the interrupt's series, as the 1 GHz grade's
second revision is built.

================================  ==================================================
patch                             change
================================  ==================================================
``0001-lp-rtl.patch``             a gate on each macro clock pin, in the memory
                                  wrappers, and the scan enable taken to the wrappers
``0002-lp-assertions.patch``      assertions in the wrappers on the macro clock edges
================================  ==================================================

Clock gates
-----------

Each gate is an ``amap_clock_gate`` in the wrapper of its macro, with its
test enable on ``scan_en``, so that every macro port is clocked on each
shift cycle as before.

===================  ======  ============================  =====================================
macro                gates   clock pins                    enable
===================  ======  ============================  =====================================
histogram, 8         16      ``rclk``, ``wclk``            the port's read or write enable
forward-metric       6       ``rclk``, ``wclk``            the port's enable, while the forward
store, 3                                                   half's clock runs
                                                           (``run_active`` or reset)
sample bank, 4       4       ``clk``                       the bank's enable
===================  ======  ============================  =====================================

Every enable is decoded from registers: the histogram's counting stages
and firmware access registers, the window writer's write and read
registers, and the detector's ``forward_valid`` and ``backward_valid``.
None comes from the histogram's forwarding compare or from a macro output.
A macro edge without its enable changes nothing in the macro, so the
gates change no data.
The stores were clocked by the forward half's gated clock; their gates now
take the core clock and open when the forward half's gate would pass an
edge and the port is enabled, so each store port sees exactly the edges
that it used before.
In reset a gate stays closed unless its port is enabled.
The idle histogram set is clocked only for firmware access, and a filling
set's macro only for its own track's updates.

Both gates of a two-port macro are one cell, on one net of the tree, side by
side beside the macro's clock pins.

Enables and timing
------------------

A gate's clock pin is earlier than its macro's by the gate's delay, so its
enable has less time than the macro's own enable pin.
The enables are short decodes, and sign-off gives the worst of them
+229.0 ps of setup at SS (``u_histogram.g_macro[5].u_counters.u_write_gate``),
so no enable is taken a stage earlier.
The gates' setup and hold checks are part of the func mode at 1.25 ns with
the core clock's uncertainty.

The histogram's read-increment-write loop, from ``rdata_out`` to
``u_histogram.s3_word``, has +261.2 ps of setup at SS; the worst path of
the revision is the backward ACS loop at +157.4 ps (run l02).

Clock tree
----------

Placement sets each macro gate in the strip beside its macro's clock pins,
2.39 um from the pin at most, and holds it there at its size.
The tree hangs no leaf buffer on a gated macro.
It feeds both gates of a macro from the net one level above the register
leaves' feed nearest the macro, in the branch of the macro's side, and once
the branches are balanced it gives both gates the size, of ``ICGx2`` R, L
and SL and ``ICGx3`` to ``ICGx5`` SL, that brings the macro's clock pins
nearest the registers' mean arrival.
With the synthesis cell (``ICGx2_ASAP7_75t_R``) on the leaves' own net, the
macro pins came 80 to 105 ps after their registers at SS and the core clock's
skew reached 119.7 ps (run l01).

The clock report gives every macro clock pin's arrival, the read-to-write
skew of each two-port macro and each pin's offset from the registers that
launch into it and capture from it (late arrivals, run l02):

================================  ============  ============  ============
figure                            SS            TT            FF
================================  ============  ============  ============
core_clk insertion                247.6 ps      190.0 ps      164.9 ps
core_clk skew                     24.6 ps       20.2 ps       23.1 ps
axi_clk insertion, skew           239.5, 3.9    183.7, 7.9    154.4, 10.5
macro clock pins                  223.8 to      176.0 to      149.4 to
                                  240.8 ps      185.9 ps      159.5 ps
read-to-write pin skew, worst     0.09 ps       0.07 ps       0.07 ps
pin less launching registers      -18.3 to      -10.7 to      -12.9 to
                                  +7.2 ps       +12.6 ps      +17.0 ps
pin less capturing registers      -19.6 to      -11.5 to      -12.9 to
                                  +3.9 ps       +10.6 ps      +16.5 ps
================================  ============  ============  ============

The report fails where a macro's read-to-write skew exceeds 10 ps, and where
a pin's offset from a register on its paths exceeds the 80 ps skew limit.

IR allowance
------------

A gated macro's workload figure no longer stands for full activity, so the
static drop counts each macro at its full activity on top of the workload:
4.0 mW for each ``fakeregfile_128x64`` and 1.5 mW for each
``fakeram7_64x21``, 50.0 mW in all.
These figures stand in the specification's limits for the revision
(``[power]``, ``macro_mw``), which the configuration includes and cannot
change, and the power goal subtracts the same 50.0 mW.
A configuration that sets another ``macro_mw`` ends in a configuration
error (run l02).

Power
-----

The production part's power was broken down by class, macro and macro pin
before the series was written (run p01), and the revision's sign-off power
is broken down the same way (``make lp-power``).
Both come from sign-off's workload run at TT over its default window.

=================================  ==========  ==========
figure                             production  revision
=================================  ==========  ==========
power_mw                           81.58 mW    77.02 mW
allowance                          18.15 mW    50.00 mW
workload power                     63.43 mW    27.02 mW
goal figure, power_mw less 50.0    31.58 mW    27.02 mW
clock tree                         2.23 mW     1.98 mW
registers                          5.80 mW     5.85 mW
combinational                      3.69 mW     3.77 mW
histogram macros, set 0 and 1      35.49 mW    4.50 mW
forward-metric stores              7.09 mW     7.08 mW
sample banks                       9.13 mW     3.84 mW
leakage, within the above          1.95 mW     1.95 mW
=================================  ==========  ==========

The goal is at most 40.0 mW.
The histogram macros fell by 31.0 mW and the banks by 5.3 mW, as the
breakdown estimated (27.14 mW in all).
The stores gain almost nothing, because their ports are enabled in nearly
every cycle in which the forward half's clock runs.
The clock tree lost the 15 macro leaf buffers of the production part.

Verification
------------

The released bench with both bench series passes unchanged at 1.25 ns
(``make lp-bench``, 12 runs), with the revision's macro models below.
The wrappers assert, in every bench run, that each macro clock pin rises in
exactly the core cycles whose rising edge finds its port enabled or
``scan_en`` high.
A gate forced open and a gate held shut each stop the bench with the
assertion's message (``make lp-gate-open-case lp-gate-shut-case``).

Mutants of the first patch's lines are drawn and run against the workload
and reset runs (``make lp-mutants``).
10 of 11 are caught by the bench with the assertions, the three gates
forced open among them, and without the assertions six survive.
The remaining one drops ``reset`` from the stores' open condition, which
differs only while the enables are unknown before the first reset; the
comparison below catches it.

Sign-off draws its mutants from the RTL without assertions, so a mutant
that only adds, removes or moves macro clock edges was seen by no run of its
bench, which observes the ports alone.
Of its 30 drawn mutants it caught 27 in runs l02 and l03.
Beside the survivor of every design, the two others were a register file's
write enable stuck at 1 in its gate's enable and a gate's clock input
inverted.
The project's runs with the assertions catch both, the first as a gate
opened without an access and the second as a macro edge at the falling core
edge (``make lp-gate-clock-case``).

The revision's sign-off configuration therefore names macro models of its
own (``models/lp/``), which behave as the production models and also check
each gated clock pin.
Every rising edge of a macro clock pin must find its port's enable pin high
(``ren_in``, ``wen_in`` or ``ce_in``).
On a register file, a read and a write clock edge less than 16 core periods
apart must lie a whole number of periods apart, to within a quarter period.
The period is read from ``+period_ns`` as the bench reads it, and the window
allows for a simulator that rounds the half period (0.63 ns at 10 ps
precision).
A violation stops the run with ``$fatal`` and the model's message.
A pin is judged only after it has first fallen, because the start values of
the core clock and of a gate's latch could raise it at time 0, and an edge
with an unknown clock or enable is not judged.
The pins are judged only while the design's ``scan_en`` is 0, because every
gate passes every edge in shift, and a shift edge starts the read-to-write
comparison afresh.
Where a bench defines ``AMAP_TOP_SCAN_EN``, as the design file's bench
does for sign-off and the Makefile does for every simulation of the
project, the models read it as ``altair_map.scan_en``, an upward reference
to the top module.
A model elaborated alone, as sign-off's macro check reads it, has no top
above it and judges every edge.
They would fail the production part, which clocks every macro port in every
cycle, and are therefore named only by the revision's sign-off configuration,
``make lp-bench`` and ``make lp-model-case``, and the scan shift check,
``make lp-mutants`` and ``make lp-compare`` keep the production models.

With the models, sign-off's mutant check catches 29 of the 30 drawn mutants
and 20 of 20 in control logic, the survivor of every design aside, and no
run fails without a mutant.
The write enable stuck at 1 stops on an edge of ``wclk`` with ``wen_in``
low, and the inverted gate clock on a write edge half a period after a read
edge.
Sign-off's netlist simulations pass with the models, from its random starts
and from all ones.
``make lp-model-case`` runs the workload with the models on the RTL without
assertions, which must pass, and on two copies of it, one in which each
register file's write gate opens whenever the port is open and one in which
it takes the inverted core clock.
Each copy must stop with the model's message.

Every bench run is also run on the production RTL and on the revision's,
with a trace module bound into the top that records each output after both
core edges and each access that a macro takes, and the traces are compared
(``make lp-compare``).
They are equal in all 12 runs.
The comparison leaves out scan and test mode, glitches and changes within a
clock phase, the macro clock edges without an access (which the revision
removes), and read data and registers except through the outputs.

The production RTL is proved equal to the revision's synthesis netlist, in
a copy of which each macro clock pin is put back on its production source
(``make lp-equiv-production``); with the stores left on the core clock the
proof fails.
The synthesis, placed and routed netlists are each proved equal to the
revision's RTL.

Layout
------

The revision uses the production part's floorplan scripts and settings.
Its spare cells are the production part's, histogram channels and read
multiplexer, with two more flops on ``axi_clk`` beside the register slave,
as in the 1 GHz grade.
Its layout constraints time ``test_mode`` and ``scan_en`` at the shift
clock alone (DR-22).

=============================  ================================================
figure (run l02)               revision
=============================  ================================================
setup, func SS                 +157.4 ps
hold, func and shift FF        +16.0 ps, +15.5 ps
shift setup, SS                +4,764 ps
cells                          33,777 after synthesis, 38,362 placed and routed
gates on macro clock pins      26: 12 ``ICGx3``, 4 ``ICGx4``, 10 ``ICGx5`` SLVT
SLVT share                     1.3%
static drop                    1.29% VDD, 1.05% VSS
=============================  ================================================
