Routed database with the fixed scan reorder
===========================================

This run took the tree stage that was built again with the scan reorder fix
of run 012 (gate groups of 36, commit 6311117) through global and detailed
routing, GDS and the full ``signoff`` run, recorded into ``runs/signoff.csv``.
Detailed routing was bounded to seven iterations as in run 012::

    make final REVISION=a0 NUM_CORES=11 DETAILED_ROUTE_END_ITERATION=6 SKIP_ANTENNA_REPAIR_POST_DRT=1

The picture is the GDS.

Detailed routing
----------------

The route took 2 h 20 min on 11 threads, with a peak of 25 GB, and stopped
after its seventh iteration::

    [INFO DRT-0199]   Number of violations = 43999.
    ...
    [INFO DRT-0199]   Number of violations = 2064.
    [INFO DRT-0199]   Number of violations = 1925.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 736657 um.

``signoff`` lists 1,923 of them. Binned by 12 um in the router's report, 1,747 lie in the patch of
run 012 at x 144 to 156 um, y 0 to 36 um, where the tracker's line
comparators, its clock gates and their BUFx24 subtrees meet:

=========================  ==========  ==========
window (um)                  run 012     run 014
=========================  ==========  ==========
x 144 to 156, y 0 to 36        1,567       1,747
x 168 to 180, y 36 to 48           0         104
x 36 to 48, y 0 to 12              0          63
whole die                      1,671       1,925
=========================  ==========  ==========

The patch stays, as expected, since the tree is the same. Run 015 takes the
subtrees out of it.

Sign-off
--------

``signoff run signoff/coucal_ha.toml -D revision=a0 -j 8 --record`` (signoff
1.6d) gave ``SIGNOFF FAIL`` with 17 groups passed in 86 minutes::

    SIGNOFF FAIL coucal_ha-a0 (not signed off): 17 passed; failed: gatesim, equiv, power, ir;
    open: rtl, routing, drc, lvs, slack, clocks, electrical

``gatesim``, ``equiv``, ``power`` and ``ir`` failed only because their
pending rows had nothing left to hold: every check under them passed. A
second run of those four with the rows taken off passed them all (``equiv``
6 of 6, ``gatesim`` 24 of 24, ``power`` 4 of 4, ``ir`` 2 of 2).

===========  ==============================  ==============================
check        run 012                         run 014
===========  ==============================  ==============================
gatesim      every run fails                 24 of 24 runs pass
equiv        445 registers differ            passes
rtl          1,086 registers, 3 outputs      668 registers, 3 outputs, 88
                                             registers of the RTL unmatched
power        not measured                    62.3 mW (estimate)
ir           not measured                    1.37% VDD, 1.32% VSS
setup (SS)   -82.4 ps, 520 endpoints         -112.7 ps, 775 endpoints,
                                             -22.95 ns in all
hold (FF)    -3.7 ps, 3 endpoints            -2.3 ps, 2 endpoints
clock slew   112.95 ps at TT, 29 pins        147.6 ps at TT, 25 pins
slew (SS)    353 pins, worst 481 ps          386 pins, worst 622 ps
capacitance  one output over                 none over
routing      1,671 violations                1,923 violations
drc          127 markers in eight rules      154 markers in seven rules
lvs          89 shorts                       80 shorts
===========  ==============================  ==============================

Power and IR drop rest on the specification's macro power (1.5 mW per
256x128 macro and 0.6 mW per 128x64 macro) and on the activity of the
``workload`` run on the final netlist, so they are estimates. The grid is fed
at its ten M9 pin shapes of each rail.

The ``rtl`` check still fails after the reorder fix. Its report names 88
registers of the RTL that have no partner in the final netlist
(``pop_list``, 33 bits of ``u_tracker.request_looked`` and others) and 50
unnamed registers of the netlist without a partner, and every difference
comes through them::

    note: 88 registers of the RTL have no partner: pop_list[42], pop_list[41], ...
    note: 50 registers of the final netlist have no partner: _95600_, _95601_, ...

Since ``equiv`` passes against the synthesized netlist and all 24 netlist
runs of the testbench pass, synthesis rather than the back end recoded or
renamed those registers. That is not traced yet. So the
part of run 012's ``rtl`` failure that the reorder did not cause came from
the same source.

The setup miss grew from -33.0 ps at global routing to -112.7 ps, and the
worst path ends at a tracker register from bank 1's read-valid flag::

    fail setup/func/SS: -0.11273 ns (at least 0), u_bank1.read_valid$_SDFF_PN0_/QN to
    u_tracker.loop_busy_ways[6]$_DFF_P_/D; 775 of 19327 endpoints miss, by 22.95 ns in all

Own checks
----------

On the extracted parasitics::

    Clock check: all        8903 sinks, arrival min  312.5  mean  359.2  max  415.4 ps
    FAIL: clk insertion delay 415.4 ps (mean 359.2, min 312.5) at most 350 ps
    FAIL: clk skew 102.9 ps at most 80 ps
    PASS: SLVT share 3.4% of 57829 placed cells at most 28%

The scan shift through all nine chains and the four-state check pass on the
final netlist.

The floorplan check on the final database first read every chain as 0
flops long, because it looked for the next scan input on the flop's own
output net, and repair had put buffers between the scan ports and the flops
and into the shift path. The check now follows buffers, and its bad case
adds a buffer to one chain, which must still trace, and cuts another, which
must fail. On the final database all 8,959 flops are on their nine chains.
The same check gives the utilization by the plan's definition::

    FAIL: utilization 57.1% (target 51% +/- 3) with 9267 um2 of cells and taps, 57829 cells

against 51.3% at placement (run 007). The tree, the 1,504 hold buffers and
the repairs add 6 points. The target is held at placement in CI, and the routed figure
stands as a miss in ``signoff/pending``.

Not run
-------

The hold ECO (``make eco-hold``) did not run on this database. Repair on
routed parasitics did not run.
