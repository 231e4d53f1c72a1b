# timing
# Repair takes LVT by default and SLVT where a path needs it, as synthesis does.
lappend dont_use *_ASAP7_75t_R

# placement
# The spare cells were sized for the late change, which this grade's RTL
# already holds.
set spare_cells 0

# repair
set port_buffer BUFx2_ASAP7_75t_L
