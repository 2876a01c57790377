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
