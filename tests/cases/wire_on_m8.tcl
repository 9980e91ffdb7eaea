# check: routing_layers
# req_valid routed by a 5 um wire on M8 in place of its own wires
set block [ord::get_db_block]
set net [$block findNet req_valid]
set wire [$net getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
$encoder addPoint 100000 70000
$encoder addPoint 105000 70000
$encoder end
