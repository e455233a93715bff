# Two pins, written by hand for the bad cases of the pin position check.
place_pin -pin_name {smp_valid} -layer M4 -location {0.042 60.204} -pin_size {0.084 0.024}
place_pin -pin_name {dec_valid} -layer M4 -location {177.186 41.004} -pin_size {0.084 0.024}
