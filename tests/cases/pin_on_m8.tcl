# check: routing_layers
# evt_ready moved from M4 to M8 on the east edge
set block [ord::get_db_block]
set box [[$block findBTerm evt_ready] getBBox]
place_pin -pin_name evt_ready -layer M8 -location [list [expr {[$box xMax] / 1000.0}] [expr {[$box yMin] / 1000.0}]] -pin_size {0.3 0.04} -force_to_die_boundary
