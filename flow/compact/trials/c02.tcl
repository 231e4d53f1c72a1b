# as c01, with each channel's density capped
set histogram_gap 0.0
