Run 014: release run of release 1.3
===================================

One ``make signoff SIGNOFF_RELEASE=--release`` from a clean clone of commit
d51cb86, with an empty build folder, built release 1.0 of both levels, the
ECO of release 1.1, both levels of the grade and release 1.3's ECO, ran the
sign-off command on all six configurations and ran the three sets of the
project's scripts. It took 73 minutes (4,407 s) at four threads a stage and four cores a
sign-off run: the builds 5 minutes, the two lanes side by side 12, the four
tops side by side 26, and the three script sets side by side 36, on the
machine's 15 cores. Runs of the kit's extra and density decks (below) shared
the machine for part of the time. The pending list was empty.

::

    SIGNOFF PASS ra_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ra_lane_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lewes_ra: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS lewes_ra_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS lewes_ra_150: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS lewes_ra_150_eco: 32 passed; not applicable: rebuilt, faults
    signoff-scripts-eco passed, log build/signoff/signoff-scripts-eco.log
    signoff-scripts-grade passed, log build/signoff/signoff-scripts-grade.log
    signoff-scripts-rel13 passed, log build/signoff/signoff-scripts-rel13.log

Builds
------

The builds took five minutes. Of the 48 stage digests of releases 1.0 to 1.2
that run 012's clone holds, 47 are equal here. The other is the digest of
release 1.1's source copy, which lists every file under ``tests/``, and
release 1.3 adds the flag's planted faults and reset probe there and gives
the memory BIST bench its ``IDCODE`` by plusarg. The copied RTL and bench are
unchanged, and so are every synthesis and layout digest. The final DEF of each
of the five earlier layouts equals run 012's apart from its date line.

An earlier full run of commit 17c8eb2 gave SIGNOFF PASS on the six
configurations as well. Two of its three script sets then stopped at once,
because all three took release 1.1's source digest together and one removed
the file that the others were writing. Commit d51cb86 writes each new digest
under a name of its own and writes the shared sources before the sets start,
and this run was started afresh.

Release 1.3
-----------

From the report of ``lewes_ra_150_eco``::

    PASS  frozen       10 of 10 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 542 s
    PASS  rtl          6 of 6 items passed, 557 s
    PASS  lvs          11 of 11 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 1157 s
    PASS  mutants      2 of 2 items passed, 1552 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

The changed top's final DEF and spare patch equal run 013's, and every
figure of run 013 came out again: setup +0.295 ns and hold +0.071 ns at
sign-off, 0 cells added, removed, moved or resized, 54 nets rerouted, mutants
26 of 30 and 17 of 20, and coverage of 99.42% of lines and 99.34% of
branches. Its own scripts gave the following.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Floorplan and scan targets
     - every item passes; 5,770 scan flops on 9 chains, 129 free spare flops
       aside, ``spare_25_flop_2`` named outside the chains with its reason
   * - Flat timing, every mode and corner
     - slow setup +0.057 ns, fast hold +0.068 ns, insertion delay 3.391 ns,
       skew 0.655 ns, early-to-late spread 0.997, 0.666 and 0.481 ns, as in
       release 1.2
   * - Flops behind clock gates
     - 98.7% flat, the flag's flop counted as a functional flop
   * - Power at 6.666 ns
     - idle 4.23%, partial 35.08% of 146.9 mW
   * - Static drop at 1.25 times full load
     - 0.516% on ``VDD``, 0.494% on ``VSS``
   * - Scan shift, unknowns after reset
     - every chain; no unknown, the flag register included on the RTL and
       the final netlist
   * - Memory BIST on the final netlist
     - 34 of 34 runs as expected, with ``IDCODE`` version 2
   * - Strict antenna deck
     - no marker on the lane or the top
   * - Worst paths, SRAM reads
     - pass, in agreement with sign-off
   * - Spare cells
     - 20 in use (4 inverters, 3 NOR2, 9 buffers, 1 flop, AOI, MUX2 and
       OAI), 630 free
   * - Changed endpoints
     - the table of run 013, figure for figure
   * - Masks
     - Via1, Metal2, Via2, Metal3, Via3 and Metal4 differ from release
       1.2's GDS; every other of the 38 layers is equal

The kit's extra and density decks
---------------------------------

The sign-off runs of the tops leave the kit's extra rules out, as a release
of over 10,000 cells may, and no configuration checks density. Both ran in
runs of their own (``make drc-extra-*`` and ``make drc-density-*``) on the
working build's GDS of each level, whose DEF equals this run's, through the
sign-off command's DRC alone, with the lane judged by its own sign-off run
where it is a black box.

.. list-table::
   :header-rows: 1

   * - Deck, level
     - Markers
     - Time
   * - Extra rules, grade lane
     - none
     - 6 minutes at three cores
   * - Extra rules, grade top
     - none
     - 54 minutes at three cores
   * - Extra rules, release 1.3's top
     - none
     - 104 minutes at four cores, the first 30 beside the two density runs
   * - Density, grade lane
     - 7: the global minimum density of Metal1 to Metal5 (35%), TopMetal1
       and TopMetal2 (25%), one marker each
     - 11 minutes at two cores
   * - Density, grade top
     - 73 in 12 rules: the global minimum density of Activ, Metal1 to Metal5
       (35%) and TopMetal1 (25%), one marker each, and the coverage of
       Metal1 to Metal5 in 800 um windows (25%), 2, 16, 8, 16 and 24 markers
     - 53 minutes at two cores
   * - Density, release 1.3's top
     - the same 73 markers in the same 12 rules
     - 53 minutes at two cores

The density markers come from the missing metal fill, which the block leaves
to the chip. A first run of the grade top's density rules and of release
1.3's extra rules, while the release run's four tops shared the machine,
ended when the kernel ran out of memory and killed the kit's deck (exit -9),
after 71 and 143 minutes. Both ran again once the release run had ended.

Hand-off
--------

``make handoff`` then ran in the same clone and wrote release 1.3's views,
the grade's lane and the changed top, into ``build/handoff/``, and read each
level's netlist, SPEF and constraints back at every mode and corner, with
all 18 sessions PASS, in 82 seconds on the views that the run had built.
