# Coucal-HA

Coucal-HA is one home-agent and snoop-filter slice of a 24-slice CPU-GPU server chip, in ASAP7 at 850 MHz. It routes its own cluster's requests to their home slice (the line address modulo 24), and for the lines homed here it orders requests per line in a conflict tracker, looks them up in a 4,096-entry directory held in eight 256x128 SRAM macros, and sends snoops, memory requests and completions over credit-based mesh-stop channels. Deferred requests wait in two 128x64 macros. Two revisions come from one RTL tree: A0, the base, and B0, which adds read combining.

![A0 signed off, run 046](runs/046-final-units.png)

The picture is run 046's final A0 database, the one signed off, cells only: the eight directory macros in the north row (bank 0 west, bank 1 east) with their logic channels, the deferred-queue pair in the south strip, and the cells coloured by unit (tracker blue, bank 0 purple, bank 1 cyan, deferred queue orange, ingress green, egress teal, selector red, decision magenta, snoop sequencer lime, configuration brown, clock buffers and gates yellow). The clock pin is the yellow square at the southwest corner.

## Status

A0 is signed off (run 046): `make signoff REVISION=a0` gives SIGNOFF PASS with 29 checks passed, and every own check passes, with setup at the slow corner +5.4 ps and hold at the fast corner +1.6 ps on the extracted parasitics (figures in `runs/signoff.csv`). Its database is the one that run 045 signed off at commit e519c07, with the ring node ECO: seven cells added, placed with every other cell locked, and 26 nets routed again among the kept wires. The ECO mends a fault at the ports of both revisions. A core reset of a few core cycles that met a ring write could let the core perform the write while the reply carried the error flag, or clear the register while the reply carried none. `rtl/` and `tb/` hold A0's RTL and testbench as run 045 signed them off, and the patch in `eco/` carries the mend and its testbench run (`ring_interrupt`) into a copy under `build/eco/src`, which both design descriptions, B0's flow and A0's ECO stages read. The frozen database's closure rests on a density cap of 55% over the south strip during global placement (runs 040 and 041), a fresh global route before the global-route stage's last repair, the setup ECO on the extraction and the threshold-voltage ECO (runs 042 and 045). `signoff`'s drc ran the deck on 62 of the die's 308 windows, as the command draws them, so the other windows were not checked. `signoff run --release` has not been run at this RTL. B0 is not signed off: it has no routed database. Its placement caps the south strip at 80%, the middle channel at 25% and the placer's target density at 0.90, and its global-route stage ends without overflow at -9.2 ps of setup, but 16 bins of the strip are over the usage gate ahead of detailed routing (97.0% at the fullest, against 92%), so the flow stops there. A detailed route started past the gate as a probe still had 58,337 violations after three passes and was stopped (run 043). B0's layout figures are of the RTL before the mends of commit d1f1a34 and of the ECO patch.

A0's layout figures below come from run 046's sign-off, or from the runs named; B0's come from the runs named. The testbench figures are of the current RTL, with the ECO patch. The closure note in doc/ gives the margins of both revisions and what the read combining cost, and the integration note what the chip needs from a slice.

| Target | Specification | A0 | B0 |
|---|---|---|---|
| Sustained lookups per cycle | at least 0.85 | 0.898 (testbench `workload`) | 0.892 (testbench `workload`) |
| Lookup latency without contention | at most 8 cycles | 7 or 8 cycles (`latency`) | 7 or 8 cycles (`latency`) |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack at least 0 | +5.4 ps, `signoff` on extracted parasitics (run 046) | -9.2 ps at the end of the global-route stage, +0.9 ps after the tree (run 043) |
| Hold at FF | slack at least 0 | +1.6 ps, `signoff` on extracted parasitics (run 046) | +8.8 ps at the end of the global-route stage (run 043) |
| Utilization at placement | 51% (A0), about 55% (B0) | 52.4% (runs 044 and 045) | 56.5% (run 043) |
| Outline | about 3:2, frozen | die 216.0 by 133.9 um (1.61), 28,926 um2 | the same outline and pin order |
| Placed cells | measured size | 54,952 at placement (run 044), 57,565 routed (run 046) | 60,152 at placement (run 043) |
| SLVT share | at most 28% | 2.6% of 57,565 cells (run 046) | not built |
| Clock insertion, skew | at most 350 ps, 80 ps | 309.9 ps, 49.8 ps on extracted parasitics (run 046) | not measured on a route |
| Routing | M1 to M7, clean | `signoff` routing, drc (62 of 308 windows) and lvs pass (run 046) | global route without overflow; 16 strip bins over the 92% usage gate, not routed in detail (run 043) |
| Static IR drop | within 2% per rail | 1.17% on VDD, 1.12% on VSS at 60.4 mW, `signoff` ir (run 046) | not built |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches (403 of 404) | 100% of lines, 99.8% of branches (430 of 431) |
| Mutants caught | 85% of the general draw, 70% in control logic | 26 of 30, 20 of 20 | 26 of 30, 19 of 20 (one surviving mutant in the attach test) |

The RTL was frozen at commit 1863695 with the outline. Five changes followed, each with a report as its reason: the tracker keeps its own copy of the read stage's bank and set (run 014's worst path), each register that the RTL held twice is held once (run 014's `rtl` check), B0's read combining behind `COUCAL_READ_COMBINE`, the mends of commit d1f1a34 (bounded replays at a full set, the 16-bit reset epoch and the ring node's core-reset flip-flop), and the ring node's request and error flag reading the core-reset synchronizer's output (the ECO patch), each with a testbench run that fails on the RTL before it (`full_set`, `starve`, `epoch_wrap`, `ring_split`, `ring_interrupt`). A0's RTL, as the compiler sees it without the define, is unchanged by B0.

What is closed: the interface and specification, the protocol models (`make model`, A0 and B0), the RTL of both revisions, the self-checking testbench and reference model with all runs passing under `signoff` for both revisions, coverage and mutants in CI for both, the constraints of both modes, the flow to GDS with its ECO stages, deciding each stage by the content of its inputs, and A0's sign-off and hand-off views with the ring node ECO (run 046). `signoff/pending` is empty. What is open: `signoff run --release` at the current RTL, B0's route and sign-off, its hand-off views, and release 1.0.

## Known weaknesses

* A0 at the current RTL routed 61.5 ps worse than run 042 at the same point (-95.6 against -34.1 ps, run 044). Synthesis gives 2,105 more cells than at the RTL before the mend (55,009 against 52,904 with the same flow): 208 more flip-flops and about 1,900 more logic cells (run 045). Which part of the mend drew them, and whether they cost the slack, was not measured. The same-set test now reads `allocate`, which lies behind the tracker match.
* A0's setup margin is +5.4 ps (run 046), and on the frozen database the threshold-voltage ECO took the last 30.5 ps of it (run 045).
* The ring node's mend exists only as the patch in `eco/`. `rtl/` and `tb/` show A0 as run 045 signed it off, with the fault, and the next RTL freeze must take the patch in. The ECO's edit finds the synchronizer's terms in the cell that synthesis built for `core_ready`'s D input, so it serves the frozen synthesis only.
* The equivalence check's reference for A0 is the frozen synthesis with the ECO's edit, made by the same procedure as the layout's edit. A synthesis of the patched RTL (`make eco-synth`) restructures the SEC-DED syndrome trees, and 26 of their compare points were left undecided against the edited database (run 046). The rtl check compares the final netlist with the patched RTL, and 147 of its 29,143 compare points rest on random cycles rather than a proof.
* With the ECO's route, hold at the fast corner fell from +2.2 to +1.6 ps on the same path (`cl_req_data[4]` to `u_sel.skid_flit[4]`), far from the ring node. The router also moved nets that the ECO did not touch (26 rerouted against 18 touched); which of them reach that path was not traced.
* The `ring_split` run needs the probe define `COUCAL_RING_PROBE`, because it reaches inside the ring node, which `signoff`'s bench may not do. So it runs from `tb/runs.txt` only, not under `signoff` or in CI.
* A replaying miss holds the request buffer's head of its bank and set, so the requests behind that head wait too, for up to about 20 cycles in the `starve` run; the workload's figure did not change. The reset epoch still repeats after 65,536 core-reset releases.
* B0's setup is +0.9 ps after the tree stage and -9.2 ps at the end of the global-route stage (run 043); it has not been timed on a detailed route, so whether the tracker match path, which B0 extends with the attach condition, limits it is not known.
* Four mutants of the general draw survive. Three change nothing at the ports (an opcode only the ingress filter sees, a hit flag whose miss case reads all zeros, a clock gate whose half-cycle shift no pop can meet), and one changes the completion round robin only in a pointer state that the testbench does not reach. The testbench guide lists them.
* A flit sent to the slice without a credit is dropped without a count, and the victim choice is a rotating pointer per bank rather than a per-set not-recently-used state.
* The protocol models leave out the reset epoch and uncorrectable ECC errors, and the deadlock of eviction and request entries was not reproduced at the models' size. The B0 message model runs three clusters and at most four requests a round, without transaction numbers or the two refusals (the protocol models guide lists what it leaves out).
* The SRAM macros stay enabled during scan shift, so a shift rewrites directory and deferred-queue words with whatever the shifting address and data hold. The directory sweep after the next core reset restores a valid directory.
* The testbench's snoop round passes a sequencer that leaves its round-robin mask in place after loading an entry from the decide stage. A port-trace comparison found that fault in the RTL before run 005, which has since been fixed, but the round cannot see it.
* Splitting the clock gates into copies among their registers makes each gate enable drive several copies: an eviction gate's enable reaches four copies over 150 um. Setup before repair at global routing is -85.7 ps (run 015), and repair closes it with little margin.
* Ordering the scan chains by leaf clock net lengthens the shift wiring from 20 to 36 mm between flops (run 011).
* The global placer raises any target density below 0.63 to a uniform 0.63 on this outline, so the placement has no slack to spread a crowded region: a target of 0.56 gave the same placement.
* The scan shift check cannot see a functional load moved between flops, and passed on the faulty netlist of run 012; only `equiv` and the netlist runs of the testbench found it.
* Global routing at run 014's capacity reported no overflow where run 014's detailed route left 1,747 violations, so a clean global route is a weak predictor of detailed routing in the tracker. The calibrated capacity of run 018 flagged that patch but took 28% of the horizontal capacity away and could not be met by the new netlist (run 022). Detailed routing therefore also waits on a usage gate: no 12 um bin, outside the macros, may fill M2, M4 and M6 beyond 92% of the global route's capacity, just above the fullest bin that routed clean (run 041; first set at 85% from two-pass probes, run 039). The gate rests on one full route, and it does not judge the macro row's channels, which are more than a quarter under macros at 12 um.
* The tracker's entries are placed bit-sliced: each entry's 35 line registers spread over 115 um of the south strip, so every per-entry compare, clock gate and control crosses the strip's east-west cut, which the deferred-queue macros narrow to M6 and 24 um of M2 and M4. A wider macro-row halo changed nothing, a placement screen over the patch moved the violations round the deferred-queue macros, and fences for the entries broke timing (run 039). A change to the match structure in the RTL, or the deferred-queue pair out of the strip's middle, has not been tried.
* `set_global_routing_region_adjustment` raised the capacity of the layers it was given by about five times instead of lowering it in the installed OpenROAD (run 039), so the flow derates no region of the global route.
* The global router never sees the trunk's double spacing, which returns only for the detailed router, because the global router drops the rule net by net whenever overflow is left anywhere (run 022).
* The nets that a repair on the global route makes or changes are estimated from the placement until they are routed, and the route carries about 1.27 times the estimate's wire capacitance (run 031): run 034's second timing repair ended at -0.3 ps by its own count and read -70.1 ps once its nets were routed. The stage therefore repairs slew and timing in turns (run 034). Raising the estimate to the route's figures for the whole flow made the clock worse and was not taken (run 032).
* The global-route stage's figures hold only for its own route: its end database, routed again from scratch, read -202.6 ps of setup and -22.5 ps of hold against the stage's -45.8 ps and +7.1 ps, with two long wires of the worst path on the resistive lower layers (run 034). With the layers' resistance in the route's cost for the critical nets (run 037) the stage starts from -37.0 ps instead of -317.9 ps, and its end database routed again from scratch reads -15.5 ps against the stage's +0.6 ps. On extraction after detailed routing, run 041 read -102.4 ps against the stage's +0.4 ps, and run 042, with the fresh route, -34.1 ps against -2.3 ps.
* A0's setup closes on a small margin and in part by chance: each setup ECO round routes the whole block again, and each new route moves the worst paths by tens of ps (run 045: estimates of +19.9 and -5.1 ps read -25.4 and -71.8 ps once routed; runs 041 and 042: +26.7, +21.0 and +16.0 ps read -22.6, -16.0 and -135.0 ps). The threshold-voltage ECO closes the misses left (363 cells to SLVT gave 30.5 ps in run 045) only while they stay that small. An incremental route of the ECO's nets among the kept wires stuck at 743 violations on run 041's database.
* The ECO's global route starts with no wires in the block (run 045), and the stored guides of the untouched nets do not count as demand in it, so the ECO's nets are routed without regard to congestion and left to the detailed router. With the wires in place the global router counted them as obstructions on top of the layer adjustments and detoured the ECO's nets by hundreds of micrometres (run 044); whether that also caused the estimates' misses of runs 041 and 042 was not checked.
* The global-route stage ends near zero on its own incremental routes, while a fresh route of the same netlist reads 60 to 130 ps worse; the stage therefore routes afresh before its last repair (run 042), and its last figure again rests on the incremental routes of that repair's nets. The routed database still read -34.1 ps before the ECOs in run 042, and -95.6 ps at the current RTL (run 044).
* The hold ECO's pass-through copies its input with the input's date, so each later `make` runs that two-minute pass-through again, with the same result (run 042).
* The trunk's middle node buffer stands in the fullest part of M6, over the tracker, and the global route takes its wire to the western half over twice its length and partly below M6, so that half arrives about 40 ps late and the balance on the route can only slow the other half (run 033).
* The tree stage estimates every clock wire as M6, while the leaf nets route on the signal layers and the global route detours the trunk's long wires and puts parts of them on M2 to M5. Every register arrives about 100 ps later on the global route than the tree stage estimates (runs 023 and 028). Lead buffers for the long trunk wires, routing the trunk after the other nets, balancing it on estimated wires with its root moved, and building the tree for M4 wires did not bring the clock within its limits on the global route (runs 026 and 028).
* The tree stage balances the trunk on bare pins from its second sizing pass on, because a resized buffer loses its nets' wire parasitics until the next estimate, so the balance that it reports does not hold on wires. Estimating again after each pass was tried with the root moved and came out worse at the end of the global-route stage, so the flow keeps the fault for now (run 028). Any script that resizes cells and then reads timing without a new estimate has the same hazard.
* By the acceptance rule at most 35 of the 36 request entries are live at once, so entry 35 and its logic are never used (found through a surviving B0 mutant; not confirmed by simulation). The workload figures were measured with that rule in place.
* Coverage leaves out one branch in each revision (A0 403 of 404, B0 430 of 431), the saturation arm of the 32-bit `LOOKUPS` counter, which needs 2^32 lookups. The ring node's access-phase arm that covers a request held low (the core in reset at that edge, or the previous acknowledge still high) is reached by `ring_interrupt`.

## Tools

The project needs these tools, all installed on the build machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: description, testbench, coverage, mutants, netlist checks, timing, layout and decks |
| OpenROAD-flow-scripts, OpenROAD, Yosys | synthesis, floorplan, placement, clock tree, routing, GDS |
| Verilator, Icarus Verilog | the testbench; Icarus for the scan shift and four-state netlist checks |
| KLayout | layout pictures and GDS |
| rumur (Debian package) | the protocol models, outside CI |

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs, in three groups at once: the sign-off of the description, testbench, coverage and mutants of each revision, and the A0 flow through global placement with its checks, `signoff --early` on the placed database and the floorplan checks with their bad case |
| `make signoff` | rebuilds the block to GDS through its ECOs (for A0 also the ring node ECO), runs the full `signoff` and the own checks (floorplan targets, clock insertion and skew, scan shift, four-state); `RECORD=1` records the figures in `runs/signoff.csv` |
| `make bench`, `make coverage`, `make mutants` | those `signoff` checks alone |
| `make model` | both Murphi models, about 7 minutes |
| `make synth`, `make floorplan`, `make place`, `make dplace`, `make cts`, `make eco-setup`, `make eco-vt`, `make eco-hold`, `make route`, `make final` | the flow of one revision (`REVISION=a0` or `b0`) up to that stage, one database each under `build/REVISION/` |
| `make eco-netlist`, `make eco-ring`, `make eco-final` | A0's ring node ECO under `build/a0-eco/`: the frozen synthesis with the ECO's edit (the equivalence check's reference), the signed-off routed database with the same edit, and its final database and GDS |
| `make eco-synth` | a synthesis of the patched RTL with A0's settings, for comparison only (run 046) |
| `make timing-place` | slow-corner setup and fast-corner hold of the global placement, functional mode |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, pin order, clock-pin corner, macro orientation, scan chains, routing layers and SLVT share (`CHECK_ODB` for another stage) |
| `make check-clock` | clock insertion delay, skew and SLVT share after the tree (`CHECK_ODB`, `CHECK_SPEF` for the routed block) |
| `make check-route-usage` | the gate ahead of detailed routing: no 12 um bin outside the macros fills M2, M4 and M6 beyond `ROUTE_BIN_USAGE_LIMIT` of the global route's capacity (`CHECK_ODB` for another route); `make route` runs it first |
| `make check-scan`, `make check-four-state` | scan shift through every chain and the four-state reset check on the final netlist |
| `make check-floorplan-selftest`, `make check-clock-selftest`, `make check-netlist-selftest` | each own check on its bad case, which it must reject |
| `scripts/depth_sweep.sh` | the workload's throughput at tracker depths 32 to 36 over three seeds (run 017) |
| `make pin-order` | writes `constraints/coucal_ha.pins` from the A0 placement |
| `make handoff` | the hand-off views of one revision from its final database into `build/REVISION/handoff/`: GDS, abstract LEF, Liberty at the slow and fast corners, netlists with and without physical cells, SPEF, standalone SDC of each mode, pin order and timing reports (`doc/handoff.rst`) |

The route target runs global routing (`5_1_grt.odb`), detailed routing and fill (`5_3_fillcell.odb`), two rounds of the setup ECO (`eco_setup.tcl`, giving `5_4_eco_setup_1.odb` and `5_4_eco_setup.odb`; each round routes the whole block again and keeps its input when its result is worse), the threshold-voltage ECO (`eco_vt.tcl`, giving `5_4_eco_vt.odb`: the LVT cells on paths still below 5 ps of setup slack, and the drivers of pins over their slew or capacitance limit, take their SLVT twins without any wire change) and the hold ECO (`eco_hold.tcl`, giving `5_5_eco_hold.odb`). The setup and hold ECOs take every signal wire off before their incremental global route, since the global router counts routed wires as obstructions (run 045), and then route the whole block in detail from the guides. Each ECO script reads the database named by `ECO_INPUT` and writes `ECO_OUTPUT` with its SDC beside it, both in the results folder. The last ECO's database and SDC are copied to `5_route.odb` and `5_route.sdc`, which the finish stage reads.

A0's ring node ECO (`eco_ring.tcl`, with the edit itself in `eco_ring_edit.tcl`) starts from A0's `5_route.odb` and works in `build/a0-eco/`. It adds seven cells to the ring node, places them with every other cell locked, and routes only the nets that it touched among the kept wires, so the rest of the block keeps its routes and timing. It stops unless the result routes clean and meets setup and hold on a fresh extraction. `eco_ring_synth.tcl` makes the same edit in A0's synthesized netlist, which is the reference of `signoff`'s equivalence check, while its rtl check compares the final netlist with the patched RTL. The ECO stage reads the frozen database by content, so it does not rerun when the hold ECO's pass-through rewrites that database unchanged.

CI runs three groups as background jobs: the function checks of A0, those of B0, and the flow of A0 to placement. The flow takes a quarter of `CI_JOBS` (8 unless set, and at least 2 threads), and the two function groups share the rest. Each group writes its log to `build/ci/function-a0.log`, `build/ci/function-b0.log` or `build/ci/flow.log`, which is printed when the group ends, and the summary counts the steps of all three. A group that stops without giving its counts is counted as a failed step.

### Rebuilds

A flow stage reruns when the content of its inputs changes, never because of a file date, so a fresh checkout with its `build/` linked to an existing build folder reuses every valid result. Each stage keeps the list of its inputs (file hashes and make settings) beside its results, for example `synth.inputs`, and `scripts/stage_inputs.sh` compares it with the checkout each time you run make. The list is replaced only after the stage has run. The results of one stage feed the next by date, because they are written only inside the build folder.

The stage settings are split by stage. `flow/config.mk` holds the design, synthesis, corners and constraints, and `flow/config/` holds one file for each later stage (`floorplan.mk`, `place.mk`, `cts.mk`, `route.mk`, `final.mk`) and one for the check limits. A change in one of them reruns that stage and the ones after it. A setting is kept with the first stage that reads it, so the routing layers and repair margins are in `floorplan.mk`. Any setting that you give on the make command line, other than `REVISION`, `NUM_CORES` and the check inputs, counts as an input of synthesis and so reruns the whole flow. To change a later stage alone, edit its file instead.

The latency bound of 8 cycles is checked by the testbench's `latency` run. To see that check fail, run the built bench with a tighter bound, for example `+test=latency +slice=19 +latency_bound=7` (see the testbench guide).

Build results go to `build/`, which you can make a link to a larger disk.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top `coucal_ha`, as A0 was signed off in run 045 |
| `eco/` | patches to the RTL and testbench of both revisions, applied in name order to a copy under `build/eco/src` at every make run |
| `tb/`, `model/` | the testbench, its runs, the reference model, the netlist benches and the simulation models of the 128x64 macro and the clock gate |
| `protocol/` | the Murphi models and their script |
| `constraints/` | SDC of the `func` and `shift` modes, and the pin order |
| `flow/` | the flow configuration with its settings by stage, the frozen outline, its make targets and the Tcl hooks (floorplan, power grid, scan, clock tree, repair, checks) |
| `scripts/` | CI, the full sign-off, the stage inputs and the netlist checks |
| `signoff/` | the sign-off configuration of each revision with their shared settings, the locked limits and the pending list |
| `designs/` | the design descriptions of each revision |
| `doc/` | specification, interface, design review, protocol models and testbench guides |
| `runs/` | the run records and their table, and the scripts that they name (layout pictures, calibrations, the worst path, the ECO wire-check probe) |
| `tests/cases/` | the project's own test inputs |
