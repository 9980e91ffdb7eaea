# Cordoba-FDB revision A0, the flat block
include = "signoff/cordoba_fdb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cordoba_fdb/synth/1_synth.v"
odb = "build/cordoba_fdb/final/6_final.odb"
gds = "build/cordoba_fdb/final/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/cordoba_fdb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cordoba_fdb_shift.sdc"]

# Scan ports in the functional mode, budgeted like the request and result buses
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.4]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
