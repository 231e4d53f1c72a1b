# the derivative's own outline, starting utilization and store columns
set target_utilization 59.5
set target_die {151.47 100.98}
set target_die_area 15300.0
set target_store_offsets {0.0 14.04}
