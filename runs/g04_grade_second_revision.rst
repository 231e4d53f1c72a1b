g04 to g09 the 1 GHz grade's second revision
=============================================

The second revision builds the grade from the RTL with both patch series and
places its own spare cells (commit e08051d).
Each run below is ``make grade`` to the routed layout, judged with
``signoff run signoff/altair_map_1ghz.toml --only slack,size,power`` and the
project's cell count, unless stated.
Runs g05 to g07 that changed a setting did so in a scratch checkout, and the
change that was kept was then committed.

g04, the first layout
---------------------

The spares were placed and the layout routed with +82.1 ps of setup at
sign-off, on the LLR tree (``u_llr.quarter_max[74]``) beside its new spares.
``make grade-checks`` then failed in the floorplan check::

    FAIL: chain 1 from scan_in[1] ends at a fork or a break of 2 ways after 16 flops, 16 flops
    FAIL: 855 of 6967 flops on no chain

The chain trace of the spare script took the flop ahead of a stitch
lock-up latch (``u_axi_regs.write_strobe[3]``) as followed by the flop after
the latch, and a read multiplexer spare was hung on its output beside the
latch.
The trace now passes no flop across a latch (commit f26f29d).
The 800 MHz design never took such a flop, and its placed layout stayed
identical to run r17's after this and every later change of the script.

g05, the cost of the spares
---------------------------

With the chain fixed the worst setup slack rose to +94.3 ps, so the change of
two scan nets moved it by 12 ps, which is the run-to-run spread of this
placement.
The same commit with no spare cells gave +95.5 ps, and without the groups
at the ACS arrays and the LLR tree (with the chain fault of g04) +86.7 ps.

=======================================  ==============  ===============  ==============
figure                                   no spares       no array groups  all spares
=======================================  ==============  ===============  ==============
setup slack, func, SS                    +95.5 ps        +86.7 ps         +94.3 ps
hold slack, FF                           +12.4 ps        +13.1 ps         +15.3 ps
cells placed and routed                  42,657          42,600           42,655
hold buffers                             6,398           6,078            5,967
global route overflow, first / final     6,880 / 12      6,758 / 6        6,871 / 14
workload power at TT                     98.41 mW        98.40 mW         98.43 mW
=======================================  ==============  ===============  ==============

The spares cost no measurable setup, hold or routing, and the detailed
router left no fault in any of the three.
The routed track use around each group is in the grade's description.

g06 to g08, hold repair
-----------------------

Run g06 swapped every scan flop to RVT at the floorplan, as run g03 did on
the first revision.
Runs g07 and g08 swap a flop after placement repair only where the setup
slack at its D and QN pins exceeds 150 ps and 300 ps (commit 50e6d09).

=================================  ==========  ==========  ==========  ==========
figure                             g05         g06         g07         g08
=================================  ==========  ==========  ==========  ==========
flops in RVT                       0           6,109       6,210       4,408
hold buffers                       5,967       2,723       2,702       3,713
setup slack, func, SS              +94.3 ps    +63.9 ps    +50.5 ps    +102.4 ps
hold slack, FF                     +15.3 ps    +15.2 ps    +15.5 ps    +17.2 ps
cells placed and routed            42,655      39,551      39,388      40,408
workload power at TT               98.43 mW    97.94 mW    97.76 mW    98.04 mW
=================================  ==========  ==========  ==========  ==========

In g07 the worst path was the LLR output stage, ``u_llr.group_max[3]`` to
``u_llr.llr1[9]`` at +50.5 ps, both flops RVT.
Placement read those flops above 150 ps, about 50 ps better than the routed
layout, and RVT took the rest.
At 300 ps the worst paths keep LVT flops (``u_histogram.s3_word[95]``
+102.4 ps, the forward ACS loop +104.7 ps), so g08 was kept.

Run g08 then ran ``make signoff-grade GRADE_SIGNOFF_RECORD=--record``:
bench at 1.0 ns, equivalence of the placed and routed netlists, views,
clock report, own checks and the whole sign-off::

    PASS  slack        36 of 36 items passed, 82 s
    PASS  clocks       13 of 13 items passed, 267 s
    PASS  mutants      2 of 2 items passed, 486 s
    figures: ... synth_cells=33696 ... cell_area_um2=5997.1 ... power_mw=98.037 period_ns=1 setup_slack_ns=0.10236 hold_slack_ns=0.017203
    SIGNOFF PASS altair_map_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the grade's new record row.
The own clock report gave 270.0 ps of core and 248.8 ps of AXI insertion at
SS, with 37.4 and 5.3 ps of skew, and the abstract equals the 800 MHz one in
all 152 pins.

g09, the first revision
-----------------------

``make grade-place`` on a checkout of 0adcab4 (release 1.1) placed the first
revision with +101.4 ps at the core clock, as run r14 did.
It was not taken further.

Not checked
-----------

* Runs g05 to g07 were judged with part of sign-off only, and g07's and
  the no-array-groups layout's equivalence and checks were not run.
* The runs were not repeated with other thread counts; g05 gave the same
  figures at 4 and 6 threads.
