r11 the late change on the closed layout
========================================

The late change (saturating counters, overflow flags in ``STATUS`` bits 9:8)
was taken as an ECO on the routed database of run r10 (``closed-1.0``,
commit 3687979), in r10's clone after it moved to commit a0fe159, which adds
the ECO's patch series, scripts and sign-off configuration and changes none
of the closed design's files.
``make eco eco-bench eco-equiv eco-views eco-clock-report eco-checks``
built and checked it, and the sign-off command, with ``--record``, passed.

::

    patch: 64 new cells in free room, 177 on spare cells, 0 new cells removed unused, 2 old cells left with outputs unconnected, 0 ties, 606 nets rerouted, 41616 cells before and 41680 after, new cells at most 15.62 um from their targets, 0 cells to SLVT
    EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0 ...
    PASS  frozen       7 of 7 items passed, 84 s
    PASS  slack        36 of 36 items passed, 84 s
    SIGNOFF PASS altair_map_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The synthesis of the patched RTL changed 130 registers (the histogram's
``s3_word``, whose next value now saturates) and added the two flags.
The patch program took 239 new gates and the two flags from the changed
registers' fan-in cones.
Of these, 175 gates and both flags were set on spare cells of the same
master (the flags on two spare scan flops, renamed), and 64 gates went into
free room next to their targets.
Most of the free-room cells belong to track 0, whose spares stand at the
ends of its channel, 24 to 37 um from the middle of the channel.
The old read-data gates of ``STATUS`` bits 9:8 stay in place with their
outputs unconnected, so no start cell is moved or removed.

==============================  ====================  ====================
figure                          r10, closed           r11, late change
==============================  ====================  ====================
setup slack, func SS            +90.2 ps              +40.9 ps
hold slack, func / shift FF     +14.8 / +13.9 ps      +14.1 / +14.8 ps
cells after synthesis           33,511                34,139
placed cells                    38,176                38,240
registers                       6,953                 6,955
core_clk insertion, skew (SS)   267.6 ps, 31.9 ps     268.7 ps, 33.0 ps
axi_clk insertion, skew (SS)    250.3 ps, 8.6 ps      250.6 ps, 8.9 ps
axi_clk_out pin minus mean      +1.5 / +2.7 / +2.5    +1.4 / +2.7 / +2.4
(SS / TT / FF)
static drop VDD / VSS           1.27% / 1.40%         1.27% / 1.40%
power, workload TT              81.6 mW               81.6 mW
utilization                     50.0%                 50.1%
wire length                     240,635 um            245,784 um
frozen: cells added, moved      (start)               66 added, 0 moved
nets rerouted                   (start)               634
DRC, LVS, router markers        0, 0, 0               0, 0, 0
coverage, lines / branches      99.6% / 99.5%         99.6% / 99.5%
mutants, control                29/30, 20/20          29/30, 20/20
==============================  ====================  ====================

The change cost 49.3 ps of setup.
The worst path now runs through the saturating increment, from
``u_histogram.s2_forward_far[1]`` to ``u_histogram.s3_word[127]``, where an
OR2 on every counter bit holds the count at full scale.
The sign-off command counts 66 added cells, since a spare that takes a new
gate's place keeps the spare's place and is not counted as added.
The one mutant survivor is the equivalent one in the sequencer's FLUSH
comparison, as in the closed design.
The ECO's own checks (scan shift through all eight chains, the four-state
reset on the ECO netlist, cell counts, clock report at three corners) and
the hand-off view checks passed.
