# kit
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_64x21 fakeregfile_128x64}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# timing
set timing_corner slow

# Weak cells crowd the pins. Repair may size scan flops, latches and clock
# gates, but never use a flop without scan or a falling-edge register.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL*}

# floorplan
set site_name asap7sc7p5t
set start_utilization 0.48
set aspect_ratio 1.5
set core_margin 1.08

# die width and height, frozen with the RTL
set frozen_die {168.48 112.32}

# macro origins sit on multiples of this pitch in y, where rows and M4 tracks coincide
set macro_y_pitch 2.16
set macro_halo 1.08
# west macro columns: offset from the core's west edge, then the macros south to north
set west_columns {
  0.0  {bank bank bank bank}
  12.0 {store store store}
}
# forward-metric store macros, one for each 64 bits of the metric word
set metric_stores 3
set histogram_channel 12.96
# extra room between the two macros of a histogram column, on the macro grid
set histogram_gap 0.0
# highest cell density in each histogram channel, west to east, in percent
set histogram_channel_density {}
set hold_room_width 2.16
set macro_pin_via_layer M5
set macro_pin_keepout 0.1

set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 2.16}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 2.7}
set m7_strap {width 0.544 spacing 0.128 pitch 10.8 offset 5.4}
set m8_strap {width 1.6 spacing 1.0 pitch 10.8 offset 2.7}
set m9_strap {width 1.6 spacing 1.0 pitch 10.8 offset 2.7}
set macro_m5_strap {width 0.216 spacing 0.096 pitch 2.16 offset 0.54}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set supply_pin_layer M9

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
set m8_m9_resistance {M8 8.4e-3 M9 8.9e-3}
set route_adjustment 0.25

# placement
set place_density 0.62
set timing_driven 1
set spare_cells 1

# spare cells: 1.25 times the new cells of the trial ECO synthesis by master,
# and a few general gates (Altair-MAP late change, Spare cells)
set spare_threshold R
set spare_channel_mix {
  OR2x2 80 AND4x1 32 INVx1 14 BUFx4 10 AND2x2 4 AND5x1 3 AND3x1 2 OAI22x1 2
  NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 XOR2x2 1
}
set spare_read_mix {
  INVx1 13 OR2x2 4 AO221x1 3 AO32x1 3 OA332x1 3 AND2x2 2 AND4x1 2 OA211x2 2 OA21x2 2 OR3x1 2
  NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 XOR2x2 1
}
set spare_channel_flops 2
set spare_read_flops 4
set spare_read_axi_flops 0
set spare_logic_places {}
set spare_logic_mix {}

# scan
set scan_chains 8
set scan_strip_height 5.4
set lockup_master DLLx1_ASAP7_75t_R
set scan_en_buffer BUFx4_ASAP7_75t_R
set scan_en_leaf_fanout 32

# repair
set port_buffer BUFx2_ASAP7_75t_R
set setup_margin 0.0
set relaxed_flop_slack 0

# clock tree
set divider_gate u_clock_gen.*
set divider_master ICGx2_ASAP7_75t_SL
set tap_split 0.5
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_buffer_distance 100.0
# M6 and M7 allow no wire of twice the least width (their width table starts
# 0.032, 0.16), so the trunk rule doubles the spacing alone.
set trunk_ndr {width 1 spacing 2 layers M6:M7}
set trunk_layers M6-M7
set branch_buffer BUFx12f_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_root_buffer BUFx12f_ASAP7_75t_SL
set gate_drive_distance 10.0
set macro_leaf_buffer BUFx16f_ASAP7_75t_SL
set macro_gate_masters {ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set clock_wire_layer M5
set balance_buffer BUFx4_ASAP7_75t_SL
set balance_tolerance 5
set balance_step 20
set balance_rounds 12
set balance_trim_buffers {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set forward_port axi_clk_out
set forward_buffer BUFx4_ASAP7_75t_SL
set hold_margin 20

# global route
set route_repair 1
set route_start_slack -20

# detailed route and fill
set route_end_iterations 64
set fill_masters {}
foreach vt {R L SL} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${base}_ASAP7_75t_$vt
  }
}
