Run 007: release 1.0
====================

Commit 89cc138 was built from a clean clone with an empty build folder. The
sign-off command ran on both levels twice on that one build: first with
``--record``, which wrote the figures of ``runs/signoff.csv``, and then with
``--release``, which compares every figure with that record and allows no open
item. The command refuses to record and release in one run. Both runs gave
SIGNOFF PASS at both levels, with an empty pending list. The project's own
scripts (``make -k signoff-scripts``) ran on the outputs of the recorded run.
Those outputs equal the release run's: the same netlists, the same parasitics
apart from the date line, and the same figures apart from the simulation time
and the lane's mutant score, for which a release leaves out the lane's own
bench. ``make handoff`` then wrote the hand-off views.

.. image:: ../doc/layout.png
   :width: 640
   :alt: routed lewes_ra of run 007

.. image:: ../doc/ra_lane.png
   :width: 320
   :alt: routed ra_lane of run 007

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Release verdict
     - Setup (slow)
     - Hold (fast)
     - Clock arrival (slow)
     - IR drop, full load
     - Mutants
   * - ``ra_lane``
     - SIGNOFF PASS, 30 checks
     - +0.726 ns
     - +0.103 ns
     - 1.476 ns
     - 0.151%
     - 27 of 30, 17 of 20
   * - ``lewes_ra``
     - SIGNOFF PASS, 31 checks
     - +0.808 ns
     - +0.070 ns
     - 2.948 ns
     - 0.233% (``VDD``), 0.213% (``VSS``)
     - 26 of 30, 16 of 20

From the top's release report::

    PASS  mutants      2 of 2 items passed, 793 s
    PASS  drc          3 of 3 items passed, 725 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  ir           2 of 2 items passed, 566 s
            note: static, with ideal supplies: VDD at the 5 points of power.sources; VSS at the 5 points of power.sources
    PASS  lvs          11 of 11 items passed, 623 s
    SIGNOFF PASS lewes_ra: 31 passed; not applicable: frozen, rebuilt, faults

From the lane's::

    PASS  slack        60 of 60 items passed, 42 s
    PASS  drc          3 of 3 items passed, 262 s
    PASS  lvs          10 of 10 items passed, 121 s
    SIGNOFF PASS ra_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Power and drop are now taken in the full-load window of the workload run
(20,089 to 50,161 ns), which the bench prints, and the top's drop is fed at
its ten supply taps. Run 003 took them over the whole run and fed the top on
the strap pair below the taps.

Own scripts
-----------

Every target of ``make -k signoff-scripts`` passed (exit 0, 37 minutes at
four threads), each with its bad input failing as it should.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets
     - every item passes; lane starting utilization 53.7%, channels 27.76 um
   * - Flat timing, every mode and corner (kit's cell library)
     - worst setup +0.634 ns (slow), worst hold +0.067 ns (fast)
   * - Insertion delay, flat
     - 3.231 ns at most at the slow corner (limit 5.1 ns)
   * - Skew, flat, between late arrivals
     - 0.501 ns at the slow corner, 0.259 ns at the fast one (limit 0.7 ns)
   * - Flops behind clock gates
     - lane 99.2%, top 98.2%, flat 98.7% (limit 92%)
   * - Power, typical corner, sign-off layouts and extraction
     - full load 62.96 mW of standard cells and 66.26 mW of macros; idle
       4.4% (limit 15%), partial 35.0% (limit 40%)
   * - Static drop at 1.25 times full load, lane and top added
     - 0.490% on ``VDD``, 0.465% on ``VSS`` (limit 2%)
   * - SRAM enables
     - none in the idle window (19 macros), none in the unloaded lanes
   * - Scan shift
     - lane 2 chains, top 9 chains, every pattern through
   * - Unknowns after reset
     - none on the control outputs, RTL and both netlists
   * - Memory BIST through the TAP on the final netlists
     - 34 of 34 runs as expected (fault-free, and 33 planted faults each
       reported in its own group); the cut fail flag fails the check
   * - Unit clock assertions
     - pass on the RTL, fire with mutant 18 and with mutant 21 applied
   * - Strict antenna deck
     - no marker in either GDS; the long-wire case gives 12
   * - Hand-off views
     - all 11 views of each level written and read back at every corner
       and mode

Worst paths
-----------

``make worst-paths`` read the sign-off runs' netlists, parasitics and cell
library, and each level's tables equal its sign-off figures. Setup paths are at
the slow corner in func and mbist, hold paths at the fast corner in every mode.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Slack (ns)
     - Startpoint -> endpoint
     - What limits it
   * - ``ra_lane``
     - setup
     - +0.726
     - ``u_pipe.context_4[79]`` -> ``u_pipe.context_4[72]``
     - the launching flop drives 129 fF (0.90 ns clock to output)
   * - ``ra_lane``
     - setup
     - +0.766
     - ``u_mbist.expect_value[2]`` -> ``u_mbist.fail``
     - an ``o21ai_1`` compare gate on 108 fF (1.35 ns)
   * - ``ra_lane``
     - setup
     - +0.778, +0.784, +0.787
     - ``u_pipe.context_4[79]`` -> three clock gate enables
     - the same 129 fF flop output
   * - ``ra_lane``
     - hold
     - +0.103 to +0.117
     - five scan-data hops (``SCD`` pins), one from ``scan_in[1]``
     - clock skew on hops with no logic
   * - ``lewes_ra``
     - setup
     - +0.807
     - ``u_buffer.u_mbist.expect_value[2]`` -> ``u_buffer.u_mbist.fail``
     - the compare across the fail buffer, an ``inv_1`` repair buffer on
       180 fF (0.95 ns)
   * - ``lewes_ra``
     - setup
     - +1.220
     - ``u_buffer.stored[0]`` -> ``B_MEN`` of buffer macro 2
     - a ``nor4_1`` enable term (0.70 ns)
   * - ``lewes_ra``
     - setup
     - +1.245
     - ``fail_data[26]`` -> ``u_ingress.beat_data[26]``
     - the 2.8 ns input budget and a ``buf_1`` on the east-edge wire
   * - ``lewes_ra``
     - setup
     - +1.273, +1.276
     - buffer macro 0 ``A_DOUT[29]``, ``[28]`` -> ``u_buffer.read_data``
     - the macro's clock to output, 5.58 ns
   * - ``lewes_ra``
     - hold
     - +0.070 to +0.075
     - five ``tck`` synchronizer stages in ``u_tap``
     - clock skew on hops with no logic

Flat, the five worst setup paths are the lane's first five, in all four lanes
at the same slack, and the five worst hold paths are the top's. With the same
cell library as sign-off, flat setup is +0.726 ns, as in the lane alone, so the
hierarchy costs the lane's paths nothing. No worst path of either direction is
a lane boundary path.

Extra DRC rules and antennas
----------------------------

The strict antenna deck found no marker in either release GDS, and its bad
input failed as it should. ``make drc-extra-top`` ran the kit's extra DRC rules
on the release GDS of the top, in the background on six cores.

It passed: the six extra decks and the front-end, back-end and wells decks
found no marker. It took 2 hours 17 minutes, most of it in the first extra
deck (2 hours 6 minutes alone). From its report::

    PASS  drc          3 of 3 items passed, 8238 s
            note: density was not checked

Changes since run 003
---------------------

- Mutant 14 of the top (a memory test that overlaps a sweep) is caught by
  ``test=mbist``, with the outcome stated in the interface specification.
  Mutants 18 and 21 are held by assertions beside their clock gates, seen to
  fire with each mutant applied (``make unit-clock-checks``).
- The lane's port budgets follow the share that the top's register and spine
  wire take in the flat timing of the placed top, plus 0.3 ns, on seven port
  groups. The lane's setup slack rose from +0.138 ns to +0.726 ns.
- Global routing keeps to the tracks, and the causes of its extra rounds were
  relieved (run 005).
- The top's final hold repair keeps 0.05 ns, because flat timing counts the
  port budgets from the mean over every register. A rehearsal of this run on
  the previous flow missed flat hold by 0.001 ns on ``fail_data[78]`` at the
  fast corner. Flat hold is now +0.067 ns.
- The power dumps rename the identifier codes that start with ``#``, which
  stopped the power analysis on the new netlists.
- The hand-off views are written by the flow.

Not run or not met
------------------

- The kit's density rules did not run. The block holds no metal fill, which
  is left to chip integration.
- Power is analysed at the typical corner alone, without glitches, and the
  static drop without its dynamic part.
- The memory BIST runs on the final netlists use the kit's functional models
  with zero delay, and check no BIST timing. The functional pins of the macros
  are tested neither by the BIST nor by scan.
- No constraint mode times scan capture (``scan_en`` low with ``test_mode``
  high), and no test patterns were generated.
- The sign-off command reads the platform's copy of the cell library and the
  flow the kit's newer one, which is slower. The flat timing script reads the
  kit's, and its setup figure (+0.634 ns) is the lower of the two.
- The lane's global routes still take several congestion rounds in its upper
  macro channel (run 005).
- The flat skew of 0.501 ns is the spread of late arrivals. Between the
  earliest early arrival (2.390 ns) and the latest late arrival (3.231 ns) at
  the slow corner, with both 5% derates, the spread is 0.841 ns, over 0.7 ns
  (0.558 ns typical, 0.405 ns fast). This was measured once after the run,
  with a copy of the flat timing script that reads early arrivals, on this
  run's sign-off outputs.
