Trunk balance on stale wires
============================

Run 026 left open why the tree stage balanced the trunk within 3 ps while
the global route found 130 ps between the registers. The tree stage sizes
the group and branch buffers in passes, reading the arrivals after each
pass without estimating the wires again. Resizing a cell takes the wire
parasitics off every net on it, and they stay off until the next
estimate. One swap on the tree stage's database shows it::

    estimated             group_0/A 141.7  tap_5/A 206.9  clk_trunk 73.7 fF
    clk_group_1 swapped   group_0/A 106.8  tap_5/A 158.0  clk_trunk  9.0 fF
    swapped back          group_0/A 106.8  tap_5/A 158.0  clk_trunk  9.0 fF
    estimated again       group_0/A 141.7  tap_5/A 206.9  clk_trunk 73.7 fF

So from the second pass on, the trunk was balanced as bare pins, and the
balance said nothing about the wires. The trial version of
``balance_branches`` in ``flow/scripts/pre_cts.tcl`` estimated the wires
again after every pass that resized a buffer (commit 529ea18).

With the balance reading real wires, the far groups came out late by more
than the sizes could make up, because the clock came in from the
southwest pin to a root in the middle and went back 128 um to the
southwest group. Two more changes went with the fix in that commit. The root now stands
where the longest path from the input buffer through the root to a group
buffer is shortest (101.1, 37.1 um, 240 um at most, against 290 um through
the middle), and the group buffers take every size, since each drives only
the branch buffers beside it. The picture is the tree stage with those
changes, cells coloured by unit and clock cells in yellow.

.. image:: 028-trunk-root.png

Each version was built through the tree stage from run 022's placement
(commit a877fc6 and the changes, 4 threads), and routed globally with
``runs/trunk_route.tcl`` (20 congestion iterations, no repair):

===================================  ===============  ===============  ===============
                                     committed        wires estimated  and root moved
===================================  ===============  ===============  ===============
tree stage, setup / hold (ps)        -0.3 / +10.0     +0.4 / +8.9      +0.3 / +9.5
tree stage, insertion / skew (ps)    338.8 / 62.9     not run          322.0 / 40.3
global route, group inputs (ps)      166 to 204       183 to 216       200 to 236
global route, tap inputs (ps)        231 to 281       253 to 313       268 to 306
global route, registers min (ps)     323.4            361.5            380.6
global route, registers mean (ps)    376.2            397.6            409.6
global route, registers max (ps)     453.7            460.4            463.0
global route, spread (ps)            130.3            98.9             82.4
===================================  ===============  ===============  ===============

(The tree stage's insertion and skew are ``make check-clock``, a session
of its own on the placement estimate; the committed column is run 022.)

The tree is now balanced on the wires that the tree stage estimates, and
the spread on the probe's global route falls from 130 to 82 ps. The latest
arrival stays near 460 ps, and the mean rises, because the early branches
are now slowed to the late ones instead of being left early by mistake. The insertion delay is the larger miss: on the
global route every register arrives more than 100 ps later than the tree
stage estimates, because the tree stage prices every clock wire as M6
while the leaf nets route on M2 to M5 and the trunk's long wires detour
(run 026). Neither target is met on the global route.

Building the tree for M4 wires
------------------------------

To see whether the tree builder should price its wires nearer the layers
that the leaf nets take, the last column was built again with
``CLOCK_WIRE_LAYER = M4`` (everything else alike). The tree stage then
estimated 363.4 ps of insertion and 54.3 ps of skew (mean register arrival
338.1 ps), and the global route gave 436.0, 473.5 and 524.0 ps at the
registers (min, mean, max). The tree builder puts in more levels for the
slower wires, and they cost more than the wires gain, so M6 stays.

The flow's global-route stage
-----------------------------

The last column was then taken through the flow's own global-route stage
(30 congestion iterations, repair, 4 threads). The route ended without
overflow, but every figure at the end of the stage is worse than run 023's
for the committed trunk::

    Global route clock: 8907 clk sinks, arrival min 403.0 mean 461.5 max 540.1 ps (slow)
    Global route timing: setup WNS -164.0 ps, TNS -58781.0 ps (slow), hold WNS -46.3 ps, TNS -478.8 ps (fast)

=============================  ==============  ==============
end of the stage               run 023         run 028
=============================  ==============  ==============
setup repair, start            -252.5 ps       -280.0 ps
setup repair, end              -32.0 ps        -95.8 ps
setup WNS / TNS                -141.0 / -12.1  -164.0 / -58.8
hold WNS                       -1.9 ps         -46.3 ps
registers min / mean / max     335.2 / 377.2   403.0 / 461.5
                               / 445.8         / 540.1
=============================  ==============  ==============

(TNS in ns.) The stage's repair and its incremental routes add 77 ps to
the latest arrival that the probe's route gave, where run 023's tree came
out 8 ps earlier than on the probe, and why was not found. The three changes are therefore taken out of
the flow again, and the tree stage keeps balancing on bare pins, as listed
under the known weaknesses. The fault itself stays as found.
