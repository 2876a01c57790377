Coucal-HA closure
=================

Both revisions share one outline (216.000 by 133.920 um), one pin order and one power grid, with the eight directory macros in a row along the north edge and the deferred-queue pair in the south strip. A0 was closed first and is signed off. B0 adds read combining to A0's RTL, so it carries more logic in the same outline, and it is not yet signed off. This note gives the margins that each revision reached, the run that measured each one, and what the read combining cost.

Margins
-------

Every A0 figure is from run 046, the database that run 045 signed off at commit e519c07 with the ring node ECO, measured by ``signoff`` or by ``make check-clock`` on the final database with its extracted parasitics. B0 has no routed database, so its figures come from the global-route stage of run 043 and rest on the global route's estimated parasitics.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Figure
     - Limit
     - A0 (run 046)
     - B0 (run 043)
   * - setup at SS, functional mode
     - slack at least 0
     - +5.4 ps
     - -9.2 ps at the end of the global-route stage (estimate)
   * - hold at FF
     - slack at least 0
     - +1.6 ps
     - +8.8 ps at the end of the global-route stage (estimate)
   * - clock insertion delay
     - at most 350 ps
     - 309.9 ps
     - not measured
   * - clock skew
     - at most 80 ps
     - 49.8 ps
     - not measured
   * - static IR drop
     - at most 2% per rail
     - 1.17% on VDD, 1.12% on VSS
     - not measured
   * - utilization at placement
     - 51% for A0, about 55% for B0
     - 52.4%
     - 56.5%
   * - data slew at SS
     - at most 320 ps
     - 296.7 ps at the worst pin
     - not measured
   * - clock slew at TT
     - at most 60 ps
     - 51.8 ps
     - not measured

The IR drop and the clock figures rest on the SRAMs' typical-only views and on the specification's macro power, so they are estimates. A0's setup margin is small. Each whole-block ECO route draws the worst paths again, and the threshold-voltage ECO that took the last 30.5 ps can only close misses of that size. B0's figures are of the RTL before the mend of commit d1f1a34.

How A0 closed
-------------

A0's route closed once the global placement capped the south strip at 55% density, because the tracker's entries are placed bit-sliced and their match logic needs more east-west tracks than the strip has at the placer's uniform density (runs 040 and 041). Its clock closed with the trunk described in the specification, section Floorplan, routed at double spacing (run 034). Its setup closed on the extraction only after the global-route stage routed the netlist afresh before its last repair, two setup ECO rounds ran on the extracted parasitics, and a threshold-voltage ECO gave the LVT cells of the last failing paths their SLVT twins without changing a wire (run 042). Hold closed without an ECO change. At the current RTL (run 045) A0 closed the same way from run 044's routed database at -95.6 ps: the setup ECO's first round, which repairs hold as well, read -25.4 ps once the ECO's global route started with the routed wires taken off, its second round read worse and was dropped, and the threshold-voltage ECO gave 363 cells their SLVT twins. The hold ECO found hold met. The ring node ECO of run 046 then added seven cells to that database and routed the nets that it touched among the kept wires, and setup read +5.4 ps and hold +1.6 ps on the sign-off extraction.

B0
--

B0 is placed at the specification's utilization, and after the tree stage its setup slack (+0.9 ps) is no worse than A0's (-3.0 ps), both at the RTL before the mend. Its global-route stage ends without overflow at -9.2 ps, but the route fills 16 bins of the south strip beyond the usage gate ahead of detailed routing (97.0% at the fullest, against 92%), so B0 is not routed in detail and not signed off. A detailed route started past the gate still had 58,337 violations after three passes, where A0's had 9,367 (run 043).

A0's strip cap of 55% leaves B0's extra cells no room in the macro row's channels. With the strip capped at 75%, bank 1's registers moved into the middle channel, west of bank 1's first SRAM, and 1,598 nets crossed that SRAM on M6, the only layer with east-west tracks over it, where A0 has 817 (run 041). A second cap of 25% over the middle channel brings the crossings below A0's, and a cap of 0.90 on the placer's target density keeps room for the trunk's buffers in the tree stage. With the strip at 75% the global route then overflowed over bank 1's second SRAM, where bank 1's logic in its two channels exchanges write data and read results. With the strip at 80% the route has no overflow, and the strip's own east-west tracks are what run short, as they were for A0 before its strip cap (run 043). No placement tried so far passes both.

What the drop cost
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Figure
     - A0
     - B0
     - Change
   * - synthesized cells
     - 52,904
     - 59,856
     - +13.1%
   * - cells at placement, with taps
     - 52,712 (run 041)
     - 60,152 (run 043)
     - +14.1%
   * - cell area at placement, with taps
     - 8,222 um2 (run 041)
     - 9,163 um2 (run 043)
     - +11.4%
   * - utilization at placement
     - 50.7%
     - 56.5%
     - +5.8 points
   * - worst setup slack after the tree
     - -3.0 ps (run 041)
     - +0.9 ps (run 043)
     - none
   * - worst setup slack at the end of the global-route stage
     - -2.3 ps (run 042)
     - -9.2 ps (run 043)
     - -6.9 ps
   * - global route
     - no overflow, fullest strip bin 91.2% (run 042)
     - no overflow, fullest strip bin 97.0% (run 043)
     - B0 fails the usage gate
   * - power on the workload
     - 59.7 mW (run 042)
     - not measured
     -
   * - sustained lookups per cycle
     - 0.898
     - 0.892
     - -0.7%

Both columns are of the RTL before the mend of commit d1f1a34, so that they compare like with like: B0 has not been laid out at the current RTL. At the current RTL A0 synthesizes to 55,009 cells and places 54,952 at 52.4% (run 044), and its power on the workload is 60.4 mW (run 046). The synthesized cell counts are Yosys's own, before scan and buffering. The throughput figures are from the testbench's sustained workload under ``signoff`` for each revision.
