First placement of A0
=====================

The first A0 netlist went through floorplan, global placement with scan
stitching, the placement checks, repair and detailed placement. The flow
and its checks held: the floorplan and scan checks passed on the placed
design, with no illegal macro, unmatched constraint, unconstrained endpoint
or unconnected supply. Timing did not.

Synthesis gave 67,718 cells and 8,894 um2 of standard cells. The outline
came out at 218.16 by 146.88 um of core (220.32 by 149.04 um die), which
leaves a 20.4 um gap between the banks. ::

    Floorplan: 9880 um2 of cells with 10398 scan flops, 11958 um2 of macros
    Floorplan: core 218.160 x 146.880 um at 50.0% with taps
    PASS: utilization 53.2% (target 51% +/- 3) with 10690 um2 of cells and taps, 73985 cells

Timing at the slow corner, read with the functional constraints as sign-off
reads them (scan enable and test mode held low), missed by a quarter of the
period after repair_design::

    u_egress.ms_snp_out_flit[37]$_DFF_P_/D    1109.46 1419.43 -309.97 (VIOLATED)
    u_bank1.read_tag[7]$_DFF_P_/D              1101.95 1397.45 -295.50 (VIOLATED)
    u_bank1.u_sram3.u_macro/addr_in[5]         1091.00 1383.81 -292.81 (VIOLATED)

Two causes were found in the paths. First, ABC had mapped two thirds of the
logic to RVT cells (46,149 of 67,718). LVT and RVT cells have the same area,
and ABC, which sees no wires, judged the 1,176 ps target met and kept the
slower flavour. Second, the flow's own constraints gave scan_en and
test_mode, which the flow leaves free, the cluster budget of 590 ps. The
test-mode reset bypass then reached every flip-flop's synchronous reset at
-636 ps, so timing-driven placement and repair chased a path that no mode
has. A third finding was the slice number: slice_id feeds the ring node's
header compare, and the core-period crossing bound (1,176 ps after a 590 ps
input budget) failed by 191 ps across the block, from the west edge to the
ring logic at the east edge.

Fixes: RVT logic cells are barred (RVT stays loaded for the RTL's ICG cells),
scan_en and test_mode count from the clock edge, since they are static within
a mode, and slice_id into the ring clock gets a bound of half a ring period
with its reason in the SDC. The repair_timing step after detailed placement
was stopped, because it worked on the false test-mode path.

Bringing the flow up also found three traps, fixed in the scripts:
pdngen builds no via stack from M6 straps to an M8 mesh (PDN-0179, remaining
channel on M6), so narrow M7 straps carry the vias; repair buffers that
timing-driven placement adds have no supply connection until the final
report, which the supply check caught on 6,176 pins, so the stitching hook
runs global_connect; and OpenROAD's save_image writes nothing on this
machine (GUI-0078), so the pictures come from runs/layout_image.py.

Congestion was high: global placement ended its routability passes at a
weighted congestion of 1.14 against the target of 1.01, with 2.8% of the
tiles overflowing.

========================  ==================  ==================
figure                    before (this run)   after
========================  ==================  ==================
slow-corner WNS (func)    -310 ps             see run 002
slow-corner TNS (func)    -482.8 ns           see run 002
RVT share of the logic    68%                 0% (barred)
========================  ==================  ==================

Not checked in this run: global routing, hold after a clock tree, and the
shift mode beyond its constraints reading clean.

The picture (001-first-placement.png, drawn by runs/layout_image.py) shows
the detailed placement: macros grey, flip-flops coloured by unit, other
cells dark grey, since flat synthesis leaves combinational cells without
their unit's name.
