include = "signoff/lu_column.limits.toml"
design = "designs/lu_column.json"

[files]
synth = "build/flow/lu_column/1_2_yosys.v"
odb = "build/flow/lu_column/6_final.odb"
gds = "build/flow/lu_column/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lu_column_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lu_column_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "ring_scan_in", "ring_scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped after floorplan and stitched by location after global placement"
