include = "signoff/rach_part.limits.toml"
design = "designs/rach_part.json"

[files]
synth = "build/rach_part/1_synth.v"
def = "build/rach_part/6_final.def"
gds = "build/rach_part/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rach_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rach_part_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# PORT BUDGETS
# Derived from the top floorplan in the constraint budgets note. The scan ports take the budgets of the
# other spine ports in the functional mode; all ports share one loose budget in scan shift.
[[timing.port]]
name = "nrg_in_*"
modes = ["func"]
input_ns = [0.03, 0.2]

[[timing.port]]
name = "nrg_in_*"
modes = ["shift"]
input_ns = [0.03, 2.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.18]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["nrg_in_valid", "scan_mode"]
reason = "the neighbour's lanes are valid in exactly the cycles of the partition's own (held by the lane-alignment assertions), so the add needs no qualifier and nrg_in_valid is read only by those assertions; scan_mode belongs to the scan interface, but the partition has no reset synchronizer or test multiplexer that uses it"
