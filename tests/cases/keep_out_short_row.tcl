# check: keep_outs
# A 10 um row in the channel of key memories 0 and 2
set block [ord::get_db_block]
set left [[$block findInst u_key_w0_h0.u_bank0.u_ram] getBBox]
set site [[lindex [$block getRows] 0] getSite]
set y [expr {[$left yMin] + 270 * 20}]
odb::dbRow_create $block case_row $site [expr {[$left xMax] + 2160}] $y R0 HORIZONTAL 185 54
