Coucal-HA specification
=======================

Coucal-HA is one home-agent and snoop-filter slice of a CPU-GPU server chip with unified memory. The chip carries 24 slices, one at each mesh stop. Each slice has two sides. The selector side takes requests from the attached CPU or GPU cluster, finds the home slice as the line address modulo 24 and sends them into the mesh. The home side takes the requests for lines homed at this slice, orders them per line in a conflict tracker, looks them up in a 4,096-entry directory and issues snoops, memory reads and completions. The slice carries no line data.

The block is one flat level in ASAP7 at 850 MHz (1.176 ns), with ten SRAM macros and about 50,000 placed cells. Two revisions come from one RTL tree. A0 is the base, and B0 adds read combining when the define ``COUCAL_READ_COMBINE`` is set. Both revisions have the same outline, pins and power grid.

What you see at the ports and registers, including every flit format and the outcome wherever requests meet on one line or resource, is given in the interface document (Coucal-HA interface). This document gives the structure behind it, the budgets and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - selector
     - ``coucal_sel``
     - cluster request port, line address modulo 24 in two stages, routed flit out
   * - ingress
     - ``coucal_ingress``
     - request and response buffers of 8 flits each, their credits, the bad-request filter
   * - conflict tracker
     - ``coucal_tracker``
     - ``TRACKER_DEPTH`` request entries and 8 eviction entries, the line match, allocation, the bank queues, per-entry state and pending actions
   * - deferred queue
     - ``coucal_defer``
     - per-entry linked lists in two 128x64 macros, free slots, replay in arrival order
   * - directory bank (two)
     - ``coucal_dir_bank``
     - four 256x128 macros, read register, one-cycle loop, pending entry, ECC check and encode, sweep
   * - decision
     - ``coucal_decide``
     - snoops, memory request and completion from the lookup result
   * - snoop sequencer
     - ``coucal_snoop_seq``
     - one snoop flit per target, one per cycle
   * - response
     - ``coucal_rsp``
     - snoop and fill acknowledgments, generation and epoch check, retire and hand-over
   * - egress
     - ``coucal_egress``
     - round-robin choice per output channel, output flit registers, output credit counters, completion counts per cluster
   * - register ring
     - ``coucal_ring``, ``coucal_cfg``
     - ring node in ``ring_clk``, configuration and status registers in ``clk``
   * - wrappers
     - ``coucal_sram_256x128``, ``coucal_sram_128x64``, ``coucal_clock_gate``, ``coucal_sync``, ``coucal_reset_sync``
     - macros, integrated clock gates, synchronizers

Directory
---------

A line address is the physical address without its 6 offset bits. Inside the slice the directory is indexed by ``q``, the line address shifted right by 3. Bit 0 of ``q`` selects the bank, bits 8 to 1 the set inside the bank, and bits 34 to 9 form the 26-bit tag. The three low line-address bits follow from ``slice_id``.

An entry is 64 bits: a 26-bit tag, a 3-bit state (invalid, shared, exclusive and spares), a 24-bit sharer vector, 4 spare bits and 7 SEC-DED check bits over the other 57. The code is a Hamming code with an overall parity bit, and the all-zero word is a valid invalid entry. A bank is four ``fakeram_256x128`` macros read with one address, so one read returns all eight ways of a set. Macro k holds ways 2k and 2k+1. A macro has no write mask, so an update writes both ways of its word.

Each bank alternates read and write slots. Bank 0 reads at the clock edges that start even cycles and bank 1 at the odd ones, and each writes at the other edges. A read at the edge that starts cycle c is registered at the end of c in ``rd_q`` (512 bits). The loop runs in cycle c+1, its new entry goes into the bank's pending register and is written at the bank's next write edge. The bank's next read cannot see that write, so its loop takes the pending word instead of the macro word when the sets match. The pending-entry bypass, the tag compare, the hit and victim choice and the new-entry update form one pipeline stage from the pending register back to it, with no multicycle path. Check bits are computed between the pending register and the macro write data.

ECC is checked on ``rd_q`` in the loop cycle, beside the loop, for every macro word that the bypass does not replace. A word taken from the pending register is exempt, because its write carries fresh check bits. A correctable error squashes the loop's update, the corrected macro word is written instead, and the request goes back to its bank queue. A correction rewrites only words that came from the macro, so it can never overwrite a newer pending update. An uncorrectable error is counted and logged in a sticky status bit, the way is rewritten as invalid, and the request replays. The ``ECC_INJECT`` register flips one or two bits of the next directory update, so the testbench reaches every ECC path from the ports.

Hits are searched in all eight ways. A victim comes only from the requester's share of the way mask, prefers an invalid way, and otherwise takes a not-recently-used way. Ways held by a tracker entry that has finished its lookup (the busy-way mask) are never victims. An invalid way is free even while an entry holds it, because only an evict that removed the last sharer leaves a held way invalid. The bank reports the loop's outcome (way, miss and replay) from registers in the decide stage, and the tracker records it in the entry at the end of that cycle. The same bank's next read falls in that decide cycle, so its busy-way mask and same-set test take the outcome straight from the decide stage. A valid victim with sharers is back-invalidated under an eviction entry, which is allocated at the end of the loop cycle, so a request for the victim line that is matched in the next cycle already waits behind it. Only the entry's line and valid flag are written in the loop cycle. Its snoop targets and generation bit are captured in one register and copied into the entry a cycle later, and the snoop sequencer and the response check read them from that register in the meantime.

An entry that has not finished its lookup has no way yet and may hold any line of its set. A lookup that needs a valid victim (no hit, no invalid way in its share, and not an evict) therefore replays while any valid entry of its bank and set is still before its loop (the same-set test). It also replays when every way of its share is in the busy-way mask or when no eviction entry is free. In each case it replays without writing the pending register. An entry whose error-free lookup has missed carries a missed mark and is not counted as before its loop, even while it replays, because its line cannot be in the set until its own lookup installs it. The request at the head of the ingress buffer counts as an entry of the set before its loop only in the cycle in which it takes a new entry. A head that waits (for a free entry, for deferred slots or for any other reason) holds no line and is not counted, and in the loop's own cycle a head of the looping set is held anyway. The tracker bounds these replays by holding the set's new requests (section Tracker, deferred queue and decision).

After the core reset a sweep writes every directory word as invalid with correct check bits, in 256 cycles with both slots used. Request credits are returned only after the sweep.

Tracker, deferred queue and decision
------------------------------------

Each request entry holds the line, the request type, requester, transaction number, CPU or GPU, set and way, its phase, the generation bit, the missed mark, a 24-bit pending snoop-target vector, the memory-read-due, memory-write-due and completion-due flags, a 5-bit acknowledgment count, a memory-pending flag and its deferred list. An eviction entry holds the victim line, its snoop-target vector, acknowledgment count, memory-write-due flag and deferred list. A new request is matched against every valid entry of both kinds in one cycle. On a match it is appended to that entry's deferred list, otherwise it takes a free request entry.

A request is taken from the ingress buffer only while the free request entries outnumber the eviction entries that hold a deferred list by at least two. Every eviction entry with a list therefore has a request entry to hand it to, and eviction entries drain on snoop responses alone, so a lookup that waits for a free eviction entry always gets one. The margin of two covers the request that is in the match stage while the next one is taken.

Each bank records its first miss that replays, with its set and entry number, in the decide stage. While a miss is recorded, a request at the ingress head is held whenever it is of that bank and set, until the recorded miss finishes its lookup. A second replaying miss of the bank is recorded once the first has finished. The set's other entries then finish their lookups, the set's deferred lists stop growing, and the miss finds its victim. Every lookup that needs a valid victim therefore finishes in bounded time under any legal traffic, and the hold costs only a few cycles of head-of-line waiting.

Every action that a lookup or a response decides is recorded in its entry, and the egress serves entries with a pending action round robin, one flit per channel per cycle. Output back-pressure can therefore never lose an action or stall the bank pipeline. Counts saturate. An entry's completion is its last flit: it leaves after every memory write of that entry and once every acknowledgment and the fill acknowledgment are in. A response whose entry is not waiting for it, or whose generation or reset epoch differs, is dropped, counted and its credit returned.

The deferred queue has 256 slots of 64 bits in the two ``fakeram7_128x64`` macros. A slot holds the request type, dirty flag, requester, transaction number, CPU or GPU and the next-slot pointer. It needs no address, because the line is the tracker entry's. An append is one macro write and a replay one macro read. When a request entry retires with a non-empty list, the list head takes over the entry, with its generation bit toggled, and goes to its bank queue. Requests to one line are therefore looked up in arrival order while other lines go on. An eviction entry hands its list to a free request entry when it retires.

The snoop sequencer sends one snoop flit per target from the entries' target vectors, one per cycle, and each entry counts its acknowledgments. Every snoop carries the number of completions sent to its target cluster so far, modulo 256, and a cluster answers only after it has received that many. The channels are not ordered with each other, so a snoop could otherwise overtake the completion that granted the line. A dirty snoop response makes the home send a posted memory write.

Implementation choices
----------------------

The following rules settle what the plan leaves open. Those that show at the ports are also in the interface document.

* The victim pointer is one rotating 3-bit pointer per bank. A victim is the first allowed way at or after it, and the pointer then moves past the victim, so the line just installed is not the next victim of its share. It ignores hits, so it only approximates not-recently-used, and it costs 3 flip-flops a bank in place of about 2,000 for a per-set scheme.
* ECC corrects one macro word per loop. A loop that finds errors in two words corrects the lower one and replays, and the replay finds the other.
* An evict that misses holds no way. Every other entry that has finished its lookup holds its way until it retires.
* Each bank's next lookup is picked a cycle ahead into a register, with a registered bypass for the request that the match stage allocated in the previous cycle, so a new request still reads in cycle 3. A replay or a list take-over may wait one more read slot.
* A request waits at the ingress head in the loop cycle of its own bank and set, while a recorded miss of its bank and set replays, while an eviction entry hands over its list or a replayed request is loading, and, when it matches an entry, while a list pop is pending or fewer than two deferred slots are free.
* A deferred list of n requests uses n+1 slots of the deferred queue.
* One memory write may be pending per entry.

Size and tracker depth
----------------------

The plan estimated 330 cells per request entry and about 50,000 placed cells at depth 48. The RTL needs about 600 cells per request entry, mostly in the tracker's per-entry state and in the round-robin choices of the snoop sequencer and egress, so the block is larger than planned at every depth. The first synthesis at depth 48 gave 67,718 cells with 8,894 um2 of standard cells, and 74,016 cells after placement and repair (run 001 of the run records). The planned size is therefore corrected to the measured one: about 53,500 cells at placement at depth 36 (run 011), and about 58,000 once the clock tree, hold buffers and repair are in (run 014). No logic is added or removed to reach a count.

``TRACKER_DEPTH`` is the sizing parameter. The sustained workload (testbench run ``workload``, slice 11, 8,000 measured cycles) gives these figures at depths 32 to 36, each over three seeds of the bench's request streams. The slice number alone does not change the stream.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_DEPTH``
     - Seed 1
     - Seed 2
     - Seed 3
   * - 32
     - 0.863
     - 0.857
     - 0.850
   * - 33
     - 0.864
     - 0.873
     - 0.866
   * - 34
     - 0.880
     - 0.887
     - 0.869
   * - 35
     - 0.876
     - 0.885
     - 0.881
   * - 36
     - 0.898
     - 0.883
     - 0.900

The spread between seeds (up to 0.018) is as large as one step of depth. Depth 32 is the smallest that meets 0.85 in every seed, but seed 3 lands exactly on the limit, so the figure has no margin against a different stream, and B0 must meet the same target with entries that live longer while attached readers complete. Depth 36 is taken because it is the smallest depth whose worst seed keeps more than 0.03 above the target. Each step of depth costs about 600 cells. The mean entry lifetime on this workload is about 40 cycles, longer than the plan's 31, because a miss waits 32 cycles for its fill after the 7-cycle lookup and a snoop-share waits 16 cycles for its answer. The response channel is the busiest one, at about 1.02 flits per lookup.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Stage
     - Cycle
     - Work
   * - accept
     - 0
     - flit valid at ``ms_req_in``, registered into the ingress buffer
   * - match
     - 1
     - line match against all entries, allocate or defer
   * - arbitrate
     - 2
     - bank queue, read-slot choice, macro address at the macro's input register
   * - read
     - 3
     - macro read, ``rd_q`` registered, busy-way mask and same-set test registered
   * - loop
     - 4
     - bypass, tag compare, hit and victim, pending entry, ECC check, eviction entry allocated
   * - decide
     - 5
     - way, miss mark and lookup done recorded in the entry, with snoop targets, memory request or completion; eviction entry's targets copied from the capture register
   * - out
     - 6
     - egress picks the entry, output flit registered, valid at the port in cycle 7

A lookup reaches its first output port in 7 cycles, or 8 when it waits one cycle for its bank's read slot. This meets the limit of 8 cycles with nothing to spare, so no stage can be added.

Clocks, resets and test
-----------------------

``clk`` (1.176 ns) enters at the southwest corner and clocks everything but the ring node. ``ring_clk`` (10 ns) is asynchronous to ``clk`` and enters on the east edge. In scan shift both run at 10 ns. The register ring crosses between them by a four-phase request and acknowledge handshake whose address and data are held stable in the sending domain (a qualified crossing), and the request and acknowledge levels pass through two-stage synchronizers. The core reset reaches the ring node through a reset synchronizer in ``ring_clk``, which asserts asynchronously and releases after two ``ring_clk`` edges. The node's state and frame read the synchronizer's output through one more flip-flop in ``ring_clk``, so they see one assertion at the same edge. Two single flip-flops read the synchronizer's output directly. The request rises only at an edge where the output is high, so a core reset that starts after the previous edge and ends before this one cannot let the core perform an access that the node then ends with the error flag. The reply's error flag is also set from the output at the edge where the node takes the acknowledge, so a reset that starts one edge before the access ends gives the error flag. The state never takes the output as data, and in any one edge at most one of those two flip-flops does, because the request rises only before the acknowledge arrives. An access that the core reset interrupts ends with the error flag, and the next access is performed.

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. Every other flip-flop has a synchronous reset or none, because ASAP7 has no scan flip-flop with an asynchronous reset. In ``test_mode`` the synchronizers are bypassed, so the reset pins control reset during capture. What a reset of one domain alone does is given in the interface document (Coucal-HA interface, Resets). Each release of the core reset advances a 16-bit reset epoch that every snoop and memory read carries and every response echoes. The generation bit alone cannot tell a late response from before a reset, because the reset clears the generations and the next allocation gives the same value.

Full scan has eight chains in the ``clk`` domain and one in the ``ring_clk`` domain, with no chain crossing domains and none ending on a synchronizer's first stage. Scan flip-flops are swapped in and stitched by the project's own OpenROAD scripts: after global placement each domain is cut into strips by location, one chain to a strip. Once the clock tree is built, each chain keeps its flops but takes them in groups by leaf clock net, from the latest clock arrival to the earliest, so that a shift path between two branches is never launched before it is captured; this cut the hops between leaf nets from about 6,000 to 1,400 and the hold buffers after the tree from 5,157 (run 009) to 1,922 (run 010), and to 1,502 with the clock gates at their registers (run 011). Clock gates are ASAP7 ICG cells behind ``coucal_clock_gate``, with ``scan_en`` on the test enable. They gate the read registers, the tracker entries, the deferred-list pointers and the output flit registers.

Sustained workload and throughput
---------------------------------

The sustained workload is the one on which the throughput target of 0.85 lookups per cycle is measured:

* lines spread uniformly over sets and banks, with a footprint of half the directory (2,048 lines homed at the slice),
* 24 cluster models issuing only legal requests, about 55% read-shared, 15% read-unique and 30% evict,
* fill acknowledgments 32 cycles after the memory read leaves, snoop responses 16 cycles after the snoop,
* four credits per output channel, each returned 2 cycles after its flit,
* an offered load that keeps the request channel busy.

Two banks with one read every other cycle give one lookup per cycle, and each channel carries at most one flit per cycle. At 0.85 lookups per cycle every channel must therefore average at most 1.18 flits per lookup. The tracker bounds the rate at its depth divided by the mean entry lifetime. The table gives the bound of each resource for the workload and for harder mixes, where f is flits per lookup on the busiest channel and L the mean entry lifetime in cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 14 16

   * - Mix
     - Busiest channel
     - f
     - L
     - Bound (lookups per cycle)
   * - sustained workload
     - response in
     - about 1.0
     - about 40
     - 0.9 (tracker)
   * - every lookup a miss with no victim
     - request in, memory
     - 1.0
     - about 42
     - 0.86 (tracker)
   * - every lookup a miss that evicts a valid victim with one sharer
     - response in
     - 2.0
     - about 42
     - 0.5
   * - read-unique to lines shared by k other clusters
     - snoop out
     - k
     - about 25
     - 1/k
   * - evicts only
     - request in, completion
     - 1.0
     - about 8
     - 1.0

With 36 entries the tracker allows 36/L lookups per cycle, which binds first on the sustained workload and on the all-miss mix. The response channel binds first when every miss evicts, and the snoop channel when read-uniques meet widely shared lines. The testbench prints each channel's occupancy beside the throughput.

Floorplan
---------

The outline is about 3 wide by 2 high. Utilization is a floorplan figure: the standard-cell area of the synthesized netlist with its scan flip-flops and the taps, as placed before the clock tree and any repair, over the core area outside the macros, with fill excluded. It is taken on that netlist because the outline was sized from it. The floorplan check measures it on the global placement, in CI and in ``make signoff``, and prints the same ratio on the routed database for the record. The clock tree, hold buffers and repair add several points after placement (5.8 points in run 014), and B0 must still route in the same outline, so that growth is kept down as well. The outline was derived from the synthesized area of the final A0 RTL at 51% and a 3:2 aspect (placement run 007), and it is frozen with the RTL. The die is 216.000 by 133.920 um and the core 213.840 by 131.760 um, given in ``flow/outline.mk``. B0 must fit at about 55% in the same outline, with the pin order of ``constraints/coucal_ha.pins``.

The eight directory macros stand in one row along the north edge, 84 um of the core height. Bank 0 takes the west half and bank 1 the east half. In each bank the macros form two mirrored pairs, pins facing a shared channel, backs abutting. Each channel holds its pair's read registers, ECC check, bypass multiplexers and write-data path. The cluster pins, the selector, the decision unit and the snoop sequencer sit in the gap between the banks. The loops lie just south of their banks, the tracker and the deferred-queue pair in the middle of the south strip, and ingress and egress along the south edge beside their pins. The deferred-queue pair ends 2.5 um short of bank 1, about 14 um west of the middle: centred, it stood under bank 1's first SRAM, B0's global route overflowed in that column (run 027), and in A0 every east-west wire of the south strip crowded round it, so that the global route pushed the clock trunk's wires off M6 and M7 there (runs 029 and 030). The ring logic stands at the east edge. Mesh pins are grouped by channel in the order of the data flow. The south strip's east-west tracks bound the tracker: its entries are placed bit-sliced, so each entry's compare and controls cross the strip, and at the placer's uniform density A0's global route filled M2, M4 and M6 together beyond 85% in 19 bins of 12 um, up to 96% east of the deferred-queue pair, where two passes of the detailed router left 14,207 violations (runs 038 and 039). The global placement therefore may fill the south strip to 55% at most (a partial placement blockage, lifted before scan stitching), and the macro row's channels take what the strip gives up, the tracker's overflow among it. With that cap the fullest bin reads 91.3% and the detailed router ends by itself with no violation (run 041). Detailed routing starts only when no bin outside the macros is above 92% of the global route's horizontal capacity.

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps under the M8 and M9 mesh, and the M9 straps are the block's supply pins. Macro grids join the SRAMs' M4 supply pins. The clock is buffered at its pin in the southwest corner and runs as a trunk of large buffers on M6 and M7. The trunk's sinks are split into regions by location: each logic channel of the macro row is one region, and the south strip is halved along its longer side until each part holds about as many sinks as a channel. Registers and clock gates get separate regions, so that each tap drives one kind of load. Each region's sinks go on a tap net, and the tree builder grows a balanced tree below each tap net from a root buffer of its own at the middle of the sinks. The trunk halves the taps across the longer side of their box at each node buffer, which stands at the middle of its taps and drives its two halves, down to groups of at most 19 taps (``CLOCK_TRUNK_FANOUT``), so that A0's 22 taps take one node buffer and two groups (run 045). Each group has a group buffer at its middle and, beside it, a branch buffer for each tap that drives the tap net; no trunk wire between two buffers is longer than 150 um (``CLOCK_TRUNK_REACH``). The tree stage moves the branch buffers out to their taps, and the flow puts them back. Once the tree is built, the group buffers and then the branch buffers are sized until the middles of the arrivals below the taps agree within 3 ps, with the wires estimated again after each resize, and the global-route stage sizes them again on the routed wires. The trunk nets, from the input buffer to the branch buffers, keep double spacing to the end (``CLOCK_TRUNK_SPACING``), and every other clock net is routed without a spacing rule. With all 34 branch buffers beside one root, their wires overflowed the global route around it at double spacing (run 019). Each clock gate is split into copies that drive at most 12 registers within 40 um, and at an SRAM between its registers, with the copy at the register nearest the group's middle. A copy is an LVT ``ICGx5``, or an ``ICGx8DC`` where its group spans more than 40 um, and its gated net gets no buffers. The clock nets above the leaves are given M6 and M7, and the tree estimates its wires as M6; the leaf nets take the signal layers. Where M6 and M7 are full, the global router puts part of such a net on the layers below (run 029). The global route adds the layers' resistance to the cost of the clock nets and of the timing-critical tenth of the signal nets (resistance-aware routing), which keeps the trunk and the long critical wires on the upper layers (run 037). Once the tree is built, its buffers and gates take their SLVT twins, and each SRAM clock pin is hung through a buffer of its own on the tree net whose arrival is nearest the register mean. Insertion delay must stay within 350 ps and skew within 80 ps, because the top level balances all 24 slices to that figure.

Timing is closed on the routed block in five steps. The global-route stage repairs slew, capacitance, setup and hold on the global route's parasitics, with the layers' wire capacitance raised by 12% (``LAYER_CAPACITANCE_FACTOR``), the ratio of the extraction to a fresh global route over the nets above 2 fF (run 042). The nets that a repair changes are routed incrementally among the stored routes, and on A0 such routes read 60 to 130 ps better than a fresh route of the same netlist, so the stage then routes the whole netlist afresh and repairs once more on that route (run 042). After detailed routing, two setup ECO rounds each repair setup to 30 ps over zero and hold to the 10 ps margin on the extraction, take every routed wire off, route the changed nets globally and route the whole block again in detail from its guides (the global router counts routed wires as obstructions, run 045); since each new route moves the worst paths by tens of ps, a round whose result is worse than its input keeps its input. The setup misses left after them are closed without new wires: the LVT cells on the paths below 5 ps take their SLVT twins, which have the same footprint and pins, a swap that makes a hold path fail is taken back, and the drivers of pins over their slew or capacitance limit take their twins as well. The hold ECO then repairs any hold miss that the extraction still shows. Otherwise SLVT is kept to the clock tree, and the SLVT share stays within 28% of the placed cells.

A functional change after sign-off is made as an ECO on the signed-off routed database. Its cells are placed with every other cell locked, and the nets that it touches are routed again among the kept wires. The router may also move nets beside them (26 against 18 in A0's ring node ECO, run 046), so every path is timed again at sign-off.

Budgets
-------

Loop timing
   1,176 ps less 35 ps uncertainty, about 80 ps of flip-flop overhead and 20 ps of local skew leave about 1,040 ps for the loop, which is about 30 gate levels at the slow corner with 5% derate.

Tracker match
   The path starts at the ingress head's line copy and ends at the deferred-queue macro write (the append list and request), the bank queues and their arbiters (the queued flags and the registered pick) and the decision unit's entry state (the valid, queued and generation bits of the allocated entry). It takes about 18 levels with the fan-out of the incoming line to every entry, about 625 ps at the loop's 35 ps a level, which leaves about 40% of the 1,041 ps. B0 adds one AND after the line match, which reaches only the matched entry's B0 registers, snoop-target register and queued flag. A0 must keep at least 15% slack (156 ps) at these end points for that AND and its fan-out. On the synthesized netlists, timed at the slow corner without wires or repair, the worst path from the line copy takes 719 ps in A0 and 683 ps in B0, and the B0 registers are reached in 647 ps. The placed figures are still to be measured.

IR drop
   2% of the supply per rail, with 1.5 mW per 256x128 macro and 0.6 mW per 128x64 macro.

Port budgets
   410 ps input and output delay on ``ms_`` ports, 590 ps on ``cl_`` ports and ``slice_id``, 4.0 ns on ``cfg_`` ports against ``ring_clk``, all from the mean clock arrival at the registers, with 0 ps minimum delay for hold.

Read combining (B0)
-------------------

In B0 a read-shared request for a line that another read-shared is fetching from memory attaches to that tracker entry and completes from the same fill, instead of waiting for a lookup of its own. The first requester receives the line from memory and forwards it to every attached reader, and one directory update records all of them as sharers. An entry to which no reader attaches behaves exactly as in A0.

Attach window
   Each request entry has an attach-open flag. The decide stage sets it when the entry's own request is a read-shared whose lookup recorded a memory read and no snoop targets, and only while the entry's deferred list is empty, counting a request that is appended in that same cycle. The flag is cleared at the end of the cycle in which the entry's fill acknowledgment is accepted, when a request that does not attach is appended to the entry's list, and by the core reset. A match in the fill acknowledgment's own cycle therefore still attaches, and a match in the next cycle never does. The fill always precedes the entry's completion, so the flag is already clear when the entry retires or is handed over.

Attach condition
   A read-shared attaches when it matches an entry whose attach-open flag is set, its requester is not the entry's requester, and its bit in the entry's waiting-reader vector is clear. Any other request that matches is deferred exactly as in A0 and closes the window. The flag and the vector are registers, and the ingress keeps the head request's requester decoded to a one-hot vector (zero unless the head is a read-shared) beside its line copy. Each entry's eligibility is therefore formed from registers while the line compare runs, and the attach is one AND after the entry's own match bit. Attaching does not change whether the head is taken or allocated. The AND reaches only that entry's B0 registers, its snoop-target register and, in the cycle of its fill acknowledgment, its queued flag, and never passes through the match reduction that decides the take.

Waiting-reader vector
   The vector is kept in the entry's snoop-target register, which an entry with an open window does not otherwise use. The lookup that opens the window decides no snoop, so its decide stage writes zero into the register, and each attach then sets the reader's bit. The decide stage of a read-shared that reads memory without snoops also sets the entry's reader flag, which keeps the register out of the snoop-pending test until the entry's next lookup, so the readers are never sent snoops. Every other lookup clears the flag in its decide stage.

Attached readers
   An attached reader is appended to the entry's deferred list like any deferred request, with its requester, transaction number and the rest of its request, and its bit is set in the vector. The entry counts its attached slots. The window closes at the first request that does not attach, so the attached slots always lead the list. The count therefore tells whether the list head is an attached reader, and the slot itself carries no mark.

Update pass
   When the fill acknowledgment is accepted and a reader is attached, including one that attaches in that cycle, the entry queues one update pass to its bank. An entry with no reader attached completes as in A0, without a pass. The pass is a bank operation of its own kind and is arbitrated like a lookup, so it counts as contention for other lookups of its read slot. The tracker reads the entry's vector in the pass's read stage, and the bank registers it with the read data. In the loop the pass compares the tag in all eight ways. On a hit it ORs the vector into that way's sharers and leaves the state shared. On a miss it writes nothing and the completions still go, because the line was lost to an uncorrectable error that has already been counted. A pass never chooses a victim, never needs an eviction entry and never replays for want of one. It replays only for an ECC correction, like a lookup. Across that replay the entry keeps its lookup-done state and its way, so the way stays in the busy-way mask. A pass's write takes a pending error injection like any directory update. The decide stage records a pass's outcome only in the entry's pass flag, and the decision unit and ``LOOKUPS`` never see it.

Completions
   An entry with attached readers sends the requester's completion only after its pass has been through the loop without a replay. That completion carries the waiting-reader vector. The entry then takes its list head over as in A0. While the head is an attached slot, the take-over loads the slot's requester and transaction number, makes the completion due at once instead of queuing a lookup, decrements the count and leaves the generation bit as it is. Each attached completion has a waiting-reader field of zero and takes one egress turn and one completion credit like any completion. The entry keeps its lookup-done state and its way until its last attached completion has left. It then retires, or is handed to the first non-attached request of its list, which toggles the generation and queues a lookup as in A0. At the completion port the order is the requester's completion, the attached completions in arrival order, and then the outcomes of the line's next request.

Resets
   The core reset clears the attach-open flags, the counts and the pass and vector flags with the rest of the home side, and abandons every attached reader with the other transactions in flight. The snoop-target registers have no reset, as in A0, and neither have the reader flags, because every lookup's decide stage writes both and they are read only while the entry's completion is due. A ring reset alone does not touch them. Late fill acknowledgments after a core reset are dropped by the generation and epoch check as in A0.

The B0 registers are listed below. The ingress keeps a 24-bit one-hot copy of the head's requester, and each bank carries the pass bit through its read and loop stages and the vector in its loop stage.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Register, per request entry
     - Bits
     - Function
   * - attach-open flag
     - 1
     - set in the decide stage, cleared at the fill acknowledgment, at a non-attached append and by the core reset
   * - reader flag
     - 1
     - the snoop-target register holds the waiting-reader vector, written in every lookup's decide stage
   * - attached count
     - 5
     - attached slots still in the list, up to 23
   * - pass flag
     - 1
     - update pass queued or in the bank pipeline, holds the requester's completion
   * - vector flag
     - 1
     - the requester's completion carries the vector, cleared when it leaves
   * - completion-due flag
     - 1
     - set in the decide stage and at an attached take-over, cleared when the completion leaves (A0 uses the lookup-done state)

With a tracker depth of 36 this adds 360 flip-flops to the tracker, 24 to the ingress and 26 to each bank. Because the vectors share the snoop-target registers, B0 has no vector flip-flops or clock gates of its own, and an attach adds one term to each target bit's input. Most of the added logic serves the vectors: the vector test of each entry's eligibility, the update, and the two selects of one entry's vector out of 36, into the bank's read stage and into the completion flit. The two selects cannot be merged into one select with a captured copy, because the requester's completion can wait any number of cycles for a credit and its turn while later passes of the same bank read their own vectors. Synthesis of both revisions with the project's flow gave the following (no placement or repair, so these are not placed figures):

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells
     - Flip-flops
     - Standard-cell area (um2)
   * - A0
     - 52,904
     - 8,971
     - 7,118
   * - B0
     - 59,856
     - 9,434
     - 7,980

B0 adds 12% of standard-cell area, against the 8% of logic that the requirements expect. With scan flip-flops the floorplan puts B0's cells at 55.1% of the core before taps, against 49.5% for A0. On B0's global placement the floorplan check measures 56.7% with the taps (9,199 um2 in 60,502 cells), inside the target of 55% +/- 3, where A0 measures 50.9%.

The message model checks the window and the forward. With attaching left open after the fill acknowledgment, it finds an attached reader that holds the line while the directory does not list it, and without the forward obligations it deadlocks (Protocol models, section Read combining in the message model).
