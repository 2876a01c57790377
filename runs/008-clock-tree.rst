Clock tree and first global route
=================================

This run took the frozen RTL through the clock tree, timing repair and a
first global route on 8 threads. Its synthesis and placement used the
functional constraints of the time, in which test mode was still free in the
flow. The tree stage used the committed scripts.

Tree
----

A first tree from the stock builder on the placement of run 007 (placement
parasitics, clock wires as M5, no repair) met the skew limit but not the
insertion delay. The worst path showed where the time goes: 105 ps in the
port's driver, which drove the long wire to the tree's root, 134 ps in three
delay buffers that the builder put ahead of the register tree to match the
branches behind the clock gates, and seven levels of BUFx24. Each change
below was read on the same placement:

==============================================  =========  ========  =======
tree on the placement of run 007                 max (ps)  mean (ps) skew (ps)
==============================================  =========  ========  =======
stock builder, balanced levels                    515.2     490.3     66.8
clock buffered at its pin, gates split by 36      481.1     452.2     74.3
as above, gates on LVT ICGx4DC                    438.8     413.6     86.2
as above, tree moved onto SLVT afterwards         383.0     360.9     75.3
==============================================  =========  ========  =======

A trunk of three BUFx16f to the core center with the gates fed from its
middle stage, tried earlier, reached 458 ps with 219 ps of skew, so the
builder's own root was kept. Nine gates drove more than 36 registers (up
to 526, the read registers of each bank), and 53 copies now share their
registers by location.

The committed flow gave on this run's placement, with the SRAM clock pins
hung on leaf nets within 30 um::

    Clock tree: 178 clock gates on ICGx4DC_ASAP7_75t_L
    Clock tree: 9 clock gates of more than 36 registers split into 53 more copies
    Clock tree: 1941 clock buffers, inverters and gates moved onto SLVT
    Clock tree: 237 leaf nets reach registers through buffers alone, mean register arrival 356.5 ps
    Clock tree: before repair, setup WNS -15.7 ps, TNS -62.1 ps (slow), hold WNS -55.2 ps (fast)
    [INFO RSZ-0032] Inserted 5116 hold buffers.
    Clock tree: after repair, setup WNS 4.4 ps, TNS 0.0 ps (slow), hold WNS 8.6 ps (fast)

    Clock check: all        8903 sinks, arrival min  305.3  mean  356.6  max  401.8 ps
    FAIL: clk insertion delay 401.8 ps (mean 356.6, min 305.3) at most 350 ps
    FAIL: clk skew 96.5 ps at most 80 ps
    PASS: SLVT share 3.3% of 60522 placed cells at most 28%

Both clock targets are missed, by 52 ps and 16.5 ps, on placement
parasitics. About 100 ps go into the wire from the corner buffer to the
builder's root near the center, and the tree has six levels below it. The
early sinks are the registers behind split gate copies. The hold repair
inserted 5,116 buffers, most of them on scan inputs (the worst hold
endpoints were all ``SI`` pins). Restitching the chains by leaf net after
the tree should remove many of them, which is not tried yet.

Global route
------------

Global routing with the platform's 25% derate on every layer still had
overflow after 20 of its 30 extra iterations (about 5,100 congested cells,
all horizontal), and was stopped. The overflow of iteration 20 by location,
4 by 2 um a character, from the south edge (0) upward::

     16 |                      ...     .   . @@@@@@@@% =       |
     14 |                      ..      .   . @@@@@@%=@%=       |
     12 |                      @@@@@@@@@@    .......           |
     10 |          @@@         @@@@@@@@@@    ........          |
      8 |          %@@          ...          ..... ..          |

It lies in a few places of the south strip, the largest just south of the
deferred-queue macros (x 88 to 128 um). The macro channels and the gap
between the banks are clear. The congestion report names the nets: almost
all of the worst cells carry the gated clock nets of the tracker entries'
line registers and their subtrees, each on the tree builder's
double-spacing rule. Run 009 routes with those rules taken off.

Not run: detailed routing, GDS and sign-off. The picture
(008-clock-tree.png, drawn by runs/layout_image.py) shows the database after
the tree and repair.
