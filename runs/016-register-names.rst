Register names through synthesis
================================

The ``rtl`` check of run 014 found 88 registers of the RTL with no partner
in the final netlist, and 50 unnamed registers of the netlist with none, and
left 668 registers and three outputs unmatched behind them. It found no
point that differs. This run traced those registers through synthesis and
kept them apart.

Cause
-----

The synthesized netlist is that of the frozen RTL: synthesis of the frozen
RTL again gives the same ``1_2_yosys.v``. With Yosys's debug messages
turned on, ``opt_merge`` folds registers that the RTL holds twice::

    Redirecting output \Q: \u_tracker.request_looked [2] = \u_tracker.request_cmp_due [2]
    Cell $driver$core_rst_n_q is identical to $flatten\u_cfg.$driver$running
    Redirecting output \Q: \u_tracker.pop_mask [1] = \u_tracker.pop_list [0]

=======================================  =========================================================================================
RTL registers                            why they hold the same value
=======================================  =========================================================================================
``request_looked``, ``request_cmp_due``  both are set when the lookup ends without a replay and cleared when the completion leaves
``running``, ``core_rst_n_q``            both take the released core reset
``pop_mask[1]``, ``pop_list[0]``         ``pop_mask[0]`` is constant 0
routed flit bits 19 to 17 and 30 to 28   the destination's low bits are the line's low bits
=======================================  =========================================================================================

So one of each pair lost its name, and with ``pop_mask[1]`` gone the check
no longer paired ``pop_list``. The six unnamed netlist registers were copies
of the ingress buffers' read pointers, which the memory pass made into
registered read ports.

Fix
---

``keep_registers.tcl`` sets ``keep`` on the flip-flops of those registers
before synthesis merges them, and ``-nordff`` leaves the ingress buffers'
reads as the RTL has them. The netlist gets 8,997 flip-flops instead of
8,959, and 53,065 cells instead of 53,400 after synthesis.

The ``rtl`` check alone on the synthesized netlist with the fix (a temporary
configuration pointing at that database) passes every item in 6 minutes,
against 86 minutes for the failing check of run 014::

    FAIL  rtl          7 of 8 items passed, 376 s
            fail pending/*: nothing fails under the pending row coucal_ha-a0:rtl:*: remove the row
            note: not a full proof: 156 of 28521 compare points rest on 20000 random cycles

The one failure is the pending row, which the rtl check on a routed
database built with the fix will clear.

Not run
-------

The fix has not been through placement and routing, so the ``rtl`` check of
the routed database still stands in ``signoff/pending``.
