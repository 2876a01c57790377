Placement of the revised RTL
============================

The RTL changed in the egress, the snoop sequencer, the tracker and the
directory bank while run 002 was placed, so make synthesized it again and
took it through the whole placement, with the settings of run 002. This is
the first run through repair and detailed placement with LVT logic and the
static test pins. Every placement check passed::

    Floorplan: 9579 um2 of cells with 10402 scan flops, 11958 um2 of macros
    Floorplan: core 216.000 x 144.720 um at 50.5% with taps
    PASS: utilization 52.6% (target 51% +/- 3) with 10157 um2 of cells and taps, 68323 cells
    PASS: 10402 of 10402 scan flops on the nine chains
    PASS: each synchronizer first stage feeds only the next flop of its chain, 0 other loads
    Checks: all passed

Synthesis gave 64,226 cells. The flow's constraints, with scan enable and
test mode free, now give the same worst slack as the functional mode
(-277.184 ps in both), so no repair goes to a path that no mode has. The
ring crossing and the slice number meet their bounds with 265 ps to spare.

After detailed placement, 1,171 endpoints miss at the slow corner, 640 of
them by more than 5% of the period (59 ps). They fall into three groups, all
in the tracker's pending actions and the egress::

    -277.2 ps  u_tracker.request_targets[288] -> u_egress.ms_snp_out_flit[33]   30 cells
    -197.4 ps  u_tracker.request_targets[288] -> u_tracker.request_targets[999]  27 cells
    -163.8 ps  u_tracker.request_cmp_due[38]  -> u_egress.completion_count[110]  29 cells

    730 u_tracker.request_targets     192 u_egress.completion_count
     92 u_tracker.evict_targets        63 u_egress.ms_snp_out_flit
     27 u_tracker.request_read_due     23 u_tracker.request_ack_count

Each is a choice among the 56 entries' pending actions (and, for snoops,
the lowest set bit of the chosen 24-bit target vector) that in the same
cycle builds the output flit and clears the chosen bit or counts the
completion. Gates average 45 ps here, so 30 levels cannot fit in 1,106 ps
with wires. The cells are already LVT and sized by repair_design, and no
SLVT is used, so the margin left to cell choice is small: the fix belongs in
the RTL, by registering the chosen entry and target and building the flit
and the clear from that register in the next cycle. The loop of the
directory bank, the path the plan budgets most tightly, is not among the
failing groups.

Hold at the fast corner with ideal clocks misses by up to 5.3 ps on the
deferred-queue macros' write data, which the macros' 50 ps hold time
explains. It is left to hold repair after the clock tree.

Congestion at global placement stayed at the level of run 002 (weighted
1.15, 4.7% of tiles overflowing).

=============================  ===========  =====================
figure                         run 002 (gp) run 003 (detailed)
=============================  ===========  =====================
slow-corner WNS (func)         -205 ps      -277 ps
slow-corner TNS (func)         -74.3 ns     -87.3 ns
failing endpoints              not counted  1,171
cells                          67,860       68,354
utilization                    52.5%        52.6% (gp)
SLVT share                     0%           0%
=============================  ===========  =====================

A repair_timing pass after detailed placement (the flow's
place_repair_timing step, all endpoints) ran for 30 minutes on 4 threads
without finishing its first pass over the 1,171 endpoints and was stopped.
The dplace target now ends at detailed placement, and timing repair waits
for the clock tree, where post_cts.tcl runs it on propagated clocks.

The sign-off configuration asks every port in shift, and the scan ports in
functional mode, for at least the cluster budget. After this run, the
constraints give scan_en, test_mode and both resets 590 ps outside the
block, and the flow keeps scan_en and test_mode at the clock edge. Both
files read clean on this placement and check_setup stayed clean; no
placement has been run with them yet.

Not met: the placed timing target of -59 ps. Not run: global routing of
this placement and anything after the clock tree. The picture
(003-placement-new-rtl.png, drawn by runs/layout_image.py) shows the
detailed placement.
