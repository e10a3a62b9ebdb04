Run 016: release run of release 1.4
===================================

One ``make signoff SIGNOFF_RELEASE=--release`` from a clean clone of commit
a308b59, with an empty build folder, built release 1.0 of both levels, the ECO
of release 1.1, both levels of the grade, release 1.3's ECO and both levels of
release 1.4, ran the sign-off command on all eight configurations and ran the
four sets of the project's scripts. It took 85 minutes (5,112 s) at four threads a stage
and four cores a sign-off run: the builds 5 minutes, the three lanes side by
side 8, the five tops four at a time 39 (the fifth, ``lewes_ra_150b``, after
the first four), and the four script sets side by side 33, on the machine's 15 cores. The
pending list held the two project rows of run 015 and no sign-off key.

::

    SIGNOFF PASS ra_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ra_lane_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ra_lane_150b: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS lewes_ra_150: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS lewes_ra: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS lewes_ra_eco: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS lewes_ra_150_eco: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS lewes_ra_150b: 32 passed; not applicable: rebuilt, faults
    signoff-scripts-eco passed, log build/signoff/signoff-scripts-eco.log
    signoff-scripts-grade passed, log build/signoff/signoff-scripts-grade.log
    signoff-scripts-rel14 passed, log build/signoff/signoff-scripts-rel14.log
    signoff-scripts-rel13 passed, log build/signoff/signoff-scripts-rel13.log

The clone stood outside the working tree, so the first seven runs found no
locked files beside it and the lock check had nothing to compare. The locked
files were linked beside the clone before ``lewes_ra_150b`` started, whose lock
check passed, and ``signoff lock`` passed in the working checkout.

Builds
------

Every synthesis and layout stage of releases 1.0 to 1.3 rebuilt to the same
final DEF as run 014's build, apart from its date line, and both levels of
release 1.4 to the same final DEF as run 015's working build. Every
configuration's ``record`` check passed against ``runs/signoff.csv``, so each
release's figures came out again: release 1.4's lane setup +0.181 ns and hold
+0.074 ns at 22.38 mW, and its top +0.326 ns and +0.069 ns at 114.42 mW.

Own scripts
-----------

All four sets passed, and each gave its release's figures again. Release
1.4's set gave every figure of run 015: flat setup +0.097 ns, flat hold
+0.066 ns, insertion delay 3.371 ns, skew 0.415 ns, the lane's macros clocked
0.088 to 0.142 ns ahead of their read-data registers, idle 4.25% and partial
34.77% of 116.36 mW, a drop of 0.530% and 0.464% at 1.25 times full load,
98.7% of flops gated, every chain through the scan shift, no unknown after
reset on any view with the flag probed, 34 of 34 memory BIST runs, no strict
antenna marker, and the spare cells. Its floorplan check reported the lane's
starting utilization open, as ``signoff/pending`` lists it::

    OPEN ra_lane_150b utilization: listed in signoff/pending

Release 1.3's set now probes the flag on the synthesized netlist too, and gave
run 014's figures (flat setup +0.057 ns, skew 0.655 ns, idle 4.23%, partial
35.08%, drop 0.516%). The sets of the grade and of release 1.1 gave theirs
(flat setup +0.057 and +0.232 ns).

Hand-off
--------

``make handoff`` then ran in the same clone and wrote release 1.4's views of
both levels into ``build/handoff/`` (GDS, LEF, Liberty at three corners,
netlists with and without supply pins, nominal SPEF and the constraints by
mode), and read each level's netlist, SPEF and constraints back at every mode
and corner, with all 18 sessions PASS, in 71 seconds.
