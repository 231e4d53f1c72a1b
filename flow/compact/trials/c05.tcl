# as c02, with a 2.16 um routing gap through each histogram block
set histogram_gap 2.16
