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

**Status: signed off, release 1.7 (tag `v1.7`, commit 6874c85, which records run r25).**
`make signoff` from a clean checkout of commit b5beb36 (run r25, 91.9 minutes
on 8 threads) ended with `SIGNOFF PASS` for the closed design, the late
change, the overflow interrupt (a metal-only change), the 1 GHz grade's
second revision, the 800 MHz part's low-power revision, its compact
derivative in a 15,300 um2 slot and its 8-bit derivative in a 14,000 um2
slot (`altair_map_8bit`, 144.18 x 96.12 um, 14 macros), and the project's
own checks and the hand-off views' checks passed on all seven.
Release 1.7 makes the ready outputs fall before the logic sees reset, in
the RTL that every part is built from, so every part was laid out again and
the record of run r25 was written anew (`--record`).
Tags may not carry over, so the [release history](doc/releases.rst) gives
every release's commit as well as its tag, runs and changes.

## Targets and results

Timing is at SS 0.63 V 100 C with 5% OCV, hold also at FF, on extracted parasitics.
The columns are from run r25 (commit b5beb36).
The [results page](doc/results.rst) gives every part's column, the
interrupt's, the 1 GHz grade's and the low-power revision's too.

| target (specification) | limit | closed design (r25) | late change (r25) | compact derivative (r25) | 8-bit derivative (r25) |
|---|---|---|---|---|---|
| core clock, setup | 1.25 ns (grade 1.0 ns), slack >= 0 | +89.0 ps (func, SS) | +89.0 ps (func, SS) | +102.9 ps (func, SS) | +223.8 ps (func, SS) |
| AXI clock (core divided by 2), setup | 2.5 ns (grade 2.0 ns), slack >= 0 | in the func worst slack | in the func worst slack | in the func worst slack | in the func worst slack |
| hold, func and shift | slack >= 0, 8 ps uncertainty | +15.3 ps func, +15.3 ps shift (FF) | +8.3 ps func, +8.3 ps shift (FF) | +17.7 ps func, +17.7 ps shift (FF) | +17.9 ps func, +17.9 ps shift (FF) |
| scan shift clock | 10 ns | +4,681 ps setup (SS) | +4,681 ps setup (SS) | +4,674 ps setup (SS) | +4,727 ps setup (SS) |
| AXI and `irq` ports | 1.25 ns from `axi_clk_out` at its pin | met (sign-off slack, every corner) | met | met | met |
| insertion delay | <= 350 ps core, <= 420 ps AXI | 268.1 ps core, 246.0 ps AXI (SS) | 269.8 ps, 246.0 ps (SS) | 250.2 ps core, 240.3 ps AXI (SS) | 246.7 ps core, 242.3 ps AXI (SS) |
| skew | <= 80 ps | 32.4 ps core, 5.7 ps AXI (SS) | 33.0 ps, 5.7 ps (SS) | 25.5 ps core, 3.8 ps AXI (SS); macro read to write pin 0.20 ps at most | 17.5 ps core, 5.1 ps AXI (SS); macro read to write pin 0.51 ps at most |
| forwarded clock at its pin | (balanced to the AXI registers) | +3.1 / +1.7 / +0.2 ps from their mean (SS / TT / FF) | +3.1 / +1.7 / +0.2 ps | +4.5 / +6.0 / +6.1 ps | -2.7 / -0.5 / -0.4 ps |
| throughput | >= 48 bit pairs per 64 cycles | 48 (bench workload run) | 48 | 48 | 48 |
| cells | about 34,000 (grade about 35,000; 8-bit derivative about 30,000), ceiling 68,000 (grade 70,000; 8-bit derivative 60,000) | 33,487 after synthesis, 38,537 placed | 33,677 after synthesis, 38,606 placed | 33,784 after synthesis (the revision's netlist), 38,918 placed | 29,291 after synthesis at width 8 (about 30,000, ceiling 60,000), 33,311 routed, 24 gates on macro clock pins |
| clock gating | throughout | 13 gates, 92.6% of 6,961 flops gated | 92.6% of 6,961 | 39 gates, 26 of them on macro clock pins; 92.6% of 6,967 flops gated | 37 gates, 24 of them on macro clock pins; 91.3% of 5,963 flops gated |
| outline | 3:2, 48% starting utilization, frozen; each derivative's own slot | 168.48 x 112.32 um die (18,923.7 um2), 47.7% | unchanged | its own 3:2 slot of at most 15,300 um2: 151.47 x 100.98 um die (15,295.4 um2), 59.4%, pins on the production part's edges in its order | its own 3:2 slot of at most 14,000 um2: 144.18 x 96.12 um die (13,858.6 um2), 58.0%, pins on the production part's edges in its order |
| threshold voltage | SLVT <= 35% of cells | RVT logic, SLVT 1.2% | 1.5% | RVT logic, SLVT 1.2% | RVT logic, SLVT 1.1% |
| workload power at TT | low-power revision and compact derivative: power_mw less 50.0 mW at most 40.0 mW; 8-bit derivative: less 46.0 mW | 81.6 mW | 81.6 mW | 77.2 mW with the allowance; 27.2 mW of workload | 72.0 mW with the 46.0 mW allowance of 14 macros; 26.0 mW of workload, goal at most 40.0 mW |
| static IR drop | <= 3% per rail | 1.27% VDD, 1.40% VSS | 1.27% VDD, 1.40% VSS | 1.30% VDD, 1.06% VSS | 1.46% VDD, 1.24% VSS |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, M1 pin access | unchanged | M2 to M7 routed, M1 pin access | M2 to M7 routed, M1 pin access |
| DRC, LVS, router markers | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| ECO: pins, outline, placement of start cells | unchanged |  | unchanged (sign-off frozen check), 69 cells added |  |  |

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
trace comparison, mutants and macro count with their failing cases, and
the reset run's failing cases (`tests/reset.mk`).
`.ci/run` builds the shared sources first and then runs three lanes of
steps side by side, four threads each.
`make signoff` signs off every design with its hand-off views (`views` in its
build folder) and own checks, in about 92 minutes on 8 threads (run r25).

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

- 69 of the late change's 238 new cells stand in free room, and its setup holds only with 122 cells on SLVT.
- The interrupt's next states are given by hand by pins of the late change's layout, so they are written again for each new start layout, and its CLEAR arm and bench check of bit 2 are loose.
- Sign-off counts 2 cells removed by the metal-only change that still stand in its layout (a sign-off command item).
- The grade carries 3,713 hold buffers (g08), and its spare trial needed 0.3 um of clearance at joints (t01).
- The 1 GHz grade's spare trial (run t01) stays in the tree outside the build and CI; its patch and cone file name release 1.6's lines and nets, and it runs at commit 14140cf.
- One low-power mutant (reset dropped from the stores' open condition) is caught only by the trace comparison, which covers scan and test mode only in the reset run's shift and capture.
- One mutant survives in every design, argued equivalent in the verification description.
- The 8-bit derivative never reaches the histogram's clamp, its three-column store mutants are caught only by the trace comparison, seven of its mutants are argued equal rather than proved, and its workload power is averaged over a shorter run than the other parts'.
- A store whose gate input is tied open is seen by neither the bench nor the trace comparison.
- The reset run holds only a write and a read of `INT_ENABLE` across a reset, and the bench judges no output during shift and capture.
- The late change's cone patch matches nets on simulated patterns; only the equivalence proofs show the patched layout right.
- A top needs the delivered AXI constraints, and a bridge register at the pins with no wire misses hold.
- Sign-off's DRC samples 41 of 204 windows, and the four-state reset check takes 0-to-X clocks as edges.
- Verilator random starts can fire `candidate_spread` before reset (the RTL stays as tagged), and no run drives a `rst_n` glitch.
- The late change's and the interrupt's stages repeat the write-out steps, and sign-off once hit a race of its own (r20).

No limit in the locked files was found to misstate the requirements.
