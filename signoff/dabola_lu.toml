include = ["signoff/dabola_lu.limits.toml", "signoff/dabola_lu.bumps.toml"]
design = "design.json"

# The strip with its eight partitions is checked flat, so every tool takes
# several times as long as on one partition.
patience = 3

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
reason = "scan flip-flops are swapped after floorplan, stitched by location after global placement and put in order by clock leaf after the clock tree"

[[inserted]]
hold = { "lu_column/scan_in*" = 0, "lu_column/ring_scan_in" = 0 }
stage = "layout"
reason = "the top's stitching puts its own scan flip-flops ahead of the partition chains, and a partition reads these pins only in shift mode"

# CLOCK CROSSINGS
# The top's ring node is the only place in the strip where clk and ring_clk
# meet, built as the partition's: each half of the access and reset
# handshakes crosses through a two-flop lu_sync, and the data beside them is
# held until the other side has seen the synchronized request.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_ack", "u_ring_node.core_reset_ack", "u_ring_node.core_reset_req", "u_ring_node.ring_req", "u_ring_node.ring_reset_ack", "u_ring_node.ring_reset_req"]
reason = "handshake levels, each into a two-flop lu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_data", "u_ring_node.held_address", "u_ring_node.held_write"]
to = ["u_ring_node.reg_wdata", "u_ring_node.reg_addr", "u_ring_node.access_write"]
reason = "ring-side access fields, held from the request until the core's acknowledge and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_read_data"]
to = ["u_ring_node.read_result"]
reason = "read data, held by the core until the ring side's acknowledge and taken by the ring side only on the synchronized core acknowledge"
