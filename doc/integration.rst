Altair-MAP integration notes
============================

Altair-MAP sits beside the read channel of the drive SoC.
Its sample link faces the read channel's equalizers on the west edge, its
AXI4-Lite slave faces the fabric bridge on the north edge, and its clock pin
sits at the south-east corner next to the SoC's clock divider.
This page lists what the SoC must provide and what it can rely on.

Clock and reset
---------------

=================================  ===========================================================
item                               requirement on the SoC
=================================  ===========================================================
``clk``                            800 MHz in functional mode, 100 MHz in shift mode
insertion delay inside the block   at most 350 ps to ``core_clk`` registers and 420 ps to
                                   ``axi_clk`` registers, to balance with the read channel
fabric clock                       the bridge's 400 MHz clock must come from the same divider
                                   as ``clk``, rising on alternate ``clk`` edges
``rst_n`` release                  ``rst_n`` must first be sampled high on a ``clk`` edge that is
                                   also a rising edge of the fabric's 400 MHz clock
``rst_n`` length                   at least 8 ``clk`` cycles low
=================================  ===========================================================

The block divides ``clk`` by two internally for its AXI4-Lite slave and
forwards the divided clock on ``axi_clk_out``.
The divider runs through reset, so ``axi_clk_out`` never rises less than
2.5 ns apart, and its phase is set once, at the release of ``rst_n``, which
can lengthen one period to 3.75 ns.
The interface description gives its edges in reset and in test mode.

The bridge should clock its block-side registers from ``axi_clk_out``.
The AXI port budgets count from that pin, so the transfers then meet timing
whatever the divider's phase.
The release rule above decides only the phase between ``axi_clk_out`` and
the fabric's 400 MHz clock.
With the rule met the two rise on the same ``clk`` edge, and the bridge can
pass data between them as one synchronous domain.
With a release on the wrong edge they are 1.25 ns apart.
The rule is met by construction where ``rst_n`` is released by a flop on the
fabric's 400 MHz clock, timed to ``clk``.
The SoC's timing of its reset sequence checks it, and a simulation of that
sequence must see the first ``axi_clk_out`` edge after the release (``E + 4``)
on a rising edge of the fabric clock.
A bridge that cannot ensure the rule must cross from ``axi_clk_out`` to its
own clock as between clocks of one frequency and unknown phase.

A request whose response has not been taken by the first ``axi_clk_out``
edge that sees the block's reset gets none, so a bridge that is not reset
with the block must abandon it.

Port timing
-----------

===============================  ===============  ============  ===============================
ports                            clock            budget        minimum external delay
===============================  ===============  ============  ===============================
``smp_*``                        ``core_clk``     0.5 ns        0
``axi_*``, ``irq``               ``axi_clk_out``  1.25 ns       0
===============================  ===============  ============  ===============================

The sample link budget counts from the mean clock arrival at the block's
port registers, and the AXI budget from the rising edge of ``axi_clk_out``
at its pin, as for any forwarded clock.
``smp_ready`` and every AXI output are driven by flops.

A top that reads the block's timing models also reads
``altair_map_top_axi.sdc`` from the views, after its own clocks and with
``altair_map_instance`` set to the block's instance.
It defines the forwarded clock on the instance's ``axi_clk_out`` pin, whose
latency is the model's arc from ``clk``, and gives every AXI and ``irq``
path two ``clk`` cycles of setup and none of hold.
The multicycles are counted in ``clk`` cycles, on the launching ``clk`` for
outputs (``-setup 2 -start``, ``-hold 1 -start``) and on the capturing
``clk`` for inputs (``-setup 2 -end``, ``-hold 1 -end``).
They hold because the block's AXI outputs change, and its AXI inputs are
sampled, only on ``clk`` edges that are ``axi_clk`` edges
(`Altair-MAP hand-off views`, AXI ports at a top).
The block leaves 0 ps of minimum delay to the bridge, so a bridge register
at the pins must have its hold time covered by the top's wire or a delay
cell: with none, the stand-in bridge of the views check misses hold by
4.4 ps at the fast corner.
A flat top needs none of this and reads the hand-off constraints of its
mode and corner.

Test
----

In shift mode ``test_mode`` and ``scan_en`` are 1 and ``clk`` runs at
100 MHz.
Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``.
In functional mode ``scan_out`` follows the last flop of each chain, so the
SoC must ignore it outside test.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS.
The block's own static drop limit is 3% of the supply, which is the share
given to this level of the hierarchy.

8-bit derivative
----------------

The 8-bit derivative (``altair_map_8bit``) has the ports, registers,
clocks, port timing and test access described above, in a 144.18 x
96.12 um outline.
It decodes with 8-bit state metrics, so ``Dmax`` is 15, ``Bmax`` 30 and
the LLRs 9 bits wide.
``|L|`` is at most 60, and at ``BIN_SHIFT`` 0 the bins reached run from 4
to 124, so no count ever lands in bins 0 to 3 or 125 to 127.

================  ===========================================================
setting           on the 8-bit derivative, against a 10-bit part
================  ===========================================================
``SCALE``         2 higher, since a distance saturates at 15, not 63
``BIN_SHIFT``     2 lower, down to 0, to spread the LLRs over about the same
                  bins
================  ===========================================================

The counts then follow a 10-bit part's only to within the rounding of the
coarser metrics, so margin limits set on a 10-bit part must be set again
on this one.
The derivative has 14 macros, with a forward-metric store of two macros,
and its drop analysis counts 46.0 mW for them at full activity.
