B0 deferred-queue macros moved
==============================

Run 024 found B0's global route overflowing in one stripe, x 108 to 132 um
over the full height, where bank 1's first SRAM (x 116 to 133) stands
above the second deferred-queue SRAM (x 108 to 125). Below M5 only the
rows under and over the small SRAM are free there, and M6 is the only
horizontal layer over the bank row. This run moved the deferred-queue pair
for B0 alone and judged two placements at global route against the
centred pair, on the detail-placed database of each (synthesis of run 024,
commit 1d35196, ``make dplace REVISION=b0``), at the flow's capacity, 10
congestion iterations, no repair, 4 threads. A0's floorplan came out
identical with the change.

The pictures are the overflow of the centred pair (left) and of the pair
moved west (right), in 12 um bins, with the SRAMs in grey.

.. image:: 027-b0-centred-congestion.png
   :width: 45%
.. image:: 027-b0-west-congestion.png
   :width: 45%

Placements
----------

- Stack: the two macros one above the other under the 16 um gap between
  the banks (x 99.6 to 116.4, y 1.1 to 44.3). They are 16.7 um wide, so the
  stack overlaps each bank SRAM by 0.3 um and joins both bank walls into one
  wall from the north edge to the south edge, with 4.5 um left below M5
  between the stack and the bank row.
- West pair: the pair back to back as before, moved west to end 2.5 um
  short of bank 1 (x 80.1 to 113.5). The western macro's middle is 19.6 um
  from the core's middle, inside the check's 20 um. The change is
  ``027-b0-defer-west.diff`` (a ``DEFER_PLACEMENT`` setting, ``west`` for
  B0 only).

Results
-------

=====================================  ===========  ===========  ===========
                                       centred      stack        west pair
=====================================  ===========  ===========  ===========
overflow M2                            609          627          14
overflow M4                            2,250        6,192        52
overflow M6                            4,039        6,498        77
overflow, all layers                   6,933        13,853       166
overflow, all layers, 30 iterations    not run      not run      96
nets across x = 116.2 um               2,788        2,659        2,320
global-route wire length (um)          1,008,762    1,064,962    988,363
utilization at placement               56.7%        56.8%        56.7%
setup WNS / TNS, detailed placement    -8.9 / -0.02 not run      -69.6 / -3.83
hold WNS, detailed placement           -8.5 ps      not run      -10.4 ps
=====================================  ===========  ===========  ===========

(Setup in ps and ns at the slow corner, hold at the fast corner, functional
mode.) Every floorplan check passed for both new placements.

The stack doubles the overflow and is dropped. The west pair removes the
stripe: what is left (96 after 30 iterations) lies in the 2.5 um corridor
between the pair and bank 1, and the flow's gate still stops on it. It
costs setup at placement, because the deferred queue's logic follows its
macros west and pulls the ingress registers off the south-west strip, so
the worst paths now run from the tracker to the ingress
(``u_tracker.fresh_entry_valid`` to ``u_ingress.req_head_reader``).

Tree stage
----------

The west pair was then taken through the tree stage from commit 4043ff6
(floorplan, placement and tree again, 4 threads). The stage's repair
closed the setup that placement had left::

    Clock tree: root at 103.1 43.1 um, 8 groups, 28 branches, longest path 247.0 um
    Clock tree: before repair, setup WNS -98.8 ps, TNS -8956.0 ps (slow), hold WNS -48.8 ps (fast)
    Clock tree: after repair, setup WNS -1.6 ps, TNS -1.6 ps (slow), hold WNS 8.6 ps (fast)

Not run
-------

One placement seed each. A global route of the west pair's tree with
``runs/trunk_route.tcl`` (20 congestion iterations, 4 threads) still ended
with congestion (GRT-0115), and the script did not print how much, so it
now routes with ``-verbose``. The clock on that route arrived at the
registers between 386.6 and 541.1 ps (mean 464.8 ps), far outside both
clock limits. The flow's own global-route stage has not run on the west
pair's tree. The
west pair is taken into the flow for B0 (``DEFER_PLACEMENT``), and A0 keeps
the centred pair.
