# check: memory_row
# Result memory 8 unmirrored in place, so that its pins face west, away from its channel
set inst [[ord::get_db_block] findInst u_result_w0.u_bank0.u_ram]
set x [[$inst getBBox] xMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
lassign [$inst getLocation] location_x location_y
$inst setLocation [expr {$location_x - ([[$inst getBBox] xMin] - $x)}] $location_y
$inst setPlacementStatus FIRM
