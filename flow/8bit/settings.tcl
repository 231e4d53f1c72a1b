# 8-bit derivative of the low-power revision: read after flow/settings.tcl and
# the revision's flow/lp/settings.tcl, with the cost-reduced slot's outline and
# floorplan.

# floorplan
set frozen_die {144.18 96.12}
set metric_stores 2

# one store above the banks, the other in the second column
set west_columns {
  0.0   {bank bank bank bank store}
  14.04 {store}
}

# routing gap and channel caps as in the compact derivative
set histogram_gap 4.32
set histogram_channel_density {87 58}

# The outline is frozen, so this only states its starting utilization
# (8-bit derivative, Budget).
set start_utilization 0.585
