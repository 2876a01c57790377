Coucal-HA interface
===================

This document gives what you see at the ports and registers of one Coucal-HA slice, so that you can drive it, check it and build a model of it. The slice is one home agent and snoop filter of a 24-slice chip. It takes requests from its own cluster and routes them to their home slice, and it takes the requests for the lines homed here from the mesh stop, orders them per line, looks them up in its directory and answers with snoops, memory requests and completions. The slice carries no line data. Data moves between clusters and memory outside the slice.

Two revisions share this interface. A0 is the base. B0 adds read combining, described under `Read combining (B0)`_. It shows at the ports in the revision field of ``ID``, the completion flit's waiting-reader field, the completions that a combined read sends and their order, the directory update that records the attached readers, and the count in ``LOOKUPS``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 52

   * - Port
     - Width
     - Dir
     - Function
   * - ``clk``
     - 1
     - in
     - Core clock, 850 MHz (1.176 ns)
   * - ``rst_n``
     - 1
     - in
     - Core reset, active low, asynchronous assertion
   * - ``slice_id``
     - 5
     - in
     - Slice number 0 to 23, a static strap
   * - ``ms_req_in_valid``, ``ms_req_in_flit``
     - 1, 96
     - in
     - Request channel from the mesh stop
   * - ``ms_req_in_credit``
     - 1
     - out
     - Credit return for the request channel
   * - ``ms_req_out_valid``, ``ms_req_out_flit``
     - 1, 96
     - out
     - Routed requests of the own cluster, toward the mesh
   * - ``ms_req_out_credit``
     - 1
     - in
     - Credit return for the routed request channel
   * - ``ms_snp_out_valid``, ``ms_snp_out_flit``
     - 1, 96
     - out
     - Snoop channel
   * - ``ms_snp_out_credit``
     - 1
     - in
     - Credit return for the snoop channel
   * - ``ms_rsp_in_valid``, ``ms_rsp_in_flit``
     - 1, 32
     - in
     - Snoop responses and fill acknowledgments
   * - ``ms_rsp_in_credit``
     - 1
     - out
     - Credit return for the response channel
   * - ``ms_cmp_out_valid``, ``ms_cmp_out_flit``
     - 1, 64
     - out
     - Completion channel
   * - ``ms_cmp_out_credit``
     - 1
     - in
     - Credit return for the completion channel
   * - ``ms_mem_out_valid``, ``ms_mem_out_flit``
     - 1, 96
     - out
     - Memory request channel
   * - ``ms_mem_out_credit``
     - 1
     - in
     - Credit return for the memory request channel
   * - ``cl_req_valid``, ``cl_req_data``
     - 1, 96
     - in
     - Request from the own cluster
   * - ``cl_req_ready``
     - 1
     - out
     - The selector takes ``cl_req_data`` in a cycle where valid and ready are both high
   * - ``ring_clk``
     - 1
     - in
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - Ring reset, active low, asynchronous assertion
   * - ``cfg_in_data``, ``cfg_in_frame``
     - 8, 1
     - in
     - Ring bytes from the previous node
   * - ``cfg_out_data``, ``cfg_out_frame``
     - 8, 1
     - out
     - Ring bytes to the next node
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - Scan shift enable and test mode, both low in functional use
   * - ``scan_in``, ``scan_out``
     - 9, 9
     - in, out
     - Scan chains (eight in ``clk``, chain 8 in ``ring_clk``)

Every ``ms_`` and ``cl_`` port and ``slice_id`` are timed against ``clk``, and every ``cfg_`` port against ``ring_clk``.

Address mapping
---------------

Physical addresses are 44 bits and lines are 64 bytes. The line address is ``pa[43:6]`` (38 bits), and the home slice of a line is the line address modulo 24. Inside the home slice the directory index is taken from ``q = line[37:3]``:

.. list-table::
   :header-rows: 1

   * - Field
     - Line address bits
     - Use
   * - bank
     - ``line[3]``
     - directory bank 0 or 1
   * - set
     - ``line[11:4]``
     - set inside the bank, 256 sets a bank
   * - tag
     - ``line[37:12]``
     - 26-bit directory tag

Because the home slice is the line address modulo 24, ``line[2:0]`` equals ``slice_id[2:0]`` for every line homed here, so a victim's line address is rebuilt from its tag, set, bank and ``slice_id``. The mesh delivers only lines homed at this slice on ``ms_req_in``. The slice does not check this, and a request for another slice's line is handled as if its low three bits were those of ``slice_id``.

Credit channels
---------------

A flit moves in each cycle in which ``valid`` is high. A one-cycle pulse on ``credit`` returns one buffer slot to the sender. A sender must never send without a credit.

.. list-table::
   :header-rows: 1

   * - Channel
     - Receiver
     - Buffer
     - Credits after reset
   * - request in
     - slice
     - 8 flits
     - the slice returns 8 credits, one a cycle, once the directory sweep has ended
   * - response in
     - slice
     - 8 flits
     - the slice returns 8 credits, one a cycle, from the first cycle after the core reset ends
   * - routed request, snoop, completion, memory out
     - mesh stop
     - 4 flits each
     - the slice's counter starts at 4

The mesh stop clears its own credit counters for the two input channels at reset and waits for the slice's credits. The slice returns an input credit in the cycle after it removes the flit from its buffer, whatever it does with the flit. A flit sent without a credit finds no room and is dropped without a count. Each output counter of the slice saturates at 4. A credit that arrives while the counter is 4 is dropped, counted in ``CREDIT_ERRORS`` and flagged in ``ERR_STATUS``.

Flit formats
------------

Reserved fields are sent as zero and ignored on input. Cluster numbers are 0 to 23.

Request flit (``ms_req_in_flit``, ``ms_req_out_flit``, ``cl_req_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - opcode
     - 0 read-shared, 1 read-unique, 2 evict, 3 reserved
   * - 2
     - dirty
     - evict of a modified line
   * - 3
     - gpu
     - 1 when the requester is a GPU cluster
   * - 8:4
     - requester
     - cluster number
   * - 16:9
     - transaction
     - the requester's transaction number
   * - 21:17
     - destination
     - home slice, written by the selector
   * - 65:22
     - address
     - physical address ``pa[43:0]``
   * - 95:66
     - reserved
     -

A request on ``ms_req_in`` with opcode 3 or a requester above 23 is dropped, counted in ``BAD_REQUESTS`` and flagged in ``ERR_STATUS``, and its credit is returned.

Snoop flit (``ms_snp_out_flit``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - opcode
     - 0 snoop-share, 1 snoop-invalidate, 2 snoop-invalidate-forward, 3 back-invalidate
   * - 6:2
     - target
     - the snooped cluster
   * - 11:7
     - forward cluster
     - the requester, for snoop-share and snoop-invalidate-forward, else 0
   * - 19:12
     - forward transaction
     - the requester's transaction number, as above, else 0
   * - 20
     - eviction
     - 1 when the tag names an eviction entry
   * - 26:21
     - entry
     - the request entry's number, or the eviction entry's number 0 to 7 when bit 20 is set
   * - 27
     - generation
     - the entry's generation bit, which toggles each time the entry is allocated, taken over by its deferred list or handed an eviction entry's list
   * - 29:28
     - epoch
     - bits 1:0 of the reset epoch
   * - 37:30
     - completion count
     - completions sent to the target cluster before this snoop, modulo 256 (a completion that leaves in the same cycle is not counted)
   * - 75:38
     - line
     - line address
   * - 89:76
     - epoch
     - bits 15:2 of the reset epoch
   * - 95:90
     - reserved
     -

Snoop response flit (``ms_rsp_in_flit``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - opcode
     - 0 snoop acknowledgment clean, 1 snoop acknowledgment dirty, 2 fill acknowledgment, 3 reserved
   * - 6:2
     - responder
     - the answering cluster (0 for a fill acknowledgment)
   * - 7
     - eviction
     - echoed from the snoop (0 for a fill acknowledgment)
   * - 13:8
     - entry
     - echoed
   * - 14
     - generation
     - echoed
   * - 16:15
     - epoch
     - echoed, bits 1:0
   * - 30:17
     - epoch
     - echoed, bits 15:2
   * - 31
     - reserved
     -

Completion flit (``ms_cmp_out_flit``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - opcode
     - 0 grant shared, 1 grant exclusive, 2 evict done, 3 reserved
   * - 6:2
     - destination
     - the requester
   * - 14:7
     - transaction
     - the requester's transaction number
   * - 38:15
     - waiting readers
     - bit c set for each cluster c attached to this read (B0, on the first requester's completion of a combined read), zero on every other completion and always zero in A0
   * - 63:39
     - reserved
     -

Memory request flit (``ms_mem_out_flit``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - opcode
     - 0 read, 1 posted write
   * - 7:2
     - entry
     - request entry number (read), 0 for a write
   * - 8
     - generation
     - read only, 0 for a write
   * - 10:9
     - epoch
     - bits 1:0 of the reset epoch, read only, 0 for a write
   * - 48:11
     - line
     - line address
   * - 53:49
     - data cluster
     - read: the requester, which receives the line; write: the cluster whose modified data is written
   * - 61:54
     - transaction
     - read: the requester's transaction number; write: 0
   * - 75:62
     - epoch
     - bits 15:2 of the reset epoch, read only, 0 for a write
   * - 95:76
     - reserved
     -

The memory controller answers every read with one fill acknowledgment on the response channel and sends the line to the data cluster. Writes are posted and get no answer. The memory controller keeps same-address order for one slice's requests.

Selector
--------

The selector takes one request from ``cl_req_data`` in each cycle where ``cl_req_valid`` and ``cl_req_ready`` are high, writes the home slice (the line address modulo 24) into the destination field, and sends the flit on ``ms_req_out`` with every other field unchanged except the reserved bits, which it sends as zero. Requests leave in the order they were taken. ``cl_req_ready`` is low while the core is in reset and while the selector's pipeline cannot take another flit because the routed request channel has no credit.

Transactions
------------

The directory holds one entry a line: a state (invalid, shared, exclusive) and a 24-bit sharer vector, in which an exclusive line has exactly one bit, its owner. A request for a line takes a tracker entry, is looked up, and then its entry sends the snoops, the memory request and the completion that the table gives. Later requests to a line that is in flight wait, as described under `Requests that meet`_.

.. list-table::
   :header-rows: 1
   :widths: 14 22 28 16 20

   * - Request
     - Directory
     - Snoops
     - Memory
     - New state, completion
   * - read-shared
     - miss
     - back-invalidate the victim's sharers
     - read
     - shared by the requester; grant shared
   * - read-shared
     - shared
     - none
     - read
     - requester added; grant shared
   * - read-shared
     - exclusive, other owner
     - snoop-share to the owner
     - none
     - shared by owner and requester; grant shared
   * - read-unique
     - miss
     - back-invalidate the victim's sharers
     - read
     - exclusive to the requester; grant exclusive
   * - read-unique
     - shared
     - snoop-invalidate every other sharer
     - read, unless the requester shares
     - exclusive to the requester; grant exclusive
   * - read-unique
     - exclusive, other owner
     - snoop-invalidate-forward to the owner
     - none
     - exclusive to the requester; grant exclusive
   * - read-shared or read-unique
     - exclusive, owned by the requester
     - none
     - none
     - unchanged; grant exclusive
   * - evict
     - requester shares or owns
     - none
     - posted write if dirty
     - requester removed, invalid when none is left; evict done
   * - evict
     - requester holds nothing
     - none
     - none
     - unchanged; evict done

A read-shared from a cluster that is already a sharer of a shared line follows the second row and leaves the state unchanged. A miss needs a victim only when the set has no invalid way in the requester's share of the way mask. A victim with no sharers is dropped without snoops.

Every dirty snoop acknowledgment makes the home send one posted memory write of that line, with the responder as the data cluster. An entry's completion leaves once every snoop acknowledgment and its fill acknowledgment are in, and after every memory write of that entry has left, so the completion is the last flit of an entry. The entry then retires, or the oldest request of its deferred list takes it over.

The back-invalidates of a victim are sent under an eviction entry, of which there are 8, so the request that chose the victim does not wait for them. An eviction entry retires when all its acknowledgments are in and its memory write, if any, has left.

Cluster obligations
-------------------

The slice relies on the clusters for the following.

* A cluster keeps an evicted line, and answers snoops from it with data and dirty status, until the evict's completion arrives.
* A cluster answers a snoop only after it has received as many completions from this slice as the snoop's completion count says, comparing modulo 256: it may answer once ``(received - count) mod 256 < 128``. Fewer than 128 completions from this slice to one cluster may be in flight, sent and not yet counted as received. A completion of a read counts as received only once the line's data has arrived too, because memory sends the data and the fill acknowledgment on separate paths. The channels are not ordered with each other, so without this rule a snoop could overtake the completion that granted the line.
* A cluster answers every snoop with exactly one acknowledgment, and reports dirty when its copy was modified. A snoop-share leaves the owner with a shared copy and sends the line to the forward cluster. A snoop-invalidate-forward sends the line to the forward cluster and invalidates the owner's copy. Snoop-invalidate and back-invalidate invalidate the copy.
* A cluster sends at most one request a line at a time, and only requests that its state allows: read-shared and read-unique for a line it does not hold, read-unique for a line it shares, and evict for a line it holds.
* In B0, a cluster that receives a completion with a non-zero waiting-reader field must send the filled line to every cluster named in that field before it answers any snoop of that line and before it sends another request for it. Memory sends the line only to the first requester, so an attached reader gets its data from this forward alone.
* A cluster counts the completions it receives from this slice in the order in which the slice sent them. A completion of an attached reader counts as received once the forwarded line has arrived, so a later completion whose data came early from memory does not count ahead of it. A cluster restarts its count of completions from this slice at every core reset of the slice, a core reset alone included.

Latency
-------

Without contention, the first flit of a lookup (a snoop, a memory request or a completion) is valid at its output port 7 cycles after the request flit was valid at ``ms_req_in``, or 8 cycles when the lookup waits one cycle for its bank's read slot. Contention means a full ingress buffer, another lookup or a B0 update pass in the same read slot, an output channel without credit or busy with another entry's flit, a replay, a request held behind a replaying miss of its set, or a request that waits behind another one of the same line.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two requests to one line
     - The later one waits in the deferred list of the entry that holds the line, and requests to one line are looked up in the order in which they were taken from the request channel. This includes a request for a line that is being back-invalidated as a victim.
   * - A read-shared and a read-shared that waits for its memory fill (B0)
     - The later one attaches when it arrives within the window given under `Read combining (B0)`_. It then gets no lookup of its own, and its completion follows the first requester's. Otherwise it waits as above.
   * - Two requests to one set, different lines
     - Order is free. A lookup may replay, and no update is lost, because the later read of a set sees the earlier update through the pending-entry bypass. A miss that replays for want of a valid victim holds the requests of its bank and set at the head of the request buffer until it has finished its lookup (one such miss per bank at a time), so it finishes in bounded time under any legal traffic.
   * - Two lookups for the same bank read slot
     - One goes first and the other waits for the bank's next read slot. Order between different lines is free.
   * - Two entries with flits for one output channel
     - The egress serves entries round robin, one flit per channel per cycle. Request entries are numbered 0 to ``TRACKER_DEPTH`` - 1 and eviction entries follow them. On every output channel, the entry served after entry e is the next one above e, wrapping around, among those with a flit due, so no entry is passed over twice while it waits. An entry with several snoops sends one each time its turn comes, in increasing cluster number. One entry sends its memory write before its completion, and its completion last. In B0 an entry with attached readers sends the first requester's completion and then one completion per attached reader, each on a turn of its own.
   * - A response and the retirement of its entry
     - A response whose entry is not waiting for it, or whose generation or epoch differs from the entry's, is dropped, counted in ``DROPPED_RESPONSES`` and flagged, and its credit is returned. A snoop acknowledgment is accepted while its entry still waits for acknowledgments, whichever cluster sends it. A fill acknowledgment is accepted only after the entry's memory read has left. A second dirty acknowledgment for an entry whose memory write has not left yet waits at the head of the response buffer until it has.
   * - A ring access and a core reset
     - An access while the core is in reset, or one that the core reset interrupts, completes with the error flag in its reply and no register is written.
   * - A way mask write and lookups in flight
     - A lookup uses the mask that the register holds in its loop cycle.
   * - An error injection and directory writes
     - The injection applies to the first directory update written after the register write reaches the core, then the register clears. Every finished lookup writes its entry back, changed or not, except an evict of a line that the directory does not hold. In B0 the write of an update pass is a directory update. The sweep's writes are not directory updates and never take an injection.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through two-stage synchronizers in their own domains.

A core reset alone clears the home side, the selector and the configuration registers, abandons every transaction in flight and then sweeps the directory to invalid (256 cycles). During the reset ``cl_req_ready`` is low and no credit is returned. The ring node keeps running, and a ring access to this slice answers with the error flag. After the reset the slice returns the response credits at once and the request credits after the sweep.

A release of the core reset counts once ``rst_n`` has been high at three rising edges of ``clk``, and the core leaves reset at the third. A shorter one is ignored and the reset goes on. Each release advances the 16-bit reset epoch, which the slice puts into every snoop and memory read and which wraps after 65,536 releases. A late response from before a core reset is dropped and counted unless exactly a multiple of 65,536 core resets have been released since its request left.

The chip must apply a core reset together with a reset of the mesh stop, which drops flits to and from the slice, and of the attached clusters' coherent state. The slice still recovers from a core reset alone in mid-traffic. It never hangs, never counts an output credit above 4, and drops and counts late responses as given above. In a core reset alone the mesh stop must deliver or drop the flits that it holds from the slice, and return their credits, before the slice sends again on that channel, because the slice's output counters restart at 4 and drop a credit that finds them full. The home side sends nothing before the sweep has ended.

A ring reset alone clears the ring node only. The core keeps running, and its registers keep their values. A ring access in progress is lost and no reply is sent for it, but a write that had already reached the core may have taken effect.

Both resets together also clear the reset epoch, so the first release after power-up gives epoch 1, and the bound on late responses above holds only across core resets alone. Both resets count as together when one of them is asserted while the other is asserted or has been high at fewer than two rising edges of ``clk``, in any order of assertion and release.

In B0 a core reset also abandons every attached reader, and no completion is sent for it. A ring reset alone leaves attached readers, update passes and their completions as they are.

Register ring
-------------

The ring is a byte-wide path through every slice on ``ring_clk``. A frame is six bytes on consecutive ring cycles: a header, an address and four data bytes, least significant first. ``cfg_in_frame`` is high with the header byte only.

.. list-table::
   :header-rows: 1

   * - Header bit
     - Field
   * - 4:0
     - target slice
   * - 5
     - write (1) or read (0)
   * - 6
     - reply (0 in a request)
   * - 7
     - error (0 in a request)

A node passes every byte to ``cfg_out`` one ring cycle later, except a request frame (reply bit 0) whose target slice equals ``slice_id``. The node takes that frame, sends idle bytes (frame 0, data 0) in its place, performs the access in the core domain and then sends a reply frame: the header with the reply bit set and the error flag, the address, and the register's value (a read's data, or for a write the value that the register holds afterwards). The reply starts at the first ring cycle in which no other frame is passing through the node. The ring master keeps at most one access outstanding on the ring, so a reply never meets another frame. A frame that arrives while the node sends its reply is dropped, and so is a request to this slice that arrives while its previous access is still pending, without a reply.

The error flag is set for an address that names no register, an address whose two low bits are not zero, a refused write and an access while the core is in reset.

The node takes a frame's last byte at the fifth ring edge after its header and enters its access phase at that edge. At each later ring edge it raises its request to the core if the core is out of reset at that edge and the acknowledge of the previous access has fallen. The access ends at the ring edge at which the node sees the core's acknowledge, or earlier once the node has seen the core in reset. With no frame passing, the reply's header leaves at the next ring edge. A core reset that is asserted after the node has entered its access phase and before the ring edge at which the access ends always gives the error flag, however short the reset, and no register keeps a value written by the access. A core reset asserted after that edge leaves the reply as it is and clears the registers as any core reset does. In a reply whose error flag comes from a core reset, the data bytes are free: zero, or the value that the access read before the reset.

Registers
---------

Registers are 32 bits at byte addresses. Counters saturate at their maximum, and a write of any value clears a counter. A write to ``ID`` or ``STATUS`` is ignored and answered without the error flag. Bits that the table does not list read as zero and are ignored on write, and a refusal is judged on the listed bits only.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - see fields
     - [7:0] 0xC4, [11:8] revision (0 A0, 1 B0), [19:12] ``TRACKER_DEPTH``
   * - 0x04
     - ``WAY_MASK``
     - RW
     - 0x000000F0
     - [7:0] way mask, a set bit gives the way to GPU-requested lines. A write that would leave either share empty (0x00 or 0xFF) is refused with the error flag, and the old value is kept.
   * - 0x08
     - ``ECC_INJECT``
     - RW
     - 0
     - [1:0] mode (0 off, 1 one-bit, 2 two-bit, 3 refused with the error flag), [7:2] bit position p. The next directory update flips bit p of the written entry, or bits p and (p+1) mod 64. The register clears when used.
   * - 0x0C
     - ``ERR_STATUS``
     - RW1C
     - 0
     - [0] uncorrectable ECC error, [1] corrected ECC error, [2] dropped response, [3] credit error, [4] bad request. Sticky, a written 1 clears the bit.
   * - 0x10
     - ``ECC_CORRECTED``
     - RO, clear
     - 0
     - [15:0] corrected directory errors
   * - 0x14
     - ``ECC_UNCORRECTABLE``
     - RO, clear
     - 0
     - [15:0] uncorrectable directory errors
   * - 0x18
     - ``DROPPED_RESPONSES``
     - RO, clear
     - 0
     - [15:0] dropped responses
   * - 0x1C
     - ``CREDIT_ERRORS``
     - RO, clear
     - 0
     - [15:0] output credits dropped at a full counter
   * - 0x20
     - ``LOOKUPS``
     - RO, clear
     - 0
     - [31:0] lookups that finished without a replay. B0 update passes are not counted.
   * - 0x24
     - ``STATUS``
     - RO
     - 0
     - [0] directory sweep done, [16:1] reset epoch
   * - 0x28
     - ``BAD_REQUESTS``
     - RO, clear
     - 0
     - [15:0] requests dropped for a reserved opcode or requester

A one-bit directory error is corrected: the corrected word is written back, the request replays, and ``ECC_CORRECTED`` counts it. A two-bit error is uncorrectable: the way is rewritten as invalid, the request replays, ``ECC_UNCORRECTABLE`` counts it and ``ERR_STATUS[0]`` is set. Coherence of that line is then lost, which the chip must treat as fatal.

Read combining (B0)
-------------------

In B0 a read-shared can attach to the tracker entry of an earlier read-shared of the same line that waits for its memory fill. The attached reader gets no lookup and no memory read of its own. It completes from the first requester's fill, and the first requester forwards the line to it.

Let E be the entry of a read-shared from cluster A whose lookup sends a memory read and no snoop (a miss, or a hit on a shared line). A later read-shared for the same line from cluster B attaches to E when all of the following hold:

* every request for the line that was taken from the request channel after A's and before B's has attached to E,
* B is neither A nor a cluster already attached to E,
* B's request is matched in the window given below.

Any other request for the line waits in E's deferred list exactly as in A0, and once one such request waits, no later request attaches to E.

The window opens in the cycle after E's decide stage and closes at the end of the cycle in which E's fill acknowledgment is accepted. Timed at the ports, with both input buffers empty and nothing holding the head of the request buffer, a request whose flit is valid at ``ms_req_in`` in cycle a is matched in cycle a+1, and a fill acknowledgment valid at ``ms_rsp_in`` in cycle f is accepted in cycle f+2. E's memory read is valid at ``ms_mem_out`` two cycles after its decide stage when the memory channel has a credit and no other memory flit is due, which is cycle 7 for a lookup without contention whose request was valid in cycle 0. Under those conditions a read-shared valid at ``ms_req_in`` in cycle a attaches when 5 <= a <= f+1. One valid in cycles 1 to 4 waits in the deferred list and closes the window, and one valid in cycle f+2 or later waits in the deferred list.

The outcome of a combined read is as follows.

* The directory records A and every attached reader as sharers, with the state shared. One update after the fill acknowledgment adds the attached readers. If A's way was lost to an uncorrectable error in the meantime, that update writes nothing and the completions still go.
* A's grant-shared completion leaves only after that update, with the waiting-reader field naming every attached cluster. Then each attached reader gets one grant-shared completion with its own requester and transaction number and a waiting-reader field of zero, in the order in which the requests were taken from ``ms_req_in``. Only then do the outcomes of the line's next request follow. Each of these completions is one flit on one credit, and other entries' flits can come between them.
* No snoop and no memory request is sent for an attached reader. ``LOOKUPS`` counts A's lookup only. Errors that the update finds count in ``ECC_CORRECTED`` and ``ECC_UNCORRECTABLE`` as for a lookup, and its write takes a pending error injection.
* The attached completions leave E's generation bit unchanged. The next request that takes E over toggles it once, as in A0.
* An entry to which no reader attaches behaves exactly as in A0.
