# 8-bit derivative of the low-power revision: read after flow/settings.tcl and
# the revision's flow/lp/settings.tcl, with the cost-reduced slot's outline and
# floorplan.

# floorplan
set frozen_die {144.18 96.12}
set metric_stores 2

# Both stores stand in the second column, which gave more slack on the ACS
# loops and no global-route overflow (trials e01 and e02).
set west_columns {
  0.0  {bank bank bank bank}
  12.0 {store store}
}

# routing gap and channel caps as in the compact derivative
set histogram_gap 4.32
set histogram_channel_density {87 58}

# The outline is frozen, so this only states its starting utilization
# (8-bit derivative, Budget).
set start_utilization 0.579
