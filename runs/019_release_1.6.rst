Run 019: release 1.6, derivative Q
===================================

Derivative Q lays out release 1.5's top netlist in the chip's slot of
1,728.00 x 2,457.00 um, on release 1.5's routed lane as released. This run
records the trials that set the floorplan, the sign-off of ``lewes_ra_150q``
on a working build with ``--record``, and the project's own scripts on the
same build (``make signoff-scripts-rel16``). The lane's figures are release
1.5's run 017, since no lane stage ran.

.. image:: ../doc/layout_150q.png
   :width: 480
   :alt: routed lewes_ra of derivative Q, two lanes along the north edge, two turned lanes along the south edge, the spine between them with the buffer stack toward the east, spare groups marked in green

Trials
------

Each trial ran the top from the floorplan to GDS at four threads, about two
minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Trial
     - First global route overflow
     - Tightest area
     - Result
   * - 1, pair channel 80 um, margins open, north lanes 10 um from the edge
     - 7,101 gcell edges
     - 324% at (28.8, 792.0) um
     - fails global route
   * - 2, lane pin edges on the gcell grid
     - 3,464
     - 275% at (28.8, 1,641.6) um
     - fails global route
   * - 3, margins and channel held free of logic, pair channel 100 um
     - 0
     - 136% at (1,627.2, 1,224.0) um
     - routed, kept

In the first trial the north lanes' pin edge stood 0.1 um below a line of the
router's gcell grid, so every north pin lay in a gcell that the lane covers,
and the router counted 415 tracks into the spine for 613 nets. The placer had
also filled the rows of the 23 um margins and the channel beside the lanes,
whose nets overflowed there. Each row's pin edge now stands 0.8 um inside its
lane from a gcell line, which halved the overflow, and placement blockages
keep the margins and the channel free of logic but for 10% of the west margin
beside the south row, where the core clock and reset climb. The pair channel
of the buffer stack overflowed at its west mouth by up to five tracks a gcell
at 80 um, and is 100.80 um wide. The third trial's first global route had no
overflow, and 0.9% of the die stood above 100% after repair.

.. image:: ../doc/congestion_150q.png
   :width: 420
   :alt: global-route congestion of derivative Q, busiest at the west mouth of the buffer pair's channel, the east end of the stack and the west end of the spine

Turned lanes
------------

The south lanes stand MX with release 1.5's LEF, which has no ``SYMMETRY``
line. The first trial's layout passed the sign-off command's ``macros`` and
``placement`` checks on the turned lanes (11 of 11 and 3 of 3 items), and the
router placed, routed and filled it without a message about the lanes. The
first full sign-off then failed ``lvs`` and ``drc`` on the GDS::

    fail gds/cells: 4 cells differ between the GDS and the database: u_lane2 (ra_lane) is not at
    (438.88, 415.25) in the GDS, u_lane3 (ra_lane) is not at (1288.88, 415.25) in the GDS, only
    the GDS has a ra_lane at (438.88, -397.45), only the GDS has a ra_lane at (1288.88, -397.45)
    fail rule/TM1.b: 2624 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.'

The stream's DEF reader counts a LEF's relative path from the DEF's folder,
so it had read no lane LEF in any release (every stream log warns that it
creates a dummy macro) and placed lanes of no size. An R0 lane comes out in
its place, while an MX lane is turned about its origin, 812.70 um south. The
derivative's stream gives the lane LEF's full path, and the lanes then stand
in place with no symmetry declared. The notches lay between the via arrays
of the new TopMetal2 straps, 0.06 um apart, over the misplaced south lanes,
where no lane strap filled them. The arrays now abut. The next sign-off
passed ``lvs`` (11 of 11) and ``drc`` (3 of 3).

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derivative Q
     - Release 1.5
   * - Outline
     - 1,728.00 x 2,457.00 um
     - 3,428.16 x 1,428.84 um
   * - Lane rows
     - north R0 at y = 1,633.60 um, south MX at y = 8.90 um
     - one row, R0 at y = 606.14 um
   * - Spine height
     - 812.00 um
     - 602.36 um
   * - Strips, pin edge to the nearest buffer macro
     - 143.83 um (south), 149.60 um (north)
     -
   * - Spine utilization at the floorplan
     - 45.6%
     - 28.5%
   * - Placed cells of the top
     - 29,285
     - 28,098
   * - Wire of the routed top
     - 2.26 m
     - 2.69 m

The floorplan check passes every item, the derivative's included::

    PASS lewes_ra_150q spine utilization: 45.6% (504795 um2 of cells in 1395341 um2 of spine core,
        812.00 um high between the lane rows, less 288800 um2 of 3 buffer macros), planned 45%
    PASS lewes_ra_150q slot: die 1728.00 x 2457.00 um (650 rows of 3.78 um)
    PASS lewes_ra_150q channels: 27.76 um between u_lane0 and u_lane1 (north row), 27.76 um between
        u_lane2 and u_lane3 (south row)
    PASS lewes_ra_150q strips: north 149.60 um ... south 143.83 um ..., at least 110 um
    PASS lewes_ra_150q pin groups: none of 3 buffer macros, with the 5.00 um halo, within 110 um in
        front of the pin groups of u_lane0 (pins south, x 277.74 to 657.14 um), u_lane1 (pins south,
        x 1127.74 to 1507.14 um), u_lane2 and u_lane3 (pins north)
    PASS lewes_ra_150q chain stitching: 9 chains ... of 708, 709, 711, 709, 709, 709, 709, 715, 94
        flops and 8 lane segments as planned

Each new item failed on its bad copy: a south lane in R0, an outline one row
taller, the east lanes one site apart, the stack moved to 100 um from the
north pin edge, a buffer macro 50 um in front of lane 2's pins, and a spine
100 um shorter (54.0%). The chains are stitched again to the new placement,
with the lanes' segments of 786 flops as in release 1.5.

Grid
----

The grid has two TopMetal2 rails of 10 um along the north edge, ``VDD``'s
north of ``VSS``'s, and 38 upright TopMetal2 straps of ``VDD`` and 37 of
``VSS``, 8 um wide, or 4 um in the squeezed trunk pairs of the margins and
channel (6 and 5 of them), with 4,253 and 4,259 via arrays to the TopMetal1
under them. The grid builder laid straps of its own across the die to join
what it saw cut off, which the grid script builds around (tool notes).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Drop of the top
     - Model
     - Measured, ``VDD``
     - Measured, ``VSS``
   * - At full load, 113.28 mW
     - 0.385% (0.43% calibrated)
     - 0.379%
     - 0.272%
   * - At 1.25 times full load, the lane's added
     - 
     - 0.719%
     - 0.538%

The model of the specification (Supply grid of derivative Q) matches the
measured ``VDD`` drop before its calibration on release 1.5. ``VDD``'s worst
point lies at the east edge of the spine beside the buffer stack, (1,722.24,
1,202.04) um, and ``VSS``'s in the west margin at the south row's pin edge.
The IR maps are ``doc/ir_lewes_ra_150q_vdd.png`` and
``doc/ir_lewes_ra_150q_vss.png``.

Power
-----

The sign-off command's figure is 113.28 mW, within the goal of 115.05 mW.
The top's own part is the block less four lanes of 22.351 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top's own power at sign-off (mW)
     - Derivative Q
     - Release 1.5, run 017
   * - Clock
     - 6.38
     - 6.95
   * - Registers
     - 9.26
     - 9.40
   * - Logic
     - 6.92
     - 7.97
   * - Buffer macros
     - 1.32
     - 1.32
   * - Total, at most 25.65
     - 23.88
     - 25.64

The power was read at the first trial that reached sign-off, routed, and not
at placement. The project's own table at the typical corner gives 24.27 mW
for the top's own cells against 26.00 mW, and 115.26 mW for the block.

Clock and margins
-----------------

Flat at the slow corner the insertion delay is at most 3.333 ns (at
``u_buffer.read_data[51]``) and the spread between late arrivals 0.411 ns,
from 2.921 ns at a south lane's macro. The tree put two buffers in front of
lanes 0, 2 and 3 and three in front of lane 1 to balance their flops to the
spine's 3.111 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Margin
     - Slack
     - Limiting path
   * - Sign-off setup
     - +0.384 ns
     - ``u_buffer.g_macro[0]`` read data to the memory test's capture register
       ``u_buffer.u_mbist.g_capture.captured[16]``, func and mbist, slow
   * - Sign-off hold
     - +0.072 ns
     - ``u_tap.u_tap_reset.stage1`` to ``stage2``, fast
   * - Flat setup, kit's library
     - +0.339 ns
     - the same read of ``u_buffer.g_macro[0]``
   * - Flat hold
     - +0.072 ns
     - the same TAP reset synchronizer

``make rel16-flow-slack`` tables the flow's slack at sign-off's ten worst
setup endpoints. Nine read 0.043 to 0.047 ns worse in the flow. The tenth,
the fail buffer's clock gate enable ``u_buffer_clock_gate.u_cell/GATE`` from
``u_buffer.u_mbist.bist_en``, reads +0.222 ns in the flow against +0.414 ns
at sign-off; its cause was not traced.

Sign-off and scripts
--------------------

``lewes_ra_150q`` passed every check with ``--record`` on this build, beside
``ra_lane_150b2``'s run 017. Mutants: 26 of 30 and 16 of 20, with release
1.5's survivors; coverage 99.66% and 99.56%. Every script of ``make
signoff-scripts-rel16`` passed, the spare check at its second attempt: its
allowed area had only release 1.5's plan and could not run on two lane rows,
so it gained the derivative's area. Spares: 48 groups, 1.78% of the top's
logic cells. The idle and partial shares are 4.51% and 35.16%, the gated
share 98.7% flat, memory BIST 35 of 35 runs as expected, and the strict
antenna deck found nothing. ``make handoff`` wrote and read back release
1.5's views and the derivative's in 36 sessions (159 s).

The kit's extra DRC rules (``make drc-extra-rel16-top``, the sign-off
command's ``drc`` alone with the extra rules on) gave no marker on the
derivative's top in 1,094 s at six cores. A first attempt at three cores,
beside the release run's tops, was stopped after 111 minutes when the
machine's memory ran out and one rule deck's process was killed; the check
reported it as an error, not a pass, and was run again alone.
