include = ["signoff/dabola_lu.limits.toml", "signoff/dabola_lu.bumps.toml"]
design = "design.json"

[files]
synth = "build/flow/dabola_lu/1_2_yosys.v"
odb = "build/flow/dabola_lu/6_final.odb"
gds = "build/flow/dabola_lu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dabola_lu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dabola_lu_shift.sdc"]

# MACROS
[[macro]]
name = "lu_column"
lef = "build/flow/lu_column/lu_column.lef"
gds = "build/flow/lu_column/6_final.gds"
lib = { slow = "build/flow/lu_column/lu_column_slow.lib", typical = "build/flow/lu_column/lu_column_typical.lib", fast = "build/flow/lu_column/lu_column_fast.lib" }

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
