Altair-MAP verification
=======================

The self-checking testbench drives ``altair_map`` only through its ports and
checks every output in every cycle in which the interface description defines
it.
Its scoreboard is a bit-exact reference model of the detector and the
histograms, written from the specification in plain integer arithmetic, which
asserts the candidate-spread bound on every step.
The sign-off command builds it, runs it on the RTL and on the synthesized and
routed netlists from random start states, measures coverage and draws
mutants.

Testbench runs
--------------

=========================  ===================================================================
run                        what it checks
=========================  ===================================================================
``workload``               link always valid, noisy samples, 160 windows, automatic swaps;
                           prints ``FIGURE pairs_per_64_cycles`` and gives the power activity
``reset``                  minimum reset from random states, scan shift and capture, accesses
                           in the first cycle after reset, resets in mid-traffic, a release
                           off the fabric's edge and one back on it (each a three-period
                           ``axi_clk_out`` cycle), a write and a read held valid across a
                           reset in every core cycle around their handshake, and a minimum
                           reset in every core cycle of eleven kinds of transfer
                           between the clocks (register write and read, histogram read and
                           preload, each command, both events), each followed by reset
                           values, no stray response and a short run against the model
``swap``                   swaps at all 64 period offsets on both core-edge parities, a
                           constant bin with alternating written bit, preload retried on
                           SLVERR during a swap
``auto_swap``              swap intervals 1, 3 and 2
``events``                 idle swaps, clear length, swap and drain events on both parities
``stalls``                 random link gaps, stops in mid-window and with the window complete,
                           restarts, STOP while draining, RUN refused while draining
``noise_free``             noise-free samples on partial-response targets, so every LLR has
                           the sign of its written bit
``config_lock``            every configuration register refused during a run and a drain
``registers``              register map, strobes, refusals, interrupts, all 16 strobe
                           patterns of a preload
``preload``                preloads and clears of the free set beside repeated increments of
                           one end-bin counter, counter wrap
``drain_swap``             swap at once after drain done, swaps pending at a stop, drain-done
                           timing for stops before, at and after cycle 63
``extremes``               full-range targets and offsets, every scale and bin shift
=========================  ===================================================================

Every run also checks the forwarded clock at the port.
The bench drives and samples the AXI bus only on rising edges of
``axi_clk_out`` as seen at the pin, and compares its own model of the
``axi_clk`` edges (phase set at ``E``, rises at ``E + 2``, ``E + 4`` and so on)
with the port at every core edge.
Each rise must come while ``clk`` is high, each pulse must fall with ``clk``,
and rises must be exactly two core periods apart, except the period that ends
at ``E + 2``, which may last two or three.
The core period is measured in the simulation.
A run fails when it has checked no period.

In runs r10 and r11 every run passed on the RTL, and the sign-off command's
netlist simulations passed all 24 of their items, for the closed design and
the late change.
Coverage reached 99.6% of lines and 99.5% of branches in both.

Resets and scan
---------------

The bench counts core edges from its own drive of ``rst_n``.
``A`` is the first edge that samples it low and ``E`` the first that samples
it high again, as in the specification's reset timing (`Altair-MAP
specification`, Reset).
Every reset of every run is judged by these rules, except that after a scan
test the outputs are judged again only once its reset has acted.

=======================================  =====================================================
output or transfer                       rule
=======================================  =====================================================
``smp_ready``                            0 after every core edge from ``A + 2`` to ``E + 3``
``axi_awready``, ``axi_wready``,         0 after every ``axi_clk`` edge from ``A + 1`` to
``axi_arready``                          ``E + 2``
``axi_bvalid``, ``axi_rvalid``, ``irq``  0 from the first ``axi_clk`` edge in reset
sample, write or read                    never taken (valid and ready both 1) at an edge from
                                         ``A + 3`` to ``E + 2``
=======================================  =====================================================

A transfer may still complete at ``A + 1`` or ``A + 2``.
A response that has not been taken by the first ``axi_clk`` edge in reset
never comes, so the bench's master abandons its request there, as the fabric
bridge does.

The reset run holds requests across a reset.
RUN starts decoding with the link valid in every cycle, and a write to
``INT_ENABLE`` (strobes 0xF, a value unlike the register's) and a read of
``INT_ENABLE`` are then presented together at an ``axi_clk`` edge ``I`` and
held until taken.
``rst_n`` falls at each core edge from ``I - 5`` to ``I + 10``, which is two
edges past the idle slave's response at ``I + 8``, so ``A`` lies on an
``axi_clk`` edge in eight resets and between two in the other eight.
Each reset must find the link taking a sample at ``A + 2``.
A request taken by ``A + 2`` must be answered with OKAY or be abandoned, and
a request still held must be taken at ``E + 4`` or later and answered with
OKAY.
The read must return the written value when it is taken in the same
``axi_clk`` cycle as the write or later with no reset between them, because
the write acts first.
It must return the register's earlier value when it is taken ahead of the
write before the reset, and 0 when it is taken after the reset and the write
was not.
Both requests were taken at the same edge in every reset of seed 2, so every
read that was answered returned the write's value.
``STATUS`` must read 0 after each reset, and a minimum reset with every
register's reset value ends the sweep.

==========================================  ======
requests held across a reset, seed 2        count
==========================================  ======
resets                                      16
requests answered before the reset          12
requests abandoned at the reset             6
requests taken at ``E + 4`` or later        14
==========================================  ======

After its first reset the reset run drives eight shift edges, with
``test_mode`` and ``scan_en`` at 1 and ``clk`` at the scan clock's 10 ns in
whole core periods (8 at 1.25 ns, 10 at 1.0 ns).
One capture edge with ``scan_en`` at 0 follows, then functional mode and a
reset of 8 edges.
The clock period and both test inputs change together in the low phase of
``clk``, and a new period takes effect at the next rising edge, so every
edge stays on the core period's grid, on which the low-power macro models
compare their clock edges.
No output is judged from the first shift edge until that reset has acted,
and the bench takes the phase of ``axi_clk_out`` afresh, because it carries
every pulse of ``clk`` in shift and capture.
Reset values, a clear of both sets and the rest of the run's checks follow.
The RTL has no scan chains, so on it a shift edge clocks the functional
logic through clock gates that ``scan_en`` holds open, and every gated macro
clock pin of the low-power revision pulses at every shift edge.
On a netlist the chains shift, with ``scan_in`` at 0 in the sign-off
command's runs, and leave an arbitrary state that the reset clears.

Two failing cases run the reset run (``+test=reset +seed=2``) in the
simulator.
Each stops within 2 s, and ``make bench`` and ``make lp-bench`` hold the
passing runs beside them.

=========================  ================================================  ==============================================
make target                faulty input                                      expected failure
=========================  ================================================  ==============================================
``reset-ready-case``       copies of the RTL in which ``smp_ready``, or the  a sample, and a write or read of ``INT_ENABLE``,
                           AXI readies, fall only when the logic sees        taken at an edge at which the logic sees reset
                           reset
``lp-model-scan-case``     the low-power revision with copies of its macro   a sample bank's model stops at the first shift
                           models that judge the gated clock pins also       edge with "a gated clock without an access"
                           while ``scan_en`` is 1
=========================  ================================================  ==============================================

Mutants
-------

In run r10 the benches caught 29 of 30 drawn mutants and 20 of 20 in control
logic, and in run r11 the late change's benches caught the same share of its
own draw.
The one survivor, drawn in both, changes no output under any input after
reset, so no test can catch it:

- ``u_sequencer.phase[0]`` stuck at 1 in the comparison of the FLUSH state
  (``rtl/amap_sequencer.sv``, line 140) also matches DRAIN_LAST. It only
  differs when ``evt_drain_done`` arrives in DRAIN_LAST, and the drain marker
  leaves on the last step of that period and reaches the histogram 13 cycles
  into FLUSH, at a fixed latency.

The draw of run r08 also left ``u_histogram.access_wstrb[3]`` inverted, which
toggled in every cycle without a load and was used only after a load.
Those registers are now behind the access request's clock gate and have no
load multiplexer, and that mutant was not drawn again.
The sign-off command's proofs of the survivors timed out; the reasons above
come from reading the design and from simulation.

Known gaps
----------

- Under Verilator with random initial values the assertion
  ``candidate_spread`` in ``rtl/amap_acs_array.sv`` can fire at the first
  clock edges, before the internal reset has been active, because its
  ``disable iff (reset)`` sees a random 0 there.
  The sign-off command's RTL runs start from zeros and its netlist runs carry
  no assertions, so neither shows it.
  With assertions off, 240 random-start runs of the 12 runs passed, with both
  values of the divider's toggle at the first release.
- A one-cycle high glitch of ``rst_n`` sets the divider's phase without a
  reset; the bench's model handles it, but no run drives it.
- The spacing check of ``axi_clk_out`` is not seen to fail on a run without
  any checked period on its own, since the edge model fails first on every
  bad input tried.
- Shift on the RTL clocks the functional logic, since the RTL has no chains,
  so the chains' shift path is left to the own scan shift check and to the
  sign-off command's netlist runs.
  Shift and capture outputs are never judged.
- The requests held across a reset are one write and one read of
  ``INT_ENABLE``, presented together, so no reset finds a read taken ahead of
  the write.
  Histogram accesses and commands are cut only by the sweep of eleven kinds,
  whose master drops its valids when the logic sees reset.

Own checks
----------

Three checks of the project's own cover what the sign-off command does not.
They flush every scan chain, simulate the reset from an unknown state, and
hold the share of SLVT cells to the specification's limit.
Each reads a netlist or the RTL, prints what it measured, and exits non-zero
on a bad result, on an input that it cannot read, on a simulator failure and
on a time-out.
Every check has a case, a faulty input that it must reject.

Scan shift
~~~~~~~~~~

``scripts/scan_shift_sim.py`` traces the eight chains of a scan-stitched
netlist from ``scan_in[i]`` to ``scan_out[i]``, through buffers, inverters and
lock-up latches, and counts each chain's flops and inversions.
Every scan flop inverts, because the kit's scan flop has only an inverting
output.
It fails when a chain is cut, forks, loops or ends at another chain's output,
or when a scan flop lies on no chain.

The simulator then runs the netlist in shift mode (``test_mode`` and
``scan_en`` at 1, ``clk`` at 10 ns) from an unknown state.
A pseudo-random sequence as long as the longest chain, a different one for
each chain, is shifted into every ``scan_in[i]``.
Each bit must leave ``scan_out[i]`` after exactly as many cycles as the chain
has flops, with the chain's polarity, so a wrong length, a swapped pair of
chains, a scan enable or clock gate that does not act, or a lock-up latch that
never opens shows as wrong or unknown bits.

The combinational cells are the kit's models.
The check writes its own models of the scan flop, the latch and the clock
gate, with a 20 ps clock-to-output delay, so that the zero-delay clock tree of
the simulation can never race the data.
Shift timing itself, hold through the lock-up latches and their clock phase
included, is left to static timing in the shift mode.

Reset from an unknown state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/reset_xcheck.py`` simulates the RTL, or a netlist with the same cell
models, in four states with every register and memory unknown at the start.
``rst_n`` is low at exactly 8 core edges, the minimum reset of the
specification (`Altair-MAP specification`, Reset).
The block then idles for 300 core cycles in functional mode, with
``smp_valid``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` at 0,
``axi_bready`` and ``axi_rready`` at 1, and every other input at 0.
From the first edge that samples ``rst_n`` high (``E``), none of
``smp_ready``, ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``,
``axi_arready``, ``axi_rvalid``, ``axi_rresp``, ``axi_rdata`` and ``irq`` may
be unknown in any cycle.
``axi_clk_out`` is judged from ``E + 1``, because the divider's toggle is
unknown until its phase is set at ``E``, and must rise at ``E + 2``, ``E + 4``
and so on.
From ``E + 3`` the AXI ready and valid outputs and ``irq`` must be 0.

The RTL simulation is optimistic, since an ``if`` on an unknown condition
takes its ``else`` branch, so it can pass a register whose reset is missing
behind such a condition.
The netlist simulation does not have that weakness, but it can report an
unknown that the silicon would resolve, where an unknown reconverges.
Both take a change of a clock from 0 to unknown as a rising edge, so before
``E`` the ``axi_clk`` registers are reset by unknown pulses, and a divider
whose phase were set too late for a known reset edge shows only as an
unknown ``axi_clk_out``.
The check reads outputs only, so an unreset register that never reaches an
output within 300 idle cycles goes unseen.

Cell counts
~~~~~~~~~~~

``scripts/count_cells.py`` counts the cells of a netlist or a DEF layout by
threshold voltage and by group, with their LEF areas.

==============  =================================================================
group           cells
==============  =================================================================
flop            scan and plain flip-flops
latch           the lock-up latches
clock gate      integrated clock gates
clock buffer    buffers and inverters reached from ``clk`` through the clock tree
hold buffer     hold-repair buffers (instance names ``hold*``) and delay cells
buffer          other buffers, port and scan-enable buffers included
inverter        other inverters
tie             tie-high and tie-low cells
logic           all other standard cells
==============  =================================================================

Macros, well taps, fill and decap cells are counted apart and are not cells
for the shares.
The check fails when SLVT cells are more than 35% of all cells, the
specification's limit (`Altair-MAP specification`, Power).
With the layout's rows it reports the utilization of the netlist's cells and
macros, and with the synthesis netlist the starting utilization, each flop
taken at its scan flop's area as the floorplan does.
It fails when the starting utilization is more than 0.5 percentage points off
48%, the tolerance of the floorplan check.

Targets and cases
~~~~~~~~~~~~~~~~~

=====================  ====================================================  ==========
make target            checks                                                time
=====================  ====================================================  ==========
``checks-place``       scan shift and cell counts on the placed netlist      10 s
``checks-reset``       reset on the RTL and on the placed netlist            3 s
``checks-final``       all three on the routed netlist                       25 s
``checks-cases``       every case below fails its check                      14 s
``checks``             ``checks-place``, ``checks-reset``, ``checks-cases``  27 s
=====================  ====================================================  ==========

``make signoff`` runs ``checks`` and ``checks-final``.
The routed netlist and layout are ``build/pnr/final.v`` and
``build/pnr/final.def`` (``CHECK_ROUTED`` and ``CHECK_ROUTED_LAYOUT``).
Make builds them by the flow's rules, and stops where the flow has none.
The times were taken with four threads, on the placed netlist of 36,300 instances
and on a netlist with a clock tree, hold buffers and fill (310,000
instances, most of them fill).

The 1 GHz grade runs the same checks with ``make grade-checks`` on its placed
and routed netlists and layouts in ``build/1ghz/pnr``, with its own synthesis
netlist for the starting utilization, and writes them into
``build/1ghz/checks``.
The target also runs the floorplan check on the grade's layout, with the
grade's settings read after the design's.
The cases are not repeated for the grade, since they test the scripts.
``make grade-bench`` runs the testbench on the patched RTL from
``build/1ghz/design.json``, in which every run ends in ``+period_ns=1.0``,
because the testbench takes the core period from that argument.
The low-power revision runs them with ``make lp-checks`` into
``build/lp/checks``, and its own function checks are described with it
(Altair-MAP low-power revision, Verification).
The compact derivative runs them with ``make compact-checks`` and the 8-bit
derivative with ``make 8bit-checks``, which also runs the reset check on the
RTL at the derivative's width of 8, and whose bench, trace comparison and
mutants are described with it (Altair-MAP 8-bit derivative, Verification).
A bench run of any patched design file, and a run of the project's mutant
script, passes only when it prints ``BENCH PASS`` and the simulator exits
with status 0, because an ``$error`` lets the simulator go on to the end of
the run and then exit with status 1.

==========================================  ==============================================  =======================================
case                                        faulty input                                    expected failure
==========================================  ==============================================  =======================================
scan inputs swapped                         placed netlist with the scan inputs of two      chains end at other chains' outputs,
                                            flops a third of the netlist apart exchanged    and the shift simulation fails
scan enable cut                             placed netlist with one flop's scan enable      the shift simulation fails
                                            left open
reset removed                               copy of the RTL in which the divider's toggle   ``axi_clk_out`` is unknown
                                            holds at the phase set
SLVT over the limit                         ``tests/cases/slvt_over_limit.v``, 4 of 10      the SLVT share fails
                                            cells SLVT
==========================================  ==============================================  =======================================
