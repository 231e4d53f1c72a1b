# Altair-MAP

Altair-MAP is a two-track max-log-MAP margin estimator for a hard-drive SoC.
It takes one joint sample of two readers per cycle from the read channel,
decodes both tracks with a windowed max-log-MAP detector over a 16-state joint
trellis, and counts each decoded bit's log-likelihood ratio in histograms that
firmware reads over AXI4-Lite.
The block is flat, in ASAP7, at 800 MHz, with 15 SRAM macros (14 in the 8-bit
derivative), and forwards its 400 MHz AXI clock to the fabric bridge on
`axi_clk_out`.

<img src="doc/images/routed.png" alt="routed layout of the closed design" width="400">

**Status: signed off, release 1.6 (tag `v1.6`, commit 14140cf, which records run r22).**
`make signoff` from a clean checkout of commit 1e61b0b (run r22) ended with
`SIGNOFF PASS` for the closed design, the late change, the overflow interrupt
(a metal-only change), the 1 GHz grade's second revision, the 800 MHz
part's low-power revision, its compact derivative in a 15,300 um2 slot and
its 8-bit derivative in a 14,000 um2 slot (`altair_map_8bit`, 144.18 x
96.12 um, 14 macros), with every record compared, and the project's own
checks and the hand-off views' checks passed on all seven.
Tags may not carry over, so the [release history](doc/releases.rst) gives
every release's commit as well as its tag, runs and changes.

## Targets and results

Timing is at SS 0.63 V 100 C with 5% OCV, hold also at FF, on extracted parasitics.
The columns are from runs r10 (commit 3687979), r11 (commit a0fe159 on r10's
layout), c08 (commit f2c38a7) and e03 (commit dedd2fd), and runs r12 to r22
gave the same figures again from clean checkouts for the designs that each
had.
The [results page](doc/results.rst) gives every part's column, the
interrupt's, the 1 GHz grade's and the low-power revision's too.

| target (specification) | limit | closed design (r10) | late change (r11) | compact derivative (c08) | 8-bit derivative (e03) |
|---|---|---|---|---|---|
| core clock, setup | 1.25 ns (grade 1.0 ns), slack >= 0 | +90.2 ps (func, SS) | +40.9 ps (func, SS) | +125.7 ps (func, SS); placed ACS +126.2 ps, histogram loop +243.1 ps | +183.3 ps (func, SS); placed ACS +218.9 ps, histogram loop +242.4 ps |
| AXI clock (core divided by 2), setup | 2.5 ns (grade 2.0 ns), slack >= 0 | in the func worst slack | in the func worst slack | in the func worst slack | in the func worst slack |
| hold, func and shift | slack >= 0, 8 ps uncertainty | +14.8 ps func, +13.9 ps shift (FF) | +14.1 ps func, +14.8 ps shift (FF) | +17.3 ps func, +17.3 ps shift (FF) | +17.0 ps func, +16.9 ps shift (FF) |
| scan shift clock | 10 ns | +4,725 ps setup (SS) | +4,725 ps setup (SS) | +4,681 ps setup (SS) | +4,724 ps setup (SS) |
| AXI and `irq` ports | 1.25 ns from `axi_clk_out` at its pin | met (sign-off slack, every corner) | met | met | met |
| insertion delay | <= 350 ps core, <= 420 ps AXI | 267.6 ps core, 250.3 ps AXI (SS) | 268.7 ps, 250.6 ps (SS) | 247.5 ps core, 239.6 ps AXI (SS) | 256.2 ps core, 250.3 ps AXI (SS) |
| skew | <= 80 ps | 31.9 ps core, 8.6 ps AXI (SS) | 33.0 ps, 8.9 ps (SS) | 23.8 ps core, 6.4 ps AXI (SS); macro read to write pin 0.77 ps at most | 23.1 ps core, 8.8 ps AXI (SS); macro read to write pin 0.25 ps at most |
| forwarded clock at its pin | (balanced to the AXI registers) | +1.5 / +2.7 / +2.5 ps from their mean (SS / TT / FF) | +1.4 / +2.7 / +2.4 ps | -2.7 / +0.6 / +1.8 ps | -2.1 / -0.4 / -0.5 ps |
| throughput | >= 48 bit pairs per 64 cycles | 48 (bench workload run) | 48 | 48 | 48 |
| cells | about 34,000 (grade about 35,000; 8-bit derivative about 30,000), ceiling 68,000 (grade 70,000; 8-bit derivative 60,000) | 33,511 after synthesis, 38,176 placed | 34,139 after synthesis, 38,240 placed | 33,777 after synthesis (the low-power revision's netlist), 38,872 placed | 29,118 after synthesis at width 8 (about 30,000, ceiling 60,000), 33,316 routed, 24 gates on macro clock pins |
| clock gating | throughout | 13 gates, 92.6% of 6,953 flops gated | 92.6% of 6,955 | 39 gates, 26 of them on macro clock pins; 92.6% of 6,967 flops gated | 37 gates, 24 of them on macro clock pins; 91.3% of 5,963 flops gated |
| outline | 3:2, 48% starting utilization, frozen; each derivative's own slot | 168.48 x 112.32 um die (18,923.7 um2), 47.7% | unchanged | its own 3:2 slot of at most 15,300 um2: 151.47 x 100.98 um die (15,295.4 um2), 59.5%, pins on the production part's edges in its order | its own 3:2 slot of at most 14,000 um2: 144.18 x 96.12 um die (13,858.6 um2), 57.9%, pins on the production part's edges in its order |
| threshold voltage | SLVT <= 35% of cells | RVT logic, SLVT 1.1% | 1.1% | RVT logic, SLVT 1.2% | RVT logic, SLVT 1.3% |
| workload power at TT | low-power revision and compact derivative: power_mw less 50.0 mW at most 40.0 mW; 8-bit derivative: less 46.0 mW | 81.6 mW | 81.6 mW | 77.2 mW with the allowance; 27.2 mW of workload | 72.1 mW with the 46.0 mW allowance of 14 macros; 26.1 mW of workload, goal at most 40.0 mW |
| static IR drop | <= 3% per rail | 1.27% VDD, 1.40% VSS | 1.27% VDD, 1.40% VSS | 1.30% VDD, 1.05% VSS | 1.46% VDD, 1.24% VSS |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, M1 pin access | unchanged | M2 to M7 routed, M1 pin access | M2 to M7 routed, M1 pin access |
| DRC, LVS, router markers | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| ECO: pins, outline, placement of start cells | unchanged |  | unchanged (sign-off frozen check), 66 cells added |  |  |

Insertion delay, skew and the forwarded clock are from the project's clock
report, and the gated share, SLVT share and utilization from its cell count.
The macros have typical-only timing views, so paths through them, power and
drop are estimates. Runs and their records are in [runs/](runs/index.rst).

## Build and test

The test command is `make ci`, which CI runs through `.ci/run`.
It runs the sign-off command's lock, design, bench, coverage and mutant
checks, then synthesis, placement, the early sign-off run and the placed
netlist's equivalence for each design built from the RTL, the closed design's
floorplan and own checks, and the interrupt's and the low-power revision's
benches, mutants and proofs, with the latter's failing cases, test-input
check and comparison with the production RTL, the compact derivative's
placement with its floorplan check, and the 8-bit derivative's bench runs,
trace comparison, mutants and macro count with their failing cases.
`.ci/run` builds the shared sources first and then runs three lanes of
steps side by side, four threads each.
`make signoff` signs off every design with its hand-off views (`views` in its
build folder) and own checks, in about 89 minutes on 8 threads beside a CI run
(run r22).

| design | make target | make file | patch series | build folder | sign-off configuration |
|---|---|---|---|---|---|
| `altair_map`, closed design, RTL to GDS | `signoff-closed` | `Makefile` | | `build` | `signoff/altair_map.toml` |
| `altair_map_eco`, late change on the closed layout | `signoff-eco` | `eco.mk` | `eco/` | `build/eco` | `signoff/altair_map_eco.toml` |
| `altair_map_metal_eco`, interrupt wired on the late change's layout | `signoff-metal` | `metal.mk` | `eco/`, `eco/metal/` | `build/metal` | `signoff/altair_map_metal_eco.toml` |
| `altair_map_1ghz`, grade's second revision from the RTL | `signoff-grade` | `grade.mk` | `eco/`, `eco/metal/` | `build/1ghz` | `signoff/altair_map_1ghz.toml` |
| `altair_map_lp`, low-power revision from the RTL | `signoff-lp` | `lp.mk` | `eco/`, `eco/metal/`, `eco/lp/` | `build/lp` | `signoff/altair_map_lp.toml` |
| `altair_map_compact`, the low-power revision's netlist in a 15,300 um2 slot | `signoff-compact` | `compact.mk` | as the low-power revision | `build/compact` | `signoff/altair_map_compact.toml` |
| `altair_map_8bit`, the low-power revision at state-metric width 8 with a two-macro store, in a 14,000 um2 slot | `signoff-8bit` | `8bit.mk` | as the low-power revision, and `eco/8bit/` | `build/8bit` | `signoff/altair_map_8bit.toml` |

`make lp-power` writes the low-power revision's power breakdown and its table
against the production part to `build/reports`.
The machine's `signoff` command is needed for every check, and it is the
project's sign-off: only `SIGNOFF PASS` counts as signed off.
The other tools, their versions and which runs each step are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [Specification](doc/specification.rst), with its floorplan and clocking
- [Interface](doc/interface.rst), ports, registers and every collision's outcome
- [Integration notes](doc/integration.rst), what the SoC must provide, and the forwarded clock
- [Floorplan](doc/floorplan.rst) and [clock tree](doc/clock_tree.rst), the layout as built
- [Verification](doc/verification.rst), the testbench and the project's own checks
- [Design review](doc/design_review.rst), the review findings and what covers each
- [Hand-off views](doc/handoff.rst) and how they were checked
- [Late change](doc/eco.rst), [overflow interrupt](doc/metal_eco.rst), [1 GHz grade](doc/grade_1ghz.rst), [low-power revision](doc/low_power.rst), [compact derivative](doc/compact.rst) and [8-bit derivative](doc/8bit.rst), how each was built and closed
- [Results](doc/results.rst), every part's targets against its measured results
- [Release history](doc/releases.rst), each release's tag, commit, runs and changes

## Open items

Each open item is a row of [tb/pending](tb/pending) with its figure and cause.

- The late change spends 49 ps of setup on the saturating increment, and 64 of its 239 gates stand in free room.
- The interrupt's `irq` path is the 800 MHz part's worst, +12.6 ps at sign-off and -12.7 ps in the flow (r17).
- The interrupt's next states are given by hand by pins, and its CLEAR arm and bench check of bit 2 are loose.
- Sign-off counts 2 cells removed by the metal-only change that still stand in its layout (a sign-off command item).
- The grade carries 3,713 hold buffers (g08), and its spare trial needed 0.3 um of clearance at joints (t01).
- One low-power mutant (reset dropped from the stores' open condition) is caught only by the trace comparison, which skips scan and test mode.
- One mutant survives in every design, argued equivalent in the verification description.
- The 8-bit derivative never reaches the histogram's clamp, its three-column store mutants are caught only by the trace comparison, seven of its mutants are argued equal rather than proved, and its workload power is averaged over a shorter run than the other parts'.
- A store whose gate input is tied open is seen by neither the bench nor the trace comparison.
- A top needs the delivered AXI constraints, and a bridge register at the pins with no wire misses hold.
- Sign-off's DRC samples 41 of 204 windows, and the four-state reset check takes 0-to-X clocks as edges.
- Verilator random starts can fire `candidate_spread` before reset (the RTL stays as tagged), and no run drives a `rst_n` glitch.
- The late change's and the interrupt's stages repeat the write-out steps, and sign-off once hit a race of its own (r20).

No limit in the locked files was found to misstate the requirements.
