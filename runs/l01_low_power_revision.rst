l01 to l03 the low-power revision's layout
=========================================

The low-power revision ``altair_map_lp`` builds the RTL with the late
change's, the interrupt's and its own series (a clock gate on each macro
clock pin) on the production part's floorplan scripts and settings.
Both runs are ``make lp`` to the routed layout at 8 threads.
Run l01 was judged with
``signoff run signoff/altair_map_lp.toml --only slack,size,power`` and the
clock report, run l02 with a whole sign-off run.

l01, gates on the register leaves' net
--------------------------------------

The first tree treated each macro's gates as its leaf: placement set each
gate beside its macro's clock pins (2.39 um away at most), and the tree fed
both gates of a macro from the net that feeds the nearest register leaf
buffer, with the gates kept at synthesis's ``ICGx2_ASAP7_75t_R``.
Sign-off gave +176.3 ps of setup and +14.3 ps of hold, and 77.11 mW, that is
27.11 mW of workload power.
The clock report failed at the slow and typical corners::

    FAIL: core_clk skew 119.7 ps from u_histogram.g_macro[5].u_counters.u_regfile/rclk, limit 80 ps
    FAIL: core_clk skew 113.2 ps between macro pin u_histogram.g_macro[7].u_counters.u_regfile/wclk and register u_histogram.s3_bin[12]$_DFF_P_/CLK, limit 80 ps

The RVT gate takes 108 to 121 ps from its clock pin to the macro's at SS,
against about 25 ps for a register leaf buffer, so every macro pin sat 80 to
105 ps after the registers that launch into it and capture from it.
Setup held only because the histogram loop had room; the tree did not meet
the skew target, and a read path from a macro would pay the whole gap.

l02, gates a level up and sized to the registers
------------------------------------------------

The tree now feeds a macro's gates from the net one level above the register
leaves' feed, inside the same branch, and after the branches are balanced
it gives both gates of each macro the master, of ``ICGx2`` R, L and SL and
``ICGx3`` to ``ICGx5`` SL, that brings the macro's clock pins nearest the
registers' mean arrival (commit 0f049c1).
The tree stage reported each macro within 7 ps of the 247.1 ps mean::

    macro u_histogram.g_macro\[3\].u_counters.u_regfile    clock pins  250.0, registers  247.1, gates ICGx5_ASAP7_75t_SL
    macro u_window_writer.g_bank\[1\].u_bank.u_ram         clock pins  240.7, registers  247.1, gates ICGx3_ASAP7_75t_SL

12 macros' gates took ``ICGx3``, 4 ``ICGx4`` and 10 ``ICGx5``, all SLVT.

=============================================  ==============  ==============
figure                                         l01             l02
=============================================  ==============  ==============
setup slack, func, SS                          +176.3 ps       +157.4 ps
hold slack, FF                                 +14.3 ps        +15.5 ps
core_clk skew, SS / TT / FF                    119.7 / 80.2 /  24.6 / 20.2 /
                                               passed          23.1 ps
macro pin minus its registers, SS              +80 to +105 ps  -12 to +7 ps
read-to-write pin skew, worst                  0.17 ps         0.09 ps
power at TT (with 50.0 mW allowance)           77.11 mW        77.02 mW
workload power                                 27.11 mW        27.02 mW
=============================================  ==============  ==============

The l02 worst path is the backward ACS loop; the histogram's
read-increment-write path (``rdata_out`` to ``u_histogram.s3_word``) has
+261.2 ps at SS, and the gates' enables +229.0 ps
(``u_histogram.g_macro[5].u_counters.u_write_gate.u_icg/ENA``), so no enable
had to be taken a stage earlier.
The whole sign-off run passed every check but ``record``, since the
revision had no record row yet, with 27 of 30 drawn mutants caught.
Two of the three survivors were new lines of the revision's wrappers: a
register file's write enable stuck at 1 in its gate's enable, and a gate's
clock inverted.
Both change only the macro clock's edges, which the bench could not see
before the wrappers' assertions joined the series.

The 800 MHz design was rebuilt from the same commit through routing in a
clean clone at 8 threads, and its placed and final DEF and netlist are byte
for byte those of run r19.

The revision's configuration, with ``macro_mw.fakeregfile_128x64 = 1.65``
added as the production part's sets it, was read with ``signoff validate``
in the same session and ended in a configuration error (DR-27)::

    SIGNOFF ERROR: signoff/dr27_case.toml: power.macro_mw.fakeregfile_128x64 is already set, to another value, by an included file
    exit 2

l03, the record row
-------------------

With the wrappers' assertions in the series (commit 32ef187, whose
synthesis netlist is byte for byte l02's, so the layout was kept),
``signoff run signoff/altair_map_lp.toml --record`` on l02's layout ended
with ``SIGNOFF PASS altair_map_lp`` and wrote the revision's 16 figures to
``runs/signoff.csv``, with the same figures as l02.
Sign-off's mutants were again 27 of 30 caught, with the same two survivors
in the wrappers, because it draws them from the RTL without assertions.
