A density cap over the south strip
==================================

Run 039's screen over the tracker's patch moved the east-west shortage
into the passages round the deferred-queue macros. This run capped the
placement density of the whole south strip instead, so that logic which the
strip cannot route moves north into the macro row's channels, whose
M2 and M4 run at 28 to 64% on run 037's route. It also tried a
milder screen on the patch and a cap on the tracker's band alone.

Each variant used run 039's setup: the flow of commit 1604bf0 from the
floorplanned database of run 037, a placement blockage of the given maximum
density during the global placement only (removed before scan stitching),
the tree stage, a bare global route with the flow's arguments, and
``make check-route-usage`` on that route. ``PLACE_DENSITY`` was raised so
that the rest of the core could take what the cap pushed out; the placer
raises it further to the free area's utilization, which it reports.

========================================  =========  ==========  ========  =============================  ================
variant                                   placer's   demand      overflow  usage gate (bins over 0.85,    setup after tree
                                          target     peak/mean             fullest)
========================================  =========  ==========  ========  =============================  ================
run 037 (reference)                       0.62       98 / 45     0         19, 96.2%                      +0.6 ps
E5: x 36 to 170 um capped at 52%          0.76       99 / 40     0         16, 95.2% (x 168 to 180 um)    -4.3 ps
E6: patch capped at 55% (E2 was 45%)      0.68       78 / 45     507       19, 98.2%                      +0.1 ps
E7: whole strip capped at 55%             0.87       84 / 36     0         7, 90.9%                       -3.0 ps
E8: whole strip capped at 50%             0.91       85 / 35     0         7, 89.9%                       -15.5 ps
========================================  =========  ==========  ========  =============================  ================

The demand is run 039's placement estimate (fullest 12 um bin of the strip
and the strip's mean). Capping only part of the strip pushes the shortage
to the cap's edge (E5 east of it, E6 and run 039's E2 west of it and round
the deferred-queue macros). Capping the whole strip moves logic into the
channels instead: on E7's route their M2 runs at 69 to 72% (59 to 64% on
run 037's), M3 at 58 to 68%, M4 at 35 to 44% and M5 at 49 to 53%, all
below the gate's share. E7 is the first placement with fewer than ten bins
over the gate, and its fullest bins are still in the tracker (x 144 to
156 um and 168 to 180 um, y 12 to 36 um).

.. image:: 040-strip-cap-placement.png

E7's placement: the channels hold more of the tracker (blue) than in run
037, and the strip is less dense.

Two passes of the detailed router on E7
---------------------------------------

As in run 039, 10 threads on E7's bare route (28 minutes, 23.6 GB)::

    [INFO DRT-0199]   Number of violations = 36775.
    [INFO DRT-0199]   Number of violations = 10252.

==============================  ==================  =======  =======
region                          run 038 (run 037)   E2       E7
==============================  ==================  =======  =======
all                             19,792              27,870   10,252
x 108 to 168 um, y below 48 um  14,207              4,035    3,393
x below 84 um, y below 48 um    1,368               16,082   673
y above 48 um (macro row)       1,567               not read 4,470
==============================  ==================  =======  =======

.. image:: 040-router-violations.png

The count halves against run 038's, and the patch keeps a quarter of its
violations, in bins of 200 to 500 between x 120 and 180 um, y 12 to 36 um,
where the gate also reads its seven bins over 85%. The channels took the
rest of the shortage: they hold 4,470 violations after two passes against
1,567, and the gate does not judge them, since at 12 um each channel bin is
more than a quarter under an SRAM.

Not yet decided
---------------

E7 halves the router's violations but still fails the gate in seven bins
and moves a third of its violations into the channels, so it is not taken
into the flow yet. E8's tighter cap gives the same gate result (seven bins,
89.9%) at -15.5 ps of setup after the tree, so a tighter cap alone does not
clear the tracker. Next: E7's cap with a bound on the channels' density
(the placer's target reached 0.87 outside the strip), the gate extended to
the channels at a bin of their own width, and the remaining tracker bins
judged against a change to the match structure (run 039).
