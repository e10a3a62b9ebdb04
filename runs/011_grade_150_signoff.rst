Run 011: sign-off of the 150 MHz grade
======================================

Both levels of the grade were built at their final layout and signed off on a
working build: the sign-off command ran on ``ra_lane_150`` and then on
``lewes_ra_150`` with ``--record``, which wrote the figures of
``runs/signoff.csv`` (commits 311414f and fd9fb8e), and the project's own
scripts ran on the same build (``make signoff-scripts-grade``). The layout is
that of run 010 with the grade's lane port budgets and the top's hold repair
of the fail link described below. The release runs
from clean checkouts are run 012.

.. image:: ../doc/layout_150.png
   :width: 640
   :alt: routed lewes_ra of the 150 MHz grade, spare groups marked in green

.. image:: ../doc/ra_lane_150.png
   :width: 320
   :alt: routed ra_lane of the 150 MHz grade, spare groups in the south band and side column

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (slow)
     - Hold (fast)
     - Clock arrival (slow)
     - IR drop, full load
     - Mutants
   * - ``ra_lane_150``
     - SIGNOFF PASS, 29 checks
     - +0.182 ns
     - +0.095 ns
     - 1.442 ns
     - 0.163%
     - 27 of 30, 17 of 20 (28 and 18 with the lane's bench)
   * - ``lewes_ra_150``
     - SIGNOFF PASS, 31 checks
     - +0.295 ns
     - +0.071 ns
     - 3.058 ns
     - 0.240%
     - 26 of 30, 17 of 20

From the top's report::

    PASS  frozen       4 of 4 items passed, 204 s
    PASS  slack        69 of 69 items passed, 202 s
    PASS  lvs          11 of 11 items passed, 645 s
    PASS  drc          3 of 3 items passed, 713 s
    PASS  ir           2 of 2 items passed, 835 s
    PASS  mutants      2 of 2 items passed, 998 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS lewes_ra_150: 31 passed; not applicable: rebuilt, faults, record

Its ``frozen`` items hold the ports, pins, pin order and outline to release
1.0's routed top, each with no change.

Placement to sign-off
---------------------

The loss between placement and sign-off, which the review of the grade asked
for, at the slow corner. Detailed placement is timed with ideal clocks, the
tree stage with propagated clocks, and the flow's stages on the kit's cell
library with estimated or nominal parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - Detailed placement
     - After the tree
     - Global route
     - Routed, flow's last report
     - Sign-off
   * - ``ra_lane_150``
     - +0.489 ns
     - +0.246 ns
     - +0.169 ns
     - +0.323 ns
     - +0.182 ns
   * - ``lewes_ra_150``
     - +0.553 ns
     - +0.359 ns
     - +0.371 ns
     - +0.345 ns
     - +0.295 ns

The lane lost 0.31 ns and the top 0.26 ns from placement to sign-off, against
0.54 and 0.22 ns in runs 002 and 007. Most of the lane's loss appears at the
tree, where the clock-gate enables meet the early gate clock.

Fail link hold, flat
--------------------

With the layout of run 010 and the new port budgets, the flat timing script
failed hold at the fast corner by 2 ps on ``fail_data[78]`` into
``u_ingress.beat_data[78]``. The top's sign-off counts the port budgets from
the mean clock arrival over its own registers (1.332 ns at the fast corner),
and the flat timing from the mean over every register, the lanes' too
(1.143 ns in the flow's clock report), so a fail link input arrives 0.19 ns
earlier against the link register in the flat view. The top's last hold
repair now gives the 96 link registers 0.25 ns more hold uncertainty, and the
flat hold slack is +0.068 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - flat hold, fast corner
     - -0.002 ns (``fail_data[78]``)
     - +0.068 ns
   * - top setup at sign-off, slow
     - +0.297 ns
     - +0.295 ns
   * - top hold at sign-off, fast
     - +0.072 ns
     - +0.071 ns

Own scripts
-----------

``make signoff-scripts-grade`` ran on this build in 23 minutes at four
threads. Every target passed but the worst-path table, whose miss is given
below, and each bad input failed as it should. After the table's fix (commit
57446da) ``make worst-paths-bad-input`` passed on the same build.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets
     - every item passes; lane starting utilization 53.8%, channels 27.76 um,
       26 spare flops in the lane and 130 in the top set aside
   * - Flat timing, every mode and corner (kit's cell library)
     - worst setup +0.057 ns (slow, ``u_pipe.operand_3[71]`` to
       ``u_pipe.context_4[1]`` in each lane), worst hold +0.068 ns (fast)
   * - Insertion delay, flat
     - 3.391 ns at most at the slow corner (limit 5.1 ns)
   * - Skew, flat, between late arrivals
     - 0.655 ns slow, 0.448 ns typical, 0.331 ns fast (limit 0.7 ns)
   * - Early-to-late spread, flat, both derates (informative)
     - 0.997 ns slow, 0.666 ns typical, 0.481 ns fast
   * - Flops behind clock gates
     - lane 99.2%, top 98.2%, flat 98.7% (limit 92%)
   * - Power, typical corner, benches at 6.666 ns
     - full load 71.88 mW of standard cells and 74.72 mW of macros, idle
       4.2% (limit 15%), partial 35.1% (limit 40%); no SRAM enable in the
       idle window or the unloaded lanes
   * - Static drop at 1.25 times full load, lane and top added
     - 0.516% on ``VDD``, 0.494% on ``VSS`` (limit 2%)
   * - Scan shift
     - lane 2 chains, top 9 chains of 1,498 to 1,504 and 158 bits, every
       pattern through
   * - Unknowns after reset
     - none on the control outputs, on the RTL and both netlists of each level
   * - Memory BIST through the TAP on the final netlists, at 6.666 ns
     - 34 of 34 runs as expected
   * - Strict antenna deck
     - no marker in either GDS
   * - Spare cells
     - lane 13 groups, 1.82% of 7,125 logic cells; top 65 groups, 2.53% of
       25,661; every kind in every group, every window of 200 um filled;
       each of the eight bad copies fails at its own item
   * - Own benches' period
     - every window and dump log at 6.666 ns; the grade's logs fail against
       the 133 MHz constraints (``make power-period-bad-input``)
   * - SRAM reads
     - every macro met, worst +0.182 ns in the lane and +0.366 ns in the
       fail buffer (below)
   * - Worst-path table
     - first run: the top's func and mbist slow setup read +0.2963 ns in the
       table's session against +0.2950 ns at sign-off, over the table's 1 ps,
       since the session read the netlist and took a mean clock arrival
       (3.0572 ns) 1.2 ps off sign-off's (3.0584 ns), which moves the fail
       link's budget; with the level sessions reading sign-off's own
       database, every session agrees (+0.2950 ns), and the bad input fails

Worst paths of the grade
------------------------

From ``make worst-paths`` on the sign-off runs' netlists, parasitics and cell
library, setup at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Slack (ns)
     - Startpoint -> endpoint
     - What limits it
   * - ``ra_lane_150``
     - setup
     - +0.182 to +0.205
     - ``g_memory[1]`` ``A_DOUT`` -> ``u_pipe.read_word[51..63]``
     - the SRAM's clock to output (5.63 ns), and its clock 0.20 ns later than
       the read-data registers'
   * - ``ra_lane_150``
     - hold
     - +0.096 to +0.099
     - ``u_pipe.history_context`` and scan data hops
     - the repair's 0.05 ns margin at the fast corner
   * - ``lewes_ra_150``
     - setup
     - +0.296, +0.367
     - ``fail_data[18]``, ``fail_data[33]`` -> ``u_ingress.beat_data``
     - the link's 2.8 ns budget and a buffer of the smallest size on
       190 to 200 fF of wire from the east edge (1.13 ns)
   * - ``lewes_ra_150``
     - setup
     - +0.366
     - fail buffer ``g_macro[1]`` ``A_DOUT`` -> memory test capture
     - the SRAM's clock to output (5.58 ns), the macro clocked 0.01 ns after
       its register
   * - ``lewes_ra_150``
     - setup
     - +0.367
     - ``u_buffer.u_mbist.expect_value[2]`` -> ``u_buffer.u_mbist.fail``
     - a ``nor2_2`` compare gate on 150 fF (0.77 ns)
   * - ``lewes_ra_150``
     - hold
     - +0.071 to +0.075
     - TAP status and reset synchronizers on ``tck``
     - short hops between adjacent flops at the fast corner
   * - flat
     - setup
     - +0.182
     - the lanes' SRAM reads, as in the lane
     - as in the lane; on the kit's library the lanes' merge loop is worst
       (+0.057 ns)

.. list-table:: Worst read of each SRAM, func, slow (``make sram-reads``)
   :header-rows: 1

   * - Macro
     - Slack (ns)
     - Clock at macro, at register (ns)
   * - lane ``g_memory[0]`` to ``[3]``
     - +0.353, +0.182, +0.373, +0.346
     - 1.636/1.539, 1.726/1.525, 1.551/1.486, 1.552/1.487
   * - fail buffer ``g_macro[0]`` to ``[2]``
     - +0.434, +0.366, +0.488
     - 3.236/3.295, 3.320/3.311, 3.217/3.322

Not run or not met
------------------

- The kit's extra DRC rules and its density rules did not run on the grade.
  The release bars leave the extra rules out above 10,000 cells, and they ran
  on the tops of releases 1.0 and 1.1 only (runs 007 and 009).
- Power is analysed at the typical corner alone, without glitches, and the
  static drop without its dynamic part, as in release 1.1.
- The memory BIST runs use the kit's functional models with zero delay and
  check no BIST timing.
