r09 forwarded clock and clock gating, first whole run
=====================================================

``make signoff`` ran in a fresh clone of commit 4938762 (the forwarded clock
``axi_clk_out``, the divider running through reset, nine new clock gates and
the spare cells), with the hand-off view check of 1f12c6c copied in.
Every check but two passed.

::

    FAIL  structure    6 of 7 items passed, 31 s
            fail latch: 14 latches not listed under [[allow]] what = "latch": spare_lockup_0, ...
    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 2.4048e+05, recorded as 2.3488e+05 (within 4.7e+03)
    SIGNOFF FAIL altair_map (not signed off): 27 passed; failed: structure, record

The spare flops join the scan chains through 14 lock-up latches of their
own, which the configuration did not list.
They are now listed beside the stitch's own latches.
The wire length grew 2.4% with the spare cells and the gated branches, over
the record's 2% band, so the next whole run renews the record.
A first pass of the views check failed as well, because it asked for a
clock-to-output arc on ``axi_clk_out``, which the models give a clock arc
from ``clk`` through the tree instead.
The check now asks for that arc.

==========================  ====================  ====================
figure                      r08 (86ee5da)         r09 (4938762)
==========================  ====================  ====================
setup slack, func SS        +98.3 ps              +106.7 ps
hold slack, func / shift    +16.4 / +16.1 ps      +15.3 / +15.3 ps
cells after synthesis       34,007                33,511
placed cells                37,629                38,167
hold buffers                1,184                 1,604
clock gates                 4                     13
gated flops                 88.2%                 92.6%
core_clk insertion, skew    245.1 ps, 27.7 ps     255.5 ps, 36.2 ps
axi_clk insertion, skew     228.3 ps, 6.8 ps      234.4 ps, 10.4 ps
axi_clk_out pin minus mean  (no port)             +3.8 / +1.5 / -0.8 ps
power, workload             81.6 mW               81.5 mW
static drop, worst rail     1.40%                 1.40%
wire length                 234,880 um            240,484 um
DRC, LVS, router markers    0, 0, 0               0, 0, 0
==========================  ====================  ====================

Clock figures are from the project's clock report at the slow corner, and
the forwarded clock's at slow, typical and fast.
The divider's gate took 24.8 ps in the clock-tree development run, against
55.5 ps in r08, since it now drives two buffers beside it instead of 71 um
of trunk.
The hold buffers rose by 420, which was not yet traced to its paths.
The one remaining mutant survivor is the equivalent one in the sequencer's
FLUSH comparison that the verification page explains.
