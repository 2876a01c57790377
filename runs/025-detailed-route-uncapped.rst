Detailed route of run 023 without an iteration cap
==================================================

This run took run 023's global route of the new A0 netlist (run 014's
capacity, no overflow) into detailed routing again, with no iteration cap
and 8 threads, so that the router could end by itself and the ECO stages
could follow::

    make final REVISION=a0 NUM_CORES=8

The flow's inputs up to the global route were those of commit 7dccb80, so
the global-route stage was taken from run 023's build folder without
running again. The ECO stages waited for the route, from commit a877fc6,
whose only flow change after 7dccb80 is the ECO fixes of commit 7a6e096.

Detailed route
--------------

The first three passes repeated run 023 exactly. The count then fell
steadily, with each pass shorter than the last:

=========  ==========  ========
pass       violations  minutes
=========  ==========  ========
0          50,312      49
1          22,484      59
2          22,087      49
3          8,309       35
4          5,668       21
5          4,322       17
6          3,289       13
7          2,794       12
8          2,048       13
=========  ==========  ========

After the ninth pass (8 in the table, which counts from 0 as the router
does) the violations were still shorts and end-of-line keep-outs on M2 to
M4, as in the first pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0    248     17    147      2     99      2     20      0     10      0      0
    eolKeepOut           0    309      0    181      0    307      0     66      0     15      0      3

Run 014's route had 1,925 after its seventh pass, 1,747 of them in one
patch of the tracker. Where this route's violations stand was not read,
since the router writes its violation report only when it ends.

Not run
-------

The route was stopped in its tenth pass, before the router ended, to free
the machine for a CI run, and a stopped route keeps no database, so the ECO stages, the final stage, extraction and ``signoff``
did not run on it. The clock of this database is the trunk that run 028
found balanced on bare pins, so its figures would not have served the
clock targets in any case.
