Run 009: release 1.1
====================

Release 1.1 is commit bb2170a. It was built from a clean clone with an empty
build folder, and ``make signoff SIGNOFF_RELEASE=--release`` ran in one go:
release 1.0 of both levels to GDS, the ECO of release 1.1 on the released
top (run 008 gives its patch and stages), the sign-off command under the
release bars on ``ra_lane``, ``lewes_ra`` and ``lewes_ra_eco``, and the
project's own scripts with the changed top as the release's top. All three
configurations gave SIGNOFF PASS under ``--release`` with an empty pending
list, and every own script passed. ``make handoff`` then wrote the views of
the lane and of the changed top.

The figures that the release run compares with were recorded first, on
commit cadd673, by ``make signoff SIGNOFF_RECORD=--record`` on a clean build
of its own, and committed as 9f383b3 (the ``lewes_ra_eco`` rows of
``runs/signoff.csv``; the ``ra_lane`` and ``lewes_ra`` rows came out
unchanged). On that build ``make signoff-levels SIGNOFF_RELEASE=--release``
also gave SIGNOFF PASS on all three, but the own scripts failed in one place:
the worst-path script stopped in the flat shift session at the typical
corner, where two paths of equal slack came out of its two searches in the
other order. The script now pairs the paths by endpoint and slack (commit
b42a3a6). Rerun on that build, three sessions wrote the same tables as
before and the one that had stopped completed; in the release build every
session's table equals the record build's (the stopped one's as rerun).
Commit bb2170a also adds ``make drc-extra-eco``. Neither change touches a
stage input.

Release 1.0 rebuilds unchanged
------------------------------

On the release build, every one of the 22 stage digests of both 1.0 levels
equals that of run 007's build, and the final DEF and netlists of both levels
and both synthesized netlists are equal to run 007's apart from date lines.
The GDS differ only in the write date that streaming puts into them.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release verdict
     - Setup (slow)
     - Hold (fast)
     - IR drop, full load
     - Mutants
   * - ``ra_lane``
     - SIGNOFF PASS, 30 checks
     - +0.726 ns
     - +0.103 ns
     - 0.151%
     - 27 of 30, 17 of 20
   * - ``lewes_ra`` (release 1.0)
     - SIGNOFF PASS, 31 checks
     - +0.808 ns
     - +0.070 ns
     - 0.233% (``VDD``), 0.213% (``VSS``)
     - 26 of 30, 16 of 20
   * - ``lewes_ra_eco`` (release 1.1)
     - SIGNOFF PASS, 32 checks
     - +0.473 ns
     - +0.070 ns
     - 0.233% (``VDD``), 0.213% (``VSS``)
     - 26 of 30, 17 of 20

From the changed top's release report::

    PASS  equiv        6 of 6 items passed, 103 s
    PASS  slack        69 of 69 items passed, 175 s
    PASS  frozen       7 of 7 items passed, 196 s
            note: clock_tree: frozen.except allows 12 changes
    PASS  ir           2 of 2 items passed, 496 s
    PASS  lvs          11 of 11 items passed, 721 s
    PASS  drc          3 of 3 items passed, 754 s
    PASS  mutants      2 of 2 items passed, 811 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lewes_ra_eco: 32 passed; not applicable: rebuilt, faults

From the lane's and the released top's::

    PASS  lvs          10 of 10 items passed, 90 s
    PASS  drc          3 of 3 items passed, 264 s
    SIGNOFF PASS ra_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lvs          11 of 11 items passed, 510 s
    PASS  drc          3 of 3 items passed, 670 s
    SIGNOFF PASS lewes_ra: 31 passed; not applicable: frozen, rebuilt, faults

Its ``frozen`` items: ports, pins, pin order, outline, placement and clock
tree each "0 changes", and "0 frozen.except names that match no change".
Its ``equiv`` items: the same port bits as the patched RTL's netlist, 78 of
78 outputs, 5,832 of 5,832 registers' next states, 5,831 registers' clocks
and resets, and 1,124 of 1,124 macro inputs proved equal to it, with
``scan_en`` at 0.

.. list-table:: The ECO against its goals (``signoff/lewes_ra_eco.toml``)
   :header-rows: 1

   * - Figure
     - Goal
     - Run 009
   * - cells added
     - 150 at most
     - 118
   * - cells removed, resized, moved
     - none
     - none
   * - nets rerouted
     - 300 at most
     - 244
   * - setup slack, slow corner
     - +0.308 ns at least (run 007: +0.808 ns)
     - +0.473 ns
   * - hold slack, fast corner
     - +0.050 ns at least (run 007: +0.070 ns)
     - +0.070 ns

.. list-table:: Setup and hold of the top in func mode, release 1.0 and 1.1
   :header-rows: 1

   * - Corner
     - Setup, run 007
     - Setup, run 009
     - Hold, run 007
     - Hold, run 009
   * - slow
     - +0.808 ns
     - +0.473 ns
     - +0.236 ns
     - +0.236 ns
   * - typical
     - +2.572 ns
     - +2.570 ns
     - +0.131 ns
     - +0.131 ns
   * - fast
     - +3.197 ns
     - +3.196 ns
     - +0.070 ns
     - +0.070 ns

The figures equal those of the trial (run 008), since the ECO's outputs are
the same: its final DEF, netlists and patch report are equal to the trial's.

Own scripts on the changed top
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets
     - every item passes; chains of 709, 707, 707, 718, 707, 707, 707, 714
       and 94 flops at the top, each on one clock
   * - Flat timing, every mode and corner (kit's cell library)
     - worst setup +0.232 ns (slow), worst hold +0.067 ns (fast)
   * - Insertion delay, flat
     - 3.331 ns at most at the slow corner, at the new count's flops
       (limit 5.1 ns)
   * - Skew, flat, between late arrivals
     - 0.601 ns at the slow corner, 0.278 ns at the fast one (limit 0.7 ns)
   * - Early-to-late spread, flat, both derates (informative)
     - 0.941 ns slow, 0.608 ns typical, 0.424 ns fast
   * - Flops behind clock gates
     - lane 99.2%, top 98.2%, flat 98.7% (limit 92%)
   * - Power, typical corner, from the patched bench
     - on the sign-off layouts and extraction: full load 62.97 mW of
       standard cells and 66.26 mW of macros, idle 4.41% (limit 15%),
       partial 35.02% (limit 40%); on the flow's final layouts 4.40% and
       35.01%; no SRAM enable in the idle window or the unloaded lanes
   * - Static drop at 1.25 times full load, lane and top added
     - 0.490% on ``VDD``, 0.465% on ``VSS`` (limit 2%)
   * - Scan shift
     - lane 2 chains, top 9 chains, chain 3 now 1,507 bits, every pattern
       through
   * - Unknowns after reset
     - none on the control outputs, on the patched RTL and on the ECO's
       synthesized and final netlists
   * - Memory BIST through the TAP on the final netlists
     - 34 of 34 runs as expected (fault-free, and 33 planted faults each in
       its own group)
   * - Strict antenna deck
     - no marker in either GDS
   * - Bad inputs
     - each case fails as it should

The power table in the build names run 008, the last ``lewes_ra_eco``
sign-off row in the run table of that commit; its figures are this run's.
Past the five worst setup paths, ``eco_70`` (``nand4_1``) into
``push_data[17]`` has a slew of 1.91 ns on 107 fF at the slow corner
(+0.712 ns of slack); the electrical check passed.

The worst setup path, flat and in sign-off, is new: from
``u_results.g_queue[0].u_queue.out_valid`` to ``u_results.push_data[15]``,
through two copied gates of the smallest size, ``eco_64`` (``a22oi_1``,
1.02 ns) and ``eco_62`` (``nand3_1`` on 90 fF, 1.57 ns, slew 1.33 ns at the
slow corner). ``eco_50`` into ``push_data[12]`` is the next (+0.523 ns). The
timing stage read +0.522 ns on the flow's figures and sized none of them. On
the kit's library, which the flat script reads, the path has +0.232 ns, so
the ECO gave up 0.40 ns of flat setup (run 007: +0.634 ns). The new flops,
on their own clock leaf, carry the latest clock arrival (3.331 ns against
3.231 ns), which adds 0.10 ns to the flat skew and to the spread.

Extra DRC rules
---------------

The recipe of ``make drc-extra-eco`` ran by hand on this build's GDS of the
changed top, with ``-j 6`` in place of 8, beside the release run once its
GDS was written.

It passed: the six extra decks and the front-end, back-end and wells decks
(862 rules) found no marker, with the lane and the SRAMs as black boxes, in
50 minutes. From its report::

    PASS  drc          3 of 3 items passed, 2995 s
            note: black boxes, not checked inside: ra_lane (passed in .../signoff-release/ra_lane/report.json)
            note: density was not checked

Hand-off
--------

``make handoff`` wrote the lane's and the changed top's views (GDS, LEF,
Liberty at the slow, typical and fast corners, netlists with and without
supply pins, SPEF of the nominal interconnect, and the constraints of the
three modes), and read each level's netlist, SPEF and constraints back in
OpenSTA at every corner and mode: 18 sessions, each PASS.

After the run
-------------

Commit 5ed913e gives the worst-path table check a bad input (``make
worst-paths-bad-input``, part of ``signoff-scripts``): a copy of the top's
sign-off report with its slow func setup figure 10 ps higher. ``make -k
signoff-scripts-eco SIGNOFF_OUT=build/signoff-release`` at that commit, on
this run's build and sign-off folders, passed (exit 0), and the bad input
failed as it should::

    func, slow: +0.4733 ns here, +0.4833 ns at sign-off, which differs

Not run or not met
------------------

- The kit's density rules did not run, as in run 007.
- The own scripts read this run's sign-off folders and ran once, on this
  build.
- The ECO leaves the eleven gates that drove the old ``END`` bits in place
  without loads, and its two slowest gates are of the smallest size (above).
- The pairing of report and search inside a worst-path session has not been
  seen to fail on a bad input; the table check has.
- Everything that run 007 lists as not run or not met holds for release 1.1
  too.
