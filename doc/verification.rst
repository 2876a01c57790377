Coucal-HA testbench
===================

The top-level testbench ``coucal_ha_tb`` checks one Coucal-HA slice of either revision through its ports. It was written from the Coucal-HA interface document, the Directory, Tracker and Sustained workload sections of the Coucal-HA specification, the findings of the design review (R1 to R8 and S1 to S6) and the counterexamples of the Coucal-HA protocol models, without reference to the RTL behind the port list. One run, ``ring_split``, also watches four signals of the ring node, as described under `Ring node probes`_. The design stands once as ``dut`` with its default parameters. Built with the define ``COUCAL_READ_COMBINE``, the bench and its model expect B0 and its read combining, and the ``ID`` register must give the matching revision.

The bench plays every agent around the slice:

* the mesh stop, with the credit channels of the interface document: it waits for the 8 input credits that the slice returns after reset, never sends without a credit, and returns each output credit 2 cycles after its flit from a buffer of 4 flits per channel,
* 24 cluster models (0 to 15 CPU, 16 to 23 GPU) that send only legal requests, keep an evicted line until its completion, hold a snoop until they have received the completion count that it carries (a completion of a read counts once its data has arrived), and answer every snoop with one acknowledgment,
* the memory controller, which answers each memory read with a fill acknowledgment a fixed delay after the read leaves, sends the line to the data cluster and applies posted writes in channel order,
* a ring master on ``ring_clk`` (10 ns, with its own phase) that keeps one access outstanding and checks every byte that leaves the ring node.

Line data moves outside the slice, so the bench moves it. Memory and every cluster keep a data version per line. A memory read delivers memory's version, a snoop-share or snoop-invalidate-forward answer delivers the owner's version to the forward cluster, and a dirty answer or a dirty evict makes the next posted write carry the cluster's version to memory. A cluster that is granted a line exclusive may write a new version.

Reference model
---------------

``model/coucal_ref_pkg.sv`` holds the reference model as a class. It keeps the directory state and sharer vector of every line, the requests of each line in the order in which they were taken from the request channel, and the back-invalidations in progress. A request's expected outputs are decided from the transaction table of the interface document when its first output flit appears, because the slice orders lookups only within a line. The victim choice belongs to the slice, so the model checks that a back-invalidate is legal instead of predicting it: the victim is valid, no started request holds it, a miss of the same bank, set and way-mask share needs a way, its back-invalidates go to exactly the victim's sharers in increasing cluster number, and no more than 8 victims are in progress at once. When a set is idle, no share holds more lines than it has ways.

Checks on every run
-------------------

Every run applies these checks to every flit, and prints ``BENCH FAIL`` with the reason at the first ten failures.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Check
   * - snoop out
     - opcode, target and forward fields against the table, eviction flag, entry and generation consistent within the transaction and not used by another entry in flight, current reset epoch, completion count equal to the completions that left for the target before the snoop, line, zero reserved bits
   * - memory out
     - one read for each request that the table gives one, with the requester and its transaction number, entry, generation and epoch; each write matches a dirty acknowledgment or dirty evict, carries the latest data version and has zero entry, generation, epoch and transaction fields
   * - completion out
     - opcode, destination and transaction of the oldest request of its line, only after every snoop, memory flit and acknowledgment of the entry, data of the grant equal to the latest written version, waiting-reader field as given under `Read combining (B0)`_
   * - routed request out
     - the cluster-port request with the destination set to the line address modulo 24, in order
   * - credits
     - no output flit beyond 4 in the mesh stop buffer, no more than 8 input credits, all 8 back when idle, none during a core reset, response credits within 8 cycles of the reset and request credits only after the 256-cycle sweep, one a cycle
   * - cluster port
     - ``cl_req_ready`` low during a core reset and high within 8 cycles whenever the routed channel has all its credits and the selector is empty
   * - ring
     - bytes of other frames passed one ring cycle later, idle bytes in place of a taken frame, reply header, address and data, error flag as the test expects
   * - end of run
     - every request completed, no victim or memory write left, counters and ``ERR_STATUS`` equal to the bench's counts, ``LOOKUPS`` equal to the completions since it was cleared, less those of attached readers

A watchdog fails the run when nothing leaves the slice for 30,000 cycles with work outstanding, or after 400,000 cycles.

Runs
----

The runs are listed in ``tb/runs.txt`` (with the ECO patches applied, ``build/eco/src/tb/runs.txt``), one plusargs line each. Each run uses another ``slice_id``. A design description holds at most twelve runs, so its bench runs ``full_set`` after ``conflict``, ``starve`` after ``latency``, ``epoch_wrap`` after ``core_reset`` and a short form of ``ring_interrupt`` after ``ring``, on the slices of those runs, and leaves out ``ring_split``. ``full_set`` and ``starve`` therefore clear every counter and ``ERR_STATUS`` first. ``+test`` takes a comma-separated list, and every test of the list runs on the same slice after one power-up, ending with its own checks.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it does
   * - ``workload``
     - The sustained workload below. Prints the throughput figure and the occupancy of every channel, then drains and compares the counters.
   * - ``conflict``
     - Bursts of all 24 clusters on three lines checking per-line order, bad requests (opcode 3, requesters 24 and 31), a read-shared by a sharer and reads by the owner, a victim line requested in the cycle before or after the evicting miss (review R1), two and three misses to one full set accepted back to back (review S1), and requests deferred behind a held back-invalidate. An evict of a line that its requester does not hold, followed 1 to 4 cycles later by a miss into the same full share, must let the miss take the only free victim.
   * - ``victims``
     - First, four CPU and four GPU lines in every way of sets 0 and 255 and of each set that differs from them in one set bit, in both banks. A read-unique from another cluster then proves that every line is still held, because it must snoop the sharer, and evicts empty the sets again. Then misses into full sets under way masks 0xF0, 0x01 and 0xFE with CPU and GPU requesters. All 8 eviction entries held by slow answers while 12 misses need valid victims (review R2, the run checks that exactly 8 are in progress). The tracker filled with held fills while eviction entries hold deferred lists (review S4). A new request meeting an eviction entry's hand-over with two request entries free, which must wait in the ingress buffer (its credit stays out) until a request entry is freed. A miss into a full share while an evict of the same share, whose completion is held back, has already emptied a way: the miss must take that way and no victim. In each bank, a miss into a full share whose other three lines are held by read-uniques waiting for their fills, once for each of the four lines, must take the one line not held. A miss into a share filled by misses that wait for their fills must take no victim until the fills return. Seven sharer patterns (all 24 clusters down to one) are loaded into all eight eviction entries at once and followed by a read-unique, and no response may be dropped.
   * - ``ecc``
     - ``ECC_INJECT`` mode 3 refused, one-bit errors at bits 0, 5, 30, 60 and 63 corrected and counted, two-bit errors (including bits 63 and 0) counted with the line lost, an injected update read in consecutive read slots of its bank (review R6), and errors in two consecutive writes of one set. In each bank, a one-bit and a two-bit error in the update of each of the eight lines of a full set, found by the next lookup of the set, give eight counts each. Later read-uniques prove that no update was lost, that each corrected line kept its sharers and that each line with a two-bit error is gone.
   * - ``credits``
     - Each output channel, then all four, withheld for 400 cycles under traffic. Snoop credits withheld during a read-unique to a line shared by all 24 clusters and four more entries with snoops (review R3). Three rounds with the memory channel withheld in which every sharer answers a snoop-invalidate or back-invalidate as dirty, so that a second dirty answer waits at the response buffer's head: every write must leave before the completion, and the response credits must stay out while an answer waits. Then the round-robin rounds below on the memory, completion and snoop channels.
   * - ``selector``
     - About 1,000 cluster-port requests, including physical addresses 0 and 0xFFF_FFFF_FFFF and every residue modulo 24, with back-pressure from a withheld routed channel.
   * - ``latency``
     - Single lookups on an idle slice in both banks and both cycle parities: miss, shared hit, read-unique with snoop-invalidate, snoop-share, evict, owner's read and miss with a victim. Each must reach its first output in 7 or 8 cycles. Then a miss with a victim into each request entry that a take can reach: each miss keeps its entry by a held fill, so the next one takes the entry above it.
   * - ``ring``
     - Every register and its reset value, way-mask writes of 0x00 and 0xFF refused with the error flag while traffic continues (review R8), twelve bad addresses, frames for other slices and reply frames passed through, a frame dropped while the node sends a reply, dropped responses (one with a wrong generation while its entry waits), surplus credits and bad requests counted, ``ERR_STATUS`` cleared by writing ones. A read followed back to back by four frames for other slices must pass all four on and reply correctly, and surplus credits on all four channels must drive ``CREDIT_ERRORS`` to 65,520 and then hold it at 0xFFFF.
   * - ``core_reset``
     - ``rst_n`` pulsed alone in mid-traffic with slow fills and answers (review R7). Checks quiet ports in reset, ring accesses answered with the error flag, an access on every port as soon as it allows, late responses dropped and counted, late fills whose entry and generation match a new allocation dropped by the epoch (review S6), and late output credits counted as credit errors. An idle core reset released in ``test_mode`` must return its credits exactly 2 cycles earlier than a normal release, and two core reset releases timed against a ring access check both outcomes: released before ring edge 4 after the header the access replies with the error flag, before edge 3 it reads ``STATUS``.
   * - ``ring_reset``
     - ``ring_rst_n`` pulsed three times during a read under traffic. The read gets no reply, the next access is sent in the first ring cycle after the reset synchronizer releases, and the core registers keep their values.
   * - ``ordering``
     - A snoop overtaking a delayed completion (review S2), an evict crossing a snoop-share or snoop-invalidate-forward with a clean or dirty copy (review S5), evicts crossing back-invalidates, and a back-invalidate overtaking the completion or the fill data of the victim's own read.
   * - ``random``
     - A seeded mix over hot sets with ten lines and 240 cool lines, with random delays, withheld credits and held fills.
   * - ``full_set``
     - The CPU share of a set is filled with four lines, and twelve CPU clusters then send as many read-shared misses of further lines of that set as the tracker has entries (36), three each, back to back as the request credits allow. In a second set with a full CPU share, 14 further lines are read by 21 clusters each, a CPU cluster first on every line, so that 294 requests arrive at once and the lists outgrow the deferred queue's 256 slots. Every request of each group must complete within 20,000 cycles, each miss with a victim.
   * - ``starve``
     - Four lines fill the CPU share of a set, each shared by three CPU clusters. A CPU cluster then reads a fifth line, and from the next cycle on a hit to one of the four lines follows every 3 or 4 cycles: a read-shared of a cluster that does not hold the line, or an evict of a holder while at least two other clusters keep it, so no way is ever left invalid. The miss must send its first flit within 200 cycles. Each of the 14 phases takes a fresh set and one combination of the hit period, the cycle of the first hit (1 to 3, or 1 to 4, cycles after the miss) and the miss's read slot in its bank. The hits stop at the miss's first flit or at the bound.
   * - ``epoch_wrap``
     - A read-shared miss has its fill acknowledgment held while the core is reset alone four times, each time through the sweep, so that the reset epoch advances by four (from 1 to 5 when the run starts at power-up). Misses to new lines follow until one takes the held miss's entry and generation again, and the held fill acknowledgment is sent while that miss waits for its own fill. It must be dropped and counted in ``DROPPED_RESPONSES`` and ``ERR_STATUS``, and the miss must not complete before its own fill acknowledgment.
   * - ``ring_split``
     - ``rst_n`` alone is asserted 20 ps before the ring edge that follows the node's entry into its access phase, once during a ``WAY_MASK`` write and once during a ``STATUS`` read. The interrupted access must reply with the error flag. After the reset a ``WAY_MASK`` write must be performed and read back, and requests must complete.
   * - ``ring_interrupt``
     - A ``WAY_MASK`` write of 0xAD is interrupted by ``rst_n`` alone, asserted for 1, 2, 3 or 5 core cycles at 0.1 to 44.9 ns after the ring edge at which the node enters its access phase, in steps of 0.7 ns. Resets within 0.1 ns of a ring edge are left out, which leaves 256 cases. The access is taken to end one ring edge before the reply's header leaves on ``cfg_out``. A reset asserted before that edge must give the error flag, and a reset asserted after it must not. After the directory sweep, ``WAY_MASK`` must read 0xF0 when the reply has the error flag or the reset came after the access, and 0xAD otherwise. Each case then writes 0xAD, reads it back and writes 0xF0 again. ``+interrupt_stride=N`` keeps every N-th offset and ``+interrupt_widths=W`` the first W widths of 1, 3, 2 and 5 cycles. The design descriptions run it after ``ring`` on slice 5 with ``+interrupt_stride=8 +interrupt_widths=1``, nine cases at 0.1 to 44.9 ns in steps of 5.6 ns, each reset one cycle long.

The bound of ``starve`` lies far above the 7 or 8 cycles of an uncontended lookup and the read slots that the requests of the set taken before the miss still need, so it is only passed by a miss that the hits keep replaying. The longest wait is 22 cycles in both revisions.

Ring node probes
----------------

``ring_split`` is the only run that reaches inside the design. A zero-delay simulation cannot let the ring node's flip-flops take one asynchronous assertion of the core reset at different ``ring_clk`` edges, so the run creates that outcome where it is physically possible. It reads the output of the node's core-reset synchronizer (``dut.u_ring.core_ready_sync``) 50 ps and 1 ps before the edge. The request flip-flop (``dut.u_ring.request_q``) reads that output directly, and the state register (``dut.u_ring.state``) reads a registered copy of it (``dut.u_ring.core_ready``). When the output has changed between the two samples, it is asynchronous to ``ring_clk`` there, and the request flip-flop could resolve as if the core were still ready while the registered copy takes the reset. The run then deposits 1 into the request flip-flop after that edge, which is the value that a ready core would give in the first cycle of the access phase. The simulator returns a released variable to its driven value at once, so the deposit is held by a force until the node next assigns the flip-flop. After the edge the registered copy must be low. When the output changes only at ``ring_clk`` edges, every flip-flop of the node sees the assertion at the same edge and nothing is deposited.

The sign-off bench may not reach inside the design, and the netlists do not keep these names, so the probes are built only with the define ``COUCAL_RING_PROBE``. ``ring_split`` fails at once in a build without it.

The counterexamples of the protocol models are covered as follows: back-invalidate overtaking a completion and snoop between completion and data in ``ordering``, evict crossing a snoop in ``ordering``, two misses to one full set in ``conflict``, hand-over taking the match stage's entry in ``victims``, and ECC correction overwriting a newer update in ``ecc``.

Read combining (B0)
-------------------

Whether a read-shared attaches depends on cycles that the ports show only in part, so the model takes the attached readers from the first requester's completion and then checks that each of them could attach. The readers that its waiting-reader field names must be the longest run of waiting requests of the line, in arrival order, because the first request that is deferred closes the entry. Each of them must be a read-shared of another cluster, matched no earlier than 5 cycles after the entry's own match (the decide stage) and no later than the cycle in which the slice took the fill acknowledgment. The first request behind them must have attached when it is a read-shared of a cluster that is not yet named and was matched between the cycle before the memory read reached its port and the fill acknowledgment's cycle. Only an entry whose lookup gave a memory read and no snoops may name readers.

The bench dates each match and each fill acknowledgment taken by its credit. A flit that finds its buffer empty is matched one cycle after it was valid at its port, or taken two cycles after it for a fill acknowledgment. Such flits give the distance from a credit back to that cycle, and the bench applies the largest distance seen to every flit, because a flit held at the head of its buffer returns its credit later.

An attached reader gets its completion, a grant shared with a zero waiting-reader field, after the first requester's completion and before any flit of the line's next request. The first requester's cluster forwards its line to the named clusters when it receives its own completion, and a reader's completion counts as received only once that line has arrived. ``LOOKUPS`` does not count the update pass, so it gives the completions of requests that were not attached.

The B0 runs are named ``b0_`` and fail on an A0 build:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What it does
   * - ``b0_attach``
     - A read-shared attaches to a miss with a held fill, to a shared hit that reads memory and to a miss whose fill is on its way. It is deferred behind a read-unique miss, a snoop-share, an evict, and a read-shared that was matched while the entry was still in its lookup. The sharers are proved by a later read-unique.
   * - ``b0_attach_window``
     - The reader is sent from 3 cycles before to 3 cycles after the fill acknowledgment, both into empty buffers. It must attach when it is sent up to one cycle after the fill and wait in the deferred list when it is sent later, and in every case exactly when it was matched no later than the fill was taken. A read-unique then proves the sharers.
   * - ``b0_many_readers``
     - 23 readers attach to one miss, and a second request of an attached cluster is deferred and reads memory. On another line a second request of the first requester is deferred and closes the entry, so the reader behind it is deferred too.
   * - ``b0_unique_while_attached``
     - A read-unique of a new cluster and one of an earlier sharer arrive behind attached readers. Each waits for the attached completions, snoops every reader and reads memory only when its cluster held nothing.
   * - ``b0_evict_while_attached``
     - An evict of an earlier sharer arrives behind attached readers, and a read-shared behind it is deferred.
   * - ``b0_own_evict``
     - The first attached reader, and in a second case the first requester, evicts the line as soon as it holds it, while attached completions still wait for completion credits.
   * - ``b0_order``
     - Four readers attach in an order unlike their cluster numbers, followed by a read-unique and a read-shared. The completions must leave in arrival order, with all of them due at once in one case.
   * - ``b0_pass_ecc``
     - A one-bit and a two-bit error injected into the update pass's write, found by the next lookup, and a one-bit and a two-bit error in the miss's own update, found by the pass. After the two-bit errors the line is gone and the next read-unique misses.
   * - ``b0_core_reset``
     - ``rst_n`` alone while hot lines attach readers under slow fills and three held misses have two readers each. Late responses are dropped and counted, and the same lines attach exactly their new readers.
   * - ``b0_ring_reset``
     - ``ring_rst_n`` alone during an access while readers are attached in mid-traffic. The readers complete and the way mask keeps its value.
   * - ``b0_after_reset``
     - A read-shared miss and a second read-shared in the first two request slots after a core reset, a late fill in the first response slot, and a reader attaching to the third request. Then a way mask write in the first ring cycle after a ring reset, with readers attached.

Because a design description holds at most twelve runs, the B0 design description runs the ``b0_`` tests after A0 tests of the same slice.

Round-robin rounds
------------------

The ``credits`` run ends with three rounds that check the egress order of the interface document (Ordering, row "Two entries with flits for one output channel"). For each round you withhold one channel's credits, give many entries a flit on it, wait 300 quiet cycles so that every one of them is due, and return the credits. The bench then reads the entry of each flit that leaves within 400 cycles:

* memory round: the entry field of each read. The request entries are first held by misses waiting for their fills, then two entries of every three are freed and taken by new misses whose reads are withheld, those from entry 24 up first, 23 entries in all from 0 to 33.
* completion round: the entry that the request's memory read named. The fills of the same misses return, those of entries 9 to 15 first, so that the round starts at entry 15 and runs through the upper entries before it wraps around.
* snoop round: the entry field, with the eviction entries numbered after the request entries. Ten read-uniques to lines held by two or three clusters and four misses into full sets, whose victims are held by two clusters, take 14 request entries spread from 0 to 32, the upper ones first. The victims' back-invalidates come from eviction entries.

Placing some entries first leaves the pointer among them, so each round wraps around from the highest entry to the lowest. Every channel serves one flit per turn, so an entry with several snoops sends one in each round. A round fails when an entry is served while a member entry with a flit due lies between it and the entry before it, when an entry is served twice in a row while another member has a flit due, when an entry sends to its clusters out of increasing order, when it has fewer than 8 member entries, or when it never wraps around. The first flit after the credits return only sets the start, because the slice may have chosen it before the round was due.

A member is an entry whose flits were all due before the credits returned. Request entries are members when their request belongs to the round. An eviction entry is a member only while the slice has taken no request for 200 cycles, because the bench cannot tell which miss chose its victim. Flits of other entries may come in between and are judged only by the members that they pass over.

Sustained workload
------------------

The ``workload`` run follows the Sustained workload and throughput section of the Coucal-HA specification. Its footprint is 2,048 lines homed at the slice, four in every set of both banks. The 24 clusters send read-shared, read-unique and evict at 55, 15 and 30% (a cluster that holds nothing reads instead of evicting) and keep up to 8 requests each outstanding, so the request channel is never idle for want of a request. Fills return 32 cycles after the memory read leaves, snoop answers 16 cycles after the snoop, and output credits 2 cycles after each flit. The own cluster adds a request on the cluster port in about 20% of the cycles.

The run warms up in steps of 2,000 cycles until every footprint line has been installed, at least 10,000 cycles have passed, and both the valid directory lines and the lines held by clusters changed by less than 2% in the last step. It then measures a window of 8,000 cycles and prints:

* ``FIGURE lookups_per_cycle X``, the completions seen in the window divided by its length (every request gives exactly one completion, so in B0 the completions of attached readers count as served requests too),
* one ``occupancy`` line per channel in flits per cycle,
* the request mix, the victims and the ``LOOKUPS`` register rate over the window as a cross-check,
* ``FIGURE cycles N`` at the end of every run.

The run fails when the figure is below 0.85.

.. list-table:: Workload results on the A0 RTL (slice 11, tracker depth 36)
   :header-rows: 1

   * - Figure
     - Value
   * - lookups per cycle
     - 0.898
   * - request in
     - 0.898 flits per cycle
   * - response in
     - 0.884
   * - snoop out
     - 0.383
   * - memory out
     - 0.570
   * - completion out
     - 0.898
   * - routed request out
     - 0.209

Note that the response channel carries about 0.98 flits per lookup, close to the request and completion channels, because the 30% evicts must be balanced by invalidations of other copies.

Results
-------

.. list-table:: Runs on the A0 RTL with a tracker depth of 36
   :header-rows: 1

   * - Run
     - Result
     - Core cycles
     - Simulation time
   * - ``workload``
     - pass, 0.898 lookups per cycle
     - 35,946
     - 8.1 s
   * - ``conflict``
     - pass
     - 16,660
     - 2.5 s
   * - ``victims``
     - pass
     - 29,840
     - 4.6 s
   * - ``ecc``
     - pass
     - 35,725
     - 4.5 s
   * - ``credits``
     - pass
     - 14,568
     - 2.6 s
   * - ``selector``
     - pass
     - 2,528
     - 0.5 s
   * - ``latency``
     - pass, 7 or 8 cycles in every case
     - 4,026
     - 0.8 s
   * - ``ring``
     - pass
     - 30,011
     - 5.1 s
   * - ``core_reset``
     - pass
     - 10,266
     - 1.6 s
   * - ``ring_reset``
     - pass
     - 5,266
     - 1.1 s
   * - ``ordering``
     - pass
     - 12,145
     - 1.8 s
   * - ``random``
     - pass
     - 8,505
     - 1.5 s
   * - ``full_set``
     - pass
     - 5,954
     - 1.2 s
   * - ``starve``
     - pass, first flit after 22 cycles at most
     - 12,136
     - 2.0 s
   * - ``epoch_wrap``
     - pass
     - 3,454
     - 0.6 s
   * - ``ring_split``
     - pass, deposited in both accesses
     - 4,322
     - 0.7 s
   * - ``ring_interrupt``
     - pass, 228 of 256 replies with the error flag
     - 298,463
     - 46 s (a build at ``OPT_FAST=-O0``)
   * - ``ring,ring_interrupt`` with ``+interrupt_stride=8 +interrupt_widths=1``
     - pass, 8 of 9 replies with the error flag
     - 41,771 (``ring`` alone 30,011)
     - 6.8 s (a build at ``OPT_FAST=-O0``)

The times were taken with a build at ``OPT_FAST=-O1`` on a machine that was running layout jobs as well.

The workload figure depends on the tracker depth. It was 0.930 with 48 entries and is 0.898 with 36 (seed 1). An early build with 32 entries gave 0.847 and failed the run, and the current RTL gives 0.850 to 0.863 with 32 entries over three seeds. The specification's section on size and tracker depth lists every depth from 32 to 36. When an evict has emptied the only free way of the share while its entry is still in the tracker, the slice must use that invalid way, and the last case of ``victims`` checks it.

The B0 design description runs the twelve lines below.

.. list-table:: Runs on the B0 RTL with a tracker depth of 36
   :header-rows: 1

   * - Run
     - Result
     - Completions to attached readers
     - Core cycles
   * - ``workload``
     - pass, 0.892 lookups per cycle
     - 144 of 38,016 (20 in the window)
     - 43,948
   * - ``conflict,full_set``
     - pass
     - 0, then 8 of 338
     - 21,686
   * - ``victims``
     - pass
     - 113 of 4,410
     - 29,840
   * - ``ecc,b0_pass_ecc``
     - pass
     - 8
     - 42,409
   * - ``credits``
     - pass
     - 81 of 1,551
     - 14,500
   * - ``selector,b0_attach,b0_attach_window,b0_many_readers``
     - pass
     - 3, 5 and 24
     - 8,446
   * - ``latency,b0_order,starve``
     - pass
     - 8, then 4 of 242
     - 16,898
   * - ``ring``
     - pass
     - 276 of 5,909
     - 30,002
   * - ``core_reset,b0_core_reset,b0_after_reset,epoch_wrap``
     - pass
     - 94, then 211, 7 and 0
     - 18,888
   * - ``ring_reset,b0_ring_reset``
     - pass
     - 54, then 222
     - 8,727
   * - ``ordering,b0_unique_while_attached,b0_evict_while_attached,b0_own_evict``
     - pass
     - 0, then 3, 3 and 6
     - 16,635
   * - ``random``
     - pass
     - 59 of 4,248
     - 10,189

Every A0 run applies to B0, because the model predicts both revisions. Read-shareds attach wherever the traffic sends one to a line whose read-shared waits for its fill, which changes the outcome in ``workload``, ``victims``, ``credits``, ``ring``, ``core_reset``, ``ring_reset`` and ``random``. ``ring`` also reads revision 1 in ``ID``. The workload figure drops from 0.898 to 0.892, and the ``LOOKUPS`` rate in its window (0.888) now falls short of the completion rate by the attached readers.

An update pass that leaves out the lowest attached reader, built by hand into that RTL, fails ``b0_attach``, ``b0_many_readers`` and ``b0_order`` at the read-unique that proves the sharers. Built with the define on the A0 RTL, every ``b0_`` run and ``workload`` fail at the first reader that should have attached, for example in ``b0_attach``:

.. code-block:: none

   BENCH FAIL completion 0 to cluster 1 transaction 0 (read-shared of line 0x0000079143) leaves without the
   read-shared of cluster 2, matched at cycle 834 between the memory read (822) and the fill acknowledgment (866)

Mutant 93 of the B0 control draw survives. It clears the requester test of request entry 35 alone, so that no reader can attach to that entry. A request is taken only while the free request entries outnumber the eviction entries that hold a list by two, and each request takes the lowest free entry, so by that rule at most 35 request entries are live at once and entry 35 is never allocated. No input sequence then reaches the mutant. The tool did not prove it equivalent within its time limit, and a simulation that records whether entry 35 ever goes live has not been run. The case that a cluster's own second read-shared is refused is sent on purpose by ``b0_many_readers`` and checked there, and the mutant that lets it attach is caught.

Running a test by hand
----------------------

You build the bench once with Verilator from the project root, from the RTL and testbench with the ECO patches applied, which ``make eco-src`` brings up to date under ``build/eco/src``. The kit's ``fakeram_256x128`` model ORs each write into the old word, so you first make a copy whose write replaces the word:

.. code-block:: sh

   make eco-src
   mkdir -p build/bench
   sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
     $FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v > build/bench/fakeram_256x128.v
   verilator --binary --timing -j 4 -Wno-fatal -MAKEFLAGS OPT_FAST=-O1 --top-module coucal_ha_tb -Mdir build/bench \
     model/coucal_ref_pkg.sv build/eco/src/rtl/coucal_pkg.sv \
     $(ls build/eco/src/rtl/*.sv | grep -v coucal_pkg.sv) \
     build/bench/fakeram_256x128.v tb/models/fakeram7_128x64.sv \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
     build/eco/src/tb/coucal_ha_tb.sv

For ``ring_split`` you add ``+define+COUCAL_RING_PROBE`` to the Verilator command. Then run one line of ``tb/runs.txt``:

.. code-block:: sh

   build/bench/Vcoucal_ha_tb +test=ecc +slice=7 +period_ns=1.176

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - the run to perform
   * - ``+slice=N``
     - the ``slice_id`` strap, 0 to 23
   * - ``+seed=N``
     - seed of the bench's random numbers
   * - ``+period_ns=X``
     - core clock period, 1.176 by default
   * - ``+trace_line=HEX``
     - print every request, flit and cluster event of one line address
   * - ``+trace_set``
     - with ``+trace_line``, trace every line of that line's bank and set
   * - ``+latency_bound=N``
     - the latency run's bound in cycles, 8 by default

The seventeen runs of ``tb/runs.txt`` take about 39 s of simulation together in the conditions given under `Results`_, and ``ring_interrupt`` about 46 s more. The build takes 3 to 6 minutes at ``OPT_FAST=-O1``. At Verilator's default optimization one build took about 110 minutes on a loaded machine, because the generated C++ holds one 64 MB file. A run passes when its last line is ``BENCH PASS``.

``ring_interrupt`` was seen to fail on the ring node of ``rtl/`` without the ECO patch: a reset asserted 0.1 to 5.7 ns after the access-phase edge left ``WAY_MASK`` at 0xAD behind a reply with the error flag, and one asserted in the last ring cycle before the access ended gave a reply without the flag while the reset cleared the register (80 of the 256 cases, and six checks of the short form).

The checks were seen to fail: with a wrapper that corrupts one port at a time (snoop completion count, a lost completion, a forward cluster, a write's data cluster, response epochs, ``cl_req_ready`` forced high, a surplus request credit, the ring error flag, the routed destination, a read's entry number, doubled snoop credits), each of the twelve faults made its run fail, and the run without a fault passed. The snoop round fails with the snoop round-robin mask's bit 15 stuck at 1 (a sign-off mutant, caught in the ``credits`` run). The completion round fails with a completion mask that passes over entries 16 to 23 after a grant below them, built by hand, but the sign-off mutant that inverts one group term of the same priority finder still survives, because it changes the order only in a pointer state that the round does not reach.

The snoop round also passes a sequencer that leaves its round-robin mask in place when it loads an entry straight from the decide stage. A comparison of port traces showed that fault in the RTL before placement run 005, in ``random`` runs and in ``credits``, where a waiting entry was passed over once. The round does not reach that state.

Assumptions
-----------

Where the specification leaves a point open, the bench assumes the following:

* The cycles between a flit's removal from its input buffer and its match, or its fill acknowledgment being taken, are the same for every flit, so the credit dates them.

* The reset epoch is 1 after the first release of the core reset, because both resets asserted together clear it and the release advances it.
* A snoop's completion count may include a completion that leaves in the same cycle as the snoop.
* A back-invalidate may appear before or after the first flit of the miss that chose its victim, and the miss may complete before it.
* The ring reset ends two ring cycles after ``ring_rst_n`` rises (the synchronizer), so the first access after it is sent in the third ring cycle.
* A write to a read-only register leaves it unchanged, with or without the error flag.
* A frame that arrives while the node sends a reply is dropped as a whole.
* A request entry takes the lowest free entry number. Only the spread of the round-robin rounds relies on it, and a round that ends up too small or without a wrap-around fails rather than passing unchecked.

Not checked
-----------

* Whether the generation bit toggles at every allocation, beyond the dropping of a response with a wrong generation.
* Requests on ``ms_req_in`` for lines homed at another slice.
* The exact victim way and the not-recently-used order, and whether a victim was taken while a removal of the same set raced it: when an evict empties a way in the same set as a concurrent miss, either outcome is accepted.
* The reply timing of the ring node beyond its order and the edge at which an access ends, and the exact cycle of a core or ring reset release inside the synchronizers.
* Which read-shared attaches when it is matched before the entry's memory read reaches its port, because the decide stage can lie several cycles before that read.
* Scan shift, which ``scripts/scan_shift.py`` checks on the netlist instead. ``test_mode`` is raised only for one idle core reset release in ``core_reset``.
* Two dirty answers for one entry come only from clusters that report an unmodified copy as dirty, which the cluster obligations rule out. The ``credits`` run sends them anyway to reach the response buffer's hold, and checks what the interface requires.
