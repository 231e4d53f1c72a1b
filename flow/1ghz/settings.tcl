# timing
# Repair takes LVT by default and SLVT where a path needs it, as synthesis does.
lappend dont_use *_ASAP7_75t_R

# placement
# Spare cells of the second revision, LVT like the logic that they would
# join. The histogram channels keep the late change's mix. The read
# multiplexer's adds 1.25 times the interrupt's cones, whose AND2 gates
# the 800 MHz part lacked. The logic arrays take the masters that the
# grade's synthesis uses most, in proportion. Each place has one core
# clock flop, so that each chain has one, and two more on axi_clk stand
# beside the register slave (Floorplan, Spare cells).
set spare_threshold L
set spare_read_mix {
  INVx1 13 AND2x2 10 OR2x2 7 AO221x1 5 OA332x1 5 NOR2x1 4 OR3x1 4 AO32x1 3 AOI21x1 3
  AND4x1 2 OA211x2 2 OA21x2 2 OAI22x1 2 NAND2x1 2 OAI21x1 1 XOR2x2 1
}
set spare_logic_mix {
  INVx1 6 AO32x1 4 FAx1 3 MAJx2 2 OR2x2 2 AND2x2 2 AO221x1 2 AO21x1 2
  NOR2x1 2 OAI22x1 1 NAND2x1 1 XOR2x2 1 OA21x2 1 AOI21x1 1
}
set spare_channel_flops 1
set spare_read_flops 2
set spare_read_axi_flops 2
set spare_logic_places {
  forward_acs {u_detector.u_forward_acs.metric*} 1
  backward_acs {u_detector.u_backward_acs.metric*} 1
  llr {u_detector.u_llr.quarter_max* u_detector.u_llr.group_max*} 2
}

# repair
set port_buffer BUFx2_ASAP7_75t_L
# RVT flops cost their paths about 30 ps, and placement reads the LLR output
# stage about 50 ps better than the routed layout, so only flops with 300 ps
# to spare are swapped
set relaxed_flop_slack 300
