Run 006: the kit's extra DRC rules and a stricter antenna deck
==============================================================

The top's sign-off leaves out the kit's extra DRC rules, as a release of over
10,000 cells does, and the kit's antenna deck passes a gate whose diode only a
higher metal joins. Both were run on the GDS of run 003's layouts, before the
changes of runs 005 and 007.

``make drc-extra-top`` runs the sign-off command's DRC alone on the top's final
GDS, from a copy of the configuration with ``extra_rules = true``. At three
cores the six extra decks took from 46 minutes to just over two hours each.
``make antenna-strict`` runs a copy of the kit's antenna deck, generated in the
build folder, in which a diode counts only where it joins the net on the
gate's own layer, on both final GDS. It took 4 minutes on the lane and 8 on the
top.

.. list-table::
   :header-rows: 1

   * - Deck
     - ``ra_lane``
     - ``lewes_ra``
   * - Extra rules, six decks
     - run in every lane sign-off (under 10,000 cells)
     - no marker
   * - Front end and wells, with the extra rules
     - no marker (sign-off)
     - no marker
   * - Back end, with the extra rules
     - no marker (sign-off)
     - stopped unfinished to free its cores for run 007; the main deck ran
       in full in the sign-off of run 003 with no marker
   * - Strict antenna deck
     - no marker
     - no marker

The strict deck and the marker count were seen to fail on a bad input
(``make antenna-strict-bad-input``): an inverter whose input carries a
400 um Metal2 wire with no diode gives 12 markers, ``Ant.b`` on Metal2 and on
every layer above it. Both targets ran again on the release layouts (run 007).
