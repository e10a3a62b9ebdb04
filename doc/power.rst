Lewes-RA power and IR drop
==========================

At full load each lane takes an operation about every other cycle, and every
operation reads and writes its device's context in the lane's four macros.
These accesses draw half of the block's power. A third of the standard-cell
power is the clock, and at idle, with the lane gates and the spine's unit
gates closed, the clock draws most of what is left.

Analysis
--------

Power is taken at the typical corner (1.20 V, 25 C) on the final netlists of
run 007. Each level is read from the layout of its sign-off run, with the
parasitics that the sign-off command extracted at the typical corner. The
activity comes from the testbench's three power windows, dumped from the
final netlists of both levels (Lewes-RA verification, "Power windows"). The
lane is analysed flat four times, once with the activity of each instance.
The top-level analysis sees the lanes through their abstract, whose typical
Liberty holds no power, so each lane is counted once, in its own analysis.

The macros take the kit's typical Liberty of the two-port SRAM. The kit
characterizes the SRAM at the slow, typical and fast corners, each with
access energies and leakage of its own, so no figure here rests on a
typical-only or abstract SRAM model. The power figures are therefore not
marked as estimates.

The columns of the power table group the cells as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Contents
   * - Standard cells
     - internal and switching power of registers and logic
   * - Clock
     - internal and switching power of clock buffers, clock gates and clock
       nets
   * - Macros
     - internal power of the SRAMs
   * - Leakage
     - leakage of every cell and macro

Standard-cell power, as the specification's workload limits count it, is the
sum of the standard-cell and clock columns and the leakage of the standard
cells.

The tables in this document are written by ``make power-report``
(``scripts/power_table.py``), which reads the reports of the power analysis,
the gated-flop check and the sign-off runs.

Power by workload
-----------------

.. list-table:: Power at the typical corner (run 007)
   :header-rows: 1
   :widths: 12 16 16 12 12 12 12

   * - Workload
     - Level
     - Standard cells (mW)
     - Clock (mW)
     - Macros (mW)
     - Leakage (mW)
     - Total (mW)
   * - idle
     - top level
     - 0.308
     - 1.703
     - 0.000
     - 0.008
     - 2.018
   * -
     - four lanes
     - 0.280
     - 0.468
     - 0.000
     - 0.010
     - 0.758
   * -
     - ``lewes_ra``
     - 0.588
     - 2.171
     - 0.000
     - 0.018
     - 2.777
   * - partial
     - top level
     - 5.541
     - 4.927
     - 0.766
     - 0.008
     - 11.241
   * -
     - four lanes
     - 7.295
     - 4.269
     - 16.734
     - 0.010
     - 28.309
   * -
     - ``lewes_ra``
     - 12.836
     - 9.196
     - 17.500
     - 0.018
     - 39.550
   * - full load
     - top level
     - 15.155
     - 5.887
     - 1.173
     - 0.008
     - 22.223
   * -
     - four lanes
     - 26.645
     - 15.258
     - 65.088
     - 0.011
     - 107.003
   * -
     - ``lewes_ra``
     - 41.800
     - 21.146
     - 66.261
     - 0.018
     - 129.226

The idle figure is mostly clock. The top level's trunk, its free-running
branches and its ungated registers take 2.02 mW, and the four lanes take
0.76 mW, mostly in their trees up to the closed gates. At partial load the
loaded lane draws about as much as each lane at full load, and the three
others stay at their idle power. At full load the clock gates draw 26% of the
clock power.

The specification's limits (Lewes-RA specification, "Power workloads") are
met as follows.

.. list-table:: Standard-cell power against full load (run 007)
   :header-rows: 1
   :widths: 24 28 14 14 10

   * - Workload
     - Standard-cell power
     - Share
     - Limit
     - Met
   * - idle
     - 2.774 of 62.961 mW
     - 4.4%
     - 15%
     - yes
   * - partial
     - 22.047 of 62.961 mW
     - 35.0%
     - 40%
     - yes

No SRAM port is enabled in any cycle of the idle window, nor in the unloaded
lanes and the fail buffer in the partial window, as the power analysis reads
from the dumps.

Clock gating
------------

The gated-flop check traces the clock pin of every flop of the sign-off
netlists back through buffers and inverters to a clock gate or to a port.
A lane flop that reaches the lane's clock port is traced on into the top
level for the flat share.

.. list-table:: Flops behind clock gates (run 007)
   :header-rows: 1
   :widths: 24 28 14 14 10

   * - Level
     - Gated flops
     - Share
     - Limit
     - Met
   * - ra_lane
     - 1,439 of 1,451
     - 99.2%
     - 92%
     - yes
   * - lewes_ra
     - 5,714 of 5,820
     - 98.2%
     - 92%
     - yes
   * - flat (4 lanes)
     - 11,470 of 11,624
     - 98.7%
     - 92%
     - yes

Static IR drop
--------------

The sign-off command analyses the static drop of each level on its routed
grid, fed from ideal supplies. The lane is fed over its 48 TopMetal1 supply
pin shapes of each rail, and the top level at the centres of its ten taps,
five on each TopMetal2 rail along the north edge. Every instance draws its
power from the command's own workload run (``test=workload``) at the typical
corner, averaged over the full-load window of that run (20,089 to 50,161 ns),
which the sign-off configuration takes as its power window. In the
top-level analysis each lane draws the 26.41 mW of the lane's own run at its
supply pins. This gives a load current of 22.0 mA for a lane and 106.3 mA
for the block, so the sign-off runs give the drops at full load.

Static drop is linear in the load current for a fixed grid. The grid is a
network of resistors fed from ideal sources, so the drop at every node is a
sum of the sink currents, each weighted by a transfer resistance that is
never negative. Scaling every current by one factor scales every drop by the
same factor, and no drop grows by more than the largest factor applied to any
current. The power analysis of this document reads the same window and gives
slightly more than the sign-off runs. At full load the busiest lane draws
27.01 mW against the 26.41 mW analysed (1.023 times), and the top level's own
cells and macros draw 22.22 mW against 21.91 mW (1.014 times). The drops of
both levels are therefore scaled by 1.25 x 1.023 = 1.28. This keeps the
spread of the current within the lane and within the top level's own cells
as it was in the sign-off run, so the scaled drops are estimates.

The levels' shares are the specification's 0.4% and 1.2% at full load
(Lewes-RA specification, "Static IR drop"), which are 0.5% and 1.5% at
1.25 times full load. The two drops are added as if their worst points met.
The lane's worst points lie in the channel between its southern pair of
macros (y = 223 to 234 um in the lane), and the top level's lie in the spine
(y = 185 to 190 um), so the sum is an upper bound.

.. list-table:: Static IR drop, scaled to 1.25 times full load as an estimate (run 007)
   :header-rows: 1
   :widths: 14 8 14 20 10 22 12

   * - Level
     - Rail
     - Analysed at (mW)
     - Worst drop (mV)
     - Scale
     - At 1.25 x full load (mV)
     - Limit
   * - ``ra_lane``
     - VDD
     - 26.41
     - 1.806 (0.150%)
     - 1.28
     - 2.309 (0.192%)
     - 0.50%
   * -
     - VSS
     - 26.41
     - 1.812 (0.151%)
     - 1.28
     - 2.316 (0.193%)
     - 0.50%
   * - top level
     - VDD
     - 127.56
     - 2.795 (0.233%)
     - 1.28
     - 3.573 (0.298%)
     - 1.50%
   * -
     - VSS
     - 127.56
     - 2.551 (0.213%)
     - 1.28
     - 3.261 (0.272%)
     - 1.50%
   * - both levels
     - VDD
     -
     -
     -
     - 5.881 (0.490%)
     - 2%
   * -
     - VSS
     -
     -
     -
     - 5.577 (0.465%)
     - 2%

The maps show the worst drop in each square of 3.2 um in the lane and of
13.7 um in the top level, from blue (no drop) through green and yellow to
red at the worst drop of the level's two rails (1.81 mV for the lane,
2.79 mV for the top level). Marks on the colour bar stand at each
quarter of the scale. Macros and lanes hold no cell pins and are drawn dark.
The small squares inside them are the solver's nodes at the macro and lane
pins. The maps are drawn by ``make power-report`` (``scripts/ir_maps.py``)
from the sign-off runs of run 007.

.. figure:: ir_ra_lane_vdd.png
   :width: 360
   :alt: static drop of VDD in ra_lane, worst in the channel of the southern macro pair

   ``VDD`` of ``ra_lane``, north at the top

.. figure:: ir_ra_lane_vss.png
   :width: 360
   :alt: static drop of VSS in ra_lane, worst in the channel of the southern macro pair

   ``VSS`` of ``ra_lane``

.. figure:: ir_lewes_ra_vdd.png
   :width: 640
   :alt: static drop of VDD in lewes_ra, lowest along the north edge, highest in the spine

   ``VDD`` of the top level, with the four lanes along the north edge and the
   fail buffer's macros at the south edge

.. figure:: ir_lewes_ra_vss.png
   :width: 640
   :alt: static drop of VSS in lewes_ra, lowest along the north edge, highest in the spine

   ``VSS`` of the top level

The top level's drop rises from the taps at the north edge to the spine,
which holds the worst points of both rails.

The 150 MHz grade
-----------------

The grade of release 1.2 is analysed in the same way on its own sign-off
layouts (run 011), with the activity of the same three windows run at
6.666 ns. Every simulation of the analysis prints its core period, and the
power check fails when one differs from the grade's constraints. Full-load
power is 146.6 mW against 129.2 mW at 133 MHz, about the ratio of the clocks
(1.13), and the idle and partial ratios stay near those of release 1.0. The
drop at 1.25 times full load is taken from the grade's own full-load power.
The tables below are written by ``make power-report`` on the grade
(``make signoff-scripts-grade``).

.. list-table:: Power at the typical corner, clk 6.666 ns (run 011)
   :header-rows: 1
   :widths: 12 16 16 12 12 12 12

   * - Workload
     - Level
     - Standard cells (mW)
     - Clock (mW)
     - Macros (mW)
     - Leakage (mW)
     - Total (mW)
   * - idle
     - top level
     - 0.331
     - 1.686
     - 0.000
     - 0.008
     - 2.025
   * -
     - four lanes
     - 0.316
     - 0.682
     - 0.000
     - 0.011
     - 1.008
   * -
     - ``lewes_ra``
     - 0.647
     - 2.368
     - 0.000
     - 0.019
     - 3.033
   * - partial
     - top level
     - 6.380
     - 5.518
     - 0.864
     - 0.008
     - 12.770
   * -
     - four lanes
     - 8.291
     - 5.002
     - 18.875
     - 0.011
     - 32.179
   * -
     - ``lewes_ra``
     - 14.671
     - 10.520
     - 19.739
     - 0.019
     - 44.949
   * - full load
     - top level
     - 17.453
     - 6.611
     - 1.323
     - 0.008
     - 25.394
   * -
     - four lanes
     - 30.305
     - 17.494
     - 73.400
     - 0.011
     - 121.210
   * -
     - ``lewes_ra``
     - 47.758
     - 24.105
     - 74.723
     - 0.019
     - 146.604

.. list-table:: Standard-cell power against full load (run 011)
   :header-rows: 1
   :widths: 24 28 14 14 10

   * - Workload
     - Standard-cell power
     - Share
     - Limit
     - Met
   * - idle
     - 3.030 of 71.879 mW
     - 4.2%
     - 15%
     - yes
   * - partial
     - 25.207 of 71.879 mW
     - 35.1%
     - 40%
     - yes

.. list-table:: Flops behind clock gates (run 011)
   :header-rows: 1
   :widths: 24 28 14 14 10

   * - Level
     - Gated flops
     - Share
     - Limit
     - Met
   * - ra_lane
     - 1,439 of 1,451
     - 99.2%
     - 92%
     - yes
   * - lewes_ra
     - 5,725 of 5,831
     - 98.2%
     - 92%
     - yes
   * - flat (4 lanes)
     - 11,481 of 11,635
     - 98.7%
     - 92%
     - yes

.. list-table:: Static IR drop, scaled to 1.25 times full load as an estimate (run 011)
   :header-rows: 1
   :widths: 14 8 14 20 10 22 12

   * - Level
     - Rail
     - Analysed at (mW)
     - Worst drop (mV)
     - Scale
     - At 1.25 x full load (mV)
     - Limit
   * - ``ra_lane``
     - VDD
     - 29.92
     - 1.961 (0.163%)
     - 1.28
     - 2.506 (0.209%)
     - 0.50%
   * -
     - VSS
     - 29.92
     - 1.771 (0.148%)
     - 1.28
     - 2.263 (0.189%)
     - 0.50%
   * - top level
     - VDD
     - 144.74
     - 2.885 (0.240%)
     - 1.28
     - 3.687 (0.307%)
     - 1.50%
   * -
     - VSS
     - 144.74
     - 2.865 (0.239%)
     - 1.28
     - 3.661 (0.305%)
     - 1.50%
   * - both levels
     - VDD
     -
     -
     -
     - 6.193 (0.516%)
     - 2%
   * -
     - VSS
     -
     -
     -
     - 5.925 (0.494%)
     - 2%

.. figure:: ir_ra_lane_150_vdd.png
   :width: 320
   :alt: static drop of VDD in the grade's ra_lane

   ``VDD`` of the grade's lane

.. figure:: ir_lewes_ra_150_vdd.png
   :width: 640
   :alt: static drop of VDD in the grade's lewes_ra

   ``VDD`` of the grade's top level

Release 1.3
-----------

Release 1.3's top is analysed in the same way on its own sign-off layout,
with the activity of its patched bench at 6.666 ns. The twenty spare cells in
use add little: idle 4.23% and partial 35.08% of full load, and full load
146.9 mW at the typical corner (146.6 mW in release 1.2), with 144.75 mW in
the sign-off command's own analysis. The drop at 1.25 times full load, lane
and top added, is 0.516% on ``VDD`` and 0.494% on ``VSS`` (run 014, ``make
signoff-scripts-rel13``). The top's maps are ``doc/ir_lewes_ra_13_vdd.png``
and ``doc/ir_lewes_ra_13_vss.png``.

Release 1.4
-----------

Release 1.4 writes each lane macro only where its word changes. At full load
73% of the fails change no word, since they are covered or fall on a killed
device, and each lane macro is written by 9 to 28% of the operations that
read it. The lanes' macros draw 41.68 mW at full load against 73.4 mW in
release 1.2, and the block 116.36 mW against 146.9 mW in release 1.3, at the
typical corner. The operand register beside the merge stage and the word
compares add about 0.4 mW a lane. The sign-off command's own analysis gives
22.38 mW for the lane and 114.42 mW for the top (run 015).

.. list-table:: Power at the typical corner, clk 6.666 ns (run 015)
   :header-rows: 1
   :widths: 12 16 16 12 12 12 12

   * - Workload
     - Level
     - Standard cells (mW)
     - Clock (mW)
     - Macros (mW)
     - Leakage (mW)
     - Total (mW)
   * - idle
     - top level
     - 0.338
     - 1.888
     - 0.000
     - 0.008
     - 2.234
   * -
     - four lanes
     - 0.316
     - 0.563
     - 0.000
     - 0.011
     - 0.890
   * -
     - ``lewes_ra``
     - 0.653
     - 2.452
     - 0.000
     - 0.019
     - 3.124
   * - partial
     - top level
     - 6.306
     - 5.562
     - 0.864
     - 0.008
     - 12.740
   * -
     - four lanes
     - 8.713
     - 4.913
     - 11.754
     - 0.011
     - 25.390
   * -
     - ``lewes_ra``
     - 15.019
     - 10.474
     - 12.618
     - 0.019
     - 38.130
   * - full load
     - top level
     - 17.263
     - 6.664
     - 1.323
     - 0.008
     - 25.258
   * -
     - four lanes
     - 31.945
     - 17.469
     - 41.682
     - 0.011
     - 91.106
   * -
     - ``lewes_ra``
     - 49.208
     - 24.133
     - 43.004
     - 0.019
     - 116.364

The standard-cell shares are 4.3% idle and 34.8% at partial load, against
73.36 mW of standard cells at full load, and the gated share is 98.7% flat.
Written by ``make signoff-scripts-rel14`` (run 015). The drop at 1.25 times
the new full load, lane and top added, is 0.530% on ``VDD`` and 0.464% on
``VSS``. At full load the lane's worst drop is 0.215% and the top's 0.208%.
The maps are ``doc/ir_ra_lane_150b_vdd.png``, ``doc/ir_ra_lane_150b_vss.png``,
``doc/ir_lewes_ra_150b_vdd.png`` and ``doc/ir_lewes_ra_150b_vss.png``.

Release 1.5
-----------

Release 1.5 has release 1.4's function, so its lanes' macros draw the same
41.68 mW at full load at the typical corner. The block draws 116.99 mW
against release 1.4's 116.36 mW. The taller lanes hold the same cells, and
the split memory-test compare adds four flops a lane that only switch in a
memory test. The difference lies in the clock (25.26 against 24.13 mW),
whose trees are built again on the new outlines, while the standard cells
draw 48.72 against 49.21 mW. The sign-off command's own analysis gives
22.351 mW for the lane and 115.05 mW for the top, within the release's goals
of 22.60 and 115.56 mW (run 017).

.. list-table:: Power at the typical corner, clk 6.666 ns (run 017)
   :header-rows: 1
   :widths: 12 16 16 12 12 12 12

   * - Workload
     - Level
     - Standard cells (mW)
     - Clock (mW)
     - Macros (mW)
     - Leakage (mW)
     - Total (mW)
   * - idle
     - ``lewes_ra``
     - 0.680
     - 2.657
     - 0.000
     - 0.019
     - 3.356
   * - partial
     - ``lewes_ra``
     - 14.913
     - 11.141
     - 12.618
     - 0.019
     - 38.691
   * - full load
     - top level
     - 17.529
     - 7.141
     - 1.323
     - 0.008
     - 26.001
   * -
     - four lanes
     - 31.186
     - 18.113
     - 41.682
     - 0.011
     - 90.992
   * -
     - ``lewes_ra``
     - 48.715
     - 25.255
     - 43.004
     - 0.019
     - 116.993

The standard-cell shares are 4.5% idle and 35.2% at partial load, against
73.99 mW of standard cells at full load, and the gated share is 98.7% flat.
Written by ``make signoff-scripts-rel15`` (run 017). The drop at 1.25 times
full load, lane and top added, is 0.492% on ``VDD`` and 0.460% on ``VSS``.
At full load the lane's worst drop is 0.179% and the top's 0.212%. The maps
are ``doc/ir_ra_lane_150b2_vdd.png``, ``doc/ir_ra_lane_150b2_vss.png``,
``doc/ir_lewes_ra_150b2_vdd.png`` and ``doc/ir_lewes_ra_150b2_vss.png``.

Derivative Q, release 1.6
-------------------------

Derivative Q has release 1.5's netlist and lanes, so the lanes and their
macros draw what they draw in release 1.5, and only the top's own cells
change with the layout. At full load the top's own cells and buffer macros
draw 24.27 mW at the typical corner against release 1.5's 26.00 mW, and the
block 115.26 mW against 116.99 mW. The spine is shorter: the lane links run
under 1 mm in place of up to 1.5 mm, and the routed top holds 2.26 m of wire
against 2.69 m. The standard cells draw 16.36 against 17.53 mW and the clock
6.58 against 7.14 mW, although the core clock now climbs 0.8 mm from the
southwest corner to the spine. The sign-off command's own analysis gives
113.28 mW for the block, within the derivative's goal of 115.05 mW, of which
the top's own cells take 23.88 mW against release 1.5's 25.64 mW: clock 6.38
(6.95) mW, registers 9.26 (9.40) mW, logic 6.92 (7.97) mW and the buffer
macros 1.32 mW (run 019).

.. list-table:: Power at the typical corner, clk 6.666 ns (run 019)
   :header-rows: 1
   :widths: 12 16 16 12 12 12 12

   * - Workload
     - Level
     - Standard cells (mW)
     - Clock (mW)
     - Macros (mW)
     - Leakage (mW)
     - Total (mW)
   * - idle
     - top level
     - 0.364
     - 1.984
     - 0.000
     - 0.008
     - 2.356
   * -
     - four lanes
     - 0.316
     - 0.578
     - 0.000
     - 0.011
     - 0.905
   * -
     - ``lewes_ra``
     - 0.680
     - 2.562
     - 0.000
     - 0.019
     - 3.260
   * - partial
     - top level
     - 6.203
     - 5.570
     - 0.864
     - 0.008
     - 12.644
   * -
     - four lanes
     - 8.526
     - 5.092
     - 11.754
     - 0.011
     - 25.383
   * -
     - ``lewes_ra``
     - 14.729
     - 10.662
     - 12.618
     - 0.019
     - 38.027
   * - full load
     - top level
     - 16.358
     - 6.584
     - 1.323
     - 0.008
     - 24.272
   * -
     - four lanes
     - 31.186
     - 18.113
     - 41.682
     - 0.011
     - 90.992
   * -
     - ``lewes_ra``
     - 47.544
     - 24.697
     - 43.004
     - 0.019
     - 115.264

The standard-cell shares are 4.5% idle and 35.2% at partial load, and the
gated share is 98.7% flat. Written by ``make signoff-scripts-rel16`` (run
019). The drop at 1.25 times full load, lane and top added, is 0.719% on
``VDD`` and 0.538% on ``VSS``. At full load the top's worst drop is 0.379% on
``VDD``, at the east edge of the spine beside the buffer stack, and 0.272% on
``VSS``, in the west margin at the south row's pin edge. The lane's are
release 1.5's. The specification's model of the derivative's grid gives
0.385% at full load before calibration (Lewes-RA specification, "Supply
grid of derivative Q"). The maps are ``doc/ir_lewes_ra_150q_vdd.png`` and
``doc/ir_lewes_ra_150q_vss.png``, and ``doc/ir_ra_lane_150q_vdd.png`` and
``doc/ir_ra_lane_150q_vss.png`` are release 1.5's lane maps drawn again.

.. figure:: ir_lewes_ra_150q_vdd.png
   :width: 480
   :alt: static drop of VDD in derivative Q's spine, lowest under the north row, highest at the east edge beside the buffer stack

   ``VDD`` of derivative Q's top level, north at the top, from the middle of
   the north lanes to the middle of the south lanes, where the solver's nodes
   for the lanes' supply pins lie; the lanes hold no cell pins and are drawn
   dark


Derivative R2, release 1.7
--------------------------

Derivative R2 keeps two records a context and three macros a lane, and its
goal is 103.5 mW, 10% under release 1.5's. At full load the block draws 91.28
mW at the typical corner against release 1.5's 116.99 mW. The four lanes draw
64.48 against 90.99 mW: their macros 26.40 against 41.68 mW, their standard
cells 24.73 against 31.19 mW and their clock 13.35 against 18.11 mW, on 6,604
placed cells a lane against 8,697. The lanes' macros fall by more than a
fourth for two reasons. A read of the 16-bit macro costs 14.19 pJ against
26.01 pJ and a write 18.46 against 33.45 pJ (the kit's typical Liberty), and
the model changes 0.418 words a fail against 0.690. Each macro is still read
about 2,000 times in the window, once for every operation of its lane.

.. list-table:: Lane macro accesses over the four lanes in the full-load window (run 021)
   :header-rows: 1
   :widths: 34 14 14 19 19

   * - Macros
     - Reads
     - Writes
     - From access energies (mW)
     - Analysed (mW)
   * - eight 256x32
     - 15,982
     - 2,924
     - 19.26
     - 21.07
   * - four 256x16
     - 7,991
     - 401
     - 4.53
     - 5.33
   * - release 1.5, sixteen 256x32
     - 31,964
     - 5,637
     - 38.2
     - 41.68

The top's own cells and buffer macros draw 26.80 mW against 26.00 mW: its
standard cells 18.48 against 17.53 mW and its clock 6.99 against 7.14 mW.
The workload's devices have up to three spares of each kind, so at two
records about twice as many are killed (442 kills in the window against
240), and the spine is filled to 45% in place of 28.5%. Which units draw the
extra 0.95 mW was not broken down. The sign-off command's own analysis gives
90.107 mW for the block (run 021).

.. list-table:: Power at the typical corner, clk 6.666 ns (run 021)
   :header-rows: 1
   :widths: 12 16 16 12 12 12 12

   * - Workload
     - Level
     - Standard cells (mW)
     - Clock (mW)
     - Macros (mW)
     - Leakage (mW)
     - Total (mW)
   * - idle
     - top level
     - 0.364
     - 2.202
     - 0.000
     - 0.008
     - 2.574
   * -
     - four lanes
     - 0.316
     - 0.573
     - 0.000
     - 0.008
     - 0.897
   * -
     - ``lewes_ra``
     - 0.680
     - 2.775
     - 0.000
     - 0.016
     - 3.471
   * - partial
     - top level
     - 6.533
     - 5.797
     - 0.864
     - 0.008
     - 13.202
   * -
     - four lanes
     - 6.736
     - 3.864
     - 7.193
     - 0.008
     - 17.801
   * -
     - ``lewes_ra``
     - 13.269
     - 9.661
     - 8.057
     - 0.016
     - 31.003
   * - full load
     - top level
     - 18.484
     - 6.986
     - 1.323
     - 0.008
     - 26.801
   * -
     - four lanes
     - 24.725
     - 13.350
     - 26.395
     - 0.008
     - 64.478
   * -
     - ``lewes_ra``
     - 43.209
     - 20.336
     - 27.718
     - 0.017
     - 91.280

The standard-cell shares are 5.46% idle and 36.10% at partial load, and the
gated share is 98.6% flat. No lane macro port is enabled in the idle window
or in an unloaded lane at partial load. Written by ``make
signoff-scripts-rel17`` (run 021). The drop at 1.25 times full load, lane and
top added, is 0.388% on ``VDD`` and 0.447% on ``VSS``. At full load the
top's worst drop is 0.179% on ``VDD``, in the spine under lane 2, and 0.187%
on ``VSS``, at the west edge, and the lane's 0.123% and 0.162%, in its east
area beside the 16-bit macro. The maps are ``doc/ir_lewes_ra_150r2_vdd.png``,
``doc/ir_lewes_ra_150r2_vss.png``, ``doc/ir_ra_lane_150r2_vdd.png`` and
``doc/ir_ra_lane_150r2_vss.png``.

The workload gives lighter activity than devices with at most two spares of
each kind would, since the fails of a killed device are ignored, so the
derivative's full-load figure is not a bound for such a population.

What the figures leave out
--------------------------

The activity comes from a simulation without cell delays, so glitch power is
left out.

The power analysis takes no activity from the dump for the outputs of a
macro or a lane, nor for the logic that they drive up to the next register.
This leaves out the read data from the SRAMs into the lanes' read-data
registers, and the lanes' credits, kill events and scan outputs into the top
level. In the full-load window the dumps of run 007 hold 301,052 transitions
of SRAM read data and 12,920 of lane outputs (83,733 and 3,908 at partial
load, none at idle). At about 24 fJ for a read-data transition and 0.2 pJ for
a lane output with its wire and buffers, they add about 0.33 mW at full
load, 0.5% of the standard-cell power, and move neither ratio by more than
0.1 points.

Power was analysed at the typical corner only, and the drop was analysed
statically. No dynamic drop analysis was run.
