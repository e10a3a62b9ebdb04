Run 005: global-route overflow in the lane's upper channel and at the top's pin rows
====================================================================================

Both levels were built from synthesis to GDS at four threads from the netlists
of commit 89bfbf5, once with its flow and once with the changes below. The
lane's global route needed extra congestion rounds where its upper macro
channel opens into the east column, and the top's where the fail buffer's pins
and the lanes' pins meet the spine. The figures are the flow's own, from its
global-route and timing reports.

Reading the router's overflow
-----------------------------

The router prints the overflow left after each round. The round that clears the
last overflow ends the loop and prints nothing, so the last count of a run that
converges is never zero. A route that ends with overflow stops the stage with
its congestion report written, as one trial below did. In the reports an edge
counts as overflow when it is full to the capacity that detailed routing can
fill, and as short of tracks only when its use is above the raw capacity.

The earlier flow therefore ended every global route at zero. In the lane's
second route it got there only because the router gave up the cells' track grid
on the upper layers as a last resort, and the top spent five extra rounds at the
fail buffer's pin row. Global routing now keeps to the tracks on every layer (an
option of the router's own, among the tool settings), so a floorplan that needs
that last resort shows it.

Lane
----

In the lane's second route the rounds came down to one edge and stayed there
until the router left the tracks. Almost all of the overflow in the rounds was
nets that ran straight over the macro stack (199 of 202 edges after the first
round of the first route, from 53 nets), where no vertical track is free, and
whose way round the stack was full. In an earlier placement such nets held 122
edges on the tracks from the ninth round to the nineteenth. The congestion map
(``doc/lane_congestion_before.png``, the upper channel's east end and the
column, the larger of horizontal and vertical use in each gcell) shows the
cause.

The vias from the Metal1 rails to the TopMetal1 straps were as wide as the 4 um
straps, ten cuts on every layer from Metal2 to Metal5 at every row. Each strap
therefore shut about nine Metal2 and nine Metal4 tracks over the full height of
the lane, which are the red upright stripes in the column. The vias are now two
cuts wide (``add_pdn_connect -max_columns 2``), and the router counts 14% more
vertical resources (69,434 Metal2 and 68,981 Metal4 tracks against 60,676 and
60,240). The nets round the stack then find their way on the tracks, and both
routes end after seven rounds. The static drop of the lane at sign-off rose from
0.05% to 0.15% of the supply, under two fifths of its 0.4% limit. Two-cut rail
vias in the top's spine took its rounds to 1, 1 and 2, 1, but its static drop
rose from 0.10% to 0.40%, and the spine has vertical tracks to spare, so the
top keeps its full vias.

The upper channel stays the narrowest place in the lane. It carries the read
data, the L3 operands and the write data of two macros out to the column. In a
trial with the margin west of the stack closed, the route ended with overflow,
and the router counted 340 nets across the edge of the upper channel against
368 tracks. The share of the lane above what detailed routing can fill is
therefore still near 8%.

Other trials did not serve. The register strips along the macro pins are
regions that no other cell may enter, and filled to half they leave about
23,000 um2 of rows empty. Filled to 80% they lowered the share above 100% on
both netlists that synthesis gave the lane (commit d4a0df3 and this one, which
differ in how the macros' constant pins share tie cells), but on this one the
routes took 10 and 25 rounds and the tightest area rose to 130%. Moving the
core against the die's east edge, so that the whole 19.2 um margin lies west of
the stack, took the other netlist to 109% and 2.4%, but its worst path (the
merge loop into a clock gate's enable) lost 0.59 ns, and the lane's timing view
then asked for a period 0.03 ns longer than the clock at the top. Holding each
macro's L3 operand and history registers in its strip took setup to -1.15 ns.
A routability-driven global placement, the other pairings of the macros, and
upper channels of 85 and 90 um taken from the south band were all worse at
global route.

Top
---

The fail buffer's pin edge lay 3.95 um into a gcell, so the router counted
little more than half of that gcell's vertical tracks for the pins' wires, and
its overflow rounds sat on that row. The edge now stands 0.8 um above a gcell
line (the gcell is 15 Metal2 tracks, 7.2 um), which raises the macros by
4.05 um. The buffer's register strip is also the way along the 2.1 mm row of
macros for the buses to the ingress and the distributor. Filled to half it was
five rows high and its horizontal tracks ran out. Filled to 30% it is nine rows
high.

The lanes' pins meet the spine along the lanes' south edges, and the links of
the outer lanes run there under the inner lanes. In an earlier placement that
band was the tightest area of the top (108%), so the rows under the lanes now
take cells up to 30% over 25 um (a partial placement blockage).

Final repair
------------

A sign-off of an earlier lane of this work failed its slew limit at five pins of
one net, the output of a ``sg13g2_nor2_1`` of ``test_mode`` that feeds the
macros' enables and ran 0.21 pF round the stack (3.12 ns at the slow corner
against 2.51 ns). The flow's constraints hold ``test_mode`` and ``scan_en``
constant in every mode, so the timer gave that net no slew and no repair saw
it, while sign-off holds every net to its limits. The final repair of both
levels now releases the two controls for its electrical repair and keeps 15% in
hand for the extracted capacitance, as the setup repair does. In this run it
added one buffer in the lane and 23 in the top.

An earlier top of this work then missed setup at sign-off by 0.042 ns on the
memory test's compare across the fail buffer
(``u_buffer.u_mbist.expect_value[2]`` to ``u_buffer.u_mbist.fail``), which the
flow's last report had at +0.438 ns. Weak gates drive 70 to 80 fF of spine wire
on that path, and their delay grows with sign-off's larger capacitance faster
than the margin of 0.35 ns allowed for. The top's final setup repair now keeps
0.55 ns.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Level, route
     - Flow
     - First routes (tracks)
     - Overflow after each round
     - Off the tracks
     - Tightest area
     - Die above 100%
   * - lane, first
     - before
     - 6,116
     - 197, 203, 160, 63, 37, 20, 10, 2
     - no
     - 122%
     - 7.6%
   * - lane, first
     - after
     - 5,245
     - 117, 90, 78, 52, 26, 16, 8
     - no
     - 121%
     - 7.7%
   * - lane, after repair
     - before
     - 6,161
     - 529 ... 3, 1, then 681 ... 12, 3
     - yes
     - 121%
     - 7.1%
   * - lane, after repair
     - after
     - 5,289
     - 128, 121, 71, 50, 25, 17, 8
     - no
     - 121%
     - 7.9%
   * - top, first
     - before
     - 3,590
     - 41, 18, 11, 5, 2
     - no
     - 107%
     - 0.1%
   * - top, first
     - after
     - 3,304
     - 9, 2
     - no
     - 101%
     - 0.0%
   * - top, after repair
     - before
     - 3,715
     - 40, 17, 11, 4, 1
     - no
     - 111%
     - 0.2%
   * - top, after repair
     - after
     - 3,344
     - 8, 3, 2
     - no
     - 99%
     - 0.0%

Every route ends at zero overflow, and none leaves the tracks. The router's
routability check on the finished global-route database, held to the tracks,
foretold 118 violations of a first detailed routing pass in the earlier lane and
69 in the new one, and the area above 115% of what detailed routing fills with
ease fell from 237 to 139 tracks. For the top it foretold no violation before
or after, with 3 and 5 tracks above 115%.

Timing and cells
----------------

Worst setup slack and worst hold slack in ns at the flow's own reports, slow
and fast corners together.

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane before
     - Lane after
     - Top before
     - Top after
   * - global placement
     - +1.100 / -0.653
     - +0.928 / -0.655
     - -1.126 / -0.622
     - -1.479 / -0.643
   * - detailed placement
     - +1.183 / -0.647
     - +1.257 / -0.648
     - +1.362 / -0.624
     - +1.246 / -0.634
   * - clock tree
     - +1.151 / +0.051
     - +1.048 / +0.052
     - +0.780 / +0.052
     - +1.043 / +0.055
   * - global route
     - +0.928 / +0.059
     - +0.795 / +0.080
     - +1.220 / +0.068
     - +1.241 / +0.070
   * - detailed route
     - +0.623 / +0.025
     - +1.017 / +0.009
     - +1.205 / +0.071
     - +1.236 / +0.069
   * - final
     - +0.623 / +0.080
     - +1.017 / +0.077
     - +1.205 / +0.071
     - +1.235 / +0.069

Hold is repaired after the clock tree and again in the final stage, so the
negative figures before those stages are expected. Detailed routing left no
violation at either level, before or after.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow
     - Standard cells
     - Fillers
     - Diodes
   * - lane
     - before
     - 7,743
     - 6,719
     - 50
   * - lane
     - after
     - 7,795
     - 6,444
     - 50
   * - top
     - before
     - 26,097
     - 109,614
     - 472
   * - top
     - after
     - 26,123
     - 103,474
     - 700

Pictures
--------

``doc/lane_congestion_before.png`` and ``doc/lane_congestion_after.png`` are
drawn by ``flow/lib/congestion_picture.tcl`` from the global-route stage's DEF
and congestion map, over x 400 to 822.24 um and y 480 to 720 um of the lane.
``make lane-global-route`` draws the second one as
``build/ra_lane/8_global_route.png``. The first comes from the earlier flow's
global-route database, whose map was written afterwards with the same procedure
of the flow.

Sign-off
--------

The lane's sign-off command ran on the new lane with a copy of its
configuration whose files point at this build. All 29 checks that judge the
design passed, among them DRC (no marker), LVS, antennas, routing, IR and every
mode and corner of timing, with +0.726 ns of setup slack at the slow corner and
+0.103 ns of hold slack at the fast one. Only the record check failed, because
the copy runs under a name that the table of sign-off runs does not hold. The
IR check alone ran on the earlier lane.

.. list-table::
   :header-rows: 1

   * - Static IR drop (limit 0.4%)
     - Before
     - After
   * - VDD
     - 0.051%
     - 0.151%
   * - VSS
     - 0.053%
     - 0.151%

On the top, the placement, grid, antenna, routing, parasitics, corners, slack,
clocks, electrical, macros and IR checks ran on the new layout with the new
lane's views, and all passed, with +0.808 ns of setup slack and +0.070 ns of
hold slack. The top's static drop rose from 0.10% to 0.23% on VDD and from
0.13% to 0.21% on VSS, against 1.2%. Its worst point is at clock buffers on the
fail buffer's register strip, and the cause of the rise was not analysed.

Not checked
-----------

The top's DRC, LVS, equivalence, bench, coverage, mutant, crossing and
constraint checks were not run on these layouts. The flat timing, power, scan
and hand-off checks of the project were not rerun. The lane's routes still take
seven rounds each, and its congestion moves with small changes of the netlist
and placement.
