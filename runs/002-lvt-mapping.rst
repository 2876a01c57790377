LVT mapping and static test pins
================================

Run 001 found the logic two thirds on RVT and the flow's constraints timing
a test-mode path that no mode has. This run took the fixes from it: RVT
logic cells barred, scan_en and test_mode counted from the clock edge, and
slice_id into the ring clock bounded by half a ring period. It was judged at
global placement.

Synthesis also stopped on its own: FSM extraction ran for more than 20
minutes on the newer RTL without ending (``3.9.2. Executing FSM_EXTRACT
pass``), so it is now left out (``-nofsm``) and the RTL's state encodings
are kept. Synthesis then took 8 min 39 s, of which ABC took 448 s. It gave
63,428 cells, all LVT but the 226 clock gates, and 8,484 um2 of standard
cells. The outline followed::

    Floorplan: 9460 um2 of cells with 10247 scan flops, 11958 um2 of macros
    Floorplan: core 215.136 x 144.720 um at 50.2% with taps
    Floorplan: gap between the banks 99.960 to 117.336 um, 17.4 um wide
    PASS: utilization 52.5% (target 51% +/- 3) with 10072 um2 of cells and taps, 67860 cells

Setup at the slow corner improved by 134 ps at the worst endpoint and by
a factor of eight in total. The worst paths are now in the RTL's depth, not
in the cells::

    u_egress.ms_snp_out_flit[33]$_DFF_P_/D    1103.52 1308.53 -205.02 (VIOLATED)
    u_tracker.evict_targets[73]$_DFFE_PP_/D     1112.50 1263.19 -150.69 (VIOLATED)

The worst path starts at an eviction entry's snoop-target vector
(u_tracker.evict_targets) and runs through 27 levels of AND4, AND5 and
AO21 cells, the choice of the next entry and target, into the snoop flit
register of the egress. That is a selection and a flit build in one cycle,
and it needs a register between them in the RTL. The eviction entries'
own target update (u_tracker.evict_targets to itself) comes next.

Placement congestion got worse with the faster, larger cells: the
routability passes ended at a weighted congestion of 1.17 with 5.0% of the
tiles overflowing. A trial global route of run 001's placement (2 threads,
51 minutes) ended with 43 overflows, M2 to M4 at 48 to 60% and M7 at 10%,
so the estimate during placement is pessimistic, but routing time will
matter.

=============================  ===========  ===========
figure at global placement     run 001      run 002
=============================  ===========  ===========
slow-corner WNS (func)         -339 ps      -205 ps
slow-corner TNS (func)         -593.4 ns    -74.3 ns
fast-corner hold WNS (ideal)   -6.2 ps      -4.1 ps
cells                          73,985       67,860
utilization                    53.2%        52.5%
overflowed tiles (placer)      2.8%         5.0%
=============================  ===========  ===========

Repair and detailed placement of this netlist were not run, because the RTL
changed under it (egress, snoop sequencer and tracker) and the next run
starts from a new synthesis. The picture (002-lvt-mapping.png, drawn by
runs/layout_image.py) shows the global placement.
