# Coucal-HA

Coucal-HA is one home-agent and snoop-filter slice of a 24-slice CPU-GPU server chip, in ASAP7 at 850 MHz. It routes its own cluster's requests to their home slice (the line address modulo 24), and for the lines homed here it orders requests per line in a conflict tracker, looks them up in a 4,096-entry directory held in eight 256x128 SRAM macros, and sends snoops, memory requests and completions over credit-based mesh-stop channels. Deferred requests wait in two 128x64 macros. Two revisions come from one RTL tree: A0, the base, and B0, which adds read combining.

![A0 routed](runs/014-routed-fixed-netlist.png)

The picture is the GDS of run 014 with every layer shown: directory macros in the north row, bank 0 west and bank 1 east, with their logic channels between them, and the deferred-queue pair in the south strip.

## Status

A0 has been routed and run through the full `signoff` (run 014), and is not signed off. B0 is not built yet. The block is one flat level, so there is no hierarchy to time flat. The table gives each target of the specification against the latest measured figure and the run that made it. Figures that rest on the SRAMs' typical-only timing views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookups per cycle | at least 0.85 | 0.898 (A0, `TRACKER_DEPTH` 36) | testbench `workload`, slice 11 |
| Lookup latency without contention | at most 8 cycles | 7 or 8 cycles in every case | testbench `latency` |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack at least 0 | -33.0 ps after repair on global-route parasitics; -112.7 ps routed and extracted (`signoff`), 775 endpoints | run 014 |
| Hold at FF | slack at least 0 | -10.1 ps after repair on global-route parasitics; -2.3 ps routed and extracted (`signoff`), two scan inputs | run 014 |
| Utilization | 51% (A0) | 51.3% at placement; 57.1% routed | runs 007, 014 |
| Outline | about 3:2 | die 216.0 by 133.9 um (1.61), frozen | run 007 |
| Placed cells | about 50,000 | 53,504 at placement, 57,829 routed | runs 011, 014 |
| SLVT share | at most 28% | 3.4% of 57,829 (the clock tree) | run 014 |
| Clock insertion, skew | at most 350 ps, 80 ps | 415.4 ps, 102.9 ps (extracted); 357.1 ps and a spread of 83.6 ps at global route with the gates among their registers | runs 014, 015 |
| Routing | M1 to M7, no global-route overflow | no overflow at global routing; 1,925 router violations after seven iterations, 1,747 of them in one patch of the tracker | run 014 |
| Static IR drop | within 2% per rail | 1.37% VDD, 1.32% VSS (estimate, 62.3 mW) | run 014 |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | CI |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 | CI |

The RTL is frozen at commit 1863695, and the outline with it: a die of 216.000 by 133.920 um and a core of 213.840 by 131.760 um (`flow/outline.mk`), which the A0 netlist fills to 51.3% at placement. From here on an RTL change needs a reason from a report, a review or a failing test.

What is closed: the interface and specification, the protocol models (`make model`), the full A0 RTL at its chosen depth, the self-checking testbench and reference model with all 12 runs passing under `signoff`, coverage and the mutation check, the constraints of both modes, placed timing within 5% of the period (run 007), and the flow through the clock tree and timing repair with its floorplan, power-grid, scan and clock-tree scripts, with make targets on to GDS and the full sign-off. What is open stands in `signoff/pending` with its figure and reason.

Open: the routed database of run 014 passes `equiv`, all 24 netlist runs of the testbench, the scan shift and the four-state check, and its power and static IR drop are within the limit. Its `rtl` check fails only on registers that it cannot pair, because synthesis merged registers that the RTL holds twice. Synthesis now keeps them apart, and the check passes on the synthesized netlist (run 016). Detailed routing leaves 1,925 violations after seven iterations, 1,747 of them in one patch of the south strip where the tracker's line comparators meet the clock gates of all tracker entries and the BUFx24 subtrees under them, and that patch also holds the 80 shorts and the deck markers that `signoff` finds. Setup misses by 112.7 ps and hold by 2.3 ps after routing, the clock misses both of its targets (415.4 ps and 102.9 ps extracted), 25 clock pins exceed the clock-slew limit at the typical corner, 386 pins exceed the slew limit at the slow corner, and the routed utilization is 57.1%. The committed tree stage now splits every clock gate into copies among its registers, with no buffers below them, buffers each SRAM clock pin, and repairs slew and capacitance with a 25% margin (run 015). On global-route parasitics that takes the subtree buffers out of the patch, meets setup and hold, clears the slew misses, and brings the latest clock arrival to 357.1 ps, but 63 clock pins of the tracker's line registers stay above 60 ps at the slow corner, and none of it has been detail-routed yet. The hold ECO on the routed database (`make eco-hold`) is written but has not run, and the cell count is above the planned 50,000 because the RTL needs more cells per tracker entry than planned while depth 32 misses the throughput target. Run 014 routed with `DETAILED_ROUTE_END_ITERATION=6` on the make command line, so that the rest of the flow could follow in the time; `make final` alone routes until the router stops.

## Known weaknesses

* The tracker match path, which B0 extends with the attach condition, had only 10 to 16 ps of slack in an earlier placement of the A0 RTL, against the 15% that the plan keeps for B0.
* Four mutants of the general draw survive. Three change nothing at the ports (an opcode only the ingress filter sees, a hit flag whose miss case reads all zeros, a clock gate whose half-cycle shift no pop can meet), and one changes the completion round robin only in a pointer state that the testbench does not reach. The testbench guide lists them.
* A flit sent to the slice without a credit is dropped without a count, and the victim choice is a rotating pointer per bank rather than a per-set not-recently-used state.
* The protocol models leave out the reset epoch, B0 and uncorrectable ECC errors, and the deadlock of eviction and request entries was not reproduced at the models' size.
* The SRAM macros stay enabled during scan shift, so a shift rewrites directory and deferred-queue words with whatever the shifting address and data hold. The directory sweep after the next core reset restores a valid directory.
* The testbench's snoop round passes a sequencer that leaves its round-robin mask in place after loading an entry from the decide stage. A port-trace comparison found that fault in the RTL before run 005, which has since been fixed, but the round cannot see it.
* Splitting the clock gates into copies among their registers makes each gate enable drive several copies: an eviction gate's enable reaches four copies over 150 um. Setup before repair at global routing is -85.7 ps (run 015), and repair closes it with little margin.
* The RTL holds a few registers twice (`request_looked` and `request_cmp_due` in the tracker, the selector's destination bits and the line's low bits, `running` and the released core reset). Synthesis keeps both copies of each (`keep_registers.tcl`, run 016), 38 flip-flops in all, so that the `rtl` check can pair every register of the RTL.
* Ordering the scan chains by leaf clock net lengthens the shift wiring from 20 to 36 mm between flops (run 011).
* The global placer raises any target density below 0.63 to a uniform 0.63 on this outline, so the placement has no slack to spread a crowded region: a target of 0.56 gave the same placement.
* The scan shift check cannot see a functional load moved between flops, and passed on the faulty netlist of run 012; only `equiv` and the netlist runs of the testbench found it.
* The saturation arm of the 32-bit `LOOKUPS` counter needs 2^32 lookups and is the one branch that coverage leaves out.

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
| `make test` | what CI runs: sign-off of the description, testbench, coverage and mutants, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan checks with their bad case |
| `make signoff` | rebuilds the block to GDS, runs the full `signoff` and the own checks (floorplan targets, clock insertion and skew, scan shift, four-state); `RECORD=1` records the figures in `runs/signoff.csv` |
| `make bench`, `make coverage`, `make mutants` | those `signoff` checks alone |
| `make model` | both Murphi models, about 7 minutes |
| `make synth`, `make floorplan`, `make place`, `make dplace`, `make cts`, `make route`, `make final` | the flow of one revision (`REVISION=a0` or `b0`) up to that stage, one database each under `build/REVISION/` |
| `make timing-place` | slow-corner setup and fast-corner hold of the global placement, functional mode |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, pin order, clock-pin corner, macro orientation, scan chains, routing layers and SLVT share (`CHECK_ODB` for another stage) |
| `make check-clock` | clock insertion delay, skew and SLVT share after the tree (`CHECK_ODB`, `CHECK_SPEF` for the routed block) |
| `make check-scan`, `make check-four-state` | scan shift through every chain and the four-state reset check on the final netlist |
| `make eco-hold` | the hold ECO on the routed database: delay cells planned on extracted parasitics, then placed and routed (written, not yet run) |
| `make check-floorplan-selftest`, `make check-clock-selftest`, `make check-netlist-selftest` | each own check on its bad case, which it must reject |
| `make pin-order` | writes `constraints/coucal_ha.pins` from the A0 placement |

The latency bound of 8 cycles is checked by the testbench's `latency` run. To see that check fail, run the built bench with a tighter bound, for example `+test=latency +slice=19 +latency_bound=7` (see the testbench guide).

Build results go to `build/`, which you can make a link to a larger disk.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top `coucal_ha` |
| `tb/`, `model/` | the testbench, its runs, the reference model, the netlist benches and the simulation models of the 128x64 macro and the clock gate |
| `protocol/` | the Murphi models and their script |
| `constraints/` | SDC of the `func` and `shift` modes, and the pin order |
| `flow/` | the flow configuration, the frozen outline, its make targets and the Tcl hooks (floorplan, power grid, scan, clock tree, repair, checks) |
| `scripts/` | CI, the full sign-off and the netlist checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `designs/` | the design descriptions of each revision |
| `doc/` | specification, interface, design review, protocol models and testbench guides |
| `runs/` | the run records and their table |
| `tests/cases/` | the project's own test inputs |
