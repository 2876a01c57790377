A0 signed off at the mended RTL: the ECO's global route saw false congestion, mended; +5.1 ps setup, +2.2 ps hold
=================================================================================================================

Run 044 built A0 from synthesis at the RTL of commit d1f1a34 and routed it
clean at -95.6 ps of setup on the extraction. Its first setup ECO round
estimated +19.9 ps and read -795.2 ps once routed, with nets of the
snoop-target path detoured by hundreds of micrometres. This run found the
cause, mended the ECO scripts (commit e519c07) and continued the same build
folder from run 044's routed database::

    make final REVISION=a0 NUM_CORES=12
    SIGNOFF_JOBS=14 RECORD=1 make signoff REVISION=a0
    make handoff REVISION=a0 NUM_CORES=8

Synthesis, placement, the tree, the global-route stage and the detailed
route are run 044's (their inputs did not change). The setup ECO stage ran
again because its scripts changed.

The cause of the detours
------------------------

The guides of the dropped database showed the detours at the global route:
the two-pin net ``_43252_`` (22 um between its pins, at y = 105.7 um) had
11 guides on run 044's routed database and 65 on the dropped one, running
south to the die's edge at y = 0 and back. Three short OpenROAD sessions on
run 044's routed database (``5_3_named.odb``, 4 threads) showed why:

* With the routed wires in place, the global router read 174,362 M2
  resources (derated), against 417,121 in the global-route stage's own
  route, and 20 to 63% less than there on each of M3 to M7: it counts the
  routed wires of all nets as obstructions, and the layer adjustments come
  on top.
* With every signal wire taken off first, it read the full 417,237, and a
  move of one cell rerouted five nets with a demand of 128 on the whole
  die: the stored guides of the other nets do not count as demand in an
  incremental start. Loading the guides with ``read_guides`` changed
  nothing in that.

The ECO round therefore routed its 1,675 touched nets round congestion
that was not there. Since the round routes the whole block again in detail
from its guides anyway, ``eco_start_route`` in ``flow/scripts/eco_util.tcl``
now takes every signal wire off before ``global_route -start_incremental``,
in the setup and the hold ECO alike. The touched nets then take short
routes, without regard to the other nets' congestion, and the detailed
router spaces them.

``eco_route`` now checks that no signal net has wires ahead of its
detailed route. ``runs/eco_wire_check_probe.tcl`` starts the incremental
route with the wires in place, as the ECO did before, and the check
stopped it as it should (on run 044's ``5_3_named.odb``)::

    Probe: FAIL: net _00000_ still has its wires ahead of the detailed route
    PROBE PASS: eco_route stopped on its wire check: Probe: net _00000_ still has its wires ahead of the detailed route

Whether the estimates' misses of runs 041 and 042 (+16.0 ps estimated,
-135.0 ps routed) had the same cause was not checked.

Stages
------

=======================================  ===========  ==========  ==========
stage                                    setup WNS    setup TNS   hold WNS
=======================================  ===========  ==========  ==========
detailed route, extracted (run 044)      -95.6 ps     -8.65 ns    -8.1 ps
setup ECO round 1, estimate              +19.9 ps     0.00 ns     +10.0 ps
setup ECO round 1, routed and extracted  -25.4 ps     -0.50 ns    +5.1 ps
setup ECO round 2, estimate              -5.1 ps      -0.01 ns    +10.1 ps
setup ECO round 2, routed and extracted  -71.8 ps     -2.47 ns    -0.0 ps
threshold-voltage ECO, extracted         +5.1 ps      0.00 ns     +5.1 ps
``signoff``, slow / fast corner          +5.1 ps      0.00 ns     +2.2 ps
=======================================  ===========  ==========  ==========

Round 1 repaired on the same input with the same script and threads as in
run 044, so its netlist changes were the same (200 cells added, 221
resized, 209 moved by legalization, 1,675 nets touched). Its global route
took 2 seconds instead of 47, and the whole-block detailed route ended by
itself after 15 passes in 62 minutes with no violation (39,568, 10,898,
9,788, 921, 325, 156, 115, 105, 102, 44, 13, 10, 3, 3, 0)::

    Setup ECO: wires taken off all 58372 routed signal nets ahead of the global route (3:11)
    ECO timing: 5_4_eco_setup_1_unchecked.odb, setup WNS -25.4 ps, TNS -499.9 ps (slow), 49 endpoints, hold WNS 5.1 ps, TNS 0.0 ps (fast), 0 endpoints
    Setup ECO: PASS: wrote 5_4_eco_setup_1.odb (71:27)

Round 2 (67 cells added, 137 resized, 409 moved) reached only -5.1 ps by
its estimate, and its route read -71.8 ps, so it dropped its result and
kept round 1's. Its worst path runs from ``u_tracker.request_valid[31]`` to
``u_ingress.req_head_flit[64]`` through 26 cells, with no load above 27 fF:
the slack was lost in many small steps of a new whole-block route, not on
a detour.

The threshold-voltage ECO gave 363 cells on the 61 endpoints below 5 ps
their SLVT twins in one round, without changing a wire, and read +5.1 ps of
setup on the extraction. The hold ECO found hold met (+5.1 ps) and kept its
input.

Sign-off
--------

``SIGNOFF_JOBS=14 RECORD=1 make signoff REVISION=a0`` found the chain up to
date (but for the hold ECO's two-minute pass-through), ran ``signoff`` in
938 seconds and the own checks::

    SIGNOFF PASS coucal_ha-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    7 passed, 0 failed

The figures are in ``runs/signoff.csv``:

==========================  ================================================
figure                      result
==========================  ================================================
setup, slow corner          +5.1 ps, ``u_tracker.request_read_due[3]`` to
                            ``u_egress.ms_mem_out_flit[37]``
hold, fast corner           +2.2 ps, ``cl_req_data[4]`` to
                            ``u_sel.skid_flit[4]``
shift mode                  setup +464.7 ps (slow), hold +2.2 ps (fast)
power on the workload       60.4 mW at the typical corner
static IR drop              1.17% on VDD (8.21 mV, at ``u_defer.u_sram0``),
                            1.12% on VSS (7.84 mV, at ``u_defer.u_sram1``)
data slew, slow corner      296.7 ps at the worst pin (at most 320)
clock slew, typical corner  51.8 ps (at most 60)
cell area                   9,000.5 um2; wire length 738,395 um
synthesized cells           54,999 (``signoff``'s count)
routing                     0 opens, shorts or rule violations
drc                         the deck on 62 of the die's 308 windows, as the
                            command draws them, passed; the other windows
                            were not checked, and 47,026 markers in 17
                            rules that stock blocks also break are not
                            judged
lvs                         pass (traced metal and vias to the cells' pins)
netlist against RTL         pass with ``scan_en`` and ``test_mode`` low; 163
                            of 29,143 compare points rest on 20,000 random
                            cycles rather than a proof
==========================  ================================================

The own checks:

==========================  ================================================
check                       result
==========================  ================================================
floorplan, at placement     utilization 52.4% (8,500 um2, 54,952 cells)
floorplan, final database   56.3% routed, 57,558 cells; outline, pins, layers
clock, extracted            insertion 309.8 ps (mean 283.7, min 260.4),
                            skew 49.3 ps over 9,104 register and 10 SRAM
                            clock pins, SLVT share 2.6%
scan shift                  9 chains, 9,171 flops, lengths and inversions
four-state                  8 control outputs known 600 cycles after reset
==========================  ================================================

The final database's worst setup path, from the tracker's read-due
register down the strip to the egress's memory flit, in white (cells listed
from the report, because ``runs/worst_path.tcl`` again stopped on an
assertion in the timing engine after printing the path):

.. image:: 045-final-worst-path.png

Hand-off views
--------------

``make handoff REVISION=a0 NUM_CORES=8`` wrote every view from the
signed-off database. Each mode's SDC, written standalone, loads in a fresh
session without the sign-off installation and gives the same worst slacks
to 0.001 ps (func: setup +5.1 and +256.0 ps, hold +22.9 and +1.9 ps at the
slow and fast corners; shift: setup +464.7 and +803.1 ps, hold +24.9 and
+3.7 ps). The hand-off's fast-corner hold, on its own per-corner SPEF, is
0.4 ps below ``signoff``'s +2.2 ps.

Synthesis at the mended RTL
---------------------------

Synthesis of the RTL before the mend (commit fd1738d) with this flow gave
52,904 cells and of the mended RTL 55,009: 208 more flip-flops (8,963 to
9,171) and about 1,900 more logic cells, most of them AND4 (+530), AO21
(+367), OA22 (+334) and NOR2 (+254). The mend adds registers (the replay
records, the wider epoch, the ring node's flip-flop); whether they account
for all 208 flip-flops, and which part of the mend drew the logic cells,
was not measured. The same-set test now reads ``allocate``, which lies
behind the tracker match.

Not run
-------

B0's layout. ``signoff run --release`` was not run at this RTL.
