Coucal-HA integration
=====================

Coucal-HA is one home-agent and snoop-filter slice, and the chip carries 24 of them, one at each mesh stop. Each slice is a flat hard block in ASAP7 with ten SRAM macros, on a die of 216.000 by 133.920 um (28,926.7 um2, run 042). The mesh stop abuts the south edge, the cluster request port is on the north edge and the register ring on the east edge. Resets, the slice number and the test ports are on the west edge. The two revisions, A0 and B0 (A0 with read combining), have the same outline, pin order and power grid, and a slot on the chip takes either of them.

Signals route inside the block on M1 to M7, and M8 and M9 carry its power grid. The abstract view blocks each layer that the block occupies over its whole outline, and you must not plan chip wiring across a slice.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Clock
     - Period
     - Pin
     - Clocks
   * - ``clk``
     - 1.176 ns (850 MHz), 10 ns in scan shift
     - south edge, 2.076 um from the west edge, M5
     - everything but the ring node
   * - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - east edge, 20.316 um from the south edge, M4
     - the ring node and scan chain 8

The ``clk`` pin sits at the southwest corner, where the chip's clock spine enters each slice. Inside the block the clock is buffered at the pin by a BUFx24 and runs as a trunk of large buffers, given M6 and M7, to the taps, one tap net for each region of registers or clock gates. The trunk halves the taps at each node down to groups of at most 19, so A0's 22 taps (run 045) take one node and two groups, and each group buffer drives a branch buffer for each of its taps. A balanced tree is built below each tap net, and each SRAM clock pin hangs on the register tree through a buffer. The trunk nets are routed at double spacing. The specification gives the structure and its reasons (section Floorplan).

The top level balances all 24 slices against an insertion delay of at most 350 ps and a skew of at most 80 ps inside the slice. Both are measured at the slow corner from the ``clk`` pin to the register and SRAM clock pins, as the latest rising arrival and as the spread between the earliest and latest arrival. ``make check-clock`` measured them on A0's final database with its extracted parasitics, over 9,104 register and 10 SRAM clock pins (run 046).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Limit
     - A0, run 046 (estimate)
   * - insertion delay, latest arrival
     - at most 350 ps
     - 309.9 ps
   * - mean arrival at the registers
     -
     - 283.5 ps
   * - earliest arrival
     -
     - 260.1 ps
   * - skew
     - at most 80 ps
     - 49.8 ps
   * - arrival at the SRAM clock pins
     -
     - 277.3 to 303.2 ps

No target applies to ``ring_clk``, and its tree is built by the tree builder alone. Sign-off puts the mean arrival at its registers at 90.3 ps at the slow corner (run 046). Its insertion delay and skew are not reported.

Pins
----

Every signal pin is one 0.024 by 0.384 um shape at the die edge, on M5 on the south and north edges and on M4 on the east and west edges. Positions are pin centres in um, along x from the west edge on the south and north edges and along y from the south edge on the east and west edges. Within a channel the pins run from ``valid`` through the flit or data bits, bit 0 first, to ``credit`` or ``ready``. The mesh channels follow the data flow from west to east, inputs first.

.. list-table::
   :header-rows: 1
   :widths: 9 20 45 8 18

   * - Edge
     - Group
     - Ports
     - Pins
     - Position (um)
   * - south
     - core clock
     - ``clk``
     - 1
     - 2.076
   * - south
     - request in
     - ``ms_req_in_valid``, ``ms_req_in_flit[95:0]``, ``ms_req_in_credit``
     - 98
     - 5.100 to 44.172
   * - south
     - response in
     - ``ms_rsp_in_valid``, ``ms_rsp_in_flit[31:0]``, ``ms_rsp_in_credit``
     - 34
     - 46.572 to 59.868
   * - south
     - routed request out
     - ``ms_req_out_valid``, ``ms_req_out_flit[95:0]``, ``ms_req_out_credit``
     - 98
     - 62.268 to 101.340
   * - south
     - snoop out
     - ``ms_snp_out_valid``, ``ms_snp_out_flit[95:0]``, ``ms_snp_out_credit``
     - 98
     - 103.740 to 142.860
   * - south
     - memory request out
     - ``ms_mem_out_valid``, ``ms_mem_out_flit[95:0]``, ``ms_mem_out_credit``
     - 98
     - 145.260 to 184.332
   * - south
     - completion out
     - ``ms_cmp_out_valid``, ``ms_cmp_out_flit[63:0]``, ``ms_cmp_out_credit``
     - 66
     - 186.732 to 212.940
   * - north
     - cluster request
     - ``cl_req_valid``, ``cl_req_data[95:0]``, ``cl_req_ready``
     - 98
     - 98.700 to 117.324
   * - east
     - register ring
     - ``ring_clk``, ``ring_rst_n``, ``cfg_in_frame``, ``cfg_in_data[7:0]``, ``cfg_out_data[7:0]``, ``cfg_out_frame``
     - 20
     - 20.316 to 27.612
   * - west
     - reset, slice number, test
     - ``rst_n``, ``slice_id[4:0]``, ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 26
     - 19.164 to 28.764

The block has 637 signal pins. The exact position of each one is in ``constraints/coucal_ha.pins``, one line a pin with its edge, layer, centre along the edge and port. The file is written by ``make pin-order`` from the A0 global placement and is not edited by hand. B0 is built with the same file, and the hand-off checks it against the final database before it copies it. The ports and their function are listed in the interface, section Ports.

Port budgets
------------

The constraints give each port a share of the cycle outside the block. Each budget counts from the mean clock arrival at the slice's registers, not from the ``clk`` pin, and the minimum delays are 0 ps. Inputs are taken as driven by a ``BUFx2_ASAP7_75t_R`` and outputs as loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 12 12

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
   * - mesh-stop channels
     - ``ms_*``
     - ``clk``
     - 410 ps
     - 410 ps
   * - cluster port and slice number
     - ``cl_*``, ``slice_id``
     - ``clk``
     - 590 ps
     - 590 ps
   * - register ring
     - ``cfg_*``
     - ``ring_clk``
     - 4.0 ns
     - 4.0 ns
   * - scan, functional mode
     - ``scan_en``, ``test_mode``, chains 0 to 7
     - ``clk``
     - 590 ps
     - 590 ps
   * - scan, functional mode
     - chain 8
     - ``ring_clk``
     - 4.0 ns
     - 4.0 ns
   * - scan, shift mode
     - ``scan_in``, ``scan_out``
     - its chain's clock
     - 3.0 ns
     - 3.0 ns
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - its domain's clock
     - 590 ps
     -

Each reset path is also bounded by 1,176 ps in functional mode and by 10 ns in shift mode, counting the 590 ps outside, and hold is not checked on it. ``slice_id`` reaches the ring domain within 5 ns. The standalone constraints of the hand-off name the reference register pin of each budget (the hand-off views document, section Standalone constraints).

Sign-off takes the mean clock arrival midway between each register's early and late arrival. In run 046 it puts the mean of ``clk`` at 263.3 ps at the slow corner, 209.5 ps at the typical and 181.4 ps at the fast corner, and every register at a ``clk`` port lies within 22.8 ps of that mean. These arrivals are estimates (section SRAM timing views).

Power grid and IR drop
----------------------

The block has one supply pair, VDD and VSS. Its supply pins are the M9 straps, ten per rail, each 1.6 um wide and running from 1.071 to 132.849 um along y (run 045). The chip's grid must connect to all of them. The exact shapes are in the abstract view.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 14

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the cell rows
     - 0.018
     - 0.54
   * - M5
     - straps, joined to the SRAMs' M4 supply pins
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - narrow straps under the M9 straps, for the via stack
     - 0.544
     - 21.6
   * - M8
     - mesh, east to west
     - 1.6
     - 21.6
   * - M9
     - mesh, north to south, the supply pins
     - 1.6
     - 21.6

On M8 and M9 the VDD and VSS straps of each pitch stand 1.6 um apart. The grid is defined in ``flow/scripts/pdn.tcl``.

The requirement allows a static IR drop of 2% per rail (the specification, section Budgets), and the drops of the block and the chip add. Sign-off analysed the block's drop statically with ideal supplies at the ten M9 pins of each rail, on the final A0 database (run 046). It took the power of the workload run at the typical corner, 60.4 mW in all, which is also the block's power estimate for the chip. The activity comes from a simulation without cell delays, so glitch power is left out. The macros' power is only what their typical view and the macro power of the specification give, so the drop is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 10 16 24 26 24

   * - Rail
     - Budget
     - Block (run 046, estimate)
     - Worst point
     - Left for the chip's grid
   * - VDD
     - 2% (14 mV)
     - 1.17% (8.21 mV)
     - deferred-queue SRAM ``u_defer.u_sram0`` at (88.4, 24.0) um
     - 0.83% (5.79 mV)
   * - VSS
     - 2% (14 mV)
     - 1.12% (7.84 mV)
     - deferred-queue SRAM ``u_defer.u_sram1`` at (105.2, 23.6) um
     - 0.88% (6.16 mV)

The block's sign-off limit is the whole 2% per rail, and no smaller share is reserved for it. Your grid down to the M9 pins must stay within what the block leaves.

Resets
------

``rst_n`` resets the core in the ``clk`` domain, and ``ring_rst_n`` resets the ring node in the ``ring_clk`` domain. Both are active low, asserted asynchronously and released through a two-stage synchronizer in the reset's domain.

At power-up, assert both resets together, because that clears the reset epoch. The interface sets no order for the two releases. Whenever you apply the core reset, apply the reset of the mesh stop and of the attached clusters' coherent state with it. The slice returns its 8 response credits, one a cycle, from the first cycle after the core reset ends. It then sweeps the directory to invalid in 256 cycles and only after that returns its 8 request credits, and ``STATUS[0]`` shows the sweep done. ``cl_req_ready`` is low and no credit is returned while the core is in reset, and a ring access to the slice answers with the error flag. The ring reset ends two ring cycles after ``ring_rst_n`` rises, and the first access can follow in the third ring cycle.

What each reset alone does to the traffic in flight is given in the interface, section Resets.

Register ring
-------------

The ring runs on ``ring_clk`` through all 24 slices. Connect ``cfg_out_data`` and ``cfg_out_frame`` of one slice to ``cfg_in_data`` and ``cfg_in_frame`` of the next. Tie ``slice_id`` of each slice to the slice's number from 0 to 23, because the node takes only the frames addressed to that number and the directory rebuilds line addresses from it. The ring master must keep at most one access outstanding on the ring. Frames, the error flag and the register map are given in the interface, sections Register ring and Registers.

Test mode and scan
------------------

Tie ``scan_en`` and ``test_mode`` low in functional use. In scan shift both are high. ``scan_en`` opens the clock gates, and ``test_mode`` bypasses the reset synchronizers, which gives the reset pins control of reset during capture. The tester shifts both domains at 100 MHz, each domain on its clock pin. No chain crosses between the domains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Domain
     - Flops in A0 (run 045)
   * - 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 1,138 each
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk``
     - 1,134
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 71

Scan flip-flops are assigned to the chains after global placement, each domain cut into strips by location, one chain to a strip. Once the clock tree is built, each chain takes its flops in groups by leaf clock net, from the latest arrival to the earliest. Each stage inverts the shifted data, because the scan flip-flop has only an inverted output. The flow lists each chain with its length and its flops in ``scan_chains.txt`` in the revision's results folder. In run 045 the nine chains of A0 hold 9,171 scan flip-flops in all, and ``make check-scan`` shifted through every chain of the final netlist and passed.

The SRAM macros stay enabled during shift, and a shift overwrites directory and deferred-queue words. Apply a core reset after scan test and before functional traffic. Its sweep restores a valid directory.

What the chip must guarantee
----------------------------

The slice relies on its neighbours for the rules below, which the interface states in the sections named.

* The mesh stop sends only with a credit, holds 4 flits per output channel and waits for the slice's input credits after reset (Credit channels). In a core reset of the slice alone, it delivers or drops the flits that it holds from the slice and returns their credits before the slice sends again (Resets).
* The chip asserts both resets together at power-up and resets the mesh stop and the attached clusters' coherent state with every core reset (Resets).
* The mesh delivers on ``ms_req_in`` only lines homed at this slice, which the slice does not check (Address mapping).
* The clusters keep evicted lines until the evict's completion, answer snoops in step with the completion count, answer each snoop once and send only the requests that their state allows. Each cluster keeps fewer than 128 of the slice's completions in flight and restarts its count of them at every core reset of the slice. In B0 they also forward a combined read's line to the attached readers (Cluster obligations).
* The memory controller answers each read with one fill acknowledgment and keeps same-address order for one slice's requests (Flit formats).
* The chip treats an uncorrectable directory error, flagged in ``ERR_STATUS[0]``, as fatal (Registers).

SRAM timing views
-----------------

The Liberty views of both macros (``fakeram_256x128`` and ``fakeram7_128x64``) hold one typical corner at 0.7 V and 25 C. The flow loads that same view into both the slow and the fast corner (``flow/config.mk``), and the constraints of both modes derate the macro cells by 10% early and late, against 5% for the other cells. The following figures therefore rest on the typical view and are estimates:

* every setup and hold slack in this guide and in the run records, and the port budgets' reference arrivals,
* the clock figures (insertion delay, skew and mean arrival),
* the macro arcs in both Liberty models of the hand-off,
* the power and the IR drop, which take the macros' power from their typical view and from the specification's macro power (1.5 mW per 256x128 macro and 0.6 mW per 128x64 macro).

The GDS leaves the SRAM cells empty, because their views have no layout. Layout checks treat the macros as black boxes with their LEF pins.

Hand-off views and status
-------------------------

``make handoff`` writes the views of one revision from its final database: GDS, abstract LEF, Liberty at the slow and fast corners, netlists, SPEF, the standalone constraints of both modes, the pin order and the timing reports. Their contents and limits are described in the hand-off views document. A0's views are written from the ring node ECO's final database (``build/a0-eco``). Each mode's standalone constraints, read alone in a fresh session, gave the same worst slacks as the originals to 0.001 ps (run 046). On the hand-off's own per-corner SPEF, hold at the fast corner reads +2.1 ps against ``signoff``'s +1.6 ps.

A0 is signed off (run 046): the database that run 045 signed off at commit e519c07, with the ring node ECO. The full sign-off run gives SIGNOFF PASS with 29 checks passed, and the project's own checks of the floorplan, clock, scan shift and four-state reset all pass. ``signoff/pending`` is empty. The table gives the figures that integration needs, all from run 046.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - A0, run 046
   * - setup, functional mode
     - +5.4 ps at the slow corner on the extracted parasitics (estimate)
   * - setup, shift mode
     - +464.7 ps at the slow corner (estimate)
   * - hold
     - +1.6 ps at the fast corner in either mode (estimate)
   * - clock insertion and skew
     - within both limits (estimate, section Clocks)
   * - power and static IR drop
     - power of the workload and the drop on each rail, within the 2% limit (estimate, section Power grid and IR drop)
   * - routing
     - no router violation on the final database, and the sign-off routing check passes
   * - design rules
     - The deck ran on 62 of the die's 308 windows and passed them. The other windows are not checked, and 47,026 markers in 17 rules that stock blocks also break are not judged.
   * - layout against netlist
     - Passes. ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted.
   * - antenna
     - not run, because the kit has no antenna rules
   * - netlist against RTL
     - Passes with ``scan_en`` and ``test_mode`` low only, and the scan outputs are not compared. The netlist matches the frozen synthesis with the ECO's edit, and 147 of 29,143 compare points against the patched RTL rest on 20,000 random cycles rather than a proof.

B0's RTL, bench, coverage and mutants pass. B0 has the same outline, pin order and power grid as A0. It is placed and routed globally without overflow, but it is not routed in detail or signed off, so it has no hand-off views yet (run 043). Every layout figure in this document is A0's.
