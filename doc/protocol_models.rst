Protocol models
===============

Two Murphi models check the slice's coherence protocol and its directory bank
pipeline before the tracker and bank RTL is written. You run both with
``protocol/run_models.sh``, which generates each verifier with rumur, compiles
it with ``gcc -O2 -mcx16`` and runs it in ``build/protocol/``. Every model
has switches that remove one protocol rule. The script runs the full models,
which must pass, and then each variant with one rule removed, which must find
its known violation. A variant that no longer finds its violation fails the
run, and so does a missing rumur, a build error or a run past five minutes.

Message protocol model
----------------------

``protocol/coucal_msg.m`` holds two clusters, one line, the home and memory.
The home has the directory state with its sharer vector, one request entry
with its deferred list, one eviction entry with its deferred list, and one
completion count per cluster. Memory holds the line's version and serves the
home's requests in order.

Every channel between two agents is a separate one-flit slot, so messages on
different channels, or from different sources, arrive in any order. The only
ordered path is the home's memory request queue (one source, one destination,
one channel). A message that arrives in a state that does not expect it stops
the run with an error.

The model contains:

* read-shared, read-unique from invalid and from shared, clean and dirty evict,
* snoop-share, snoop-invalidate, snoop-invalidate-forward and back-invalidate,
  the back-invalidate being a home event allowed whenever the line is valid
  and not in flight (the eviction of this line by another line's miss),
* clean and dirty snoop responses, memory reads with their data and fill
  acknowledgments, posted memory writes, completions,
* the completion count carried in every snoop, compared modulo 4 with a
  window of 2 (the RTL uses modulo 256 with a window of 128),
* an evicting cluster that keeps its line and answers snoops from it until
  the evict's completion, and an evict completion that waits until the
  evict's memory write has left,
* the request table of the Coucal-HA specification (section Tracker, deferred queue
  and decision), including the owner's own read (grant exclusive, no snoop)
  and one posted memory write for every dirty snoop response.

The version of the line is kept as "latest or stale". A store to an
exclusive line makes every other copy, the memory and every version in flight
stale. For one line this is exact, because a reader only has to be compared
with the latest write.

.. list-table:: Message model properties
   :header-rows: 1

   * - property
     - kind
     - meaning
   * - single writer
     - invariant
     - a cluster with an exclusive copy is the only cluster with a copy
   * - latest version
     - invariant
     - every copy that a cluster may read holds the latest version
   * - directory covers every copy
     - invariant
     - a cluster with a stable copy is in the sharer vector, or the line is
       in flight at the home
   * - arrival order
     - assertion at each lookup
     - the home looks up requests to the line in the order in which they
       arrived
   * - every request completes
     - liveness
     - from every reachable state, a state in which no cluster waits is
       reachable

A kept evicted copy counts for the first two properties only while the
directory still lists its cluster. Once the home has removed the cluster, no
snoop can reach the kept copy, and the cluster never reads from it.

Bank pipeline model
-------------------

``protocol/coucal_bank.m`` models one directory bank cycle by cycle. The set
has two ways, both in one macro word, so an update writes the whole word as
the macros do. Five lines map to that set. The tracker has two request
entries and the eviction pool one entry. At most three requests are in the
model at once (ingress, match stage, entries and deferred lists).

The stages follow the pipeline table of the Coucal-HA specification (section
Pipeline and latency): accept, match, arbitrate, read, loop and decide. Reads
take even cycles and writes odd cycles, so a lookup arbitrated in an odd
cycle reads in the next even cycle and loops in the odd cycle after that. The
model contains:

* the read register and the pending-entry register, written in the slot two
  cycles after the loop and bypassed into the loop in that cycle,
* a correctable error injected into any macro write, the ECC check on macro
  data that the bypass does not replace, the squash, the corrected word
  written back through the pending register and the replay,
* the busy-way mask and the free eviction-entry flag, both registered one
  cycle ahead of the loop,
* the rule that a lookup takes only an invalid way while another lookup of
  the set is before its loop (including a request in the match stage), with
  the missed mark that leaves out entries whose lookup has already missed,
* the acceptance rule that counts free request entries against eviction
  entries with a deferred list, the hand-over of such a list, and the replay
  of a lookup that needs a valid victim while no eviction entry is free,
* completion of request entries and draining of the eviction entry as
  nondeterministic events, and take-over by the head of a deferred list.

.. list-table:: Bank model properties
   :header-rows: 1

   * - property
     - kind
     - meaning
   * - loop sees a lost directory update
     - assertion at each loop
     - the set seen by the loop after the bypass equals the sum of all
       earlier loop updates (every update toggles the way's version)
   * - line in the directory twice
     - assertion at each loop, invariant
     - no two valid ways hold the same line
   * - victim line is held by a tracker entry
     - assertion at each eviction
     - no request entry holds the victim's line
   * - line held by one entry
     - invariant
     - no line has two request entries, or a request entry and the
       eviction entry
   * - match stage found no free request entry
     - assertion
     - the match stage never has to stall, because the plan has no stall
       there
   * - every accepted request completes
     - liveness
     - from every reachable state, a state with an empty tracker is
       reachable

Results
-------

The figures below were measured with rumur 2025.02.02. The full models and
the livelock variant run with four threads, the other variants with one
thread so that rumur reports the shortest trace. The bank model spends most
of its time in rumur's final liveness pass, which runs in one thread. The
whole script takes about six and a half minutes.

.. list-table:: Model runs
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - ``coucal_msg``
     - 212,940
     - 3 s
     - no error
   * - ``coucal_msg`` without the completion count
     - 693
     - below 1 s
     - directory covers every copy fails
   * - ``coucal_msg`` without the snoop wait for data
     - 620
     - below 1 s
     - directory covers every copy fails
   * - ``coucal_msg`` without the kept evicted line
     - 1,826
     - below 1 s
     - latest version fails
   * - ``coucal_bank``
     - 437,414
     - 136 s
     - no error
   * - ``coucal_bank`` without the missed mark
     - 395,088
     - 142 s
     - every accepted request completes fails (livelock)
   * - ``coucal_bank`` without the acceptance rule
     - 82,217
     - 10 s
     - match stage found no free request entry
   * - ``coucal_bank`` without the ECC exemption of bypassed words
     - 105,892
     - 10 s
     - loop sees a lost directory update

Counterexamples and their bench tests
-------------------------------------

Back-invalidate overtaking a completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the completion count in snoops, the model finds this case:

#. Cluster 1 sends read-shared. The home looks up a miss, sends a memory read
   and records cluster 1 as sharer.
#. Memory returns the data and the fill acknowledgment, and the home sends
   the completion. The request entry retires.
#. Another line's miss evicts this line. The home back-invalidates cluster 1
   and marks the line invalid.
#. The back-invalidate reaches cluster 1 before its completion. Cluster 1
   holds nothing yet and answers clean.
#. The completion arrives and cluster 1 installs the line as shared, while
   the directory no longer lists it. A later store by cluster 0 leaves
   cluster 1 with a stale copy.

With the count, the back-invalidate carries 1, and cluster 1 holds it until
its first completion is in. Bench test: hold back the completion channel
credit after a read-shared completes, force the victim eviction of that line
by a miss to a full set, and check that the back-invalidate flit carries the
incremented count of the target cluster, with the cluster model holding the
snoop until its completion has arrived.

Snoop arriving between the completion and the data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The completion count alone is not enough, because the slice carries no data
and the fill data reaches the cluster on its own path:

#. Cluster 1 sends read-shared, the home sends the memory read.
#. Memory sends the data to cluster 1 and the fill acknowledgment to the
   home. The acknowledgment is faster, so the completion reaches cluster 1
   before the data.
#. The line is back-invalidated. The snoop carries count 1, which cluster 1
   has already received, so the count rule lets it answer. Cluster 1 has no
   data and answers clean.
#. The data arrives and cluster 1 installs a copy that the directory no
   longer lists.

The model passes only when a cluster also holds a snoop until the data of
its own completed request is in. Bench test: give the cluster model a fill
data delay longer than the fill acknowledgment delay, back-invalidate the line
right after its completion leaves, and check that the cluster model answers
only after the data (the slice must tolerate the late response without a
time-out).

Evict crossing a snoop
~~~~~~~~~~~~~~~~~~~~~~

Without the kept evicted line, a dirty line is lost:

#. Cluster 0 sends read-unique and cluster 1 read-shared. Cluster 0's request
   is looked up first, and cluster 1's waits in the deferred list.
#. Cluster 0 gets the line exclusive and stores to it. Memory is now stale.
#. Cluster 0 sends a dirty evict and drops the line. The evict waits at the
   home behind cluster 1's request.
#. Cluster 1's lookup finds cluster 0 as exclusive owner and sends
   snoop-share. Cluster 0 has nothing and answers clean, and cluster 1 gets
   the stale memory data.

With the rule, cluster 0 answers the snoop-share from its kept line with the
dirty data, and the home writes memory. Bench test: make cluster 0 the dirty
owner, queue a read-shared from cluster 1 at the home, then send cluster 0's
dirty evict so that it is deferred behind the read-shared, and check that the
snoop-share goes to cluster 0, that its dirty response causes exactly one
memory write, and that the evict's completion leaves only after any memory
write of the evict.

Two misses to one full set
~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the missed mark, the bank model livelocks:

#. Lines A and B fill both ways of the set, and their entries retire.
#. Read misses for lines C and D are accepted in consecutive cycles and take
   both request entries.
#. C's loop finds no invalid way and D before its loop, so C replays.
#. D's loop finds no invalid way and C, now queued again, before its loop,
   so D replays.
#. Both replay forever. Nothing else can enter the tracker, so no event can
   end the loop.

With the mark, C is marked at its first lookup, so D's loop leaves C out of
the test and evicts a valid way. Bench test: fill one set (both shares of the
way mask for one requester type), let the entries retire, then send two read
misses of that requester type to two other lines of the set in consecutive
cycles and check that both complete within a bounded number of cycles.

Hand-over taking the match stage's entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the acceptance rule that counts eviction entries with a list, the
first failure at this size is a request in the match stage with no free
entry:

#. A read miss in a full set evicts line V under the eviction entry.
#. A read for V is deferred on the eviction entry's list.
#. One request entry is free, and the match stage is empty, so the old rule
   accepts a read for another line.
#. In the same cycle the eviction entry drains and hands V's read to the free
   request entry.
#. In the next cycle the accepted read is in the match stage and finds no
   free entry. The plan has no stall at the match stage.

With the rule the read is not accepted while the eviction entry holds a list
and only one entry is free. Bench test: with all request entries but one busy
and an eviction entry holding a deferred request, return the eviction
entry's snoop responses in the cycle that a new request arrives, and check
that the new request is held in the ingress buffer until a second entry is
free.

ECC correction overwriting a newer update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the ECC check also covered the bypassed word, an update is lost:

#. Line A is installed, and its write gets a one-bit error.
#. A read of A loops on the erroneous word and squashes. The corrected word
   goes to the pending register, and its write gets a second one-bit error.
#. A's replayed loop bypasses the pending word and updates A.
#. A read of line B reads the erroneous corrected word while its loop
   bypasses A's update. The check flags the macro word, and the correction
   writes the older word over A's update.
#. B's replay sees A without its update.

Bench test: inject a one-bit error into two consecutive writes of one set
while reads of two lines of that set use consecutive read slots of the bank,
and check that the directory state seen at the ports after the replays
includes every update.

Choices the RTL must follow
---------------------------

The plan leaves these points open. The models pass with the choices below.

* A cluster answers a snoop only after it has received as many completions
  as the snoop carries, and, if one of those completions is for its own read
  of the line, only after that read's data has arrived. The interface
  specification must state the second condition as well.
* An evicting cluster keeps its line, and answers every snoop from it with
  data and dirty status, until the evict's completion. Once the home has
  processed the evict, the cluster never reads from the kept copy.
* An evict from a cluster that the directory no longer lists gets a
  completion and no memory write, even when it is dirty, because a snoop
  response has already written the data.
* A request entry and an eviction entry retire only after every pending
  action has left, the memory write included.
* A request that the match stage appends to an entry in the cycle in which
  that entry retires is kept: it takes the entry over as the new head.
* When the match stage and an eviction hand-over both want the last free
  request entry in one cycle, the match stage gets it and the hand-over waits
  a cycle.
* A request in the match stage blocks the victim choice of a loop in the
  same cycle whatever its line, even when it will only be deferred.
* A victim is chosen among the valid ways that are not busy, lowest way
  first. An invalid way is preferred, lowest way first.
* A squashed loop writes the corrected macro word through the pending
  register, so the next loop bypasses it like any other update.
* The missed mark is also set by an evict whose lookup misses, which is
  harmless because that entry goes on to complete.

Limits of the models
--------------------

The message model has one line and two clusters, so it cannot show races
between lines other than through the back-invalidate event, and a cluster
has only one request outstanding. It has no reset, so the reset epoch and the
dropping of late responses are not checked, and every snoop response and
fill acknowledgment is expected. Read combining of B0 is not modelled. No variant breaks the deferred list,
so the arrival-order assertion has not been seen to fail. The
data path outside the slice is abstracted: a version travels with the evict,
the dirty snoop response and the memory write.

With this data abstraction, the model passes even when the evict's completion
leaves before the evict's memory write, because the entry retires only after
the write has left, and no later memory read can pass it. That ordering
matters only if the memory write takes its data from the cluster's kept copy
when it leaves the slice.

The bank model has one bank, one set of two ways in one macro word, five
lines, one requester type (the way mask is left out), two request entries,
one eviction entry and at most three requests at once. Uncorrectable errors,
the directory sweep, the other bank and the egress are left out. Snoop
targets and completions are reduced to one completion event per entry.

Without the acceptance rule, the eviction-entry deadlock of the plan (two
request entries replaying for an eviction entry that waits for a free request
entry) needs a match stage that can stall, which the plan does not have. A
variant with such a stall and deferred lists of three did not finish within
five minutes, so that deadlock was not shown by the model. The failure shown
above is the one that the plan's pipeline reaches first.
