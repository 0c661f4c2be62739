# Self-test pins of the compact outline
# They take free tracks on the south edge between ring_in and clk_ring, next to
# the ring logic that samples and drives them.

place_pin -pin_name {mbist_start} -layer Metal2 -location {815.52 0.36} -pin_size {0.2 0.72}
place_pin -pin_name {mbist_done} -layer Metal2 -location {816.48 0.36} -pin_size {0.2 0.72}
place_pin -pin_name {mbist_fail} -layer Metal2 -location {817.44 0.36} -pin_size {0.2 0.72}
