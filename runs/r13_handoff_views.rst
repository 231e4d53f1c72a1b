r13 sign-off of both designs with the hand-off views of release 1.0.1
=====================================================================

``make signoff`` ran from a fresh clone of commit aa96540, which changes
only the views, their scripts and their checks against the layouts of
r10 and r11.
It rebuilt the closed design from synthesis to GDS and the late change on
it, and signed off both, each with its views, clock report and own checks.
The record check compared every figure with ``runs/signoff.csv`` and passed.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS altair_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS altair_map_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal those of r10, r11 and r12 (setup +90.2 and +40.9 ps, hold
+13.9 and +14.1 ps, 81.6 mW, wire length 240,630 and 245,784 um).

Each design now hands off a constraint file and a timing model for each of
``func`` and ``shift`` at each corner, and the top's AXI constraints.
The views checks passed 81 items on each design.
The hand-off constraints name these reference registers, whose clock
arrival lies nearest the mean on the flow's extraction:

=========  ========  ==================================================  ==================================================  =====================
mode       corner    closed design                                       late change                                         mean, closed / late
=========  ========  ==================================================  ==================================================  =====================
func       slow      ``u_detector.u_backward_acs.metric[112]``           ``u_axi_regs.cfg_targets[131]``                     222.8 / 222.9 ps
func       typical   ``u_detector.u_llr.total[686]``                     ``u_detector.u_llr.branch_delayed[190]``            171.3 / 171.3 ps
func       fast      ``u_detector.u_backward_branch.square[103]``        ``u_detector.u_llr.partial[354]``                   144.5 / 144.5 ps
shift      slow      ``u_detector.u_backward_branch.valid_pipe[2]``      ``u_axi_regs.cfg_targets[11]``                      222.9 / 223.0 ps
shift      typical   ``u_detector.u_llr.total[498]``                     ``u_axi_regs.cfg_targets[16]``                      171.3 / 171.3 ps
shift      fast      ``u_axi_regs.cfg_targets[210]``                     ``u_detector.u_backward_branch.square[416]``        144.5 / 144.5 ps
=========  ========  ==================================================  ==================================================  =====================

Read alone on the routed block at its corner, each file gave no warning and
the same setup and hold slack on all 144 timed ports as the sign-off
constraints with the helper.
All 230 AXI paths of each design start or end on ``axi_clk``.

The top of the functional model, the top's AXI constraints and a stand-in
bridge gave both directions 2,500 ps of setup and 0 ps of hold at every
corner, for 42 bridged outputs and 69 inputs, and failed as it must with the
multicycles left out (1,250 ps) and counted on the other clock (3,750 ps).
The forwarded clock's latency at the pin was the model's arc, 254.6, 195.8
and 164.2 ps.

=========  ===================  ==================  ==================  ==================
corner     input setup slack    input hold slack    output setup slack  output hold slack
=========  ===================  ==================  ==================  ==================
slow       1,857.1 ps           268.7 ps            2,261.0 ps          17.4 ps
typical    2,075.0 ps           183.1 ps            2,322.9 ps          5.2 ps
fast       2,196.7 ps           133.7 ps            2,355.6 ps          -4.4 ps
=========  ===================  ==================  ==================  ==================

The late change gave the same to 0.1 ps, with -4.3 ps of output hold at the
fast corner.
That miss, on ``axi_rdata[18]``, is the stand-in register's own hold time
against a block that leaves 0 ps of minimum delay to the top, and is listed
as open.

The run took 24.6 minutes on 8 threads.
The sign-off DRC deck again ran on 41 of the die's 204 windows.
