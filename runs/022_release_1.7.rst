Run 022: release run of release 1.7
===================================

One ``make signoff SIGNOFF_RELEASE=--release`` from a clean clone of commit
f478526, with an empty build folder, built release 1.0 of both levels, the
ECO of release 1.1, both levels of the grade, release 1.3's ECO, both levels
of releases 1.4 and 1.5, the top of derivative Q and both levels of
derivative R2, ran the sign-off command on all thirteen configurations and
ran the seven sets of the project's scripts. It took 81 minutes (4,839 s) at
four threads a stage: the builds about 8 minutes, the five lanes side by side
at three cores each about 10, the eight tops four at a time at four cores
each about 34, and the seven script sets side by side about 29, on the
machine's 15 cores. The project's CI ran from a clean clone of 6d522ad
during the builds and passed in 865 s, and from a clean clone of 017e63d on a
quiet machine in 710 s. The pending list held release 1.4's
two project rows and no sign-off key.

The clone stood in a folder beside the locked files, so every configuration
ran its lock check (``PASS  lock`` in all thirteen runs).

::

    SIGNOFF PASS ra_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ra_lane_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ra_lane_150b: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ra_lane_150b2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ra_lane_150r2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lewes_ra: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS lewes_ra_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS lewes_ra_150: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS lewes_ra_150_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS lewes_ra_150b: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS lewes_ra_150b2: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS lewes_ra_150q: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS lewes_ra_150r2: 32 passed; not applicable: rebuilt, faults
    signoff-scripts-rel17 passed, log build/signoff/signoff-scripts-rel17.log
    signoff-scripts-eco passed, log build/signoff/signoff-scripts-eco.log
    signoff-scripts-grade passed, log build/signoff/signoff-scripts-grade.log
    signoff-scripts-rel16 passed, log build/signoff/signoff-scripts-rel16.log
    signoff-scripts-rel14 passed, log build/signoff/signoff-scripts-rel14.log
    signoff-scripts-rel15 passed, log build/signoff/signoff-scripts-rel15.log
    signoff-scripts-rel13 passed, log build/signoff/signoff-scripts-rel13.log
    signoff exit 0 after 4839 s

Builds
------

Each of the 115 synthesis, layout, abstract and hand-off digests that run
020's build holds for releases 1.0 to 1.6 took the same value here, but the
source copies' triggers of releases 1.1, 1.4 and 1.5. The first lists the
files under ``tests/``, to which release 1.7 adds the memory BIST and
floorplan fault inputs of the derivative, and each of the others follows the
one before. The final DEF of both of derivative R2's levels, date line
aside, equals that of run 021's working build. Every configuration's
``record`` check passed against ``runs/signoff.csv``: the derivative's lane
gave setup +0.549 ns, hold +0.073 ns and 15.922 mW again, and its top +0.283
ns, +0.067 ns and 90.107 mW. Under the release bars the lane's mutants count
the top bench alone, 27 of 30 and 19 of 20.

Own scripts
-----------

All seven sets passed. The derivative's set gave every figure of run 021:
flat setup +0.239 ns and hold +0.066 ns, insertion delay 3.029 ns and skew
0.358 ns, idle 5.46% and partial 36.10% of full load, a drop of 0.388% and
0.447% at 1.25 times full load, every chain through the scan shift, no
unknown after reset, 32 of 32 memory BIST runs, no strict antenna marker, the
flow's slack table with the clock-gate enable 0.118 ns below sign-off and
its bad input failing, and every floorplan item with its bad copy. The sets
of releases 1.5, 1.6, 1.4, 1.3, the grade and release 1.1 passed, release
1.4's lane utilization reported open as ``signoff/pending`` lists it. Their
figures were not compared line by line with run 020's in this run.

Hand-off
--------

``make handoff`` then ran in the same clone. It wrote release 1.5's views of
both levels into ``build/handoff/``, derivative Q's top beside release 1.5's
lane views into ``build/handoff-1.6/``, and both of derivative R2's levels
into ``build/handoff-1.7/`` (GDS, LEF, Liberty at three corners, netlists
with and without supply pins, nominal SPEF and the constraints by mode), and
read each level's netlist, SPEF and constraints back at every mode and
corner, with all 54 sessions PASS, in 207 seconds.

The kit's extra DRC rules on derivative R2's two levels ran on run 021's
working build, each alone: no marker on the lane (162 s at six cores) and
none on the top (1,821 s at six cores).
