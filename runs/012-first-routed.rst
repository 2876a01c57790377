First routed database and full sign-off
=======================================

This run took the global route of run 011 through detailed routing, GDS and
the first full ``signoff`` run. Detailed routing was bounded to seven
iterations so that the rest could follow in the session, with the post-route
antenna repair left out (ASAP7 has no antenna rules)::

    make final REVISION=a0 DETAILED_ROUTE_END_ITERATION=6 SKIP_ANTENNA_REPAIR_POST_DRT=1

It ran on 13 threads for routing and 14 for the final stages. The picture is
the GDS.

Detailed routing
----------------

The router repeated run 011 exactly and stopped after its seventh iteration
with 1,671 violations, so the database is routed but not clean::

    [INFO DRT-0199]   Number of violations = 45622.
    ...
    [INFO DRT-0199]   Number of violations = 1908.
    [INFO DRT-0199]   Number of violations = 1671.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 733067 um.

Of the 1,671 markers, 1,571 lie in one patch about 12 by 36 um at x 144 to
156 um, y 0 to 36 um, in the middle of the south strip. Binned by 12 um::

       y \ x   132   144   156
        24       5   549     0
        12       1   765     0
         0       3   253     1

The patch holds the tracker's line comparators (302 XNOR2, 217 OAI22, 114
OR4 cells), 104 flops and 73 BUFx24 clock buffers of the entries' gated
trees in 10 by 28 um, at up to 97% cell density in 4 um bins. Every tracker
entry's clock gate was moved to the middle of its registers in run 011, and
these middles lie within a few um of each other, so the gates and the two or three BUFx24 that the
tree builder puts under each of them all stand here. Other bins of equal
density (southwest of the deferred-queue macros, up to 103%) route cleanly,
so the density alone does not explain the patch.

Four ideas were tried on this database or its placement, and none was kept:

* Marking the short clock nets as signals ahead of global routing, so that
  they would not climb to M6. It changed nothing: the router marks every net
  that the timer sees as a clock net again when it starts (the same 1,494
  clock nets and the same 852,837 um).
* A site of padding on every cell in bins above 75% before global routing.
  It made 122 bins crowded instead of 111, since the cells only moved into
  the next bins.
* A lower placement density (``PLACE_DENSITY`` 0.56 for 0.62). The placer
  raises any target below 0.63 to a uniform 0.63 on this outline::

      [WARNING GPL-0302] Target density 0.5600 is too low for the available free area.
      Automatically adjusting to uniform density 0.6300.

  so the placement came out the same, and the cells already fill the free
  area evenly.
* Smaller buffers for the tree (sink buffer BUFx6f or BUFx8, tree buffer
  BUFx12f) and larger sink clusters, each on the placement of run 011:

  ======================================  ==============  =========  ==========
  tree variant                             buffers (um2)   max (ps)   skew (ps)
  ======================================  ==============  =========  ==========
  run 011 (BUFx12f, BUFx16f, BUFx24)               617.9      385.2        81.6
  sink BUFx6f, list from BUFx6f                    568.6      421.7       123.7
  sink BUFx8, tree BUFx12f                         601.1      399.0       113.8
  sink clusters of 30                              538.0      393.3        89.9
  sink clusters of 30, sink BUFx12f                502.1      392.9        91.8
  ======================================  ==============  =========  ==========

  Every variant was slower or more skewed, and none removes the gates'
  subtrees, which come from the split of each gated net into groups of at
  most 15 sinks.

A global route with the clock on every signal layer (``MIN_CLK_ROUTING_LAYER
= M2``), on the same tree, confirmed that M6 and M7 are needed for the
clock: arrivals rose to a mean of 393.0 ps and a maximum of 519.5 ps, and
after repair setup stood at -68.9 ps and hold at -89.4 ps.

A second detailed route on the routed database, to go on from where the
first stopped, ended its first iteration with 1,660 violations after 20
minutes on 8 threads and was stopped.

Clock
-----

On the extracted parasitics (``make check-clock`` with the final SPEF)::

    Clock check: all        8903 sinks, arrival min  303.4  mean  349.7  max  405.6 ps
    FAIL: clk insertion delay 405.6 ps (mean 349.7, min 303.4) at most 350 ps
    FAIL: clk skew 102.2 ps at most 80 ps
    PASS: SLVT share 3.4% of 57666 placed cells at most 28%

Sign-off
--------

``signoff run signoff/coucal_ha.toml --record`` on this database (signoff
1.6d, 6 jobs) gave:

============  ==========  ===========================================================
check         verdict     what failed
============  ==========  ===========================================================
bench         pass        16 of 16 (RTL), 0.898 lookups per cycle
coverage      pass
mutants       pass
gatesim       fail        every run on the final netlist (see below)
equiv         fail        445 of 8,967 registers (see below)
rtl           fail        1,086 registers and three outputs, same cause; 83 minutes
crossings     pass
slack         fail        setup -82.4 ps (func, SS, 520 endpoints); hold -3.7 ps (FF,
                          three SRAM write-data pins); shift-mode reset paths -0.88 ns
clocks        fail        clock slew 112.95 ps against 60 ps at TT, 29 pins
electrical    fail        353 pins over the 320 ps slew limit at SS, one output cap
routing       fail        1,671 router violations
drc           fail        127 markers in eight rules beyond a stock block's
lvs           fail        89 shorts
power, ir     error       the workload named no run of the bench
the others    pass        placement, grid, macros, corners, parasitics, sdc, design,
                          structure, size, exceptions, constrained, goals, lock
============  ==========  ===========================================================

The verdict was ``SIGNOFF FAIL``; 14 figures went to ``runs/signoff.csv``.
The run took 83 minutes, most of it in ``rtl``. A second run of ``power``,
``ir`` and ``slack`` with the two configuration fixes below cleared the
shift-mode misses and accepted the workload, which then failed on the final
netlist as the bench did, so power and IR drop are still not measured.

The scan shift through all nine chains and the four-state check pass on the
final netlist.

The netlist is wrong
--------------------

``equiv`` found 445 registers whose next state differs from the synthesized
netlist (every line register of the eight eviction entries, bank 1's pending
entry and others), and every run of the testbench on the final netlist
failed at its first ring access::

    BENCH FAIL ring reply carries address 0x34, expected 0x24 (cycle 185, 218300)

The same check on the databases of each stage found the placement
equivalent and the tree stage not. Writing a database after each step of the
tree stage put the fault in the scan reorder: the SRAM clock pins hung on
the tree passed, the reordered netlist failed. When a chain's last flop
changes, the reorder moves the input of the buffer that drives ``scan_out``
to the new last flop. Timing repair had put a load buffer for functional
logic on the port's own net behind that buffer, so those loads moved with it
(``load_slew11672`` fed an XNOR of the tracker match from ``scan_out[5]``).
The scan shift check cannot see this, and passed.

``scan_reorder.tcl`` now notes every other load on the buffers between the
port and the old last flop and keeps them on that flop. A first attempt
moved the port itself instead; the port's old net kept the port's name and
the netlist then had two drivers on ``scan_out``, which the scan check's
compile rejected.

With the fix, the tree stage was built again on the placement of run 011
(the same timing as before, with 1,504 hold buffers against 1,502)::

    Scan reorder: 9 functional loads on the scan_out buffers kept on their flops

On that database ``equiv`` passes (6 of 6), ``gatesim`` passes all 24 runs,
and the scan shift passes on all nine chains. It has not been routed.

Other findings
--------------

* The power and IR checks did not run: the configuration named the
  workload as ``test=workload``, and the command wants the bench's run as it
  is listed (``test=workload,slice=11``). Fixed.
* The shift mode kept the functional bound of one core period on the resets,
  which the reset fan-out misses by up to 0.88 ns through the bypass in test
  mode. The tester holds the resets while it shifts, so the bound is now the
  shift period.
* Setup in functional mode missed by 82 ps on 520 endpoints, against -2.0 ps
  at global routing. The worst paths run through the routing patch, where a
  wire to an OA222 took 120 ps.
* 353 pins at the slow corner are above the 320 ps slew limit, among them
  the enables of tracker clock gates, scan inputs and the ``test_mode``
  port. No repair has run on routed parasitics.
* Hold missed by 3.7 ps at three SRAM write-data pins at the fast corner.

Next
----

The rebuilt tree stage needs a global and detailed route, so that power, IR
drop and the netlist checks can be measured on a correct netlist. The routing patch needs room where the tracker's gates
meet, before the tree rather than after it.
