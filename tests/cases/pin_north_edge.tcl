# check: pins
# req_valid moved to the north edge
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name req_valid -layer M5 -location [list 100.008 [expr {[$die yMax] / 1000.0}]] -pin_size {0.024 0.3} -force_to_die_boundary
