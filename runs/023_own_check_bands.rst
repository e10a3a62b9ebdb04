Run 023: own checks held to the targets' bands
==============================================

The floorplan check held every lane's starting utilization to 50 to 58% but
derivative R2's, and the flat timing check held setup and hold slack at 0 ns
and skew at 0.7 ns, while the README's target tables give release 1.5's lane
53 to 55%, flat setup +0.10 ns (releases 1.5, 1.6 and 1.7), flat hold +0.05
ns (derivatives Q and R2) and flat skew 0.60 ns (releases 1.4 to 1.7) as met
by those scripts. Commit 9fcb78f makes the checks hold these figures and adds
a bad input for each. This run gives the script sets of releases 1.4, 1.5,
1.6 and 1.7 on one build.

Build and sign-off runs
-----------------------

The machine's build folder was empty. ``make rel14``, ``make rel15``, ``make
rel16`` and ``make rel17`` rebuilt both levels of releases 1.4, 1.5 and 1.7
and derivative Q's top from commit 7590f79, at four threads a stage; no
layout input changes between 7590f79 and 9fcb78f. The sign-off command ran
on the seven configurations without ``--record`` or ``--release``, the lanes
at three cores and the tops at four, side by side, and gave each recorded
figure again:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 28

   * - Configuration
     - Setup (ns)
     - Hold (ns)
     - ``power_mw``
     - Verdict
   * - ``ra_lane_150b``
     - +0.181
     - +0.074
     - 22.376
     - SIGNOFF PASS
   * - ``lewes_ra_150b``
     - +0.326
     - +0.069
     - 114.42
     - all but ``frozen`` passed
   * - ``ra_lane_150b2``
     - +0.429
     - +0.061
     - 22.351
     - SIGNOFF PASS
   * - ``lewes_ra_150b2``
     - +0.356
     - +0.073
     - 115.05
     - all but ``frozen`` passed
   * - ``lewes_ra_150q``
     - +0.384
     - +0.072
     - 113.28
     - SIGNOFF PASS
   * - ``ra_lane_150r2``
     - +0.549
     - +0.073
     - 15.922
     - SIGNOFF PASS
   * - ``lewes_ra_150r2``
     - +0.283
     - +0.067
     - 90.107
     - SIGNOFF PASS

``frozen`` of releases 1.4 and 1.5 compares with release 1.2's routed top,
which this build had not made when those runs started ("there is no file
build/lewes_ra_150/final.def"). After ``make grade``, ``signoff run
--only frozen`` in folders of their own passed 4 of 4 items on both. The
release runs of these configurations are runs 016, 018, 020 and 022.

Own scripts
-----------

``make signoff-set-signoff-scripts-rel14``, ``-rel15``, ``-rel16`` and
``-rel17`` ran side by side at commit 9fcb78f and all four passed in 2,234 s
(``make grade`` ran beside them for 2 minutes, and CI from a clean clone of
9fcb78f for their last 11 minutes; CI passed in 1,150 s). The figures that
the README's tables give for flat timing, starting utilizations, gated
flops, full-load, idle and partial power, the drops at 1.25 times full load,
memory BIST, scan chains and spares are those of runs 015, 017, 019 and 021, and the pictures of the
IR maps came out byte for byte as committed. The tightened items:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Release
     - Lane starting utilization
     - Flat setup and hold, worst over 3 modes and 3 corners
     - Flat skew, slow
   * - 1.4
     - 58.1%, band 50 to 58%, open as ``signoff/pending`` lists it
     - +0.097 and +0.066 ns, limits 0 and 0 ns
     - 0.415 ns, limit 0.60 ns
   * - 1.5
     - 53.4%, band 53 to 55%
     - +0.296 and +0.072 ns, limits +0.10 and 0 ns
     - 0.336 ns, limit 0.60 ns
   * - 1.6
     - 53.4% (release 1.5's lane), band 53 to 55%
     - +0.339 and +0.072 ns, limits +0.10 and +0.05 ns
     - 0.411 ns, limit 0.60 ns
   * - 1.7
     - 53.9%, band 53 to 55%
     - +0.239 and +0.066 ns, limits +0.10 and +0.05 ns
     - 0.358 ns, limit 0.60 ns

Bad inputs
----------

The lane copy with every twentieth standard cell deleted starts at 50.7% on
release 1.5's lane (in the sets of releases 1.5 and 1.6), inside the band of
50 to 58%, and fails the 53 to 55% band; on derivative R2's lane it fails as
before.

``check-flat-timing-bad-input`` reads the func constraints followed by
``tests/cases/flat_timing_fault.sdc``. In every set it ran, the tightened
items failed with the figures that the fault aims at, each of which the
specification's limit passes:

.. code-block:: text

   release 1.4  FAIL flat func slow skew: 0.650 ns, limit 0.60 ns
   release 1.5  FAIL flat func slow setup: WNS +0.050 ns, limit +0.10 ns
                FAIL flat func slow skew: 0.650 ns, limit 0.60 ns
   release 1.6  FAIL flat func slow setup: WNS +0.050 ns, limit +0.10 ns
                FAIL flat func fast hold: WNS +0.025 ns, limit +0.05 ns
                FAIL flat func slow skew: 0.650 ns, limit 0.60 ns
   release 1.7  FAIL flat func slow setup: WNS +0.050 ns, limit +0.10 ns
                FAIL flat func fast hold: WNS +0.025 ns, limit +0.05 ns
                FAIL flat func slow skew: 0.650 ns, limit 0.60 ns

On derivative R2 the fault derated the late delay of
``u_lane1/clkbuf_leaf_3_clk`` (0.166 ns) by 2.81 at the slow corner and set the setup uncertainty to
0.419 ns. At the fast corner it derated a buffer of 0.056 ns by 10.05, whose
sinks then capture the worst hold paths, and the hold uncertainty came out at
-0.292 ns. A limit that is not a figure (``FLAT_SETUP_LIMIT=abc``) failed
every session of the check.

Not checked
-----------

- The bad input acts in the func mode only; the check holds the same limits
  in the shift and mbist modes, which no bad input reaches.
- Release 1.4's flat setup stays held at 0 ns and its lane at 50 to 58%, its
  two listed misses.
- The script sets of releases 1.0 to 1.3 (``signoff-scripts-eco``,
  ``-grade`` and ``-rel13``) were not run. Their limits are unchanged; their
  flat sessions now also print the setup and hold limits, which no script
  reads.
- The full-load power of the own table at 6.666 ns (against release 1.4's
  132.2 mW) and the lane macros' clocks against their read-data registers'
  are printed by the own scripts and read against their targets; no script
  fails on them.
