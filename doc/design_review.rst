Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no part in it. Each finding below was shown with a concrete failing case. The fix is now part of the specification, and the last column names the testbench run, model or flow run that covers it. Runs are the ``+test=`` names of the top-level testbench (Coucal-HA testbench), models are the Murphi models (Coucal-HA protocol models).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Request A's loop evicts line V while a request for V has taken an entry but not yet looked up, so two entries hold V and a stale copy results.
     - high
     - While a valid entry of the same set is before its loop, including the ingress head, the loop takes only an invalid way. The eviction entry is allocated at the end of the loop cycle.
     - run ``conflict``, bank model
   * - R2
     - Two back-to-back misses leave no entry for the second one's back-invalidate while its update already sits in the pending register.
     - high
     - A separate pool of 8 eviction entries with a registered free flag. A lookup that needs a valid victim replays when none is free.
     - run ``victims``, bank model with a pool of one
   * - R3
     - A read-unique to a line with 12 sharers and a miss in the other bank overwrite each other's snoop targets, or a late snoop credit loses them.
     - high
     - Every pending action is held in its tracker or eviction entry, and the egress serves entries round robin.
     - run ``credits``
   * - R4
     - With every lookup a miss that evicts, the response channel holds the slice near 0.5 lookups per cycle, which the old budget missed.
     - high
     - Posted memory writes, a flit budget per channel, a defined sustained workload and a table of bounds for harder mixes.
     - run ``workload``
   * - R5
     - In B0 a second attached reader overwrites the first one's transaction number, so one read is never completed.
     - high
     - Each attached reader takes a deferred slot of its own with its requester and transaction number, and its bit in the waiting-reader vector keeps a cluster from attaching twice.
     - run ``b0_many_readers`` (second and 23rd attached reader)
   * - R6
     - An ECC correction of an older macro word overwrites a newer pending update and loses a sharer bit.
     - high
     - The check covers only macro words that the bypass does not replace, and a correction rewrites only such words.
     - run ``ecc``, bank model
   * - R7
     - After a core reset alone, late credits over-count the output counters and late responses complete new transactions.
     - high
     - Generation bit and reset epoch in every tag, stale responses dropped and counted, saturating counts, reset behaviour specified.
     - run ``core_reset``
   * - R8
     - A way mask of 0x00 leaves GPU misses without a way, and they replay forever.
     - medium
     - The mask resets to 0xF0, and a write that leaves either share empty is refused with the error flag.
     - run ``ring``
   * - R9
     - A 204 by 136 um core gives 47.5% with 7,500 um2 of cells, and the south strip would be crowded to 80% or more.
     - high
     - The outline is derived from the first synthesized area, and the macro channels and the gap between the banks hold logic.
     - first placement run in the run records, utilization check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two misses to absent lines of one full set, accepted back to back, each see the other before its loop and replay forever.
     - high
     - An entry whose error-free lookup missed is marked, and marked entries are left out of the same-set test.
     - run ``conflict``, bank model
   * - S2
     - A completion is delayed in the mesh while a later snoop to the same cluster overtakes it, and the cluster installs a stale copy.
     - high
     - Each snoop carries the count of completions sent to its target, and the cluster answers only after receiving that many.
     - run ``ordering``, message model
   * - S3
     - In B0 an attached reader gets a completion and a sharer bit but no data, because the memory read left for the first requester alone.
     - high
     - The first requester's completion carries the waiting-reader vector, and that cluster forwards the filled line to each cluster named in it.
     - runs ``b0_attach`` and ``b0_many_readers``, and the B0 message model with the forward (Protocol models, section Read combining in the message model)
   * - S4
     - Eviction entries with deferred lists wait for a free request entry while every request entry replays for lack of an eviction entry.
     - high
     - A request is taken only while the free request entries outnumber the eviction entries holding a list by at least two.
     - run ``victims``, bank model
   * - S5
     - A clean evict crosses a snoop-share, the owner has nothing to forward, and the reader never gets data.
     - high
     - A cluster keeps an evicted line until the evict's completion, which leaves only after the evict's memory write.
     - run ``ordering``, message model
   * - S6
     - After a core reset a late fill acknowledgment matches a new allocation of the same entry and generation.
     - high
     - A 16-bit reset epoch, advanced at each core reset release and wrapping after 65,536 releases, is carried in every tag, and responses of another epoch are dropped.
     - runs ``core_reset`` and ``epoch_wrap``

Review of the timing changes
----------------------------

The changes that closed placement timing (placement runs 005 to 007) move the tracker's record of the loop outcome to the decide stage, write an eviction entry's targets a cycle after its allocation, let the snoop sequencer choose among the other entries only, and count completions from the output register. They were reviewed against the specification and the interface in the same way. The reviewer worked these cases cycle by cycle: the same bank reading the same set while the first lookup is in its decide stage, a replay in the decide stage, the two banks alternating, a retirement or list take-over in the recording cycle, an eviction entry's first snoop, response, retirement or core reset in the cycle after its allocation, snoops and completions to one cluster in adjacent cycles, and the snoop channel's round-robin order. All of them held. Port traces of all 12 runs and of the ``random`` run with ten seeds were compared between the RTL before and after the change: ten runs are identical cycle for cycle, and the others differ first on the snoop channel, where the earlier RTL broke the interface's order.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The snoop sequencer loads an entry straight from its decide stage while no other entry waits, and leaves the round-robin mask where it was. When other entries become due, the next snoop goes to the entry after the old mask position instead of the entry after the one just served (``random`` seed 1: entries 11, 11, then eviction entry 0, which had been waiting).
     - medium
     - The mask is set just above an entry that is loaded from the decide stage, as after any other choice.
     - port-trace comparison of ``random`` seeds 1 to 5 and 9 and of ``credits``; the testbench's snoop round does not catch the earlier behaviour

Review of read combining (B0)
-----------------------------

The B0 change was reviewed against the requirements, the specification and the interface in the same way. R5 and S3 above were already known and are not repeated. The reviewer also worked these cases without finding a fault: a core reset or a ring reset alone with readers attached, the first access after a reset, 23 completions from one fill against the completion credits, deferred-slot exhaustion, a read-unique or evict arriving while readers are attached, an attached reader's own later request, and a victim choice in the set while the line waits for its fill. Runs ``b0_core_reset``, ``b0_ring_reset``, ``b0_after_reset``, ``b0_own_evict``, ``b0_unique_while_attached`` and ``b0_evict_while_attached`` cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A read-shared attaches in the cycle in which the fill acknowledgment is accepted, after its vector was copied for the update, so its cluster keeps a copy that no sharer bit records.
     - high
     - A registered attach-open flag per entry is set in the decide stage and cleared at the end of the cycle that accepts the fill acknowledgment. The update pass reads the vector in its read stage and the completion reads it after the pass loop.
     - run ``b0_attach_window`` (arrivals from three cycles before to three after the fill acknowledgment, checked with a later read-unique)
   * - B2
     - The first requester answers a snoop-invalidate of the line, or evicts it, before forwarding, and the attached reader waits for data that never comes.
     - high
     - The first requester must forward to every cluster in the vector before it answers any snoop of the line or sends another request for it, and clusters count completions in the order sent.
     - run ``b0_order`` (a cluster model that answers before forwarding is flagged, the legal order completes)
   * - B3
     - Completions go out and the entry is handed to a read-unique before an update pass that replays for an ECC correction, and the pass later adds a sharer to the read-unique's exclusive line.
     - medium
     - The requester's completion waits for the pass to leave its loop, the attached completions follow in arrival order, and the entry retires or is handed over only after the last of them.
     - runs ``b0_pass_ecc`` and ``b0_unique_while_attached``
   * - B4
     - An update pass on every fill costs more bank reads than the 0.85 lookups per cycle leave, and lengthens the entry lifetime.
     - medium
     - A pass is queued only when a reader is attached. An entry with an empty vector completes as in A0.
     - run ``workload`` on B0
   * - B5
     - A pass writes its recorded way after an uncorrectable error let another line take it, or loses its way from the busy-way mask across a correction replay and lets its line become a victim.
     - medium
     - The pass is a bank operation of its own kind. It keeps the lookup-done state and the way, compares the tag in all eight ways, ORs the vector in on a hit and writes nothing on a miss, and never chooses a victim.
     - runs ``b0_pass_ecc`` and ``b0_evict_while_attached``
   * - B6
     - The ports leave open whether a pass counts in ``LOOKUPS``, takes an error injection or counts as contention, what the waiting-reader field of an attached completion holds, and how the egress serves several completions of one entry.
     - low
     - The interface states each outcome: no count, the injection is taken, the pass is contention, the field is zero, and one completion per turn.
     - runs ``b0_attach``, ``b0_many_readers`` and ``b0_pass_ecc``
   * - B7
     - The tracker match budget names no end points, and an attach that is closed by the fill acknowledgment in the same cycle would add 6 to 8 levels to the match.
     - low
     - The attach eligibility is formed from registers (the flag, the vector and the head's one-hot requester), so the attach is one AND after the line match, and the budget names its end points.
     - timing of the first B0 placement run in the run records
