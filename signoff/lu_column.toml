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

# PORT BUDGETS
# Each side of a strip-edge port keeps at most 45% of the period, so the outside
# takes 55% (611 ps). The SDC's minimum delays are the boundary hold allowance
# (75 ps at SS, 40 ps at FF), so every corner stays at or below -40 ps.
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_scan_*"]
modes = ["func"]
input_ns = [-0.040, 5.0]
output_ns = [-0.040, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.040, 0.611]
output_ns = [-0.040, 0.611]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.040, 4.0]
output_ns = [-0.040, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
