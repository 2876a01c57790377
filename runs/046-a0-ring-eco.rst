A0 ring node ECO: a short core reset no longer lets a ring write be performed while its reply reports an error
===============================================================================================================

The ring node of commit d1f1a34 read the core reset through one more
flip-flop than its synchronizer, so that its state, request and frame see
one assertion at the same ring edge. That flip-flop gave the node a view of
the core reset that is one ring edge old, and the node acted on it in two
places:

* In the first ring cycle of the access phase the node raised its request
  on the registered ready level. A core reset that started after the edge
  at which the node entered its access phase and ended before the next edge
  was not seen by then. The core left reset with the request low, saw it
  rise, and performed the write, while the node, one edge later, read the
  registered level low and replied with the error flag.
* At the edge at which the node took the acknowledge, it chose the reply
  on the ready level of the edge before. A core reset asserted in the ring
  cycle before that edge cleared the written register, while the reply
  carried no error flag.

The core side holds no such view: its only registered copy of the reset,
``running``, keeps the first cycle after a release from starting an access,
which can only delay one.

The mend (``eco/ring_node_core_reset.patch``, for both revisions) lets two
single flip-flops read the synchronizer's output directly: the request,
which rises only at an edge where that output is high, and the reply's
error flag, which is also set from it at the edge where the node takes the
acknowledge. The state and the rest of the frame still read the registered
copy, and in any one edge at most one of the two flip-flops takes the
asynchronous output, since the request rises only before the acknowledge
arrives. ``signoff``'s crossings check passed with the new reason.

The testbench run
-----------------

``ring_interrupt`` writes 0xAD to ``WAY_MASK`` and asserts ``rst_n`` alone
for 1, 2, 3 or 5 core cycles at 0.1 to 44.9 ns after the ring edge at which
the node enters its access phase, in steps of 0.7 ns (256 cases). It takes
the access to end one ring edge before the reply's header leaves, and
requires the error flag for a reset before that edge and none after it, and
``WAY_MASK`` after the sweep to agree with the flag. On the RTL of
``rtl/`` it fails in both revisions, and in A0, with the bench's stop
after ten failures lifted in a scratch copy, in 80 cases::

    BENCH FAIL ring_interrupt: rst_n asserted at 1023.400 ns, 0.1 ns after the access-phase edge and 0.868 ns
    after a clk edge, for 1 clk cycles, access ended 20 ns after that edge, WAY_MASK reads 0x000000ad after the
    sweep with error flag 1 in the reply, expected 0x000000f0
    BENCH FAIL ring_interrupt: rst_n asserted at 17287.000 ns, 33.7 ns after the access-phase edge ..., for 1 clk
    cycles, access ended 40 ns after that edge, the reset came before the access ended but the reply 0x000000ad
    has no error flag

24 cases start 0.1 to 5.0 ns after the edge (the first fault) and 56 start
in the last ring cycle before the access ends (the second). With the patch
it passes in A0 and B0, with 228 of the 256 replies carrying the error flag.
The design descriptions run a short form after ``ring`` (every eighth
offset, one-cycle resets, nine cases, 11,760 core cycles), which fails in
six checks on the RTL of ``rtl/`` and passes with the patch. ``ring_split``
now watches the synchronizer's output, which the request flip-flop reads,
and deposits the request in both of its accesses; it passes. Every line of
``tb/runs.txt`` passes with the patch in A0, and the twelve lines of B0's
design description pass.

The ECO on the signed-off database
----------------------------------

A0 was signed off in run 045 at commit e519c07, so ``rtl/`` and ``tb/``
stay as they were, and the patch goes to a copy under ``build/eco/src``.
``eco_ring.tcl`` makes the change on run 045's routed database: it finds the
node's flip-flops by name and the synchronizer's output terms in the cell
that drives ``core_ready`` (synthesis had folded the test-mode multiplexer
into an OA211 there), adds seven cells, places them with every other cell
locked and routes the 18 nets that it touched among the kept wires::

    Ring ECO: core-ready input _95540_: test mode on A1, second stage on A2, core reset on B (3:12)
    Ring ECO: 7 cells added, 0 resized, 0 removed, 57558 locked outside a window of 0 um (3:22)
    Ring ECO: 0 cells moved by legalization, 18 nets touched, wires taken off 11 (3:25)

The router's first pass over the whole die left 60 violations round the
kept wires, and its later passes cleared them (33 minutes in all at 6
threads)::

    [INFO DRT-0199]   Number of violations = 60.
    Ring ECO: detailed route done, 0 violations (33:33)

==========================  ===============  ===============
figure                      run 045          run 046
==========================  ===============  ===============
setup, slow (``signoff``)   +5.1 ps          +5.4 ps
hold, fast (``signoff``)    +2.2 ps          +1.6 ps
router violations           0                0
cells (final database)      57,558           57,565
nets rerouted                                26 (18 touched)
power on the workload       60.4 mW          60.4 mW
IR drop, VDD / VSS          1.17% / 1.12%    1.17% / 1.12%
==========================  ===============  ===============

The worst setup path is unchanged (``u_tracker.request_read_due[3]`` to
``u_egress.ms_mem_out_flit[37]``), and so is the worst hold path
(``cl_req_data[4]`` to ``u_sel.skid_flit[4]``), which lost 0.6 ps far from
the ring node; the router moved 26 nets against the 18 that the ECO touched,
and which of them reach that path was not traced. The ECO's own estimate on
its extraction read +5.4 ps of setup and +5.5 ps of hold, as run 045's
input had read +5.1 and +5.1 ps there.

The picture marks the seven cells in white, at the east edge beside the
ring pins (``runs/layout_image.py`` with ``IMAGE_PATH_CELLS`` naming them):

.. image:: 046-ring-eco-cells.png

The equivalence check's reference
---------------------------------

A synthesis of the patched RTL with A0's settings (``make eco-synth``) gave
54,123 cells against the frozen synthesis's 54,999, because ABC maps the
flattened block as one network. Against it, ``signoff``'s equiv check on
the edited database left 26 compare points undecided, every one in the
SEC-DED syndrome trees or the macro write data behind them::

    ERROR equiv        4 of 6 items passed, 571 s
            error registers: 22 of 9179 registers' next states are undecided: u_bank0.loop_syndrome[13], ...
            error macros: 4 of 1260 macro inputs are undecided: u_bank1.u_sram3.u_macro/wd_in[63], ...

The reference is therefore the frozen synthesis with the same edit
(``eco_ring_synth.tcl`` and ``eco_ring_edit.tcl``), against which equiv
passed in 33 seconds, and the rtl check compares the final netlist with
the patched RTL. Both passed.

The edit finds its cells by structure and stops on any other. Run on the
synthesis of the patched RTL, whose ring node synthesis had built
differently, it stopped at once::

    Ring ECO, synthesized netlist: FAIL: _93817_ is AND2x2_ASAP7_75t_L, expected OA211x2_ASAP7_75t_L

Sign-off
--------

A0's sign-off configuration now reads the ECO's database (``build/a0-eco``)
and the patched sources, and its ``[frozen]`` table keeps the ports, pins,
pin order, outline, clock tree and every placed cell of run 045's final
database, with goals of seven cells added and none removed, resized or
moved. The ECO and the finish ran as their make stages
(``make eco-final REVISION=a0 NUM_CORES=6``), and then::

    SIGNOFF_JOBS=12 RECORD=1 make signoff REVISION=a0

found the frozen chain and the ECO stages up to date but for the hold ECO's
two-minute pass-through, and gave (a run before the ECO goals were added
gave the same with ``goals`` at 2 of 2)::

    PASS  frozen       6 of 6 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS coucal_ha-a0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    8 passed, 0 failed

==========================  ================================================
figure                      result
==========================  ================================================
setup, slow corner          +5.4 ps, ``u_tracker.request_read_due[3]`` to
                            ``u_egress.ms_mem_out_flit[37]``
hold, fast corner           +1.6 ps, ``cl_req_data[4]`` to
                            ``u_sel.skid_flit[4]``
shift mode                  setup +464.7 ps (slow), hold +1.6 ps (fast)
frozen                      7 cells added, none removed, resized or moved,
                            26 nets rerouted
power on the workload       60.4 mW at the typical corner
static IR drop              1.17% on VDD, 1.12% on VSS
coverage                    100% of lines, 403 of 404 branches
mutants                     26 of 30 caught, 20 of 20 in control logic
drc                         the deck on 62 of the die's 308 windows passed;
                            the other windows were not checked
netlist against RTL         pass; 147 of 29,143 compare points rest on
                            20,000 random cycles rather than a proof
clock (``check-clock``)     insertion 309.9 ps, skew 49.8 ps, SLVT 2.6% of
                            57,565 cells
scan shift, four-state      9 chains, 9,171 flops; 8 control outputs known
==========================  ================================================

``make handoff REVISION=a0 NUM_CORES=4`` then wrote the hand-off views
from the ECO's final database. Each mode's SDC, written standalone, loads in a fresh session and gives the same worst slacks to 0.001 ps (func: setup +5.4 and +254.7 ps, hold +23.0 and +2.1 ps at the slow and fast corners; shift: setup +464.7 and +803.1 ps, hold +25.0 and +4.0 ps). The hand-off's fast-corner hold, on its own per-corner SPEF, is 0.5 ps above ``signoff``'s +1.6 ps.

Not run
-------

B0's layout. ``signoff run --release`` was not run. The ECO's detailed
route ran at 6 threads; at another count the router may route the touched
nets differently. The route among the kept wires is a single sample: a
larger ECO on congested parts of the block stuck at 743 violations on run
041's database.
