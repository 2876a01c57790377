Fresh eviction entry from registers
===================================

Run 005 missed by 62.8 ps on the path from the eviction capture register's
index through the snoop sequencer's pending test. The capture now keeps a
one-hot vector of the fresh entry and a flag that its target set is not
empty, both registered at the end of the loop cycle, and the pending test of
a fresh entry reads only those. The testbench passed with unchanged cycle
counts.

After detailed placement on 8 threads::

    PASS: utilization 50.8% (target 51% +/- 3) with 8471 um2 of cells and taps, 55130 cells
    setup worst slack (slow) -62.2 ps
    setup total negative slack (slow) -3851.1 ps
    hold worst slack (fast) -7.5 ps

The snoop sequencer's path now has 12.6 ps left to miss, and 173 of the 175
failing endpoints are the egress's per-cluster completion counters. The
path runs from the entries' target vectors through the completion-ready
test, the round-robin choice and the chosen entry's requester into the
counters' increment::

    -62.2 ps  u_tracker.request_targets[85] -> u_egress.completion_count[110]   27 cells

The counters only stamp snoops with the completions that their target has
been sent. The next run counts from the completion output register a cycle
later, and a snoop stamped in that cycle adds the completion that is at the
port, so the stamp is unchanged.
