m01 to m05 the overflow interrupt as a metal-only change
========================================================

These development runs took the overflow interrupt onto the late change's
routed layout, m01 to m04 from one build of commit a393b76 with the patch
series and the stage uncommitted, and m05 from commit 3ea39e7, at 8
threads.
Each started from the same start layout (the late change's, setup +25.8 ps
and hold +17.2 ps at the flow's extraction, +40.9 / +14.1 ps at sign-off).
Timing is given at the flow's extraction and, where it was run, by
``signoff run --only slack``.
The flow times its merged constraint set with ``scan_en`` and ``test_mode``
free, which costs the spare flops' data pins and the ``axi_clk`` paths 80
to 110 ps against sign-off's functional mode.

.. list-table::
   :header-rows: 1

   * - run
     - logic
     - gates on spares
     - ``irq`` setup, flow / sign-off
     - ``INT_STATUS`` bit 2 setup, flow
     - outcome
   * - m01
     - every cone copied from a synthesis mapped onto the spares' masters;
       nets with wires on the held layers barred as sources
     - 30 to 36, across the die
     - -546.7 ps / not run
     - -422.9 ps
     - given up
   * - m02
     - held nets joined by branches; a changed register kept its old cone
       and took one gate with nets found by simulation
     - 17 to 20
     - -118.7 ps / -43.7 ps
     - -115.4 ps
     - given up
   * - m03
     - next states given by hand from the flags' next states
     - 15
     - -54.0 ps / +38.7 ps
     - -35.4 ps (+72.3 ps at sign-off)
     - kept; parasitics failed
   * - m04
     - as m03; branch joints made path ends
     - 15
     - -54.0 ps / -24.3 ps (run r16)
     - -35.4 ps (-4.7 ps at sign-off)
     - given up after r16
   * - m05
     - as m04; a branch ends on its old net's load pin where that is nearer
     - 15
     - -12.7 ps / +12.6 ps
     - +5.4 ps (+34.5 ps at sign-off)
     - kept

In m01 the cones came from the patched RTL mapped with the unused spares'
masters as its only gates.
The first mapping needed four ``AO221x1`` where one stood unused, so the
master was barred and the mapping repeated, twice, until the spares sufficed.
The touched nets were then rerouted below M6, but five of them had wires on
M6 and M7, and the router, asked to route them again on M2 to M5, dropped
those wires.
Barring such nets as sources made the copy reach back into the histogram's
event logic, and its gates were taken from spares at both ends of track 0's
channel and in track 1's, 70 um apart:

::

    212.62 2348.26 ^ spare_read_mux_0_9/Y (AND4x1_ASAP7_75t_R)
    100.13 2448.39 ^ spare_track0_south_3_8/Y (AND3x1_ASAP7_75t_R)
    ...
     32.91 3157.08 ^ spare_track0_north_3_10/Y (OR2x2_ASAP7_75t_R)
                   -546.71   slack (VIOLATED)

In m02 a touched net with held wires kept them all and took a branch to
its new loads, and the held layers stayed unchanged (sign-off's frozen
check, 15 of 15).
The cones were shortened where the new next state only adds ones to the
old one: the old cone stays and takes an ``OR2`` with a term built from nets
found equal in simulation.
``irq`` still passed four gates after the flags' next states, and one term
loaded ``s2_set``'s output with a 56 um branch, which cost the saturating
increment 110 ps until the gate moved beside its inputs.
A term of ``axi_rdata[2]`` built this way passed 8,192 random patterns and
failed sign-off's equivalence, because a read of the interrupt registers'
words was too rare in them to show that it lacked the register read gate.

In m03 the next states of the four registers are given by hand
(``flow/eco/metal/interrupt_cones.txt``): the flags' next states, which
already reach the register slave, feed one ``AO221`` at ``irq`` and an
``OR3`` at ``INT_STATUS`` bit 2.
The check of the given next states holds the read and write addresses at the
interrupt registers' words, and at histogram and error addresses, in a
quarter of its patterns. A first ``axi_rdata[2]`` cone gated the new read
terms with the engine's read condition alone, without the register map's
region, and sign-off's equivalence found it different; with the histogram
and error addresses among the held values the check fails it too, in 41
patterns, and the cone now takes the gate of bits 1:0, which holds both.
The tool's proof and sign-off's equivalence passed.
Sign-off passed every check but two: the record, which the release run
writes, and parasitics, where three of the five branched nets read as
partial (``_09392_``, ``eco_n209_Y``, ``eco_n236_Y``), although routing and
LVS passed.
A branch met its old segment in the middle, and extraction joins paths only
at their ends.

In m04 the splice drops the branch's wires that lie on its pin and cuts the
old segment in two at the joint.
The router's own wiring check went from 10 faults to none, and sign-off's
parasitics, routing and LVS passed.
With the whole of the flags' next-state nets now extracted, the release run
r16 found ``irq`` at -24.3 ps and ``INT_STATUS`` bit 2 at -4.7 ps: m03's
+38.7 ps had been read on partial parasitics.
Both flags' nets come down from M6 and M7 beside their flops in stubs
shorter than 1 um, so their nearest long segments lay at the histogram's
end, and each branch ran 60 um back to the register slave beside the held
wires.

In m05 a branch may end on one of its old net's load pins, here the flags'
D pins, a few microns from the new gates.
Routed in one pass, another touched net took the room around the pin that
the old net's shapes leave in the scratch session, and extraction stopped
on the short in the spliced layout (``Net _38393_ touches metal of another
net``); the branches now follow in a second pass.
A branch that climbed its old net's own via stack at the pin drew the same
cuts twice, which sign-off's routing check read as ``Cut_Short`` on V2 and
V3; the splice now leaves out what the old net already has.
Sign-off then passed slack, parasitics, routing, LVS and frozen, with
``irq`` at +12.6 ps, the design's worst setup path.

Not run in these runs: the views, the clock report and the own checks,
which the release run makes.
