Altair-MAP hand-off views
=========================

Altair-MAP is delivered to the SoC as a hardened block.
``make views`` writes the closed design's views into ``build/views`` from its
final layout, after the clock tree, routing and extraction, and then reads
them back as a top would.
Each other part writes its own set the same way into its build folder
(``make eco-views``, ``metal-views``, ``grade-views``, ``lp-views``,
``compact-views`` and ``8bit-views``), with files named after the part,
such as ``altair_map_lp.lef`` and ``altair_map_compact_func_slow.lib``.
``make signoff`` builds them all.
None of these files is committed.

Every view names the block ``altair_map``.
All parts but the two derivatives have the same ports, outline and pins,
so any of them stands in for another at a top.
The late change and the interrupt keep the closed layout's pins, which
sign-off's frozen check holds, and the 1 GHz grade's and the low-power
revision's abstracts are checked equal to the production part's pin for
pin.
The compact derivative (``altair_map_compact``) is made for a smaller slot,
and is no drop-in part for the others.
Its abstract is 151.47 x 100.98 um against 168.48 x 112.32 um, with the same
pins on the same edges in the same order at other coordinates.
An integrator tells the two abstracts apart by the file name and by the
``SIZE`` line of the macro, and the timing models by their library names
(``altair_map_compact_func_slow`` against ``altair_map_func_slow``).
A top must not read both, since they define the same cell.

The 8-bit derivative (``altair_map_8bit``) is made for a cost-reduced SoC's
slot and is no drop-in part for the others either.
Its function differs from every other part's by the state-metric width:
it decodes with 8-bit metrics and 9-bit LLRs, so the same samples give other
histogram counts, and firmware sets ``SCALE`` and ``BIN_SHIFT`` for it
(8-bit derivative, Function at width 8).
Its memory list differs too: the forward-metric store is two macros, not
three, since at 8 bits a third would hold only zeros, so the block has 14
macros.
Its abstract is 144.18 x 96.12 um, with the same pins on the same edges in
the same order at other coordinates.
An integrator tells its files apart by the name (``altair_map_8bit.lef``,
``altair_map_8bit_func_slow.lib``), by the ``SIZE`` line of the macro and
by the timing models' library names.

Views
-----

==================================  ==================================  ==============================================
file                                view                                made from
==================================  ==================================  ==============================================
``altair_map.lef``                  block abstract                      the final database
``altair_map_func_slow.lib``        timing model, functional mode,      the final database, its parasitics and the
``altair_map_func_typical.lib``     one for each corner                 mode's hand-off constraints without their
``altair_map_func_fast.lib``                                            driving cells, one mode and corner a session
``altair_map_shift_slow.lib``       timing model, shift mode,
``altair_map_shift_typical.lib``    one for each corner
``altair_map_shift_fast.lib``
``altair_map_func_slow.sdc``        hand-off constraints, functional    the mode's constraints with their files
``altair_map_func_typical.sdc``     mode, one for each corner           inlined and the corner's reference register
``altair_map_func_fast.sdc``                                            named, one mode and corner a session
``altair_map_shift_slow.sdc``       hand-off constraints, shift mode,
``altair_map_shift_typical.sdc``    one for each corner
``altair_map_shift_fast.sdc``
``altair_map_top_axi.sdc``          the top's constraints for the       a copy of ``constraints/top/axi.sdc``
                                    AXI ports
``altair_map.v``                    netlist, without taps and fill      a copy of the final netlist
``altair_map.spef``                 parasitics, for every corner        a copy of the final extraction
``altair_map.gds``                  layout                              a copy of the final GDS
==================================  ==================================  ==============================================

A top that reads the block as a hard macro takes the abstract, the models of
its mode and corner, and ``altair_map_top_axi.sdc``.
A top that times the block flat takes the netlist, the parasitics and the
hand-off constraints of its mode and corner, and needs no model and no AXI
constraints of its own.

Abstract
--------

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``.
It blocks every layer that the block uses, M1 to M9 and the threshold-voltage
layers, over the whole outline of 168.48 x 112.32 um, so the top routes
around the block and reaches it only at its pins.
The pins are those of the floorplan (`Altair-MAP floorplan`, Ports).

=============================  ==========  ========  ==========================
pins                           edge        layer     use
=============================  ==========  ========  ==========================
``smp_*``                      west        M4        signal
``axi_*``, ``irq``             north       M5        signal, ``axi_clk_out`` the forwarded clock
``clk``, ``rst_n``,            south       M5        signal
``test_mode``, ``scan_*``
``VDD``                        over all    M9        power, the block's M9 straps
``VSS``                        over all    M9        ground, the block's M9 straps
=============================  ==========  ========  ==========================

The top's M9 must meet the supply straps where they lie, since the
obstruction covers the rest of M9.
The abstract carries no antenna figures.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session that holds one
corner only.
With several corners loaded, every model would take the slow corner's clock
to output.

============  ===================  =============================  ======================
corner        ASAP7 cells          memories                       parasitics
============  ===================  =============================  ======================
slow          SS, 0.63 V, 100 C    typical view, 10% derate       ``altair_map.spef``
typical       TT, 0.70 V, 25 C     typical view, 10% derate       ``altair_map.spef``
fast          FF, 0.77 V, 0 C      typical view, 10% derate       ``altair_map.spef``
============  ===================  =============================  ======================

The library of each model is named after its file (``altair_map_func_slow``
and so on), and each holds one cell, ``altair_map``.
The kit has one set of RC rules, so one extraction serves all three corners.

The session reads the routed database, the extracted parasitics and the
mode's hand-off constraints for that corner with the clocks propagated.
The ``set_driving_cell`` lines are left out of those constraints, because
the model would count the driver of ``clk`` into every arc.
The uncertainties, derates, loads and port budgets stay in.
The functional models hold ``test_mode`` and ``scan_en`` at 0, and the shift
models hold both at 1 with ``clk`` as the 100 MHz ``scan_clk``.

Every arc refers to ``clk``.

* Each output but ``axi_clk_out`` has a clock-to-output arc, late and early.
  The early values stand in the timing groups that carry an ``sdf_cond``.
  These arcs include the block's own clock insertion and leave out the
  on-chip-variation derate, which the top applies to the block as to any
  cell.
* ``axi_clk_out`` is a clock output with a combinational arc from ``clk``
  through the divider and its own branch of the tree, which is the
  forwarded clock's insertion delay.
* Each input has setup and hold constraints that include the derates.
* ``clk`` has a minimum period, which includes the derates and the 35 ps
  setup uncertainty, and clock-tree arcs that give the insertion delay to
  the block's registers.
* ``test_mode`` and ``scan_en`` have no arcs, because both modes hold them
  constant, and neither do ``smp_data[15:14]``, which are reserved and reach
  no logic.

The scan flops' setup arcs do not depend on the scan enable, so the shift
models carry the same arcs as the functional ones, with the shift clock's
uncertainty and the divider passing every pulse of ``clk``.
A top times its scan paths to ``scan_in`` and from ``scan_out`` with them.

AXI ports at a top
------------------

The registers of the AXI4-Lite slave run on ``axi_clk``, which rises on
every second edge of ``clk``, and the block's own constraints time the AXI
and ``irq`` ports from ``axi_clk_out`` at its pin.
A Liberty model can relate setup, hold and clock-to-output arcs only to an
input clock pin, so the models give these arcs against every rising edge of
``clk``.
Alone, they give the bridge one ``clk`` period where the block has two.

``altair_map_top_axi.sdc`` gives the top what the models lack.
The top reads it after its own clocks, with ``altair_map_instance`` set to
the block's instance, and with clocks propagated.

* ``altair_map_axi_clk_out`` is a generated clock on the instance's
  ``axi_clk_out`` pin, from its ``clk`` pin with the edges 1, 2 and 5, which
  is ``clk`` divided by two with the divider's pulse shape.
  Its latency at the pin is the top's insertion to ``clk`` plus the model's
  arc from ``clk`` to ``axi_clk_out``.
* The AXI outputs and ``irq`` get ``set_multicycle_path -setup 2 -start`` and
  ``-hold 1 -start`` to that clock, so counted on the launching ``clk``.
* The AXI inputs get ``-setup 2 -end`` and ``-hold 1 -end`` from that clock,
  so counted on the capturing ``clk``.

Both directions then have a setup window of two ``clk`` periods (2.5 ns)
and a hold window of zero.
Counted on ``axi_clk_out`` instead, an output would get 3.75 ns of setup, and
its one-cycle hold would ask for about 1.25 ns of minimum delay against an
early clock to output of 202.4 ps at the fast corner; an input's hold would
be checked 1.25 ns early and miss an early bridge.

The multicycles are true because the block's AXI outputs and ``irq`` change,
and its AXI inputs are sampled, only on ``clk`` edges that are also
``axi_clk`` edges.
Two checks show it.
The testbench fails a run, in every test, when an AXI output or ``irq``
changes on a core edge that is not an ``axi_clk`` edge (the check "an
axi_clk output changed on a core edge that is not an axi_clk edge", which
follows the port at every core edge).
The views check finds, on the routed block, every path from an AXI input
ending at a register or clock gate on ``axi_clk``, and every path to an AXI
output or ``irq`` starting at one.

Hand-off constraints
--------------------

Each hand-off SDC is the mode's own constraint set with the clock, derate,
boundary and port files inlined in the order in which it sources them.
It sources nothing and needs no helper.
The sample link's budgets, and in shift mode every port's, count from the
mean clock arrival at the block's registers.
That mean, and the register whose arrival lies nearest it, differ by corner,
so each file names its corner's register by ``-reference_pin``.
The AXI budgets count from ``axi_clk_out`` at its pin, which each file
defines on its port.

=========  ========  ==========================================================  ============
mode       corner    reference register clock pin                                mean arrival
=========  ========  ==========================================================  ============
func       slow      ``u_detector.u_backward_acs.metric[112]$_DFF_P_/CLK``       222.8 ps
func       typical   ``u_detector.u_llr.total[686]$_DFF_P_/CLK``                 171.3 ps
func       fast      ``u_detector.u_backward_branch.square[103]$_DFF_P_/CLK``    144.5 ps
shift      slow      ``u_detector.u_backward_branch.valid_pipe[2]$_DFF_P_/CLK``  222.9 ps
shift      typical   ``u_detector.u_llr.total[498]$_DFF_P_/CLK``                 171.3 ps
shift      fast      ``u_axi_regs.cfg_targets[210]$_DFFE_PP_/CLK``               144.5 ps
=========  ========  ==========================================================  ============

The table is that of the closed design's views in run r13 (commit aa96540),
on the flow's own extraction.
The late change's views name other registers with the same means within
0.1 ps.
The sign-off command extracts the layout afresh, and gives means of 224.4 ps
at the slow corner and 145.8 ps at the fast one.
A register named for one corner is off the mean at another by more than the
14.8 ps of port hold slack at the fast corner, so a top must read the file
of the corner it times.
A flat top reads ``altair_map_func_slow.sdc`` for setup at the slow corner,
``altair_map_func_fast.sdc`` for hold at the fast corner and
``altair_map_func_typical.sdc`` at the typical one, and the shift files
alike in shift mode.

The files are Tcl as OpenSTA reads it (``delete_from_list`` and ``-filter``
stand in the port lists).

Checks
------

``make views`` ends with sessions that read the views back and writes
``build/pnr/reports/views.rpt``, and ``make eco-views`` writes
``build/eco/pnr/reports/views.rpt`` for the late change.
It fails on the first view that it can't read and on any of these checks.

* The abstract is a block of the frozen outline, every signal pin is one
  shape on its edge's layer as in the table above, ``VDD`` and ``VSS`` lie
  on M9 only, and obstructions cover the outline on M1 to M9.
* The netlist holds one module, with the abstract's ports and directions.
* Each model of each mode has the abstract's ports with their directions,
  the supply pins ``VDD`` and ``VSS``, a clock-to-output arc from ``clk`` on
  every output but ``axi_clk_out``, a clock arc from ``clk`` to
  ``axi_clk_out``, and setup and hold arcs from ``clk`` on every input but
  those listed above.
* With the block alone in a top, its ports wired out and ``clk``
  propagated, every port is timed at every corner in each mode.
  On every output the clock to output falls from slow through typical to
  fast, and the fast value is at most 90% of the slow one.
  The top's own sign-off fails a fast view that is not.
* Each hand-off SDC, read alone on the routed block at its corner, gives no
  warning, sources no file, names one register clock pin as its reference,
  and gives every port the same setup and hold slack, within 0.05 ps, as the
  sign-off constraints with the helper at that corner.
  In functional mode every path from an AXI input ends, and every path to
  an AXI output or ``irq`` starts, at a register or gate on ``axi_clk``.
* At each corner, a top of the functional model with a stand-in bridge (one
  register a bit on ``axi_clk_out`` at every AXI pin and ``irq``) and
  ``altair_map_top_axi.sdc`` reports every bridged bit, setup and hold, with
  a setup window of 2,500 ps and a hold window of 0 between ``clk`` and
  ``altair_map_axi_clk_out`` in both directions, and the forwarded clock's
  latency at the pin equal to the model's arc.

Three cases must make a check fail: the AXI domain check held to
``core_clk``, and the top's check with the multicycles left out (1,250 ps of
setup) or counted on the other clock of each direction (3,750 ps).

The report ends each top with the worst slack of each direction.
The stand-in bridge has no wire and no derate, so its slack shows only what
the block leaves to the top.

=========  ===================  ==================  ==================  ==================
corner     axi_clk_out latency  input setup, hold   output setup        output hold
=========  ===================  ==================  ==================  ==================
slow       254.6 ps             1,857.1, 268.7 ps   2,261.0 ps          17.4 ps
typical    195.8 ps             2,075.0, 183.1 ps   2,322.9 ps          5.2 ps
fast       164.2 ps             2,196.7, 133.7 ps   2,355.6 ps          -4.4 ps
=========  ===================  ==================  ==================  ==================

The output hold miss at the fast corner (``axi_rdata[18]``) is the bridge
register's own hold time.
The block's budget allows 0 ps of minimum delay outside it, so that time is
the top's to cover, by wire or a delay cell, like any hold at a register of
its own.

The block alone in its top gives these arcs for a ``clk`` of 0 ps slew and
outputs without load.
The table gives them for the closed design in run r10 (commit 3687979) and,
where they differ, for the late change in run r11.
The shift models give the same values.

===================  =========================  =======  ========  =======  ============
port                 arc                        slow     typical   fast     r11, slow
===================  =========================  =======  ========  =======  ============
``smp_ready``        clock to output, late      391.0    284.1     225.4    391.0
``irq``              clock to output, late      401.1    290.2     229.0    401.1
``axi_rdata[0]``     clock to output, late      384.7    274.1     213.1    387.8
``axi_rdata[0]``     clock to output, early     362.5    259.3     202.4    365.7
``axi_bvalid``       clock to output, late      402.7    289.5     228.0    402.7
``smp_valid``        setup                      127.4    57.0      19.1     127.4
``smp_valid``        hold                       114.8    107.1     100.4    114.8
``axi_wvalid``       setup                      19.7     -7.7      -19.0    19.7
``axi_wvalid``       hold                       85.3     85.6      83.8     85.3
``clk``              minimum period             1168.3   804.1     680.4    1224.2
===================  =========================  =======  ========  =======  ============

All values are in ps.
The late change's minimum period rises by 55.9 ps at the slow corner, by
the saturating increment, and stays below the 1,250 ps period.
Arcs through the memories rest on their typical-only views with a 10% derate,
so those arcs, and the minimum period where it ends at a memory pin, are
estimates.

1 GHz grade
-----------

``make grade-views`` writes the views of the 1 GHz grade into
``build/1ghz/views`` from its routed layout, with the grade's constraints in
``constraints/1ghz``, and its checks take a core period of 1,000 ps, so the
top's AXI check expects 2,000 ps of setup.
The grade replaces the 800 MHz block in the same place, so its abstract,
models and netlist keep the cell and module name ``altair_map``.
Its files and libraries are named after the grade, for example
``altair_map_1ghz_func_slow.lib`` with the library
``altair_map_1ghz_func_slow``, so that both sets can be read in one session.
The top's AXI constraints are the same file for both.

The grade's abstract must also equal the 800 MHz design's
(``build/views/altair_map.lef``) in macro name, class and outline, and in the
direction, use, layer and shapes of every pin.
``scripts/compare_abstract.py`` writes
``build/1ghz/pnr/views/check_abstract.rpt``, and it must fail on a copy of
the grade's abstract with ``irq`` moved 0.864 um along the north edge.

What is not checked
-------------------

* No check compares the models with flat timing of the block.
  The arcs are only as good as ``write_timing_model`` and the extraction.
* The abstract is not compared with the GDS, and the GDS is not read here.
  The sign-off DRC and LVS decks judge ``final.gds``, of which it is a copy.
* The hand-off constraints and their reference registers follow the
  flow's extraction, which is not the sign-off command's.
  The means differ by 1.3 to 1.6 ps between the two.
* The hand-off constraints and the top's AXI constraints are read by OpenSTA
  here and by no other timer.
* The stand-in bridge is one register a bit with no wire, and the top's
  check applies no derate.
* The timing of the AXI ports against the fabric clock at the top, and the
  top's supply connection to the M9 straps, are for integration to check.
* ``report_lib_cell`` in OpenROAD and OpenSTA 3.1.0 crashes on the models'
  clock-tree arcs, which name no related pin.
  Reading the models and timing with them work in both.
