Snoop choice a cycle ahead, depth 36
====================================

Run 003 missed by 277 ps on the entry choices of the snoop sequencer and the
egress. The RTL was changed at the cause: the sequencer now picks its next
entry and target into registers a cycle ahead, with a bypass for the entry
that decides in the same cycle, so an uncontended lookup still sends its
first snoop in cycle 7. The completion counts increment in place, an
inverted copy of the ingress head line feeds only the line comparators, the
credit and acceptance logic no longer waits for the late pop, and the
leaving snoop target is masked from each entry's vector ahead of the wide
multiplexer. ``TRACKER_DEPTH`` went from 48 to 36, because depth 32 gave
0.847 lookups per cycle on the sustained workload and 36 gives 0.898.

This run took the committed RTL through synthesis and global placement
with ``make place`` on 8 threads, and ``make timing-place`` read it with the
functional constraints::

    Floorplan: 8262 um2 of cells with 8958 scan flops, 11958 um2 of macros
    Floorplan: core widened from 206.7 to 213.8 um to keep a 16.0 um gap between the banks
    Floorplan: core 213.840 x 133.920 um at 50.5% with taps
    PASS: utilization 51.0% (target 51% +/- 3) with 8505 um2 of cells and taps, 55552 cells
    setup worst slack (slow) -105.0 ps
    setup total negative slack (slow) -16050.7 ps
    hold worst slack (fast) -8.8 ps

The snoop and completion paths are no longer among the worst. The 215
failing endpoints now sit on the directory loop of bank 1 and on the loop's
late outputs into the tracker: the entry's way and busy flag
(``u_tracker.request_way``, 73 endpoints) and the eviction entry that the
loop allocates (``u_tracker.evict_targets``, 51). Only 31 endpoints miss by
more than 59 ps, 15 of them in bank 1's loop (``u_bank1.pending_sibling``,
-105 ps from ``loop_bypass``) and 12 on the eviction allocation. The
picture shows why: the tracker's cells spread over the whole south strip,
while bank 1's loop sits in its channels at the east end, so the loop's
outputs cross most of the block. A placement of the previous RTL on 4
threads had put the bank loops inside the bound and missed by 130 ps on the
snoop choice alone, so part of the difference between runs is placement
spread and not logic depth.

=============================  ===========  ===========
figure at global placement     run 003      run 004
=============================  ===========  ===========
slow-corner WNS (func)         -284 ps      -105 ps
slow-corner TNS (func)         -90.8 ns     -16.1 ns
fast-corner hold WNS (ideal)   -5.2 ps      -8.8 ps
cells                          68,323       55,552
utilization                    52.6%        51.0%
overflowed tiles (placer)      4.7%         3.8%
=============================  ===========  ===========

The target of no worse than -59 ps is not met. The next step is to keep the
loop's consumers near the banks: a region for the tracker's way and
eviction-allocation registers under the macro row, or registering the
eviction allocation one cycle after the loop with a match against the
pending victim in the meantime. Repair, detailed placement, the clock tree
and routing were not run on this netlist. The picture
(004-snoop-pick.png, drawn by runs/layout_image.py) shows the global
placement.
