g03 RVT scan flops in the 1 GHz grade, not kept
===============================================

Run r14's grade has 5,840 hold buffers, against 1,588 in the 800 MHz
design, and 14% of its cells are hold buffers.
After the tree, hold repair found 4,323 endpoints short at the fast corner,
where the 800 MHz design had 919: the grade's flops are LVT, whose clock to
output is short against the hold time of the next flop and the tree's skew.
Run g03 swapped the scan flops in as RVT at the floorplan, with the logic
left LVT, and was judged with ``signoff run --only size,slack,power,clocks,ir``
on its routed layout.

.. list-table::
   :header-rows: 1

   * - figure
     - LVT flops (r14)
     - RVT scan flops (g03)
   * - endpoints short of hold after the tree
     - 4,323
     - 1,195
   * - hold buffers, routed
     - 5,840
     - 2,454
   * - cells, routed
     - 41,931
     - 38,776
   * - cell area
     - 6,106 um2
     - 5,860 um2
   * - setup slack, func, SS
     - +101.6 ps
     - +68.3 ps
   * - hold slack, FF
     - +14.4 ps
     - +10.7 ps
   * - power at TT, workload
     - 98.41 mW
     - 97.78 mW
   * - static drop
     - 1.65%
     - 1.65%

RVT flops cut the hold buffers by 58% but took 33 ps of the setup margin and
3.7 ps of the hold margin, for 0.6% of the power.
The speed grade's setup margin is worth more than the buffers, so the change
was not kept, and the grade stays as r14 built it.
