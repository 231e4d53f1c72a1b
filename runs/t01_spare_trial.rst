t01 spare trial on the 1 GHz grade's second revision
=====================================================

The trial takes one more ``INT_ENABLE`` bit (bit 3, RW, read back on
``axi_rdata[3]``) as a metal-only change of run g08's routed layout, by the
method of the overflow interrupt, to show that the second revision's spares
can serve.
Nothing of it ships: ``make grade-spare-trial grade-spare-trial-case
grade-spare-trial-route grade-spare-trial-equiv THREADS=4`` wrote it all to
``build/1ghz/trial`` in 2 min 21 s (commit 34df07f on g08's layout).

Three gaps in the method showed when the trial first ran.

* The assignment matched spares by their RVT names, so the grade's LVT
  spares all read as missing. Masters are now matched by function and drive.
* Spare flops were taken whatever their clock, and the grade has ``axi_clk``
  spare flops about 1 um from core clock ones. A new register now takes a
  spare flop on its own clock.
* ``axi_rdata[3]``'s D net has wires on M6, so the rewire refused to move
  its pin. A ``cell`` line gives the last gate of bit 3's multiplexer new
  inputs instead.

The overflow interrupt's release build was run again through these
scripts: its assignment, its Tcl and its spare list came out the same, and
the late change's patch came out byte for byte the same.

Results::

    u_axi_regs.int_enable\[3\]$_DFF_P_: next state given by hand, equal in all 8192 patterns
    u_axi_regs.axi_rdata\[3\]$_DFF_P_: next state given by hand, equal in all 8192 patterns
    5 gates and 1 flops on spares, farthest 41.5 um from its target (metal_2)
    rewire: 5 spare gates and 1 spare flops rewired, 1 registers reconnected, 17 nets touched, 1 nets left without pins
    route: 45112 nets held as special, 17 nets routed on M2-M5, 0 of them by a branch
    final: 0 wiring faults
    held layers (V5 to V8, M6 to M9) with a change: none

========================================  =======  ========  ========
endpoint                                  check    worst     new
========================================  =======  ========  ========
``int_enable[3]`` on its spare flop       setup    +398.9    +398.9
``int_enable[3]`` on its spare flop       hold     +41.5     +41.5
``axi_rdata[3]``                          setup    +312.1    +312.1
``axi_rdata[3]``                          hold     +56.0     +82.3
========================================  =======  ========  ========

The slacks are in ps, in the layout flow's constraint set on the finish
stage's extraction, setup at SS and hold at FF; "new" is the worst path
through the new nets.
The trial layout's netlist was proved equal to the trial RTL, with the spare
flop renamed to its register.

==============================================  ==================================================
failing case                                    result
==============================================  ==================================================
write select and hold nets swapped              ``enable3_next`` differs in 1,861 patterns
``INT_STATUS`` word select for ``INT_ENABLE``'s ``read3_next`` differs in 21 patterns
only the ``axi_clk`` spare flops left           ``spares short: 1 SDFHx1 on clk``
a touched net given a wire on M6                the layer check fails
==============================================  ==================================================

Not checked
-----------

* No sign-off run, bench run or check of every corner and mode was made on
  the trial layout.
* The read-back of bit 3 is seen in only 21 of the 8,192 patterns even with
  the addresses held; the proof covers it.
* With the 800 MHz part's clearance of 0 around the load pin, the branch
  into a held net found no access point on the first layout that was tried
  and left an M2 overlap on the next, so the trial sets 0.3 um. A wiring
  fault of the route was seen to fail the stage by hand only, not by a make
  case.
* The taken OR3 stands 41.5 um from its target, past the 37.8 um of the
  overflow interrupt, because the word select's net is spread out.
