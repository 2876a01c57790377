# Coucal-HA B0 sign-off

include = ["signoff/coucal_ha.limits.toml", "signoff/coucal_ha_common.toml"]
name = "coucal_ha-b0"
design = "designs/coucal_ha_b0.json"
patience = 3

[files]
synth = "build/b0/results/asap7/coucal_ha/b0/1_2_yosys.v"
odb = "build/b0/results/asap7/coucal_ha/b0/6_final.odb"
gds = "build/b0/results/asap7/coucal_ha/b0/6_final.gds"
