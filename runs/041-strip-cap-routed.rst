A0 routed in detail with the south strip capped at 55%
========================================================

Run 040's E7 (a density cap of 55% over the whole south strip during the
global placement) became the flow's placement (``flow/config/place.mk`` and
``place-a0.mk``, commit 90aa32f and 4cc4489), and A0 was built with it from
synthesis to the end of the global-route stage, then routed in detail without
an iteration cap::

    make build/a0/results/asap7/coucal_ha/a0/5_1_grt.odb REVISION=a0 NUM_CORES=8
    make route REVISION=a0 NUM_CORES=12 ROUTE_USAGE_GATE=report

Placement and tree
------------------

The placer took the rest of the core to a target density of 0.88, and its
timing-driven mode to 0.922, as in E7. Utilization at placement is 50.7%
(8,222 um2 of cells and taps, 52,712 cells). After the tree stage's repair,
setup reads -3.0 ps and hold +9.4 ps, as in E7.

.. image:: 041-placement.png

The tracker (blue) fills two of the macro row's channels and much of a
third, and the strip is less dense than in run 037.

Global-route stage
------------------

No overflow after the route's 30 iterations. At the end of the stage, on
the global route's parasitics: setup +0.4 ps, hold +10.0 ps, the clock at
the registers from 279.5 to 324.1 ps (slow corner), no clock pin over
60 ps of slew.

The usage gate failed, as E7's route did::

    FAIL: 7 bins over 85% of the global route's horizontal capacity, fullest 91.3%

``ROUTE_USAGE_GATE=report`` (commit 1bf00b3) routed on past it, so that this
run would show whether the router clears those bins.

Detailed route
--------------

12 threads, 44 minutes, 25.3 GB at the peak. The router ended by itself
after its eighth pass with no violation, and found no antenna violation:

=====  ==========
pass   violations
=====  ==========
0      33,319
1      9,128
2      8,047
3      504
4      45
5      8
6      6
7      0
=====  ==========

Two passes left 9,128 violations against run 038's 19,792 on run 037's
route, and E7's 10,252. The seven bins over the gate's 85% share, up to
91.3%, routed clean, so the gate's share, calibrated on two-pass probes
(run 039), is too strict: two passes measure how fast the router starts,
not whether it ends.

Extraction of the routed database
---------------------------------

The first extraction showed 2,002 STA-1652 warnings on reading the SPEF
(``pin clk_node_0:19 not found``). The trunk's node and group nets carry the
names of their buffers, so the reader took the nets' internal nodes for pins
of those instances and dropped them. Read again with the three nets
renamed, the clock arrived 19 ps later at every register:

=======================  =====================  ====================
on 5_3_fillcell.odb      names as built         nets renamed
=======================  =====================  ====================
clock at the registers   239.2 to 301.1 ps      258.8 to 318.9 ps
setup, slow corner       -98.7 ps               -102.4 ps
hold, fast corner        -11.6 ps               -12.1 ps
=======================  =====================  ====================

``flow/scripts/net_names.tcl`` now renames any net that shares an
instance's name ahead of the setup ECO (commit 8a62071). On the extracted
wires, setup fails at 269 endpoints (-5.61 ns in all) against +0.4 ps on
the global route's estimate. The worst path runs from bank 0's loop bypass
register to the enable of a tracker eviction entry's line gate, whose clock
arrives 90 ps before the launching register's::

    u_bank0.loop_bypass[2]$_DFF_P_/CLK    303.9 ps (clock)
    ... 16 stages, a 15.7 fF wire on _71324_ (199 ps slew)
    u_tracker.g_evict[6].u_line_gate.u_icg_split_431/ENA   1395.6 ps
    clock at the gate 1389.4 ps, setup 74.1 ps     slack -102.4 ps

Hold fails at 15 endpoints, -12.1 ps at worst.

Setup ECO
---------

Three faults of the ECO scripts showed on this database, each fixed in turn:

* The legalization with every other cell locked found no place for one
  resized tracker flop (DPL-0036). Cells within a widening window round
  each changed cell now stay movable (commit 454d62d); a window of 2 um
  served, moving one cell.
* The router stopped with DRT-1231 (a pin without an access point) on the
  scan-enable pins of two tracker flops that the ECO had not touched. The
  wires of the named pins' nets are now taken off and the router runs again
  (commits 8bbb4a5 and db1ba39); the second try went through.
* Routed among the kept wires, the 269 touched nets left 743 violations
  (shorts and end-of-line spacing on M2 to M7, spread over the die) that the
  router's passes did not reduce, so the ECO refused its result. That try
  had brought setup from -102.4 to -30.8 ps (107 endpoints) with 9 cells
  added and 59 resized. Every signal wire is now taken off and the block is
  routed again from its guides (commit 7d6ecc0), and the setup ECO repairs
  hold on the same parasitics, so that one route serves both ECOs (commit 30ddd5a).

The setup ECO then aimed 30 ps over zero (commit eabcad0), the gap between
the first try's estimate and its extraction, and repaired hold to the
10 ps margin on the same parasitics:

=========================  ===========  ============
extracted                  before       after
=========================  ===========  ============
setup WNS, slow            -102.4 ps    -24.3 ps
setup TNS, slow            -5.61 ns     -0.64 ns
setup failing endpoints    269          83
hold WNS, fast             -12.1 ps     +5.5 ps
hold failing endpoints     15           0
router violations          0            0
=========================  ===========  ============

It added 183 cells and resized 189 (estimated +30.1 ps setup and +10.0 ps
hold before the route), legalization moved 13, and the whole block was
routed again in 42 minutes: 33,386 violations after the first pass, 8,988
after the second, none after the eighth. The repair's estimate read 54 ps
better than the extraction after the route, since the repair estimates the
nets it changes from their placement and the new route moves every path.

The global route's estimate and the extraction
----------------------------------------------

On the worst path the extraction reads 99.5 ps more data delay than the
global-route stage's estimate, which has the layers' capacitance raised 10%
(``LAYER_CAPACITANCE_FACTOR``): the path's loaded nets carry 17 to 34% more
capacitance extracted (``_58332_`` 14.5 against 17.2 fF, ``_58405_`` 12.4
against 16.3 fF, ``_71324_`` 12.5 against 15.7 fF, ``_71337_`` 18.1 against
24.2 fF), and the gate's clock arrives 12 ps earlier. The global-route
stage's +0.4 ps therefore promised far more than the route kept; run 031
found 1.27 times the estimate's wire capacitance on the route.

Hold ECO
--------

The extraction of the setup ECO's database showed hold met (+5.5 ps, no
failing endpoint), so the hold ECO kept it as it was (commit 2f55c7c).
A first start of the hold ECO, before that change, had begun to route the
whole block again for 17 delay cells towards the 10 ps margin and was
stopped.

Final stage and sign-off
------------------------

``make final REVISION=a0 NUM_CORES=12`` wrote the GDS. The own clock check
on the final database with its extracted parasitics (``make check-clock``
with ``CHECK_ODB`` and ``CHECK_SPEF``): insertion 324.1 ps (mean 286.4,
min 258.7), skew 65.5 ps, SLVT share 2.1% of 55,067 cells, all passing. The
floorplan check on the final database passes (outline, pins, pin order,
layers, nine scan chains with all 8,963 scan flops).

``signoff run signoff/coucal_ha.toml -D revision=a0 --only
logic,layout,decks,timing -j 12`` (the function group and the project
checks were left out for time, so this is not a full run)::

    setup_slack_ns=-0.024277 hold_slack_ns=0.004852 power_mw=59.687
    SIGNOFF FAIL coucal_ha-a0 (not signed off): 14 passed; failed: rtl,
    routing, drc, lvs, slack, clocks, electrical

Every failure but one was a pending row with nothing left under it: rtl,
routing, drc (the deck ran on 62 of the die's 308 windows, as the command
draws them), lvs shorts, hold, clock slew and electrical now pass, and
those rows are taken off the pending list. The one miss is setup at the
slow corner, -24.3 ps on 83 endpoints (-0.64 ns in all), worst from
``u_cfg.way_mask[1]`` to a line register of tracker eviction entry 6.
Power and IR drop pass.

.. image:: 041-routed-units.png

The routed block, cells coloured by unit.

B0
--

B0 was placed with the screen too (``place-b0.mk``). At 55% the placer took
the rest of the core to 0.97 and then 1.02; at 65% to 0.89 and 0.997, and
detailed placement failed in the tree stage (DPL-0036); at 75% the global
route overflowed 3,393 times after 30 iterations, 2,268 on M6, in a band
over bank 1's first SRAM and the channel west of it:

.. image:: 041-b0-congestion.png

Decided
-------

* The strip cap is the flow's A0 placement: A0 routes in detail to no
  violation, with rtl, routing, drc, lvs, hold, clocks and electrical
  passing in ``signoff``.
* The usage gate stands at 92% (``route.mk``), just above the fullest bin
  seen to route clean. The change came after this run's route, so the
  next build from this commit reruns the global-route stage and after.
* Open: setup (-24.3 ps). The global-route stage's estimate reads about a
  quarter less capacitance than the extraction; raising it for that stage's
  repair, or a second setup ECO round, comes next. B0's screen is open.
* This run's stages used different thread counts (8 to the global route,
  12 after), and the ECO scripts changed between the route and the final
  stage, as listed above.
