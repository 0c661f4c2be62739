# Self-test pins of the compact outline
# They follow the last pin of the south edge, so that every earlier pin keeps
# its neighbours and the edge's order only gains three pins at its end.

place_pin -pin_name {mbist_start} -layer Metal2 -location {1051.68 0.36} -pin_size {0.2 0.72}
place_pin -pin_name {mbist_done} -layer Metal2 -location {1052.64 0.36} -pin_size {0.2 0.72}
place_pin -pin_name {mbist_fail} -layer Metal2 -location {1053.6 0.36} -pin_size {0.2 0.72}
