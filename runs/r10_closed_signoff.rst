r10 sign-off of the closed design
=================================

``make signoff`` ran from a fresh clone of commit 3687979, with the spare
mix taken from the late change's trial cone, the sign-off configuration of
904b12a's latch entry and the placement stage's endpoint check.
It ended with ``SIGNOFF PASS`` and the project's own checks passed.
The commit is tagged ``closed-1.0``, and the late change starts from its
routed database.
The run wrote its figures to the record (``SIGNOFF_RECORD=--record``), so
the record check had nothing to compare.

::

    PASS  slack        36 of 36 items passed, 81 s
    PASS  clocks       13 of 13 items passed, 210 s
    PASS  ir           2 of 2 items passed, 444 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS altair_map: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ====================  ====================  ====================
figure                          r08 (86ee5da)         r09 (4938762)         r10 (3687979)
==============================  ====================  ====================  ====================
setup slack, func SS            +98.3 ps              +106.7 ps             +90.2 ps
hold slack, func / shift FF     +16.4 / +16.1 ps      +15.3 / +15.3 ps      +14.8 / +13.9 ps
shift setup, SS                 +4,667 ps             +4,739 ps             +4,725 ps
cells after synthesis           34,007                33,511                33,511
placed cells                    37,629                38,167                38,176
hold buffers                    1,184                 1,604                 1,588
clock gates, gated flops        4, 88.2%              13, 92.6%             13, 92.6%
core_clk insertion, skew (SS)   245.1 ps, 27.7 ps     255.5 ps, 36.2 ps     267.6 ps, 31.9 ps
axi_clk insertion, skew (SS)    228.3 ps, 6.8 ps      234.4 ps, 10.4 ps     250.3 ps, 8.6 ps
axi_clk_out pin minus mean      (no port)             +3.8 / +1.5 / -0.8    +1.5 / +2.7 / +2.5
(SS / TT / FF)
static drop VDD / VSS           1.27% / 1.40%         1.40% (worst)         1.27% / 1.40%
power, workload TT              81.6 mW               81.5 mW               81.6 mW
utilization                     49.6%                 50.0%                 50.0%
SLVT share                      1.2%                  1.2%                  1.1%
wire length                     234,880 um            240,484 um            240,635 um
DRC, LVS, router markers        0, 0, 0               0, 0, 0               0, 0, 0
mutants, control                28/30, 20/20          29/30, 20/20          29/30, 20/20
==============================  ====================  ====================  ====================

Clock figures are from the project's clock report.
The worst setup path is the forward ACS loop
(``u_detector.u_forward_acs.metric[10]`` to ``metric[101]``), as in r08.
The worst hold path at the fast corner runs from ``scan_in[1]`` to the scan
input of ``u_axi_regs.write_addr[0]``, now behind the write request's gate.

Against r08, the closure cost 8.1 ps of setup, 1.6 and 2.2 ps of hold, 22.5
and 22.0 ps of insertion delay on the two clocks, 4.2 ps of core skew, 404
hold buffers and 547 placed cells, and saved 496 cells in synthesis, where
the gated groups lost their multiplexers.
The spare cells add 351 gates (154 in each histogram channel and 43 at the
read multiplexer), 8 flops, 14 lock-up latches and their tie cells.
The drop and the power did not move.
The divider's gate took 24.8 ps of the AXI insertion delay in the
clock-tree development run, against 55.5 ps in r08, and the clock-tree page
gives the new split of the budget.

The sign-off DRC deck ran on 41 of the die's 204 windows, as the command
draws them.
The run took 12.8 minutes on 8 threads.
