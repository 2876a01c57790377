Smaller clock-gate groups
=========================

``pre_cts.tcl`` splits every clock gate of more than ``CLOCK_GATE_SINKS``
registers (36) into copies, each at the middle of its group. The tree
builder then splits each gated net again into regions of at most 15 sinks
and puts a BUFx24 on each region and one above them, so a gate of 36
registers gets a subtree of three buffers. This run tried smaller groups on
the placement of run 011, with the reorder fix of run 012, on 14 threads.
The committed value is still 36.

On placement parasitics, with clock wires as M6, after the tree step alone
(before the scan reorder and repair):

============================  ==========  ==========  ==========
``CLOCK_GATE_SINKS``                  36          24          15
============================  ==========  ==========  ==========
gates split (copies added)        9 (53)    53 (131)    89 (348)
clock buffers (um2)                617.9       653.2       965.4
insertion max (ps)                 385.2       363.5       385.5
mean (ps)                          340.2       320.9       346.6
skew (ps)                           81.6        79.5        65.9
============================  ==========  ==========  ==========

With 24, the whole tree stage (reorder, repair) gave::

    Clock tree: 53 clock gates of more than 24 registers split into 131 more copies, 125 others moved next to their registers
    [INFO RSZ-0032] Inserted 1458 hold buffers.
    Clock tree: after repair, setup WNS -11.4 ps, TNS -21.5 ps (slow), hold WNS 7.3 ps (fast)

    Clock check: all        8903 sinks, arrival min  284.0  mean  320.9  max  363.5 ps
    FAIL: clk insertion delay 363.5 ps (mean 320.9, min 284.0) at most 350 ps
    PASS: clk skew 79.5 ps at most 80 ps
    PASS: SLVT share 3.6% of 56970 placed cells at most 28%

against -6.3 ps, +8.4 ps and 1,504 hold buffers with 36. Skew meets its
limit on placement parasitics and the insertion delay falls by 22 ps, since
the gated branches get one level less under the copies.

The copies of the tracker's gates land in the routing patch of run 012,
though. In the window x 140 to 156 um, y 0 to 36 um:

================================  ========  ========
``CLOCK_GATE_SINKS``                 36        24
================================  ========  ========
clock buffers in the window          85       104
clock gates in the window             2        45
4 um bins above 85%, whole die       74        87
================================  ========  ========

A band at y 12 to 20 um now stands at 93 to 105% density. So 24 helps the
clock on placement parasitics and makes the patch worse.

Global route
------------

The global route of the tree with 24 (no overflow, 856,095 um, the same
layer use as run 011) took the gain back. After the route's repair::

    Global route clock: 8903 clk sinks, arrival min 299.1 mean 340.1 max 403.2 ps (slow)
    Global route timing: setup WNS -30.6 ps, TNS -304.8 ps (slow), hold WNS 0.1 ps, TNS 0.0 ps (fast)

=====================================  ==========  ==========
``CLOCK_GATE_SINKS``                       36          24
=====================================  ==========  ==========
clock arrival max (ps)                    404.0       403.2
spread of arrivals (ps)                    99.1       104.1
setup after repair (ps)                    -2.0       -30.6
hold after repair (ps)                     +5.2        +0.1
=====================================  ==========  ==========

The figures for 36 are those of run 011. On routed wires the smaller groups
give neither a shorter insertion delay nor a smaller spread, and they cost
setup, so the committed 36 stays. Where the 22 ps that placement
parasitics showed went is not traced yet.

The committed flow's own global route of the rebuilt tree (36, with the
reorder fix, on 6 threads) came out worse than run 011's, on the same
placement::

    Global route clock: 8903 clk sinks, arrival min 306.1 mean 356.2 max 413.1 ps (slow)
    Global route timing: setup WNS -33.0 ps, TNS -461.4 ps (slow), hold WNS -10.1 ps, TNS -10.1 ps (fast)

against 404.0 ps, -2.0 ps and +5.2 ps in run 011. The tree and its repair
differ from run 011's only by the nine loads that the fix keeps on their
flops and by the thread count; which of the two moved the repair is not
traced yet.
