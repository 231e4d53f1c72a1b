# layers on which the metal-only change may change wires; V5 and M6 up are held
set metal_eco_layers M2-M5
set metal_held_layers {V5 M6 V6 M7 V7 M8 V8 M9}
# least length in um of the old wire segment on which a branch ends
set metal_tap_length 1.0
# reach in um around an old load pin within which a branch to it finds no
# old shape below the held layers in the routing session, unless a design's
# own settings give it
if {![info exists metal_tap_clearance]} {
  set metal_tap_clearance 0.0
}
