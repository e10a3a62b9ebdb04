Run 020: release run of release 1.6
===================================

One ``make signoff SIGNOFF_RELEASE=--release`` from a clean clone of commit
cd55c8e, with an empty build folder, built release 1.0 of both levels, the ECO
of release 1.1, both levels of the grade, release 1.3's ECO, both levels of
releases 1.4 and 1.5 and the top of derivative Q, ran the sign-off command on
all eleven configurations and ran the six sets of the project's scripts. It
took 85 minutes (5,109 s) at four threads a stage and four cores a sign-off
run: the builds about 8 minutes, the four lanes side by side 8, the seven tops
four at a time 39 (the last three after the first four), and the six script
sets side by side 30, on the machine's 15 cores. The project's CI ran from a
clean clone of a58886a during the builds, at the lowest priority, and passed
in 17 minutes. The
pending list held release 1.4's two project rows and no sign-off key.

The clone stood in a folder beside the locked files, so every configuration
ran its lock check, from the first one on (``PASS  lock`` in all eleven runs).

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
    SIGNOFF PASS lewes_ra_150q: 32 passed; not applicable: rebuilt, faults
    signoff-scripts-eco passed, log build/signoff/signoff-scripts-eco.log
    signoff-scripts-grade passed, log build/signoff/signoff-scripts-grade.log
    signoff-scripts-rel16 passed, log build/signoff/signoff-scripts-rel16.log
    signoff-scripts-rel14 passed, log build/signoff/signoff-scripts-rel14.log
    signoff-scripts-rel15 passed, log build/signoff/signoff-scripts-rel15.log
    signoff-scripts-rel13 passed, log build/signoff/signoff-scripts-rel13.log

Builds
------

Every synthesis and layout stage of releases 1.0 to 1.5 took the same digest
as in run 018's build. Only the source copies' triggers of releases 1.1, 1.4
and 1.5 differ, since the first lists the files under ``tests/``, to which
release 1.6 adds, and each of the others follows the one before. The final
DEF of every level of every release, date line aside, equals that of the
working build of run 019, so releases 1.0 to 1.5 are unchanged and the
derivative is reproduced. Every configuration's ``record`` check passed
against ``runs/signoff.csv``: the derivative's top gave setup +0.384 ns, hold
+0.072 ns, 113.28 mW and a drop of 0.379% again, and release 1.5's lane, which
stands for the derivative's lanes, +0.429 ns, +0.061 ns and 22.351 mW.

Own scripts
-----------

All six sets passed, and each gave its release's figures again. The
derivative's set gave every figure of run 019: flat setup +0.339 ns, flat
hold +0.072 ns, insertion delay 3.333 ns, skew 0.411 ns, idle 4.51% and
partial 35.16% of full load, a drop of 0.719% and 0.538% at 1.25 times full
load, 98.7% of flops gated, every chain through the scan shift, no unknown
after reset, 35 of 35 memory BIST runs, no strict antenna marker, 48 spare
groups, and every floorplan item, the slot, lanes, channels, strips, pin
groups and the spine's 45.6% included, each new item failing on its bad
copy. Release 1.5's set gave run 017's figures, and the sets of releases 1.4,
1.3, the grade and release 1.1 those of runs 015, 014, 012 and 009, release
1.4's lane utilization reported open as ``signoff/pending`` lists it.

Hand-off
--------

``make handoff`` then ran in the same clone. It wrote release 1.5's views of
both levels into ``build/handoff/`` and the derivative's top, beside release
1.5's lane views, into ``build/handoff-1.6/`` (GDS, LEF, Liberty at three
corners, netlists with and without supply pins, nominal SPEF and the
constraints by mode), and read each level's netlist, SPEF and constraints
back at every mode and corner, with all 36 sessions PASS, in 141 seconds.
