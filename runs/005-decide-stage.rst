Loop outcome in the decide stage
================================

Run 004 missed by 105 ps at global placement, mostly on the directory loop's
late outputs, which crossed the tracker in their own cycle. The RTL was
changed at the cause. The bank now reports way, miss and replay from its
decide-stage registers, and the tracker records them a cycle later. The
busy-way mask and the same-set test of the bank's next read, which falls in
that decide cycle, take the decide-stage entry straight from those
registers, so the hazard of the review's finding R1 is still closed. An
eviction entry is still allocated at the end of the loop cycle, but only its
line and valid flag are written then. Its targets and generation come from
one capture register for a cycle. The snoop sequencer now chooses among the
other entries only, since the mask always stands just above the current
entry, which therefore comes last in its round anyway.

The testbench passed all 12 runs with the same cycle count as before
(35,946 cycles and 0.898 lookups per cycle in the workload).

This run took the RTL through synthesis, global and detailed placement on 8
threads, and ``flow/scripts/report_timing.tcl`` read both databases::

    Floorplan: core 213.840 x 131.760 um at 50.7% with taps
    PASS: utilization 51.3% (target 51% +/- 3) with 8312 um2 of cells and taps, 53557 cells
    setup worst slack (slow) -62.8 ps          (after detailed placement)
    setup total negative slack (slow) -1325.0 ps
    hold worst slack (fast) -7.6 ps

The loop and its outputs into the tracker now meet timing. The worst path
starts at the new capture register's index: its decoder selects a fresh
entry's targets in front of the snoop sequencer's pending test, which feeds
the round-robin choice::

    -62.8 ps  u_tracker.fresh_index[1] -> u_snoop_seq.current_targets[21]
    -36.5 ps  u_rsp.rsp_entry[2] -> u_rsp.response_q[1]
    -13.7 ps  u_tracker.request_ack_count[179]

The next run registers the fresh entry as a one-hot vector with a flag for a
non-empty target set, so the pending test starts from registers.
