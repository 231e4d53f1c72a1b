Altair-MAP hand-off views
=========================

Altair-MAP is delivered to the SoC as a hardened block, in two versions: the
closed design and the late change taken on it as an ECO.
``make views`` writes the closed design's views into ``build/views`` from its
final layout, after the clock tree, routing and extraction, and then reads
them back as a top would.
``make eco-views`` does the same for the late change's layout into
``build/eco/views``.
``make signoff`` builds both.
Every view names the block ``altair_map``, and the two sets have the same
ports, outline and pins.
None of these files is committed.

Views
-----

============================  ================================  ==============================================
file                          view                              made from
============================  ================================  ==============================================
``altair_map.lef``            block abstract                    the final database
``altair_map_slow.lib``       timing model, slow corner         the final database, its parasitics and the
``altair_map_typical.lib``    timing model, typical corner      functional constraints, one corner a session
``altair_map_fast.lib``       timing model, fast corner
``altair_map.v``              netlist, without taps and fill    a copy of the final netlist
``altair_map.spef``           parasitics, for every corner      a copy of the final extraction
``altair_map.sdc``            functional constraints            the functional set with its files inlined
``altair_map.gds``            layout                            a copy of the final GDS
============================  ================================  ==============================================

The GDS holds no layout for the 15 memories, since the kit's memory views
have none.
It must be merged with the memories' own layouts, or checked with them as
black boxes.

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
library       ASAP7 cells          memories                       parasitics
============  ===================  =============================  ======================
slow          SS, 0.63 V, 100 C    typical view, 10% derate       ``altair_map.spef``
typical       TT, 0.70 V, 25 C     typical view, 10% derate       ``altair_map.spef``
fast          FF, 0.77 V, 0 C      typical view, 10% derate       ``altair_map.spef``
============  ===================  =============================  ======================

The library names are ``altair_map_slow``, ``altair_map_typical`` and
``altair_map_fast``, and each holds one cell, ``altair_map``.
The kit has one set of RC rules, so one extraction serves all three corners.

The session reads the routed database, the extracted parasitics and the
functional constraints with the clocks propagated and ``test_mode`` and
``scan_en`` held at 0.
The ``set_driving_cell`` lines are left out of those constraints, because
the model would count the driver of ``clk`` into every arc.
The uncertainties, derates, loads and port budgets stay in.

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
* ``test_mode`` and ``scan_en`` have no arcs, because functional mode holds
  them at 0, and neither do ``smp_data[15:14]``, which are reserved and reach
  no logic.

The registers of the AXI4-Lite slave run on ``axi_clk``, which rises on
every second edge of ``clk``, and the block's own constraints time the AXI
and ``irq`` ports from ``axi_clk_out`` at its pin.
A Liberty model can relate setup, hold and clock-to-output arcs only to an
input clock pin, so the models cannot give these arcs against
``axi_clk_out``, and they count from every rising edge of ``clk``.
A top that times these ports with the models alone gives them one ``clk``
period where the block has two, which is pessimistic by 1.25 ns on setup
and exact on hold.
The bridge's own timing against ``axi_clk_out`` at the top needs a
generated clock on the instance's ``axi_clk_out`` pin, divided by two from
``clk`` with the model's clock arc as its latency.
Integration can give the AXI paths their second cycle back with an
exception of its own, because the AXI outputs change, and the inputs are
sampled, only on ``axi_clk`` edges (checked at every core edge by the
testbench).

A top that times the block flat, with ``altair_map.v`` and
``altair_map.spef``, needs none of this.

Constraints
-----------

``altair_map.sdc`` is the functional set, with the clock, derate, boundary
and port files inlined in the order in which it sources them.
It is made the same way as the synthesis hand-off constraints.
It still sources the sign-off SDC helper for ``at_mean_arrival``, which sets
the sample link's budgets against the mean clock arrival at the block's
registers, and it defines ``axi_clk_out`` on its port, from which the AXI
budgets count.
A session must set ``::clock_tree_built`` to 1 before it reads the file on
the routed block, or the budgets count from ``clk`` itself.
The shift mode has no hand-off constraints and no model.

Checks
------

``make views`` ends with a session that reads the views back and writes
``build/pnr/reports/views.rpt``, and ``make eco-views`` writes
``build/eco/pnr/reports/views.rpt`` for the late change.
It fails on the first view that it can't read and on any of these checks.

* The abstract is a block of the frozen outline, every signal pin is one
  shape on its edge's layer as in the table above, ``VDD`` and ``VSS`` lie
  on M9 only, and obstructions cover the outline on M1 to M9.
* The netlist holds one module, with the abstract's ports and directions.
* Each model has the abstract's ports with their directions, the supply
  pins ``VDD`` and ``VSS``, a clock-to-output arc from ``clk`` on every
  output but ``axi_clk_out``, a clock arc from ``clk`` to ``axi_clk_out``,
  and setup and hold arcs from ``clk`` on every input but those listed
  above.
* With the block alone in a top, its ports wired out and ``clk``
  propagated, every port is timed at every corner.
  On every output the clock to output falls from slow through typical to
  fast, and the fast value is at most 90% of the slow one.
  The top's own sign-off fails a fast view that is not.

The check session links the block to the slow model's cell and times the
other corners through it, so an arc that only the typical or fast model
lacks shows in the arc check alone.

The report ends with a few arcs at each corner, for a ``clk`` of 0 ps slew
and outputs without load.
The table gives them for the closed design in run r10 (commit 3687979) and,
where they differ, for the late change in run r11.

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

What is not checked
-------------------

* No check compares the models with flat timing of the block.
  The arcs are only as good as ``write_timing_model`` and the extraction.
* The abstract is not compared with the GDS, and the GDS is not read here.
  The sign-off DRC and LVS decks judge ``final.gds``, of which it is a copy.
* The hand-off constraints are not read on their own here.
  The model sessions read them without the driving cells, and fail on any
  warning.
* The timing of the AXI ports against the fabric clock at the top, and the
  top's supply connection to the M9 straps, are for integration to check.
* ``report_lib_cell`` in OpenROAD and OpenSTA 3.1.0 crashes on the models'
  clock-tree arcs, which name no related pin.
  Reading the models and timing with them work in both.
