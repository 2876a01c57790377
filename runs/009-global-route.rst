Clean build through global routing
==================================

Run 008 had been placed with the constraints of the time, in which test
mode was free in the flow, so this run rebuilt A0 from a clean build folder
with the committed files, on 4 threads to placement and 6 after it. The
synthesized netlist is identical to run 008's, although the SLVT libraries
are now loaded (and barred), and placement differs only through the
constraints. Every placement check passed, the pin order included::

    PASS: utilization 51.3% (target 51% +/- 3) with 8319 um2 of cells and taps, 53504 cells
    Clock tree: 9 clock gates of more than 36 registers split into 53 more copies
    Clock tree: 1947 clock buffers, inverters and gates moved onto SLVT
    Clock tree: before repair, setup WNS -59.4 ps, TNS -488.5 ps (slow), hold WNS -55.0 ps (fast)
    [INFO RSZ-0032] Inserted 5157 hold buffers.
    Clock tree: after repair, setup WNS -6.1 ps, TNS -8.6 ps (slow), hold WNS 7.2 ps (fast)

    Clock check: all        8903 sinks, arrival min  324.1  mean  359.4  max  405.4 ps
    FAIL: clk insertion delay 405.4 ps (mean 359.4, min 324.1) at most 350 ps
    FAIL: clk skew 81.3 ps at most 80 ps
    PASS: SLVT share 3.2% of 60515 placed cells at most 28%

The scan shift check and the four-state check passed on a netlist written
from this database, so the chains shift through the clock tree and the hold
buffers::

    SCAN SHIFT PASS: 9 chains, 8959 flops, every length and inversion as listed
    FOUR STATE PASS: 8 control outputs known for 600 cycles after reset

Global routing
--------------

The first attempt, like run 008's, kept the tree builder's double spacing on
473 clock nets. Its overflow of hundreds of tracks a cell lay where the gated
clock nets of the tracker entries crossed the south strip. With those rules
taken off ahead of global routing, on the same placement of run 008, the
overflow after five iterations fell from 8,249 cells, the worst of them
hundreds of tracks over, to 1,196 cells with one to four. This run also derates M3 to M7 by 10%
and routed with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              418853        229706           54.84%             0 /  0 /  0
    M3              678788        343683           50.63%             0 /  0 /  0
    M4              504590        229465           45.48%             0 /  0 /  0
    M5              640104        131942           20.61%             0 /  0 /  0
    M6              607095        255584           42.10%             0 /  0 /  0
    M7              657028         23051            3.51%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 837064 um

On the global-route parasitics the flow's repair then took setup from
-174.9 ps, at the enable of an eviction entry's clock gate, to +0.06 ps with
164 resized cells. Hold started at -66.8 ps on 1,816 endpoints, all on scan
inputs, and stopped improving at -50.1 ps on the scan inputs of one tracker
entry's line registers (``u_tracker.g_entry[19].line_store``), while the
total fell from -14.2 ns to -2.6 ns. After 1,600 passes without a better
worst slack the step was stopped, so no global-route database was written.
On placement parasitics the same path misses by 15.9 ps: the launching
eviction entry's registers are clocked 61 ps earlier than entry 19's, each
behind its own clock gate and subtree. A second attempt repaired setup alone
first and then hold with no margin and at most 5% more buffers. Setup
recovered as before, and hold stopped improving at -48.2 ps on the same
scan input, so the stall does not come from the repair's settings. That
attempt was stopped too.

=============================  ===========  ===========
figure                         run 008      run 009
=============================  ===========  ===========
setup WNS after the tree       +4.4 ps      -6.1 ps
hold WNS after the tree        +8.6 ps      +7.2 ps
hold buffers                   5,116        5,157
clock insertion, skew          401.8, 96.5  405.4, 81.3
global-route overflow          yes          none
setup WNS at global route      not read     +0.06 ps
hold WNS at global route       not read     -50.1 ps, stalled
=============================  ===========  ===========

Read again in a fresh session, the database after the tree shows 1,720
hold misses (worst -15.9 ps) where the tree step reported none: that step
estimates clock wires as M5, as the tree was built, while a fresh session
uses the platform's figure and global routing the wires it actually lays on
M4 to M7. The tree is therefore balanced for wires that routing does not
give it. The next step is to build and repair the tree with the clock
wires that routing will use (the clock layers and the estimate made to
agree), then to restitch the scan chains by clock branch after the tree and
balance the gate subtrees. Detailed routing, GDS, power, IR drop and the full sign-off were
not run. The picture (009-global-route.png, drawn by runs/layout_image.py)
shows this run's database after the tree and repair.
