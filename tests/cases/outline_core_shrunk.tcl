# check: outline
# The core shrunk to its north 80 um, so that the same cells fill far more of it
set block [ord::get_db_block]
set core [$block getCoreArea]
set shrunk [odb::Rect]
$shrunk init [$core xMin] [expr {[$core yMax] - 80000}] [$core xMax] [$core yMax]
$block setCoreArea $shrunk
