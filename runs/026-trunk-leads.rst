Trunk wires on the global route
===============================

Run 023 found the trunk balanced within a few ps on the tree stage's
estimate and 110 ps apart at the registers on the global route. This run
looked for the cause on the tree stage's database of run 022 (commit
1d35196), and tried two ways to keep the trunk's wires as the tree stage
estimates them. Neither is taken. Both trials were judged on the global
route's estimate, 20 congestion iterations without repair, 4 threads,
with ``runs/trunk_route.tcl``. The picture is the tree stage with lead
buffers, coloured by unit, clock cells in yellow.

.. image:: 026-trunk-leads.png

Cause
-----

The root buffer drives one net to the eight group buffers, 435 um long on
the global route and 82 fF. On the route's estimate its far loads see up to
219 ps of slew, so the group buffers' inputs arrive 38 ps apart and their
outputs 43 ps apart, where the tree stage saw them within 3 ps::

    clk_trunk  clk_trunk/Y  131.2 ps  82 fF  -> clk_group_5/A 166.4 ps, slew 122.3 ps (136, 61 um)
    clk_trunk  clk_trunk/Y  131.2 ps  82 fF  -> clk_group_0/A 203.9 ps, slew 218.6 ps (17, 17 um)

The branch wires below the group buffers add only 1 to 9 ps each, so the
spread at the taps (231 to 281 ps) comes from the root's net.

Lead buffers
------------

Each group buffer was given a lead buffer of its own beside the root, so
that every long trunk wire has a single load (``026-trunk-leads.diff``,
applied to ``flow/scripts/pre_cts.tcl``). The tree stage could not balance
the result: the two far groups in the south corners arrived 35 ps after
the rest even on the strongest size, and the others ran out of weaker
sizes. On the global route the long leads took detours and left M6 and M7
for part of their length:

=========  ==============  ==============  ================
lead       apart (um)      routed (um)     on M2 to M5 (um)
=========  ==============  ==============  ================
0 (SW)     128             237             103
2 (W)      84              228             95
6 (SE)     120             193             0
7 (E)      85              100             34
5          35              45              0
=========  ==============  ==============  ================

Lead 0's wire carried 41 fF, and group 0's input arrived 69 ps after the
lead's output with 208 ps of slew.

Trunk routed last
-----------------

The trunk's loads were taken off before the global route and put back for
an incremental route of the trunk alone (``TRUNK_ORDER=last``). The leads
then came out within 10% of their spacing (lead 0 in 140 um), but most of
them partly on M2 to M4 (lead 0 with 89 um there). The likely reason is
that the global router takes its clock nets from the timing graph when it
starts, and with the loads held back the trunk nets were not part of it. A
third form, hiding the trunk nets as special nets during the route,
crashed the global router when the first net was put back
(``grt::GlobalRouter::addDirtyNet``, signal 11).

Results
-------

============================  ==============  ===============  =============
register clock pins (ps)      group trunk     lead buffers     trunk last
============================  ==============  ===============  =============
tap inputs                    231 to 281      221 to 325       228 to 292
registers, min                323.4           328.3            334.8
registers, mean               376.2           385.0            378.0
registers, max                453.7           463.1            430.3
============================  ==============  ===============  =============

The group trunk's column is the committed tree stage routed the same way.

Routing the trunk last narrowed the spread at the registers from 130 to
96 ps and left the mean where it was, with wires on M2 to M4 that the
extraction would make slower still. Neither form meets the 350 ps
insertion limit or the 80 ps skew limit on the global route, so the
committed trunk is unchanged.

What is left
------------

The clock nets above the taps are given M6 and M7 for the global route,
but on this route some of them run up to half their length on M2 to M5,
and the route detours them around M6 congestion over the SRAM row. The
next step balances the trunk on the global route itself, after the route
and before its timing repair, and finds why the layer range is not held.
