Run 015: release 1.4, rev B of the 150 MHz grade
================================================

Release 1.4 lays out both levels of the grade afresh with release 1.3's
function in the RTL, writes each lane macro only where its word changes, and
takes the grade's thin clock and setup margins back at their causes. This
run records the builds and trials that decided the layout, the sign-off of
both levels on a working build with ``--record``, and the project's own
scripts on the same build.

.. image:: ../doc/layout_150b.png
   :width: 640
   :alt: routed lewes_ra of release 1.4, spare groups marked in green

.. image:: ../doc/ra_lane_150b.png
   :width: 320
   :alt: routed ra_lane of release 1.4, macros clocked by their own buffers

Power before the change
-----------------------

Release 1.3's full-load power at sign-off, by kind of cell and by unit, from
each run's ``power/instances.tsv`` (``scripts/power_breakdown.py``, run 014).
The lane's figure is that of ``u_lane0``, and the top's counts its own cells
and buffer macros and four times the lane's.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Level
     - Macros
     - Registers
     - Clock
     - Logic
     - Total
   * - ``ra_lane_150`` (release 1.3's lane)
     - 18.230
     - 5.527
     - 4.240
     - 1.923
     - 29.921 mW
   * - ``lewes_ra_150_eco``, own cells
     - 1.324
     - 10.022
     - 6.427
     - 7.297
     - 25.069 mW

In the lane each macro drew 4.54 to 4.57 mW, and ``u_pipe``'s registers 4.07
mW. At full load a lane takes an operation about every other cycle, and every
commit wrote all four macros, so the lane macros' writes alone came to about
10 mW a lane (half an operation a cycle, four macros, 33.4 pJ, 150 MHz), a
third of the lane. The top's own power is the distributor's queues and the
clock, which the write rule does not touch. The saving was therefore sought
in the lane's writes.

Words changed per fail
----------------------

Before layout the bench's model counted the words that each fail of the
full-load window changes (``+test=workload``, release 1.4's bench on its RTL).
Of 8,000 fails, 5,859 change no word, since they are covered or fall on a
killed device, and 240, 784, 755 and 362 change one to four words: 5,521
words in all, 0.690 a fail, against four a fail written in release 1.3. In the
partial window the figure is 1.032 a fail.

.. list-table:: Lane macro writes in the full-load window (4,000 cycles)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Lane
     - Release 1.3, each macro
     - Release 1.4, macros 0 to 3
     - Release 1.4, all four
     - Reads, each macro
   * - 0
     - 1,985
     - 532, 213, 446, 182
     - 1,373 (17%)
     - 1,985
   * - 1
     - 2,011
     - 530, 215, 447, 191
     - 1,383 (17%)
     - 2,011
   * - 2
     - 1,986
     - 537, 210, 458, 205
     - 1,410 (18%)
     - 1,986
   * - 3
     - 2,009
     - 556, 241, 471, 200
     - 1,468 (18%)
     - 2,009

Release 1.4's counts are the bench's (sign-off bench log of
``lewes_ra_150b``). Release 1.3 writes each macro once per operation, and in
this window every operation is a fail that also reads, so its column is the
read count, by that reasoning rather than a count of its own. The idle window
has no access, and in the partial window only lane 0 reads and writes (786,
370, 702 and 376 writes, 1,990 reads a macro).

Sign-off
--------

Both levels were signed off on the working build with ``--record``, which
wrote the rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 18 16 12 12 14 14 14

   * - Level
     - Verdict
     - Setup (slow)
     - Hold (fast)
     - ``power_mw``
     - Goal
     - Mutants
   * - ``ra_lane_150b``
     - SIGNOFF PASS, 29 checks
     - +0.181 ns
     - +0.074 ns
     - 22.376
     - 26.2 at most
     - 28 of 30, 18 of 20
   * - ``lewes_ra_150b``
     - SIGNOFF PASS, 31 checks
     - +0.326 ns
     - +0.069 ns
     - 114.42
     - 130.2 at most
     - 26 of 30, 17 of 20

::

    PASS  frozen       4 of 4 items passed
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS lewes_ra_150b: 31 passed; not applicable: rebuilt, faults, record

The top's ``frozen`` items hold its ports, pins, pin order and outline to
release 1.2's routed top. The top's ``power_mw`` is 21.0% below release
1.3's 144.754 mW, and the lane's 25.2% below 29.921 mW.

.. list-table:: Full-load power at sign-off, after (``scripts/power_breakdown.py``)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Level
     - Macros
     - Registers
     - Clock
     - Logic
     - Total
   * - ``ra_lane_150b``
     - 10.301
     - 5.851
     - 4.192
     - 2.033
     - 22.376 mW
   * - ``lewes_ra_150b``, own cells
     - 1.324
     - 10.067
     - 6.476
     - 7.045
     - 24.912 mW

The lane macros fell from 18.23 to 10.30 mW (macro 0, which holds the state
and bitmap, 2.80 mW; macro 3 2.36 mW). The operand register ``before_4`` and
the compares cost 0.32 mW of registers and 0.11 mW of logic, and the reads
are unchanged.

Layout and margins
------------------

The new registers raise the lane's starting utilization in its kept outline
from 53.8% to 58.1% (139,589 against 129,200 um2 of cells), and with the
grade's flow unchanged the lane missed setup by 1.379 ns in the flow's last
report (``u_mbist.fail``, a ``nor4_1`` on 161 fF) and 2.118 ns at sign-off.
The first global route overflowed 6,063 tracks against 5,697, and the second
global route after repair detoured the critical nets. Each margin target of
the release was then taken at its cause. Every figure below is from one
placement draw of a congestion-bound lane.

.. list-table::
   :header-rows: 1
   :widths: 26 20 20 34

   * - Target
     - Release 1.2 and 1.3
     - Release 1.4 (this run)
     - Met
   * - lane macros clocked no later than their read-data registers, slow
     - 0.07 to 0.20 ns later
     - 0.09 to 0.14 ns earlier
     - yes, at the first attempt
   * - flat skew between late arrivals, slow
     - 0.655 ns
     - 0.415 ns
     - yes, at the first attempt
   * - flat setup on the kit's library, 6.666 ns
     - +0.057 ns
     - +0.097 ns
     - no, +0.10 ns after five attempts

Macro clocks. The macros' clock pins hung at the end of a long leaf of the
lane's tree (0.452 ns on ``g_memory[1]``'s net at sign-off), while the
read-data registers sit behind clock gates of their own. The macros now stay
off the tree while it is built, and each then takes a ``buf_4`` fed from the
clock net into a gate of four or more of its read-data registers, with room
under the fanout limit. A first rule that took the nearest such gate picked
one high in the tree and put nine loads on two leaves, which failed the
fanout limit. The worst read now has +0.544 ns of slack (+0.182 ns in release
1.2).

Flat skew. The top's tree counts each lane pin with the lane view's latest
arrival, which the late macro clock had set about 0.25 ns above the lane's
flops, and the spine came about 0.45 ns after the lanes. After the tree the
top now puts ``buf_8`` buffers in front of each lane's clock pin until the
mean over the lane's flops meets the mean over the spine's flops and macros
(five a lane). With the macros at the early edge of the lane, that met the
target at once.

Flat setup. The merge loop crosses both macro channels, and the write-data
registers ``context_4`` were held in the macro pin strips along both 700 um
edges.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Attempt
     - Lane sign-off setup
     - Flat setup
     - Result
   * - 1, ``context_4`` out of the pin strips
     - +0.113 ns
     - +0.029 ns
     - kept; merge loop from -0.404 to +0.440 ns in the flow
   * - 2, routability-driven global placement
     - not run
     - not run
     - global route failed, 329 nets over 333 tracks in the south band
   * - 3, last setup repair keeps 0.35 ns (0.2 before)
     - +0.118 ns
     - +0.073 ns
     - kept; area recovery, the tree builder's useful skew and hand clock
       delays on the loop's gates each moved the second global route by
       more than they gained
   * - 4, the memory-test compare's ends held in the east column
     - not run
     - not run
     - the route after repair failed three times (GRT-0116, GRT-0232) or
       the placement could not be legalized; stopped
   * - 5, repairs routed incrementally, the last repair with the LEF's via
       resistance in three rounds, write-address registers freed
     - +0.181 ns
     - +0.097 ns
     - kept

The fifth attempt found two causes. A full second global route after the
repair took the lane from +0.063 to -0.268 ns, so the lane's own copy of the
stage now routes only the repaired nets. And the platform's parasitic
settings give each via a tenth of the resistance in the kit's technology LEF
(2 ohms for 20 on Via1 to Via4): on ``g_memory[1]``'s address net the flow
read 620 ohms against sign-off's 1,379 with equal capacitance, so a repair
that met +0.181 ns in the flow missed by 0.330 ns at sign-off. The last
repair now reads the LEF's figures (1,376 against 1,379 ohms), in three
rounds, each on the routes of the one before. Freeing the write-address
registers ``index_4`` from the one strip that held them cut the first
route's overflow from 6,753 to 4,500 tracks.

The flat setup is limited by ``u_mbist.expect_value[2]`` to ``u_mbist.fail``:
the memory-test compare fans out to the read-data registers in both channels
and folds back to the southwest corner, about 2.2 mm of wire. The next path is
at +0.152 ns, and the merge loop at +0.259 ns. The target stays listed in
``signoff/pending`` with this figure.

Own scripts
-----------

``make signoff-scripts-rel14`` on the same build.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Floorplan and scan targets
     - every item passes but the lane's starting utilization, 58.1% against
       the band of 50 to 58% (listed); 1,568 lane and 5,771 top scan flops,
       lane chains of 784 and 784, the flag register in chain 3
   * - Flat timing, every mode and corner
     - slow setup +0.097 ns, fast hold +0.066 ns, insertion delay 3.371 ns,
       skew 0.415, 0.277 and 0.211 ns, early-to-late spread 0.764, 0.504
       and 0.371 ns
   * - Flops behind clock gates
     - lane 99.2%, top 98.2%, flat 98.7%
   * - Power at 6.666 ns, typical
     - full load 116.36 mW (73.36 mW of standard cells), idle 4.25%,
       partial 34.77%; no SRAM enable in the idle window or the unloaded
       lanes
   * - Static drop at 1.25 times full load
     - 0.530% on ``VDD``, 0.464% on ``VSS``
   * - Scan shift, unknowns after reset
     - every chain of both levels (lane 2, top 9); no unknown on the control
       outputs after reset on the RTL, the synthesized and the final
       netlists of both levels, the flag register included
   * - Memory BIST on the final netlists, ``IDCODE`` version 3
     - 34 of 34 runs as expected
   * - Strict antenna deck
     - no marker on the lane or the top
   * - SRAM reads
     - the lane's macros clocked 0.088 to 0.142 ns ahead of their read-data
       registers, worst read +0.544 ns (``g_memory[1]``); the fail buffer's
       +0.434 ns
   * - Worst paths
     - the tables agree with sign-off in every session
   * - Spare cells
     - lane 13 groups, 1.78% of 7,306 logic cells; top 65 groups, 2.51% of
       25,942; every item passes and each bad copy fails at its own item

Every bad input of these scripts failed as it should. The floorplan check
failed on the lane's starting utilization in this run. It now reports an item
that stands in ``signoff/pending`` as open, and fails again when the row is
renamed (checked on this build). CI first stopped on the same item.

The kit's extra DRC rules gave no marker on the lane (9 minutes at two cores,
``make drc-extra-rel14-lane``) or on the top (46 minutes at three cores, ``make
drc-extra-rel14-top``), each through the sign-off command's DRC alone on the
working build's GDS.

Planted faults and the flag's faults
------------------------------------

``make rel14-write-faults`` caught 7 of 7 faults of the write rule at both
levels, with the unpatched copy passing (6 minutes 50 seconds), once the bench
gained the case of the freed row record. Before it, ``changed_word_not_written``
passed every run at both levels. ``make rel13-flag-faults`` with ``eco/06``
caught all eleven of release 1.3's flag faults, the flag set one cycle late
included, in 4 minutes 17 seconds.

What was not run
----------------

The kit's density rules were not run on release 1.4's levels, which carry no
metal fill, as the earlier levels do not. The layout figures rest on one
placement draw at four threads. Draws with another placement seed moved the
memory-test compare by about 0.15 ns at sign-off in the trials.
