# Self-test pins of the full outline
# They follow the last pin of the south edge, so that every earlier pin keeps
# its neighbours and the edge's order only gains three pins at its end.

place_pin -pin_name {mbist_start} -layer Metal2 -location {1192.8 0.36} -pin_size {0.2 0.72}
place_pin -pin_name {mbist_done} -layer Metal2 -location {1193.76 0.36} -pin_size {0.2 0.72}
place_pin -pin_name {mbist_fail} -layer Metal2 -location {1194.72 0.36} -pin_size {0.2 0.72}
