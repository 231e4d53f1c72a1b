# layers on which the metal-only change may change wires; V5 and M6 up are held
set metal_eco_layers M2-M5
set metal_held_layers {V5 M6 V6 M7 V7 M8 V8 M9}
# least length in um of the old wire segment on which a branch ends
set metal_tap_length 1.0
