A0 laid out again with the mended home side: routed clean at -95.6 ps, the setup ECO round's route read -795.2 ps
====================================================================================================================

The RTL of commit d1f1a34 changes the tracker's same-set test and adds a
hold of the request buffer's head behind a replaying miss, widens the reset
epoch to 16 bits and puts one more flip-flop into the ring node's core-reset
path. A0 was signed off at b49ab98 (run 042), so it was built again from
synthesis in a fresh build folder with the unchanged flow::

    make final REVISION=a0 NUM_CORES=12

The build was stopped during the second setup ECO round, for the reason
given below. A0 is not signed off at this RTL.

Stages
------

=======================================  ===========  ==========  ==========
stage                                    setup WNS    setup TNS   hold WNS
=======================================  ===========  ==========  ==========
tree, after repair                       -5.9 ps      -0.05 ns    +6.7 ps
global route, after the route            -65.1 ps     -9.09 ns    -2.7 ps
global route, after a fresh route        -122.0 ps    -22.48 ns   +8.2 ps
global-route stage, end                  -12.8 ps     -0.07 ns    +1.3 ps
detailed route, extracted                -95.6 ps     -8.65 ns    -8.1 ps
setup ECO round 1, estimate              +19.9 ps     0.00 ns     +10.0 ps
setup ECO round 1, routed and extracted  -795.2 ps    not read    not read
=======================================  ===========  ==========  ==========

Synthesis gave 55,009 cells (19,323 um2 with the macros), and placement
54,952 cells at 52.4% (8,500 um2 of cells and taps), against 52,712 cells
at 50.7% in run 042. The floorplan check passes within its 3 points. The
usage gate passed with its fullest bin at 89.1% (run 042: 91.2%)::

    PASS: no bin over 92% of the global route's horizontal capacity, fullest 89.1%

The detailed router ended by itself after 14 passes in 64 minutes on 12
threads, with no violation (36,447, 10,038, 8,897, 624, 223, 85, 51, 49,
49, 7, 5, 3, 3, 0). Run 042 read -34.1 ps at the same point.

The worst path of the routed database is the loop's victim path of run 042
again, from ``u_cfg.way_mask[4]`` to ``u_tracker.g_evict[0].line_store[13]``
(-95.6 ps). It crosses the macro row's channels four times before it runs
down to the eviction entry at the south-east of the strip (picture, path in
white; the cells were listed from the report, because ``runs/worst_path.tcl``
stopped on an assertion in the timing engine after printing the path).

.. image:: 044-routed-worst-path.png

The setup ECO round
-------------------

Round 1 repaired setup to an estimate of +19.9 ps (200 cells added, 221
resized, 209 moved by legalization) and routed the whole block again, to no
violation. The extraction of that route read -795.2 ps, and the round
dropped its result as it should::

    Setup ECO: FAIL: setup WNS fell from -95.6 to -795.2 ps
    Setup ECO: 1 checks failed, this round's result dropped, 5_3_named.odb kept as 5_4_eco_setup_1.odb (68:19)

The dropped database's worst path runs from ``u_tracker.request_targets[182]``
to ``u_snoop_seq.current_targets[11]``. Three of its nets carry 53, 51 and
99 fF and each adds about 300 ps of wire delay (a 17-load net of an OR2x6
among them), so the new route laid a few nets of the snoop-target path
several hundred micrometres long. The cause of those detours was not found.

Round 2 starts from a copy of round 1's input with the same script and
thread count, so it would repeat round 1 exactly, and it was stopped. The
threshold-voltage ECO closes only misses of about 25 ps (run 042), so the
routed database at -95.6 ps cannot be closed by the stages that follow.

Not run
-------

The threshold-voltage and hold ECOs, the finish stage, ``make signoff``,
the own checks on the final database and the hand-off views. A0's sign-off
of run 042 is of the RTL before the mend.
