B0 placed and routed globally without overflow: the middle channel capped, the strip raised, the target density capped
=======================================================================================================================

Run 041 left B0 without a global route. With A0's south strip cap of 55%
the rest of the core went to a target density of 1.02, at 65% detailed
placement failed in the tree stage, and at 75% the global route overflowed
3,393 times, 2,268 of them on M6 over bank 1's first SRAM. This run found
the cause, tried eight placements from B0's floorplan of run 041 up to the
tree stage, and took four of them to the global-route stage. Each attempt
ran in its own checkout and build folder with only ``place-b0.mk``
changed, 4 to 8 threads each::

    make cts REVISION=b0 FLOW_BUILD=<folder> NUM_CORES=4
    make <folder>/b0/results/asap7/coucal_ha/b0/5_1_grt.odb REVISION=b0 FLOW_BUILD=<folder> NUM_CORES=4

Cause
-----

Bank 1's first SRAM blocks M2 and M4, so every net that crosses it
east-west takes M6. A count of the nets with pins on both sides of it
(west of x = 116 um and east of x = 133 um, above the strip) on the tree
stage's databases:

==========================================  ===============
database                                    nets across
==========================================  ===============
A0, run 042's tree stage                    817
B0, strip at 65%, run 041 (failed in DPL)   1,389
B0, strip at 75%, run 041 (overflow)        1,598
==========================================  ===============

In A0 the middle channel (x 100 to 116 um, west of that SRAM) holds
tracker storage (``request_targets``, ``request_ack_count``), which talks
to the strip. In B0 with the strip at 75% the tracker's storage went into
the strip, and bank 1's loop, update and result registers took the
middle channel, so their wires to bank 1's SRAM pins in the next channel
east cross the SRAM.

The two failures in the tree stage at 65% (run 041) and here came from
full bins. Run 041's 30 overlapping cells lay at the north end of the
channel east of bank 1's third SRAM (register-ring logic and two BUFx24
repair buffers), and here bank 0's sweep counters could not be legalized
next to the trunk's buffers. The placer's routability mode had raised the
target density to 0.98 or 0.99 in each of those runs.

Attempts
--------

All attempts cap the north end of the channel east of bank 1's third SRAM
at 60% (x 182 to 198 um, y 124 um up). Crossings are counted on the
tree stage's database, overflow is the global route's last table after
its 30 iterations.

====  ===========  ===============  ===============  ==================  ===========  ==============================
run   strip cap    middle channel   target density   tree stage          crossings    global route
====  ===========  ===============  ===============  ==================  ===========  ==============================
X1    75%          35%              free (0.99)      DPL-0036            819 placed   not run
X2    70%          45%              free (0.98)      DPL-0036            976 placed   not run
X3    75%          20%              free (0.98)      DPL-0036            691 placed   not run
X4    75%          35%              at most 0.92     +0.8 ps, +7.9 ps    747          255 (183 on M6)
X5    75%          25%              at most 0.92     -1.4 ps, +9.6 ps    685          171 (78 on M6, 69 on M7)
X6    75%          35%              0.92, GRT-aware  placer crashed      not run      not run
X7    75%          45%              at most 0.92     +0.3 ps, +8.4 ps    763          182 at iteration 25, stopped
X8    85%          25%              at most 0.88     +0.8 ps, +9.5 ps    588          none
X9    80%          25%              at most 0.90     +0.9 ps, +8.3 ps    611          none
====  ===========  ===============  ===============  ==================  ===========  ==============================

The tree-stage column gives setup at the slow corner and hold at the fast
corner after the stage's repair. X6 added ``-routability_use_grt`` so that
the placer would see the SRAMs' blocked layers, and OpenROAD stopped on a
floating-point exception in the timing-driven pass (signal 8).

.. image:: 043-b0-congestion.png

X4's overflow (the global route's congestion report over the tree stage's
database). The middle cap cleared the band over bank 1's first SRAM; what
was left lay over bank 1's second SRAM, at its south edge and 30 um below
its north edge, and in the strip east of the deferred-queue pair. X5 had
the same spots over the second SRAM. Bank 1's logic sits in its two
channels (west of its second SRAM and east of its third), and the write
data and read results between them cross both SRAMs, so a fuller channel
sends more of them across. X8 and X9 gave the strip more room instead, so
that fewer cells stay in the channels.

X9 became B0's placement (``place-b0.mk``, commit b20b852). Utilization
at placement is 56.5% (9,163 um2 of cells and taps, 60,152 cells). X8
took the strip to 85% with a target density of 0.88 and routed globally
without overflow too; it was stopped in the global-route stage once X9
had passed it.

.. image:: 043-b0-placement.png

X9 at the end of the global-route stage, cells coloured by unit as in the
README's picture. The middle channel holds only a sparse column, and the
tracker (blue) fills the strip and the lower halves of three channels.

Global-route stage on X9
------------------------

4 threads, 75 minutes. Each route ended without overflow, the fresh one
included:

=====================================  ==========  =========  ==========
step                                   setup WNS   setup TNS  hold WNS
=====================================  ==========  =========  ==========
after the route                        -54.4 ps    -6.68 ns   -0.1 ps
after the trunk balance                -75.8 ps    -9.89 ns   -0.2 ps
after the second timing repair         +1.6 ps     0.00 ns    +10.1 ps
after a fresh route                    -303.5 ps   -67.20 ns  +8.2 ps
after the third timing repair          -7.5 ps     -0.01 ns   +10.0 ps
after the fourth electrical repair     -9.2 ps     -0.01 ns   +8.8 ps
=====================================  ==========  =========  ==========

A0's stage ended at -2.3 ps (run 042). The fresh route read 170 ps worse
than A0's did, and the stage's repair took it back to within 10 ps.

The usage gate ahead of detailed routing fails::

    FAIL: 16 bins over 92% of the global route's horizontal capacity, fullest 97.0%
      bin x  36.0 to  48.0 um, y  24.0 to  36.0 um:  97.0% of M2, M4 and M6
      bin x 156.0 to 168.0 um, y  36.0 to  48.0 um:  96.3% of M2, M4 and M6
      bin x 144.0 to 156.0 um, y  36.0 to  48.0 um:  96.1% of M2, M4 and M6
      bin x  84.0 to  96.0 um, y   0.0 to  12.0 um:  96.0% of M2, M4 and M6

Every bin over the gate lies in the south strip, where the tracker's
entries are placed bit-sliced, which is the pattern that left run 037's
A0 route with violations at 96.2%. With the strip at 75% the channels
overflowed, and at 80% the strip is over the gate, so B0 has no placement
yet that passes both with this floorplan.

Detailed routing was started with ``ROUTE_USAGE_GATE=report`` as a probe
of whether the router clears those bins (12 threads), and stopped after
three passes, since the count did not fall as A0's did:

=========================  ============  ==========
router violations after    A0, run 042   B0, X9
=========================  ============  ==========
the first pass             35,357        80,487
the second pass            10,403        53,815
the third pass             9,367         58,337
=========================  ============  ==========

The gate's prediction holds for B0: this route will not end clean in a
usable time.

Other runs
----------

``signoff run signoff/coucal_ha.toml -D revision=a0 --release`` on A0's
signed-off build (commit 0e55ad9, 6 jobs) gave
``SIGNOFF PASS coucal_ha-a0: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``.

Decided
-------

* B0's placement is X9, and the B0 chain restarts from it. Its place
  stage's input list was written again after a change to the comments of
  ``place-b0.mk`` alone, so that the stage was not run a second time with
  the same settings.
* Open: B0 fails the usage gate in the strip, and its detailed route
  stood at 58,337 violations after three passes. A placement between X8 and
  A0's strip density with the channels relieved some other way (the SRAM
  pair of bank 1 mirrored, or fewer cells in the tracker's entries) comes
  next. B0 is not signed off.
* The placer's grid-based routability mode (``-routability_use_grt``)
  crashed OpenROAD and is not used.
