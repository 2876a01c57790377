Placement within the bound
==========================

Run 006 missed by 62.2 ps on the completion counters. They now count from
the completion output register, a cycle after the send, and a snoop that is
stamped in that cycle adds the completion at the port, so each snoop still
carries the completions sent to its target before it. The testbench passed
with unchanged cycle counts.

This run took the committed RTL through synthesis, global and detailed
placement on 8 threads, and ``report_timing.tcl`` read both databases with
the functional constraints, ideal clocks, 5% derates and 35 ps setup
uncertainty::

    Floorplan: 8097 um2 of cells with 8959 scan flops, 11958 um2 of macros
    Floorplan: core 213.840 x 131.760 um at 50.9% with taps
    Floorplan: die 0 0 216.000 133.920, core 1.080 1.080 214.920 132.840
    PASS: utilization 51.3% (target 51% +/- 3) with 8319 um2 of cells and taps, 53564 cells
    setup worst slack (slow) -17.0 ps          (global placement)
    setup worst slack (slow) 23.8 ps           (detailed placement, after repair_design)
    setup total negative slack (slow) 0.0 ps
    hold worst slack (fast) -9.0 ps

=============================  ===========  ===========  ===========  ===========
figure                         run 004      run 005      run 006      run 007
=============================  ===========  ===========  ===========  ===========
setup WNS, global placement    -105 ps      -62.3 ps     not read     -17.0 ps
setup WNS, detailed placement  -60.0 ps     -62.8 ps     -62.2 ps     +23.8 ps
setup TNS, detailed placement  -0.73 ns     -1.33 ns     -3.85 ns     0
hold WNS (fast, ideal)         -9.1 ps      -7.6 ps      -7.5 ps      -9.0 ps
cells (global placement)       55,552       53,557       55,130       53,564
utilization                    51.0%        51.3%        50.8%        51.3%
overflowed placer tiles        3.8%         4.1%         4.7%         3.9%
=============================  ===========  ===========  ===========  ===========

Run 004's detailed-placement figures come from the same report script, read
afterwards on that run's database. Placement alone moves the worst path by
tens of picoseconds between runs of similar RTL (runs 005 and 006 differ by
1,600 cells and 2 ps of WNS but by 2.5 ns of TNS), so the margin of 23.8 ps
is not a guarantee for the next placement. The outline of this run (die 216.0
by 133.92 um, core 213.84 by 131.76 um) is frozen in ``flow/outline.mk``, and
the committed pin order comes from this placement. Hold is left to the
repair after the clock tree. The picture (007-loop-outcome.png, drawn by
runs/layout_image.py) shows the detailed placement: bank 0's loop in its two
channels at the west, bank 1's at the east, and the tracker (blue) spread
over the south strip east of the deferred-queue pair.
