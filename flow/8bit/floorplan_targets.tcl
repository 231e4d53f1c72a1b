# the derivative's own outline, starting utilization, macros and store column
set target_utilization 57.9
set target_die {144.18 96.12}
set target_die_area 14000.0
set target_store_offsets {12.0}
set target_macros {bank 4 store 2 histogram 8}
