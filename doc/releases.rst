Altair-MAP release history
==========================

Altair-MAP was closed first as the 800 MHz design ``altair_map``.
Every design signed off since keeps its pins on the same edges in the same
order.
The late change and the overflow interrupt are changes of its routed layout,
and the 1 GHz grade and the low-power revision are base-layer revisions
built from the RTL.
The compact and 8-bit derivatives are the low-power revision in smaller
slots of their own, and the 8-bit derivative has 8-bit state metrics and 14
macros.
Every release from 1.0 on was rebuilt from a clean checkout by
``make signoff`` and signed off by the machine's sign-off command, where only
``SIGNOFF PASS`` counts as signed off.
Tags may not carry over to a copy of the repository, so every release is
named by its commit as well.

Releases
--------

From release 1.0 on, the tagged commit holds the record of the release's
sign-off run.
The run's commit is the clean checkout that the run signed off, as the run
index gives it.

=============  ==========  =======  =====  ================  =================================
release        tag         commit   run    run's commit      designs signed off
=============  ==========  =======  =====  ================  =================================
closed design  closed-1.0  3687979  r10    3687979           ``altair_map``
late change    none        \-       r11    a0fe159, on       ``altair_map_eco``
                                           r10's layout
1.0            v1.0        6be97b1  r12    32988fb           closed design, late change
1.0.1          v1.0.1      da1684f  r13    aa96540           closed design, late change
1.1            v1.1        0adcab4  r15    a1c4cdb           the above, ``altair_map_1ghz``
                                                             (first revision)
1.2            v1.2        71411db  r17    3ea39e7           the above,
                                                             ``altair_map_metal_eco``
1.3            v1.3        88005d9  r19    8dd4fca           closed design, late change,
                                                             interrupt, ``altair_map_1ghz``
                                                             (second revision)
1.4            v1.4        611d5f3  r20    22be39a           the above, ``altair_map_lp``
1.5            v1.5        027524e  r21    a2cf9f2           the above,
                                                             ``altair_map_compact``
1.6            v1.6        14140cf  r22    1e61b0b           the above,
                                                             ``altair_map_8bit``
1.7            v1.7        6874c85  r25    b5beb36           the same seven, laid out again
                                                             after the ready change
=============  ==========  =======  =====  ================  =================================

Runs r12 to r20 rebuilt the designs from clean checkouts and gave the same
figures for the designs that each had before.
Run r19 repeated the figures of run g08 for the grade's second revision,
and run r20 those of run l02 for the low-power revision.
The design review (`Altair-MAP design review`) lists each finding named
below with what covers it.

Closed design
-------------

The closed design is tagged ``closed-1.0`` (commit 3687979) and was signed
off by run r10.
It differs from the first signed-off design in these ways:

- ``axi_phase`` is replaced by the forwarded clock ``axi_clk_out``, and the
  AXI budgets count from its pin (DR-15).
- The divider keeps dividing through reset, and its phase is set once, at
  the first edge that samples ``rst_n`` high (DR-14).
- Every held register group of 16 flops or more is clock gated, the
  ``axi_clk`` groups below the divider (DR-18).
- The divider's gate drives two buffers beside it instead of 71 um of
  trunk, and takes about 25 ps of the AXI insertion delay instead of
  55.5 ps.
- Spare cells, sized from a trial synthesis of the late change, stand in
  both histogram channels and beside the register slave's read multiplexer.

The planned size was corrected because the synthesized design came to
33,900 cells at the widest legal state metric (run r01), and nothing was
added to reach the plan's figure.

Late change
-----------

The late change makes the histogram counters saturate, with sticky
overflow flags in ``STATUS`` bits 9:8.
It is taken on the closed design's routed database as an ECO
(`Altair-MAP late change`), by run r11 at commit a0fe159 on run r10's
layout, which added 66 cells and left the pins, the outline and the
placement of the start cells unchanged.

Release 1.0
-----------

Release 1.0 (tag ``v1.0``, commit 6be97b1) signed off the closed design and
the late change together in run r12.
Its record check compared every figure with the rows that runs r10 and r11
had written, and passed.

Release 1.0.1
-------------

Release 1.0.1 (tag ``v1.0.1``, commit da1684f, run r13) changed only the
hand-off views (`Altair-MAP hand-off views`):

- one self-contained constraint file for each mode and corner, which names
  the corner's reference register (DR-21)
- timing models of shift mode
- the top's constraints for the AXI ports, with multicycles counted in
  ``clk`` cycles by direction and checked on a stand-in bridge (DR-20)

Release 1.1
-----------

Release 1.1 (tag ``v1.1``, commit 0adcab4, which records run r15) adds the
1 GHz grade ``altair_map_1ghz`` (`Altair-MAP 1 GHz grade`).
It is the late change closed at a 1.0 ns core clock on the same outline,
pins and macros, as a drop-in part.
The grade was budgeted from its own first placement (DR-19), and its
layout's constraints time the test inputs at the shift clock (DR-22).
The 800 MHz designs rebuild unchanged.

The grade met 1.0 ns with LVT as the logic's default threshold alone, since
run g01 (commit 6be97b1 with the grade setup of 7d29cc6) placed every
endpoint group above +100 ps.
No RTL change and none of the later levers were needed.
The figures of this first revision are from run r14 at commit 7d29cc6
(`Altair-MAP 1 GHz grade`, Results).

Release 1.2
-----------

Release 1.2 (tag ``v1.2``, commit 71411db, which records run r17) adds the
overflow interrupt (``INT_ENABLE`` and ``INT_STATUS`` bit 2) to the 800 MHz
part as a metal-only change of the late change's routed layout,
``altair_map_metal_eco`` (`Altair-MAP overflow interrupt`).
Run r17 at commit 3ea39e7 rewired 15 spare gates and 2 spare flops, and
changed wires on M1 to M5 and V1 to V4 alone.
``INT_STATUS`` bit 2 is also set by an overflow event that wins over a clear
of its set's flag in the same cycle (DR-23).
The new bits take the write decode of bits 1:0 (DR-24).

Run r16 (commit 5f38aab) failed the interrupt on setup alone, at -24.3 ps.
Run r18 (commit 83c8caf, on run r17's build) signed the interrupt off again
with its record row compared.

Release 1.3
-----------

Release 1.3 (tag ``v1.3``, commit 88005d9, which records run r19) is the
1 GHz grade's second revision, a base-layer revision.
Its RTL takes both patch series, so it has the interrupt.
Its layout has 464 spare gates and 10 spare flops for later metal-only
fixes (run g08, commit 50e6d09).
The spare gates stand beside the histogram channels, the read multiplexer,
the ACS arrays and the LLR tree, and two of the spare flops are on
``axi_clk`` beside the register slave (DR-24).

The spares cost no measurable setup, +94.3 ps with them at commit f26f29d
and +95.5 ps without them at commit e08051d (run g05).
Flops with more than 300 ps of setup slack after placement take RVT, which
cuts the hold buffers from 5,967 to 3,713 with no loss of setup (run g08,
commit 50e6d09).
RVT on every scan flop cost 30 ps (run g06, commit f26f29d with RVT scan
flops).

A trial change, one more ``INT_ENABLE`` bit, was taken on the routed layout
by the interrupt's method and kept out of the release.
It found every spare within 42 um and routed on M2 to M5 alone (run t01,
commit 34df07f on run g08's layout).

The first revision builds from commit 0adcab4 of release 1.1::

    git worktree add ../altair_map_1ghz_rev1 0adcab4
    make -C ../altair_map_1ghz_rev1 signoff-grade

Release 1.4
-----------

Release 1.4 (tag ``v1.4``, commit 611d5f3, which records run r20) adds the
800 MHz part's low-power revision ``altair_map_lp``
(`Altair-MAP low-power revision`).
It is a base-layer revision with the production part's function, outline,
pins and macros, and a clock gate on each of the 26 macro clock pins that
opens only in its port's access cycles.
Run r20 signed off all five designs from a clean checkout of commit
22be39a.
The revision's workload power at TT is 27.0 mW against the production
part's 63.4 mW, and the goal is at most 40.0 mW (run r20).

The production part's power was broken down before the revision's series
was written (DR-25).
The macro clock pins drew 49.72 mW of the workload's 63.43 mW (run p01, on
the sign-off folder of run r19 at commit 8dd4fca).
With the gates, the histogram macros draw 4.50 mW instead of 35.49 mW and
the sample banks 3.84 mW instead of 9.13 mW (run r20).
The forward-metric stores keep 7.08 mW, because their ports are enabled in
nearly every cycle in which their clock runs.

Both gates of a two-port macro are of one size on one net, and the clock
report gives their read-to-write skew (DR-26).
The tree feeds them from one net and sizes them so that the macro's clock
pins land within 20 ps of the registers that launch into them and capture
from them at every corner (run l02, commit 0f049c1).
With the synthesis cell on the register leaves' net they came 80 to 105 ps
late (run l01, commit 2d53ea2).
The drop's macro allowance stands in the locked limits (DR-27).

Release 1.5
-----------

Release 1.5 (tag ``v1.5``, commit 027524e, which records run r21) adds the
compact derivative
``altair_map_compact`` (`Altair-MAP compact derivative`), the low-power
revision's netlist laid out anew in a 3:2 slot of at most 15,300 um2 for a
smaller drive SoC, with the same pins on the same edges in the same order.
Its outline is 151.47 x 100.98 um (15,295.4 um2), against 18,923.7 um2 for
the released parts, which keep theirs.
Run r21 signed off all six designs from a clean checkout of commit a2cf9f2.

The outline is set directly as the largest 3:2 outline on the grids inside
the slot, and its floorplan check holds its own figures (DR-28).
Three metric stores no longer stack in one column, so one stands above the
banks and two form a second column; the arrangement was chosen on seven
placed trials to global route (runs c01 to c07) by placed slack of the ACS
arrays and the histogram loop, store-net wire and the global router's use
beside the low-power revision's own layout (DR-31, DR-32).
Each histogram channel's cells are held to the production part's placed
density during global placement (DR-29), and a 4.32 um routing gap through
each histogram block took global route to no overflow (run c07).
The derivative's setup slack at SS is +125.7 ps, its workload power
27.20 mW and its drop 1.30% (run c08).

The low-power revision's sign-off configuration now names macro models
that check each gated clock pin, so sign-off's own mutant runs catch the
two clock-edge mutants that survived them in release 1.4 (29 of 30).
The README was cut to its essentials, and this page took the history.

Release 1.6
-----------

Release 1.6 (tag ``v1.6``, commit 14140cf, which records run r22) adds the
8-bit derivative ``altair_map_8bit`` (`Altair-MAP 8-bit derivative`), the
low-power revision at state-metric width 8 with a two-macro forward-metric
store, for a cost-reduced drive SoC's 3:2 slot of at most 14,000 um2.
Its outline is 144.18 x 96.12 um (13,858.6 um2), it has 14 macros, and its
pins stand on the production part's edges in its order.
Run r22 signed off all seven designs from a clean checkout of commit
1e61b0b.

A fourth RTL series makes the store's column count follow the width and
sets the top's default width to 8; the derivative's make file passes that
width to synthesis, every proof and the reset check, and a macro count
fails a netlist synthesized at 10 (DR-33).
The bench runs at width 8 through a patch of its own, whose preload run
now counts into bins that width 8 reaches, with a check that every
directed counter takes a count (DR-34).
Every bench run's trace equals the low-power revision's RTL at width 8,
elaborated by a parameter override, cycle by cycle (DR-35).
The derivative's specification states its two-macro store, and its
floorplan check counts the macros by kind (DR-36).
Two placed trials chose both stores in the second column (runs e01 and
e02); the routed derivative has +183.3 ps of setup at SS, a workload of
26.10 mW and 1.46% of drop (run e03).

The views, clock reports and final own checks of every design now follow
a digest of their layout's content, so a reused build rewrites them after a
layout change (run u01).
The README's table keeps the closed design, its late change and the two
derivatives, and the results page gives every part's column.
CI builds the shared sources first and then runs three lanes side by side.

Release 1.7
-----------

Release 1.7 mends the entry into reset in every part.
``smp_ready`` now falls at core edge ``A + 2`` and the AXI readies at the
``axi_clk`` edge before the first one in reset, so that no sample or AXI
request is taken at an edge at which the logic sees reset, and a request
that the fabric bridge holds across the reset is taken after it and
answered.
The low-power macro models judge their gated clock pins only while
``scan_en`` is 0, so a scan shift run with them no longer stops.
The change is in the RTL of the closed design, from which every part is
built, so all seven designs were laid out again (run r23) and signed off
from a clean checkout of commit b5beb36 (run r25), after a first
clean-checkout run had failed four of them (run r24).

The specification and the interface description give the cycle in which
each ready falls, and they now state when an automatic swap request is
raised and which clear commands it lets through, when a register write,
command or read acts, and what becomes of a request left unanswered at
reset.
The testbench's reset run holds a write and a read across a reset in each
cycle of their handshake at both ``axi_clk`` phases, judges every reset of
every run against the ready and transfer rules, and shifts and captures
before its first checked run; two failing cases show it failing without
each mend.

The late change's cone patch now takes an old net for a new one only if it
reads nothing that the new net does not, which its equal values on the
patterns had let through on the new layout, and it gives SLVT to the paths
into the overflow flags within 150 ps, which the interrupt's ``irq``
extends.
The interrupt's next states name the new layout's nets, and ``INT_ENABLE``
bit 2 takes spares of the read multiplexer.
The 1 GHz grade's spare trial (run t01) names lines and nets of release 1.6
and runs at commit 14140cf.
The interrupt's metal-only change now ends a branch on the old net's
segment wherever it has one, and the low-power models read the top's
``scan_en`` only where a bench defines ``AMAP_TOP_SCAN_EN`` (run r24).
The setup at SS is +89.0 ps for the closed design and the late change,
+58.7 ps for the interrupt, +82.6 ps for the grade at 1.0 ns, +117.5,
+102.9 and +223.8 ps for the low-power revision and its derivatives
(run r25).

