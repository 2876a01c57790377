# Runs

Figures are at the slow corner in functional mode (scan enable and test mode
held low), with 5% derates and 35 ps setup uncertainty; hold is at the fast
corner with 8 ps. Clocks are ideal up to placement and propagated once the
tree is built. Utilization is standard cells and taps over the core outside
the macros. Overflow is the share of placer tiles over capacity up to
placement, and the global router's congested cells after it; DRC counts
placement violations. Area is standard cells and taps. The SRAM timing rests
on the macros' typical-only views, so every figure is an estimate.

| run | stage reached | WNS (ps) | TNS (ns) | hold (ps) | overflow | DRC | area (um2) | cells | utilization |
|---|---|---|---|---|---|---|---|---|---|
| [001](001-first-placement.rst) | detailed placement | -310 | -482.8 | -7.1 | 2.8% | 0 | 10,690 | 74,016 | 53.2% |
| [002](002-lvt-mapping.rst) | global placement | -205 | -74.3 | -4.1 | 5.0% | not run | 10,072 | 67,860 | 52.5% |
| [003](003-placement-new-rtl.rst) | detailed placement | -277 | -87.3 | -5.3 | 4.7% | 0 | 10,199 | 68,354 | 52.6% |
| [004](004-snoop-pick.rst) | global placement | -105 | -16.1 | -8.8 | 3.8% | not run | 8,505 | 55,552 | 51.0% |
| [005](005-decide-stage.rst) | detailed placement | -62.8 | -1.3 | -7.6 | 4.1% | not run | 8,312 | 53,557 | 51.3% |
| [006](006-fresh-register.rst) | detailed placement | -62.2 | -3.9 | -7.5 | 4.7% | not run | 8,471 | 55,130 | 50.8% |
| [007](007-loop-outcome.rst) | detailed placement | +23.8 | 0.0 | -9.0 | 3.9% | not run | 8,319 | 53,564 | 51.3% |
| [008](008-clock-tree.rst) | global route, stopped with overflow | +4.4 (after tree and repair) | 0.0 | +8.6 | about 5,100 congested cells (global route) | not run | not read | 60,522 | not read |
| [009](009-global-route.rst) | global route, repair stopped | +0.06 (global route) | 0.0 | -50.1 (global route) | none (global route) | not run | 8,319 (placement) | 60,515 | 51.3% (placement) |
| [010](010-scan-order.rst) | detailed route, stopped | +0.085 (global route) | 0.0 | -53.4 with 10 ps margin (global route) | none (global route) | not run | not read | 57,297 (after the tree) | not read |
| [011](011-gates-at-registers.rst) | detailed route, stopped | -2.0 (global route) | 0.0 | +5.2 (global route) | none (global route) | 1,623 router violations after eight iterations | not read | 57,041 (after the tree) | not read |
| [012](012-first-routed.rst) | routed (seven router iterations), GDS, full `signoff` | -82.4 (extracted) | -12.24 | -3.7 (extracted) | none (global route) | 1,671 router violations, 127 deck markers | 9,123 (without taps) | 57,666 | 56.3% (without taps) |
| [013](013-gate-groups.rst) | global route, gate groups of 24 (not taken) | -30.6 (global route) | -0.30 | +0.1 (global route) | none (global route) | not run | not read | 56,970 (after the tree) | not read |
| [014](014-routed-fixed-netlist.rst) | routed (seven router iterations), GDS, full `signoff` | -112.7 (extracted) | -22.95 | -2.3 (extracted) | none (global route) | 1,925 router violations, 154 deck markers | 9,267 | 57,829 | 57.1% |
| [015](015-gates-among-registers.rst) | global route, clock gates split among their registers, SRAM clock buffers, slew margins | +0.1 (global route) | 0.0 | +9.3 (global route) | none (global route) | not run | not read | 55,958 (after the tree) | not read |
| [016](016-register-names.rst) | synthesis, registers kept apart for the `rtl` check | not run | not run | not run | not run | not run | not read | 53,065 (synthesis) | not read |
| [017](017-tracker-depth.rst) | testbench workload at depths 32 to 36 | not run | not run | not run | not run | not run | not run | not run | not run |
| [018](018-route-calibration.rst) | global route of run 014's netlist at five capacities | not read | not read | not read | 9,433 routing cells at the calibrated capacity (three iterations) | 1,925 router violations (run 014) | not read | 57,829 | not read |
| [019](019-trunk-placement.rst) | global route at the calibrated capacity, stopped with overflow | -8.7 (detailed placement); +1.3 after the tree | -0.10 (detailed placement) | +9.6 after the tree | 577 without the tree, 4,773 with the trunk (30 iterations each) | not run | 8,261 (placement) | 53,071 (placement) | 50.9% (placement) |
| [020](020-b0-placement.rst) | B0, detailed placement | -14.6 | -0.05 | -10.2 | not run | not run | 9,549 (placement) | 61,937 (placement) | 58.9% (placement) |
| [021](021-b0-shared-register.rst) | B0, global placement, vector in the target register | not run | not run | not run | not run | not run | 9,199 (placement) | 60,502 (placement) | 56.7% (placement) |
| [022](022-grt-capacity-and-group-trunk.rst) | global route at the calibrated capacity and at run 014's, trunk with group buffers | -0.3 after the tree | -0.00 | +10.0 after the tree | 7,322 calibrated (five iterations), 93 at run 014's capacity (30 iterations) | not run | 8,261 (placement) | 53,071 (placement) | 50.9% (placement) |
| [023](023-route-at-run-014-capacity.rst) | global route at run 014's capacity, detailed route started | -141.0 (global route) | -12.06 | -1.9 (global route) | none (17 iterations) | 22,484 after two router passes, stopped | not read | 56,330 (after the route's repair) | not read |
| [024](024-b0-tree-and-global-route.rst) | B0, tree stage and global route at run 014's capacity, stopped with overflow | -1.7 after the tree | -0.00 | +9.8 after the tree | 8,232 (30 iterations) | not run | 9,199 (placement) | 60,502 (placement) | 56.7% (placement) |
| [025](025-detailed-route-uncapped.rst) | detailed route of run 023 without an iteration cap, stopped | not read | not read | not read | none (run 023) | 2,048 router violations after nine passes, still falling | not read | 56,330 (run 023) | not read |
| [026](026-trunk-leads.rst) | global route of the tree stage, trunk with a lead buffer a group and trunk routed last (neither taken) | not read | not read | not read | not read | not run | 8,261 (placement) | 53,071 (placement) | 50.9% (placement) |
| [027](027-b0-defer-placement.rst) | B0, detailed placement and global route with the deferred-queue pair stacked or moved west (west taken) | -69.6 (west pair, detailed placement) | -3.83 | -10.4 | 166 west pair, 13,853 stack (10 iterations) | not run | not read | 60,414 (placement) | 56.7% (placement) |
| [028](028-trunk-balance-estimate.rst) | tree stage with the trunk balanced on estimated wires and the root moved, and its global-route stage (not taken) | -164.0 (global route) | -58.78 | -46.3 (global route) | none (30 iterations) | not run | not read | 55,045 (after the tree) | not read |
| [029](029-trunk-tree-and-route.rst) | tree stage and global route of trunks halving the taps, without tap buffers (not taken alone) | +1.4 after the tree (fanout 17) | 0.0 | +9.3 after the tree | none (20 iterations, run 014's capacity) | not run | 8,261 (placement) | 53,071 (placement) | 50.9% (placement) |
| [030](030-a0-defer-west.rst) | A0 with the deferred-queue pair west, tree stage and global route of two trunks, balance on the route (taken) | +0.8 after the tree | 0.0 | +9.1 after the tree | none (20 iterations, run 014's capacity) | not run | not read | 53,133 (placement) | 50.9% (placement) |
| [031](031-global-route-stage.rst) | A0 and B0 through the flow's global-route stage on the halving trunk and the west pair; estimate against route | -128.8 (A0, end of the global-route stage) | -6.04 | -5.0 (A0, global route) | A0 none; B0 352 (30 iterations) | not run | not read | 56,585 (A0, end of the global-route stage) | 50.9% (placement) |
| [032](032-estimate-calibration.rst) | A0 with the placement estimate raised to the route's wire figures, to the end of the global-route stage (not taken) | -122.9 (global route) | -2.04 | -18.5 (global route) | none | not run | not read | 57,604 (end of the global-route stage) | not read |
| [033](033-balance-before-repair.rst) | A0's global-route stage with the trunk balance ahead of the timing repair, and the trunk's route read | -193.7 (end of the global-route stage) | -9.98 | -4.8 (global route) | none (30 iterations, run 014's capacity) | not run | not read | 56,538 (end of the global-route stage) | 50.9% (placement) |
| [034](034-one-node-level.rst) | A0's global-route stage with groups of 19 taps (one node level) and slew and timing repaired again after the timing repair (taken) | -45.8 (end of the global-route stage) | -0.20 | +7.1 (global route) | none (30 iterations, run 014's capacity) | not run | not read | 56,646 (end of the global-route stage) | 50.9% (placement) |
| [035](035-router-probe.rst) | two passes of the detailed router on run 034's first database, as a probe | not read | not read | not read | none (run 034) | 19,939 violations after two passes, 12,541 in the tracker patch | not read | not read | not read |
| [036](036-repair-wire-estimate.rst) | A0's global-route stage with the route's wire figures for its repairs (not taken: no effect) | -45.8 (end of the global-route stage, as run 034) | -0.20 | +7.1 (global route) | none (30 iterations, run 014's capacity) | not run | not read | 56,646 (end of the global-route stage) | 50.9% (placement) |
| [037](037-resistance-aware-route.rst) | A0's global-route stage with resistance-aware global routing for the critical tenth of the nets (taken) | +0.6 (end of the global-route stage) | 0.00 | +10.0 (global route) | none (30 iterations, run 014's capacity) | not run | not read | 55,853 (end of the global-route stage) | 50.9% (placement) |
| [038](038-router-probe-resistance-aware.rst) | two passes of the detailed router on run 037's route, as a probe; B0 routed globally with the same flags | not read | not read | not read | A0 none (run 037); B0 overflow | 19,792 violations after two passes, 14,207 in the tracker patch | not read | not read | not read |
| [039](039-tracker-patch-placement.rst) | the tracker patch's cause, four placement attempts at the tree stage and bare global route (none taken), two router passes on the patch screen, and the usage gate ahead of detailed routing (taken) | -2.1 (halo), -1.5 (screen) after the tree; fences -607.9 before repair | not read | +9.7 (halo), +9.0 (screen) after the tree | run 037 none; halo none; screen 379; screen and halo 572 | screen: 32,588 violations after two passes, 4,035 in the patch, 16,082 west of it | not read | 55,180 (halo), 55,005 (screen) after the tree | not read |
| [040](040-strip-density-cap.rst) | density caps over the south strip at global placement (E5 to E8) with the tree stage and a bare global route; two router passes on the whole-strip cap of 55% (not taken yet) | -3.0 (cap 55%), -15.5 (cap 50%) after the tree | not read | +9.4 (cap 55%), +7.9 (cap 50%) after the tree | cap 55% none, 7 gate bins over 85%; patch cap 55% 507 | cap 55%: 10,252 violations after two passes, 3,393 in the patch, 4,470 in the macro row | not read | not read | not read |
| [041](041-strip-cap-routed.rst) | A0 with the south strip capped at 55% (taken), routed in detail to no violation, setup ECO, final and `signoff --only logic,layout,decks,timing`; B0 screens at 65% and 75% | -24.3 (routed and extracted, after the setup ECO) | -0.64 | +5.5 (extracted) | none (global route); gate 7 bins, 91.3% | 0 router violations; rtl, routing, drc, lvs pass | 8,673 (signoff) | 55,067 (final) | 50.7% (placement) |
| [042](042-fresh-route-vt-eco.rst) | A0 from the global-route stage with a fresh route before its last repair (taken), two setup ECO rounds and the threshold-voltage ECO (taken), final, full `make signoff` with SIGNOFF PASS and every own check, hand-off views | +7.6 (`signoff`) | 0.00 | +3.2 (`signoff`) | none (global route); gate fullest bin 91.2% | 0 router violations; routing, drc (62 of 308 windows), lvs pass | 8,697 (`signoff`) | 55,200 (final) | 50.7% (placement) |
| [043](043-b0-placement-screens.rst) | B0: nine placements with caps over the strip, the middle channel and the placer's target density (X9 taken), the global-route stage on X9, detailed routing started past the usage gate as a probe; A0 `signoff --release` | -9.2 (end of the global-route stage), +0.9 after the tree | -0.01 | +8.8 (end of the global-route stage) | none (X8, X9); 171 to 255 with the strip at 75%; gate fullest bin 97.0%, 16 bins over 92% | 58,337 router violations after three passes (probe, stopped) | 9,163 (cells and taps at placement) | 60,152 (placement) | 56.5% (placement) |
| [044](044-a0-mended-rtl.rst) | A0 from synthesis with the mended home side and ring node, routed in detail, one setup ECO round (dropped), stopped in round 2 | -95.6 (routed and extracted); ECO round 1 routed -795.2 (dropped) | -8.65 | -8.1 (extracted) | none (global route); gate fullest bin 89.1% | 0 router violations after 14 passes | 8,500 (cells and taps at placement) | 54,952 (placement) | 52.4% (placement) |
| [045](045-a0-eco-global-route.rst) | A0 continued from run 044's routed database with the ECO's signal wires taken off before its incremental global route (taken); setup ECO round 1 (taken), round 2 (dropped), threshold-voltage ECO, final, full `make signoff` with SIGNOFF PASS and every own check, hand-off views | +5.1 (`signoff`) | 0.00 | +2.2 (`signoff`) | none (global route of run 044); gate fullest bin 89.1% | 0 router violations; routing, drc (62 of 308 windows), lvs pass | 9,001 (`signoff`) | 57,558 (final) | 52.4% (placement) |
| [046](046-a0-ring-eco.rst) | A0 ring node ECO on run 045's signed-off database (seven cells, 18 nets touched and routed among the kept wires), final, full `make signoff` with SIGNOFF PASS and every own check, hand-off views | +5.4 (`signoff`) | 0.00 | +1.6 (`signoff`) | none (global route of run 044) | 0 router violations; routing, drc (62 of 308 windows), lvs pass | 9,001 (`signoff`) | 57,565 (final) | 52.4% (placement) |
