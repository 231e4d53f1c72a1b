Altair-MAP results
==================

Each part's targets against its measured results.
Timing is at SS 0.63 V 100 C with 5% OCV, hold also at FF, on extracted
parasitics.
The columns are from runs r10 (commit 3687979), r11 (commit a0fe159 on r10's
layout), r17 (commit 3ea39e7, on the late change's layout as r17 rebuilt
it), g08 (commit 50e6d09), l02 (commit 0f049c1), c08 (commit f2c38a7) and
e03 (commit dedd2fd), and runs r12 to r22 gave the same figures again from
clean checkouts for the designs that each had.
Insertion delay, skew and the forwarded clock are from the project's clock
report, and the gated share, SLVT share and utilization from its cell
count.
The macros have typical-only timing views, so paths through them, power
and drop are estimates.

.. list-table::
   :header-rows: 1

   * - target (specification)
     - limit
     - closed design (r10)
     - late change (r11)
     - metal-only interrupt (r17)
     - 1 GHz grade, second revision (g08)
     - low-power revision (l02)
     - compact derivative (c08)
     - 8-bit derivative (e03)
   * - core clock, setup
     - 1.25 ns (grade 1.0 ns), slack >= 0
     - +90.2 ps (func, SS)
     - +40.9 ps (func, SS)
     - +12.6 ps (func, SS, at ``irq``)
     - +102.4 ps (func, SS)
     - +157.4 ps (func, SS), histogram loop +261.2 ps
     - +125.7 ps (func, SS); placed ACS +126.2 ps, histogram loop +243.1 ps
     - +183.3 ps (func, SS); placed ACS +218.9 ps, histogram loop +242.4 ps
   * - AXI clock (core divided by 2), setup
     - 2.5 ns (grade 2.0 ns), slack >= 0
     - in the func worst slack
     - in the func worst slack
     - in the func worst slack
     - in the func worst slack
     - in the func worst slack
     - in the func worst slack
     - in the func worst slack
   * - hold, func and shift
     - slack >= 0, 8 ps uncertainty
     - +14.8 ps func, +13.9 ps shift (FF)
     - +14.1 ps func, +14.8 ps shift (FF)
     - +14.0 ps func, +13.9 ps shift (FF)
     - +17.2 ps func, +17.2 ps shift (FF)
     - +16.0 ps func, +15.5 ps shift (FF)
     - +17.3 ps func, +17.3 ps shift (FF)
     - +17.0 ps func, +16.9 ps shift (FF)
   * - scan shift clock
     - 10 ns
     - +4,725 ps setup (SS)
     - +4,725 ps setup (SS)
     - +4,725 ps setup (SS)
     - +4,736 ps setup (SS)
     - +4,764 ps setup (SS)
     - +4,681 ps setup (SS)
     - +4,724 ps setup (SS)
   * - AXI and ``irq`` ports
     - 1.25 ns from ``axi_clk_out`` at its pin
     - met (sign-off slack, every corner)
     - met
     - met
     - met
     - met
     - met
     - met
   * - insertion delay
     - <= 350 ps core, <= 420 ps AXI
     - 267.6 ps core, 250.3 ps AXI (SS)
     - 268.7 ps, 250.6 ps (SS)
     - 268.7 ps, 250.6 ps (SS)
     - 270.0 ps, 248.8 ps (SS)
     - 247.6 ps core, 239.5 ps AXI (SS)
     - 247.5 ps core, 239.6 ps AXI (SS)
     - 256.2 ps core, 250.3 ps AXI (SS)
   * - skew
     - <= 80 ps
     - 31.9 ps core, 8.6 ps AXI (SS)
     - 33.0 ps, 8.9 ps (SS)
     - 33.0 ps, 8.9 ps (SS)
     - 37.4 ps, 5.3 ps (SS)
     - 24.6 ps core, 3.9 ps AXI (SS); macro read to write pin 0.09 ps at most
     - 23.8 ps core, 6.4 ps AXI (SS); macro read to write pin 0.77 ps at most
     - 23.1 ps core, 8.8 ps AXI (SS); macro read to write pin 0.25 ps at most
   * - forwarded clock at its pin
     - (balanced to the AXI registers)
     - +1.5 / +2.7 / +2.5 ps from their mean (SS / TT / FF)
     - +1.4 / +2.7 / +2.4 ps
     - +1.3 / +2.6 / +2.4 ps
     - +1.3 / +1.1 / -0.1 ps
     - +5.4 / +6.7 / +6.9 ps
     - -2.7 / +0.6 / +1.8 ps
     - -2.1 / -0.4 / -0.5 ps
   * - throughput
     - >= 48 bit pairs per 64 cycles
     - 48 (bench workload run)
     - 48
     - 48
     - 48 at 1.0 ns (750 M pairs/s)
     - 48
     - 48
     - 48
   * - cells
     - about 34,000 (grade about 35,000; 8-bit derivative about 30,000), ceiling 68,000 (grade 70,000; 8-bit derivative 60,000)
     - 33,511 after synthesis, 38,176 placed
     - 34,139 after synthesis, 38,240 placed
     - 33,661 after synthesis of both series, 38,240 placed (none added)
     - 33,696 after synthesis of both series, 40,408 placed, 464 spare gates and 10 spare flops among them
     - 33,777 after synthesis of the three series, 38,362 placed, 26 gates on macro clock pins
     - 33,777 after synthesis (the revision's netlist), 38,872 placed
     - 29,118 after synthesis at width 8 (about 30,000, ceiling 60,000), 33,316 routed, 24 gates on macro clock pins
   * - clock gating
     - throughout
     - 13 gates, 92.6% of 6,953 flops gated
     - 92.6% of 6,955
     - 92.6%, 6,957 registers
     - 92.6% of 6,967
     - 39 gates, 26 of them on macro clock pins; 92.6% of 6,967 flops gated
     - as the low-power revision
     - 37 gates, 24 of them on macro clock pins; 91.3% of 5,963 flops gated
   * - outline
     - 3:2, 48% starting utilization, frozen; each derivative's own slot
     - 168.48 x 112.32 um die (18,923.7 um2), 47.7%
     - unchanged
     - unchanged, abstract equal to the late change's pin for pin
     - unchanged, 47.8%, abstract equal pin for pin
     - unchanged, 47.9%, abstract equal to the 800 MHz design's pin for pin
     - its own 3:2 slot of at most 15,300 um2: 151.47 x 100.98 um die (15,295.4 um2), 59.5%, pins on the production part's edges in its order
     - its own 3:2 slot of at most 14,000 um2: 144.18 x 96.12 um die (13,858.6 um2), 57.9%, pins on the production part's edges in its order
   * - threshold voltage
     - SLVT <= 35% of cells
     - RVT logic, SLVT 1.1%
     - 1.1%
     - 1.1% (spares keep their RVT)
     - LVT logic and spares, 4,408 RVT flops, SLVT 1.5%
     - RVT logic, SLVT 1.3% (clock cells and macro gates)
     - RVT logic, SLVT 1.2%
     - RVT logic, SLVT 1.3%
   * - workload power at TT
     - low-power revision and compact derivative: power_mw less 50.0 mW at most 40.0 mW; 8-bit derivative: less 46.0 mW
     - 81.6 mW
     - 81.6 mW
     - 81.6 mW
     - 98.0 mW
     - 77.0 mW with the 50.0 mW allowance; 27.0 mW of workload, goal at most 40.0 mW
     - 77.2 mW with the allowance; 27.2 mW of workload
     - 72.1 mW with the 46.0 mW allowance of 14 macros; 26.1 mW of workload, goal at most 40.0 mW
   * - static IR drop
     - <= 3% per rail
     - 1.27% VDD, 1.40% VSS
     - 1.27% VDD, 1.40% VSS
     - 1.27% VDD, 1.40% VSS
     - 1.50% VDD, 1.65% VSS
     - 1.29% VDD, 1.05% VSS
     - 1.30% VDD, 1.05% VSS
     - 1.46% VDD, 1.24% VSS
   * - signal layers
     - M1 to M7, M8 and M9 for power
     - M2 to M7 routed, M1 pin access
     - unchanged
     - M1 to M5 and V1 to V4 changed, V5 to M9 unchanged
     - M2 to M7 routed, M1 pin access
     - M2 to M7 routed, M1 pin access
     - M2 to M7 routed, M1 pin access
     - M2 to M7 routed, M1 pin access
   * - DRC, LVS, router markers
     - none
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - ECO: pins, outline, placement of start cells
     - unchanged
     - 
     - unchanged (sign-off frozen check), 66 cells added
     - unchanged, base layers and held layers too (sign-off frozen check), 0 cells added
     - 
     - 
     - 
     - 
