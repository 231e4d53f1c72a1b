# Altair-MAP

Altair-MAP is a two-track max-log-MAP margin estimator for a hard-drive SoC.
It takes one joint sample of two readers per cycle from the read channel,
decodes both tracks with a windowed max-log-MAP detector over a 16-state joint
trellis, and counts each decoded bit's log-likelihood ratio in histograms that
firmware reads over AXI4-Lite.
The block is flat, in ASAP7, at 800 MHz, with 15 SRAM macros, and forwards
its 400 MHz AXI clock to the fabric bridge on `axi_clk_out`.

<img src="doc/images/routed.png" alt="routed layout of the closed design" width="400">

**Status: signed off, closed design, late change, overflow interrupt (metal-only
change), the 1 GHz grade's second revision and the 800 MHz part's low-power
revision, release 1.4.**
`make signoff` from a clean checkout of commit 22be39a (run r20)
ended with `SIGNOFF PASS altair_map`, `SIGNOFF PASS altair_map_eco`,
`SIGNOFF PASS altair_map_metal_eco`, `SIGNOFF PASS altair_map_1ghz` and
`SIGNOFF PASS altair_map_lp`, with every record compared, and the project's
own checks and the hand-off views' checks passed on all five.

- The closed design is tagged `closed-1.0` (commit 3687979, run r10).
- The late change, counters that saturate with sticky overflow flags in
  `STATUS` bits 9:8, is taken on its routed database as an ECO (run r11).
- Release 1.0 (tag `v1.0`, commit 6be97b1, run r12) signed off both.
- Release 1.0.1 (tag `v1.0.1`, commit da1684f, run r13) changed only the
  hand-off views: one self-contained constraint file for each mode and
  corner, shift-mode timing models, and the top's constraints for the AXI
  ports.
- Release 1.1 (tag `v1.1`, commit 0adcab4, which records run r15) adds the 1 GHz grade
  `altair_map_1ghz`, the late change closed at a 1.0 ns core clock on the
  same outline, pins and macros, as a drop-in part (`doc/grade_1ghz.rst`).
  The 800 MHz designs rebuild unchanged.
- Release 1.2 (tag `v1.2`, commit 71411db, which records run r17) adds
  the overflow interrupt (`INT_ENABLE` and `INT_STATUS` bit 2) to the
  800 MHz part as a metal-only change of the late change's routed layout,
  `altair_map_metal_eco`: 15 spare gates and 2 spare flops rewired, wires
  changed on M1 to M5 and V1 to V4 alone (`doc/metal_eco.rst`).
- Release 1.3 (tag `v1.3`, commit 88005d9, which records run r19) is the
  1 GHz grade's second revision, a base-layer revision:
  its RTL takes both patch series, so it has the interrupt, and its layout
  has 464 spare gates and 10 spare flops for later metal-only fixes, two of
  them on `axi_clk` beside the register slave (`doc/grade_1ghz.rst`).
  The first revision builds from commit 0adcab4 with
  `git worktree add ../altair_map_1ghz_rev1 0adcab4` and
  `make -C ../altair_map_1ghz_rev1 signoff-grade`.
- Release 1.4 (tag `v1.4`, commit 611d5f3, which records run r20) adds the
  800 MHz part's low-power revision `altair_map_lp`, a base-layer revision
  with the production part's function, outline, pins and macros, and a clock
  gate on each of the 26 macro clock pins that opens only in its port's
  access cycles (`doc/low_power.rst`). Its workload power at TT is 27.0 mW
  against the production part's 63.4 mW and the goal of 40.0 mW.

Tags may not carry over, so the commits are written here.

## Targets and results

Timing is at SS 0.63 V 100 C with 5% OCV, hold also at FF, on extracted
parasitics.
Closed-design figures are from run r10 (commit 3687979), late-change
figures from run r11 (commit a0fe159 on r10's layout), the metal-only
change's from run r17 (commit 3ea39e7, on the late change's layout as r17
rebuilt it), the grade's second revision's from run g08 (commit
50e6d09), and the low-power revision's from run l02 (commit 0f049c1).
Runs r12 to r20 rebuilt the designs from clean checkouts and gave the same
figures for the designs that each had before; r19 repeated g08's, and r20
l02's.

| target (specification) | limit | closed design (r10) | late change (r11) | metal-only interrupt (r17) | 1 GHz grade, second revision (g08) | low-power revision (l02) |
|---|---|---|---|---|---|---|
| core clock, setup | 1.25 ns (grade 1.0 ns), slack >= 0 | +90.2 ps (func, SS) | +40.9 ps (func, SS) | +12.6 ps (func, SS, at `irq`) | +102.4 ps (func, SS) | +157.4 ps (func, SS), histogram loop +261.2 ps |
| AXI clock (core divided by 2), setup | 2.5 ns (grade 2.0 ns), slack >= 0 | in the func worst slack | in the func worst slack | in the func worst slack | in the func worst slack | in the func worst slack |
| hold, func and shift | slack >= 0, 8 ps uncertainty | +14.8 ps func, +13.9 ps shift (FF) | +14.1 ps func, +14.8 ps shift (FF) | +14.0 ps func, +13.9 ps shift (FF) | +17.2 ps func, +17.2 ps shift (FF) | +16.0 ps func, +15.5 ps shift (FF) |
| scan shift clock | 10 ns | +4,725 ps setup (SS) | +4,725 ps setup (SS) | +4,725 ps setup (SS) | +4,736 ps setup (SS) | +4,764 ps setup (SS) |
| AXI and `irq` ports | 1.25 ns from `axi_clk_out` at its pin | met (sign-off slack, every corner) | met | met | met | met |
| insertion delay | <= 350 ps core, <= 420 ps AXI | 267.6 ps core, 250.3 ps AXI (SS) | 268.7 ps, 250.6 ps (SS) | 268.7 ps, 250.6 ps (SS) | 270.0 ps, 248.8 ps (SS) | 247.6 ps core, 239.5 ps AXI (SS) |
| skew | <= 80 ps | 31.9 ps core, 8.6 ps AXI (SS) | 33.0 ps, 8.9 ps (SS) | 33.0 ps, 8.9 ps (SS) | 37.4 ps, 5.3 ps (SS) | 24.6 ps core, 3.9 ps AXI (SS); macro read to write pin 0.09 ps at most |
| forwarded clock at its pin | (balanced to the AXI registers) | +1.5 / +2.7 / +2.5 ps from their mean (SS / TT / FF) | +1.4 / +2.7 / +2.4 ps | +1.3 / +2.6 / +2.4 ps | +1.3 / +1.1 / -0.1 ps | +5.4 / +6.7 / +6.9 ps |
| throughput | >= 48 bit pairs per 64 cycles | 48 (bench workload run) | 48 | 48 | 48 at 1.0 ns (750 M pairs/s) | 48 |
| cells | about 34,000 (grade about 35,000), ceiling 68,000 (grade 70,000) | 33,511 after synthesis, 38,176 placed | 34,139 after synthesis, 38,240 placed | 33,661 after synthesis of both series, 38,240 placed (none added) | 33,696 after synthesis of both series, 40,408 placed, 464 spare gates and 10 spare flops among them | 33,777 after synthesis of the three series, 38,362 placed, 26 gates on macro clock pins |
| clock gating | throughout | 13 gates, 92.6% of 6,953 flops gated | 92.6% of 6,955 | 92.6%, 6,957 registers | 92.6% of 6,967 | 39 gates, 26 of them on macro clock pins; 92.6% of 6,967 flops gated |
| outline | 3:2, 48% starting utilization, frozen | 168.48 x 112.32 um die (18,923.7 um2), 47.7% | unchanged | unchanged, abstract equal to the late change's pin for pin | unchanged, 47.8%, abstract equal pin for pin | unchanged, 47.9%, abstract equal to the 800 MHz design's pin for pin |
| threshold voltage | SLVT <= 35% of cells | RVT logic, SLVT 1.1% | 1.1% | 1.1% (spares keep their RVT) | LVT logic and spares, 4,408 RVT flops, SLVT 1.5% | RVT logic, SLVT 1.3% (clock cells and macro gates) |
| workload power at TT | low-power revision: power_mw less 50.0 mW at most 40.0 mW | 81.6 mW | 81.6 mW | 81.6 mW | 98.0 mW | 77.0 mW with the 50.0 mW allowance; 27.0 mW of workload, goal at most 40.0 mW |
| static IR drop | <= 3% per rail | 1.27% VDD, 1.40% VSS | 1.27% VDD, 1.40% VSS | 1.27% VDD, 1.40% VSS | 1.50% VDD, 1.65% VSS | 1.29% VDD, 1.05% VSS |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, M1 pin access | unchanged | M1 to M5 and V1 to V4 changed, V5 to M9 unchanged | M2 to M7 routed, M1 pin access | M2 to M7 routed, M1 pin access |
| DRC, LVS, router markers | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| ECO: pins, outline, placement of start cells | unchanged | | unchanged (sign-off frozen check), 66 cells added | unchanged, base layers and held layers too (sign-off frozen check), 0 cells added | | |

Insertion delay, skew and the forwarded clock are from the project's clock
report; the gated share, SLVT share and utilization from its cell count.
The planned size was corrected because the synthesized design came to 33,900
cells at the widest legal state metric (run r01); nothing was added to reach
the plan's figure.
The macros have typical-only timing views, so paths through them, power and
drop are estimates.
Runs and their records are in `runs/`.

The grade met 1.0 ns with LVT as the logic's default threshold alone (run
g01 placed every endpoint group above +100 ps), so no RTL change and none of
the later levers were needed.
Its second revision's spares cost no measurable setup (+94.3 ps with them,
+95.5 ps without, run g05).
Flops with more than 300 ps of setup slack after placement take RVT, which
cuts the hold buffers from 5,967 to 3,713 with no loss of setup (run g08);
RVT on every scan flop cost 30 ps (run g06).
The first revision's figures (run r14) are in `doc/grade_1ghz.rst`.

The low-power revision's power was broken down on the production part
before its series was written (run p01): the macro clock pins drew
49.72 of the workload's 63.43 mW.
With the gates, the histogram macros draw 4.50 mW instead of 35.49 mW and
the sample banks 3.84 mW instead of 9.13 mW; the forward-metric stores,
whose ports are enabled in nearly every cycle that their clock runs, keep
7.08 mW.
The tree feeds both gates of a macro from one net and sizes them so that
the macro's clock pins land within 20 ps of the registers that launch into
them and capture from them at every corner (run l02); with the synthesis
cell on the register leaves' net they came 80 to 105 ps late (run l01).

## What changed since the first sign-off

- `axi_phase` is replaced by the forwarded clock `axi_clk_out`, and the AXI
  budgets count from its pin (DR-15).
- The divider keeps dividing through reset, and its phase is set once, at the
  first edge that samples `rst_n` high (DR-14).
- Every held register group of 16 flops or more is clock gated, the
  `axi_clk` groups below the divider (DR-18).
- The divider's gate drives two buffers beside it instead of 71 um of trunk,
  and takes about 25 ps of the AXI insertion delay instead of 55.5 ps.
- Spare cells, sized from a trial synthesis of the late change, stand in both
  histogram channels and beside the register slave's read multiplexer.
- Release 1.0.1: a self-contained hand-off constraint file for each mode and
  corner that names the corner's reference register (DR-21), shift-mode
  models, and the top's AXI constraints, with multicycles counted in `clk`
  cycles by direction and checked on a stand-in bridge (DR-20).
- Release 1.1: the 1 GHz grade, budgeted from its own first placement
  (DR-19), with the test inputs timed at the shift clock in its layout's
  constraints (DR-22).
- Release 1.2: the overflow interrupt, also set by an event that wins over a
  clear of its flag (DR-23), as a metal-only change whose new bits take the
  write decode of bits 1:0 (DR-24).
- Release 1.3: the 1 GHz grade's second revision, with both series, spare
  cells beside the histogram channels, the read multiplexer, the ACS arrays
  and the LLR tree, spare flops on `axi_clk` beside the register slave
  (DR-24), and RVT flops where a path has slack to spare. A trial change
  (one more `INT_ENABLE` bit), taken on its routed layout by the
  interrupt's method and kept out of the release, found every spare within
  42 um and routed on M2 to M5 alone (run t01).
- Release 1.4: the low-power revision, its power broken down on the
  production part first (DR-25), both gates of a two-port macro of one size
  on one net with the read-to-write skew in the clock report (DR-26), and
  the drop's macro allowance in the locked limits (DR-27).

`doc/design_review.rst` lists each finding with what covers it.

## Build and test

The test command is `make ci`, which CI runs through `.ci/run`.
It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis, the layout through placement, equivalence of the placed
netlist with the RTL, the early sign-off run, the floorplan check and the
project's own checks, takes the 1 GHz grade through synthesis and
placement with its early sign-off run and the equivalence of its placed
netlist, runs the overflow interrupt's bench, the synthesis of its RTL
with the proof and the mutants of its RTL lines, and runs the low-power
revision's bench with its assertions and failing cases, the mutants of its
RTL lines, its comparison and proof against the production RTL, and its
layout through placement with its early sign-off run, its test-input check
and the equivalence of its placed netlist.
`make signoff` builds the closed design to GDS and signs it off, takes the
late change on that layout (`eco.mk`, patch series in `eco/`) and signs it
off with `signoff/altair_map_eco.toml`, builds the 1 GHz grade's second
revision from the RTL with both series (`grade.mk`, in `build/1ghz`) and
signs it off with
`signoff/altair_map_1ghz.toml`, and wires the overflow interrupt on the late
change's layout (`metal.mk`, patch series in `eco/metal/`, in
`build/metal`) and signs it off with `signoff/altair_map_metal_eco.toml`,
and builds the low-power revision from the RTL with its own series too
(`lp.mk`, patch series in `eco/lp/`, in `build/lp`) and signs it off with
`signoff/altair_map_lp.toml`, each with its hand-off views and the
project's own checks, in about 61 minutes on 8 threads (run r20).
The low-power revision's power breakdown and its table against the
production part land in `build/reports` (`make lp-power`).
The hand-off views land in `build/views`, `build/eco/views`,
`build/metal/views`, `build/1ghz/views` and `build/lp/views`
(`doc/handoff.rst`): the
abstract, the netlist, parasitics
and GDS, and for each mode (`func`, `shift`) and corner a timing model and a
self-contained constraint file, with the top's AXI constraints.
Open items are listed in `tb/pending`, each with its figure and cause.

The tools, their versions and which runs each step are listed in
`tools/README.rst`.
The machine's `signoff` command is needed for every check, and it is the
project's sign-off: only `SIGNOFF PASS` counts as signed off.

## Open items

- The overflow interrupt's `irq` path is the 800 MHz part's worst setup
  path at +12.6 ps (run r17): the event passes the late change's saturation
  test, the flag's next state and one spare `AO221x1`. The layout flow's
  merged constraint set, with `scan_en` and `test_mode` free, reads it at
  -12.7 ps; the change was judged by sign-off.
- The interrupt's next states are given by hand on nets of the late change's
  layout, named by pins (`flow/eco/metal/interrupt_cones.txt`); another
  start layout needs them written again, and their check fails until then.
- A CLEAR cannot act in the cycle of an overflow of its own set, so the
  interrupt rule's CLEAR arm is covered by the RTL term that it shares with
  the write of 1 and by the nearest reachable cycle, not by a test of its own.
- Outside its directed cases the bench allows `INT_STATUS` bit 2 and `irq`
  whenever a set may hold a counter at full scale.
- The grade's spare trial (run t01) needed 0.3 um of old shapes cleared
  where a branch joins a held net, and its check of given next states sees
  the new bit read back in only 21 of 8,192 patterns (the proof covers it).

- The late change costs 49 ps of setup on the saturating increment (+40.9 ps
  left), and 64 of its 239 new gates went into free room next to their
  targets rather than onto spares, mostly in track 0's channel, whose spares
  stand at its ends because the channel's routing is at 98%.
- One mutant survives in every design, argued equivalent in
  `doc/verification.rst`.
- The timing models relate the AXI ports to every core clock edge, so a top
  needs the delivered AXI constraints for the bridge's second cycle
  (`doc/handoff.rst`). With them, a stand-in bridge register at the pins
  with no wire misses hold by 4.4 ps at FF on the 800 MHz designs, and by
  14.8 to 17.5 ps at every corner on the grade, by its own hold time, which
  the block's 0 ps minimum output budget leaves to the top.
- The grade carries 3,713 hold buffers, 9% of its cells, because its LVT
  flops leave paths short of hold at FF after the tree (run g08).
- The sign-off DRC deck samples 41 of the die's 204 windows, as the command
  draws them.
- The project's four-state reset check, like the simulator, takes a change of
  a clock from 0 to unknown as an edge (`doc/verification.rst`).
- Under Verilator with random initial values, the RTL assertion
  `candidate_spread` in the ACS array can fire before the internal reset is
  first active; the sign-off runs start from zeros and do not show it, and
  the RTL stays as tagged (`doc/verification.rst`).
- The bench models a one-cycle high glitch of `rst_n` (a phase set without a
  reset), but no run drives one.
- The late change's routing stage repeats the closed design's write-out steps
  (database, DEF, netlist, extraction), because the closed design's scripts
  stay as tagged; the metal-only change's finish stage does too.
- The low-power revision's mutant that drops `reset` from the stores' open
  condition survives its bench and assertions, since it differs only while
  the enables are unknown before the first reset; the trace comparison with
  the production RTL catches it (`doc/low_power.rst`).
- Sign-off draws its mutants from the RTL without assertions, so two of the
  low-power revision's, which change only macro clock edges, survive its
  runs of the bench (27 of 30 caught); the project's runs with the wrappers'
  assertions catch both (`doc/low_power.rst`).
- The low-power revision's comparison with the production RTL covers the
  bench's runs in the simulator's four-state mode, not scan or test mode,
  glitches or changes within a clock phase.
- Sign-off counts 2 cells removed by the metal-only change, while its own
  placement item reads no change and both cells, ties of the taken spare
  flops, stand in the final DEF and netlist (`doc/metal_eco.rst`); this is
  listed as an item of the sign-off command.
- Once, sign-off's mutant check stopped on a race inside the command
  (`Text file busy` when starting a run's script); the same checks passed
  when run again (run r20's record).
- No limit in the locked files was found to misstate the requirements.

## Documents

- `doc/specification.rst`, the specification with its floorplan and clocking
- `doc/interface.rst`, ports, registers and every collision's outcome
- `doc/integration.rst`, what the SoC must provide, and the forwarded clock
- `doc/floorplan.rst` and `doc/clock_tree.rst`, the layout as built
- `doc/verification.rst`, the testbench and the project's own checks
- `doc/design_review.rst`, the review findings and what covers each
- `doc/eco.rst`, the late change and how it is taken
- `doc/metal_eco.rst`, the overflow interrupt as a metal-only change
- `doc/handoff.rst`, the hand-off views and how they were checked
- `doc/grade_1ghz.rst`, the 1 GHz grade and how it was closed
- `doc/low_power.rst`, the low-power revision, its clock gates and power
