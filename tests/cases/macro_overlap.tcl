# check: macros
# Result memory 9 moved onto result memory 8
set block [ord::get_db_block]
set left [$block findInst u_result_w0.u_bank0.u_ram]
set right [$block findInst u_result_w0.u_bank1.u_ram]
$right setPlacementStatus PLACED
$right setLocation [expr {[[$left getBBox] xMin] + 5000}] [[$left getBBox] yMin]
$right setPlacementStatus FIRM
