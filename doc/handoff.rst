Coucal-HA hand-off views
========================

Chip integration receives each revision as a set of views written from its final database. ``make handoff REVISION=a0`` (or ``b0``) runs the flow to the final stage where needed, reads ``6_final.odb`` and ``6_final.gds`` of that revision (for A0 those of its ring node ECO, under ``build/a0-eco``) and writes the views to ``build/REVISION/handoff/``. Nothing in that folder is committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``coucal_ha.gds``
     - the layout, copied from ``6_final.gds``; the SRAM cells are empty, because their views have no layout
   * - ``coucal_ha.lef``
     - the abstract, with the occupied routing layers blocked
   * - ``coucal_ha_slow.lib``, ``coucal_ha_fast.lib``
     - timing models of the functional mode at SS and FF
   * - ``coucal_ha.v``
     - the netlist without supplies and without fill, tap and decap cells
   * - ``coucal_ha_physical.v``
     - the netlist with supply connections and every physical cell
   * - ``coucal_ha_slow.spef``, ``coucal_ha_fast.spef``
     - parasitics extracted by OpenRCX with the platform's rules
   * - ``coucal_ha_func.sdc``, ``coucal_ha_shift.sdc``
     - the constraints of each mode, standalone
   * - ``coucal_ha.pins``
     - the pin order of ``constraints/coucal_ha.pins``, checked against the database
   * - ``timing/``
     - setup and hold reports of each mode at each corner on the extracted parasitics, with ``summary.txt``

Each group has its own target (``handoff-gds``, ``handoff-spef``, ``handoff-sdc``, ``handoff-views``, ``handoff-liberty``, ``handoff-timing``), and ``handoff`` builds them all. The logs are the ``handoff_*.log`` files in the revision's log folder.

Standalone constraints
----------------------

The SDC files in ``constraints/`` source a script of the sign-off installation that places each port budget at the register nearest the mean clock arrival. Integration does not have that script. The hand-off reads each mode's SDC on the final database with its extracted parasitics, as sign-off does, and writes it back with ``write_sdc``. Every input and output delay then names its reference register pin, and the file sources nothing. A fresh session reads the written file alone on the same database and parasitics, and the target fails if any line loads a file or names the sign-off installation, or if the worst setup or hold slack of either corner moves by more than 0.1 ps from the original. The reference pins belong to that database, so you must write the views again after any change to it. ``make handoff-sdc-selftest`` shows that the check rejects a functional SDC that sources the script and carries a higher derate.

Timing models and parasitics
----------------------------

Each timing model is written in a session that loads only its own corner's Liberty, because a session with both corners gives the fast model the slow clock-to-output, which hides hold misses at the top level. The models come from the functional SDC without the driving cell on ``clk`` and ``ring_clk``, because ``write_timing_model`` adds the clock port's driver to every arc. The SRAM macros have a typical view only, so their arcs in both models are estimates.

The platform's extraction rules hold one process corner, so the two SPEF files carry the same extraction, and the corners differ in their Liberty alone.

Earlier stages
--------------

``HANDOFF_ODB`` names another database, for example ``HANDOFF_ODB=build/a0/results/asap7/coucal_ha/a0/3_3_place_gp.odb``. Before detailed routing the parasitics are estimated from the placement, and before the tree stage the clocks are ideal (``HANDOFF_PARASITICS`` and ``HANDOFF_CLOCK_TREE`` override that choice). The targets ``handoff-views``, ``handoff-sdc``, ``handoff-liberty`` and ``handoff-timing`` then run on it, while ``handoff`` fails, because such a database has neither GDS nor wires to extract.
