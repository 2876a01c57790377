A0 closed at setup: a fresh global route before the last repair, two setup ECO rounds and a threshold-voltage ECO
==================================================================================================================

Run 041 left A0 at -24.3 ps of setup at the slow corner after one setup ECO
round. This run measured where the global-route stage's estimate parts from
the extraction, changed the global-route stage and the ECO stages
accordingly, and built A0 again from the global-route stage (the tree
stage's database of run 041 was kept)::

    make $PWD/build/a0/results/asap7/coucal_ha/a0/5_1_grt.odb REVISION=a0 NUM_CORES=8
    make route REVISION=a0 NUM_CORES=12
    make final REVISION=a0 NUM_CORES=12
    SIGNOFF_JOBS=14 RECORD=1 make signoff REVISION=a0
    make handoff REVISION=a0 NUM_CORES=12

Make was stopped and started again between stages whenever a later
stage's scripts had changed meanwhile (make reads each stage's input list
when it starts), so that each stage's list matches the scripts that made
it. The results are those of commit b49ab98.

The estimate against the extraction
-----------------------------------

``runs/route_calibrate.tcl`` routes run 041's global-route database
globally again, as the stage does (resistance-aware, the same layer
shares), estimates the parasitics from that route with the platform's
layer figures unscaled, and compares each signal net's wire capacitance
with run 041's extraction after detailed routing (4 threads)::

    Calibrate: extraction: setup WNS -98.7 ps, TNS -5.46 ns, 265 endpoints (slow)
    Calibrate: global-route estimate, factor 1.00: setup WNS -7.8 ps, TNS -0.02 ns, 3 endpoints (slow)
    Calibrate: wire capacitance, extraction over estimate, by estimated capacitance (fF)
    Calibrate:   0-1       35689 nets  extraction     8322.3 fF  estimate    12346.1 fF  ratio 0.674
    Calibrate:   1-2        5496 nets  extraction     7589.2 fF  estimate     7764.2 fF  ratio 0.977
    Calibrate:   2-5        6051 nets  extraction    21384.2 fF  estimate    19482.3 fF  ratio 1.098
    Calibrate:   5-10       4255 nets  extraction    35549.0 fF  estimate    30985.2 fF  ratio 1.147
    Calibrate:   10-20      2962 nets  extraction    44668.5 fF  estimate    40007.7 fF  ratio 1.116
    Calibrate:   20-1e9      439 nets  extraction    11762.3 fF  estimate    10483.1 fF  ratio 1.122
    Calibrate: fitted LAYER_CAPACITANCE_FACTOR 1.123 (nets above 2 fF)
    Calibrate: global-route estimate, factor 1.12: setup WNS -62.6 ps, TNS -2.88 ns, 162 endpoints (slow)

Over the nets that carry delay the estimate's wire capacitance is 1.12
times short, so run 041's factor of 1.10 was within 2% of the fit; the
17 to 34% found on run 041's worst path belongs to single nets, not to the
layer figures. ``LAYER_CAPACITANCE_FACTOR`` is now 1.12 (``route.mk``).

The larger gap was between the stage's own routes and a fresh route of the
same netlist. The stage had ended at +0.4 ps on routes in which every net
that its repairs had changed was routed incrementally among the stored
ones; a fresh route of that netlist read -62.6 ps at the fitted factor,
and the extraction -98.7 ps.

Global-route stage
------------------

``post_global_route.tcl`` now routes the whole netlist afresh after its
repairs, with the first route's arguments, and repairs timing and then
slew and capacitance once more on that route. 8 threads, 29 minutes:

=====================================  ==========  =========  ==========
step                                   setup WNS   setup TNS  hold WNS
=====================================  ==========  =========  ==========
after the route                        -67.3 ps    -3.49 ns   +1.3 ps
after the trunk balance                -70.7 ps    -4.91 ns   +1.1 ps
after the second timing repair         -0.8 ps     0.00 ns    +10.0 ps
after a fresh route                    -133.5 ps   -12.14 ns  +7.7 ps
after the third timing repair          -4.5 ps     -0.01 ns   +10.0 ps
after the fourth electrical repair     -2.3 ps     -0.01 ns   +10.0 ps
=====================================  ==========  =========  ==========

No overflow at the end. The clock at the registers spans 280.2 to
324.6 ps on the estimate, with no clock pin over 60 ps of slew. The usage
gate passes::

    PASS: no bin over 92% of the global route's horizontal capacity, fullest 91.2%

The same gate on run 037's stored route fails, as it should::

    make check-route-usage REVISION=a0 CHECK_ODB=.../5_1_grt.odb   (run 037's route)
    FAIL: 11 bins over 92% of the global route's horizontal capacity, fullest 96.2%

Detailed route
--------------

12 threads, 44 minutes, no iteration cap. The router ended by itself
after its ninth pass with no violation and no antenna violation (35,357,
10,403, 9,367, 916, 149, 8, 7, 7, 0 violations after each pass). On the extraction of the routed database: setup -34.1 ps on
228 endpoints (-3.08 ns in all), against -102.4 ps on 269 endpoints in
run 041; hold -10.1 ps on 13 endpoints.

A second setup ECO round on run 041's result
--------------------------------------------

Before this build, a second setup ECO round was tried on run 041's
result (-24.3 ps), aiming 50 ps over zero. The repair's estimate reached
+16.0 ps; after the whole block was routed again, the extraction read
-135.0 ps on 234 endpoints (-11.1 ns in all), and the ECO refused it. The
wire capacitance of the nets above 2 fF moved by 0.3% in all between the
two routes, but single nets moved by up to 13 fF (a 2-pin net of a
placement buffer from 23.3 to 36.4 fF). Each whole-block route is a new
draw for the worst paths, so the rounds now keep their input whenever the
result fails a check (``ECO_KEEP_INPUT``), and the last misses are closed
without new wires.

Setup ECO rounds
----------------

The setup ECO now runs twice (``make.mk``), each round repairing setup to
30 ps over zero and hold to the 10 ps margin on the extraction, then
routing the whole block again:

=========================  ===========  ============  ============
extracted                  routed       round 1       round 2
=========================  ===========  ============  ============
setup WNS, slow            -34.1 ps     -22.6 ps      -16.0 ps
setup TNS, slow            -3.08 ns     -0.15 ns      -0.50 ns
setup failing endpoints    228          23            85
hold WNS, fast             -10.1 ps     +6.2 ps       +8.5 ps
router violations          0            0             0
=========================  ===========  ============  ============

Round 1 added 174 cells and resized 132 (estimated +26.7 ps), and its
route took 38 minutes; round 2 added 41 and resized 47 (estimated
+21.0 ps). Round 2 was kept, since its worst slack was better, although
its total was worse: the extraction after each route again read 37 to
49 ps below the repair's estimate.

The worst path of the routed database before the rounds, from
``u_cfg.way_mask[1]`` to a line register of tracker eviction entry 7
(-34.1 ps), crosses the macro row's channels four times between the
configuration registers, the victim choice and the entry, with a 27.3 fF
wire of 85 ps on one gate:

.. image:: 042-routed-worst-path.png

(``runs/worst_path.tcl`` lists the path's cells, ``runs/layout_image.py``
draws them in white over the units; the launch clock's cells are left
out.)

Threshold-voltage ECO
---------------------

``eco_vt.tcl`` (stage ``eco-vt``) gives each LVT cell on a path below 5 ps
of setup slack its SLVT twin, which has the same footprint and pins, so
no wire changes and the extraction after it differs only by pin loads;
swaps that break hold at the fast corner are taken back. Tried first on
round 1's result (3 threads, 5 minutes): 244 cells swapped in one round,
setup from -22.6 to +6.9 ps and hold from +6.2 to +5.0 ps, the same on the
estimate and on the new extraction.

In the flow, on round 2's result (12 threads, 6 minutes): 426 cells to
SLVT in one round, setup from -16.0 to +7.6 ps (137 endpoints had been
below 5 ps), hold from +8.5 to +3.2 ps. The extraction also showed five
pins of one 19-load net 0.7 to 1.9 ps over the 320 ps slew limit, which
round 2's route had left and which the first sign-off run below failed
on; the stage now gives the drivers of such pins their SLVT twins too,
and one driver swap cleared all five. The SLVT share of the block rose
from 2.1% (run 041) to 2.9%.

The hold ECO found hold met on the extraction (+3.2 ps) and kept its
input.

Sign-off
--------

A first ``make signoff`` on the database without the slew swaps failed
on electrical (the five pins above) and on the pending setup row, which
had nothing left under it; the row was taken off ``signoff/pending``,
which is now empty.

``SIGNOFF_JOBS=14 RECORD=1 make signoff REVISION=a0`` then ran the chain
(up to date but for the hold ECO's copy, below), the full ``signoff`` run
(12 minutes) and the own checks::

    setup_slack_ns=0.007639 hold_slack_ns=0.003197 power_mw=59.715
    cell_area_um2=8697 wire_length_um=6.8936e+05 synth_cells=52894
    SIGNOFF PASS coucal_ha-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are in ``runs/signoff.csv``. drc ran the deck on 62 of the
die's 308 windows, as the command draws them, and passed them; the other
windows were not checked. The own checks all passed:

==========================  ================================================
check                       result
==========================  ================================================
floorplan, at placement     utilization 50.7% (8,222 um2, 52,712 cells)
floorplan, final database   54.4% routed, 55,200 cells; outline, pins, layers
clock, extracted            insertion 316.6 ps (mean 285.8, min 258.1),
                            skew 58.5 ps, SLVT share 2.9%
scan shift                  9 chains, 8,963 flops, lengths and inversions
four-state                  8 control outputs known 600 cycles after reset
==========================  ================================================

.. image:: 042-final-units.png

The final database, cells coloured by unit.

Hand-off views
--------------

``make handoff REVISION=a0`` wrote every view from the signed-off database
in 10 minutes. Each mode's SDC, written standalone, loads in a fresh
session without the sign-off installation and gives the same worst slacks
to 0.001 ps (func: setup +7.6 and +270.5 ps, hold +25.7 and +3.2 ps at the
slow and fast corners; shift: setup +524.4 and +826.5 ps, hold +28.9 and
+9.7 ps). The same target on run 041's final database, before this build,
had passed the same way at its -24.3 ps.

Noticed and left
----------------

* The hold ECO's pass-through copies its input with the input's date, so
  the next ``make`` finds the input newer by a fraction of a second and
  runs the two-minute pass-through again (seen in ``make signoff`` and
  ``make handoff``); the result is the same database. The Vt ECO's
  pass-through shares the copy.
* ``runs/worst_path.tcl`` crashed OpenROAD (segmentation fault) on the
  final database while listing the path's cells, after printing the path;
  the picture shows the routed database's path only.
* Each whole-block route of the ECO rounds is a new draw for the worst
  paths; two rounds gave -22.6 and -16.0 ps from estimates of +26.7 and
  +21.0 ps, and run 041's second round -135.0 ps from +16.0 ps. The Vt
  stage closes what the rounds leave only while the misses are small
  enough for a swap; 426 swaps gave 23.6 ps here.

Decided
-------

* The global-route stage routes afresh before its last repair, and the
  capacitance factor is 1.12.
* Two setup ECO rounds, each keeping its input when worse, then the Vt
  stage, then the hold ECO.
* A0 is signed off: SIGNOFF PASS with every own check passing, at commit
  b49ab98.
