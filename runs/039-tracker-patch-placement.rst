The tracker patch: its cause, four placement attempts and a calibrated gate
==========================================================================

This run looked for the cause of the router violations in the tracker's
patch (review finding F1), tried four placement changes against it, judged
each at the global route and one of them with two passes of the detailed
router, and calibrated the global route's usage against the router's
violations. None of the placement changes was taken. The calibration is
taken as a gate ahead of detailed routing (``check_route_usage.tcl``).

The flow is that of commit 272d4c5 (run 037). Each experiment ran in a
folder of its own from the run's synthesized or floorplanned database,
through the tree stage, and then through a bare global route with the flow's
arguments (``global_route_layers.tcl``, pin access, ``global_route
-congestion_iterations 30 -allow_congestion -critical_nets_percentage 10
-resistance_aware``), without the global-route stage's repairs. A bare route
of run 037's own tree-stage database served as the reference.

Cause
-----

On run 037's global route, inside the patch (x 120 to 168 um, y 6 to 30 um)
and over the whole south strip (y below 48 um), as a share of the capacity
that run 014's layer shares leave:

=====  =====  =====
layer  patch  strip
=====  =====  =====
M2     90.4%  80.2%
M3     77.1%  49.9%
M4     93.7%  65.5%
M5     52.2%  33.9%
M6     99.0%  69.0%
M7     56.3%  34.9%
=====  =====  =====

Between x 108 and 168 um, M6 is 98 to 99% full over the strip's whole
height and M4 88 to 94% up to y 42 um. The patch is short of east-west
tracks, not of pins: its cell area (51%) and pin density (12 to 16 pins per
um2 in 12 um bins) are those of the rest of the strip (10 to 17). 1,833 nets cross
x = 138 um inside the strip on M2, M4 or M6 in the route's guides, all but
39 of them with every pin in the strip, and 760 of them shorter than 25 um.
Their drivers are 342 XOR and XNOR gates of the line comparators, 116 AND4
and AND5 gates of the match reductions, 216 line and request registers and
621 repair buffers of the entries' write data and per-entry controls.

The placement is bit-sliced: the 35 line registers of request entry 0 lie
between x 77 and 191 um, and so do those of every other entry. The three
one-hot reads of every entry's line (the tracker's bank grant, the egress's
memory request and the snoop sequencer's line) pull each bit of all 44
entries together, so that each entry's compare, clock gates and controls
span the strip from east to west.

.. image:: 039-m4-usage.png

The picture is M4's usage on run 037's route, yellow at half full to dark
red when full (the macros read full, since their blocked tracks count as
used).

Region adjustment (tool)
------------------------

The first attempt derated M2, M4 and M6 inside the patch only, with
``set_global_routing_region_adjustment`` on top of the layer shares. The
router raised the capacity instead::

    M2         Horizontal     581577       2877276          -394.74%
    M4         Horizontal     600230       2967686          -394.42%
    M6         Horizontal     691620        983294          -42.17%

for adjustments of 0.40, 0.25 and 0.20 on a 60 by 48 um region. The three
such routes were stopped and the command is not used.

Placement attempts
------------------

The placement demand is a RUDY-style estimate over 12 um bins (each net's
bounding-box wire length spread over its box), given as the strip's fullest
bin and the nets whose boxes cross x = 144 um inside the patch. Overflow and
the patch's usage are from the bare global route.

================================  ==========  =============  ========  ===============  ==================
placement                         demand      nets across    overflow  patch M2/M4/M6   setup after tree
                                  peak/mean   x = 144 um
================================  ==========  =============  ========  ===============  ==================
run 037 (reference)               98 / 45     1,247          0         93 / 93 / 97%    +0.6 ps
E1: macro row halo 1 um (2 um)    101 / 46    1,281          0         94 / 93 / 96%    -2.1 ps
E2: patch screen at 45%           87 / 43     719            379       85 / 73 / 53%    -1.5 ps
E3: both                          83 / 42     991            572       not read         not read
E4: a fence for each entry        132 / 76    1,895          not run   not run          -607.9 ps before
                                                                                        repair
================================  ==========  =============  ========  ===============  ==================

* E1 gave the placer 4 points of free area (58.1% against 62.0% of the
  free rows) and changed nothing in the strip.
* E2 put a placement blockage of 45% maximum density over x 114 to 170 um,
  y 0 to 48 um, for the global placement only, with ``PLACE_DENSITY`` at
  0.66. The patch emptied, and the demand moved west of it and into the
  passages above and below the deferred-queue macros, which block M2 and M4
  over 22 of the strip's 46 um.
* E4 fenced each entry's registers and the logic that only they feed (9,669
  cells, 2,166 um2) into 44 exclusive regions of 3.5 by 22 um, in two bands
  east and west of the deferred-queue macros. The rest of the logic was
  squeezed between them, the demand rose everywhere, and the tree stage
  began its repair at -607.9 ps (run 037: -103.0 ps); it was stopped at
  -410 ps.

Two passes of the detailed router on E2
---------------------------------------

E2's bare route, given two passes as in run 038 (10 threads, 30 minutes,
25.9 GB)::

    [INFO DRT-0199]   Number of violations = 61243.
    [INFO DRT-0199]   Number of violations = 32588.

==============================  ==================  ============
region                          run 038 (run 037)   E2
==============================  ==================  ============
all                             19,792              27,870 [1]_
x 108 to 168 um, y below 48 um  14,207              4,035
x below 84 um, y below 48 um    1,368               16,082
==============================  ==================  ============

.. [1] markers in the router's report; its count line says 32,588.

.. image:: 039-router-violations-screen.png

The screen cleared most of the patch and moved the violations into the
passages round the deferred-queue macros and west of them.

Calibration
-----------

The two probes give the router's violations and the global route's usage
for the same 12 um bins. Over the 220 bins of both routes that are at most
a quarter covered by macros, with usage as the share of M2, M4 and M6
together:

===========  ====  ========================  =================
usage        bins  violations, median (max)  bins over 200
===========  ====  ========================  =================
below 0.60   108   18 (151)                  0
0.60-0.70    37    35 (267)                  3
0.70-0.75    10    101 (300)                 3
0.75-0.80    14    57 (314)                  3
0.80-0.85    15    121 (617)                 3
0.85-0.90    12    584 (2,459)               9
0.90 and up  24    895 (2,361)               23
===========  ====  ========================  =================

Above 85% the router fails; below it, the counts are of the size that the
later passes cleared on run 014's route outside the patch. So the global
route no longer passes on overflow alone: ``make route`` now runs
``check_route_usage.tcl`` first, which fails on any 12 um bin, less than a
quarter under macros, whose M2, M4 and M6 are filled beyond
``ROUTE_BIN_USAGE_LIMIT`` (0.85). It reads the usage that the global route
leaves in the database. On run 037's route, routed again in the flow's stage
with the same settings on 4 threads::

    Route usage check: 110 bins of 12 um judged, 106 left out over macros, 19 over 0.85
      bin x 132.0 to 144.0 um, y  12.0 to  24.0 um:  96.2% of M2, M4 and M6
      ...
    FAIL: 19 bins over 85% of the global route's horizontal capacity, fullest 96.2%

and on E2's route 17 bins over, the fullest 95.8% at x 84 to 96 um, y 0 to
12 um, below the deferred-queue macros. The channels of the macro row are
more than a quarter under macros at 12 um and are not judged.

Decision and what is left
-------------------------

No placement change was taken: the halo changed nothing, the screens moved
the shortage, and the fences broke timing. The strip's east-west cut is the
limit: with the entries bit-sliced, every per-entry net crosses it, and at
the deferred-queue macros only M6 and 24 um of M2 and M4 remain. What is
left is a change to the match structure in the RTL, with this record as its
reason (entry-local compares and fewer one-hot reads of the lines), or the
deferred-queue pair out of the strip's middle; neither has been tried. A0
stays unrouted, and ``make route`` now stops at the gate instead of starting
a detailed route that cannot end clean.
