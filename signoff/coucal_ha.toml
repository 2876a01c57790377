# Coucal-HA sign-off configuration

include = "signoff/coucal_ha.limits.toml"
name = "coucal_ha-$revision"
design = "designs/coucal_ha_$revision.json"
patience = 3

[vars]
revision = "a0"

[files]
synth = "build/$revision/results/asap7/coucal_ha/$revision/1_2_yosys.v"
odb = "build/$revision/results/asap7/coucal_ha/$revision/6_final.odb"
gds = "build/$revision/results/asap7/coucal_ha/$revision/6_final.gds"

# Port budgets the locked limits leave to the implementation
# Scan ports are quiet in the functional mode and keep the cluster budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# The slice number is a core-clock input with the cluster budget
[[timing.port]]
name = "slice_id*"
modes = ["func"]
input_ns = [0.0, 0.59]

# In shift the functional ports keep their budgets and the scan ports get 3 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# Every input is driven by a BUFx2 and every output loads 4 fF
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports the flow adds or rewires
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis, so the chains exist only in the layout"

# Sustained workload for power
[power]
workload = "test=workload"
