Lewes-RA design review
======================

The plan of Lewes-RA was reviewed before any design work, from the
requirements and the plan alone. A finding stands only with a concrete case
that fails. Every finding below has been answered in the plan, in the
Lewes-RA interface specification or in the Lewes-RA specification, and each
names the testbench run (by its plusargs) and the check of the release run
(run 007) that covers it. Cases R1 to R11 come from the first review, C1 to C4
from a second pass over the revised plan, and C5 from the power analysis of
the first full pass.

.. list-table::
   :header-rows: 1
   :widths: 6 44 9 26 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Fails (r,c1) and (r,c2) four slots apart, on a device with no spare
       row and one spare column. The second reads the context before the
       first one's write reaches the macro, and no forwarding source still
       holds the first result, so the device is left repaired with one column
       instead of killed.
     - high
     - The write goes from the merge register, and the operand stage forwards
       from a history of the contexts written that covers every write from a
       read's issue edge up to the edge that commits it. Packets and sweep
       reads take the same path.
     - ``test=forwarding``, run 007
   * - R2
     - With three spare rows and three spare columns, a row failing at four
       columns fills the column records with its first three cells, and its
       fourth kills the device although that cell makes the row must-repair.
     - high
     - A record bitmap. The must-repair test runs before allocation, a
       promoted line allocates nothing on the other side, and records left
       with no fail are released. Line counts are distinct cells.
     - ``test=rules``, run 007
   * - R3
     - Two devices with one spare row and two spare columns reach the same
       line counts, yet need different repairs, so no solution built from
       counts is right for both.
     - high
     - The bitmap keeps which row goes with which column, and the sweep
       reports must-repair lines and sparse cells.
     - ``test=rules``, run 007
   * - R4
     - A configuration packet marked by a 97th qualifier bit comes back from
       the 96-bit fail buffer as two fails.
     - high
     - No qualifier pin. A beat whose two I/O masks are zero is a packet.
     - ``test=buffer``, run 007
   * - R5
     - Timed from the ``clk`` pin, the kill port register, clocked 4.9 ns
       late, misses its 3.0 ns output budget by about 1.5 ns.
     - medium
     - Budgets on ``clk`` and ``host_clk`` count from the mean clock arrival
       at the block's registers, and the TAP budget from the ``tck`` pin.
     - port budgets and port register skew at sign-off, run 007
   * - R6
     - The lane as first drawn, 820 x 1,150 um with its four macros, starts
       at 45.7% utilization instead of 54%.
     - medium
     - Lane of 800 x 1,070 um in a die of 3,360 x 1,400 um, with the outline
       recomputed from the scan-inserted netlist at RTL freeze.
     - the floorplan check, run 007
   * - R7
     - The hops from the ingress to the fail buffer (1.7 mm) and from lane 0
       to the kill map (2.6 mm) were said to need extra pipeline stages.
     - none
     - Rejected. Repeated wire costs about 0.5 ns a millimetre at the slow
       corner, so 2.6 mm takes about 1.3 ns of a 7.5 ns cycle.
     - spine paths at sign-off and ``test=latency``, run 007
   * - R8
     - The merge loop budget left out the 5% derate on its logic.
     - low
     - The budget is 6.0 ns of logic after the derate.
     - merge loop paths at sign-off (worst-path tables), run 007
   * - R9
     - A core reset alone, with nine words in the result FIFO, moves the Gray
       write pointer by several bits at once, so the host side reads stale
       words while the core is in reset.
     - high
     - Either reset clears both sides of the result FIFO. Its words are lost,
       and ``res_valid`` stays low until both sides are out of reset.
     - ``test=resets``, run 007
   * - R10
     - After one kill in an idle lane the lane clock gate closes, so the
       returning kill credit is never counted. More isolated kills than the
       kill queue holds stall the lane for good.
     - high
     - The lane's boundary input registers and credit counters run on the
       free-running clock branch, and the gate enable includes every pending
       credit.
     - ``test=buffer`` (isolated kills in an idle lane, result credits after
       a sweep), ``test=mbist`` (MBIST started with every lane idle), run 007
   * - R11
     - A lane with few enabled devices finishes its sweep early, and a second
       ``END_TEST`` sends its new words ahead of another lane's first ones.
     - medium
     - The results unit holds each lane at its end-of-sweep marker until all
       four reach theirs, then sends the ``END`` word and releases them.
     - ``test=config``, run 007
   * - C1
     - With two spare rows and two spare columns, the fails (A,1), (A,2),
       (B,3), (C,3), (D,3) and (E,4) kill the device, although column 3 and
       row A leave one spare for the cell (E,4). Row A only became
       must-repair when column 3 took a spare, and it was not tested again.
     - high
     - Retest steps after every promotion (interface specification, Device
       context and merge rules).
     - ``test=rules``, run 007
   * - C2
     - A ``CFG_DEVICE`` clear reaches the kill map ahead of an older kill of
       the same device, and the kill then sets the bit again.
     - high
     - The clear travels through the lane's kill link, in order with the
       lane's kills.
     - ``test=config``, run 007
   * - C3
     - Each reset cleared result FIFO registers of the other domain
       asynchronously, while that domain's clock was still running.
     - high
     - The other domain sees the reset only through a synchronizer that
       samples it as data. It stops, clears its pointer and resumes when both
       sides are out of reset.
     - ``test=resets``, run 007
   * - C4
     - The core reset that must follow MBIST starts MBIST again, because
       ``start`` is still high in the ``tck`` domain.
     - medium
     - ``start`` is a level, and the ``clk`` side ignores it until it has seen
       it low since its own reset.
     - ``test=mbist``, run 007
   * - C5
     - With the lanes idle, the spine's tree still drove 979 inferred gates
       and 324 free-running flops in every cycle, and idle standard-cell power
       was 16.8% of full load against 15%.
     - medium
     - Five unit gates in the spine with enables from top registers, and
       free-running heads that catch words and credits arriving at a stopped
       unit (the spine's form of R10).
     - power of the workloads, ``test=buffer``, the units' own assertions and
       ``make unit-clock-checks``, run 007

The top level's share of the static IR-drop budget, 1.2%, could not be
checked against a case, since it rests on the TopMetal1 trunks in the lane
channels and on a full-load power figure that did not exist when the plan was
reviewed. The first full sign-off run measured 2.5% on the spine with the
trunks alone. With the top's TopMetal1 straps joined to the lanes' straps the
drop at the full-load workload, fed at the ten supply taps, is 0.233% on
``VDD`` and 0.213% on ``VSS`` (run 007).

The 150 MHz grade
-----------------

The plan of release 1.2, the 150 MHz grade, was reviewed in one pass on
limits, budgets and mode changes, read against the released records at
6.666 ns. Each case below names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 9 26 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The SRAM read against 6.666 ns. The slow Liberty gives 5.25 to
       5.57 ns from clock to output, which leaves about 0.6 ns for the
       capture register, its wire and the clock difference between the macro
       and the register. A reading of five paths a level also missed the
       paths below +0.95 ns that fail at the new period, such as release
       1.1's count into the ``END`` word (about -0.62 ns flat).
     - high
     - Every endpoint of run 009 below +0.95 ns was listed by cause and fixed
       at its cause (run 010). The read-data registers stay at the macro pins
       with no logic between, and ``make sram-reads`` lists the worst read of
       each of the 19 macros with the macro's and the register's clock
       arrival.
     - ``make sram-reads``, the grade's worst-path table, run 011
   * - G2
     - A gate of 5% of the period at placement lets -0.33 ns through, while
       runs 002 and 007 lost 0.54 ns (lane) and 0.22 ns (top) between
       placement and sign-off, and ideal clocks hide the macro-to-register
       clock difference and the early gate clock.
     - high
     - Ideas were judged after the trial tree with propagated clocks, and the
       grade's last repair reads the routed parasitics as sign-off scales
       them, which took the lane's sign-off slack from +0.037 ns to +0.253 ns
       on one layout (run 010).
     - placed, routed and sign-off slack of each level in run 011
   * - G3
     - The project's own power runs took the bench's default of 7.518 ns, so
       the grade's power and its drop at 1.25 times full load would come from
       133 MHz activity, about 11% low.
     - medium
     - Every own run takes ``+period_ns`` from the design description in use,
       and the power check fails when a bench log gives another period than
       the top's constraints.
     - ``make power-period-bad-input``, seen to fail on release 1.1's bench
       runs at 7.518 ns against the grade's constraints, and on the grade's
       runs against the 133 MHz constraints
   * - G4
     - With the bench locked, no survivor can get a better test, and the top
       meets its mutant bar (26 of 30) with nothing in hand, so an RTL change
       for timing could leave a survivor that nothing can answer.
     - medium
     - The grade closed in the layout with release 1.1's RTL unchanged, and
       both levels' mutant checks ran on the grade's RTL.
     - mutant figures of ``ra_lane_150`` and ``lewes_ra_150``, run 011
   * - G5
     - Spare cells spread evenly put about two fifths of the lane's groups in
       the macro channels, where the read and write registers have about
       0.4 ns and the upper channel carries 340 nets on 368 tracks.
     - medium
     - Spares stand in the lane's south band and side column and in the
       spine only, outside the buffer macros' pin strip and the bands under
       the lanes. The spare check fails on a count under 1.5%, a group that
       lacks a kind and an empty window of 200 um.
     - ``make check-spares`` and its eight bad copies, the layout picture,
       run 011

Release 1.3
-----------

Release 1.3 changes the grade's top in metal alone, from its spare cells.
Each case below names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 9 26 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The bench takes the new ``IDCODE`` and bit 47 as a patch on the
       locked bench. A patch that only relaxes a check would pass on any
       RTL.
     - high
     - The patched bench expects ``32'h20A01001`` in every ``IDCODE`` read and
       the flag, set or clear, in every ``END`` word. On release 1.2's RTL it
       fails in four runs (``resets``, ``mbist,flag`` and both ``random``
       seeds).
     - ``eco/04_bench_end_flag.patch``, ``make rel13-flag-faults``, run 014
   * - M2
     - A run that begins on the edge that sends an ``END`` word. Set must
       win, the word must carry the flag as it was, and the next word must
       report the run. No output shows that edge.
     - high
     - The bench repeats one sweep with the run's start moved a cycle at a
       time across the window that holds the edge. Each run must be reported
       in exactly one of the two words, and the report must move once.
       Planted faults with clear winning, and with the word taking the new
       flag, are caught. A flag set one cycle late is caught only once
       the bench predicts the edge from the specification's sweep timing,
       as release 1.4's ``eco/06`` does.
     - ``+test=mbist,flag``, ``make rel13-flag-faults`` (10 of 11 caught
       with release 1.3's bench, 11 of 11 with release 1.4's ``eco/06``,
       run 015)
   * - M3
     - The flag flop's clock. On the trunk or a unit clock gate's input it
       arrives about 0.4 ns early against the spine's flops. On the fail
       link registers' leaf it shares their hold margin (+0.068 ns flat).
       Flat skew is 0.655 of 0.7 ns.
     - high
     - The flop joins a leaf that drives flops alone, none of the fail
       link's, with an arrival within 0.05 ns of the median over the top's
       flops: ``clknet_leaf_28_clk``, 3.058 ns against 3.090 ns at the slow
       corner. Flat skew, insertion delay and hold are unchanged.
     - clock leaf report, ``make check-flat-timing``, runs 013 and 014
   * - M4
     - The flag flop is a spare, which the scan, gated-flop and spare checks
       set aside by name. It would pass as a spare while it serves a
       function.
     - medium
     - The ECO's list of the spare flops in use names the flop, with its
       reason, as the one functional flop outside the chains. The spare
       check sets the spares in use aside by the ECO's list and counts the
       free ones.
     - ``make check-floorplan``, ``check-gated-flops``, ``check-spares``,
       run 014
   * - M5
     - The router routes every net whose pins change again, and moves nets
       off their guides' layers, so a metal-only change could touch Metal5
       and the top metals through a changed net with wire there, or through a
       new net.
     - high
     - Nets with wire on the held layers are kept out of the patch where
       another net of the same value, a complement, or a tie on the driving
       gate serves. The route runs with the held layers' tracks taken away.
     - sign-off ``frozen`` (layers), ``make rel13-masks``, runs 013 and 014

Release 1.4
-----------

Release 1.4 lays out both levels of the grade afresh, with each lane macro
written only where its word changes. Its plan was reviewed in one pass on
ordinary operation, mode changes and budgets, read against the released RTL,
specification, power records and the SRAM's typical Liberty. Each case below
names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 9 26 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - The top's ``power_mw`` is its own cells (about 25.1 mW) and four times
       the lane's own run. With the lane 10% below release 1.3 (26.9 mW) the
       top comes to 132.7 mW, 8.3% below, and misses 130.2 mW. A fresh sparse
       cell changes three or four of the four words, so the saving rests on
       covered fails and fails for killed devices.
     - high
     - The lane's goal is derived from the top's, at most 26.2 mW, and both
       configurations hold ``power_mw`` as a goal. The words changed per fail
       over the full-load window are counted by the model before layout.
     - sign-off ``goals`` of ``ra_lane_150b`` and ``lewes_ra_150b``, the
       window counts of ``+test=workload``, run 015
   * - B2
     - A device with one spare row and no spare column. Its first fail on
       row 5 promotes the row and allocates a record in macro 0, and the
       retest step that follows changes nothing. Enables taken from the last
       step alone write no word, the promotion is lost, and a later fail on
       row 6 promotes again instead of killing.
     - high
     - The compare reads ``before_4``, the operand of the fail's own step,
       which the retest steps leave alone, so the words written are those
       changed over all the steps.
     - the macro checker in ``+test=rules,killed`` (a promotion followed by
       its kill), ``make rel14-write-faults`` (``last_retest_step``)
   * - B3
     - ``CFG_DEVICE`` and the clear of the initialization load no operand. A
       compare after L4 then meets another device's stale context, and a
       device configured again after a must-repair column keeps the column,
       since the fresh context's zero words equal the stale zeros.
     - high
     - Both always write all four words. Only fails and the sweep's clears
       may skip a word, compared with the operand that the bypass selects.
     - ``+test=config`` (a must-repair column configured again and failed on
       that column), ``+test=resets`` and ``+test=mbist,flag`` (sweeps after
       a core reset in mid-traffic and after an aborted memory test),
       ``make rel14-write-faults`` (``config_word_skipped``,
       ``clear_word_skipped``, ``stale_operand``)
   * - B4
     - A mutant that forces a write enable to the commit, or removes a read
       suppression, changes nothing at the ports, so it survives the locked
       bench, and the lane stands one above its bar.
     - medium
     - Release 1.4's bench patch checks each lane macro's read and write
       enables and write data, cycle by cycle, against the model's
       operations. The bench may not reach inside the design, so the
       configurations name a model of the macro that reports its pins to the
       bench.
     - sign-off ``bench`` and ``mutants`` of both levels, ``make
       rel14-write-faults``, run 015

Release 1.5
-----------

Release 1.5 lays out both levels of rev B again, with the lane's outline
sized by the specification's rule and the lane's memory test compare split
by macro channel. Its plan was reviewed in one pass on ordinary operation,
limits, mode changes and budgets, read against release 1.4's RTL, memory test
engine, floorplan scripts, configurations and records. Each case below names
the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 9 26 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The grade's lane limits hold the die area to 646,478 um2, the frozen
       lane of 822.24 x 786.24 um. Six more rows make the lane 665,126 um2,
       and even one more row fails that limit, while in the frozen outline
       54% would need about 9,900 um2 fewer lane cells. A lane sized again
       under the grade's limits cannot pass.
     - high
     - Release 1.5's lane configuration includes limits of its own, those
       of the grade except the die area, at most 668,300 um2 (seven rows
       taller), recomputed at 54% on rev B's netlist. The top keeps the
       grade's limits and its frozen outline.
     - sign-off ``goals`` of ``ra_lane_150b2``, the floorplan check's
       starting utilization (53.4%) in run 017, and the release run with
       the locked files beside the clone from the first configuration on,
       run 018
   * - D2
     - Every memory test of the locked bench is fault-free, so a mutant that
       keeps one channel's mismatch from ``fail`` survives, and the top
       stands at exactly 26 of 30. The top bench already has twelve runs,
       the most that the sign-off command allows, so a new memory test run
       would fail the bench check.
     - medium
     - Release 1.5's bench patch adds, inside the existing ``mbist`` runs,
       two memory tests at each level, each with a fault planted through the
       macro model in one macro of a different channel, and expects the
       lane's fail at the TAP or at the lane's port.
     - ``eco/09_bench_mbist_faults.patch`` (``+test=mbist,flag`` and the
       lane's ``+test=mbist``), the mutant figures of ``ra_lane_150b2`` and
       ``lewes_ra_150b2``, ``make rel15-compare-faults``
   * - D3
     - A rule that every draw closes in the flow passes a draw at +0.02 ns
       there, which would read about -0.06 ns flat (estimated from release
       1.4's +0.181 ns in the lane against +0.097 ns flat). Taking the best
       of three draws also hides the sensitivity that caused release 1.4's
       miss.
     - medium
     - Every draw must reach a lane setup slack of at least +0.10 ns and a
       hold slack of at least +0.05 ns in the sign-off command's timing, and
       the release takes the flow's own draw, not the best.
     - ``make rel15-draws``, the three draws' table in run 017

Release 1.6, derivative Q
-------------------------

Derivative Q lays release 1.5's top netlist out again in a slot of
1,728.00 x 2,457.00 um, on release 1.5's lane as released. Its plan was
reviewed in one pass on the outline, the supply grid, the spine, the power
and the reuse of the lane turned MX, read against release 1.5's floorplan
and grid scripts, configurations and records. Each case below names the run
or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 9 26 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q1
     - With release 1.5's grid the current from the north taps reaches the
       spine and the south row on upright TopMetal1 alone (0.021 ohm a
       square). Modelled with the north row, spine and south row drawing
       39%, 22% and 39% of 95.9 mA, the drop at full load is about 1.45%,
       over the top's 1.2%, and about 2.3% in all at 1.25 times full load.
       An upright ``VDD`` strap from ``VDD``'s rail, which lies north of
       ``VSS``'s, would cross ``VSS``'s rail.
     - high
     - Upright TopMetal2 straps, drawn by script, 8 um wide over every lane
       TopMetal1 pin and spine trunk of the same net (4 um in the squeezed
       pairs of the margins and channel), modelled at about 0.43%. ``VDD``'s
       straps end 5 um south of ``VSS``'s rail and take their current from
       the TopMetal1 under both rails.
     - sign-off ``ir`` and ``grid`` of ``lewes_ra_150q`` (0.379% on ``VDD``,
       0.272% on ``VSS`` at full load), the own drop at 1.25 times full load
       (0.719% and 0.538%) and the IR maps, run 019
   * - Q2
     - Each lane's pin groups span about 380 um around its clock pin, so a
       703 um buffer macro fits in no gap between them, and a stack at the
       east end of the spine would cover every link pin of lanes 1 and 3. The
       stack of three macros with a pair channel needs about 560 um of the
       spine, which leaves about 70 um for the strips.
     - high
     - No buffer macro stands in front of a lane's pin groups. The stack is
       centred in the spine's middle band toward the east, between strips of
       at least 110 um (143.83 and 149.60 um), and the spine is 812.00 um
       high with its cells at 45.6%.
     - the floorplan check's ``strips``, ``pin groups`` and ``spine
       utilization`` items and their bad inputs, and the placed trials'
       global-route overflow and congestion map, run 019
   * - Q3
     - "The outline is fixed at the first placed trial that meets timing"
       leaves the chip's slot open after RTL freeze, and an outline 69 um
       taller than first announced would still pass the area goal.
     - medium
     - The slot is fixed in the plan at 1,728.00 x 2,457.00 um (650 rows),
       and the floorplan check holds its width and height and the lanes'
       places and orientations.
     - the floorplan check's ``slot``, ``macros`` and ``channels`` items
       and their bad inputs (an outline one row taller, a south lane in R0,
       lanes apart), and sign-off ``goals`` on ``die_area_um2``
   * - Q4
     - The locked power goal is release 1.5's own 115.05 mW, so the top's
       own power may not rise at all from its 25.65 mW, while the relayout
       from release 1.4 to 1.5 alone moved it by +0.73 mW and the derivative
       adds a clock climb of about 0.8 mm.
     - medium
     - The top's own power is budgeted at 25.65 mW and read at the first
       trial that reached sign-off. The shorter spine pays for the climb:
       lane links under 1 mm and a shorter trunk.
     - sign-off ``power`` and ``goals`` of ``lewes_ra_150q`` (113.28 mW,
       the top's own cells 23.88 mW) and the power table by kind, run 019
   * - Q5
     - The reused lane's LEF has no ``SYMMETRY`` line and is release 1.5's,
       not to be regenerated. If a tool refuses the lane turned MX, the
       south row cannot be built as planned.
     - medium
     - A floorplan trial with the south row turned MX goes first, through
       placement, routing and the sign-off command's ``macros`` and
       ``placement`` checks. The trial passed them, and the first full
       sign-off then found the GDS stream's lanes misplaced, which the
       stream's LEF path caused, not the symmetry.
     - the MX trial and the first sign-off in run 019

Release 1.7, derivative R2
--------------------------

Derivative R2 sets ``RECORDS`` to 2 and holds each lane's contexts in two
256x32 macros and one 256x16 macro, in an outline sized from its own cells.
Its plan was read against release 1.5's patched RTL, the locked bench and
bench patches, the specification's merge rules and two-record limits, the
kit's two-port views and release 1.5's floorplan and records. Each case
below names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 9 26 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - With two records, spares (1, 3) and fails (5,10), (5,20), (5,30), the
       row's two cells stay below three spare columns, so the third cell is
       sparse, needs a third column record and is killed by K3, although one
       spare row repairs the device.
     - high
     - The derivative is a part for devices with at most two spares of each
       kind, where a row's third cell promotes it. ``CFG_DEVICE`` still
       accepts three, and the interface specification and the integration
       notes state the kill. Promoting a found line when its records run out
       would change the merge rules and the loop, and was not taken.
     - the bench's directed cases with spares (1, 2), row promoted at its
       third cell, and with spares (1, 3), K3 at (5,30), each at forwarding
       distances 0 to 6 and within one beat (``eco/11``), run 021
   * - T2
     - Four lanes of about 822 um at an 850 um pitch fix the width at
       3,428.16 um, and the area goal of 3,918,600 um2 allows at most 1,143
       um of height, so the outline cannot be the mission's 2.4:1.
     - medium
     - The derivative is a separate part with its own ``IDCODE``. Release
       1.5 keeps the mission's outline, 19 SRAMs and four macros a lane, and
       the README and integration notes state the derivative's outline,
       memories and goals as its own targets.
     - the floorplan check's lane and spine utilization, ``macros`` and
       channel items and their bad inputs, and sign-off ``goals`` on
       ``die_area_um2`` (3,446,946 um2), run 021
   * - T3
     - The locked memory-test fault cases assume four 32-bit lane macros: a
       stuck bit 20 in lane 2's macro 2, now the 16-bit macro, and a
       coupling fault in macro 3, which no longer exists. The macro checker
       expects 16 probes and finds 12.
     - high
     - The derivative's bench patch retargets them with the same march and
       read counts: bit 4 of lane 2's 16-bit macro (2 reads changed, last
       address 0) and bit 15 of the lane bench's macro 2 (1 read changed,
       address 255), and the checker expects 12 probes of two widths.
     - the ``mbist,flag`` run and the lane bench's ``mbist`` run
       (``eco/11``), and memory BIST with 32 planted faults on the final
       netlists, run 021
   * - T4
     - At two records the locked directed cases of promotion and retest
       (the forwarding run's promotion of each record, the row of four cells
       with spares (3, 3), the rules run's R2, R3 and C1) are killed by K3
       before they promote, so they pass without testing promotion.
     - high
     - Two-record versions that stay within two records, at forwarding
       distances 0 to 6 and within one beat: a row promoted at its third
       cell, two devices with equal counts and different repairs, and a
       retest in which row A is promoted and then column 1.
     - the forwarding run's two-record block (``eco/11``) and the mutant
       draws on the derivative's merge unit at both levels, run 021
