Run 012: release runs of release 1.2
====================================

Two clean clones, each with an empty build folder, gave the release runs of
release 1.2.

The first, of commit 4e12272, ran ``make signoff SIGNOFF_RELEASE=--release``.
It built release 1.0 of both levels, the ECO of release 1.1 and both levels of
the grade, and gave SIGNOFF PASS under the release bars on ``ra_lane`` (30
checks), ``lewes_ra`` (31), ``lewes_ra_eco`` (32) and ``ra_lane_150`` (30),
with an empty pending list. Every one of the 26 stage digests of release 1.0
and release 1.1's ECO stages that it built equals that of run 009's build, and
the final DEF of both tops equals run 009's apart from the date line. The run
was stopped once the grade's top had changed (commit b15a45f, the fail link's
hold repair), before that top's sign-off and the project's scripts. Release
1.0, release 1.1 and the grade's lane are the same at commit fd9fb8e as at
4e12272.

The second, of commit fd9fb8e, built release 1.0, the ECO and the grade
(``make all eco grade``), ran ``make signoff-grade-levels
SIGNOFF_RELEASE=--release``, and then ``make signoff-scripts-grade`` and
``make signoff-scripts-eco`` side by side, in 55 minutes. The grade's final
DEF of both levels equals run 011's apart from the date line, and its 21 stage
digests equal those of run 011's build.

::

    SIGNOFF PASS ra_lane_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 190 s
    PASS  lvs          11 of 11 items passed, 624 s
    PASS  drc          3 of 3 items passed, 708 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lewes_ra_150: 32 passed; not applicable: rebuilt, faults

The grade's own scripts gave the results of run 011, figure for figure, and
failed in one target, the worst-path table, with the same 1.3 ps miss on the
top's slow setup (+0.2963 ns in the table's session, +0.2950 ns at sign-off)
as run 011. With the level sessions reading sign-off's database (commit
57446da, pulled into the clone), ``make worst-paths-bad-input`` passed there
on the grade (top slow setup +0.2950 ns in both) and on release 1.1 (+0.4733 ns
in both), and each bad input still failed. Release 1.1's own scripts could not run in
this clone, which held no sign-off runs of releases 1.0 and 1.1; they ran
afterwards on the sign-off runs of the first clone, copied beside the
grade's (below).

Release 1.1's scripts
---------------------

With the first clone's sign-off runs of ``ra_lane``, ``lewes_ra`` and
``lewes_ra_eco`` copied into the second clone's sign-off folder, ``make
signoff-scripts-eco`` passed (exit 0, 12 minutes at six threads, the
simulations having run before). Its figures equal run 009's: flat setup
+0.232 ns and hold +0.067 ns on the kit's library, insertion delay 3.331 ns,
skew 0.601 ns, idle 4.41% and partial 35.02% of full load, drop at 1.25 times
full load 0.490% and 0.465%, no marker in the strict antenna deck, and every
worst-path session within a picosecond of sign-off. The scripts changed for
the grade (floorplan, flat timing, worst paths, gated flops, power period)
therefore still give release 1.1's results, and ``make sram-reads`` passes on
it as well.

Not run or not met
------------------

- No single ``make signoff`` covered the five configurations and both sets of
  scripts in one run: the first clone signed off four configurations and the
  second the grade's two, and release 1.1's scripts read the first clone's
  sign-off runs.
- The whole set of the grade's scripts did not run again after the
  worst-path fix; only ``make worst-paths-bad-input`` did, which is the one
  target that the fix touches.
- The kit's extra DRC rules and its density rules did not run on the grade.
- ``make handoff`` wrote release 1.2's views on run 011's build and read them
  back in 18 sessions, each PASS; it was not run in either clone.
