Run 017: release 1.5, rev B's second database
=============================================

Release 1.5 lays out both levels of rev B afresh with release 1.4's function.
It takes release 1.4's two misses back at their causes: the lane's starting
utilization, which release 1.4's kept outline pushed to 58.1%, and the flat
setup of +0.097 ns, which the lane's memory-test compare set. This run
records the builds and draws that decided the layout, the sign-off of both
levels on a working build with ``--record``, and the project's own scripts
on the same build.

.. image:: ../doc/layout_150b2.png
   :width: 640
   :alt: routed lewes_ra of release 1.5, four taller lanes along the north edge, spare groups marked in green

.. image:: ../doc/ra_lane_150b2.png
   :width: 320
   :alt: routed ra_lane of release 1.5, the south band seven rows taller than in release 1.4

Outline
-------

The lane's outline follows release 1.0's sizing rule on rev B's scan-swapped
netlist. The macros, the 100 um column and the strap pitch set the width, and
the core height is the least whole number of rows in which the cells fill no
more than 54% of the core less the macros:
139,589 / 0.54 + 385,067 = 643,565 um2 over 803.04 um is 801.4 um, or 213
rows of 3.78 um (805.14 um). Six rows more than release 1.4 would give 54.01%,
so the rule takes seven. The lane row stays against the top's north edge, and
the spine gives up the height.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4 (run 015)
     - Release 1.5
     - Limit
   * - Lane outline
     - 822.24 x 786.24 um
     - 822.24 x 812.70 um
     - at most 668,300 um2
   * - Lane die area
     - 646,478 um2
     - 668,234 um2
     -
   * - Lane starting utilization
     - 58.1%
     - 53.4%
     - 53 to 55%
   * - Lane south band
     - 65.80 um
     - 92.26 um
     -
   * - Spine height
     - 628.82 um
     - 602.36 um
     -
   * - Spine utilization at the floorplan
     - 27.1%
     - 28.5%
     -

The floorplan check passes every item on both levels: lane chains of 786 and
786 flops, and the top's own segments of chains 0 to 8 of 709, 709, 709,
709, 710, 709, 709, 715 and 94 flops.

Memory-test compare
-------------------

``eco/08`` splits the lane's compare by macro channel, so that no wire of the
compare leaves a channel in the cycle of the read. The flat path that limited
release 1.4, ``u_mbist.expect_value[2]`` to ``u_mbist.fail``, no longer
exists. The mutant draw of both levels falls on the changed lines: at the
lane, ``g_channel[0].expected`` stuck at 0 and ``|channel_mismatch`` stuck at
0, both caught by ``mbist,flag``, the second only through the faults that
``eco/09`` injects.

Flow parasitics
---------------

Every stage of both levels now gives the vias the technology LEF's
resistance each time it reads the platform's parasitic settings. On the
lane's global route this doubled the wire delay into a macro address pin
(0.004 to 0.008 ns on ``g_memory[1]``'s ``B_ADDR[0]``). ``make rel15-flow-slack`` takes each level's ten worst setup endpoints
from sign-off's own table of the functional mode at the slow corner, and
times the same endpoints on the flow's last database with the flow's last
extraction, scaled by corner as the last repair reads it.

.. list-table::
   :header-rows: 1
   :widths: 40 32 9 9 10

   * - Endpoint
     - Startpoint
     - Sign-off
     - Flow
     - Difference
   * - lane ``u_pipe.operand_3[110]/SCD``
     - ``scan_in[1]``
     - +0.430
     - +0.331
     - -0.099
   * - lane ``u_reset_sync.stage1/SCD``
     - ``scan_in[0]``
     - +0.430
     - +0.340
     - -0.091
   * - lane ``u_pipe.read_word[72]``, ``[75]``, ``[76]``, ``[77]``
     - ``g_memory[2]`` read data
     - +0.493 to +0.497
     - +0.479 to +0.483
     - -0.014
   * - lane ``u_pipe.read_word[60]`` to ``[63]``
     - ``g_memory[1]`` read data
     - +0.498 to +0.500
     - +0.475 to +0.477
     - -0.023 to -0.024
   * - top ``u_buffer.u_mbist.g_capture.captured[65]`` to ``[94]``, ten bits
     - ``u_buffer.g_macro[2]`` read data
     - +0.356 to +0.372
     - +0.316 to +0.332
     - -0.038 to -0.041

Two differences exceed 0.05 ns, both on the lane's scan inputs, and the flow
is the pessimistic side. Their budget of 5.2 ns counts from a reference
register at the mean clock arrival, which each session chooses on its own
clock arrivals. The flow's session chooses when it reads the constraints,
before the extracted wires, and takes ``u_pipe.operand_3[100]`` at 1.79 ns,
while sign-off takes ``u_pipe.before_4[39]`` at 1.713 ns. The budget then
starts 0.08 ns later in the flow, and the rest is the capture clock's
arrival (0.01 ns). Every other endpoint agrees within 0.05 ns. In release
1.4 the flow read a macro address net at 620 ohms against sign-off's 1,379,
and a repair that met +0.181 ns in the flow missed by 0.330 ns at sign-off
(run 015).

Draws
-----

Each draw is laid out from synthesis to its last repair at four threads with
the placer's seed, and timed alone by the sign-off command (``make
rel15-draws``, each run ``--only timing`` with its own ``--out``). The share
of edges is the share of the lane's gcell edges on Metal2 to Metal5 that the
first global route overfills, before repair. Release 1.4's lane overfilled
3,990 of its edges, 8.0% by the same count, which the README had given as 6%
of its area from another count that no script kept.

The first draws, with release 1.4's settings on the new outline, failed on
the third seed, and two changes followed, each read from the paths.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - Setup, seeds 1, 2, 3
     - Hold, seeds 1, 2, 3
     - Result
   * - 1, release 1.4's density of 0.62 and last hold aim of 0.02 ns
     - +0.415, +0.371, +0.006 ns
     - +0.102, +0.087, +0.105 ns
     - seed 3 fails setup
   * - 2, density 0.58
     - +0.433, +0.532, +0.492 ns
     - +0.060, +0.057, +0.098 ns
     - passes, hold 7 ps above the bar
   * - 3, last hold aim 0.08 ns
     - +0.182, +0.350, +0.350 ns
     - +0.109, +0.127, +0.098 ns
     - passes, setup given away
   * - 4, last hold aim 0.05 ns
     - +0.429, +0.424, +0.347 ns
     - +0.061, +0.068, +0.098 ns
     - kept

In the first trial seed 3 reached detailed routing at -0.515 ns in the flow,
from +0.223 ns at global route. The merge loop's nets into ``context_4``
detoured around the crowded south band (``_05082_``, an ``a22oi_1``, drove
86 fF with a slew of 1.18 ns), and its first global route overfilled 4,200
tracks against 3,459 for seed 1. The last repair brought the loop to +0.100
ns at sign-off, but its hold repair had meanwhile turned the port buffer of
``scan_in[0]`` into a ``dlygate4sd3_1`` of 0.64 ns for a miss of 0.01 ns, and
the scan input into ``u_reset_sync.stage1`` ended at +0.006 ns. The
placement density had stayed at release 1.4's 0.62, set near that release's
58.1%. At 0.58, near the new starting utilization, the cells spread into the
taller south band and every seed met setup by 0.43 ns or more.

The lane's scan and link inputs set the worst hold at the fast corner in every
draw, and their setup at the slow corner: a capture register behind a late
gated clock needs delay for hold, and the port budget (5.2 ns for
``scan_in``, 4.6 ns for ``in_data``) leaves about a nanosecond for setup on
the same path. The last repair's hold aim of 0.02 ns left +0.057 ns at
sign-off on one seed. An aim of 0.08 ns bought hold with delay cells that
took 0.25 ns of setup on ``scan_in[1]``, so the release aims at 0.05 ns.

The fourth trial's draws, as ``make rel15-draws`` printed them (setup and
hold from each draw's sign-off timing, all modes and corners)::

    seed  setup ns  hold ns  first-route overflow  edges short  share of edges
       1    +0.429   +0.061                  4160         3558            7.0%
       2    +0.424   +0.068                  4125         3540            6.9%
       3    +0.347   +0.098                  4002         3249            6.4%
    PASS draws: every draw meets setup +0.10 ns and hold +0.05 ns

Every draw's global route ends without overflow after repair, and detailed
routing left no violation. Seed 1 is the release's lane. Its worst setup paths
are the two scan inputs (+0.430 ns), then the reads of ``g_memory[2]`` and
``g_memory[1]`` (+0.493 ns); the merge loop has more. A copy of seed 1's
report with its setup set to +0.05 ns fails the table (``make
rel15-draws-bad-input``).

Sign-off
--------

Both levels were signed off on the working build with ``--record``, which
wrote the rows of ``runs/signoff.csv``. The top's first run failed one item,
the capacitance of a spine repeater, ``max_length8604``, at 303.9 fF against
300 fF at the slow corner. Its last repair had routed the net after the
electrical repair. A second electrical round on the extracted routes of the
repaired layout now follows, and found five nets within its 15% margin,
which six resized cells and one buffer mended; the top's slack in the flow
stayed at +0.331 ns.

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
   * - ``ra_lane_150b2``
     - SIGNOFF PASS, 29 checks
     - +0.429 ns
     - +0.061 ns
     - 22.351
     - 22.60 at most
     - 28 of 30, 18 of 20
   * - ``lewes_ra_150b2``
     - SIGNOFF PASS, 31 checks
     - +0.356 ns
     - +0.073 ns
     - 115.05
     - 115.56 at most
     - 26 of 30, 16 of 20

::

    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS ra_lane_150b2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       4 of 4 items passed, 115 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS lewes_ra_150b2: 31 passed; not applicable: rebuilt, faults, record

The lane's die area is 668,234 um2 against its limit of 668,300 um2. Coverage
is 99.36% of lines and 99.09% of branches in the lane, and 99.66% and 99.56%
at the top. The uncovered lines of the lane are the memory test's quit phase,
which a start raised again in the cycle after an abort would reach; a mutant
of its case constant survives. The bench patch was then changed once, to
loop over the checker's matchings with an index, after the simulator's
warning on the loop came after the bench's verdict in the own power runs;
the sign-off bench passes on both levels with it, and the lane's own bench
under the coverage check.

Margins
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Release 1.4 (run 015)
     - Release 1.5
     - Met
   * - lane starting utilization, 53 to 55%
     - 58.1%
     - 53.4%
     - yes
   * - flat setup on the kit's library, at least +0.10 ns
     - +0.097 ns
     - +0.296 ns
     - yes
   * - lane and top sign-off setup, no lower than release 1.4's
     - +0.181 and +0.326 ns
     - +0.429 and +0.356 ns
     - yes
   * - lane macros clocked no later than their read-data registers, slow
     - 0.09 to 0.14 ns earlier
     - 0.04 to 0.08 ns earlier
     - yes
   * - flat skew between late arrivals, slow, at most 0.60 ns
     - 0.415 ns
     - 0.336 ns
     - yes
   * - every draw of the lane, setup and hold at sign-off
     - one draw
     - +0.347 ns and +0.061 ns at worst
     - yes

The flat setup on the kit's library is now limited by the fail link, from
``fail_data[92]`` into ``u_ingress.beat_valid`` at +0.296 ns, whose budget of
2.8 ns counts from the flat mean clock arrival. The next are the reads of the
fail buffer's macro 2 into the memory-test capture register,
``u_buffer.u_mbist.g_capture``, at +0.317 ns flat and +0.356 ns at the top's
sign-off. The lane's worst paths are its scan inputs and macro reads (Draws).
The lane's macros are clocked 0.04 to 0.08 ns ahead of their read-data
registers, less far than in release 1.4's draw, and the worst read has
+0.493 ns.

Power
-----

.. list-table:: Full-load power at sign-off
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Release 1.4 (run 015)
     - Release 1.5
     - Goal
   * - ``ra_lane_150b2``
     - 22.376 mW
     - 22.351 mW
     - 22.60 mW
   * - ``lewes_ra_150b2``
     - 114.42 mW
     - 115.05 mW
     - 115.56 mW

The project's own table at the typical corner gives 116.99 mW at full load
(116.36 in release 1.4), idle 4.53% and partial load 35.24% of the
standard-cell power (Lewes-RA power and IR drop, Release 1.5).

Own scripts
-----------

``make signoff-scripts-rel15`` on the same build. Its power items failed at
first: the bench patch's loop drew a simulator warning after the bench's
verdict in the window logs, which the power check reads as a bench that did
not pass. With the loop changed they passed, and the power items ran again
alone.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Floorplan and scan targets
     - every item passes, the lane's starting utilization 53.4% in the band
       of 50 to 58%; 1,572 lane and 5,773 top scan flops, lane chains of 786
       and 786
   * - Flat timing, every mode and corner
     - slow setup +0.296 ns, fast hold +0.072 ns, insertion delay 3.409 ns,
       skew 0.336, 0.233 and 0.195 ns, early-to-late spread 0.701, 0.468
       and 0.356 ns
   * - Flops behind clock gates
     - lane 99.2%, top 98.1%, flat 98.7%
   * - Power at 6.666 ns, typical
     - full load 116.99 mW (73.99 mW of standard cells), idle 4.53%,
       partial 35.24%; no SRAM enable in the idle window or the unloaded
       lanes
   * - Static drop at 1.25 times full load
     - 0.492% on ``VDD``, 0.460% on ``VSS``
   * - Scan shift, unknowns after reset
     - every chain of both levels (lane 2, top 9); no unknown on the control
       outputs after reset on the RTL, the synthesized and the final
       netlists of both levels, the flag register included
   * - Memory BIST on the final netlists, ``IDCODE`` version 3
     - 35 of 35 runs as expected, ``lane1_macro2_last_read`` included
   * - Strict antenna deck
     - no marker on the lane or the top
   * - SRAM reads (``make sram-reads``)
     - the lane's macros clocked 0.039 to 0.082 ns ahead of their read-data
       registers, worst read +0.493 ns (``g_memory[2]``); the fail buffer's
       +0.390 ns
   * - Worst paths
     - the tables agree with sign-off in every session
   * - Spare cells
     - lane 13 groups, 1.70% of 7,644 logic cells; top 68 groups, 2.64% of
       25,768; every item passes and each bad copy fails at its own item

Every bad input of these scripts failed as it should.

Planted faults
--------------

``make rel15-compare-faults`` applies each fault of the split compare to its
own copy of release 1.5's sources. Both levels' sign-off benches and release
1.5's memory-test fault runs on the copy's RTL judge it, and the unpatched
copy must pass all of them first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Caught by
   * - ``channel_dropped``, channel 1's mismatch kept from ``fail``
     - ``mbist,flag`` at both levels, and the memory-test runs of every fault
       in a channel-1 macro
   * - ``early_done``, ``done`` when the first compare stage empties
     - ``mbist,flag`` at both levels, and the memory-test run
       ``lane1_macro2_last_read``
   * - ``expected_zero``, channel 1's expected value held at zero
     - ``mbist,flag`` at both levels, and every memory-test run

Release 1.4's seven planted faults of the write rule, run on release 1.5's
sources and bench with release 1.5's configurations, were all caught at both
levels, ``changed_word_not_written`` by ``rules,killed`` as before.

Without ``eco/09`` the benches missed the first two, and only the memory-test
runs caught them. The memory-test fault runs held no fault that only the last
read of the last element finds, so release 1.5's list adds
``lane1_macro2_last_read``, a coupling fault in lane 1's macro 2: a write of 0
to address 0 sets bit 7 of address 255, which only element 5's last read
sees. Of the 1,280 compares of lane 1 on the RTL exactly one mismatched. With
``done`` raised early the run reports no failing group. A ``done`` one cycle
early, on the edge of ``fail``, is seen by no check, since ``done`` passes one
more register than the fail bits on its way to the TAP.

What was not run
----------------

The kit's density rules were not run on release 1.5's levels, which carry no
metal fill, as the earlier levels do not. The kit's extra rules ran on the
lane's GDS through the sign-off command's DRC alone (``make
drc-extra-rel15-lane``) and gave no marker in 466 seconds at two cores, and
on the top's GDS (``make drc-extra-rel15-top``) no marker in 36 minutes
(2,187 seconds) at three cores. The
figures of this run rest on the working build at four threads a stage; the
release run (run 018) builds them again from a clean clone.
