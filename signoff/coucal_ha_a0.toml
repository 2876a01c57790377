# Coucal-HA A0 sign-off

include = ["signoff/coucal_ha.limits.toml", "signoff/coucal_ha_common.toml"]
name = "coucal_ha-a0"
design = "designs/coucal_ha_a0.json"
patience = 3

# A0 is the database of run 045 with the ring node ECO
# The reference of the equivalence check is the frozen synthesis with the
# ECO's edit. A synthesis of the patched RTL restructures the syndrome trees,
# and 26 of their points were left undecided against it (run 046). The rtl
# check compares the final netlist with the patched RTL.
[files]
synth = "build/a0-eco/results/asap7/coucal_ha/a0/1_synth_eco.v"
odb = "build/a0-eco/results/asap7/coucal_ha/a0/6_final.odb"
gds = "build/a0-eco/results/asap7/coucal_ha/a0/6_final.gds"

[frozen]
start = "build/a0/results/asap7/coucal_ha/a0/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO adds seven cells to the ring node and routes their nets among the kept wires, so every cell, pin and clock-tree sink of the signed-off database must stay where it was"

# The ECO's own targets: its seven cells and nothing else placed anew
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
