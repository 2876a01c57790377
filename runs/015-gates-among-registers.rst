Clock gates among their registers
=================================

This run changed the tree stage and the electrical repair for the three
classes of miss that run 014 left: the routing patch of the tracker, the
clock targets with the clock-slew limit, and the slew limit at the slow
corner. Each change was judged on the placement of run 011 (commit 6311117)
through the tree stage and global route. Detailed routing has not run on it.

Causes
------

**Routing patch.** Placement keeps the same address bit of every tracker
entry together (``line_store[21]`` of entries 0, 5, 10, 20, 30 and 35 all
lie at x 124 to 131 um, y 6 to 8 um). So each of the 44 line gates (36
request and 8 eviction entries, 35 registers each) covers the same box,
about x 122 to 212 um, y 3 to 35 um. The tree builder gave every gated net
the same two levels of BUFx24 over that box, so the west quadrant buffers of
all 44 gates stacked on the same few points: 89 subtree buffers and 51 dummy
loads in the window x 140 to 156 um, y 0 to 36 um. Even a gate of 8
registers got three BUFx24. The tree then added 31 delay buffers on the
register side to match these gated branches.

**Clock slew.** The gate groups were split by count alone, and the bank
registers sit in the channels between the SRAMs, so some groups had
registers on both sides of an SRAM. Their leaf nets ran 108 um across two
SRAMs (112.9 ps at the typical corner). The SRAM clock pins (25 fF each)
hung directly on leaf nets up to 30 um away and saw 63 to 81 ps.

**Slew at the slow corner.** The repairs stop exactly at the Liberty limit
of 320 ps, and on run 012 the extracted wires carried 18% more capacitance
than the global route's estimate (28% more on the nets that then missed).
The ``test_mode`` port is held constant by the SDC, so no repair ever
buffered it (481 ps). The global route's timing repair runs after its
electrical repair, and 30 pins were over the limit at the end of the stage.

Changes
-------

* ``pre_cts.tcl`` halves every gate's registers across the longer side of
  their box until each group holds at most ``CLOCK_GATE_SINKS`` registers
  within ``CLOCK_GATE_REACH`` um, and at an SRAM that a group faces from
  both sides. Each group gets a copy of the gate on the register nearest its
  middle, and the gated nets are left out of the tree, so each copy drives
  its registers directly.
* The gate cell is ICGx5 (2.2 fF clock pin, 0.32 um2) instead of ICGx4DC
  (5.9 fF, 0.70 um2), and the tree builder clusters the gates eight to a
  buffer within 40 um.
* ``post_cts.tcl`` gives each SRAM clock pin a BUFx12f of its own, hung on a
  leaf net or the net above it.
* ``SLEW_MARGIN`` and ``CAP_MARGIN`` are 25%, ``test_mode`` is freed for
  each electrical repair, and ``post_global_route.tcl`` repairs once more
  after the global route's timing repair and reports the slowest clock pins.

Results
-------

On placement parasitics after the tree stage (``check_clock.tcl``), and at
global route after its repair (the stage's own lines), slow corner:

=========================  ============  ========================  ==========  ==============  ==============
                           run 014 tree  margins and SRAM buffers  gates only  both, reach 40  both, reach 30
=========================  ============  ========================  ==========  ==============  ==============
gate copies                53            68                        397         387             454
tree insertion max (ps)    385.2         not run                   344.0       341.4           341.4
tree skew (ps)             81.6          not run                   76.8        73.0            72.3
window clock buffers       85            87                        9           7               8
4 um bins above 85%        74            67                        14          18              16
GRT arrival min (ps)       306.1         299.1                     276.8       273.5           277.2
GRT arrival mean (ps)      356.2         332.8                     309.3       306.6           309.4
GRT arrival max (ps)       413.1         375.1                     364.8       357.1           354.5
GRT setup WNS (ps)         -33.0         -10.3                     -19.9       +0.1            -72.7
GRT hold WNS (ps)          -10.1         +3.7                      +9.9        +9.3            +3.4
GRT pins over slew limit   30            0                         not read    0               0
GRT clock pins over 60 ps  42            0                         not read    63              23
=========================  ============  ========================  ==========  ==============  ==============

The run 014 column is the committed flow's own tree and global route (its
tree figures are those of run 013 for groups of 36). The
column "gates only" comes from the same pre_cts.tcl without the SRAM split,
the SRAM buffers and the margins. The clock-pin count is at the slow corner,
where the same wires read 5 to 11% slower than at the typical corner of the
limit.

With reach 40, the 63 clock pins over 60 ps all hang on 17 line-gate copies
of the tracker (up to 74.2 ps at ``u_tracker.g_evict[0].line_store[12]``),
whose groups string up to 12 registers over 40 um on one ICGx5. A reach of
30 um shortens those nets.

With 30 um, 23 clock pins stay over 60 ps (up to 72.6 ps, again on line
gates of the tracker), and setup after repair falls to -72.7 ps (TNS
-982.3 ps). That loss was not traced, and one run of each setting does not
show how much of it is noise. The committed value
is 40, and the 63 slow clock pins stand open with it: the copies that drive
long groups of line registers need a stronger gate or a buffer, which has not
been tried.

``equiv`` passes on the global-route netlist of the reach-40 trial. The
trials started from the committed placement, which was repaired without the
margins, so the full flow will differ a little from these figures.

Not run
-------

Detailed routing, ``signoff`` and the clock check on extracted parasitics of
this tree. Whether the routing patch clears is therefore not measured: the
window holds 42 to 52 small gates (about 13 um2) instead of 85 BUFx24.
