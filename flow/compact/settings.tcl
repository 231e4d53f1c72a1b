# Compact derivative of the low-power revision: read after flow/settings.tcl
# and the revision's flow/lp/settings.tcl, with the smaller slot's outline and
# floorplan.

# floorplan
set frozen_die {151.47 100.98}

# Three stores no longer stack in one column, so one stands above the banks.
set west_columns {
  0.0   {bank bank bank bank store}
  14.04 {store store}
}

# A routing gap through the middle of each histogram block, where the routes
# across the blocks crowd the pin edges.
set histogram_gap 4.32

# Each histogram channel's cells are held to the production part's placed
# density (39.6 and 29.5 %, run l02). Global placement fills a capped channel
# to about 0.43 of its cap, and later stages add 2 and 4 points.
set histogram_channel_density {87 58}

# The outline is frozen, so this only states its starting utilization
# (Compact derivative, Budget).
set start_utilization 0.595
