# one store above the banks, two in the second column; channels free, no gap
set histogram_channel_density {}
set histogram_gap 0.0
