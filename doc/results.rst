Altair-MAP results
==================

Each part's targets against its measured results.
Timing is at SS 0.63 V 100 C with 5% OCV, hold also at FF, on extracted
parasitics.
Every column is from run r25, a sign-off of all seven designs from a clean
checkout of commit b5beb36.
Release 1.7 laid out all the parts again after the change of the ready outputs
at reset, and the part pages give the runs that first closed each part.
Insertion delay, skew and the forwarded clock are from the project's clock
report, and the gated share, SLVT share and utilization from its cell
count.
The macros have typical-only timing views, so paths through them, power
and drop are estimates.

.. list-table::
   :header-rows: 1

   * - target (specification)
     - limit
     - closed design (r25)
     - late change (r25)
     - metal-only interrupt (r25)
     - 1 GHz grade, second revision (r25)
     - low-power revision (r25)
     - compact derivative (r25)
     - 8-bit derivative (r25)
   * - core clock, setup
     - 1.25 ns (grade 1.0 ns), slack >= 0
     - +89.0 ps (func, SS)
     - +89.0 ps (func, SS)
     - +58.7 ps (func, SS, at ``irq``)
     - +82.6 ps (func, SS)
     - +117.5 ps (func, SS)
     - +102.9 ps (func, SS)
     - +223.8 ps (func, SS)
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
     - +15.3 ps func, +15.3 ps shift (FF)
     - +8.3 ps func, +8.3 ps shift (FF)
     - +8.3 ps func, +8.3 ps shift (FF)
     - +10.6 ps func, +10.9 ps shift (FF)
     - +17.5 ps func, +17.5 ps shift (FF)
     - +17.7 ps func, +17.7 ps shift (FF)
     - +17.9 ps func, +17.9 ps shift (FF)
   * - scan shift clock
     - 10 ns
     - +4,681 ps setup (SS)
     - +4,681 ps setup (SS)
     - +4,681 ps setup (SS)
     - +4,719 ps setup (SS)
     - +4,694 ps setup (SS)
     - +4,674 ps setup (SS)
     - +4,727 ps setup (SS)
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
     - 268.1 ps core, 246.0 ps AXI (SS)
     - 269.8 ps, 246.0 ps (SS)
     - 269.8 ps, 246.0 ps (SS)
     - 273.5 ps, 249.5 ps (SS)
     - 249.9 ps core, 239.9 ps AXI (SS)
     - 250.2 ps core, 240.3 ps AXI (SS)
     - 246.7 ps core, 242.3 ps AXI (SS)
   * - skew
     - <= 80 ps
     - 32.4 ps core, 5.7 ps AXI (SS)
     - 33.0 ps, 5.7 ps (SS)
     - 33.0 ps, 5.7 ps (SS)
     - 37.5 ps, 6.4 ps (SS)
     - 23.7 ps core, 5.4 ps AXI (SS); macro read to write pin 0.04 ps at most
     - 25.5 ps core, 3.8 ps AXI (SS); macro read to write pin 0.20 ps at most
     - 17.5 ps core, 5.1 ps AXI (SS); macro read to write pin 0.51 ps at most
   * - forwarded clock at its pin
     - (balanced to the AXI registers)
     - +3.1 / +1.7 / +0.2 ps from their mean (SS / TT / FF)
     - +3.1 / +1.7 / +0.2 ps
     - +3.0 / +1.7 / +0.1 ps
     - +1.2 / +1.0 / -0.2 ps
     - +5.6 / +7.1 / +7.3 ps
     - +4.5 / +6.0 / +6.1 ps
     - -2.7 / -0.5 / -0.4 ps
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
     - 33,487 after synthesis, 38,537 placed
     - 33,677 after synthesis, 38,606 placed
     - 33,653 after synthesis of both series, 38,606 placed (none added)
     - 33,615 after synthesis of both series, 40,665 placed, 464 spare gates and 10 spare flops among them
     - 33,784 after synthesis of the three series, 38,600 placed, 26 gates on macro clock pins
     - 33,784 after synthesis (the revision's netlist), 38,918 placed
     - 29,291 after synthesis at width 8 (about 30,000, ceiling 60,000), 33,311 routed, 24 gates on macro clock pins
   * - clock gating
     - throughout
     - 13 gates, 92.6% of 6,961 flops gated
     - 92.6% of 6,961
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
     - its own 3:2 slot of at most 15,300 um2: 151.47 x 100.98 um die (15,295.4 um2), 59.4%, pins on the production part's edges in its order
     - its own 3:2 slot of at most 14,000 um2: 144.18 x 96.12 um die (13,858.6 um2), 58.0%, pins on the production part's edges in its order
   * - threshold voltage
     - SLVT <= 35% of cells
     - RVT logic, SLVT 1.2%
     - 1.5%
     - 1.5% (spares keep their RVT)
     - LVT logic and spares, 4,334 RVT flops, SLVT 1.2%
     - RVT logic, SLVT 1.4% (clock cells and macro gates)
     - RVT logic, SLVT 1.2%
     - RVT logic, SLVT 1.1%
   * - workload power at TT
     - low-power revision and compact derivative: power_mw less 50.0 mW at most 40.0 mW; 8-bit derivative: less 46.0 mW
     - 81.6 mW
     - 81.6 mW
     - 81.6 mW
     - 98.1 mW
     - 77.1 mW with the 50.0 mW allowance; 27.1 mW of workload, goal at most 40.0 mW
     - 77.2 mW with the allowance; 27.2 mW of workload
     - 72.0 mW with the 46.0 mW allowance of 14 macros; 26.0 mW of workload, goal at most 40.0 mW
   * - static IR drop
     - <= 3% per rail
     - 1.27% VDD, 1.40% VSS
     - 1.27% VDD, 1.40% VSS
     - 1.27% VDD, 1.40% VSS
     - 1.50% VDD, 1.65% VSS
     - 1.29% VDD, 1.05% VSS
     - 1.30% VDD, 1.06% VSS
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
     - unchanged (sign-off frozen check), 69 cells added
     - unchanged, base layers and held layers too (sign-off frozen check), 0 cells added
     - 
     - 
     - 
     - 
