Run 018: release run of release 1.5
===================================

One ``make signoff SIGNOFF_RELEASE=--release`` from a clean clone of commit
9b958ae, with an empty build folder, built release 1.0 of both levels, the ECO
of release 1.1, both levels of the grade, release 1.3's ECO and both levels of
releases 1.4 and 1.5, ran the sign-off command on all ten configurations and
ran the five sets of the project's scripts. It took 85 minutes (5,079 s) at four threads a stage
and four cores a sign-off run: the builds about 7 minutes, the four lanes side
by side 8, the six tops four at a time 36 (the last two after the first four),
and the five script sets side by side 34, on the machine's 15 cores. The kit's
extra DRC rules on release 1.5's top and the planted write faults on release
1.5 ran in the working tree beside the builds and the lanes. The
pending list held release 1.4's two project rows and no sign-off key.

The clone stood in a folder beside the locked files, so every configuration
ran its lock check, from the first one on (``PASS  lock`` in all ten runs).

::

    SIGNOFF PASS ra_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ra_lane_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ra_lane_150b: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ra_lane_150b2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lewes_ra: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS lewes_ra_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS lewes_ra_150: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS lewes_ra_150_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS lewes_ra_150b: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS lewes_ra_150b2: 32 passed; not applicable: rebuilt, faults
    signoff-scripts-eco passed, log build/signoff/signoff-scripts-eco.log
    signoff-scripts-grade passed, log build/signoff/signoff-scripts-grade.log
    signoff-scripts-rel15 passed, log build/signoff/signoff-scripts-rel15.log
    signoff-scripts-rel14 passed, log build/signoff/signoff-scripts-rel14.log
    signoff-scripts-rel13 passed, log build/signoff/signoff-scripts-rel13.log

Builds
------

Every synthesis and layout stage of releases 1.0 to 1.4 took the same digest
as in run 016's build, and only the source copies' triggers of releases 1.1
and 1.4 differ, since they list and follow the files under ``tests/``, to
which release 1.5 adds. The final DEF of every level of every release, date
line aside, equals that of the working build of run 017, so releases 1.0 to
1.4 are unchanged and release 1.5 is reproduced. Every configuration's
``record`` check passed against ``runs/signoff.csv``: release 1.5's lane gave
setup +0.429 ns, hold +0.061 ns and 22.351 mW again, and its top +0.356 ns,
+0.073 ns and 115.05 mW.

Own scripts
-----------

All five sets passed, and each gave its release's figures again. Release
1.5's set gave every figure of run 017: flat setup +0.296 ns, flat hold
+0.072 ns, insertion delay 3.409 ns, skew 0.336 ns, idle 4.53% and partial
35.24% of 116.99 mW, a drop of 0.492% and 0.460% at 1.25 times full load, 98.7%
of flops gated, every chain through the scan shift, no unknown after reset on
any view with the flag probed, 35 of 35 memory BIST runs, no strict antenna
marker, and the spare cells. Its floorplan check passed every item, the lane's
starting utilization of 53.4% included, with no item open. Release 1.4's set
reported the lane's starting utilization of release 1.4 open, as
``signoff/pending`` lists it. The sets of release 1.3, the grade and release 1.1
gave their figures of runs 014, 012 and 009.

Hand-off
--------

``make handoff`` then ran in the same clone and wrote release 1.5's views of
both levels into ``build/handoff/`` (GDS, LEF, Liberty at three corners,
netlists with and without supply pins, nominal SPEF and the constraints by
mode), and read each level's netlist, SPEF and constraints back at every mode
and corner, with all 18 sessions PASS, in 75 seconds.
