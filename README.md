# Coucal-HA

Coucal-HA is one home-agent and snoop-filter slice of a 24-slice CPU-GPU server chip, in ASAP7 at 850 MHz. It routes its own cluster's requests to their home slice (the line address modulo 24), and for the lines homed here it orders requests per line in a conflict tracker, looks them up in a 4,096-entry directory held in eight 256x128 SRAM macros, and sends snoops, memory requests and completions over credit-based mesh-stop channels. Deferred requests wait in two 128x64 macros. Two revisions come from one RTL tree: A0, the base, and B0, which adds read combining.

![A0 after placement](runs/004-snoop-pick.png)

The picture is the global placement of run 004: directory macros in the north row, bank 0 west and bank 1 east, with their logic channels, and the deferred-queue pair in the south strip.

## Status

A0 is at the placement stage and is not signed off. B0 is not built yet. The table gives each target of the specification against the latest measured figure and the run that made it. Figures that rest on the SRAMs' typical-only timing views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookups per cycle | at least 0.85 | 0.898 (A0, `TRACKER_DEPTH` 36) | testbench `workload`, slice 11 |
| Lookup latency without contention | at most 8 cycles | 7 or 8 cycles in every case | testbench `latency` |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack at least 0 | -105 ps at global placement (estimate, ideal clocks) | placement run 004 |
| Hold at FF | slack at least 0 | -8.8 ps at global placement, ideal clocks, before hold repair | placement run 004 |
| Utilization | 51% (A0) | 51.0% | placement run 004 |
| Outline | about 3:2 | 213.8 by 133.9 um core (1.60) | placement run 004 |
| Placed cells | about 50,000 | 55,552 at global placement | placement run 004 |
| SLVT share | at most 28% | 0% | placement run 004 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 17 of 20 | CI |
| Clock insertion, skew | at most 350 ps, 80 ps | no clock tree yet | none yet |
| Static IR drop | within 2% per rail | not run | none yet |
| Routing layers | M1 to M7, M8 and M9 for power | flow settings held by the floorplan check | CI |

What is closed: the interface and specification, the protocol models (`make model`), the full A0 RTL at its chosen depth, the self-checking testbench and reference model with all 12 runs passing under `signoff`, the mutation check, the constraints of both modes (`signoff --early` passes on the placed database), and the flow through placement with its floorplan, power-grid and scan scripts. What is open stands in `signoff/pending` with its figure and reason. Placed timing misses the 5% bound (-59 ps) by about 46 ps on the directory loop of bank 1 and the loop's outputs into the tracker, the cell count is above the planned 50,000 because the RTL needs more cells per tracker entry than planned and depth 32 misses the throughput target, and clock tree, routing, GDS and the full sign-off run have not been done. The block is one flat level, so there is no hierarchy to time flat.

## Known weaknesses

* The tracker match path, which B0 extends with the attach condition, had only 10 to 16 ps of slack in a placement of the A0 RTL, against the 15% that the plan keeps for B0.
* Four mutants of the general draw and three of the control draw survive. Three change nothing at the ports (an opcode only the ingress filter sees, a hit flag whose miss case reads all zeros, a clock gate whose half-cycle shift no pop can meet), one changes the completion round robin only in a pointer state that the bench does not reach, and the control survivors need a response buffer that a legal cluster never fills or a ring access timed to the two ring cycles after a core reset release. The testbench guide lists them.
* A flit sent to the slice without a credit is dropped without a count, and the victim choice is a rotating pointer per bank rather than a per-set not-recently-used state.
* The protocol models leave out the reset epoch, B0 and uncorrectable ECC errors, and the deadlock of eviction and request entries was not reproduced at the models' size.

## Tools

The project needs these tools, all installed on the build machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: description, testbench, mutants, timing, layout and decks |
| OpenROAD-flow-scripts, OpenROAD, Yosys | synthesis, floorplan, placement, clock tree, routing |
| Verilator, Icarus Verilog | the testbench and unit checks |
| KLayout | layout pictures and GDS |
| rumur (Debian package) | the protocol models, outside CI |

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off of the description, testbench and mutants, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan checks with their bad case |
| `make bench` | the testbench under `signoff` |
| `make model` | both Murphi models, about 7 minutes |
| `make synth`, `make floorplan`, `make place`, `make dplace` | the flow of one revision (`REVISION=a0` or `b0`) up to that stage, one database each under `build/REVISION/` |
| `make timing-place` | slow-corner setup and fast-corner hold of the global placement, functional mode |
| `make check-floorplan` | utilization, keep-outs, pin sides, clock-pin corner, macro orientation, scan chains, routing layers and SLVT share of the placed design |

Build results go to `build/`, which you can make a link to a larger disk.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top `coucal_ha` |
| `tb/`, `model/` | the testbench, its runs, the reference model and the simulation model of the 128x64 macro |
| `protocol/` | the Murphi models and their script |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the flow configuration, its make targets and the Tcl hooks (floorplan, power grid, scan) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `designs/` | the design descriptions of each revision |
| `doc/` | specification, interface, design review, protocol models and testbench guides |
| `runs/` | the run records and their table |
| `tests/cases/` | the project's own test inputs |
